source flow/lib/open.tcl

load_stage place
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# The tree builder puts SRAMs and tiles on one macro tree, which can clock
# the SRAMs well ahead of the top's flops. We take their clock pins off clk
# for the build and hang them on the register tree after it.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -apply_ndr none

# Each SRAM joins the leaf buffer nearest to its clock pin.
foreach {pin net} $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match *clkbuf* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set leaf_net $net
  if {$best ne ""} {
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_net [$iterm getNet]
      }
    }
  }
  $pin connect $leaf_net
}
repair_clock_nets

detailed_placement
check_placement -verbose
write_db $out/clock.odb
