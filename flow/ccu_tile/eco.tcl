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
repair_design
repair_timing -setup -skip_last_gasp
# On run 28, endpoints mended here lost up to 4.2 ps of hold (99th
# percentile, 6.7 at most) between these placement estimates and
# sign-off's extracted wires, so we keep 4 ps of hold margin. The routed
# ECO mends the rest on extracted wires.
allow_hold_cells
repair_timing -hold -hold_margin 4

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $out/eco.odb
report_stage eco
