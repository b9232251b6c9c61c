# Instance area over core area, with standard cells counted without taps,
# fill or decap, and macros and hardened tiles at their LEF size.
proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {[string match {DECAP*} [$master getName]] || [string match {FILLER*} [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}

proc report_stage {stage} {
  global out
  set file $out/${stage}_report.txt
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  set channel [open $file w]
  puts $channel [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}] \
    [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]]
  puts $channel [format "utilization %.1f%%" [expr {100 * [utilization]}]]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
      continue
    }
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  puts $channel [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $channel [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $channel

  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 >> $file
  report_clock_min_period >> $file
  puts [exec head -6 $file]
}
