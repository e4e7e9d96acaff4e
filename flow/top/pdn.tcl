source flow/common/libraries.tcl
source flow/common/stage.tcl
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps in the spine and centre channel, M7 to M9 over the whole die
# the chip's bumps stand 50 um apart on each rail, VDD and VSS staggered by 25 um, with
# 16 um pads over the crossings of their own net's straps. 2 um straps at a pitch of
# 10 um on M8 and M9 carry the current from under each pad to every M7 strap. single
# 1.6 um straps at 50 um dropped 16.6% of VDD from one point a bump, most of it along
# M8 and M9, and M8 allows no strap wider than 2 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 20.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 20.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cut pitch between M6 and M7 breaks the V6 spacing rule, and between
# M8 and M9 the cut rules of the layout deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, joined from M7 to their M6 strap pins
define_pdn_grid -name partitions -macro -cells rpe_engine -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# header tables, upright or mirrored, so that their M4 pins run east to west under the M5 straps
define_pdn_grid -name header_tables -macro -cells fakeram7_64x256 -halo 1.08 -voltage_domains CORE
add_pdn_connect -grid header_tables -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
