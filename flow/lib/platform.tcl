# ASAP7 views, read where the flow installation keeps them

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Liberty files are unpacked once into build/flow_lib, since ABC reads no gzip.
set liberty_dir build/flow_lib

# LVT comes first, so flops, ties and clock buffers are LVT; SLVT is there for
# the critical paths only.
set threshold_tags {L SL}
set threshold_names {L LVT SL SLVT}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $threshold_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set sram_masters {fakeram_256x128 fakeram_256x64}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
  lappend sram_libs $platform_dir/lib/NLDM/$master.lib
}

# ABC maps to LVT alone: choosing freely it gave 34% SLVT cells on the tile,
# over the 32% allowed. SLVT comes in later, by the resizer's threshold
# swaps on the paths that need it.
set synth_threshold_tags {L}

# corner SS (slow), TT (typical) or FF (fast)
proc cell_libs {corner {tags ""}} {
  global liberty_dir threshold_tags threshold_names
  if {$tags eq ""} {
    set tags $threshold_tags
  }
  set files {}
  foreach tag $tags {
    set vt [dict get $threshold_names $tag]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
    }
    lappend files [glob $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  return $files
}

proc seq_lib {corner} {
  global liberty_dir
  return [glob $liberty_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib]
}

# The platform's own bars, plus DFFHQx4, which has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# Hold repair alone may use the kit's delay cells HB1xp67 to HB4xp67, which
# the platform bars with every other xp67 cell. One gives two to four times
# a BUFx2's delay, so a hold miss takes fewer cells: the top's clock-stage
# repair on run 30's tree took 809 cells with them and 2,280 without.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc allow_hold_cells {} {
  unset_dont_use [get_lib_cells [lmap cell $::hold_cells {string cat */ $cell}]]
}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx2_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L
set plain_flop_pattern {DFFHQNx[0-9]_ASAP7_75t_[LS]*}
