# Scan chain tracing, shared by scripts/scan_shift.tcl (a level's netlist,
# for the shift simulation) and flow/lib/scan_chains.tcl (a level's
# database, for the chain view). A chain runs from its scan_in port to its
# scan_out port, flop by flop, through the buffers and inverters that the
# flow and hold repair put on its links. A level with hardened blocks also
# passes through them: a block's scan_in[k] pin continues at its
# scan_out[k], as a segment whose length and inversion the caller gives.

# Buffers and inverters are followed along a chain, anything else ends it.
proc repeater_inversion {master} {
  if {[string match INV* $master] || [string match CKINV* $master]} {
    return 1
  }
  if {[string match BUF* $master] || [string match HB* $master]} {
    return 0
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Scan inputs, scan_out ports and the scan_in pins of the blocks whose
# masters are named in segment_masters, fed by a net through repeaters,
# each as {kind object inversion}: kind flop (the instance), port (the
# port's name) or segment (the block's pin).
proc chain_stops {net {segment_masters {}}} {
  set stops {}
  set pending {}
  if {$net ne "NULL"} {
    lappend pending [list $net 0]
  }
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversion
    # a ring of repeaters would otherwise be walked for ever
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName] $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend stops [list flop $inst $inversion]
        continue
      }
      set master [[$inst getMaster] getName]
      if {$master in $segment_masters && [string match scan_in* $pin]} {
        lappend stops [list segment $iterm $inversion]
        continue
      }
      set inverts [repeater_inversion $master]
      set next [output_net $inst]
      if {$inverts ne "" && $next ne "NULL"} {
        lappend pending [list $next [expr {$inversion ^ $inverts}]]
      }
    }
  }
  return $stops
}

# A port bit, named plainly for a bus port or escaped for a split one.
proc port_bit {block name index} {
  foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  return "NULL"
}

# The pin of an instance named like a port bit: scan_out[k] beside
# scan_in[k].
proc inst_bit {inst name index} {
  foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    set iterm [$inst findITerm $candidate]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# One chain, from scan_in[chain] until it reaches a port. on_chain names the
# caller's dict of what earlier chains took (instance names, and
# "instance pin" for segments), so that a second visit is a loop. options:
#   max_flops            a longer chain is a fault
#   first_stage_pattern  a chain may not end on a flop named so
#   segment_masters      masters whose scan_in pins are segments
#   segment_command      given a segment's scan_in pin, returns
#                        {net bits inversion}: the net behind the block's
#                        scan_out pin, the chain's flops in the block and
#                        its inversion; or an error
# Returns a dict: chain, length (flops, segments' included; -1 after a
# fault in the walk), inversion (at the chain's end, 1 when scan_out gives
# the inverse of what went in), last (the last flop's name, "" when the
# chain ends in a segment), elements ({flop inst} or {segment pin bits},
# in shift order), end (the port reached) and faults.
proc trace_scan_chain {block chain on_chain_name options} {
  upvar 1 $on_chain_name on_chain
  set segment_masters {}
  if {[dict exists $options segment_masters]} {
    set segment_masters [dict get $options segment_masters]
  }
  set net [[port_bit $block scan_in $chain] getNet]
  set length 0
  set inversion 0
  set last ""
  set elements {}
  set end ""
  set faults {}
  while 1 {
    set stops [chain_stops $net $segment_masters]
    if {[llength $stops] != 1} {
      lappend faults "chain $chain forks or stops after $length flops ([llength $stops] loads)"
      set length -1
      break
    }
    lassign [lindex $stops 0] kind object hops
    set inversion [expr {$inversion ^ $hops}]
    if {$kind eq "port"} {
      set end $object
      if {$object ne "scan_out\[$chain\]" && $object ne "scan_out\\\[$chain\\\]"} {
        lappend faults "chain $chain ends at $object"
        set length -1
      }
      break
    }
    if {$kind eq "segment"} {
      set name "[[$object getInst] getName] [[$object getMTerm] getName]"
    } else {
      set name [$object getName]
    }
    if {[dict exists $on_chain $name]} {
      lappend faults "chain $chain loops at $name"
      set length -1
      break
    }
    dict set on_chain $name $chain
    if {$kind eq "segment"} {
      if {[catch {{*}[dict get $options segment_command] $object} segment]} {
        lappend faults "chain $chain: $segment"
        set length -1
        break
      }
      lassign $segment net bits hops
      lappend elements [list segment $object $bits]
      set last ""
      incr length $bits
      set inversion [expr {$inversion ^ $hops}]
      continue
    }
    lappend elements [list flop $object]
    set last $name
    incr length
    # SDFHx1 has only QN, so every flop inverts.
    set inversion [expr {$inversion ^ 1}]
    set net [[$object findITerm QN] getNet]
  }
  if {$length > [dict get $options max_flops]} {
    lappend faults "chain $chain holds $length flops, over [dict get $options max_flops]"
  }
  if {$length == 0} {
    lappend faults "chain $chain holds no flop"
  }
  if {$last ne "" && [string match [dict get $options first_stage_pattern] $last]} {
    lappend faults "chain $chain ends on synchronizer stage $last"
  }
  return [dict create chain $chain length $length inversion $inversion last $last \
    elements $elements end $end faults $faults]
}

# Every chain of a block, scan_in[0] upward while the port exists, and the
# scan flops (instances with an SI pin) on none. Returns a dict: traces
# (trace_scan_chain's dicts), on_chain, scan_flops (their count) and
# faults.
proc trace_scan_chains {block options} {
  set on_chain {}
  set traces {}
  set faults {}
  for {set chain 0} {[port_bit $block scan_in $chain] ne "NULL"} {incr chain} {
    set trace [trace_scan_chain $block $chain on_chain $options]
    lappend traces $trace
    lappend faults {*}[dict get $trace faults]
  }
  if {$chain == 0} {
    lappend faults "no scan_in port"
  }
  set scan_flops 0
  set off_chain {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr scan_flops
      if {![dict exists $on_chain [$inst getName]]} {
        lappend off_chain [$inst getName]
      }
    }
  }
  if {[llength $off_chain]} {
    lappend faults "[llength $off_chain] scan flops on no chain, such as [lindex $off_chain 0]"
  }
  return [dict create traces $traces on_chain $on_chain scan_flops $scan_flops faults $faults]
}
