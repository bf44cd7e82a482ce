set platform $::env(PLATFORM_DIR)
set corner [string toupper $::env(VIEWS_CORNER)]
read_db $::env(VIEWS_ODB)
source $platform/liberty_suppressions.tcl

# Every session loads a single corner. With several corners loaded, a
# model written for the fast corner takes the slow clock-to-output and
# hides hold misses at the chip level.
#
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# because the condition of its falling-only arc then disables the default
# arc. In scan shift every gate is held open, and its registers would go
# untimed. Each library with ICG cells is read from a run-time copy without
# that condition.
set mended_dir $::env(VIEWS_DIR)/work/liberty
file mkdir $mended_dir
foreach vt $::env(FLOW_VT) {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set handle [open $lib]
      set text [read $handle]
      close $handle
      set cells [regexp -all {cell\s*\(\s*ICG} $text]
      set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$mended != $cells} {
        error "$lib: $cells ICG cells, but $mended open-gate conditions removed"
      }
      set lib $mended_dir/[file tail $lib]
      set handle [open $lib.[pid] w]
      puts -nonewline $handle $text
      close $handle
      file rename -force $lib.[pid] $lib
    }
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
