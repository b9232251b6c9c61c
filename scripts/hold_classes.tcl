# Hold endpoints and hold buffers of one level, by the class of path.
# Run from the repository as:
#   LEVEL=ccu_tile HOLD_DB=build/ccu_tile/final.odb HOLD_SPEF=build/ccu_tile/final.spef \
#     openroad -exit -no_init -threads 2 scripts/hold_classes.tcl

proc argument {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL hold_classes: $message"
  exit 1
}

set started [clock seconds]
if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {ccu_tile kratie_ccu}} {
  fail "LEVEL must be ccu_tile or kratie_ccu"
}
set level $::env(LEVEL)
set database [argument HOLD_DB build/$level/final.odb]
if {![file readable $database]} {
  fail "no file $database"
}

# Without a SPEF the wires are estimated from placement or, as the global
# route stage does, from a global route made here.
set spef [argument HOLD_SPEF ""]
set estimate [argument HOLD_ESTIMATE placement]
if {$spef ne "" && ![file readable $spef]} {
  fail "no file $spef"
}
if {$spef ne "" && [argument HOLD_ESTIMATE ""] ne ""} {
  fail "HOLD_SPEF and HOLD_ESTIMATE exclude each other"
}
if {$estimate ni {placement global_route}} {
  fail "HOLD_ESTIMATE must be placement or global_route"
}

set margin [argument HOLD_MARGIN 10]
if {![string is double -strict $margin]} {
  fail "HOLD_MARGIN must be a number of ps"
}

# The flow's own constraints leave scan_en free and time SI at the clk
# period, which is what every hold repair sees. func and shift are
# sign-off's modes.
set mode [argument HOLD_MODE flow]
if {$mode ni {flow func shift}} {
  fail "HOLD_MODE must be flow, func or shift"
}

# Both corners are loaded, as in the flow's stages, and one is reported,
# FF unless HOLD_CORNER names slow. The port budgets' reference register
# is the one nearest the mean arrival at every corner loaded, so a session
# with FF alone picks another one and times the input ports' hold
# differently.
set hold_corner [argument HOLD_CORNER fast]
if {$hold_corner ni {fast slow}} {
  fail "HOLD_CORNER must be fast or slow"
}
set corner_tag [dict get {fast FF slow SS} $hold_corner]
unset -nocomplain ::env(CORNER)
if {[catch {
  source flow/lib/open.tcl
  set_thread_count 2
  read_db $database
} message]} {
  fail "cannot load $level: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail "$database does not hold $level"
}

# constraints and wires
if {$mode eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $mode
}
set ::clock_tree_built 1
if {[catch {
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot read the constraints: $message"
}

source [file join [file dirname [info script]] measure.tcl]
if {$spef ne ""} {
  if {[catch {
    foreach loaded [dict keys $corners] {
      read_spef -corner $loaded $spef
    }
  } message]} {
    fail "cannot read $spef: $message"
  }
  set wires "extracted ([file tail $spef])"

  # The SPEF must cover every loaded driver, or some arrivals would be
  # taken on wires without parasitics.
  if {[catch {unannotated_drivers} result]} {
    fail $result
  }
  lassign $result loaded partial
  if {[llength $loaded] || $partial} {
    fail "$spef misses parasitics on [llength $loaded] loaded drivers ([lindex $loaded 0]) and in part on $partial"
  }
} elseif {[catch {estimate_wires $estimate} wires]} {
  fail "cannot estimate the wires of $database: $wires"
}
puts "hold_classes: $level, $database, $corner_tag, $mode constraints, $wires"

# Classes
# An endpoint on a tile, an SRAM or an output port takes its class from
# the endpoint. A register's pin takes it from the startpoint of its worst
# hold path, and a scan input launched by a register of the level is a
# scan shift path, within one leaf when both clock pins share a net.
set classes {
  {scan shift, one leaf}
  {scan shift, across leaves}
  {functional, within the level}
  {into a tile}
  {out of a tile}
  {to an SRAM}
  {from an SRAM}
  {from an input port}
  {to an output port}
  other
}
if {$level eq "ccu_tile"} {
  set classes [lsearch -all -inline -not -regexp $classes {tile|SRAM}]
}

proc cell_kind {instance} {
  set name [[$instance cell] name]
  if {$name eq "ccu_tile"} {
    return tile
  }
  if {[string match fakeram_* $name]} {
    return sram
  }
  return cell
}

proc path_class {end start launch capture} {
  if {[$end is_top_level_port]} {
    return "to an output port"
  }
  switch [cell_kind [$end instance]] {
    tile {return "into a tile"}
    sram {return "to an SRAM"}
  }
  if {[$start is_top_level_port]} {
    return "from an input port"
  }
  switch [cell_kind [$start instance]] {
    tile {return "out of a tile"}
    sram {return "from an SRAM"}
  }
  if {$launch eq "NULL"} {
    return other
  }
  if {[$end port_name] eq "SI"} {
    if {[$launch net] eq [[$capture pin] net]} {
      return "scan shift, one leaf"
    }
    return "scan shift, across leaves"
  }
  return "functional, within the level"
}

# Clock arrival at a clock pin at the corner reported, midway between
# early and late, so that the derates of the two sides do not enter the
# difference. A path's tag names its corner and clock edge.
proc clock_arrival {pin} {
  global arrivals
  if {![dict exists $arrivals $pin]} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $::hold_corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength $times] == 0} {
      fail "no clock arrival at $::corner_tag at [get_full_name $pin]"
    }
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    dict set arrivals $pin [expr {($early + $late) * 0.5e12}]
  }
  return [dict get $arrivals $pin]
}
set arrivals {}

# Endpoints
# One pass gives the worst hold path of every endpoint. Each is keyed by
# its odb pin, or by port name, so that the buffers' loads find it.
set path_limit 10000000
if {[catch {
  set path_ends [find_timing_paths -path_delay min -scenes $hold_corner -group_path_count $path_limit -endpoint_path_count 1]
} message]} {
  fail "cannot find the hold paths: $message"
}
if {[llength $path_ends] == 0} {
  fail "no hold path in $database"
}
if {[llength $path_ends] >= $path_limit} {
  fail "more than $path_limit hold paths"
}
set endpoints {}
foreach path_end $path_ends {
  set end [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  set slack [get_property $path_end slack]
  if {[$end is_top_level_port]} {
    set key "port [get_full_name $end]"
  } else {
    set key [sta::sta_to_db_pin $end]
  }
  if {[dict exists $endpoints $key] && [lindex [dict get $endpoints $key] 1] <= $slack} {
    continue
  }
  set launch NULL
  if {![$start is_top_level_port]} {
    set launch [sta::find_pin "[get_full_name [$start instance]]/CLK"]
  }
  set capture [$path_end target_clk_path]
  set class [path_class $end $start $launch $capture]
  set skew ""
  if {[string match {scan shift*} $class]} {
    set skew [expr {[clock_arrival [$capture pin]] - [clock_arrival $launch]}]
  }
  dict set endpoints $key [list $class $slack $skew]
}

# Arrival differences are binned by 10 ps.
proc bin {skew} {
  set low [expr {int(floor($skew / 10.0)) * 10}]
  return [list $low [expr {$low + 10}]]
}

proc print_bins {title counts} {
  puts $title
  if {[dict size $counts] == 0} {
    puts "  none"
    return
  }
  foreach range [lsort -integer -index 0 [dict keys $counts]] {
    puts [format "  %5d to %5d ps  %s" {*}$range [dict get $counts $range]]
  }
}

# Endpoint table
set tally {}
foreach class $classes {
  dict set tally $class [list 0 0 0 ""]
}
set near_bins {}
set all_bins {}
dict for {key record} $endpoints {
  lassign $record class slack skew
  if {![dict exists $tally $class]} {
    fail "endpoint class $class found in $level"
  }
  lassign [dict get $tally $class] count near short worst
  incr count
  if {$slack < $margin} {
    incr near
  }
  if {$slack < 0} {
    incr short
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  dict set tally $class [list $count $near $short $worst]
  if {$class eq "scan shift, across leaves"} {
    dict incr all_bins [bin $skew]
    if {$slack < $margin} {
      dict incr near_bins [bin $skew]
    }
  }
}

puts ""
puts [format "Hold endpoints at %s (%s constraints, %s)" $corner_tag $mode $wires]
puts [format "%-30s %9s %9s %9s %10s" class endpoints "< $margin ps" "< 0" "worst ps"]
set totals {0 0 0}
set worst_all ""
foreach class $classes {
  lassign [dict get $tally $class] count near short worst
  if {$class eq "other" && $count == 0} {
    continue
  }
  puts [format "%-30s %9d %9d %9d %10s" $class $count $near $short \
    [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
  set totals [lmap total $totals value [list $count $near $short] {expr {$total + $value}}]
  if {$worst ne "" && ($worst_all eq "" || $worst < $worst_all)} {
    set worst_all $worst
  }
}
puts [format "%-30s %9d %9d %9d %10.1f" all {*}$totals $worst_all]
if {[lindex $totals 0] != [dict size $endpoints]} {
  fail "the endpoint classes add up to [lindex $totals 0] of [dict size $endpoints] endpoints"
}
puts ""
print_bins "Scan shift across leaves, capture minus launch clock arrival, endpoints under $margin ps" $near_bins
print_bins "Scan shift across leaves, capture minus launch clock arrival, every endpoint" $all_bins

# Hold buffers
# repair_timing names its buffers holdN at every stage, the route clean-up
# and the route fix name their own.
set hold_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[./])hold\d+$} $name]} {
    dict set hold_names $name repair
  } elseif {[string match hold_patch_* $name]} {
    dict set hold_names $name {clean-up patch}
  } elseif {[string match route_fix*_hold_* $name]} {
    dict set hold_names $name {route fix}
  }
}

# The stage of a holdN buffer is the first of the level's stage databases
# that holds it. HOLD_STAGES names them (stage and file in pairs), or none;
# by default they are those beside the database read.
set stage_files {}
set stages_given [argument HOLD_STAGES ""]
if {$stages_given eq ""} {
  set folder [file dirname $database]
  foreach {stage file} {clock eco.odb {global route} global_route.odb {routed ECO} route_eco.odb {route clean-up} route_clean.odb} {
    if {[file readable $folder/$file]} {
      lappend stage_files $stage $folder/$file
    }
  }
} elseif {$stages_given ne "none"} {
  if {[llength $stages_given] % 2} {
    fail "HOLD_STAGES must give stages and files in pairs"
  }
  set stage_files $stages_given
}
set stage_of {}
if {[dict size $hold_names]} {
  foreach {stage file} $stage_files {
    if {![file readable $file]} {
      fail "no stage database $file"
    }
    set other [odb::dbDatabase_create]
    if {[catch {odb::read_db $other $file} message] || [$other getChip] eq "NULL"} {
      fail "cannot read the stage database $file"
    }
    foreach inst [[[$other getChip] getBlock] getInsts] {
      set name [$inst getName]
      if {![dict exists $stage_of $name] && [dict exists $hold_names $name] && [dict get $hold_names $name] eq "repair"} {
        dict set stage_of $name $stage
      }
    }
    odb::dbDatabase_destroy $other
  }
  puts ""
  puts "Stage databases: [expr {[llength $stage_files] ? [join [dict values $stage_files] {, }] : {none}}]"
}

proc sta_pin {key} {
  if {[string match {port *} $key]} {
    return [sta::find_pin [lindex $key 1]]
  }
  return [sta::find_pin "[[$key getInst] getName]/[[$key getMTerm] getName]"]
}

# A load inside a path (a gate's input) is followed to an endpoint along
# the fanout with the worst hold slack.
proc endpoint_of {key} {
  global endpoints
  for {set step 0} {$step < 100} {incr step} {
    if {[dict exists $endpoints $key]} {
      return $key
    }
    if {[string match {port *} $key]} {
      return ""
    }
    set next ""
    set next_slack ""
    foreach iterm [[$key getInst] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set loads [lmap bterm [$net getBTerms] {list port [$bterm getName]}]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      foreach load $loads {
        set pin [sta_pin $load]
        if {$pin eq "NULL"} {
          continue
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && ($next_slack eq "" || $slack < $next_slack)} {
          set next $load
          set next_slack $slack
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set key $next
  }
  return ""
}

set ends_of {}
set columns {}
set counts {}
set mixes {}
set buffer_bins {}
set followed 0
set untimed {}
dict for {name family} $hold_names {
  set inst [$block findInst $name]
  set found {}
  set worst_skew ""
  set worst_slack ""
  foreach key [ends $inst] {
    set endpoint [endpoint_of $key]
    if {$endpoint eq ""} {
      lappend found untimed
      continue
    }
    if {$endpoint ne $key} {
      incr followed
    }
    lassign [dict get $endpoints $endpoint] class slack skew
    lappend found $class
    if {$class eq "scan shift, across leaves" && ($worst_slack eq "" || $slack < $worst_slack)} {
      set worst_slack $slack
      set worst_skew $skew
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] == 0} {
    set class "no load"
  } elseif {[llength $found] == 1} {
    set class [lindex $found 0]
  } else {
    set class mixed
    dict incr mixes [join $found " + "]
  }
  if {$class eq "untimed" || ($class eq "mixed" && "untimed" in $found)} {
    lappend untimed $name
  }
  if {$class eq "scan shift, across leaves"} {
    dict incr buffer_bins [bin $worst_skew]
  }

  if {$family eq "repair"} {
    set column [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "repair, stage unknown"}]
  } else {
    set column $family
  }
  dict set columns $column 1
  dict incr counts [list $class $column]
  dict incr counts [list $class all]
}

# Buffer table
set column_order {}
foreach column {clock {global route} {routed ECO} {route clean-up} {repair, stage unknown} {clean-up patch} {route fix}} {
  if {[dict exists $columns $column]} {
    lappend column_order $column
  }
}
lappend column_order all
set rows [concat $classes {mixed untimed {no load}}]
set widths [lmap column $column_order {expr {max(8, [string length $column])}}]

proc table_line {first values widths} {
  set line [format %-30s $first]
  foreach value $values width $widths {
    append line [format " %${width}s" $value]
  }
  return $line
}

puts ""
puts [format "Hold buffers by class (%d in %s)" [dict size $hold_names] [file tail $database]]
puts [table_line class $column_order $widths]
set column_sums {}
foreach class $rows {
  set values {}
  foreach column $column_order {
    set value [expr {[dict exists $counts [list $class $column]] ? [dict get $counts [list $class $column]] : 0}]
    lappend values $value
    dict incr column_sums $column $value
  }
  if {$class in {other mixed untimed {no load}} && [lindex $values end] == 0} {
    continue
  }
  puts [table_line $class $values $widths]
  if {$class eq "mixed"} {
    foreach mix [lsort [dict keys $mixes]] {
      puts [format "  %6d  %s" [dict get $mixes $mix] $mix]
    }
  }
}
puts [table_line all [lmap column $column_order {dict get $column_sums $column}] $widths]
set classified [dict get $column_sums all]
if {$classified != [dict size $hold_names]} {
  fail "the buffer classes add up to $classified of [dict size $hold_names] hold buffers"
}
set per_column 0
foreach column [lrange $column_order 0 end-1] {
  incr per_column [dict get $column_sums $column]
}
if {[llength $column_order] > 1 && $per_column != $classified} {
  fail "the stage columns add up to $per_column of $classified hold buffers"
}
if {$followed} {
  puts "$followed buffer loads are gate inputs, followed to an endpoint along their worst hold slack"
}
if {[llength $untimed]} {
  puts "[llength $untimed] buffers end on pins without a hold path ([lindex $untimed 0] ...)"
}
puts ""
print_bins "Hold buffers on scan shift across leaves, capture minus launch clock arrival at their worst end" $buffer_bins

puts ""
puts [format "PASS hold_classes %s: %d endpoints, %d under %s ps at %s, worst %.1f ps; %d hold buffers classified (%d s)" \
  $level [dict size $endpoints] [lindex $totals 1] $margin $corner_tag $worst_all [dict size $hold_names] \
  [expr {[clock seconds] - $started}]]
