set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set design_name rmc

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set macro_masters {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256}

set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend cell_lefs $platform_dir/lef/$master.lef
}

# liberty by corner
proc corner_libs {corner} {
  global lib_dir vt_tags macro_masters
  set libs {}
  foreach vt $vt_tags {
    set tag ${vt}VT_$corner
    lappend libs $lib_dir/asap7sc7p5t_AO_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${tag}_nldm_220123.lib
  }
  # the memories have a typical view only, which the constraints derate
  foreach master $macro_masters {
    lappend libs $lib_dir/$master.lib
  }
  return $libs
}

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# M1 carries only pin access inside the cells, so the router starts at M2
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers {M4 M6}
set scan_enable_port scan_en

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# The platform bars every cell of fractional drive (*xp*) to ease congestion.
# That list takes the kit's delay cells too, whose delay per area is the
# highest of the library. Hold repair alone may use them, in the regular
# threshold flavour, which has the most delay and the least leakage.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set thread_count $::env(NUM_CORES)
