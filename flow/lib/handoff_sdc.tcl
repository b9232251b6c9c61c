source flow/lib/open.tcl

# Hand-off constraints of one mode. The port budgets name their reference
# registers when the SDC is read, so it is read on the extracted wires, as
# sign-off reads it, and written out resolved.
set ::clock_tree_built 1
read_db $out/final.odb
dict for {corner tag} $corners {
  read_spef -corner $corner $out/final.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
file mkdir $out/views
write_sdc $out/views/${design}_$::env(SIGNOFF_MODE).sdc
