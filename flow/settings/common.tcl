# ==============================================================================
# common.tcl : platform files and run settings shared by all stages
# ==============================================================================

set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set lib_dir        $platform_dir/lib/NLDM
set threads        4

# Ports under case analysis in all four modes (see with_held_ports_free)
set mode_held_ports {test_mode}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set vt_tags        {R L SL}
set macro_masters  {fakeram_256x128 fakeram_256x64 fakeram7_128x64}

set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs      {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend cell_lefs $platform_dir/lef/$master.lef
}

# Liberty by corner: SS for the placer's timing, TT for power and drop.
foreach {corner code} {slow SS typical TT} {
  set liberty($corner) {}
  foreach vt {RVT LVT SLVT} {
    lappend liberty($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend liberty($corner) $lib_dir/$master.lib
  }
}

set dont_use       {*x1p*_ASAP7* *xp*_ASAP7*}
set rc_script      $platform_dir/setRC.tcl
set tracks_script  $platform_dir/openRoad/make_tracks.tcl
