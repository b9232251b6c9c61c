source flow/lib/open.tcl

# Views of a routed level with its extracted wires. The SDC leaves out the
# driving cell here, which write_timing_model would add to every arc.
set abstract_views 1
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
read_spef $out/final.spef
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNER)
file mkdir $out/views
set view $out/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# Input pin slew limit
# write_timing_model gives the pins no limit, which leaves the parent's
# nets into the block unchecked by repair and sign-off. Every input pin
# gets the kit cells' own 320 ps. Flat timing checks the tiles' loads
# behind the pins.
set channel [open $view]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} $text]} {
  error "abstract: $view is not in ps and fF"
}
set limited [regsub -all {\n( *)direction : input;\n} $text "\n\\1direction : input;\n\\1max_transition : 320;\n" text]
if {$limited == 0} {
  error "abstract: no input pin in $view"
}

# Output pin load limit
# Nor does it limit the outputs' load. Each output pin gets the load that
# the level's constraints time it with, so the parent buffers a longer net.
if {![info exists ::output_load]} {
  error "abstract: the constraints set no ::output_load"
}
set limited [regsub -all {\n( *)direction : output;\n} $text "\n\\1direction : output;\n\\1max_capacitance : $::output_load;\n" text]
if {$limited == 0} {
  error "abstract: no output pin in $view"
}
puts "abstract: max_capacitance $::output_load fF on $limited output pin and bus groups of $view"
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "abstract: max_transition 320 ps on $limited input pin and bus groups of $view"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
  write_verilog $out/views/$design.v
}
