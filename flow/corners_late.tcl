source flow/corners.tcl

# repair from placement on may also swap to SLVT, since the MAC lanes'
# 49-level paths missed by 47 ps after the tree with LVT alone and lost
# 7 ps more from global to detailed route (run route-2)
foreach vt $::env(REPAIR_VT) {
  set flavor [dict get {SLVT SL RVT R LVT L} $vt]
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$flavor] eq "NULL"} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach corner {slow fast} code {SS FF} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${code}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
}
