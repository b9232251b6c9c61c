# Register file, plane lanes and global route congestion of the tile, as
# figures and as shapes for scripts/regfile_picture.py. Needs the cell list
# of make regfile-report.
#   openroad -exit -no_init -threads 2 scripts/regfile_picture.tcl

proc fail {message} {
  puts "FAIL regfile_picture: $message"
  exit 1
}

set cell_list build/checks/regfile_cells.txt
set database build/ccu_tile/global_route.odb
set shapes build/checks/regfile_picture.txt
foreach file [list $cell_list $database] {
  if {![file readable $file]} {
    fail "no $file"
  }
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set units [expr {double([$block getDbUnitsPerMicron])}]

# register file cells from the report on the final database
set file_cells {}
set input [open $cell_list]
while {[gets $input line] >= 0} {
  lassign [split $line] kind name x0 y0 x1 y1
  set in_file($name) 1
  lappend file_cells [list $x0 $y0 $x1 $y1]
}
close $input
if {![llength $file_cells]} {
  fail "$cell_list is empty"
}

proc box_of {boxes} {
  lassign [lindex $boxes 0] left bottom right top
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set left [expr {min($left, $x0)}]
    set bottom [expr {min($bottom, $y0)}]
    set right [expr {max($right, $x1)}]
    set top [expr {max($top, $y1)}]
  }
  return [list $left $bottom $right $top]
}

# The lanes' box leaves out the outer 2% of their cells on each side, since
# a few buffers and Booth coders sit far from the rest.
proc core_box {boxes} {
  set xs [lsort -real [lmap box $boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]]
  set ys [lsort -real [lmap box $boxes {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]]
  set low [expr {int(0.02 * [llength $xs])}]
  set high [expr {int(0.98 * [llength $xs])}]
  list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

proc inside {box boxes} {
  lassign $box left bottom right top
  set count 0
  foreach cell $boxes {
    set x [expr {([lindex $cell 0] + [lindex $cell 2]) / 2}]
    set y [expr {([lindex $cell 1] + [lindex $cell 3]) / 2}]
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      incr count
    }
  }
  return $count
}

proc register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc local_box {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] - [$::die xMin]) / $::units}] [expr {([$box yMin] - [$::die yMin]) / $::units}] \
    [expr {([$box xMax] - [$::die xMin]) / $::units}] [expr {([$box yMax] - [$::die yMin]) / $::units}]
}

# Lane cells: the lanes' flops and the logic before them, back to a register
# or a net named outside the lanes (lane_normal, radius terms).
set lane_prefix {u_plane_test.g_lane*}
set queue {}
foreach inst [$block getInsts] {
  if {[string match $lane_prefix [$inst getName]]} {
    set lane([$inst getName]) $inst
    lappend queue $inst
  }
}
if {![llength $queue]} {
  fail "no cell named $lane_prefix in $database"
}
while {[llength $queue]} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set name [$net getName]
    if {[llength [$net getBTerms]] || !([regexp {^(_[0-9]+_|net[0-9]+)$} $name] || [string match $lane_prefix $name])} {
      continue
    }
    foreach source_term [$net getITerms] {
      if {![$source_term isOutputSignal]} {
        continue
      }
      set source [$source_term getInst]
      set source_name [$source getName]
      if {![register $source] && ![info exists lane($source_name)] && ![info exists in_file($source_name)]} {
        set lane($source_name) $source
        lappend queue $source
      }
    }
  }
}

# shapes: every logic cell by class
set output [open $shapes w]
set lane_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || ![$inst isPlaced]} {
    continue
  }
  set name [$inst getName]
  if {[info exists in_file($name)]} {
    continue
  }
  set box [local_box $inst]
  if {[info exists lane($name)]} {
    lappend lane_cells $box
    puts $output "lane $box"
  } else {
    puts $output "other $box"
  }
}
foreach box $file_cells {
  puts $output "file $box"
}
set file_box [box_of $file_cells]
puts $output "file_box $file_box"
puts $output "lane_box [core_box $lane_cells]"
puts $output "die [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]"

# Congestion of a gcell is its busier direction: usage over capacity of the
# horizontal (M2, M4, M6) or the vertical layers (M3, M5). The router counts
# its 25% derating and the blockages as usage, so an empty gcell is not at 0.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "$database holds no global route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] in {M2 M3 M4 M5 M6}} {
    lappend layers $layer
  }
}
set congestion {}
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  set row {}
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    array set usage {HORIZONTAL 0.0 VERTICAL 0.0}
    array set capacity {HORIZONTAL 0.0 VERTICAL 0.0}
    foreach layer $layers {
      set direction [$layer getDirection]
      set usage($direction) [expr {$usage($direction) + [$grid getUsage $layer $i $j]}]
      set capacity($direction) [expr {$capacity($direction) + [$grid getCapacity $layer $i $j]}]
    }
    set value 0.0
    foreach direction {HORIZONTAL VERTICAL} {
      if {$capacity($direction) > 0} {
        set value [expr {max($value, $usage($direction) / $capacity($direction))}]
      }
    }
    lappend row $value
  }
  lappend congestion $row
}

proc gcell_box {i j} {
  set x0 [expr {[lindex $::grid_x $i] / $::units}]
  set y0 [expr {[lindex $::grid_y $j] / $::units}]
  set x1 [expr {$i + 1 < [llength $::grid_x] ? [lindex $::grid_x [expr {$i + 1}]] / $::units : [$::die dx] / $::units}]
  set y1 [expr {$j + 1 < [llength $::grid_y] ? [lindex $::grid_y [expr {$j + 1}]] / $::units : [$::die dy] / $::units}]
  list $x0 $y0 $x1 $y1
}

proc region {label box} {
  lassign $box left bottom right top
  set values {}
  for {set i 0} {$i < [llength $::grid_x]} {incr i} {
    for {set j 0} {$j < [llength $::grid_y]} {incr j} {
      lassign [gcell_box $i $j] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        lappend values [lindex $::congestion $i $j]
      }
    }
  }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set over 0
  foreach value $sorted {
    if {$value >= 0.8} {
      incr over
    }
  }
  puts [format "%-14s (%.1f %.1f) to (%.1f %.1f) um: %d gcells, congestion mean %.0f%%, 90th percentile %.0f%%, max %.0f%%, %.1f%% of gcells at 80%% or more" \
    $label $left $bottom $right $top $count \
    [expr {100 * [tcl::mathop::+ {*}$sorted] / $count}] [expr {100 * [lindex $sorted [expr {int(0.9 * $count)}]]}] \
    [expr {100 * [lindex $sorted end]}] [expr {100.0 * $over / $count}]]
}

set lane_box [core_box $lane_cells]
lassign $file_box fl fb fr ft
lassign $lane_box ll lb lr lt
puts [format "%d register file cells, %d lane cells, %d lane cells in the file's box" \
  [llength $file_cells] [llength $lane_cells] [inside $file_box $lane_cells]]
region tile [list 0 0 [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]
region "register file" $file_box
region "lane core" $lane_box
if {max($fl, $ll) < min($fr, $lr) && max($fb, $lb) < min($ft, $lt)} {
  region overlap [list [expr {max($fl, $ll)}] [expr {max($fb, $lb)}] [expr {min($fr, $lr)}] [expr {min($ft, $lt)}]]
} else {
  puts "overlap: none"
}

# heat map in blocks of 4 x 4 gcells
for {set i 0} {$i < [llength $grid_x]} {incr i 4} {
  for {set j 0} {$j < [llength $grid_y]} {incr j 4} {
    set sum 0.0
    set count 0
    for {set a $i} {$a < min($i + 4, [llength $grid_x])} {incr a} {
      for {set b $j} {$b < min($j + 4, [llength $grid_y])} {incr b} {
        set sum [expr {$sum + [lindex $congestion $a $b]}]
        incr count
      }
    }
    lassign [gcell_box $i $j] x0 y0
    lassign [gcell_box [expr {min($i + 3, [llength $grid_x] - 1)}] [expr {min($j + 3, [llength $grid_y] - 1)}]] - - x1 y1
    puts $output [format "gcell %.3f %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1 [expr {$sum / $count}]]
  }
}
close $output
puts "shapes in $shapes"
