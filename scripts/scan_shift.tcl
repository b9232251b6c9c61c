# Scan chains of a netlist, traced for the shift simulation (run by scan_shift.sh)

source flow/lib/platform.tcl
suppress_message ORD 2011

set design $::env(SCAN_DESIGN)
set table_file $::env(SCAN_TABLE)
set max_flops 2000
set first_stage_pattern {*meta*}

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $design
set block [ord::get_db_block]

# walk every chain
source flow/lib/scan_trace.tcl
set scan [trace_scan_chains $block [dict create max_flops $max_flops first_stage_pattern $first_stage_pattern]]
set faults [dict get $scan faults]
set scan_flops [dict get $scan scan_flops]
set rows {}
foreach trace [dict get $scan traces] {
  lappend rows [list [dict get $trace chain] [dict get $trace length] [dict get $trace inversion] [dict get $trace last]]
}

set table [open $table_file w]
foreach row $rows {
  puts $table [join [lrange $row 0 2]]
}
close $table

foreach row $rows {
  lassign $row chain length inversion last
  puts [format "chain %2d: %4d flops, %s, last %s" $chain $length \
    [expr {$inversion ? "inverting" : "non-inverting"}] $last]
}
foreach fault $faults {
  puts "fault: $fault"
}
puts "traced [llength $rows] chains, $scan_flops scan flops, [llength $faults] faults"
if {[llength $faults]} {
  exit 1
}
