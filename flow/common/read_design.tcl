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
