# Routed clock ECO of the top, sourced with the extracted wires loaded by
# the route ECO (clock_eco_stage route) and again by the clean-up that
# follows (clock_eco_stage clean), which sees the first round's wires. It
# sets eco_nets, the nets whose wires must be routed again.
#
# The gate and leaf groups were balanced on placement estimates. Once
# routed, a few port registers sit more than 25 ps from the mean of all flops, the
# earliest flops can sit more than 80 ps before the latest, and a few tree
# nets that drive registers directly have slow edges. Each is mended here on the routed
# tree, from the timing read before the first change.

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

# A buffer (a BUFx12f unless named) at x, y (database units) fed from the
# source net; gives its output net.
proc new_buffer {source x y {master BUFx12f_ASAP7_75t_L}} {
  global block eco_nets eco_buffer_count
  set name clock_eco_${::clock_eco_stage}_$eco_buffer_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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

# A new buffer of the given master at x, y (database units), fed from the
# source net, driving the pins; gives its output net. The pins' old nets
# and the source net are routed again.
proc eco_buffer {source pins {master BUFx12f_ASAP7_75t_L} {place ""}} {
  global eco_nets
  if {$place eq ""} {
    set place [pins_centre $pins]
  }
  set net [new_buffer $source {*}$place $master]
  foreach pin $pins {
    set iterm [odb_iterm $pin]
    lappend eco_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# The driver of a net, or "" for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Manhattan distance in um between an instance and a point in database units
proc distance_to {inst x y} {
  global units
  lassign [$inst getLocation] inst_x inst_y
  return [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double($units)}]
}

# A new BUFx12f branch costs its own 20 ps and about 0.6 ps/um of routed
# wire at the slow corner: run 30's routed ECO measured 38 ps over 43 um,
# 81 ps over 136 um and 110 ps over 156 um from a branch's source to its
# buffer's output.
proc branch_arrival {source_arrival distance} {
  return [expr {$source_arrival + 20.0 + 0.6 * $distance}]
}

# Everything below is decided on the timing read before the first change,
# since the new nets have no extracted wires.
set flop_arrivals [dict create]
set flop_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    # named as the database names it, brackets escaped
    set iterm [odb_iterm $pin]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    dict set flop_arrivals $name [slow_arrival $pin]
    dict set flop_pins $name $pin
  }
}
set flop_mean 0.0
dict for {name arrival} $flop_arrivals {
  set flop_mean [expr {$flop_mean + $arrival}]
}
set flop_mean [expr {$flop_mean / [dict size $flop_arrivals]}]
set flop_sorted [lsort -real [dict values $flop_arrivals]]
puts [format "clock eco: %d flops of clk from %.1f to %.1f ps, mean %.1f ps at the slow corner" \
  [dict size $flop_arrivals] [lindex $flop_sorted 0] [lindex $flop_sorted end] $flop_mean]

set slow_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {([string match *DF* $cell] || [string match ICG* $cell]) && [slow_slew $pin] > 50.0} {
    dict lappend slow_pins [[[odb_iterm $pin] getNet] getName] $pin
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
  # The port budgets count from the register nearest the mean arrival of
  # all the clock's registers (the SDC's at_mean_arrival), and sign-off's
  # clocks check measures each port register from that mean, so the port
  # registers are balanced on it and not on their own mean. Run 32 took
  # their own mean, 16 ps before that of all flops, so the 77 registers
  # behind the Hi-Z crossbar's write gate came out 19 ps before the port
  # registers' mean here and 31.0 to 33.4 ps before the mean by sign-off's
  # check.
  set port_mean $flop_mean
  set port_arrivals [lsort -real [lmap pin [dict values $port_pins] {slow_arrival $pin}]]
  puts [format "clock eco: %d port registers of clk, mean arrival %.1f ps at the slow corner, mean of all flops %.1f ps" \
    [dict size $port_pins] [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}] $port_mean]
  puts [format "clock eco: port registers from %+.1f to %+.1f ps of the mean of all flops" \
    [expr {[lindex $port_arrivals 0] - $port_mean}] [expr {[lindex $port_arrivals end] - $port_mean}]]

  # Buffers up a clock pin's path, with their output arrival, up to the first
  # clock gate, so that a branch taken from one keeps the pin's gating.
  proc path_buffers {pin} {
    set buffers {}
    set iterm [odb_iterm $pin]
    while {1} {
      set driver [net_driver [$iterm getNet]]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL" || ![is_buffer $inst]} {
        break
      }
      lappend buffers [list $driver [slow_arrival [sta::find_pin [$inst getName]/Y]]]
      set iterm $input
    }
    return $buffers
  }

  # A port register more than 25 ps late gets a branch of its own from the
  # buffer up its path whose branch, wire included, lands nearest the mean
  # and at most 10 ps after it. The branch's buffer sits beside its source,
  # so that the long wire hangs on the new buffer and not on the source's
  # other loads. Run 30 took the latest buffer at least 25 ps ahead, up to
  # 156 um away, and its branch came out 77 ps late. The late registers of
  # one leaf net share a branch; the 5 ps under the specification's 30 ps
  # are for the error of the wire estimate.
  set late [dict create]
  set early [dict create]
  dict for {name pin} $port_pins {
    set offset [expr {[slow_arrival $pin] - $port_mean}]
    set net_name [[[odb_iterm $pin] getNet] getName]
    if {$offset > 25.0} {
      dict lappend late $net_name $pin
    } elseif {$offset < -27.0} {
      dict lappend early $net_name $pin
    }
  }
  dict for {net_name pins} $late {
    lassign [pins_centre $pins] x y
    set best ""
    set best_error 1e12
    foreach entry [path_buffers [lindex $pins 0]] {
      lassign $entry output arrival
      set predicted [branch_arrival $arrival [distance_to [$output getInst] $x $y]]
      if {$predicted <= $port_mean + 10.0 && abs($predicted - $port_mean) < $best_error} {
        set best $output
        set best_error [expr {abs($predicted - $port_mean)}]
        set best_predicted $predicted
      }
    }
    if {$best eq "" || $best_error > 25.0} {
      puts "clock eco: no buffer on the path of $net_name lands within 25 ps of the mean"
      continue
    }
    lassign [[$best getInst] getLocation] source_x source_y
    set step [expr {6 * $units}]
    set place [list [expr {$source_x + ($x > $source_x ? $step : -$step)}] $source_y]
    puts [format "clock eco: %d port registers of %s at up to %.1f ps, branch from %s at %.1f ps, %.0f um away, predicted %.1f ps" \
      [llength $pins] $net_name [tcl::mathfunc::max {*}[lmap pin $pins {slow_arrival $pin}]] [[$best getInst] getName] \
      [slow_arrival [sta::find_pin [[$best getInst] getName]/Y]] [distance_to [$best getInst] $x $y] $best_predicted]
    eco_buffer [$best getNet] $pins BUFx12f_ASAP7_75t_L $place
  }

  # A port register more than 27 ps early gets a delay buffer beside it on
  # its own net, about 25 ps: the 3 ps under the specification's 30 ps are
  # for the clean-up's rerouting.
  dict for {net_name pins} $early {
    puts [format "clock eco: %d port registers of %s at %.1f ps, %.1f ps before the mean, behind a delay buffer" \
      [llength $pins] $net_name [tcl::mathfunc::min {*}[lmap pin $pins {slow_arrival $pin}]] \
      [expr {$port_mean - [tcl::mathfunc::min {*}[lmap pin $pins {slow_arrival $pin}]]}]]
    eco_buffer [$block findNet $net_name] $pins BUFx4_ASAP7_75t_L
  }

  # Early flops
  # Flops more than 78 ps before the latest one get a delay buffer beside
  # them on their own leaf net, about 25 ps, so that the flops' spread stays
  # within the plan's 80 ps where only the early side can move: the latest
  # flops sit behind their gate's own tree, whose distance from the root
  # sets them. On run 30, the node crossbar's 128 response registers stayed
  # at 641 ps even with the middle level of their gate's tree removed
  # (3 ps gained, as the first buffer's edge slowed under 16 leaves), and 47
  # flops behind balance pads sat at 558 to 560 ps.
  set latest [lindex $flop_sorted end]
  set early_flops [dict create]
  dict for {name arrival} $flop_arrivals {
    if {$arrival < $latest - 78.0} {
      set pin [dict get $flop_pins $name]
      dict lappend early_flops [[[odb_iterm $pin] getNet] getName] $pin
    }
  }
  set early_count 0
  dict for {net_name pins} $early_flops {
    incr early_count [llength $pins]
  }
  puts [format "clock eco: %d flops more than 78 ps before the latest (%.1f ps), on %d nets" \
    $early_count $latest [dict size $early_flops]]
  if {$early_count > 0.05 * [dict size $flop_arrivals]} {
    puts "clock eco: more than 5% of the flops are early, so none is padded"
  } else {
    dict for {net_name pins} $early_flops {
      # port registers padded above keep that buffer alone
      set pins [lmap pin $pins {expr {[[[odb_iterm $pin] getNet] getName] eq $net_name ? $pin : [continue]}}]
      if {[llength $pins] > 0} {
        eco_buffer [$block findNet $net_name] $pins BUFx4_ASAP7_75t_L
      }
    }
  }
}

# Slow edges
# Register and clock-gate pins whose edge is slower than 50 ps at the slow
# corner (sign-off allows 60 at the typical one) move to a copy of their
# net's driver, placed among them and fed from the driver's own input, so
# that they keep their arrival. A new buffer fed from the slow net itself,
# as run 30 did, put a stage in front of them (38 ps on a survivor entry).
# Where the driver is no buffer, a buffer fed from the net takes them.
# SRAM and tile pins keep their balanced drivers.
dict for {net_name pins} $slow_pins {
  set net [$block findNet $net_name]
  # pins that an earlier mend of this stage moved keep their new driver
  set pins [lmap pin $pins {expr {[[[odb_iterm $pin] getNet] getName] eq $net_name ? $pin : [continue]}}]
  if {[llength $pins] == 0} {
    continue
  }
  set driver [net_driver $net]
  set source $net
  set master BUFx12f_ASAP7_75t_L
  set reach "a buffer on the net"
  if {$driver ne "" && [is_buffer [$driver getInst]] && [[[$driver getInst] findITerm A] getNet] ne "NULL"} {
    set source [[[$driver getInst] findITerm A] getNet]
    set master [[[$driver getInst] getMaster] getName]
    set reach "a copy of [[$driver getInst] getName]"
  }
  puts [format "clock eco: %d clock pins on %s with edges up to %.0f ps, moved to %s" [llength $pins] $net_name \
    [tcl::mathfunc::max {*}[lmap pin $pins {slow_slew $pin}]] $reach]
  eco_buffer $source $pins $master
}

puts "clock eco: $eco_buffer_count buffers at the $clock_eco_stage stage"
set eco_nets [lsort -unique $eco_nets]
