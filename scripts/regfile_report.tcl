# Cell count and placed box of the context register file, in the tile and in
# every tile instance of the top. Run from the repository as:
#   openroad -exit -no_init -threads 2 scripts/regfile_report.tcl
# REGFILE_TILE_DB and REGFILE_TOP_DB name other databases than the final
# ones, REGFILE_PREFIX another instance name of the file. The counted cells
# are listed in REGFILE_CELLS.

proc argument {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL regfile_report: $message"
  exit 1
}

set tile_db [argument REGFILE_TILE_DB build/ccu_tile/final.odb]
set top_db [argument REGFILE_TOP_DB build/kratie_ccu/final.odb]
set prefix [argument REGFILE_PREFIX u_ctx_rf]
set cell_list [argument REGFILE_CELLS build/checks/regfile_cells.txt]
foreach file [list $tile_db $top_db] {
  if {![file readable $file]} {
    fail "no database $file"
  }
}

# Synthesis flattens the tile, so only the file's flops and clock gates keep
# the prefix. The rest of the file is found by tracing the netlist from them.
# A net that keeps an RTL name from outside the file (rd_data, wr1_data,
# issue_entry, a port) is the file's edge. Nets named by Yosys (_123_) or by
# OpenROAD (net123) and nets under the prefix are inside.
proc register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc edge {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set name [$net getName]
  if {[regexp {^(_[0-9]+_|net[0-9]+)$} $name] || [string match $::prefix.* $name]} {
    return 0
  }
  return 1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan stitching and clocks are not followed, only data and enables.
proc data_pin {iterm} {
  expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK}}
}

proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[data_pin $iterm]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# tile
if {[catch {read_db $tile_db} message]} {
  fail "cannot read $tile_db: $message"
}
set block [ord::get_db_block]
if {[$block getName] ne "ccu_tile"} {
  fail "$tile_db holds [$block getName], not ccu_tile"
}

# storage flops and clock gates
set storage {}
set gates {}
foreach inst [$block getInsts] {
  if {![string match $prefix.* [$inst getName]]} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend storage $inst
  }
}
if {![llength $storage] || ![llength $gates]} {
  fail "[llength $storage] storage flops and [llength $gates] clock gates named $prefix.* in $tile_db"
}
foreach inst $storage {
  set member([$inst getName]) $inst
  set kind([$inst getName]) storage
}
foreach inst $gates {
  set member([$inst getName]) $inst
  set kind([$inst getName]) gate
}

# read and bypass paths: forward from the storage outputs to the edge or a
# register, then only the cells that reach one
array set forward {}
set queue $storage
while {[llength $queue]} {
  set queue [lassign $queue inst]
  set net [output_net $inst]
  if {$net eq "NULL" || ([info exists forward([$inst getName])] && [edge $net])} {
    continue
  }
  foreach load [data_loads $net] {
    if {![register $load] && ![info exists forward([$load getName])]} {
      set forward([$load getName]) $load
      lappend queue $load
    }
  }
}

array set read {}
set queue {}
set edges 0
foreach {name inst} [array get forward] {
  set net [output_net $inst]
  set ends [edge $net]
  foreach load [data_loads $net] {
    if {[register $load]} {
      set ends 1
    }
  }
  if {$ends} {
    set read($name) $inst
    lappend queue $inst
    incr edges
  }
}
while {[llength $queue]} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    if {![data_pin $iterm] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [driver [$iterm getNet]]
    if {$source ne "NULL" && [info exists forward([$source getName])] && ![info exists read([$source getName])]} {
      set read([$source getName]) $source
      lappend queue $source
    }
  }
}
if {![array size read]} {
  fail "no read path leaves the $prefix storage flops"
}
set scan_buffers [expr {[array size forward] - [array size read]}]
foreach {name inst} [array get read] {
  set member($name) $inst
  set kind($name) read
}

# gated clock buffers between the file's clock gates and its flops
set clock_buffers 0
set queue $gates
while {[llength $queue]} {
  set queue [lassign $queue inst]
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![register $load] && ![info exists member([$load getName])]} {
      set member([$load getName]) $load
      set kind([$load getName]) clock
      incr clock_buffers
      lappend queue $load
    }
  }
}

# Write decode, write data, read decode and bypass compare: backward from
# every cell found so far, up to the edge or a register. A driver is taken
# only when all its loads are in the file, so cells shared with other logic
# stay out and are counted apart.
proc exclusive {net} {
  foreach load [data_loads $net] {
    if {![info exists ::member([$load getName])]} {
      return 0
    }
  }
  return 1
}

set side 0
set queue [array names member]
while {[llength $queue]} {
  set queue [lassign $queue name]
  foreach iterm [$member($name) getITerms] {
    if {![data_pin $iterm] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set source [driver $net]
    if {$source eq "NULL" || [edge $net] || [register $source] || [info exists member([$source getName])]} {
      continue
    }
    if {[exclusive $net]} {
      set member([$source getName]) $source
      set kind([$source getName]) side
      incr side
      lappend queue [$source getName]
    }
  }
}

array set shared {}
foreach {name inst} [array get member] {
  foreach iterm [$inst getITerms] {
    if {![data_pin $iterm] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set source [driver $net]
    if {$source ne "NULL" && ![edge $net] && ![register $source] && ![info exists member([$source getName])]} {
      set shared([$source getName]) 1
    }
  }
}

# count, area and box
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set cells 0
set area 0.0
set unplaced {}
file mkdir [file dirname $cell_list]
set list [open $cell_list w]
foreach {name inst} [array get member] {
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  set box [$inst getBBox]
  puts $list [format "%s %s %.3f %.3f %.3f %.3f" $kind($name) $name \
    [expr {([$box xMin] - [$die xMin]) / $units}] [expr {([$box yMin] - [$die yMin]) / $units}] \
    [expr {([$box xMax] - [$die xMin]) / $units}] [expr {([$box yMax] - [$die yMin]) / $units}]]
  if {$cells == 0} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  } else {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
  incr cells
}
close $list
if {[llength $unplaced]} {
  fail "[llength $unplaced] cells of the file are not placed, such as [lindex $unplaced 0]"
}
if {$x1 <= $x0 || $y1 <= $y0} {
  fail "the file's box is empty"
}

puts [format "tile: %d storage flops, %d clock gates, %d gated clock buffers, %d read and bypass cells (%d at the edge), %d write, decode and compare cells" \
  [llength $storage] [llength $gates] $clock_buffers [array size read] $edges $side]
puts [format "tile: %d cells shared with other logic and %d scan path buffers are not counted" \
  [array size shared] $scan_buffers]

# Box in um from the die's lower left corner.
set local [lmap value [list [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] \
  [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]] {expr {$value / $units}}]
lassign $local left bottom right top
set width [expr {$right - $left}]
set height [expr {$top - $bottom}]
set tile_width [expr {[$die dx] / $units}]
set tile_height [expr {[$die dy] / $units}]
puts [format "tile: %d cells, %.1f um2 of cells, box (%.2f %.2f) to (%.2f %.2f) um, %.2f x %.2f um, %.0f%% of the tile's %.2f x %.2f um" \
  $cells $area $left $bottom $right $top $width $height \
  [expr {100 * $width * $height / ($tile_width * $tile_height)}] $tile_width $tile_height]

# top: each instance's placement and orientation
set top_database [odb::dbDatabase_create]
if {[catch {odb::read_db $top_database $top_db} message]} {
  fail "cannot read $top_db: $message"
}
set top_block [[$top_database getChip] getBlock]
set top_units [expr {double([$top_block getDbUnitsPerMicron])}]
set instances {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "ccu_tile"} {
    if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      fail "cannot read the tile number of [$inst getName]"
    }
    lappend instances [list $index $inst]
  }
}
if {[llength $instances] != 8} {
  fail "[llength $instances] tile instances in $top_db, 8 expected"
}

# The tile is mapped by its orientation onto the instance's box, whose lower
# left corner is the placement point.
foreach entry [lsort -integer -index 0 $instances] {
  lassign $entry index inst
  set master [$inst getMaster]
  set master_width [expr {[$master getWidth] / $top_units}]
  set master_height [expr {[$master getHeight] / $top_units}]
  if {abs($master_width - $tile_width) > 0.01 || abs($master_height - $tile_height) > 0.01} {
    fail [format "the tile's LEF is %.3f x %.3f um, its die %.3f x %.3f um" \
      $master_width $master_height $tile_width $tile_height]
  }
  if {![$inst isPlaced]} {
    fail "tile $index is not placed"
  }
  set box [$inst getBBox]
  set origin_x [expr {[$box xMin] / $top_units}]
  set origin_y [expr {[$box yMin] / $top_units}]
  set orient [$inst getOrient]
  switch $orient {
    R0 {
      set xs [list $left $right]
      set ys [list $bottom $top]
    }
    MX {
      set xs [list $left $right]
      set ys [list [expr {$tile_height - $top}] [expr {$tile_height - $bottom}]]
    }
    MY {
      set xs [list [expr {$tile_width - $right}] [expr {$tile_width - $left}]]
      set ys [list $bottom $top]
    }
    R180 {
      set xs [list [expr {$tile_width - $right}] [expr {$tile_width - $left}]]
      set ys [list [expr {$tile_height - $top}] [expr {$tile_height - $bottom}]]
    }
    default {
      fail "tile $index has orientation $orient"
    }
  }
  lassign $xs box_left box_right
  lassign $ys box_bottom box_top
  puts [format "tile %d: %-4s at (%.3f %.3f) um, register file (%.2f %.2f) to (%.2f %.2f) um" $index $orient \
    $origin_x $origin_y [expr {$origin_x + $box_left}] [expr {$origin_y + $box_bottom}] \
    [expr {$origin_x + $box_right}] [expr {$origin_y + $box_top}]]
}

puts [format "PASS regfile_report: %d cells of the register file in each tile, box %.2f x %.2f um, placed in all 8 tiles" \
  $cells $width $height]
