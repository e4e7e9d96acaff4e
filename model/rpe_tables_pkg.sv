package rpe_tables_pkg;

  import rpe_model_pkg::*;

  // rule 255 stays invalid, so a pattern that no rule needs still sets its bit
  localparam int SPARE_RULE = 255;

  typedef struct {
    int        group;
    int        content_bit;
    bit [7:0]  text[$];
  } pattern_t;

  // one complete load: comparators, header rules and the content tables
  class rpe_tables;
    bit [31:0]   prefix_value[8];
    bit [5:0]    prefix_length[8];
    bit [31:0]   range_word[8];
    bit [63:0]   header_rule[4][256];
    bit          zone_used[4];

    bit [31:0]   class_map[256];
    bit [63:0]   bank_rows[GROUPS][int];
    bit [63:0]   accept_rows[int];
    bit [127:0]  rule_rows[int];

    pattern_t    patterns[$];
    bit [63:0]   rule_mask[int];
    int          rule_header[int];
    string       errors[$];

    function new();
      foreach (header_rule[z, r]) header_rule[z][r] = 0;
      foreach (zone_used[z]) zone_used[z] = 0;
      foreach (prefix_value[i]) begin
        prefix_value[i] = 0;
        prefix_length[i] = 0;
        range_word[i] = 0;
      end
      foreach (class_map[b]) class_map[b] = 0;
    endfunction

    // case files

    function bit [3:0] hex_digit(byte character);
      if (character >= "0" && character <= "9")
        return 4'(character - "0");
      if (character >= "a" && character <= "f")
        return 4'(character - "a" + 10);
      if (character >= "A" && character <= "F")
        return 4'(character - "A" + 10);
      errors.push_back($sformatf("bad hex digit '%s'", character));
      return 0;
    endfunction

    function void port_field(string text, output bit [2:0] select, output bit any, output bit negate);
      select = 0;
      any = 0;
      negate = 0;
      if (text == "any") begin
        any = 1;
        return;
      end
      if (text.len() == 2 && text[0] == "!") begin
        negate = 1;
        select = hex_digit(text[1]);
        return;
      end
      if (text.len() == 1) begin
        select = hex_digit(text[0]);
        return;
      end
      errors.push_back($sformatf("bad comparator field '%s'", text));
    endfunction

    function void read_file(string file_name);
      int fd;
      string line;
      string keyword;
      int count;
      int line_number;
      fd = $fopen(file_name, "r");
      if (fd == 0) begin
        errors.push_back($sformatf("cannot open %s", file_name));
        return;
      end
      line_number = 0;
      while ($fgets(line, fd) > 0) begin
        line_number++;
        keyword = "";
        count = $sscanf(line, "%s", keyword);
        if (count < 1 || keyword.len() == 0 || keyword[0] == "#")
          continue;
        if (!read_line(keyword, line))
          errors.push_back($sformatf("%s:%0d: cannot read '%s'", file_name, line_number, line));
      end
      $fclose(fd);
    endfunction

    function bit read_line(string keyword, string line);
      string word;
      int index;
      int zone;
      int rule;
      int only;
      int low;
      int high;
      bit [31:0] value;
      bit [7:0] proto;
      bit [7:0] proto_mask;
      bit [7:0] flag_mask;
      bit [7:0] flag_value;
      string fields[4];
      bit [2:0] select;
      bit any;
      bit negate;
      bit [63:0] entry;
      bit [63:0] mask;
      pattern_t pattern;
      string text;

      case (keyword)
        "prefix": begin
          if ($sscanf(line, "%s %d %h %d", word, index, value, low) != 4)
            return 0;
          prefix_value[index] = value;
          prefix_length[index] = 6'(low);
        end
        "range": begin
          if ($sscanf(line, "%s %d %d %d", word, index, low, high) != 4)
            return 0;
          range_word[index] = {16'(high), 16'(low)};
        end
        "zone": begin
          if ($sscanf(line, "%s %d", word, zone) != 2)
            return 0;
          zone_used[zone] = 1;
        end
        "header": begin
          if ($sscanf(line, "%s %d %d %d %h %h %s %s %s %s %h %h", word, zone, rule, only, proto, proto_mask,
                      fields[0], fields[1], fields[2], fields[3], flag_mask, flag_value) != 12)
            return 0;
          entry = 0;
          entry[0] = 1;
          entry[1] = only[0];
          entry[9:2] = proto;
          entry[17:10] = proto_mask;
          for (int f = 0; f < 4; f++) begin
            port_field(fields[f], select, any, negate);
            entry[18 + 5*f +: 5] = {negate, any, select};
          end
          entry[45:38] = flag_mask;
          entry[53:46] = flag_value;
          header_rule[zone][rule] = entry;
          zone_used[zone] = 1;
        end
        "pattern": begin
          if ($sscanf(line, "%s %d %d %s", word, pattern.group, pattern.content_bit, text) != 4)
            return 0;
          if (text.len() % 2 != 0)
            return 0;
          pattern.text.delete();
          for (int i = 0; i < text.len(); i += 2)
            pattern.text.push_back({hex_digit(text[i]), hex_digit(text[i + 1])});
          patterns.push_back(pattern);
        end
        "rule": begin
          if ($sscanf(line, "%s %d %d %h", word, rule, index, mask) != 4)
            return 0;
          rule_mask[rule] = mask;
          rule_header[rule] = index;
        end
        default: return 0;
      endcase
      return 1;
    endfunction

    // pattern compiler: one Aho-Corasick automaton per group over its own byte classes

    function void compile();
      rule_rows.delete();
      accept_rows.delete();
      foreach (bank_rows[g]) bank_rows[g].delete();
      foreach (class_map[b]) class_map[b] = 0;
      foreach (rule_mask[r])
        rule_rows[r] = {55'd0, 1'b1, 8'(rule_header[r]), rule_mask[r]};
      rule_rows[SPARE_RULE] = 0;
      for (int g = 0; g < GROUPS; g++)
        compile_group(g);
    endfunction

    function void compile_group(int g);
      int class_of[256];
      int classes;
      int trie[$][16];
      int delta[$][16];
      int fail[$];
      bit [63:0] output_bits[$];
      int order[$];
      int waiting[$];
      int number[$];
      int children[16];
      int plain;
      int accepting;
      int node;
      int next;
      int c;
      int target;
      int pairs;
      bit used;
      bit [63:0] entry_word;
      bit [63:0] accept_word;

      foreach (class_of[b]) class_of[b] = 0;
      classes = 1;
      foreach (patterns[p]) begin
        if (patterns[p].group != g)
          continue;
        foreach (patterns[p].text[i]) begin
          if (class_of[patterns[p].text[i]] == 0) begin
            if (classes == 16) begin
              errors.push_back($sformatf("group %0d needs more than 15 byte classes", g));
              return;
            end
            class_of[patterns[p].text[i]] = classes;
            classes++;
          end
        end
      end
      foreach (class_map[b]) class_map[b][4*g +: 4] = 4'(class_of[b]);

      // trie
      foreach (children[k]) children[k] = -1;
      trie.push_back(children);
      foreach (patterns[p]) begin
        if (patterns[p].group != g)
          continue;
        node = 0;
        foreach (patterns[p].text[i]) begin
          c = class_of[patterns[p].text[i]];
          if (trie[node][c] < 0) begin
            trie[node][c] = trie.size();
            trie.push_back(children);
          end
          node = trie[node][c];
        end
      end
      foreach (trie[n]) begin
        delta.push_back(children);
        fail.push_back(0);
        output_bits.push_back(0);
      end
      foreach (patterns[p]) begin
        if (patterns[p].group != g)
          continue;
        node = 0;
        foreach (patterns[p].text[i])
          node = trie[node][class_of[patterns[p].text[i]]];
        output_bits[node][patterns[p].content_bit] = 1;
      end

      // failure links in breadth-first order; a node's failure target is always met before it
      waiting.push_back(0);
      while (waiting.size() > 0) begin
        node = waiting[0];
        waiting.delete(0);
        order.push_back(node);
        if (node != 0)
          output_bits[node] |= output_bits[fail[node]];
        for (c = 0; c < 16; c++) begin
          next = trie[node][c];
          if (next >= 0) begin
            fail[next] = node == 0 ? 0 : delta[fail[node]][c];
            delta[node][c] = next;
            waiting.push_back(next);
          end
          else
            delta[node][c] = node == 0 ? 0 : delta[fail[node]][c];
        end
      end

      // state numbers, accepting states from 96 up
      plain = 0;
      accepting = 0;
      foreach (trie[n]) number.push_back(0);
      foreach (order[k]) begin
        node = order[k];
        if (output_bits[node] != 0) begin
          number[node] = 96 + accepting;
          accepting++;
        end
        else begin
          number[node] = plain;
          plain++;
        end
      end
      if (plain > 96 || accepting > 32) begin
        errors.push_back($sformatf("group %0d needs %0d plain and %0d accepting states", g, plain, accepting));
        return;
      end

      // bank rows and accept rows
      foreach (order[k]) begin
        node = order[k];
        for (int half = 0; half < 2; half++) begin
          if (half == 1 && classes <= 8)
            continue;
          entry_word = 0;
          for (int low = 0; low < 8; low++) begin
            c = 8 * half + low;
            if (c >= classes)
              continue;
            target = delta[node][c];
            entry_word[8*low +: 8] = {output_bits[target] != 0, 7'(number[target])};
          end
          bank_rows[g][{7'(number[node]), 1'(half)}] = entry_word;
        end
        if (output_bits[node] != 0) begin
          accept_word = 0;
          pairs = 0;
          for (int b = 0; b < 64; b++) begin
            if (!output_bits[node][b])
              continue;
            used = 0;
            foreach (rule_mask[r]) begin
              if (rule_mask[r][b]) begin
                add_pair(accept_word, pairs, b, r, g);
                used = 1;
              end
            end
            if (!used)
              add_pair(accept_word, pairs, b, SPARE_RULE, g);
          end
          accept_rows[{3'(g), 5'(number[node] - 96)}] = accept_word;
        end
      end
    endfunction

    function void add_pair(ref bit [63:0] accept_word, ref int pairs, input int content_bit, input int rule, input int g);
      if (pairs == 4) begin
        errors.push_back($sformatf("group %0d: an accepting state needs more than four pairs", g));
        return;
      end
      accept_word[16*pairs +: 16] = {1'b1, 1'b0, 6'(content_bit), 8'(rule)};
      pairs++;
    endfunction

    // random tables: a few plain and accepting states per group, every class in use

    function void randomize_tables(int plain_states, int accepting_states, int rules, int header_rules);
      int states[$];
      int target;
      bit [63:0] word;
      bit [127:0] rule_word;
      bit [63:0] entry;
      int zone;
      int used_bits[$];

      foreach (class_map[b]) class_map[b] = $urandom();
      rule_rows.delete();
      accept_rows.delete();
      foreach (bank_rows[g]) bank_rows[g].delete();
      for (int g = 0; g < GROUPS; g++) begin
        states.delete();
        for (int s = 0; s < plain_states; s++) states.push_back(s);
        for (int s = 0; s < accepting_states; s++) states.push_back(96 + s);
        foreach (states[k]) begin
          for (int half = 0; half < 2; half++) begin
            word = 0;
            for (int low = 0; low < 8; low++) begin
              // keep most steps in plain states so accepts stay sparse
              if ($urandom_range(99) < 70)
                target = $urandom_range(plain_states - 1);
              else
                target = 96 + $urandom_range(accepting_states - 1);
              word[8*low +: 8] = {target >= 96, 7'(target)};
            end
            bank_rows[g][{7'(states[k]), 1'(half)}] = word;
          end
        end
        for (int s = 0; s < accepting_states; s++) begin
          word = 0;
          for (int p = 0; p < 4; p++) begin
            int content_bit;
            content_bit = $urandom_range(23);
            used_bits.push_back(content_bit);
            word[16*p +: 16] = {$urandom_range(99) < 75, 1'b0, 6'(content_bit), 8'($urandom_range(rules - 1))};
          end
          accept_rows[{3'(g), 5'(s)}] = word;
        end
      end
      for (int r = 0; r < rules; r++) begin
        rule_word = 0;
        rule_word[72] = $urandom_range(99) < 90;
        rule_word[71:64] = $urandom_range(header_rules - 1);
        for (int k = $urandom_range(2); k > 0; k--)
          rule_word[used_bits[$urandom_range(used_bits.size() - 1)]] = 1;
        rule_rows[r] = rule_word;
      end

      // comparators with short prefixes, so random addresses hit often
      for (int i = 0; i < 8; i++) begin
        prefix_value[i] = $urandom();
        prefix_length[i] = $urandom_range(4);
        if (i == 7)
          prefix_length[i] = 33 + $urandom_range(30);
        range_word[i][15:0] = $urandom_range(40000);
        range_word[i][31:16] = range_word[i][15:0] + $urandom_range(30000);
      end
      zone = $urandom_range(3);
      zone_used[zone] = 1;
      for (int z = 0; z < 4; z++) begin
        if (!zone_used[z])
          continue;
        for (int r = 0; r < header_rules; r++) begin
          entry = {$urandom(), $urandom()};
          entry[63:54] = 0;
          entry[0] = $urandom_range(99) < 90;
          entry[1] = $urandom_range(99) < 8;
          if ($urandom_range(99) < 60)
            entry[17:10] = 0;
          else if ($urandom_range(1))
            entry[17:10] = 8'hff;
          entry[21] = $urandom_range(99) < 60;
          entry[26] = $urandom_range(99) < 60;
          entry[31] = $urandom_range(99) < 60;
          entry[36] = $urandom_range(99) < 50;
          if ($urandom_range(99) < 60)
            entry[45:38] = 0;
          header_rule[z][r] = entry;
        end
      end
    endfunction

  endclass

endpackage
