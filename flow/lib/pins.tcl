# Pins on one die edge, spread evenly from start_um to end_um along it and
# dealt round-robin over the given layers, each on a track of its layer.
proc place_edge_pins {edge names layers start_um end_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set die_width [expr {double([$die xMax]) / $units}]
  set die_height [expr {double([$die yMax]) / $units}]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($end_um - $start_um) / $count}]
  set depth 0.4

  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set layer_object [$tech findLayer $layer]
    set width [expr {double([$layer_object getWidth]) / $units}]
    set grid [$block findTrackGrid $layer_object]
    set along [expr {$start_um + ($index + 0.5) * $step}]
    if {$edge in {bottom top}} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set along [snap_to_track $tracks [expr {round($along * $units)}]]
    set along [expr {double($along) / $units}]
    switch $edge {
      bottom { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
      top { set location [list $along [expr {$die_height - $depth / 2}]]; set size [list $width $depth] }
      left { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
      right { set location [list [expr {$die_width - $depth / 2}] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

proc snap_to_track {tracks position} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $position) < abs($best - $position)} {
      set best $track
    }
    if {$track > $position} {
      break
    }
  }
  return $best
}

# Port bits in the order that the patterns give, each bus from bit 0 up.
proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names && [$bterm getSigType] ni {POWER GROUND}} {
        set bit -1
        regexp {\\?\[(\d+)\\?\]$} $name -> bit
        lappend found [list [regsub {\\?\[\d+\\?\]$} $name {}] $bit $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}
