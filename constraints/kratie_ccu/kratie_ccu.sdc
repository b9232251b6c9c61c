# kratie_ccu constraints (ps, fF); SIGNOFF_MODE is func or shift

# The flow runs without SIGNOFF_MODE: functional periods with scan_en left
# free, so that shift paths get hold repair along with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set clk_period [expr {$mode eq "shift" ? 10000 : 1250}]
set pclk_period 10000

# clk
create_clock -name clk -period $clk_period [get_ports clk]

# pclk
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
  # Its paths into pclk flops take the shift period as their bound too,
  # in place of the one-period bound of the clock crossings below.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
}

# clk and pclk crossings
# Every path between the two clocks goes through the APB request and
# acknowledge handshake or a reset synchronizer: data is held until the
# other side has seen a two-flop synchronized strobe. We bound each path to
# one clk period, without clock latency, so the held word always settles
# before the strobe that qualifies it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold between the two clocks has no meaning: their phase is free, and the
# receiving flop samples the held word only two cycles after its strobe.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry 10% on their own.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# port drivers and loads
# The timing views are written with no driving cell, since
# write_timing_model would add the clock driver's delay into every arc.
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
# The views limit every output pin to this load.
set ::output_load 10
set_load $::output_load [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

proc port_budget {clock_words period share patterns} {
  set ports [get_ports $patterns]
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  set delay [expr {$share * $period}]
  if {[llength $inputs]} {
    set_input_delay {*}$clock_words -max $delay $inputs
    set_input_delay {*}$clock_words -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock_words -max $delay $outputs
    set_output_delay {*}$clock_words -min 0 $outputs
  }
}

# Chain 35 holds the pclk flops, so its two ports belong to pclk.
set pclk_scan {scan_in[35] scan_out[35]}
set core_scan {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# presetn is asynchronous and has a synchronizer in each domain. We time it
# against clk: its clk synchronizer then has the 50% budget, and its pclk
# one the one-period bound of the crossing, where a pclk-timed presetn
# would start 5 ns late into the clk side.
if {$mode eq "shift"} {
  port_budget $core $clk_period 0.40 {gfe_* dpu_* axi_* lch_* rst_n presetn scan_en}
  port_budget $core $clk_period 0.40 $core_scan
  port_budget $apb $pclk_period 0.40 {apb_*}
  port_budget $apb $pclk_period 0.40 $pclk_scan
} else {
  port_budget $core $clk_period 0.65 {lch_*}
  port_budget $core $clk_period 0.40 {gfe_* dpu_*}
  port_budget $core $clk_period 0.50 {axi_*}
  port_budget $core $clk_period 0.50 {rst_n presetn scan_en}
  port_budget $core $clk_period 0.50 $core_scan
  port_budget $apb $pclk_period 0.50 {apb_*}
  port_budget $apb $pclk_period 0.50 $pclk_scan
}

# scan data
# In func, scan_en is held at 0, so no flop captures SI and no scan_out
# toggles from a capture: scan data paths are false there (the testbench
# asserts that scan_en stays 0 in every functional run). The flow gives
# them the shift period, as it does scan_en.
if {$mode eq "func"} {
  set_false_path -from [get_ports {scan_in*}]
  set_false_path -to [get_ports {scan_out*}]
} elseif {$mode eq "flow"} {
  set_multicycle_path 8 -setup -from [get_ports {scan_in*}]
  set_multicycle_path 7 -hold -from [get_ports {scan_in*}]
  set_multicycle_path 8 -setup -to [get_ports {scan_out*}]
  set_multicycle_path 7 -hold -to [get_ports {scan_out*}]
}

# presetn into its pclk synchronizer
# presetn is timed against clk, and -ignore_clock_latency leaves the clk
# reference latency of its input delay in the path. Half a pclk period, the
# APB ports' own budget, bounds it in place of the one clk period above.
if {$mode ne "shift"} {
  set_max_delay [expr {$pclk_period / 2}] -ignore_clock_latency -from [get_ports presetn] -to [get_clocks pclk]
}
