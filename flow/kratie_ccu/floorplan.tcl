source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl

read_verilog $out/synth.v
link_design $design
read_sdc $sdc_file

# scan flops
swap_scan_flops scan_en

# Macros by master, in the order of the first index in their names.
proc instances_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      regexp {\\?\[(\d+)\\?\]} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set tiles [instances_of ccu_tile]
set staging_banks [instances_of fakeram_256x128]
set hiz_banks [instances_of fakeram_256x64 *g_hiz*]
set queues [instances_of fakeram_256x64 *g_queue*]

proc size_um {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

# Outline fixed at RTL freeze. The tiles' columns must fill its width.
set instance_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  lassign [size_um $inst] width height
  set instance_area [expr {$instance_area + $width * $height}]
}
lassign [size_um [lindex $tiles 0]] tile_width tile_height

# A tile's M3 and M5 pins stay on the top's tracks when its origin lies
# on a 0.144 um grid, and 2.16 um is also a whole number of sites and rows.
set margin 2.16
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend columns [expr {$margin + [snap [expr {$column * ($tile_width + $channel)}] 0.144]}]
}
set row_width [expr {0.054 * ceil(([lindex $columns 3] + $tile_width - $margin) / 0.054)}]
if {abs($row_width - $core_width) > 0.001} {
  error [format "floorplan: a row of tiles is %.3f um wide, the frozen core %.3f um" $row_width $core_width]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set spine_bottom [expr {$margin + $tile_height}]
set spine_top [expr {$margin + $core_height - $tile_height}]
puts [format "floorplan: instances %.0f um2, core %.2f x %.2f um, utilization %.1f%%, spine %.2f um" \
  $instance_area $core_width $core_height [expr {100 * $instance_area / ($core_width * $core_height)}] \
  [expr {$spine_top - $spine_bottom}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.144] [snap $y 0.27]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Tiles: north row 0 to 3 as drawn, south row 4 to 7 mirrored about x,
# so that every tile has its pins on the spine.
foreach tile $tiles {
  regexp {\\?\[(\d+)\\?\]} [$tile getName] -> index
  set x [lindex $columns [expr {$index % 4}]]
  if {$index < 4} {
    place $tile $x $spine_top R0
  } else {
    place $tile $x $margin MX
  }
}
set centre_west [expr {[lindex $columns 1] + $tile_width}]
set centre_east [lindex $columns 2]
set centre [expr {($centre_west + $centre_east) / 2}]
set middle [expr {($spine_bottom + $spine_top) / 2}]

# SRAM pins are all on the west edge: the staging banks are flipped (MY)
# to face the crossbars, and the Hi-Z banks face them as drawn. Each bank
# keeps a gap on its pin side for its port flops and hold buffers.
set x [expr {$margin + $axi_width}]
foreach bank $staging_banks {
  lassign [size_um $bank] width height
  place $bank $x [expr {$middle - $height / 2}] MY
  set x [expr {$x + $width + $sram_pin_gap}]
}
set x [expr {$margin + $core_width - $apb_width}]
foreach bank [lreverse $hiz_banks] {
  lassign [size_um $bank] width height
  set x [expr {$x - $width}]
  place $bank $x [expr {$middle - $height / 2}] R0
  set x [expr {$x - $sram_pin_gap}]
}

# Survivor queues: at the north side of the crossbars, under the channel
# that takes the launcher wires north, facing each other.
lassign [size_um [lindex $queues 0]] width height
set y [expr {$spine_top - $sram_pin_gap - $height}]
place [lindex $queues 0] [expr {$centre - $sram_pin_gap / 2 - $width}] $y MY
place [lindex $queues 1] [expr {$centre + $sram_pin_gap / 2}] $y R0

# taps, with rows cut one halo around every macro
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# pins
set west_channel [list [expr {[lindex $columns 0] + $tile_width}] [lindex $columns 1]]
set east_channel [list [expr {[lindex $columns 2] + $tile_width}] [lindex $columns 3]]
# Each tile's scan pins go to the south channel on its own side of the
# centre, and the top's chains 32 to 35 to the east one.
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < 36} {incr chain} {
  set pair [list [bus_bit scan_in $chain] [bus_bit scan_out $chain]]
  if {$chain < 32 && ($chain / 4) % 4 < 2} {
    lappend west_scan {*}$pair
  } else {
    lappend east_scan {*}$pair
  }
}
set vertical {M3 M5 M7}
set horizontal {M4 M6}
place_edge_pins top [ports_matching {lch_*}] $vertical $centre_west $centre_east
place_edge_pins bottom [ports_matching {gfe_* clk rst_n scan_en dpu_*}] $vertical $centre_west $centre_east
place_edge_pins bottom $west_scan $vertical {*}$west_channel
place_edge_pins bottom $east_scan $vertical {*}$east_channel
place_edge_pins left [ports_matching {axi_ar* axi_r*}] $horizontal $spine_bottom $spine_top
place_edge_pins right [ports_matching {apb_* pclk presetn}] $horizontal $spine_bottom $spine_top

# Power grid: rails and M5/M6 straps over the spine, M5 onto the SRAMs'
# M4 pins, M7 down onto the tiles' M6 pins, and M8/M9 over the die, whose
# M9 straps are the top's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen puts V6 cuts 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# The same for V8, or the GDS check finds the cut array off its rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

define_pdn_grid -name tiles -macro -cells ccu_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_db $out/floorplan.odb
