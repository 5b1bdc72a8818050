source [file join [file dirname [info script]] libraries.tcl]

set_thread_count $::env(PNR_THREADS)

# Liberty first, so the SDC and the netlist see ps and fF
proc load_liberty {corner} {
  foreach lib [corner_liberty $corner] { read_liberty $lib }
  foreach master $::macro_masters { read_liberty [macro_liberty $master] }
  foreach lib $::block_libs($corner) { read_liberty $lib }
}

proc load_netlist {netlist} {
  read_lef $::tech_lef
  foreach lef [cell_lefs] { read_lef $lef }
  foreach master $::macro_masters { read_lef [macro_lef $master] }
  foreach lef $::block_lefs { read_lef $lef }
  read_verilog $netlist
  link_design $::design
}

proc load_constraints {sdc} {
  read_sdc $sdc
  source $::platform_dir/setRC.tcl

  # Tiny and fractional drives are left out, as are cells without a scan twin
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DLL* DHL* *_ASAP7_75t_SL}
}

# SAVE AND RESTART
proc save_stage {name} {
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
}

proc load_stage {name corner} {
  load_liberty $corner
  read_db $::out_dir/$name.odb
}

# From the clock tree on, setup is repaired at SS and hold at FF in one session.
proc load_stage_corners {name corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_liberty $corner] { read_liberty -corner $corner $lib }
    foreach master $::macro_masters { read_liberty -corner $corner [macro_liberty $master] }
    foreach lib $::block_libs($corner) { read_liberty -corner $corner $lib }
  }
  read_db $::out_dir/$name.odb
}

# The platform's clock wire values are those of thin layers. The trees run
# on M5 and up, so clock estimates take M5 after every read of the SDC.
# Parasitics come first (placement or global-route estimates, or none where
# a SPEF is read), because the SDC picks the register of mean clock arrival
# for the port budgets as it is read. With that register picked on
# placement estimates, a port path that met hold here missed it by 4 ps at
# sign-off.
proc load_constraints_after_tree {sdc {parasitics placement}} {
  set ::clock_tree_built 1
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$parasitics != "none"} { estimate_parasitics -$parasitics }
  load_constraints $sdc
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
