set platform $::env(PLATFORM_DIR)
set corner [string toupper $::env(VIEWS_CORNER)]
read_db $::env(VIEWS_ODB)
source $platform/liberty_suppressions.tcl

# Every session loads a single corner. With several corners loaded, a
# model written for the fast corner takes the slow clock-to-output and
# hides hold misses at the chip level.
foreach vt $::env(FLOW_VT) {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}

# The SRAMs have only a typical view, which serves every corner, so each
# figure through them is an estimate.
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# parasitics
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  source $platform/setRC.tcl
  set spef_option {}
  if {[info exists ::env(VIEWS_ESTIMATE_SPEF)]} {
    set spef_option [list -spef_file $::env(VIEWS_ESTIMATE_SPEF)]
  }
  estimate_parasitics -global_routing {*}$spef_option
  puts "WARNING: no SPEF read, parasitics estimated from global routing"
}
