source flow/lib/open.tcl
# routing is pinned at the thread count that make gives
set_thread_count $::env(THREADS)
source flow/lib/report.tcl

# The last routed ECO, on the clean-up's extracted wires. The clean-up's
# repair_design sees no parasitics on the nets that it makes (EST-0027), so
# its buffers can end on long wires that it takes to be short: run 18's top
# had three loads over the slow corner's slew limit and one hold endpoint
# 1.8 ps short at the fast corner, none of them visible to the clean-up.
# Here every net is extracted, and each miss gets one buffer:
# - a load whose slew at the slow corner is over the level's slew bound, a
#   net whose driver is over its capacitance limit, or a block output over
#   the level's capacitance bound, gets a buffer midway
#   between its driver and the nearest such load, which drives the far loads;
# - a hold endpoint under the level's hold bound at the fast corner gets a
#   buffer in front of its pin, if its setup slack can take one.
# The bounds are the level's route_fix setting (setup.tcl), in ps and fF.
#
# The fix runs in rounds (make repeats it, up to three): each round reads
# the stage before it (FIX_FROM, with its extracted wires) and writes
# FIX_TO, with the number of cells that it added in FIX_TO.count. The
# router moves the neighbours of the new cells' nets too, so a round can
# make new misses: run 32's single round took a tile output that it had
# not touched from 27.6 to 32.5 fF (limit 32) and a hold endpoint from
# +0.5 to -0.5 ps at the fast corner. The next round sees them.
set fix_from $::env(FIX_FROM)
set fix_to $::env(FIX_TO)
set ::clock_tree_built 1
load_stage $fix_from
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out/$fix_from.spef
}
# The port budgets name their reference registers when the SDC is read, so
# it is read again on the extracted wires, as sign-off reads it. Read on
# estimates, it named others, and the flow saw an APB input's hold 14 ps
# better than sign-off did.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set slew_bound [dict get $route_fix slew]
set hold_bound [dict get $route_fix hold]
set setup_room [dict get $route_fix setup_room]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Hold: endpoints under the bound, the registers' data pins and the
# macros' inputs. Found paths are not read here: with the SDC read again,
# reading one crashed the session.
set hold_ends {}
set end_pins [all_registers -data_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    # A block's clock pin carries the slack of the block's own output
    # paths; a buffer there would move the whole block's clock, as run 32
    # did to tile 5 for an output path 0.8 ps short.
    set end_pins [concat $end_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock == 0"]]
  }
}
# A tile's view gives its inputs setup and hold checks, so all_registers
# names them as well: each pin is taken once, or it gets two buffers in a
# row, as g_tile[4].u_tile/nrs_data[89] did in run 34's third round.
foreach pin [lsort -unique $end_pins] {
  set hold_slack [get_property $pin slack_min]
  if {$hold_slack < $hold_bound} {
    lappend hold_ends [list [get_full_name $pin] $hold_slack [get_property $pin slack_max]]
  }
}
# Slew: loads over the bound, by net. The SRAMs' pins are left out: their
# views give no pin limit.
set slow_loads [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  if {[get_property $pin slew_max] > $slew_bound
      && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] ni $sram_masters} {
    dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
}

# Capacitance: a driver over its limit, such as a tile output over the
# load that its view allows, has its far loads moved behind a buffer in the
# same way. Run 23's top left one tile output at 34.4 fF against 32.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set capacitance_report [sta::redirect_string_end]
foreach line [split $capacitance_report "\n"] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set driver [get_pins [lindex $line 0]]
  set net_name [get_full_name [get_nets -of_objects $driver]]
  if {![dict exists $slow_loads $net_name]} {
    puts "route fix: capacitance over the limit at [lindex $line 0] ([lindex $line 2] fF)"
    dict set slow_loads $net_name [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  }
}

# Block outputs are held under a lower bound, on the net's whole load. In
# run 25's top the check above passed a tile output whose net was 32.57 fF
# here (limit 32), and the fix's rerouting took it to 33.05 fF, which
# sign-off failed.
if {[dict exists $route_fix capacitance]} {
  set capacitance_bound [dict get $route_fix capacitance]
  set slow_scene [sta::find_scene slow]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $sram_masters} {
      continue
    }
    foreach driver [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set net [get_nets -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      set load [expr {[$net capacitance $slow_scene max] * 1e15}]
      set net_name [get_full_name $net]
      if {$load > $capacitance_bound && ![dict exists $slow_loads $net_name]} {
        puts [format "route fix: block output %s loaded %.2f fF, over %.0f fF" [get_full_name $driver] $load $capacitance_bound]
        dict set slow_loads $net_name [get_pins -of_objects $net -filter "direction == input"]
      }
    }
  }
}

global_route -start_incremental
set slew_buffers 0
dict for {net_name pins} $slow_loads {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "route fix: net $net_name has [llength $driver] drivers, left as it is"
    continue
  }
  if {[llength $pins] == 0} {
    puts "route fix: net $net_name has no load pin to move, left as it is"
    continue
  }
  set driver_xy [pin_xy $driver]
  # The buffer stands halfway to the nearest slow load; it drives every
  # load at least as far from the driver as itself.
  set near_xy {}
  foreach pin $pins {
    set xy [pin_xy $pin]
    if {$near_xy eq {} || [distance $driver_xy $xy] < [distance $driver_xy $near_xy]} {
      set near_xy $xy
    }
  }
  set buffer_x [expr {([lindex $driver_xy 0] + [lindex $near_xy 0]) / 2.0}]
  set buffer_y [expr {([lindex $driver_xy 1] + [lindex $near_xy 1]) / 2.0}]
  set buffer_xy [list $buffer_x $buffer_y]
  set moved {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[distance $driver_xy [pin_xy $pin]] >= [distance $driver_xy $buffer_xy]} {
      lappend moved $pin
    }
  }
  puts [format "route fix: slew on %s (%s), %d loads over %.0f ps, %d moved behind a buffer at %.1f %.1f um" \
    $net_name [get_full_name $driver] [llength $pins] $slew_bound [llength $moved] \
    [expr {$buffer_x / $units}] [expr {$buffer_y / $units}]]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -load_pins $moved \
    -location [list [expr {$buffer_x / $units}] [expr {$buffer_y / $units}]] \
    -buffer_name ${fix_to}_slew_$slew_buffers -net_name ${fix_to}_slew_net_$slew_buffers
  incr slew_buffers
}

set hold_buffers 0
foreach end $hold_ends {
  lassign $end pin_name hold_slack setup_slack
  set pin [get_pins $pin_name]
  if {$setup_slack < $setup_room} {
    puts [format "route fix: hold at %s %.1f ps, setup slack %.1f ps too small for a buffer" \
      [get_full_name $pin] $hold_slack $setup_slack]
    continue
  }
  puts [format "route fix: hold at %s %.1f ps, a buffer in front of the pin" [get_full_name $pin] $hold_slack]
  lassign [pin_xy $pin] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name ${fix_to}_hold_$hold_buffers -net_name ${fix_to}_hold_net_$hold_buffers
  incr hold_buffers
}
puts "route fix: $fix_to from $fix_from, $slew_buffers slew buffers, $hold_buffers hold buffers"

# Only new cells move, and their nets are routed afresh.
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
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
file delete $out/route_fix_drc.rpt
if {[llength $changed] > 0} {
  detailed_route -output_drc $out/route_fix_drc.rpt -drc_report_iter_step 5 -verbose 1
}

# Markers left by the router: their nets lose their wires and are routed
# again, as in the clean-up.
for {set round 0} {$round < 3 && [file exists $out/route_fix_drc.rpt]} {incr round} {
  set channel [open $out/route_fix_drc.rpt]
  set nets [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  if {[llength $nets] == 0} {
    break
  }
  # From the second round on, the nets of every cell within 2 um of a
  # marker lose their wires too: in run 32's clean-up the same 54 nets
  # came back with the same 86 markers in each of its three rounds, beside
  # the tiles' edges where the neighbours' wires left them no way through.
  if {$round > 0} {
    set channel [open $out/route_fix_drc.rpt]
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]]
    close $channel
    set near {}
    foreach {match x1 y1 x2 y2} $boxes {
      set x1 [expr {round(($x1 - 2.0) * $units)}]
      set y1 [expr {round(($y1 - 2.0) * $units)}]
      set x2 [expr {round(($x2 + 2.0) * $units)}]
      set y2 [expr {round(($y2 + 2.0) * $units)}]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            lappend near net:[$net getName]
          }
        }
      }
    }
    set nets [lsort -unique [concat $nets $near]]
  }
  foreach name $nets {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route fix: round $round routes [llength $nets] nets of the remaining markers afresh"
  detailed_route -output_drc $out/route_fix_drc.rpt -drc_report_iter_step 5 -verbose 1
}
write_db $out/$fix_to.odb
set channel [open $out/$fix_to.count w]
puts $channel [llength $changed]
close $channel
