set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef]

# Liberty files of one corner (SS, FF or TT), all three thresholds and the
# memory. The memory has a typical view only and is read at every corner.
proc corner_libs {corner} {
  set lib_dir $::platform/lib/NLDM
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  lappend libs $lib_dir/fakeregfile_128x64.lib
  return $libs
}
