source flow/lib/open.tcl
# routing is pinned at the thread count that make gives
set_thread_count $::env(THREADS)
source flow/lib/report.tcl

# Hold on the routed database, from extracted wires. Repair on global-route
# estimates left SRAM data pins up to 36 ps short at the fast corner once
# the clock wires were routed and extracted.
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

foreach corner [dict keys $corners] {
  read_spef -corner $corner $out/route.spef
}
# The port budgets' reference registers are named again on the extracted
# wires, as sign-off names them (see route_fix.tcl).
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach {corner check} {slow max fast min} {
  puts [format "routed, before repair: %s %s WNS %.1f ps" $corner $check \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $check]]]
}

# Run 28's tile read the same hold slack on all 11,385 endpoints under
# 60 ps from this flow's extraction and from sign-off's, so the top mends
# to the uncertainty alone. Its old 15 ps covered the tile boundary, whose
# derates the views now carry, and on run 29 it sent 2,458 endpoints to
# repair with 7,165 buffers. The tile keeps 5 ps: flat timing read hold
# inside a tile a few ps worse than the tile alone on run 26.
set route_hold_margin [dict get {ccu_tile 5 kratie_ccu 0} $design]

# Only new and resized cells may move: a routed cell that moves can lose
# its pin access (DRT-1231).
set block [ord::get_db_block]
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
set eco_nets {}
if {[file exists flow/$design/clock_eco.tcl]} {
  set clock_eco_stage route
  source flow/$design/clock_eco.tcl
}
repair_timing -setup -skip_last_gasp
allow_hold_cells
repair_timing -hold -hold_margin $route_hold_margin

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_masters $name] && [dict get $routed_masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $routed_masters [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets of new and resized cells are routed afresh.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "route eco: [llength $changed] new or resized cells, $rerouted nets rerouted"
global_route -end_incremental

# A fresh router on a routed database can find a pin without access where
# the old wires crowd it (DRT-1231), on nets that the repair did not touch.
# The net of each such pin loses its wires and the route is run again. The
# pin's name is only in the log, which make writes to route_eco.log.
set attempts [expr {[llength $changed] > 0 ? 8 : 0}]
for {set attempt 0} {$attempt < $attempts} {incr attempt} {
  if {![catch {detailed_route -output_drc $out/route_eco_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
    break
  }
  set log [open $out/route_eco.log]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
    error $message
  }
  set pin_name [lindex $pins end]
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  puts "route eco: $pin_name has no access point, net [$net getName] routed afresh"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $out/route_eco.odb
