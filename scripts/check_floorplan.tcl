# Holds a placed database and the flow's settings to the floorplan and scan
# targets. Run as: LEVEL=ccu_tile openroad -exit scripts/check_floorplan.tcl
# (CHECK_DB names another database than the level's place.odb).

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/lib/report.tcl
suppress_message STA 1212

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set database build/$design/place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set failures 0

proc verdict {name passed detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  return [expr {$value / $::units}]
}

# Edge of the die that a pin shape lies on, and its layer.
proc pin_place {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] == [$die yMin]} { return [list bottom $layer [$box xMin] [$box yMin]] }
      if {[$box yMax] == [$die yMax]} { return [list top $layer [$box xMin] [$box yMin]] }
      if {[$box xMin] == [$die xMin]} { return [list left $layer [$box xMin] [$box yMin]] }
      if {[$box xMax] == [$die xMax]} { return [list right $layer [$box xMin] [$box yMin]] }
      return [list inside $layer [$box xMin] [$box yMin]]
    }
  }
  return [list none none 0 0]
}

proc signal_pins {} {
  set pins {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend pins $bterm
    }
  }
  return $pins
}

# Pins whose names match none of the patterns, or lie elsewhere than the
# rule's edge, layers and span (in um along the edge).
proc check_pin_rule {name patterns edge layers {span {}}} {
  set wrong {}
  set count 0
  foreach bterm [signal_pins] {
    set pin [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    lassign [pin_place $bterm] side layer x y
    set along [um [expr {$side in {top bottom} ? $x : $y}]]
    if {$side ne $edge || $layer ni $layers
        || ([llength $span] && ($along < [lindex $span 0] || $along > [lindex $span 1]))} {
      lappend wrong "$pin ($side $layer [format %.2f $along])"
    }
  }
  verdict "pins:$name" [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins on $edge [join $layers /] [lrange $wrong 0 4]"
}

# utilization
set measured [expr {100 * [utilization]}]
verdict utilization [expr {abs($measured - 100 * $utilization) <= 3.0}] \
  [format "%.1f%% against %.0f%% +/- 3" $measured [expr {100 * $utilization}]]

# routing layers
set layer_limit [dict get {ccu_tile M6 kratie_ccu M7} $design]
verdict layers [expr {$max_routing_layer eq $layer_limit && $min_routing_layer eq "M2"}] \
  "flow routes $min_routing_layer to $max_routing_layer, target M1 to $layer_limit"
set top_level [[[ord::get_db_tech] findLayer $layer_limit] getRoutingLevel]
set high {}
foreach bterm [signal_pins] {
  set layer [lindex [pin_place $bterm] 1]
  if {$layer eq "none" || [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high "[$bterm getName] $layer"
  }
}
verdict pin_layers [expr {[llength $high] == 0}] "signal pins at or below $layer_limit [lrange $high 0 4]"

# keep-outs: no standard cell within the halo of a macro
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
  }
}
set keep_out [expr {[info exists halo] ? $halo : 0.0}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set margin [expr {round($keep_out * $units)}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      lappend intruders "[$cell getName] by [$macro getName]"
    }
  }
}
verdict keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $macros] macros, $keep_out um halo [lrange $intruders 0 2]"

# level's own rules
if {$design eq "ccu_tile"} {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  verdict aspect [expr {max($ratio, 1 / $ratio) <= 1.5}] [format "height over width %.2f, at most 1.5" $ratio]
  check_pin_rule spine_edge {*} bottom {M3 M5}
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  verdict supply_pins [expr {$supply_layers eq "M6"}] "supply pins on $supply_layers"
} else {
  set tiles {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "ccu_tile"} {
      regexp {\\?\[(\d+)\\?\]} [$macro getName] -> index
      lappend tiles [list $index $macro]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  set master [[lindex $tiles 0 1] getMaster]
  set ratio [expr {double([$master getHeight]) / [$master getWidth]}]
  verdict tile_aspect [expr {max($ratio, 1 / $ratio) <= 1.5}] [format "height over width %.2f, at most 1.5" $ratio]

  # rows and orientation
  set wrong {}
  foreach entry $tiles {
    lassign $entry index tile
    set expected [expr {$index < 4 ? "R0" : "MX"}]
    if {[$tile getOrient] ne $expected} {
      lappend wrong "tile $index [$tile getOrient]"
    }
    if {($index < 4) != ([[$tile getBBox] yMin] > [$die dy] / 2)} {
      lappend wrong "tile $index in the wrong row"
    }
  }
  foreach macro $macros {
    set name [$macro getName]
    set expected ""
    if {[string match *g_stage* $name]} {
      set expected MY
    } elseif {[string match *g_hiz* $name]} {
      set expected R0
    } elseif {[string match *g_queue* $name]} {
      regexp {\\?\[(\d+)\\?\]} $name -> index
      set expected [expr {$index == 0 ? "MY" : "R0"}]
    }
    if {$expected ne "" && [$macro getOrient] ne $expected} {
      lappend wrong "$name [$macro getOrient]"
    }
  }
  verdict orientation [expr {[llength $tiles] == 8 && [llength $wrong] == 0}] "[llength $tiles] tiles [lrange $wrong 0 3]"

  # channels between neighbours in a row
  set widths {}
  foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach left [lrange $row 0 2] right [lrange $row 1 3] {
      set gap [um [expr {[[[lindex $tiles $right 1] getBBox] xMin] - [[[lindex $tiles $left 1] getBBox] xMax]}]]
      lappend widths [format %.2f $gap]
    }
  }
  verdict channels [expr {[tcl::mathfunc::max {*}$widths] <= 12.0 && [tcl::mathfunc::min {*}$widths] >= 9.5}] \
    "widths $widths um, 9.5 to 12"

  # pin sides
  set centre [list [um [expr {[[[lindex $tiles 1 1] getBBox] xMax]}]] [um [[[lindex $tiles 2 1] getBBox] xMin]]]
  check_pin_rule launcher {lch_*} top {M3 M5 M7} $centre
  set others {}
  foreach bterm [signal_pins] {
    if {[lindex [pin_place $bterm] 0] eq "top" && ![string match lch_* [$bterm getName]]} {
      lappend others [$bterm getName]
    }
  }
  verdict pins:north_alone [expr {[llength $others] == 0}] "other pins on the north edge: [lrange $others 0 4]"
  check_pin_rule south_centre {gfe_* dpu_* clk rst_n scan_en} bottom {M3 M5 M7} $centre
  check_pin_rule scan {scan_in* scan_out*} bottom {M3 M5 M7}
  check_pin_rule axi {axi_*} left {M4 M6}
  check_pin_rule apb {apb_* pclk presetn} right {M4 M6}
}

# Scan chains: from each scan_in through buffers to SI pins and on to
# scan_out, one clock and at most 2,000 flops a chain, every scan flop on one.
proc fanout_stops {net} {
  set stops {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

# The clock port behind a register, through buffers, inverters and gates.
proc source_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set on_chain {}
set chain_faults {}
set lengths {}
foreach {clock chains} $scan_chains {
  foreach chain $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      lappend chain_faults "scan_in\[$chain\] missing"
      continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
      set stops [fanout_stops $net]
      set flops [lsearch -all -inline -index 0 $stops flop]
      set ports [lsearch -all -inline -index 0 $stops port]
      if {[llength $flops] == 1 && [llength $ports] == 0} {
        set inst [lindex $flops 0 1]
        if {[dict exists $on_chain [$inst getName]]} {
          lappend chain_faults "chain $chain loops at [$inst getName]"
          break
        }
        dict set on_chain [$inst getName] $chain
        if {[source_clock $inst] ne $clock} {
          lappend chain_faults "chain $chain: [$inst getName] on [source_clock $inst]"
        }
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
      } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
        if {[lindex $ports 0 1] ne "scan_out\[$chain\]"} {
          lappend chain_faults "chain $chain ends at [lindex $ports 0 1]"
        }
        break
      } else {
        lappend chain_faults "chain $chain forks or stops after $length flops"
        break
      }
    }
    if {$length > 2000 || $length == 0} {
      lappend chain_faults "chain $chain holds $length flops"
    }
    if {$last ne "" && [string match $sync_first_stage_pattern [$last getName]]} {
      lappend chain_faults "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend chain_faults "[$inst getName] on no chain"
    }
  }
}
verdict chains [expr {[llength $chain_faults] == 0}] \
  "$scan_flops scan flops, chain lengths $lengths [lrange $chain_faults 0 3]"

if {$failures} {
  puts "FAIL check_floorplan $design: $failures items failed on $database"
  exit 1
}
puts "PASS check_floorplan $design: every item passed on $database"
