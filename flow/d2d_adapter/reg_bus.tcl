# REGISTER BUS BY PLAN
# Each slice's bus register (u_slice<m>/u_reg_bus) stands in one fence next to
# the AHB slave at the west end of the spine, and its register stage
# (u_slice<m>/u_reg_stage) in its own fence under the partition's reg_* pins.
# Every net of the bus between the two fences gets repeaters at stations whose
# places follow from the floorplan alone: a launch station beside the fence of
# the driving end, then two stations in each spine segment that the bus
# crosses, at fixed distances east of each queue SRAM. The repeaters are
# placed on free sites found by query before any cell is placed, fixed, and
# held from repair with their nets, so the path is the same whatever the
# placement around it. The net from the driving register to the launch
# station is left to repair, which may size its driver.
#
# Sourced by place.tcl after the register-stage fences, before the first
# placement; needs common/spares.tcl for the site search.

proc reg_bus_um {value} { return [expr {double($value) / $::dbu}] }
proc reg_bus_dbu {value} { return [expr {round($value * $::dbu)}] }

# The cells of one slice's bus register and register stage: those named in
# their hierarchies, and the unnamed cells that synthesis put around them. An
# unnamed cell whose every signal input comes from one group belongs to it
# (the inverter behind a flop's inverted output belongs to the driving end);
# then one whose every signal load lies in one group (an enable mux, a reset
# gate or a clock gate ahead of its flops). Returns the two lists of names.
proc reg_bus_signal_iterms {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} { continue }
    if {$direction == "in" && [$iterm isInputSignal]} { lappend result $iterm }
    if {$direction == "out" && [$iterm isOutputSignal]} { lappend result $iterm }
  }
  return $result
}

proc reg_bus_groups {block bus_pattern stage_pattern} {
  array set owner {}
  foreach inst [$block getInsts] {
    if {[regexp $bus_pattern [$inst getName]]} { set owner([$inst getName]) bus }
    if {[regexp $stage_pattern [$inst getName]]} { set owner([$inst getName]) stage }
  }
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists owner($name)] || [string match u_* $name] || [$inst isFixed]} { continue }
    if {![llength [reg_bus_signal_iterms $inst out]] || ![llength [reg_bus_signal_iterms $inst in]]} { continue }
    lappend free $inst
  }
  foreach rule {drivers loads} {
    for {set pass 0} {$pass < 3} {incr pass} {
      set added 0
      foreach inst $free {
        set name [$inst getName]
        if {[info exists owner($name)]} { continue }
        set groups {}
        if {$rule == "drivers"} {
          foreach input [reg_bus_signal_iterms $inst in] {
            set driver ""
            foreach iterm [[$input getNet] getITerms] {
              if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
            }
            lappend groups [expr {$driver != "" && [info exists owner($driver)] ? $owner($driver) : "none"}]
          }
        } else {
          foreach output [reg_bus_signal_iterms $inst out] {
            if {[llength [[$output getNet] getBTerms]]} { lappend groups none }
            foreach iterm [[$output getNet] getITerms] {
              if {$iterm == $output || ![$iterm isInputSignal]} { continue }
              set load [[$iterm getInst] getName]
              lappend groups [expr {[info exists owner($load)] ? $owner($load) : "none"}]
            }
          }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && $groups != "none"} {
          set owner($name) $groups
          incr added
        }
      }
      if {!$added} { break }
    }
  }
  set bus {}
  set stage {}
  foreach name [lsort [array names owner]] { lappend $owner($name) $name }
  if {![llength $bus] || ![llength $stage]} { error "no cells match $bus_pattern or $stage_pattern" }
  return [list $bus $stage]
}

# Nets driven from one group with loads in the other, each as the net and its
# loads in the other group. A load outside both groups stops the flow, since
# the plan has no place for it; a load in the driving group stays on the net
# at the driving end.
proc reg_bus_crossings {block from to} {
  array set source {}
  array set sink {}
  foreach name $from { set source($name) 1 }
  foreach name $to { set sink($name) 1 }
  set result {}
  foreach name $from {
    set inst [$block findInst $name]
    foreach output [reg_bus_signal_iterms $inst out] {
      set net [$output getNet]
      set loads {}
      set outside 0
      foreach iterm [$net getITerms] {
        if {$iterm == $output || ![$iterm isInputSignal]} { continue }
        set load [[$iterm getInst] getName]
        if {[info exists sink($load)]} { lappend loads $iterm } elseif {![info exists source($load)]} { incr outside }
      }
      if {[llength $loads] && ($outside || [llength [$net getBTerms]])} {
        error "[$net getName] leaves [$inst getName] for the other end and elsewhere"
      }
      if {[llength $loads]} { lappend result [list [$net getName] $net $loads] }
    }
  }
  return [lmap item [lsort -dictionary -index 0 $result] {lrange $item 1 2}]
}

# The net from the bus register's clock request (u_reg_bus/clock_request,
# directly or through a cell of the group) to its loads in the slice, which
# lie outside both groups: the one other wire that crosses from the fence
# to the slice. Returned like a crossing, with all its loads.
proc reg_bus_clock_request {block bus stage module} {
  array set inside {}
  foreach name [concat $bus $stage] { set inside($name) 1 }
  set pattern "^u_slice${module}\[./\]u_reg_bus\[./\]clock_request"
  set result {}
  foreach name $bus {
    set inst [$block findInst $name]
    set origin [regexp $pattern $name]
    if {!$origin && ![string match u_* $name]} {
      foreach input [reg_bus_signal_iterms $inst in] {
        foreach iterm [[$input getNet] getITerms] {
          if {[$iterm isOutputSignal] && [regexp $pattern [[$iterm getInst] getName]]} { set origin 1 }
        }
      }
    }
    if {!$origin} { continue }
    foreach output [reg_bus_signal_iterms $inst out] {
      set loads {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && ![info exists inside([[$iterm getInst] getName])]} { lappend loads $iterm }
      }
      if {[llength $loads]} { lappend result [list [$output getNet] $loads] }
    }
  }
  if {[llength $result] != 1} { error "u_slice$module: [llength $result] clock-request nets leave the bus register, the plan has one" }
  return $result
}

set dbu [$block getDefUnits]
set repeater_master [[ord::get_db] findMaster $reg_bus_repeater]
if {$repeater_master == "NULL"} { error "no master $reg_bus_repeater" }
set repeater_width [$repeater_master getWidth]

# STAGE BOXES AND SRAM EDGES, from the floorplan
set stage_box {}
foreach region [$block getRegions] {
  if {[regexp {^reg_stage_(\d+)$} [$region getName] -> module]} {
    set box [lindex [$region getBoundaries] 0]
    dict set stage_box $module [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $stage_box] != 4} { error "expected four register-stage fences, found [dict size $stage_box]" }
set sram_east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_master} { continue }
  lappend sram_east [expr {[[$inst getBBox] xMax] + [[$inst getHalo] xMax]}]
}
set sram_east [lsort -integer $sram_east]
if {[llength $sram_east] != 4} { error "expected four queue SRAMs, found [llength $sram_east]" }

# BUS REGISTER FENCE
lassign [lmap value $reg_bus_fence {reg_bus_dbu $value}] fence_x0 fence_y0 fence_x1 fence_y1
set region [odb::dbRegion_create $block reg_bus]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $fence_x0 $fence_y0 $fence_x1 $fence_y1
set fence_group [odb::dbGroup_create $region reg_bus]

# SITE SEARCH
# Free sites nearest each target in the floorplan, where only the tap cells,
# the macros with their halos and the blockages stand.
set spans [spare_row_spans $block]
set taken [spare_taken $block $spans]
proc reg_bus_row_index {x y} {
  set index 0
  foreach span $::spans {
    lassign $span row low high left right
    if {$low <= $y && $y < $high && $left <= $x && $x < $right} { return $index }
    incr index
  }
  return -1
}
# Places inst at the free site nearest x in the row at y, or in the rows next to it
proc reg_bus_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [expr {[lindex $::spans 0 2] - [lindex $::spans 0 1]}]
  foreach step {0 1 -1 2 -2 3 -3} {
    set index [reg_bus_row_index $x [expr {$y + $step * $height}]]
    if {$index < 0} { continue }
    lassign [lindex $::spans $index] row
    set site [spare_fit $row [lindex $::taken $index] $x $width [reg_bus_dbu 4.0]]
    if {$site == ""} { continue }
    $inst setOrient [$row getOrient]
    $inst setLocation $site [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset ::taken $index [lsort -integer -index 0 [concat [lindex $::taken $index] [list [list $site [expr {$site + $width}]]]]]
    return
  }
  error "no free site for [$inst getName] near [reg_bus_um $x] [reg_bus_um $y] um"
}

# A station of count repeaters, columns wide, from x0 eastward and from y0 upward
proc reg_bus_station_sites {x0 y0 count} {
  set sites {}
  set height [expr {[lindex $::spans 0 2] - [lindex $::spans 0 1]}]
  set pitch [reg_bus_dbu $::reg_bus_column_pitch]
  for {set index 0} {$index < $count} {incr index} {
    lappend sites [list [expr {$x0 + ($index % $::reg_bus_columns) * $pitch}] [expr {$y0 + ($index / $::reg_bus_columns) * $height + $height / 2}]]
  }
  return $sites
}
proc reg_bus_station_width {} {
  return [expr {($::reg_bus_columns - 1) * [reg_bus_dbu $::reg_bus_column_pitch] + $::repeater_width}]
}

# Inserts repeaters on net at the given sites, in order from the driver, and
# moves the far end's loads to the last
proc reg_bus_repeat {net loads sites prefix} {
  set block [ord::get_db_block]
  foreach iterm $loads { $iterm disconnect }
  set current $net
  set index 0
  set placed {}
  foreach site $sites {
    set name ${prefix}_$index
    set inst [odb::dbInst_create $block $::repeater_master $name]
    reg_bus_place $inst {*}$site
    set out [odb::dbNet_create $block ${name}_net]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $current }
      if {[$iterm isOutputSignal]} { $iterm connect $out }
    }
    lappend placed $inst
    set current $out
    incr index
  }
  foreach iterm $loads { $iterm connect $current }
  return [list $placed $current]
}

set plan [open $out_dir/reports/reg_bus_plan.txt w]
puts $plan "# Register bus by plan (flow/d2d_adapter/reg_bus.tcl): slice direction bit net stations repeaters"
set held_nets {}
set held_insts {}
set fence_members {}
set total 0
foreach module {0 1 2 3} band $reg_bus_bands {
  lassign [reg_bus_groups $block "^u_slice${module}\[./\]u_reg_bus\[./\]" "^u_slice${module}\[./\]u_reg_stage\[./\]"] bus stage
  set fence_members [concat $fence_members $bus]
  # The register stage fence takes the cells around its flops too
  set stage_group [$block findGroup reg_stage_$module]
  foreach name $stage {
    set inst [$block findInst $name]
    if {[$inst getGroup] == "NULL"} { $stage_group addInst $inst }
  }
  set request [reg_bus_crossings $block $bus $stage]
  set response [reg_bus_crossings $block $stage $bus]
  if {[llength $request] != $reg_bus_request_bits || [llength $response] != $reg_bus_response_bits} {
    error "u_slice$module: [llength $request] request and [llength $response] response nets, the plan has $reg_bus_request_bits and $reg_bus_response_bits"
  }
  # The clock request rides with the request bits
  set request [concat $request [reg_bus_clock_request $block $bus $stage $module]]

  # Stations: x of the mid stations, east of each SRAM, between the fences
  lassign [dict get $stage_box $module] stage_x0 stage_y0 stage_x1 stage_y1
  # A stage east of the fence is reached from the fence's east edge, one west of it from its west edge
  set east [expr {$stage_x0 > $fence_x1}]
  set gap [reg_bus_dbu $reg_bus_end_gap]
  set width [reg_bus_station_width]
  set middle {}
  foreach edge $sram_east {
    foreach offset $reg_bus_station_offsets {
      set x [expr {$edge + [reg_bus_dbu $offset]}]
      if {$east && $x > $fence_x1 + $gap && $x + $width < $stage_x0 - $gap} { lappend middle $x }
      if {!$east && $x > $stage_x1 + $gap && $x + $width < $fence_x0 - $gap} { lappend middle $x }
    }
  }
  if {!$east} { set middle [lreverse $middle] }
  set distance [expr {$east ? $stage_x0 - $fence_x1 : $fence_x0 - $stage_x1}]
  set band_y [reg_bus_dbu $band]
  if {[llength $middle] || $distance > [reg_bus_dbu $reg_bus_pitch]} {
    set launch_x [expr {$east ? $fence_x1 + [reg_bus_dbu 1.0] : $fence_x0 - [reg_bus_dbu 1.0] - $width}]
    set request_launch [list $launch_x $band_y]
    set rows [expr {($reg_bus_response_bits + $reg_bus_columns - 1) / $reg_bus_columns}]
    set height [expr {[lindex $spans 0 2] - [lindex $spans 0 1]}]
    set response_launch [list [expr {($stage_x0 + $stage_x1 - $width) / 2}] [expr {$stage_y0 - ($rows + 1) * $height}]]
    set request_stations [concat [list $request_launch] [lmap x $middle {list $x $band_y}]]
    set response_stations [concat [list $response_launch] [lmap x [lreverse $middle] {list $x [expr {$band_y + 3 * $height}]}]]
  } else {
    set request_stations {}
    set response_stations {}
  }
  foreach direction {req rsp} nets [list $request $response] stations [list $request_stations $response_stations] {
    set station_sites [lmap station $stations {reg_bus_station_sites {*}$station [llength $nets]}]
    set bit 0
    foreach crossing $nets {
      lassign $crossing net loads
      set sites [lmap column $station_sites {lindex $column $bit}]
      lassign [reg_bus_repeat $net $loads $sites "regbus_${module}_${direction}_$bit"] insts last
      set held_insts [concat $held_insts $insts]
      set segment_nets [lmap inst $insts {[$inst findITerm Y] getNet}]
      set held_nets [concat $held_nets $segment_nets]
      puts $plan [format "u_slice%d %s %d %s stations %s repeaters %d" $module $direction $bit [$net getName] \
        [join [lmap station $stations {format %.1f [reg_bus_um [lindex $station 0]]}] ,] [llength $insts]]
      incr total [llength $insts]
      incr bit
    }
  }
  puts [format "REG_BUS u_slice%d %d request nets with the clock request, %d response nets, stations at %s um, %d repeaters" $module \
    [llength $request] [llength $response] \
    [join [lmap station $request_stations {format %.1f [reg_bus_um [lindex $station 0]]}] " "] \
    [expr {([llength $request] + [llength $response]) * [llength $request_stations]}]]
}
close $plan
foreach module {0 1 2 3} planned $reg_bus_repeaters {
  set found 0
  foreach inst $held_insts { if {[string match "regbus_${module}_*" [$inst getName]]} { incr found } }
  if {$found != $planned} { error "u_slice$module has $found bus repeaters, the plan has $planned" }
}
foreach name $fence_members {
  set inst [$block findInst $name]
  if {[$inst getGroup] == "NULL"} { $fence_group addInst $inst }
}

# HELD FROM REPAIR
# Set after the wiring, since a held cell's pins can't be connected. The nets
# are held by reg_bus_hold once the scan chains are stitched, since a chain
# may start from a bus register's output net.
foreach inst $held_insts { $inst setDoNotTouch 1 }
set ::reg_bus_held_nets [lmap net $held_nets {$net getName}]
proc reg_bus_hold {} {
  set block [ord::get_db_block]
  foreach name $::reg_bus_held_nets { [$block findNet $name] setDoNotTouch 1 }
}
puts [format "REG_BUS %d repeaters (%s), %d held nets, bus registers fenced in %.2f %.2f %.2f %.2f um (%d cells)" \
  $total $reg_bus_repeater [llength $held_nets] {*}$reg_bus_fence [llength $fence_members]]
