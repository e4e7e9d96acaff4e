source flow/common/libraries.tcl
source flow/common/stage.tcl
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, M6 straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# upright and mirrored macros, M4 pins run east to west under the M5 straps
define_pdn_grid -name row_macros -macro -default -orient {R0 MY MX R180} -halo 1.08 -voltage_domains CORE
add_pdn_connect -grid row_macros -layers {M4 M5}

# turned macros, M4 pins run north to south and only the M6 straps cross them
define_pdn_grid -name band_macros -macro -default -orient {R90 R270 MXR90 MYR90} -halo 1.08 -voltage_domains CORE
add_pdn_connect -grid band_macros -layers {M4 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
