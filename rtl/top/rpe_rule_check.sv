module rpe_rule_check (
  input  logic [63:0] rule,
  input  logic        ipv4,
  input  logic [7:0]  proto,
  input  logic        ports,
  input  logic        flags_valid,
  input  logic [7:0]  flags,
  input  logic [7:0]  src_hit,
  input  logic [7:0]  dst_hit,
  input  logic [7:0]  sport_hit,
  input  logic [7:0]  dport_hit,
  output logic        hit,
  output logic        header_only
);

  logic       valid;
  logic [7:0] rule_proto;
  logic [7:0] proto_mask;
  logic [7:0] flag_mask;
  logic [7:0] flag_value;

  assign valid = rule[0];
  assign header_only = rule[1];
  assign rule_proto = rule[9:2];
  assign proto_mask = rule[17:10];
  assign flag_mask = rule[45:38];
  assign flag_value = rule[53:46];

  logic proto_ok;
  logic src_ok;
  logic dst_ok;
  logic sport_ok;
  logic dport_ok;
  logic flags_ok;

  assign proto_ok = (((rule_proto ^ proto) & proto_mask) == 8'd0);
  assign src_ok = rule[21] || (src_hit[rule[20:18]] != rule[22]);
  assign dst_ok = rule[26] || (dst_hit[rule[25:23]] != rule[27]);
  assign sport_ok = rule[31] || (ports && (sport_hit[rule[30:28]] != rule[32]));
  assign dport_ok = rule[36] || (ports && (dport_hit[rule[35:33]] != rule[37]));
  assign flags_ok = (flag_mask == 8'd0) || (flags_valid && (((flags ^ flag_value) & flag_mask) == 8'd0));

  assign hit = ipv4 && valid && proto_ok && src_ok && dst_ok && sport_ok && dport_ok && flags_ok;

endmodule
