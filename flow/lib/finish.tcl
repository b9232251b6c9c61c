source flow/lib/open.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
# A level with a last routed ECO (route_fix in its setup) finishes from it.
load_stage [expr {[info exists route_fix] ? "route_fix" : "route_clean"}]
set_propagated_clock [all_clocks]

# Decaps first, widest first, then filler, in each threshold. With one-site
# filler alone the top held nine million instances, more than sign-off could
# read in the machine's memory.
set fill_cells {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fill_cells ${name}_ASAP7_75t_L ${name}_ASAP7_75t_SL
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v
write_sdc -no_timestamp $out/final.sdc

# extraction: ASAP7 has one set of rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out/final.spef
}
# The port budgets name their reference registers when the SDC is read, so
# it is read again on the extracted wires, as sign-off reads it. Read on
# estimates only, run 32's top reported its port paths' hold at -20.8 and
# -18.3 ps where sign-off measured them met.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_stage final
