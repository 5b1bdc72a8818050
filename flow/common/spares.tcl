# SPARE CELLS
# Clusters of unused cells on a grid over a box of the core, for metal-only changes. Each cell goes to
# the free sites nearest its cluster's centre, found by query in the legal placement. Cluster c holds
# spare_<c>_<n>, and its inputs are tied low by spare_tie_<c>_<k> on net spare_tie_net_<c>_<k> (a net must not share a
# cell's name, or the written netlist can't be read back), each driving at most
# spare_tie_fanout pins. Outputs stay open. The gates and ties are held from repair and resizing; the
# flops are left free, because the tree builder stops on a held flop, and they are on no clock net.

proc spare_row_spans {block} {
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spans [list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
  return [lsort -integer -index 1 $spans]
}

# Taken intervals of each row, from every placed cell, macro halo and placement blockage
proc spare_taken {block spans} {
  array set taken {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo != "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]; set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]; set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set base [lindex $spans 0 1]
  set height [expr {[lindex $spans 0 2] - $base}]
  set index 0
  foreach span $spans {
    lappend level([expr {([lindex $span 1] - $base) / $height}]) $index
    incr index
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $base) / $height)}]
    set last [expr {($y1 - $base - 1) / $height}]
    for {set step $first} {$step <= $last} {incr step} {
      if {![info exists level($step)]} { continue }
      foreach index $level($step) {
        lassign [lindex $spans $index] row low high
        if {$low < $y1 && $high > $y0} { lappend taken($index) [list $x0 $x1] }
      }
    }
  }
  set result {}
  for {set index 0} {$index < [llength $spans]} {incr index} {
    lappend result [expr {[info exists taken($index)] ? [lsort -integer -index 0 $taken($index)] : {}}]
  }
  return $result
}

# The site-aligned x nearest to x_target where width fits in a row, or "" if none within reach
proc spare_fit {row intervals x_target width reach} {
  set origin [lindex [$row getOrigin] 0]
  set step [$row getSpacing]
  set row_end [expr {$origin + [$row getSiteCount] * $step}]
  set best ""
  set free_start $origin
  foreach interval [concat $intervals [list [list $row_end $row_end]]] {
    lassign $interval x0 x1
    set free_end [expr {min($x0, $row_end)}]
    if {$free_end - $free_start >= $width} {
      set low [expr {$origin + int(ceil(double($free_start - $origin) / $step)) * $step}]
      set high [expr {$origin + int(floor(double($free_end - $width - $origin) / $step)) * $step}]
      if {$low <= $high} {
        set x [expr {$origin + int(round(double($x_target - $width / 2 - $origin) / $step)) * $step}]
        set x [expr {max($low, min($high, $x))}]
        if {abs($x + $width / 2 - $x_target) <= $reach && ($best == "" || abs($x + $width / 2 - $x_target) < abs($best + $width / 2 - $x_target))} {
          set best $x
        }
      }
    }
    set free_start [expr {max($free_start, $x1)}]
  }
  return $best
}

proc spare_place {block spans taken_name inst x_target y_target reach} {
  upvar $taken_name taken
  set width [[$inst getMaster] getWidth]
  set order {}
  set index 0
  foreach span $spans {
    lassign $span row low high
    lappend order [list [expr {abs(($low + $high) / 2 - $y_target)}] $index]
    incr index
  }
  set best ""
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry dy index
    if {$dy > $reach || ($best != "" && $dy >= [lindex $best 0])} { break }
    set x [spare_fit [lindex $spans $index 0] [lindex $taken $index] $x_target $width $reach]
    if {$x != ""} {
      set cost [expr {$dy + abs($x + $width / 2 - $x_target)}]
      if {$best == "" || $cost < [lindex $best 0]} { set best [list $cost $index $x] }
    }
  }
  if {$best == ""} { error "no free site for [$inst getName] near ($x_target, $y_target)" }
  lassign $best cost index x
  set row [lindex $spans $index 0]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
  set intervals [lindex $taken $index]
  lappend intervals [list $x [expr {$x + $width}]]
  lset taken $index [lsort -integer -index 0 $intervals]
}

proc insert_spares {box columns rows mix tie_master tie_fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set pitch_x [expr {($x1 - $x0) / $columns}]
  set pitch_y [expr {($y1 - $y0) / $rows}]
  set reach [expr {max($pitch_x, $pitch_y)}]
  set spans [spare_row_spans $block]
  set taken [spare_taken $block $spans]
  set tie [$db findMaster $tie_master]
  set cluster 0
  set total 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set cx [expr {$x0 + $pitch_x * $column + $pitch_x / 2}]
      set cy [expr {$y0 + $pitch_y * $row + $pitch_y / 2}]
      set inputs {}
      set held {}
      set number 0
      foreach {master_name count} $mix {
        set master [$db findMaster $master_name]
        if {$master == "NULL"} { error "no spare cell master $master_name" }
        for {set copy 0} {$copy < $count} {incr copy} {
          set inst [odb::dbInst_create $block $master "spare_${cluster}_$number"]
          spare_place $block $spans taken $inst $cx $cy $reach
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
            if {[$mterm getIoType] == "INPUT"} { lappend inputs $iterm }
          }
          if {![string match DFF* $master_name]} { lappend held $inst }
          incr number
        }
      }
      set ties [expr {int(ceil(double([llength $inputs]) / $tie_fanout))}]
      for {set k 0} {$k < $ties} {incr k} {
        set inst [odb::dbInst_create $block $tie "spare_tie_${cluster}_$k"]
        spare_place $block $spans taken $inst $cx $cy $reach
        set net [odb::dbNet_create $block "spare_tie_net_${cluster}_$k"]
        [lindex [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getIoType] == "OUTPUT" ? $iterm : [continue]}}] 0] connect $net
        foreach iterm [lrange $inputs [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] { $iterm connect $net }
        lappend held $inst
        $net setDoNotTouch 1
      }
      foreach inst $held { $inst setDoNotTouch 1 }
      puts [format "SPARES cluster %d at (%.2f, %.2f) um: %d cells, %d inputs on %d ties" $cluster \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $number [llength $inputs] $ties]
      incr total $number
      incr cluster
    }
  }
  global_connect
  puts [format "SPARES %d cells in %d clusters, pitch %.3f x %.3f um" $total $cluster \
    [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}]]
}
