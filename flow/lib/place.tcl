source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

# A session of its own: odb edits after timing-driven placement, in the
# same session, crashed the repair that followed.
load_stage global_place
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# scan chains
foreach {clock chains} $scan_chains {
  stitch_scan_chains $clock $chains
}

# Output buffers at the pins
# A level that names an output_buffer drives each output from that cell
# placed beside the pin, so that the parent's wire hangs on a known, strong
# driver and the level's own wire lies ahead of it. Global placement had
# left port buffers up to 68 um inside the tile, and that wire, which the
# tile's view does not model, put a parent load 8 ps over the slew limit.
if {[info exists output_buffer]} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $output_buffer]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set drivers [lmap iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set iterm
    }]
    set inst [[lindex $drivers 0] getInst]
    set cell [[$inst getMaster] getName]
    if {[string match TIE* $cell]} {
      continue
    }
    if {[llength $drivers] != 1 || ![string match BUF* $cell] || [llength [[[$inst findITerm A] getNet] getITerms]] < 2} {
      error "place: output [$bterm getName] has no port buffer of its own"
    }
    $inst swapMaster $master
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "place: $moved output buffers of $output_buffer beside their pins"
}

# repair
estimate_parasitics -placement
repair_design {*}[repair_slew_args]
repair_timing -setup -skip_last_gasp -max_passes 4 -repair_tns 20

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $out/place.odb
write_def $out/place.def
report_stage place
