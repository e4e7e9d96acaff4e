module rpe_context #(
  parameter int GROUPS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  alloc_request,
  input  logic [7:0]            alloc_flow,
  input  logic                  alloc_flow_start,
  input  logic [1:0]            alloc_zone,
  input  logic [7:0]            alloc_tag,
  output logic                  alloc_grant,

  output logic                  packet_ready,
  output logic                  packet_continues,
  output logic [1:0]            packet_record,
  output logic [7*GROUPS-1:0]   packet_states,
  input  logic                  packet_start,

  input  logic                  scan_end,
  input  logic [1:0]            scan_end_record,
  input  logic [7*GROUPS-1:0]   scan_end_states,

  input  logic [1:0]            combine_record,
  output logic                  combine_continues,
  output logic [63:0]           combine_bitmap,
  output logic [7:0]            combine_flow,
  output logic [1:0]            combine_zone,
  output logic [7:0]            combine_tag,

  input  logic                  content_end,
  input  logic [1:0]            content_end_record,
  input  logic [63:0]           content_end_bitmap,

  input  logic                  cfg_request,
  input  logic [7:0]            cfg_row,
  output logic                  cfg_grant,
  output logic                  cfg_done,
  output logic [127:0]          context_rdata,

  input  logic                  context_clear
);

  localparam int Records = 4;
  localparam int StateBits = 7*GROUPS;

  // packet records
  logic [Records-1:0]    record_valid;
  logic [7:0]            record_flow [Records];
  logic [1:0]            record_zone [Records];
  logic [7:0]            record_tag [Records];
  logic [Records-1:0]    record_continues;
  logic [Records-1:0]    record_linked;
  logic [1:0]            record_link [Records];
  logic [StateBits-1:0]  record_states [Records];
  logic [63:0]           record_bitmap [Records];
  logic [Records-1:0]    states_ready;
  logic [Records-1:0]    bitmap_ready;
  logic [Records-1:0]    states_final;
  logic [Records-1:0]    bitmap_final;
  logic [Records-1:0]    record_marked;
  logic [Records-1:0]    record_started;
  logic [Records-1:0]    record_waiting;
  logic [Records-1:0]    record_fresh;

  logic [2:0]            alloc_pointer;
  logic [2:0]            scan_pointer;
  logic [2:0]            free_pointer;

  logic [255:0]          row_valid;

  logic                  lookup_valid;
  logic [7:0]            lookup_flow;
  logic                  lookup_flow_start;
  logic [1:0]            lookup_zone;
  logic [7:0]            lookup_tag;

  logic                  match_found;
  logic [1:0]            match_record;
  logic                  match_previous;

  logic                  allocate_valid;
  logic [7:0]            allocate_flow;
  logic [1:0]            allocate_zone;
  logic [7:0]            allocate_tag;
  logic                  allocate_linked;
  logic                  allocate_previous;
  logic [1:0]            link_record;
  logic                  allocate_read;
  logic                  allocate_marked;
  logic                  allocate_fresh;
  logic                  allocate_bypass;

  logic [1:0]            new_record;
  logic                  new_states_ready;
  logic                  new_bitmap_ready;
  logic [StateBits-1:0]  new_states;
  logic [63:0]           new_bitmap;

  logic                  read_pending;
  logic [1:0]            read_record;
  logic [7:0]            read_flow;
  logic                  read_done;

  logic [1:0]            write_record;
  logic                  write_back;
  logic                  read_issue;
  logic                  context_ce;
  logic                  context_we;
  logic [7:0]            context_address;
  logic [127:0]          context_wdata;

  // allocation
  assign alloc_grant = alloc_request & !lookup_valid & !allocate_valid & !read_pending & (alloc_pointer - free_pointer != 3'(Records));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      allocate_valid <= 1'b0;
    end else begin
      lookup_valid <= alloc_grant;
      allocate_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_flow <= alloc_flow;
    lookup_flow_start <= alloc_flow_start;
    lookup_zone <= alloc_zone;
    lookup_tag <= alloc_tag;
  end

  // youngest record of the same flow
  always_comb begin
    logic [1:0] candidate;
    match_found = 1'b0;
    match_record = '0;
    match_previous = 1'b0;
    for (int age = Records; age >= 1; age--) begin
      candidate = alloc_pointer[1:0] - 2'(age);
      if (record_valid[candidate] && record_flow[candidate] == lookup_flow) begin
        match_found = 1'b1;
        match_record = candidate;
        match_previous = age == 1;
      end
    end
  end

  // a matched record may be written back meanwhile, but its slot keeps its contents until it is allocated again
  always_ff @(posedge clk) begin
    allocate_flow <= lookup_flow;
    allocate_zone <= lookup_zone;
    allocate_tag <= lookup_tag;
    allocate_linked <= !lookup_flow_start & match_found & !record_marked[match_record];
    allocate_previous <= match_previous;
    link_record <= match_record;
    allocate_read <= !lookup_flow_start & !match_found & row_valid[lookup_flow];
  end

  // marks of a context clear
  // a packet that took its states before the clear is marked, so it scans on but saves no valid row and
  // hands no states on. one not yet started that waits on a marked packet by the bypass restarts from
  // state 0 instead. the packet in the lookup counts as a record, because it read its row-valid bit before
  // the clear
  always_comb begin
    logic [1:0] age;
    logic [1:0] link_age;
    for (int r = 0; r < Records; r++) begin
      record_waiting[r] = record_valid[r] & record_linked[r] & !record_started[r]
                          & !(packet_start & packet_record == 2'(r));
    end
    for (int r = 0; r < Records; r++) begin
      age = 2'(r) - free_pointer[1:0];
      link_age = record_link[r] - free_pointer[1:0];
      record_fresh[r] = record_waiting[r] & !(record_waiting[record_link[r]] & link_age < age);
    end
  end

  assign allocate_fresh = allocate_linked
                          & ((allocate_marked & (record_marked[link_record] | !record_valid[link_record]))
                             | (context_clear & !record_waiting[link_record]));
  assign allocate_bypass = allocate_linked & !allocate_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_marked <= 1'b0;
      record_marked <= '0;
      record_started <= '0;
    end else begin
      allocate_marked <= lookup_valid & context_clear;
      for (int r = 0; r < Records; r++) begin
        if (allocate_valid && new_record == 2'(r)) begin
          record_marked[r] <= (allocate_marked | context_clear) & !allocate_linked;
          record_started[r] <= 1'b0;
        end else begin
          if (context_clear && record_valid[r] && !record_waiting[r]) begin
            record_marked[r] <= 1'b1;
          end
          if (packet_start && packet_record == 2'(r)) begin
            record_started[r] <= 1'b1;
          end
        end
      end
    end
  end

  // restore source
  // a packet of the same flow still in the engine hands over its final states and bitmap,
  // taken here if already known and forwarded at its scan or content end otherwise
  assign new_record = alloc_pointer[1:0];

  always_comb begin
    new_states = '0;
    new_bitmap = '0;
    new_states_ready = !allocate_read;
    new_bitmap_ready = !allocate_read;
    if (allocate_bypass) begin
      new_states_ready = states_final[link_record] | (scan_end & scan_end_record == link_record);
      new_bitmap_ready = bitmap_final[link_record] | (content_end & content_end_record == link_record);
      new_states = states_final[link_record] ? record_states[link_record] : scan_end_states;
      new_bitmap = bitmap_final[link_record] ? record_bitmap[link_record] : content_end_bitmap;
    end
  end

  // a write-back goes ahead of a restore read, because only a write-back frees a record
  assign write_record = free_pointer[1:0];
  assign write_back = record_valid[write_record] & bitmap_final[write_record];
  assign read_issue = read_pending & !write_back;
  assign cfg_grant = cfg_request & !write_back & !read_pending;

  assign context_ce = write_back | read_issue | cfg_grant;
  assign context_we = write_back;

  always_comb begin
    context_address = cfg_row;
    if (write_back) begin
      context_address = record_flow[write_record];
    end else if (read_issue) begin
      context_address = read_flow;
    end
  end

  assign context_wdata = {record_bitmap[write_record], (64-StateBits)'(0), record_states[write_record]};

  rpe_sram_256x128 u_context (
    .clk   (clk),
    .ce    (context_ce),
    .we    (context_we),
    .addr  (context_address),
    .wdata (context_wdata),
    .rdata (context_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      read_pending <= (read_pending & !read_issue) | (allocate_valid & allocate_read);
      read_done <= read_issue;
      cfg_done <= cfg_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_valid) begin
      read_record <= new_record;
      read_flow <= allocate_flow;
    end
  end

  // row-valid vector
  logic save_valid;

  assign save_valid = write_back & !record_marked[write_record] & !context_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else begin
      for (int f = 0; f < 256; f++) begin
        row_valid[f] <= (row_valid[f] & !context_clear) | (save_valid & record_flow[write_record] == 8'(f));
      end
    end
  end

  // record pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      scan_pointer <= '0;
      free_pointer <= '0;
    end else begin
      alloc_pointer <= alloc_pointer + 3'(allocate_valid);
      scan_pointer <= scan_pointer + 3'(packet_start);
      free_pointer <= free_pointer + 3'(write_back);
    end
  end

  // record flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      states_ready <= '0;
      bitmap_ready <= '0;
      states_final <= '0;
      bitmap_final <= '0;
    end else begin
      for (int r = 0; r < Records; r++) begin
        if (allocate_valid && new_record == 2'(r)) begin
          record_valid[r] <= 1'b1;
          states_ready[r] <= new_states_ready;
          bitmap_ready[r] <= new_bitmap_ready;
          states_final[r] <= 1'b0;
          bitmap_final[r] <= 1'b0;
        end else begin
          if (write_back && write_record == 2'(r)) begin
            record_valid[r] <= 1'b0;
          end
          if (read_done && read_record == 2'(r)) begin
            states_ready[r] <= 1'b1;
            bitmap_ready[r] <= 1'b1;
          end
          if (scan_end && scan_end_record == 2'(r)) begin
            states_final[r] <= 1'b1;
          end
          if (content_end && content_end_record == 2'(r)) begin
            bitmap_final[r] <= 1'b1;
          end
          if (record_linked[r] && scan_end && scan_end_record == record_link[r]) begin
            states_ready[r] <= 1'b1;
          end
          if (record_linked[r] && content_end && content_end_record == record_link[r]) begin
            bitmap_ready[r] <= 1'b1;
          end
          if (context_clear && record_fresh[r]) begin
            states_ready[r] <= 1'b1;
            bitmap_ready[r] <= 1'b1;
          end
        end
      end
    end
  end

  // record contents
  always_ff @(posedge clk) begin
    for (int r = 0; r < Records; r++) begin
      if (allocate_valid && new_record == 2'(r)) begin
        record_flow[r] <= allocate_flow;
        record_zone[r] <= allocate_zone;
        record_tag[r] <= allocate_tag;
        record_continues[r] <= allocate_bypass & allocate_previous;
        record_linked[r] <= allocate_bypass;
        record_link[r] <= link_record;
        record_states[r] <= new_states;
        record_bitmap[r] <= new_bitmap;
      end else begin
        if (read_done && read_record == 2'(r)) begin
          record_states[r] <= context_rdata[StateBits-1:0];
          record_bitmap[r] <= context_rdata[127:64];
        end
        if (scan_end && scan_end_record == 2'(r)) begin
          record_states[r] <= scan_end_states;
        end else if (record_linked[r] && !states_ready[r] && scan_end && scan_end_record == record_link[r]) begin
          record_states[r] <= scan_end_states;
        end
        if (content_end && content_end_record == 2'(r)) begin
          record_bitmap[r] <= content_end_bitmap;
        end else if (record_linked[r] && !bitmap_ready[r] && content_end && content_end_record == record_link[r]) begin
          record_bitmap[r] <= content_end_bitmap;
        end
        if (context_clear && record_fresh[r]) begin
          record_continues[r] <= 1'b0;
          record_linked[r] <= 1'b0;
          record_states[r] <= '0;
          record_bitmap[r] <= '0;
        end
      end
    end
  end

  // scan side
  assign packet_record = scan_pointer[1:0];
  assign packet_ready = (alloc_pointer != scan_pointer) & (record_continues[packet_record] | states_ready[packet_record]);
  assign packet_continues = record_continues[packet_record];
  assign packet_states = record_states[packet_record];

  // combine side
  assign combine_continues = record_continues[combine_record];
  assign combine_bitmap = record_bitmap[combine_record];
  assign combine_flow = record_flow[combine_record];
  assign combine_zone = record_zone[combine_record];
  assign combine_tag = record_tag[combine_record];

endmodule
