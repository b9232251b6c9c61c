source flow/lib/open.tcl
source flow/lib/scan.tcl

load_stage place
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# Macros off the tree
# The tree builder puts the SRAMs and tiles on a macro tree of their own and
# delays the registers' tree to match it, which left the top's registers
# 400 ps apart. We build the register tree alone, then hang the SRAMs and
# tiles on it by script.
set sram_pins {}
set tile_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_masters} {
    lappend sram_pins [$inst findITerm clk]
  } elseif {$master eq "ccu_tile"} {
    lappend tile_pins [$inst findITerm clk]
  }
}
foreach pin [concat $sram_pins $tile_pins] {
  $pin disconnect
}

# The builder's insertion-delay model for the clock gates put the gated
# groups 150 ps behind the leaves (505 to 729 ps, 95th percentile 695 ps,
# on run 28's placement); without it they sat from 459 to 676 ps (95th
# percentile 626 ps).
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -no_insertion_delay -apply_ndr none
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# The clock port that a clock pin hangs from, through buffers and gates,
# and whether a gate lies on the way.
proc clock_root {iterm} {
  set gated 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $gated]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [list [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}] $gated]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
      set gated 1
    }
    if {$input eq "NULL"} {
      return [list "" $gated]
    }
    set iterm $input
  }
}

# clk sinks, grouped by their clock gate, or by their leaf buffer where no
# gate lies on the way
proc balance_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || [lindex [clock_root $pin] 0] ne "clk"} {
      continue
    }
    set leaf [[driver_of $net] getInst]
    set point [$leaf findITerm A]
    set iterm $pin
    while {1} {
      set driver [driver_of [$iterm getNet]]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set point [$cell findITerm CLK]
        break
      }
      set iterm [$cell findITerm A]
    }
    dict lappend groups $point $pin
  }
  return $groups
}

proc group_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay buffers go in front of a clock input, one a pass, so that a group
# never overshoots its target by more than one buffer.
set pad_cell BUFx4_ASAP7_75t_L
set pad_count 0
proc pad_input {iterm} {
  global pad_cell pad_count
  lassign [$iterm getAvgXY] found x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $pad_cell -net [get_nets -of_objects [sta_pin $iterm]] -load_pins [sta_pin $iterm] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name clock_pad_$pad_count -net_name clock_pad_net_$pad_count
  incr pad_count
}

# A group without a gate is padded in front of its own flops, not of its
# leaf buffer, since the leaf can also drive other groups' buffers and
# gates, which a pad there would delay too.
proc pad_group {point pins} {
  global pad_cell pad_count
  if {[string match ICG* [[[$point getInst] getMaster] getName]]} {
    pad_input $point
    return
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double($units) / [llength $pins]}]
    set y [expr {$y + $pin_y / double($units) / [llength $pins]}]
  }
  insert_buffer -buffer_cell $pad_cell -net [get_nets -of_objects [sta_pin [lindex $pins 0]]] \
    -load_pins [lmap pin $pins {sta_pin $pin}] -location [list $x $y] \
    -buffer_name clock_pad_$pad_count -net_name clock_pad_net_$pad_count
  incr pad_count
}

# Tile clock pins
# A tile's flops see its pin late by the tile's own insertion delay, so
# each tile pin must be driven that much ahead of the top's registers. The
# eight pins get a tree of their own from the clock port, and whichever
# side comes out early is delayed: the register tree at its root, or each
# tile pin alone.
set tile_lib [open $tile_views/ccu_tile_slow.lib]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $tile_lib] match tile_insertion
close $tile_lib

set units [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]

# The builder gives the clock gates a tree of their own beside the
# registers' one. Both hang from one root buffer, so that delay in front of
# it moves every register alike.
set register_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] register_clock_root]
set register_net [odb::dbNet_create $block register_clock]
$register_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $register_net
}
[$register_buffer findITerm A] connect $port_net
[$register_buffer findITerm Y] connect $register_net
$register_buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + 2 * $units}]
$register_buffer setPlacementStatus PLACED
set register_root [$register_buffer findITerm A]

proc clock_buffer {name x y source} {
  global block units
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Tile tree: an H-tree along the spine's centre line, from a root between
# the two tile pairs, to each pair, to each column of two tiles, and then
# north and south to a driver beside each tile pin. Every pin then sees the
# same lengths of wire and buffers.
set pin_places {}
foreach pin $tile_pins {
  lassign [$pin getAvgXY] found x y
  lappend pin_places [list [expr {double($x) / $units}] [expr {double($y) / $units}] $pin]
}
set pin_places [lsort -real -index 0 $pin_places]
set centre_y 0.0
foreach place $pin_places {
  set centre_y [expr {$centre_y + [lindex $place 1] / 8.0}]
}
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set first [lindex $pin_places [expr {2 * $column}]]
  set second [lindex $pin_places [expr {2 * $column + 1}]]
  lappend column_x [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}]
}
set pair_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] \
  [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]]
set root_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2.0}]

set root_net [clock_buffer tile_clock_root $root_x $centre_y $port_net]
foreach pair {0 1} {
  set pair_net [clock_buffer tile_clock_pair$pair [lindex $pair_x $pair] $centre_y $root_net]
  foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set column_net [clock_buffer tile_clock_column$column [lindex $column_x $column] $centre_y $pair_net]
    foreach place [lrange $pin_places [expr {2 * $column}] [expr {2 * $column + 1}]] {
      lassign $place x y pin
      set row [expr {$y > $centre_y ? "north" : "south"}]
      set side [expr {$y > $centre_y ? -3.0 : 3.0}]
      set pin_net [clock_buffer tile_clock_column${column}_$row $x [expr {$y + $side}] $column_net]
      $pin connect $pin_net
    }
  }
}
global_connect
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

set tile_latest 0.0
foreach pin $tile_pins {
  set tile_latest [expr {max($tile_latest, [arrival $pin])}]
}
puts [format "clock balance: tile insertion %.1f ps, latest tile pin %.1f ps" $tile_insertion $tile_latest]

# Gate and leaf balancing
# Each gated branch comes out tight, but the branches sit up to 220 ps
# apart, since the builder balances gates coarsely. The target is the later
# of the groups' 95th percentile and the tile pins' arrival plus the tile's
# own insertion, so that the tiles' flops sit with the top's, and every
# group below it is brought up to it by delay buffers in front of its gate
# or leaf. Padding every group up to the latest one, as run 26 did, took
# 1,557 delay buffers and put the median 180 ps above its own place at the
# clock stage. The few groups above the target stay where the builder put
# them: a branch from an earlier tree buffer, tried for them, added its
# source's load to that buffer's other sinks and left them up to 170 ps
# later instead.
set groups [balance_groups]
set means {}
dict for {point pins} $groups {
  lappend means [group_mean $pins]
}
set means [lsort -real $means]
set percentile [lindex $means [expr {int(0.95 * [llength $means])}]]
set target [expr {max($percentile, $tile_latest + $tile_insertion)}]
puts [format "clock balance: %d groups from %.1f to %.1f ps, 95th percentile %.1f ps, target %.1f ps at the slow corner" \
  [dict size $groups] [lindex $means 0] [lindex $means end] $percentile $target]
set pad_step 20.0

# Late port registers
# A group above the target that holds port registers cannot stay there,
# since the port budgets count from the registers' mean arrival. Such a
# group is late for its distance from the clock port, as the AXI read data
# registers at the west end of the spine are (722 ps against a target of
# 670 on run 29), so a buffer up its own path cannot help. Its gate or leaf
# gets a driver of its own, fed from the nearest tree buffer early enough
# for the wire between them, and is then padded like the others. Only
# these few groups move, so that no tree net takes more than one new load.
set branch_sources {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [clock_root [$inst findITerm A]] eq {clk 0}} {
    lappend branch_sources $inst
  }
}
set port_flops [dict create]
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
    dict set port_flops [get_full_name $register] 1
  }
}
set late_count 0
dict for {point pins} $groups {
  set late [expr {[group_mean $pins] - $target}]
  if {$late < 0.6 * $pad_step} {
    continue
  }
  set ports 0
  foreach pin $pins {
    if {[dict exists $port_flops [get_full_name [get_cells -of_objects [sta_pin $pin]]]]} {
      incr ports
    }
  }
  if {$ports == 0} {
    continue
  }
  # The branch's own delay is taken as 25 ps and 0.45 ps/um of repeated
  # wire at the slow corner, as on the tile pins' tree.
  set wanted [expr {[arrival $point] - $late - $pad_step}]
  lassign [$point getAvgXY] found x y
  set source ""
  set best_distance 1e12
  foreach inst $branch_sources {
    lassign [$inst getLocation] buffer_x buffer_y
    set distance [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($units)}]
    set output [$inst findITerm Y]
    if {[arrival $output] + 25.0 + 0.45 * $distance <= $wanted && $distance < $best_distance} {
      set source $output
      set best_distance $distance
    }
  }
  if {$source eq ""} {
    puts [format "clock balance: no tree buffer leads %s by %.1f ps" [[$point getInst] getName] $late]
    continue
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_port_branch_$late_count]
  set branch_net [odb::dbNet_create $block clock_port_branch_net_$late_count]
  $branch_net setSigType CLOCK
  $point disconnect
  [$driver findITerm A] connect [$source getNet]
  [$driver findITerm Y] connect $branch_net
  $point connect $branch_net
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts [format "clock balance: %s with %d port registers, %.1f ps late, driven from %s at %.1f ps" \
    [[$point getInst] getName] $ports $late [[$source getInst] getName] [arrival $source]]
  incr late_count
}
global_connect
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

for {set pass 0} {$pass < 16} {incr pass} {
  set padded 0
  dict for {point pins} $groups {
    if {$target - [group_mean $pins] > 0.6 * $pad_step} {
      pad_group $point $pins
      incr padded
    }
  }
  estimate_parasitics -placement
  puts "clock balance: pass $pass padded $padded groups, $pad_count buffers in all"
  if {$padded == 0} {
    break
  }
}

set means {}
dict for {point pins} $groups {
  lappend means [group_mean $pins]
}
set means [lsort -real $means]
set target [lindex $means [expr {int(0.5 * [llength $means])}]]
puts [format "clock balance: register median %.1f ps, tile pin target %.1f ps" $target [expr {$target - $tile_insertion}]]

# SRAM clock pins
# An SRAM is clocked ahead of the registers by the lead that its input hold
# needs (setup.tcl), from the nearest point of the tree that is early
# enough, through a driver and delay buffers.
set sram_target [expr {$target - $sram_clock_lead}]
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [clock_root [$inst findITerm A]] eq {clk 0}} {
    lappend tree_buffers $inst
  }
}
set macro_count 0
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found x y
  # The latest tree buffer within 60 um that is 100 ps early: its driver
  # and their wire took up to 90 ps on run 28's placement.
  set best ""
  set best_arrival 0.0
  foreach inst $tree_buffers {
    set buffer_arrival [arrival [$inst findITerm Y]]
    lassign [$inst getLocation] buffer_x buffer_y
    set distance [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($units)}]
    if {$distance < 60.0 && $buffer_arrival < $sram_target - 100.0 && $buffer_arrival > $best_arrival} {
      set best $inst
      set best_arrival $buffer_arrival
    }
  }
  if {$best eq ""} {
    set best_distance 1e12
    foreach inst $tree_buffers {
      if {[arrival [$inst findITerm Y]] > $sram_target - 160.0} {
        continue
      }
      lassign [$inst getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] sram_clock_buffer_$macro_count]
  set net [odb::dbNet_create $block sram_clock_$macro_count]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$best findITerm Y] getNet]
  [$driver findITerm Y] connect $net
  $pin connect $net
  $driver setLocation [expr {$x - 2 * $units}] $y
  $driver setPlacementStatus PLACED
  incr macro_count
}
global_connect
estimate_parasitics -placement

set macro_targets {}
foreach pin $sram_pins {
  lappend macro_targets $pin $sram_target
}
foreach pin $tile_pins {
  lappend macro_targets $pin [expr {$target - $tile_insertion}]
}
for {set pass 0} {$pass < 10} {incr pass} {
  set padded 0
  foreach {pin pin_target} $macro_targets {
    if {$pin_target - [arrival $pin] > 0.6 * $pad_step} {
      pad_input $pin
      incr padded
    }
  }
  estimate_parasitics -placement
  if {$padded == 0} {
    break
  }
}
foreach {pin pin_target} $macro_targets {
  puts [format "clock balance: %s at %.1f ps, target %.1f ps" [[$pin getInst] getName] [arrival $pin] $pin_target]
}
puts "clock balance: $pad_count delay buffers in all"
global_connect

# scan chains in tree order
estimate_parasitics -placement
foreach {clock chains} $scan_chains {
  restitch_scan_chains $clock $chains
}

detailed_placement
check_placement -verbose
write_db $out/clock.odb
