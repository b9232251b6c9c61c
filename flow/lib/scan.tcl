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
    if {[string match $::sync_first_stage_pattern [[lindex $order end] getName]]} {
      set i [llength $order]
      while {[incr i -1] > 0 && [string match $::sync_first_stage_pattern [[lindex $order $i] getName]]} {}
      set tail [lindex $order $i]
      set order [lreplace $order $i $i]
      lappend order $tail
    }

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
# buffer and the tie behind it.
proc remove_unloaded_drivers {net} {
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
    if {$loads > 0 || $driver eq ""} {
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
