source flow/lib/open.tcl
source flow/lib/scan.tcl

load_stage place
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# LVT tree of strong buffers
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -apply_ndr none
repair_clock_nets

# scan chains in tree order
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {clock chains} $scan_chains {
  restitch_scan_chains $clock $chains
}

detailed_placement
check_placement -verbose
write_db $out/clock.odb
