source flow/lib/open.tcl
# routing is pinned at the thread count that make gives
set_thread_count $::env(THREADS)
source flow/lib/report.tcl

set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# global route
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
foreach {corner check} {slow max fast min} {
  puts [format "global route, before repair: %s %s WNS %.1f ps" $corner $check \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $check]]]
}

# Repair on global-route parasitics. The incremental router reroutes only
# the nets that the repair touched.
global_route -start_incremental
repair_design {*}[repair_slew_args]
# Run 28's tile met setup here with nothing to spare and came out 1.6 ps
# short once routed, so repair keeps 10 ps.
repair_timing -setup -skip_last_gasp -repair_tns 50 -setup_margin 10
# Hold here reroutes incrementally after every buffer before the next
# endpoint is judged. A level may leave hold to the tree's repair and the
# routed ECO, which repairs on extracted wires (groute_hold_repair 0). On
# run 28's tile, endpoints under 15 ps here lost up to 4.1 ps (99th
# percentile) by sign-off's extracted wires, hence the 4 ps margin.
if {![info exists groute_hold_repair] || $groute_hold_repair} {
  allow_hold_cells
  repair_timing -hold -hold_margin 4
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

estimate_parasitics -global_routing
write_db $out/global_route.odb
report_stage global_route
