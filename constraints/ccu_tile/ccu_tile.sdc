# ccu_tile constraints (ps, fF); SIGNOFF_MODE is func or shift

# The flow runs without SIGNOFF_MODE: functional periods with scan_en left
# free, so that shift paths get hold repair along with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [expr {$mode eq "shift" ? 10000 : 1250}]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 37 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable, held in each sign-off mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Flow only: scan_en is 0 in functional operation and switches only
  # between shift and capture, which run at the 10 ns shift period, so its
  # own paths get 8 clk cycles. Paths through SI keep the clk period.
  set_multicycle_path 8 -setup -from [get_ports scan_en]
  set_multicycle_path 7 -hold -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
# The abstract's timing views are written with no driving cell, since
# write_timing_model would add the clock driver's delay into every arc.
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
# Each output is loaded with the top's longest boundary net, 118 um and
# 29.5 fF of wire at the slow corner in run 22, rounded up. The views limit
# every output pin to the same load, so the top buffers a longer net.
set ::output_load 32
set_load $::output_load [all_outputs]

# port budgets
# Every tile port is registered inside the tile, and the top places an
# ingress or egress flop beside the tile's pins. The top's side of each
# boundary path also carries the spine wiring of its broadcast and return
# buses, so it gets 60% of the cycle. That leaves the tile 1250 - 750 - 37 =
# 463 ps from pin to flop, three times the flop, buffer and 30 um of wire
# that the path needs at the slow corner.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside [expr {$mode eq "shift" ? 0.40 * $period : 0.60 * $period}]

set_input_delay {*}$core -max $outside [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $outside [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
