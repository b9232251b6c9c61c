source flow/lib/open.tcl

# Views come from the clocked database, so that the clock pin carries the
# tile's own tree. Written from the placed one, the clock pin's load was
# every register at once, and the top's tree put 2.3 ns on it. Wires are
# estimated until the tile is routed.
set abstract_views 1
set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNER)
file mkdir $out/views
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
