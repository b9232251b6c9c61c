yosys -import

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

set out build/$design
file mkdir $out

# cell views
set synth_libs [cell_libs SS $synth_threshold_tags]
foreach lib [concat $synth_libs $sram_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read and elaborate
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# coarse, one module at a time
synth -top $design -run :fine
# read_slang names each instance's module NAME$PATH, so we match on NAME.
foreach module [tee -q -s result.string select -list-mod =A:src] {
  set base [lindex [split $module \$] 0]
  if {$module ne $design && $base ni $flattened_modules && $base ni $black_boxes} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
synth -top $design -flatten -run coarse:fine

# No full-adder map and no generic ABC pass: the Liberty mapping below,
# for delay at the clock period, sets the structure of the arithmetic.
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc -extra-map $kogge_stone
chformal -remove
delete t:\$print
opt -purge

# flop names
splitnets
yosys rename -wire t:*DFF*

# flops and logic
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [seq_lib SS] {*}$dont_use_args
opt

setundef -zero

set constraint_file $out/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $port_buffer"
puts $channel "set_load 3.898"
close $channel

set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args \
  {*}$dont_use_args -constr $constraint_file -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Hardened blocks are instantiated bare, since OpenROAD's Verilog reader
# takes no parameters; the block's own netlist holds their values.
foreach module $black_boxes {
  set text [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

# reports
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

# One flat netlist; cell names keep their module path as a prefix.
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
insbuf -buf $port_buffer A Y

# Registers are named NAME_reg[BIT], not NAME[BIT]$_SDFF_PN0_, so that the
# crossing and scan lists can name them.
yosys cd $design
foreach cell [tee -q -s result.string select -list t:DFF*] {
  set name [string range $cell [string length $design/] end]
  if {[regexp {^(.*?)(\[\d+\])?\$_[A-Z0-9_]+_$} $name -> base bit]} {
    yosys rename $name ${base}_reg$bit
  }
}
yosys cd
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
