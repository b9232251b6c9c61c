set design ccu_tile
set sdc_file constraints/ccu_tile/ccu_tile.sdc
set clock_period 1250

# synthesis
set black_boxes {}
set flattened_modules {ccu_clock_gate ccu_sync}

# views of the level's macros
set macro_lefs {}
set macro_libs {}

# Floorplan. The core is the outline frozen at RTL freeze, which the
# synthesized area filled to 52%.
set utilization 0.52
set core_width 121.176
set core_height 133.110
set core_margin 2.0
set min_routing_layer M2
set max_routing_layer M6

# Spine edge, west to east. The node and Hi-Z groups sit near the middle,
# where the top's crossbars meet the tile's request and response flops.
set pin_groups {
  {cfg_* tile_id*}
  {ctx_*}
  {nrq_* nrs_*}
  {clk rst_n scan_*}
  {hrq_* hrs_*}
  {srv_*}
  {sts_*}
}
set pin_layers {M3 M5}

# scan
set scan_chains {clk {0 1 2 3}}
set sync_first_stage_pattern {*.meta*}

# placement
set place_density 0.62
# Every output drives up to the top's longest boundary net (the
# constraints' output load), so each gets a BUFx4f at its pin.
set output_buffer BUFx4f_ASAP7_75t_L
set place_routability 1
