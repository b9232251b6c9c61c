# Routed clock ECO of the top, sourced with the extracted wires loaded by
# the route ECO (clock_eco_stage route) and again by the clean-up that
# follows (clock_eco_stage clean), which sees the first round's wires. It
# sets eco_nets, the nets whose wires must be routed again.
#
# The gate and leaf groups were balanced on placement estimates. Once
# routed, the groups that took the most delay buffers came out up to 150 ps
# after the rest, and a few tree nets that drive registers directly have
# slow edges. Both are mended here on the routed tree.

set eco_nets {}
set eco_buffer_count 0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Both in ps, the slow corner's being the larger.
proc slow_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc slow_slew {pin} {
  return [get_property $pin slew_max_rise]
}

proc odb_iterm {pin} {
  return [sta::sta_to_db_pin $pin]
}

proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[odb_iterm $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $pins]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A BUFx12f at x, y (database units) fed from the source net; gives its
# output net.
proc new_buffer {source x y} {
  global block eco_nets eco_buffer_count
  set name clock_eco_${::clock_eco_stage}_$eco_buffer_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend eco_nets [$source getName] ${name}_net
  incr eco_buffer_count
  return $net
}

# A BUFx12f beside the pins, fed from the source net, driving the pins.
proc eco_buffer {source pins} {
  global eco_nets
  set net [new_buffer $source {*}[pins_centre $pins]]
  foreach pin $pins {
    set iterm [odb_iterm $pin]
    lappend eco_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
  }
}

if {$clock_eco_stage eq "route"} {
  # Port registers
  # Registers of clk that take an input port or drive an output port, since
  # the port budgets count from their mean arrival.
  set clk_pins [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set clk_pins [get_full_name $pin] 1
  }
  set port_pins [dict create]
  # Scan inputs reach every register and carry no budget. The reset inputs
  # count, since sign-off measures their synchronizers' first stages too.
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[string match scan_* [get_full_name $port]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set registers [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set registers [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach register $registers {
      set name [get_full_name $register]/CLK
      if {[dict exists $clk_pins $name] && [string match *DF* [get_property $register ref_name]]} {
        dict set port_pins $name [sta::find_pin $name]
      }
    }
  }
  set port_mean 0.0
  dict for {name pin} $port_pins {
    set port_mean [expr {$port_mean + [slow_arrival $pin]}]
  }
  set port_mean [expr {$port_mean / [dict size $port_pins]}]
  puts [format "clock eco: %d port registers of clk, mean arrival %.1f ps at the slow corner" [dict size $port_pins] $port_mean]
  set port_arrivals [lsort -real [lmap pin [dict values $port_pins] {slow_arrival $pin}]]
  puts [format "clock eco: port registers from %+.1f to %+.1f ps of the mean" \
    [expr {[lindex $port_arrivals 0] - $port_mean}] [expr {[lindex $port_arrivals end] - $port_mean}]]

  # Buffers up a clock pin's path, with their output arrival, up to the first
  # clock gate, so that a branch taken from one keeps the pin's gating.
  proc path_buffers {pin} {
    set buffers {}
    set iterm [odb_iterm $pin]
    while {1} {
      set driver ""
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      lappend buffers [list $driver [slow_arrival [sta::find_pin [$inst getName]/Y]]]
      set iterm $input
    }
    return $buffers
  }

  # A port register more than 25 ps late gets a branch of its own from the
  # latest buffer up its path that leaves 25 ps for the branch and its wire.
  # The late registers of one leaf net share a branch. The 5 ps under the
  # specification's 30 ps are for the wires of the ECO's own buffers.
  set late [dict create]
  dict for {name pin} $port_pins {
    if {[slow_arrival $pin] - $port_mean > 25.0} {
      dict lappend late [[[odb_iterm $pin] getNet] getName] $pin
    }
  }
  set sources [dict create]
  dict for {net_name pins} $late {
    set best ""
    set best_arrival 0.0
    foreach entry [path_buffers [lindex $pins 0]] {
      lassign $entry output arrival
      if {$arrival < $port_mean - 25.0 && $arrival > $best_arrival} {
        set best $output
        set best_arrival $arrival
      }
    }
    if {$best eq "" || $best_arrival < $port_mean - 100.0} {
      puts "clock eco: no buffer on the path of $net_name near [format %.1f [expr {$port_mean - 25.0}]] ps"
      continue
    }
    dict lappend sources $best $net_name
  }

  # Where three or more leaves would branch from one buffer, a trunk buffer
  # takes them, since eleven branches on one tree net slowed its edge to
  # 330 ps and made every load on it late. A trunk costs about 20 ps, and
  # also serves a source too early for a branch alone.
  dict for {source nets} $sources {
    set source_arrival [slow_arrival [sta::find_pin [[$source getInst] getName]/Y]]
    set use_trunk [expr {$source_arrival < $port_mean - 45.0 && ([llength $nets] > 2 || $source_arrival < $port_mean - 60.0)}]

    # at most four branches on a trunk, taken west to east
    set places {}
    foreach net_name $nets {
      lappend places [list [lindex [pins_centre [dict get $late $net_name]] 0] $net_name]
    }
    set nets [lmap place [lsort -real -index 0 $places] {lindex $place 1}]
    for {set first 0} {$first < [llength $nets]} {incr first 4} {
      set feed [$source getNet]
      set trunk ""
      set chunk [lrange $nets $first [expr {$first + 3}]]
      if {$use_trunk} {
        set all_pins [concat {*}[lmap net_name $chunk {dict get $late $net_name}]]
        set feed [new_buffer $feed {*}[pins_centre $all_pins]]
        set trunk " through a trunk"
      } elseif {!$use_trunk && $first > 0} {
        break
      }
      foreach net_name $chunk {
        set pins [dict get $late $net_name]
        puts [format "clock eco: %d port registers of %s at up to %.1f ps, branch from %s at %.1f ps%s" [llength $pins] \
          $net_name [tcl::mathfunc::max {*}[lmap pin $pins {slow_arrival $pin}]] [[$source getInst] getName] \
          $source_arrival $trunk]
        eco_buffer $feed $pins
      }
    }
  }
}

# Slow edges
# Register and clock-gate pins whose edge is slower than 50 ps at the slow
# corner (sign-off allows 60 at the typical one) move to a buffer beside
# them, fed from the same net. SRAM and tile pins keep their balanced
# drivers.
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {([string match *DF* $cell] || [string match ICG* $cell]) && [slow_slew $pin] > 50.0} {
    dict lappend slow_pins [[[odb_iterm $pin] getNet] getName] $pin
  }
}
dict for {net_name pins} $slow_pins {
  puts [format "clock eco: %d clock pins on %s with edges up to %.0f ps" [llength $pins] $net_name \
    [tcl::mathfunc::max {*}[lmap pin $pins {slow_slew $pin}]]]
  eco_buffer [$block findNet $net_name] $pins
}

puts "clock eco: $eco_buffer_count buffers at the $clock_eco_stage stage"
set eco_nets [lsort -unique $eco_nets]
