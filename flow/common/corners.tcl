# Cell libraries of one corner, for sessions that time more than the slow corner

# The memories have a typical view only, which serves at every corner. With a
# scene name the libraries go to that scene, which define_corners made first.
proc read_corner_libraries {corner {scene ""}} {
  set platform $::env(PLATFORM_DIR)
  set option {}
  if {$scene ne ""} {
    set option [list -corner $scene]
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ_%s_%s_nldm_220123 INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
      read_liberty {*}$option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner].lib*]] 0]
    }
  }
  read_liberty {*}$option $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty {*}$option $platform/lib/NLDM/fakeram_256x128.lib
}
