# Scan flops replace the plain ones by odb, since ASAP7 has no scan twin of
# DFFHQx4 and the DFT tool adds no lockups and mixes clocks in a chain. Each
# SDFH starts with SI on its own QN, so the design works unstitched.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $::scan_flop]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match $::plain_flop_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SI] connect [dict get $nets QN]
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to $::scan_flop"
  return $swapped
}

# The clock port that reaches a register, through clock gates and buffers.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Chains by placement: the domain's flops are split into vertical bands of
# equal count, one a chain. A chain goes up the west half of its band and
# comes down the east half, as a snake in rows of band_um, so that both of
# its ends lie near the scan ports on the south edge. A chain never ends on
# a synchronizer's first stage, because the scan_out port would then be a
# second load on a metastable node.
proc stitch_scan_chains {clock chains {band_um 10.0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_source $inst] eq $clock} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set count [llength $chains]
  set band [expr {int($band_um * $units)}]

  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set band_flops [lrange $flops $first $last]
    set middle [expr {[llength $band_flops] / 2}]
    set order [concat \
      [snake [lrange $band_flops 0 [expr {$middle - 1}]] $band 1] \
      [snake [lrange $band_flops $middle end] $band 0]]
    set order [end_off_first_stage $order]

    set chain [lindex $chains $k]
    set previous [chain_start [$block findBTerm [bus_bit scan_in $chain]] [lindex $order 0]]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    chain_end [$block findBTerm [bus_bit scan_out $chain]] [lindex $order end] $previous
    puts "scan: chain $chain ($clock) holds [llength $order] flops"
  }
}

# A chain that would end on a synchronizer's first stage ends on the
# nearest flop before it that is none.
proc end_off_first_stage {order} {
  if {![string match $::sync_first_stage_pattern [[lindex $order end] getName]]} {
    return $order
  }
  set i [llength $order]
  while {[incr i -1] > 0 && [string match $::sync_first_stage_pattern [[lindex $order $i] getName]]} {}
  set tail [lindex $order $i]
  set order [lreplace $order $i $i]
  lappend order $tail
  return $order
}

# Flops {inst x y} in rows of height band, upward or downward, each row
# walked the other way from the one before.
proc snake {flops band upward} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward $upward
  foreach row $keys {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap flop $sorted {lindex $flop 0}]
    set forward [expr {!$forward}]
  }
  return $order
}

# Each scan port gets a buffer of its own, as buffer_ports gives the others.
proc scan_buffer {name near} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] $name]
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net that feeds the first SI: behind the port's own buffer when it
# has one and nothing else, else behind a new one.
proc chain_start {bterm near} {
  set block [ord::get_db_block]
  set name [regsub -all {\\|\[|\]} [$bterm getName] _]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set buffer [scan_buffer ${name}buffer $near]
  set inside [odb::dbNet_create $block ${name}chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inside
  return $inside
}

# The RTL ties scan_out low, often on a tie net that other constants share,
# so the port moves to a net of its own, driven by a new buffer from the
# chain's last QN.
proc chain_end {bterm near last} {
  set block [ord::get_db_block]
  set name [regsub -all {\\|\[|\]} [$bterm getName] _]
  set tied [$bterm getNet]
  $bterm disconnect
  set outside [odb::dbNet_create $block ${name}chain]
  $bterm connect $outside
  set buffer [scan_buffer ${name}buffer $near]
  [$buffer findITerm A] connect $last
  [$buffer findITerm Y] connect $outside
  remove_unloaded_drivers $tied
}

# Drivers left loading nothing once a port has moved: the tie cell, or its
# buffer and the tie behind it. With a pattern, only drivers whose master
# matches it go.
proc remove_unloaded_drivers {net {masters .}} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp $masters [[$driver getMaster] getName]]} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# A port bit, named plainly for a bus port or escaped for a split one.
proc bus_bit {name index} {
  set block [ord::get_db_block]
  foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    if {[$block findBTerm $candidate] ne "NULL"} {
      return $candidate
    }
  }
  error "no port $name\[$index\]"
}

# Chains in tree order
# Stitching by position at placement joins flops on different leaves of the
# tree, whose skew then costs hold buffers on most links. Once the tree is
# built, each domain's chains are stitched again along the tree: the flops
# of one leaf net in a row, and the branches of each net taken nearest
# first, so that most links stay within a leaf and the rest join nearby
# leaves of one branch, which the tree balances.
proc clock_pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Scan flops clocked by a net, and the nets of the buffers and gates below it.
proc tree_fanout {net} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {($pin eq "A" && [regexp {^(BUF|HB)} $master]) || ($pin eq "CLK" && [string match ICG* $master])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches [$output getNet]
        }
      }
    }
  }
  return [list $flops $branches]
}

proc tree_flops {net} {
  lassign [tree_fanout $net] flops branches
  foreach branch $branches {
    lappend flops {*}[tree_flops $branch]
  }
  return $flops
}

proc nearest_flop {flops x y} {
  set best -1
  set best_distance -1
  set index 0
  foreach inst $flops {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# The flops below a net in chain order, walked from the position in
# ::scan_walk, which moves along.
proc tree_walk {net} {
  lassign [tree_fanout $net] flops branches
  set items {}
  if {[llength $flops]} {
    lappend items [list leaf $flops]
  }
  foreach branch $branches {
    set below [tree_flops $branch]
    if {[llength $below]} {
      lappend items [list branch $below $branch]
    }
  }
  set order {}
  while {[llength $items]} {
    lassign $::scan_walk x y
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [lindex [nearest_flop [lindex $item 1] $x $y] 1]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind left branch
    set items [lreplace $items $best $best]
    if {$kind eq "branch"} {
      lappend order {*}[tree_walk $branch]
      continue
    }
    while {[llength $left]} {
      set index [lindex [nearest_flop $left {*}$::scan_walk] 0]
      set inst [lindex $left $index]
      lappend order $inst
      set ::scan_walk [$inst getLocation]
      set left [lreplace $left $index $index]
    }
  }
  return $order
}

proc restitch_scan_chains {clock chains} {
  set block [ord::get_db_block]
  set port [$block findBTerm [bus_bit scan_in [lindex $chains 0]]]
  set ::scan_walk [list [[$port getBBox] xMin] [[$port getBBox] yMin]]
  set order [tree_walk [[$block findBTerm $clock] getNet]]

  # every scan flop of the domain, once
  set expected 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_source $inst] eq $clock} {
      incr expected
    }
  }
  if {[llength [lsort -unique $order]] != $expected || [llength $order] != $expected} {
    error "scan: the tree of $clock reaches [llength $order] scan flops, the domain holds $expected"
  }

  set old_nets {}
  set total [llength $order]
  set count [llength $chains]
  for {set k 0} {$k < $count} {incr k} {
    set chain_flops [lrange $order [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set chain_flops [end_off_first_stage $chain_flops]

    # The ports keep the buffers that the first stitching gave them.
    set chain [lindex $chains $k]
    set previous [chain_start [$block findBTerm [bus_bit scan_in $chain]] [lindex $chain_flops 0]]
    foreach inst $chain_flops {
      set si [$inst findITerm SI]
      lappend old_nets [[$si getNet] getName]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_net [[$block findBTerm [bus_bit scan_out $chain]] getNet]
    set out_buffer ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_buffer [$iterm getInst]
      }
    }
    if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
      error "scan: scan_out $chain has no buffer of its own"
    }
    set input [$out_buffer findITerm A]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
    $input connect $previous
    set links 0
    set same_leaf 0
    set late 0
    foreach from [lrange $chain_flops 0 end-1] to [lrange $chain_flops 1 end] {
      incr links
      if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
        incr same_leaf
      } elseif {[clock_pin_arrival [$to findITerm CLK]] - [clock_pin_arrival [$from findITerm CLK]] > 10.0} {
        incr late
      }
    }
    puts "scan: chain $chain ($clock) stitched again in tree order, [llength $chain_flops] flops, $same_leaf of $links links within one leaf, $late captured over 10 ps later than launched"
  }

  # Repair buffers of the old links that now drive nothing
  foreach name [lsort -unique $old_nets] {
    remove_unloaded_drivers [$block findNet $name] {^(BUF|HB)}
  }
}
