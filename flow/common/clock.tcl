# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well before the
# registers, which costs hold buffers at every macro input. Their clock pins
# are taken off before the tree is built and put on the register tree after.
proc clock_pin_of {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "CLOCK"} { return [$mterm getName] }
  }
  foreach name {clk CLK clock} {
    if {[$master findMTerm $name] != "NULL"} { return $name }
  }
  error "no clock pin on [$master getName]"
}

proc detach_clock_pins {master_names} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $master_names} { continue }
    set iterm [$inst findITerm [clock_pin_of $master]]
    set net [$iterm getNet]
    if {$net == "NULL"} { continue }
    lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  puts "CLOCK detached [llength $detached] macro clock pins"
  return $detached
}

proc is_tree_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    if {[$mterm getIoType] == "INPUT"} { incr inputs }
    if {[$mterm getIoType] == "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]}]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return 0 }
  if {[string match ICG* [$master getName]]} { return 0 }
  return [expr {[[$iterm getMTerm] getName] == "CLK"}]
}

# Nets below a clock net, through the tree's buffers and inverters, that
# clock registers directly. Each comes with its driver's place.
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} { continue }
    dict set seen [$current getName] 1
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_register_clock $iterm]} {
        incr registers
      } elseif {[is_tree_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
    if {$registers == 0} { continue }
    set location {}
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { set location [[$iterm getInst] getLocation] }
    }
    if {$location == ""} {
      foreach bterm [$current getBTerms] {
        set box [$bterm getBBox]
        set location [list [$box xMin] [$box yMin]]
      }
    }
    lappend leaves [list $current {*}$location $registers]
  }
  return $leaves
}

# Each macro clock pin gets a buffer of its own, fed from the net that feeds
# the leaf buffer nearest to it, so it is clocked with the registers around
# it. A leaf buffer with the pin's 25 fF and the wire to it added would give
# the macro a late clock with a slow edge. The buffer stands just outside
# the macro's halo, beside the pin.
proc outside_halo {inst x y} {
  set box [$inst getBBox]
  set gap [expr {round(($::macro_clock_gap) * [[ord::get_db_block] getDefUnits])}]
  set distances [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  switch $side {
    west { return [list [expr {[$box xMin] - $gap}] $y] }
    east { return [list [expr {[$box xMax] + $gap}] $y] }
    south { return [list $x [expr {[$box yMin] - $gap}]] }
    north { return [list $x [expr {[$box yMax] + $gap}]] }
  }
}

proc attach_clock_pins {detached} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set leaves [dict create]
  foreach record $detached {
    lassign $record inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {![dict exists $leaves $net_name]} { dict set leaves $net_name [leaf_nets $net] }
    set box [[$inst findITerm $pin_name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance -1
    foreach leaf [dict get $leaves $net_name] {
      lassign $leaf leaf_net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best == ""} { error "no leaf of $net_name for $inst_name/$pin_name" }

    set driver ""
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver == "" || ![is_tree_cell $driver]} {
      [$inst findITerm $pin_name] connect $best
      puts "CLOCK $inst_name/$pin_name on [$best getName]"
      continue
    }
    set feed ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
    }
    set name [string map {. _ / _ [ _ ] _ \\ {}} $inst_name]_clock
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    $buffered setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $feed }
      if {[$iterm isOutputSignal]} { $iterm connect $buffered }
    }
    [$inst findITerm $pin_name] connect $buffered
    $buffer setLocation {*}[outside_halo $inst $x $y]
    $buffer setPlacementStatus PLACED
    puts [format "CLOCK %s/%s on buffer %s (%s) from %s, beside the leaf %s %.1f um away" $inst_name $pin_name \
      $name [[$driver getMaster] getName] [$feed getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  }
  global_connect
}

# LATENCY
# Clock arrival of the rising edge at every register and macro clock pin,
# midway between early and late, for one corner. Clock gates are left out.
proc sink_latencies {corner} {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set cell [get_cells [get_full_name $inst]]
    if {[string match ICG* [get_property $cell ref_name]]} { continue }
    # Spare flops have their clock pin tied low until an ECO uses them
    if {[string match spare_* [get_full_name $inst]]} { continue }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "no clock arrival at [get_full_name $pin] in: $text"
    }
    set macro [[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]
    lappend latencies [list [get_full_name $pin] [expr {($early + $late) / 2.0}] $macro]
  }
  return $latencies
}

proc latency_summary {latencies} {
  set values [lmap item $latencies {lindex $item 1}]
  if {![llength $values]} { return [list 0 0.0 0.0 0.0 0.0] }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] [expr {$sum / [llength $values]}] $low $high [expr {$high - $low}]]
}

# Writes count, mean, earliest, latest and spread per corner, for registers
# and macros apart and together, in ps.
proc write_clock_latency {file corners} {
  set out [open $file w]
  puts $out "# corner group count mean_ps min_ps max_ps spread_ps"
  foreach corner $corners {
    set all [sink_latencies $corner]
    set registers [lsearch -all -inline -index 2 $all 0]
    set macros [lsearch -all -inline -index 2 $all 1]
    foreach {group items} [list registers $registers macros $macros all $all] {
      lassign [latency_summary $items] count mean low high spread
      puts $out [format "%s %s %d %.1f %.1f %.1f %.1f" $corner $group $count $mean $low $high $spread]
      puts [format "LATENCY %s %s count %d mean %.1f min %.1f max %.1f spread %.1f ps" $corner $group $count $mean $low $high $spread]
    }
  }
  close $out
}

# ACROSS BOTH LEVELS
# A partition's sinks are clocked at the arrival at its clock pin plus the
# latency that its own run wrote. Skew and insertion are counted over the
# top's registers and SRAMs and every partition's sinks together.
proc read_partition_latency {file} {
  set latency [dict create]
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[string match #* $line] || [string trim $line] == ""} { continue }
    if {[llength $line] != 7} { close $in; error "unread line in $file: $line" }
    lassign $line corner group count mean low high spread
    if {$group == "all"} { dict set latency $corner [list $mean $low $high $count] }
  }
  close $in
  return $latency
}

proc write_level_latency {file corners} {
  set partition_latency [read_partition_latency $::partition_dir/clock_latency.txt]
  set out [open $file w]
  puts $out "# corner sink count mean_ps min_ps max_ps"
  foreach corner $corners {
    if {![dict exists $partition_latency $corner]} { close $out; error "no $corner latency for the partition" }
    lassign [dict get $partition_latency $corner] inner_mean inner_low inner_high inner_count
    set top {}
    set low {}
    set high {}
    set partition_sum 0.0
    foreach item [sink_latencies $corner] {
      lassign $item pin latency macro
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      if {[[$inst getMaster] getName] == $::partition_master} {
        set partition_sum [expr {$partition_sum + $inner_count * ($latency + $inner_mean)}]
        puts $out [format "%s %s %d %.1f %.1f %.1f" $corner [$inst getName] $inner_count [expr {$latency + $inner_mean}] \
          [expr {$latency + $inner_low}] [expr {$latency + $inner_high}]]
        lappend low [expr {$latency + $inner_low}]
        lappend high [expr {$latency + $inner_high}]
        puts [format "LEVELS %s %s clock pin %.1f, sinks %.1f to %.1f ps" $corner [$inst getName] $latency \
          [expr {$latency + $inner_low}] [expr {$latency + $inner_high}]]
      } else {
        lappend top $item
      }
    }
    lassign [latency_summary $top] count mean top_low top_high
    puts $out [format "%s top %d %.1f %.1f %.1f" $corner $count $mean $top_low $top_high]
    set all_low [tcl::mathfunc::min $top_low {*}$low]
    set all_high [tcl::mathfunc::max $top_high {*}$high]
    set all_count [expr {$count + [llength $low] * $inner_count}]
    set all_mean [expr {($count * $mean + $partition_sum) / $all_count}]
    puts $out [format "%s both %d %.1f %.1f %.1f" $corner $all_count $all_mean $all_low $all_high]
    puts [format "LEVELS %s top sinks %d mean %.1f, %.1f to %.1f ps" $corner $count $mean $top_low $top_high]
    puts [format "LEVELS %s both levels insertion %.1f ps, skew %.1f ps" $corner $all_high [expr {$all_high - $all_low}]]
  }
  close $out
}
