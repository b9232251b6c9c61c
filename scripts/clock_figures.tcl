# Clock insertion, clock buffers and hold buffers of one level at SS.
# Run from the repository as:
#   LEVEL=ccu_tile openroad -exit -no_init -threads 2 scripts/clock_figures.tcl
# FIGURES_STAGE is eco, global_route or final (the default), and
# FIGURES_DB and FIGURES_SPEF name other files than the stage's own. The
# hold buffers of each stage up to that one are read from the stage logs
# in build/LEVEL and must add up to those in the database.

proc argument {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL clock_figures: $message"
  exit 1
}

if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {ccu_tile kratie_ccu}} {
  fail "LEVEL must be ccu_tile or kratie_ccu"
}
set level $::env(LEVEL)
set stage [argument FIGURES_STAGE final]
if {$stage ni {eco global_route final}} {
  fail "FIGURES_STAGE must be eco, global_route or final"
}
set database [argument FIGURES_DB build/$level/$stage.odb]
set files [list $database]
if {$stage eq "final"} {
  set spef [argument FIGURES_SPEF build/$level/final.spef]
  lappend files $spef
} elseif {[argument FIGURES_SPEF ""] ne ""} {
  fail "FIGURES_SPEF is read at the final stage alone"
}
foreach file $files {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# The slow corner alone, loaded as the flow loads a level (with the tile's
# views at the top).
set ::env(CORNER) slow
if {[catch {
  source flow/lib/open.tcl
  set_thread_count 2
  read_db $database
} message]} {
  fail "cannot load $level at the slow corner: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail "$database does not hold $level"
}

# sign-off's functional constraints
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot read the constraints: $message"
}

# The final stage is timed on its extracted wires, and the earlier ones
# on the estimates that the flow makes there.
source [file join [file dirname [info script]] measure.tcl]
if {$stage eq "final"} {
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  set wires "extracted wires ([file tail $spef])"
} elseif {[catch {estimate_wires [dict get {eco placement global_route global_route} $stage]} wires]} {
  fail "cannot estimate the wires of $database: $wires"
}

# Every loaded driver must have parasitics, or some arrivals would be
# taken on bare wires.
if {[catch {unannotated_drivers} result]} {
  fail $result
}
lassign $result loaded partial
puts "parasitics from $wires: [llength $loaded] loaded drivers without them, $partial with some loads missing"
if {[llength $loaded] || $partial} {
  fail "$wires miss parasitics on [llength $loaded] loaded drivers ([lindex $loaded 0]) and in part on $partial"
}

# Masters sorted once, as the routed top holds millions of fill cells.
set kinds {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
              || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      set kind physical
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      set kind buffer
    } elseif {[string match ICG* $name]} {
      set kind gate
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      set kind flop
    } else {
      set kind logic
    }
    dict set kinds $name [list $kind [expr {double([$master getWidth]) * [$master getHeight]}]]
  }
}

# cells and utilization, counted as the floorplan check counts them
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  lassign [dict get $kinds [[$inst getMaster] getName]] kind cell_area
  if {$kind eq "physical"} {
    continue
  }
  set area [expr {$area + $cell_area}]
  if {$kind ne "macro"} {
    incr cells
  }
}
if {$cells == 0} {
  fail "no standard cell in $database"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
puts [format "cells: %d standard cells without fill, taps and decap, utilization %.1f%%" $cells $utilization]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# balance pads between the clock port and a clock pin
proc pads {iterm} {
  set count 0
  while {[$iterm getNet] ne "NULL"} {
    set inst [driver [$iterm getNet]]
    if {$inst eq ""} {
      break
    }
    if {[string match clock_pad_* [$inst getName]]} {
      incr count
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $count
}

# Insertion at the flops' clock pins
proc arrivals {clock} {
  set values {}
  sta::find_timing_cmd 1
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lindex [dict get $::kinds [[[$pin instance] cell] name]] 0] ne "flop"} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      lappend values [list [expr {[$path arrival] * 1e12}] [get_full_name [$pin instance]] [pads [sta::sta_to_db_pin $pin]]]
    }
  }
  return [lsort -real -index 0 $values]
}

set insertion {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set flops [arrivals $clock]
  set count [llength $flops]
  if {$count == 0} {
    fail "no arrival of $clock at a flop"
  }
  set values [lmap flop $flops {lindex $flop 0}]
  lassign [lindex $flops 0] low first
  lassign [lindex $flops end] high last
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  puts [format "insertion %s at SS on %s: %.1f to %.1f ps, spread %.1f ps, mean %.1f ps, 5th to 95th percentile %.1f to %.1f ps (%d flops)" \
    $clock $wires $low $high [expr {$high - $low}] $mean \
    [lindex $values [expr {int(0.05 * $count)}]] [lindex $values [expr {int(0.95 * $count)}]] $count]
  puts "insertion $clock at SS on $wires: earliest $first, latest $last"
  dict set insertion $clock [list $low $high [expr {$high - $low}]]

  set by_pads {}
  foreach flop $flops {
    dict lappend by_pads [lindex $flop 2] [lindex $flop 0]
  }
  foreach pad_count [lsort -integer [dict keys $by_pads]] {
    set group [dict get $by_pads $pad_count]
    puts [format "insertion %s at SS on %s behind %d balance pads: %d flops, %.1f to %.1f ps" \
      $clock $wires $pad_count [llength $group] [lindex $group 0] [lindex $group end]]
  }
}
if {![dict exists $insertion clk]} {
  fail "no clock clk in $level"
}

# Clock buffers
# The tree is walked from each clock port through buffers and clock gates.
# Buffers are sorted by the names that the tree builder, repair_clock_nets,
# the balancing script and the routed clock ECO give them. The builder's
# dummy loads drive nothing and are counted apart.
set origins {
  {tree builder} {^clkbuf}
  {tree builder, delay} {^delaybuf}
  {clock net repair} {^wire|^max_length}
  {balance padding} {^clock_pad_}
  {branch, tile and SRAM drivers} {^clock_branch_|^register_clock_root|^tile_clock_|^sram_clock_buffer_}
  {clock ECO} {^clock_eco_}
}
set clock_buffers {}
set clock_area 0.0
set dummy_loads 0
set seen {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [[$block findBTerm [get_full_name $source]] getNet]
  }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [lindex [dict get $kinds [[$inst getMaster] getName]] 0]
    if {$kind ni {buffer gate}} {
      continue
    }
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output [$candidate getNet]
      }
    }
    if {$output eq ""} {
      incr dummy_loads
      continue
    }
    if {$kind eq "buffer"} {
      set name [$inst getName]
      set origin other
      foreach {candidate pattern} $origins {
        if {[regexp $pattern $name]} {
          set origin $candidate
          break
        }
      }
      dict lappend clock_buffers $origin $name
      set clock_area [expr {$clock_area + [lindex [dict get $kinds [[$inst getMaster] getName]] 1]}]
    }
    lappend queue $output
  }
}
set clock_total 0
foreach {origin pattern} [concat $origins {other {}}] {
  if {[dict exists $clock_buffers $origin]} {
    set names [dict get $clock_buffers $origin]
    incr clock_total [llength $names]
    puts [format "clock buffers, %s: %d (%s ...)" $origin [llength $names] [lindex $names 0]]
  }
}
puts [format "clock buffers: %d on the clock nets, %.1f%% of the cells and %.2f%% of the core, and %d dummy loads" \
  $clock_total [expr {100.0 * $clock_total / $cells}] [expr {100.0 * $clock_area / $core_area}] $dummy_loads]
if {$clock_total == 0} {
  fail "no buffer found on the clock nets of $level"
}

# Hold buffers by stage
# repair_timing names its buffers holdN at every stage, so a buffer's stage
# is the first of the stage databases that holds it. Its log's count can
# fall short: with the delay cells, a routed ECO added ten buffers and
# printed no count. The route clean-up and route fix name their own.
proc log_text {stage} {
  set file build/$::level/$stage.log
  if {![file readable $file]} {
    fail "no log $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc repair_names {stage} {
  set file build/$::level/$stage.odb
  if {![file readable $file]} {
    fail "no stage database $file"
  }
  set other [odb::dbDatabase_create]
  if {[catch {odb::read_db $other $file} message] || [$other getChip] eq "NULL"} {
    fail "cannot read the stage database $file"
  }
  set names {}
  foreach inst [[[$other getChip] getBlock] getInsts] {
    if {[regexp {(^|[./])hold\d+$} [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $other
  return $names
}

set seen_repairs {}
proc repaired {stage} {
  global seen_repairs
  set count 0
  foreach name [dict keys [repair_names $stage]] {
    if {![dict exists $seen_repairs $name]} {
      dict set seen_repairs $name 1
      incr count
    }
  }
  return $count
}

# Only the stages up to FIGURES_STAGE have left buffers in the database.
set stages {}
dict set stages clock [repaired eco]
if {$stage ne "eco"} {
  dict set stages {global route} [repaired global_route]
}
set patches 0
if {$stage eq "final"} {
  dict set stages {routed ECO} [repaired route_eco]
  set text [log_text route_clean]
  if {![regexp {route clean: (\d+) hold buffers put in front} $text -> patches]} {
    fail "build/$level/route_clean.log gives no count of hold patches"
  }
  dict set stages {route clean-up} [repaired route_clean]
  dict set stages {clean-up patches} $patches
  if {[info exists route_fix]} {
    # one line for each round of the fix
    set rounds [regexp -all -inline {route fix: (?:[^\n]*, )?\d+ slew buffers, (\d+) hold buffers} [log_text route_fix]]
    if {[llength $rounds] == 0} {
      fail "build/$level/route_fix.log gives no count of hold buffers"
    }
    set fixes 0
    foreach {line count} $rounds {
      incr fixes $count
    }
    dict set stages {route fix} $fixes
  }
}

set found {repair 0 patch 0 fix 0}
set hold_area 0.0
set hold_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[./])hold\d+$} $name]} {
    dict incr found repair
  } elseif {[string match hold_patch_* $name]} {
    dict incr found patch
  } elseif {[string match route_fix*_hold_* $name]} {
    dict incr found fix
  } else {
    continue
  }
  dict set hold_names $name 1
  set hold_area [expr {$hold_area + [lindex [dict get $kinds [[$inst getMaster] getName]] 1]}]
}
set logged 0
foreach name {clock {global route} {routed ECO} {route clean-up}} {
  if {[dict exists $stages $name]} {
    incr logged [dict get $stages $name]
  }
}
if {$logged != [dict get $found repair]} {
  fail "the stage databases up to $stage hold $logged hold buffers of repair_timing, the database read holds [dict get $found repair]"
}
if {$patches != [dict get $found patch]} {
  fail "the logs up to $stage give $patches hold patches of the route clean-up, the database holds [dict get $found patch]"
}
set fixes_found [dict get $found fix]
if {[dict exists $stages {route fix}] ? [dict get $stages {route fix}] != $fixes_found : $fixes_found > 0} {
  fail "the logs up to $stage and the database disagree on the route fix's hold buffers ($fixes_found in the database)"
}
set hold_total [tcl::mathop::+ {*}[dict values $stages]]
dict for {name count} $stages {
  puts [format "hold buffers, %s: %d" $name $count]
}

set ends_of {}
set scan_only 0
foreach name [dict keys $hold_names] {
  set pins [lsort -unique [lmap key [ends [$block findInst $name]] {
    expr {[string match {port *} $key] ? "port" : [[$key getMTerm] getName]}
  }]]
  if {$pins eq "SI"} {
    incr scan_only
  }
}
puts [format "hold buffers: %d, %.1f%% of the %d cells and %.2f%% of the core; %d (%.0f%%) end only on scan inputs (SI)" \
  $hold_total [expr {100.0 * $hold_total / $cells}] $cells [expr {100.0 * $hold_area / $core_area}] \
  $scan_only [expr {100.0 * $scan_only / max($hold_total, 1)}]]

# Scan links
# Each flop's SI is traced back through buffers to the flop that drives
# it, and the two flops' clock nets are compared.
set links {}
foreach inst [$block getInsts] {
  if {[lindex [dict get $kinds [[$inst getMaster] getName]] 0] ne "flop" || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  set source ""
  while {$net ne "NULL"} {
    set source [driver $net]
    # through buffers and the kit's delay cells (HB*), which hold repair
    # may use
    if {$source eq "" || (![string match BUF* [[$source getMaster] getName]] && ![string match HB* [[$source getMaster] getName]])} {
      break
    }
    if {[dict exists $hold_names [$source getName]]} {
      incr buffers
    }
    set net [[$source findITerm A] getNet]
  }
  if {$source eq "" || [lindex [dict get $kinds [[$source getMaster] getName]] 0] ne "flop"} {
    continue
  }
  set leaves [expr {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet] ? "one leaf net" : "two leaf nets"}]
  dict incr links "$leaves links"
  dict incr links "$leaves buffered" [expr {$buffers > 0}]
  dict incr links "$leaves buffers" $buffers
}
foreach leaves {"one leaf net" "two leaf nets"} {
  if {[dict exists $links "$leaves links"]} {
    puts [format "scan links between flops on %s: %d, %d of them with %d hold buffers" $leaves \
      [dict get $links "$leaves links"] [dict get $links "$leaves buffered"] [dict get $links "$leaves buffers"]]
  }
}

lassign [dict get $insertion clk] low high spread
puts [format "PASS clock_figures %s at %s on %s: clk insertion %.1f to %.1f ps, spread %.1f ps (SS); %d clock buffers; %d hold buffers, %.1f%% of %d cells" \
  $level $stage $wires $low $high $spread $clock_total $hold_total [expr {100.0 * $hold_total / $cells}] $cells]
