source flow/lib/open.tcl

# Views of a routed level with its extracted wires. The SDC leaves out the
# driving cell here, which write_timing_model would add to every arc.
set abstract_views 1
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
read_spef $out/final.spef
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNER)
file mkdir $out/views
set view $out/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# Input pin slew limit
# write_timing_model gives the pins no limit, which leaves the parent's
# nets into the block unchecked by repair and sign-off. Every input pin
# gets the kit cells' own 320 ps. Flat timing checks the tiles' loads
# behind the pins.
set channel [open $view]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} $text]} {
  error "abstract: $view is not in ps and fF"
}
set limited [regsub -all {\n( *)direction : input;\n} $text "\n\\1direction : input;\n\\1max_transition : 320;\n" text]
if {$limited == 0} {
  error "abstract: no input pin in $view"
}

# Input constraints with the derates
# write_timing_model leaves out the timing derates, so each input's setup
# and hold constraints miss 5% of the clock insertion and of the logic
# behind the pin, which flat timing counts: 5 to 11 ps of hold at the fast
# corner on the tile. Each constraint gets the difference that the level's
# own timing shows on the worst path from the pin, with the derates and
# without them. The path's start arrival is taken out, since the input
# delays count from a derated reference register.
proc input_checks {} {
  set checks {}
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      foreach {delay check} {min hold max setup} {
        foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          set points [get_property $path points]
          set start [get_property [lindex $points 0] arrival]
          set arrival [get_property [lindex $points end] arrival]
          set slack [get_property $path slack]
          set required [expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}]
          dict set checks [get_full_name $port] $check $edge [list $slack $start $arrival $required]
        }
      }
    }
  }
  return $checks
}
set derated [input_checks]
unset_timing_derate
set plain [input_checks]

set lines {}
set pin ""
set check ""
set shifted 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {timing_type : (hold|setup)_rising;} $line -> kind]} {
    set check $kind
  } elseif {[regexp {timing_type :} $line]} {
    set check ""
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    set constrained $edge
  } elseif {$check ne "" && [regexp {^(\s*)values\("([-0-9.eE]+)"\);} $line -> indent value]} {
    if {![dict exists $derated $pin $check $constrained] || ![dict exists $plain $pin $check $constrained]} {
      error "abstract: no $check path from $pin ($constrained) for the constraint in $view"
    }
    lassign [dict get $derated $pin $check $constrained] slack start arrival required
    lassign [dict get $plain $pin $check $constrained] plain_slack plain_start
    set sign [expr {$check eq "hold" ? 1 : -1}]
    set offset [expr {$plain_slack - $slack + $sign * ($start - $plain_start)}]
    # The derates move a path by at most 5% of its data delay and 5% of its
    # required time, which holds the capture clock's insertion; more than
    # that means the two paths are not the same. A flat 50 ps served the
    # tile, but the top's scan_en reaches 5,000 flops, and its setup moves
    # by 53 ps.
    set bound [expr {0.05 * (abs($arrival - $start) + abs($required)) + 5.0}]
    if {abs($offset) > $bound} {
      error "abstract: derates move the $check constraint of $pin by $offset ps, over $bound ps"
    }
    set line [format {%svalues("%.5f");} $indent [expr {$value + $offset}]]
    incr shifted
  }
  lappend lines $line
}
set text [join $lines "\n"]
if {$shifted == 0} {
  error "abstract: no input constraint in $view"
}
puts "abstract: $shifted input constraints of $view moved by the derates"

# Early clock-to-output arcs
# write_timing_model gives each output one arc from clk, taken from the late
# path, and the parent then uses it for hold too. The early path is shorter
# by 8 to 14 ps at the fast corner and 15 to 27 ps at the slow one, mostly
# because the timer takes the low end of each pin's capacitance range for
# it. Every rising_edge arc is therefore written twice: as it stands, and a
# copy whose delays are moved by the early path's difference at each edge of
# the pin. The timer takes the later arc for setup and the earlier for hold.
# OpenSTA merges arcs between the same pins, and drops an arc without a
# condition beside one with, so both copies get a condition that always
# holds, with the terms in a different order.
proc output_arrivals {} {
  set arrivals {}
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      foreach delay {min max} {
        foreach path [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          set start [get_full_name [get_property $path startpoint]]
          if {[string first / $start] < 0} {
            error "abstract: the $delay path to [get_full_name $port] starts at the port $start"
          }
          set points [get_property $path points]
          dict set arrivals [get_full_name $port] $edge $delay [get_property [lindex $points end] arrival]
        }
      }
    }
  }
  return $arrivals
}
set arrivals [output_arrivals]

proc early_copy {group pin arrivals view} {
  foreach edge {rise fall} {
    if {![dict exists $arrivals $pin $edge min] || ![dict exists $arrivals $pin $edge max]} {
      error "abstract: no $edge path to $pin for its clock-to-output arc in $view"
    }
    set late [dict get $arrivals $pin $edge max]
    set gap [expr {[dict get $arrivals $pin $edge min] - $late}]
    if {$gap > 1.0 || $gap < -0.1 * $late - 5.0} {
      error "abstract: early path to $pin ($edge) differs from the late one by $gap ps"
    }
    dict set gaps $edge $gap
  }
  set lines {}
  set table ""
  foreach line [split $group "\n"] {
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set table $edge
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
      set moved [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + [dict get $gaps $table]}]}]
      set line [format {%svalues("%s");} $indent [join $moved ,]]
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

set lines {}
set pin ""
set group {}
set depth 0
set doubled 0
foreach line [split $text "\n"] {
  if {$depth == 0 && [regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
  }
  if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set group [join $group "\n"]
    if {[regexp {\n(\s*)timing_type : rising_edge;} $group -> indent]} {
      set late [regsub {timing_type : rising_edge;} $group "timing_type : rising_edge;\n${indent}when : \"scan_en | !scan_en\";"]
      set early [regsub {timing_type : rising_edge;} [early_copy $group $pin $arrivals $view] "timing_type : rising_edge;\n${indent}when : \"!scan_en | scan_en\";"]
      lappend lines $late $early
      incr doubled
    } else {
      lappend lines $group
    }
    continue
  }
  lappend lines $line
}
set text [join $lines "\n"]
if {$doubled == 0} {
  error "abstract: no clock-to-output arc in $view"
}
puts "abstract: $doubled clock-to-output arcs of $view with an early copy"

# Output pin load limit
# Nor does it limit the outputs' load. Each output pin gets the load that
# the level's constraints time it with, so the parent buffers a longer net.
if {![info exists ::output_load]} {
  error "abstract: the constraints set no ::output_load"
}
set limited [regsub -all {\n( *)direction : output;\n} $text "\n\\1direction : output;\n\\1max_capacitance : $::output_load;\n" text]
if {$limited == 0} {
  error "abstract: no output pin in $view"
}
puts "abstract: max_capacitance $::output_load fF on $limited output pin and bus groups of $view"
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "abstract: max_transition 320 ps on $limited input pin and bus groups of $view"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
  write_verilog $out/views/$design.v
}
