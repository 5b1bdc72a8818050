set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# Vt flavours the netlist may use, RVT first
set vt_tags {R L SL}

proc cell_lefs {} {
  set files {}
  foreach vt $::vt_tags {
    lappend files $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# Corner is SS, TT or FF. The macros ship a single Liberty view, used at every corner.
proc corner_liberty {corner} {
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt $::vt_tags {
    lappend files $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

proc macro_lef {master} {
  return $::platform_dir/lef/$master.lef
}

proc macro_liberty {master} {
  return $::platform_dir/lib/NLDM/$master.lib
}
