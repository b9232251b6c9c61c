source flow/lib/open.tcl

# Until the tile is routed, the top works from its placed database with
# ideal clocks and estimated wires.
set abstract_views 1
load_stage place
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNER)
file mkdir $out/views
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
