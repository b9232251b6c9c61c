# Scan chain view of a level's database, for test pattern generation: each
# chain traced from its scan_in port to its scan_out port, through the
# repeaters on its links and, at the top, through the tile instances, and
# written as a DEF SCANCHAINS section and a plain table.
#   LEVEL               ccu_tile or kratie_ccu
#   SCAN_CHAINS_DB      the database (default build/LEVEL/final.odb)
#   SCAN_CHAINS_OUT     the folder written (default build/LEVEL/views)
#   SCAN_CHAINS_BLOCKS  the chain tables of the hardened blocks whose chains
#                       a level's chains pass through (default, for a
#                       block of master M, build/M/views/M_scan_chains.txt)
# Writes LEVEL_scan.def and LEVEL_scan_chains.txt, and prints one PASS or
# FAIL line. On a fault it writes neither and removes any older ones, so
# that no stale view can be handed off.

source flow/lib/scan_trace.tcl

set design $::env(LEVEL)
set db_file build/$design/final.odb
if {[info exists ::env(SCAN_CHAINS_DB)]} {
  set db_file $::env(SCAN_CHAINS_DB)
}
set out_dir build/$design/views
if {[info exists ::env(SCAN_CHAINS_OUT)]} {
  set out_dir $::env(SCAN_CHAINS_OUT)
}
set def_file $out_dir/${design}_scan.def
set table_file $out_dir/${design}_scan_chains.txt
set max_flops 2000
set first_stage_pattern {*meta*}

proc fail {message} {
  file delete $::def_file $::table_file
  puts "FAIL scan_chains $::design: $message"
  exit 1
}

if {![file exists $db_file]} {
  fail "no database $db_file"
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  fail "$db_file holds no block $design"
}

# Hardened blocks with scan pins: their chains are segments of ours.
set segment_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
      lappend segment_masters [$master getName]
    }
  }
}

# A block's chain table: {chain {clock scan_in scan_out length parity}}.
proc read_chain_table {file} {
  set chains {}
  set design ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^design (\S+)$} $line -> name]} {
      set design $name
    } elseif {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+) ([01])$} $line -> chain clock in out length parity]} {
      dict set chains $chain [list $clock $in $out $length $parity]
    }
  }
  close $handle
  return [list $design $chains]
}

set block_tables {}
foreach master $segment_masters {
  dict set block_tables $master build/$master/views/${master}_scan_chains.txt
}
if {[info exists ::env(SCAN_CHAINS_BLOCKS)]} {
  foreach file $::env(SCAN_CHAINS_BLOCKS) {
    if {![file exists $file]} {
      fail "no chain table $file (SCAN_CHAINS_BLOCKS)"
    }
    lassign [read_chain_table $file] name
    dict set block_tables $name $file
  }
}
set block_chains {}
proc block_chains {master} {
  global block_chains block_tables
  if {![dict exists $block_chains $master]} {
    set file [dict get $block_tables $master]
    if {![file exists $file] || [file size $file] == 0} {
      error "no chain table of $master at $file, so its chain lengths are missing"
    }
    lassign [read_chain_table $file] name chains
    if {$name ne $master || [dict size $chains] == 0} {
      error "$file holds no chains of $master"
    }
    dict set block_chains $master $chains
  }
  return [dict get $block_chains $master]
}

# A block's chain k, behind its scan_in[k] pin: {clock scan_in scan_out
# length parity} from the block's table.
proc segment_chain {pin} {
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  set name [[$pin getMTerm] getName]
  if {![regexp {^scan_in\\?\[(\d+)\\?\]$} $name -> index]} {
    error "[$inst getName] pin $name is no scan_in bit"
  }
  set chains [block_chains $master]
  if {![dict exists $chains $index]} {
    error "the chain table of $master has no chain $index, so the length of [$inst getName] $name is missing"
  }
  return [concat $index [dict get $chains $index]]
}

# trace_scan_chain's segment command: the net behind scan_out[k], and the
# block chain's length and parity.
proc segment_through {pin} {
  lassign [segment_chain $pin] index clock in out length parity
  set inst [$pin getInst]
  set exit [inst_bit $inst scan_out $index]
  if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
    error "[$inst getName] has no connected scan_out\[$index\]"
  }
  return [list [$exit getNet] $length $parity]
}

# A segment's instance, scan_in pin and scan_out pin, by name.
proc segment_pins {pin} {
  set inst [$pin getInst]
  set exit [inst_bit $inst scan_out [lindex [segment_chain $pin] 0]]
  return [list [$inst getName] [[$pin getMTerm] getName] [[$exit getMTerm] getName]]
}

# The port behind a clock pin's net, up through buffers, inverters and clock
# gates (their A or CLK input); "" when none. Remembered by net, as the
# tree's nets are shared.
array set clock_of {}
proc clock_port {net} {
  set path {}
  while {$net ne "NULL" && ![info exists ::clock_of($net)] && [llength $path] < 256} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set ::clock_of($net) [[lindex $bterms 0] getName]
      break
    }
    lappend path $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  set port ""
  if {$net ne "NULL" && [info exists ::clock_of($net)]} {
    set port $::clock_of($net)
  }
  foreach step $path {
    set ::clock_of($step) $port
  }
  return $port
}

# The clock of a chain element: a flop's CLK, or the top's port behind the
# block pin that clocks the block's chain.
proc element_clock {element} {
  lassign $element kind object
  if {$kind eq "flop"} {
    set pin [$object findITerm CLK]
  } else {
    lassign [segment_chain $object] index block_clock
    set pin [[$object getInst] findITerm $block_clock]
  }
  if {$pin eq "NULL"} {
    return ""
  }
  return [clock_port [$pin getNet]]
}

# trace
set options [dict create max_flops $max_flops first_stage_pattern $first_stage_pattern \
  segment_masters $segment_masters segment_command segment_through]
set scan [trace_scan_chains $block $options]
set faults [dict get $scan faults]
set on_chain [dict get $scan on_chain]

# every block's scan_in pin on a chain
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $segment_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match scan_in* $name] && ![dict exists $on_chain "[$inst getName] $name"]} {
      lappend faults "[$inst getName] $name on no chain"
    }
  }
}

# one clock to a chain
set clocks {}
foreach trace [dict get $scan traces] {
  set chain [dict get $trace chain]
  set counts {}
  foreach element [dict get $trace elements] {
    set clock [element_clock $element]
    if {$clock eq ""} {
      lappend faults "chain $chain: [[lindex $element 1] getName] is clocked from no port"
      set clock none
    }
    dict incr counts $clock
  }
  if {[dict size $counts] > 1} {
    lappend faults "chain $chain mixes clocks: [join [lmap {clock count} $counts {list $count on $clock}] {, }]"
  }
  dict set clocks $chain [join [dict keys $counts] +]
}

set traces [dict get $scan traces]
foreach trace $traces {
  puts [format "chain %2d: %-5s %4d flops, %s, %s to %s" [dict get $trace chain] \
    [dict get $clocks [dict get $trace chain]] [dict get $trace length] \
    [expr {[dict get $trace inversion] ? "inverting" : "non-inverting"}] \
    [[port_bit $block scan_in [dict get $trace chain]] getName] [dict get $trace end]]
}
foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults]} {
  fail "[llength $faults] faults, first: [lindex $faults 0]"
}

# views
file mkdir $out_dir
set total 0
set longest 0
foreach trace $traces {
  incr total [dict get $trace length]
  set longest [expr {max($longest, [dict get $trace length])}]
}

set def [open $def_file.tmp w]
puts $def "# Scan chains of $design in shift order, traced from $db_file"
puts $def "VERSION 5.8 ;"
puts $def "DIVIDERCHAR \"/\" ;"
puts $def "BUSBITCHARS \"\[\]\" ;"
puts $def "DESIGN $design ;"
puts $def "UNITS DISTANCE MICRONS [$block getDefUnits] ;"
puts $def ""
puts $def "SCANCHAINS [llength $traces] ;"
foreach trace $traces {
  set chain [dict get $trace chain]
  puts $def "  - chain_$chain"
  puts $def "    + PARTITION [dict get $clocks $chain]"
  puts $def "    + START PIN [[port_bit $block scan_in $chain] getName]"
  # An ordered list holds two or more components; one alone is floating.
  if {[llength [dict get $trace elements]] > 1} {
    puts $def "    + ORDERED"
  } else {
    puts $def "    + FLOATING"
  }
  foreach element [dict get $trace elements] {
    lassign $element kind object bits
    if {$kind eq "flop"} {
      puts $def "      [$object getName] ( IN SI ) ( OUT QN )"
    } else {
      lassign [segment_pins $object] inst in out
      puts $def "      $inst ( IN $in ) ( OUT $out ) ( BITS $bits )"
    }
  }
  puts $def "    + STOP PIN [dict get $trace end] ;"
}
puts $def "END SCANCHAINS"
puts $def ""
puts $def "END DESIGN"
close $def

set table [open $table_file.tmp w]
puts $table "# Scan chains of $design, traced from $db_file."
puts $table "# A chain row: chain, clock, scan-in port, scan-out port, length in flops,"
puts $table "# inversion parity at scan-out (1: scan-out gives the inverse of the bit"
puts $table "# shifted in). Below it, the chain in shift order from scan-in: a flop as"
puts $table "# its bit position and instance (SI in, QN out); a block's chain as the"
puts $table "# position of its first bit, the instance, its scan-in and scan-out pins"
puts $table "# and its bits."
puts $table "design $design"
foreach trace $traces {
  set chain [dict get $trace chain]
  puts $table [join [list chain $chain [dict get $clocks $chain] \
    [[port_bit $block scan_in $chain] getName] [dict get $trace end] \
    [dict get $trace length] [dict get $trace inversion]]]
  set position 1
  foreach element [dict get $trace elements] {
    lassign $element kind object bits
    if {$kind eq "flop"} {
      puts $table "  $position [$object getName]"
      incr position
    } else {
      puts $table "  $position [join [segment_pins $object]] $bits"
      incr position $bits
    }
  }
}
close $table
file rename -force $def_file.tmp $def_file
file rename -force $table_file.tmp $table_file

puts "PASS scan_chains $design: [llength $traces] chains, $total flops ([dict get $scan scan_flops] of this level), longest $longest; wrote $def_file and $table_file"
