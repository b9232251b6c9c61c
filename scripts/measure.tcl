# Procs shared by the scripts that measure a level

# Estimates as the flow makes them after the clock tree (placement) or in
# the global route stage (global_route), whose route is made again here
# with that stage's settings
proc estimate_wires {source} {
  global min_routing_layer max_routing_layer
  set_parasitic_estimates
  switch $source {
    placement {
      estimate_parasitics -placement
      return "placement estimates"
    }
    global_route {
      set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
      set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
      global_route -congestion_iterations 50
      estimate_parasitics -global_routing
      return "global route estimates"
    }
  }
  error "no wire estimate from $source"
}

# Loaded drivers without parasitics, and the count of drivers with some
# loads missing. Tie cells and dummy loads drive nothing and are left out.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  set failed [catch {report_parasitic_annotation -report_unannotated} message]
  set annotation [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
  }

  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      continue
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    if {[$edges has_next]} {
      lappend loaded $name
    }
    $edges finish
  }
  return [list $loaded $partial]
}

# What a hold buffer mends: the pins at the end of its chain of hold
# buffers, and a port where its net leaves the level.
proc ends {inst} {
  global ends_of hold_names
  set name [$inst getName]
  if {[dict exists $ends_of $name]} {
    return [dict get $ends_of $name]
  }
  set keys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[dict exists $hold_names [[$load getInst] getName]]} {
        lappend keys {*}[ends [$load getInst]]
      } else {
        lappend keys $load
      }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend keys "port [$bterm getName]"
    }
  }
  set keys [lsort -unique $keys]
  dict set ends_of $name $keys
  return $keys
}
