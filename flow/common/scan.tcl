# SCAN FLOP SWAP
# The kit's scan flops keep the QN output of the plain flops, so each swap
# is pin for pin, with SE and SI added, at the same drive and Vt (DFFHQNx2
# to SDFHx2). SI stays open until the chains are stitched after the first
# global placement. The x4 flops have a true Q and get an inverter behind
# the scan flop's QN.
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])Q(N?)x([1-4])_ASAP7_75t_(R|L|SL)$} $master_name -> edge inverted drive vt]} { return "" }
  if {$inverted == "" && $drive != 4} { return "" }
  return SDF${edge}x${drive}_ASAP7_75t_$vt
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc replace_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net [get_full_name $scan_enable_port]]
  set inverter [$db findMaster INVx2_ASAP7_75t_R]
  set swapped 0
  set inverted 0
  # Names first: the database reuses the slots of destroyed instances.
  set names {}
  foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] != ""} { lappend names [$inst getName] }
  }
  foreach name $names {
    set inst [$block findInst $name]
    set old_name [[$inst getMaster] getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {$net != "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin_master [$db findMaster [scan_twin $old_name]]
    if {$twin_master == "NULL"} { error "no scan flop [scan_twin $old_name] for $name" }
    set twin [odb::dbInst_create $block $twin_master $name]
    foreach pin {CLK D QN} {
      if {[dict exists $pins $pin]} { [$twin findITerm $pin] connect [dict get $pins $pin] }
    }
    [$twin findITerm SE] connect $enable
    if {[dict exists $pins Q]} {
      set buffer [odb::dbInst_create $block $inverter ${name}_q]
      [$buffer findITerm A] connect [output_net $twin QN]
      [$buffer findITerm Y] connect [dict get $pins Q]
      incr inverted
    }
    incr swapped
  }
  global_connect
  puts "SCAN swapped $swapped flops, $inverted with an inverter on Q"
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates it infers low, so the flops
# behind them would get no clock in shift. Each tied SE is moved onto
# scan_en and its tie cell dropped once unused. Gates whose SE the RTL
# drives (the root gates take test_mode or scan_en) keep their net.
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  return ""
}

proc connect_gate_test_enables {scan_enable_port} {
  set block [ord::get_db_block]
  set enable [port_net [get_full_name $scan_enable_port]]
  set moved 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} { continue }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    set tie [expr {$net == "NULL" ? "" : [tie_driven $net]}]
    if {$net != "NULL" && $tie == ""} { incr kept; continue }
    $pin disconnect
    $pin connect $enable
    incr moved
    if {$net == "NULL"} { continue }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  puts "SCAN clock gates: $moved test enables moved onto scan_en, $kept driven by the design"
}

# CHAIN ORDER
# Flops are split into stripes of equal count from west to east, one a chain.
# Each chain runs north through the west half of its stripe and back south
# through the east half, row band by row band, so both ends are near the
# south edge.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake_order {insts band upward} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set row [expr {$y / $band}]
    if {!$upward} { set row [expr {-$row}] }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

proc chain_order {insts count} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round(2.7 * $dbu)}]
  set keyed {}
  foreach inst $insts { lappend keyed [list [lindex [inst_centre $inst] 0] $inst] }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] { lappend sorted [lindex $item 1] }
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $sorted $first $last]
    set half [expr {[llength $stripe] / 2}]
    lappend chains [concat [snake_order [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
      [snake_order [lrange $stripe $half end] $band 0]]
  }
  return $chains
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] != "NULL" && [[$inst getMaster] findMTerm SE] != "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Links the flops of one chain from the net that feeds the first SI and
# returns the QN net of the last flop.
proc link_chain {flops head} {
  set previous $head
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }
  return $previous
}

# Moves an output port onto a new driver net, and drops the tie cell that
# drove it in the netlist.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old == "NULL"} { return }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in {TIELOx1_ASAP7_75t_R TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_L}} {
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] { if {[$other getNet] != "NULL" && ![$other isSpecial] && [[$other getMTerm] getSigType] ni {POWER GROUND}} { set used 1 } }
      if {!$used} { odb::dbInst_destroy $inst }
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
}

# Each scan flop passes its SI to QN inverted, so a chain of n flops inverts
# when n is odd. Lock-up latches pass data true.
proc write_chain_report {file chains} {
  set out [open $file w]
  foreach chain $chains {
    lassign $chain name elements
    set flops 0
    foreach element $elements { if {[lindex $element 1] == "flop"} { incr flops } }
    puts $out "chain $name length [llength $elements] flops $flops inverting [expr {$flops % 2 ? "yes" : "no"}]"
    set index 0
    foreach element $elements {
      puts $out "  $index [lindex $element 1] [lindex $element 0]"
      incr index
    }
  }
  close $out
}
