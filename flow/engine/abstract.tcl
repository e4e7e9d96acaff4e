source flow/common/libraries.tcl
source flow/common/stage.tcl
load_stage place_detail
read_constraints

set folder $::env(LAYOUT_OUT)/abstract
file mkdir $folder

# the partition is closed to the top below M7, since its own wires reach M5 and its
# straps M6.
write_abstract_lef -bloat_occupied_layers $folder/rpe_engine.lef

# the southern copies are placed mirrored, which the abstract must allow
set channel [open $folder/rpe_engine.lef]
set text [read $channel]
close $channel
set channel [open $folder/rpe_engine.lef w]
puts -nonewline $channel [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;"]
close $channel

estimate_parasitics -placement
write_timing_model -library_name rpe_engine_slow $folder/rpe_engine_slow.lib
