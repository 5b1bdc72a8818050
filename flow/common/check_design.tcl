# DESIGN CHECKS
# check_design reads the stage's SDC once more and checks the loaded layout.
# Every check prints its count on a CHECK line, and the call ends in an error
# when any count is above zero. Orientations maps each macro master to the
# orientation that the floorplan gives it.

# CONSTRAINT QUERIES
# While the SDC is read again, the object queries are wrapped, and every
# pattern written in a constraint file that finds no object is recorded.
# Queries made inside procs (the clock arrival helpers, for one) are left
# alone, because they may search for objects that are not there.
set design_check_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc design_check_query {command args} {
  set original ::design_check_original_$command
  if {[info level] == 2} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {$word == "-quiet"} {
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns $word
      }
    }
    # A list of patterns is tried one pattern at a time, so one stale name
    # among good ones is still found.
    if {[llength $patterns] == 1 && [llength [lindex $patterns 0]] > 1} {
      set patterns [lindex $patterns 0]
    }
    set frame [info frame -2]
    set place [info script]
    if {[dict exists $frame line] && [dict get $frame type] == "source"} { append place ":[dict get $frame line]" }
    if {[llength $patterns] == 0} {
      if {[llength [$original {*}$options -quiet]] == 0} {
        lappend ::design_check_empty "$place $command $options"
      }
    }
    foreach pattern $patterns {
      if {[llength [$original {*}$options -quiet $pattern]] == 0} {
        lappend ::design_check_empty "$place $command $options $pattern"
      }
    }
  }
  return [uplevel 1 [list $original {*}$args]]
}

proc check_constraint_matches {sdc} {
  set ::design_check_empty {}
  foreach command $::design_check_queries {
    rename ::$command ::design_check_original_$command
    proc ::$command {args} "design_check_query $command {*}\$args"
  }
  set status [catch {read_sdc $sdc} message]
  foreach command $::design_check_queries {
    rename ::$command {}
    rename ::design_check_original_$command ::$command
  }
  if {$status} { error "reading $sdc again failed: $message" }
  foreach line $::design_check_empty { puts "  matches nothing: $line" }
  return [llength $::design_check_empty]
}

# UNCONSTRAINED ENDPOINTS
# Any line that the timer writes for this check is a failure, counted or not.
proc check_unconstrained_endpoints {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set stream [open $report r]
  set lines [split [string trimright [read $stream]] "\n"]
  close $stream
  set listed 0
  set stated 0
  set other 0
  foreach line $lines {
    if {[string trim $line] == ""} { continue }
    if {[string is space [string index $line 0]]} {
      incr listed
      if {$listed <= 20} { puts "  unconstrained:[string trimright $line]" }
    } elseif {[regexp {(\d+) unconstrained endpoint} $line -> count]} {
      set stated [expr {max($stated, $count)}]
    } else {
      incr other
    }
  }
  return [expr {max($listed, $stated, $other)}]
}

# MACROS
# Every block instance must be placed or fixed, inside the core, with its
# origin on the manufacturing grid and on a site column of the rows, clear of
# every other block, and in the orientation that the floorplan gives it.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  if {$grid <= 0} { set grid 1 }
  set core [$block getCoreArea]
  set site_width 0
  foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
  }
  if {$site_width == 0} { error "no placement rows, so the macro site grid is unknown" }

  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x $y) is off the manufacturing grid"
    }
    if {($x - [$core xMin]) % $site_width} {
      lappend faults "$name at x $x is off the site columns"
    }
    if {![dict exists $orientations $master]} {
      lappend faults "$name has no intended orientation for $master"
    } elseif {[$inst getOrient] != [dict get $orientations $master]} {
      lappend faults "$name is [$inst getOrient], the floorplan gives [dict get $orientations $master]"
    }
  }

  set count [llength $macros]
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $macros $first] name x0 y0 x1 y1
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $macros $second] other u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
  }

  foreach fault $faults { puts "  macro: $fault" }
  return [list $count [llength $faults]]
}

# SUPPLY PINS
# Every power and ground pin of every instance must be on a net of its own
# kind.
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set supply_pins [dict create]
  set pins 0
  set faults 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $supply_pins $master_name]} {
      set names {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { lappend names [list [$mterm getName] [$mterm getSigType]] }
      }
      dict set supply_pins $master_name $names
    }
    foreach pin [dict get $supply_pins $master_name] {
      lassign $pin pin_name kind
      incr pins
      set net [[$inst findITerm $pin_name] getNet]
      if {$net == "NULL"} {
        incr faults
        if {$faults <= 20} { puts "  supply: [$inst getName]/$pin_name is on no net" }
      } elseif {[$net getSigType] != $kind} {
        incr faults
        if {$faults <= 20} { puts "  supply: [$inst getName]/$pin_name is on [$net getName], a [$net getSigType] net" }
      }
    }
  }
  return [list $pins $faults]
}

proc check_design {sdc orientations report_dir} {
  set failed {}

  set empty [check_constraint_matches $sdc]
  puts "CHECK constraint patterns matching nothing: $empty"
  if {$empty} { lappend failed "$empty constraint patterns match nothing" }

  set unconstrained [check_unconstrained_endpoints $report_dir/unconstrained_endpoints.txt]
  puts "CHECK unconstrained endpoints: $unconstrained"
  if {$unconstrained} { lappend failed "$unconstrained unconstrained endpoints" }

  lassign [check_macros $orientations] macros faults
  puts "CHECK illegal macros: $faults faults on $macros macros"
  if {$faults} { lappend failed "$faults macro faults" }

  lassign [check_supply_pins] pins faults
  puts "CHECK unconnected supply pins: $faults of $pins"
  if {$faults} { lappend failed "$faults supply pins unconnected" }

  if {[llength $failed]} { error "design check failed: [join $failed {, }]" }
}
