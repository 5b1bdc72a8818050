# PIN TRACKS
# Every pin goes on its own routing track of the layer that crosses the edge.
# The nearest free track to the wanted position is taken, so buses that meet
# in the middle of an edge never share a track.
set used_tracks [dict create]

proc edge_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] == "VERTICAL"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc take_track {layer_name wanted} {
  set tracks [edge_tracks $layer_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set target [expr {round($wanted * $dbu)}]
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $target} { set low [expr {$middle + 1}] } else { set high $middle }
  }
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach index [list [expr {$low + $step}] [expr {$low - $step}]] {
      if {$index < 0 || $index >= [llength $tracks]} { continue }
      if {[dict exists $::used_tracks $layer_name,$index]} { continue }
      dict set ::used_tracks $layer_name,$index 1
      return [expr {double([lindex $tracks $index]) / $dbu}]
    }
  }
  error "no free $layer_name track near $wanted"
}

# Edge is south, north, west or east. Position runs along the edge in microns.
proc place_edge_pin {name layer_name edge position depth} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x0 [expr {double([$die xMin]) / $dbu}]
  set y0 [expr {double([$die yMin]) / $dbu}]
  set x1 [expr {double([$die xMax]) / $dbu}]
  set y1 [expr {double([$die yMax]) / $dbu}]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $dbu}]
  set track [take_track $layer_name $position]
  switch $edge {
    south { set location [list $track [expr {$y0 + $depth / 2}]]; set size [list $width $depth] }
    north { set location [list $track [expr {$y1 - $depth / 2}]]; set size [list $width $depth] }
    west  { set location [list [expr {$x0 + $depth / 2}] $track]; set size [list $depth $width] }
    east  { set location [list [expr {$x1 - $depth / 2}] $track]; set size [list $depth $width] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  return $track
}

# Ports of a bus in index order, as get_ports gives them in no set order
proc bus_ports {bus width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$bus\[$bit\]" }
  return $names
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  return [lsort -dictionary $names]
}

# MACRO PIN TRACKS
# A macro's pins must sit on the routing tracks of their layer, or the
# router finds no way into them. Returns the nearest position at or below
# the wanted one (in microns), or at or above it with the side "up", that
# puts the master's signal pins on tracks, along the axis that crosses the
# pins' layer.
proc track_aligned {master wanted {side down}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer == "NULL" || [$layer getType] != "ROUTING"} { continue }
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] == "HORIZONTAL"} {
          set tracks [$grid getGridY]
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          set tracks [$grid getGridX]
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        set origin [lindex $tracks 0]
        set target [expr {round($wanted * $dbu)}]
        set offset [expr {($target + $centre - $origin) % $pitch}]
        if {$side == "up" && $offset != 0} { set offset [expr {$offset - $pitch}] }
        return [list [$layer getDirection] [expr {double($target - $offset) / $dbu}]]
      }
    }
  }
  error "[$master getName] has no signal pin on a routing layer"
}
