source flow/lib/open.tcl
source flow/lib/report.tcl

# Port budgets follow the built tree: the SDC is read again once the tree
# exists, so at_mean_arrival names a reference register.
read_db $out/clock.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# timing repair after the tree
repair_design {*}[repair_slew_args]
repair_timing -setup -skip_last_gasp
# Hold is mended to the 8 ps uncertainty alone here: the routed ECO mends
# what routing moves, on extracted wires. The tile's views carry the
# derates that flat timing applies inside the tile, so the boundary needs
# no margin of its own. A repair that needs more buffers than a fifth of
# the cells points at the tree or the chains, and stops the run.
allow_hold_cells
repair_timing -hold -max_buffer_percent 20

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $out/eco.odb
report_stage eco
