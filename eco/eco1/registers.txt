# registers whose next state the patch changes or adds; the equivalence of the
# ECO's netlist with the patched RTL fails on any register left out
u_config.skip[*]*
u_config.byte_sum[*]*
u_config.control_word[0]*
u_config.control_word[4]*
u_config.control_word[5]*
u_config.control_word[6]*
u_config.control_word[7]*
u_ingress.packet_taken*
u_alert_merge.alert_sent*
