# Flat timing of kratie_ccu with every tile as its netlist, in mode func, at
# one corner a session, since with several corners loaded the timer mixes
# their clock arrivals. Run from the repository as:
#   FLAT_CORNER=fast sta -no_init -exit -threads 4 scripts/flat_timing.tcl
# FLAT_CORNER is slow, typical or fast. FLAT_TOP_NETLIST, FLAT_TILE_NETLIST,
# FLAT_TOP_SPEF and FLAT_TILE_SPEF name other files than the final ones.
# FLAT_TOP_SPEF=none and FLAT_TILE_SPEF=none time without wires, which is
# only good for trying the script on a placed design.

proc argument {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

set top_netlist [argument FLAT_TOP_NETLIST build/kratie_ccu/final.v]
set tile_netlist [argument FLAT_TILE_NETLIST build/ccu_tile/final.v]
set top_spef [argument FLAT_TOP_SPEF build/kratie_ccu/final.spef]
set tile_spef [argument FLAT_TILE_SPEF build/ccu_tile/final.spef]
if {$top_netlist eq "none" || $tile_netlist eq "none"} {
  fail "both netlists are needed"
}
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef] {
  if {$file ne "none" && ![file readable $file]} {
    fail "no file $file"
  }
}

set corner [argument FLAT_CORNER ""]
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "FLAT_CORNER is '$corner', not slow, typical or fast"
}

if {[catch {
  source flow/lib/platform.tcl

  # the SRAMs have a typical view only
  define_corners $corner
  foreach lib [cell_libs [dict get {slow SS typical TT fast FF} $corner]] {
    read_liberty -corner $corner $lib
  }
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }

  # Instances without connections (fill, taps, decap) are left out of a
  # copy of each netlist, since the routed top holds millions of them. The
  # tile's netlist is read as a module, so no tile Liberty is used.
  file mkdir build/scripts/flat_$corner
  foreach netlist [list $tile_netlist $top_netlist] level {ccu_tile kratie_ccu} {
    set copy build/scripts/flat_$corner/$level.v
    exec grep -v -E {^ *[A-Za-z0-9_]+ +[^ ]+ *\(\); *$} $netlist > $copy
    read_verilog $copy
  }
  link_design kratie_ccu
} message]} {
  fail "cannot link the netlists: $message"
}

set tiles [get_cells -filter "ref_name == ccu_tile" *]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tile instances in $top_netlist, 8 expected"
}
set tile_names [lsort [lmap tile $tiles {get_full_name $tile}]]

# constraints of mode func, with the clock trees propagated
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc constraints/kratie_ccu/kratie_ccu.sdc} message]} {
  fail "cannot read the top's SDC: $message"
}
set_propagated_clock [all_clocks]

# Parasitics come after the SDC, whose set_load they would otherwise
# miss. The tile's file is read once for each instance.
proc read_parasitics {} {
  global top_spef tile_spef tile_names
  if {$top_spef ne "none"} {
    read_spef $top_spef
  }
  if {$tile_spef ne "none"} {
    foreach name $tile_names {
      read_spef -path $name $tile_spef
    }
  }
}
if {[catch read_parasitics message]} {
  fail "cannot read parasitics: $message"
}

# The port budgets name their reference registers when the SDC is read, so
# it is read again on the extracted wires, as sign-off reads it. Read before
# the wires alone, the reference gave gfe_data's hold at SS -54 ps on run
# 34, where sign-off measured +2.6 ps.
if {[catch {read_sdc constraints/kratie_ccu/kratie_ccu.sdc} message]} {
  fail "cannot read the top's SDC again: $message"
}
set_propagated_clock [all_clocks]

# Drivers without parasitics are allowed only where they load nothing
# (unused inputs, clock tree dummy loads).
if {$top_spef ne "none" && $tile_spef ne "none"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report"
  }
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      continue
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    if {[$edges has_next]} {
      lappend loaded $name
    }
    $edges finish
  }
  puts "parasitics: [llength $loaded] loaded drivers without them, $partial drivers with some loads missing"
  if {[llength $loaded] || $partial} {
    fail "parasitics missing on [llength $loaded] loaded drivers ([lindex $loaded 0]) and in part on $partial"
  }
}

# worst paths, overall and through a tile pin
set boundary [get_pins -of_objects $tiles]
set failures 0
set figures {}

# Slew and capacitance against the cells' own limits. Only
# here do the top's nets into a tile meet the loads behind its pins.
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts "electrical: $slew_misses slew and $capacitance_misses capacitance misses"
if {$slew_misses || $capacitance_misses} {
  report_check_types -max_slew -max_capacitance -violators
  incr failures
}

# The SRAMs' Liberty gives their inputs only the library's
# default_max_transition, which STA does not apply to a pin, so the limit
# is read from each file and held here.
foreach lib $sram_libs {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp {cell *\( *"?(\w+)"? *\)} $text -> master]
      || ![regexp {time_unit *: *"1ns"} $text]
      || ![regexp {default_max_transition *: *([0-9.]+)} $text -> limit]} {
    fail "cannot read the cell, ns unit and default_max_transition of $lib"
  }
  dict set sram_slew_limit $master [expr {$limit * 1000.0}]
}
set sram_pins 0
foreach sram [get_cells -filter "ref_name =~ fakeram*" *] {
  set limit [dict get $sram_slew_limit [get_property $sram ref_name]]
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    incr sram_pins
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      puts [format "SRAM input %s: slew %.1f ps over %.0f" [get_full_name $pin] $slew $limit]
      incr slew_misses
      incr failures
    }
  }
}
if {$sram_pins == 0} {
  fail "no SRAM input pins found"
}
lappend figures "$slew_misses slew and $capacitance_misses capacitance misses"

foreach {check side} {setup max hold min} {
  set overall [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  set paths [find_timing_paths -through $boundary -path_delay $side -scenes $corner \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $check path through a tile pin at $corner"
  }
  set worst [lindex $paths 0]
  set crossing [sta::time_sta_ui [$worst slack]]
  puts [format "%s at %s: WNS %+.1f ps overall, %+.1f ps through tile pins" $check $corner $overall $crossing]
  sta::report_path_end $worst

  # A new search frees the paths found above, so this comes last.
  if {$overall < 0} {
    report_checks -path_delay $side -scenes $corner -group_path_count 1
  }
  if {$overall < 0 || $crossing < 0} {
    incr failures
  }
  lappend figures [format "%s WNS %+.1f ps, %+.1f ps across tiles" $check $overall $crossing]
}

# clk pins of the flops at each level
set top_pins {}
set tile_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set instance [$pin instance]
  if {![string match {[SD]*F*} [[$instance cell] name]]} {
    continue
  }
  if {[string match g_tile* [get_full_name $instance]]} {
    lappend tile_pins $pin
  } else {
    lappend top_pins $pin
  }
}

proc arrivals {pins side} {
  set values {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path ne "NULL"} {
      lappend values [expr {[$path arrival] * 1e12}]
    }
  }
  return $values
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# clk arrival at the flops: the earliest at fast, the latest elsewhere
set side [expr {$corner eq "fast" ? "min" : "max"}]
set top [arrivals $top_pins $side]
set tile [arrivals $tile_pins $side]
if {[llength $top] == 0 || [llength $tile] == 0} {
  fail "no clk arrival at the flops at $corner"
}
lassign [spread $top] top_min top_mean top_max
lassign [spread $tile] tile_min tile_mean tile_max
set skew [expr {max($top_max, $tile_max) - min($top_min, $tile_min)}]
puts [format "clk insertion at %s: top flops %.1f to %.1f ps, mean %.1f (%d flops); tile flops %.1f to %.1f ps, mean %.1f (%d flops)" \
  $corner $top_min $top_max $top_mean [llength $top] $tile_min $tile_max $tile_mean [llength $tile]]
puts [format "clk skew at %s: %.1f ps across both levels, tile mean minus top mean %+.1f ps" \
  $corner $skew [expr {$tile_mean - $top_mean}]]
lappend figures [format "clk skew %.1f ps, insertion %.0f and %.0f ps top and tile" $skew $top_mean $tile_mean]

set note ""
if {$top_spef eq "none" || $tile_spef eq "none"} {
  set note " (without parasitics, not a sign-off figure)"
}
if {$failures} {
  puts "FAIL flat_timing at $corner: [join $figures {; }]$note"
  exit 1
}
puts "PASS flat_timing at $corner: [join $figures {; }]$note"
