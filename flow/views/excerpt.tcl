set reports $::env(VIEWS_REPORTS)

proc worst_path {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^(Startpoint|Endpoint):} $line] || [regexp {slack \((MET|VIOLATED)\)} $line]} {
      lappend lines "    [string trim $line]"
    }
    if {[llength $lines] == 3} {
      break
    }
  }
  if {[llength $lines] != 3} {
    error "no path in $file"
  }
  return [join $lines \n]
}

foreach run $::env(VIEWS_RUNS) {
  set name [file rootname [file tail $run]]
  set handle [open $run]
  puts [string trimright [read $handle]]
  close $handle
  foreach check {setup hold} {
    puts "  worst $check path"
    puts [worst_path $reports/${name}_$check.rpt]
  }
  puts ""
}
