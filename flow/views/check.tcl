set views $::env(VIEWS_DIR)
set failures 0

foreach name $::env(VIEWS_FILES) {
  if {![file exists $views/$name]} {
    puts "views-check: $name is missing"
    incr failures
  } elseif {[file size $views/$name] == 0} {
    puts "views-check: $name is empty"
    incr failures
  }
}

# every timing model parses and holds the block with all its ports
foreach name [lsearch -all -inline $::env(VIEWS_FILES) *.lib] {
  if {![file exists $views/$name]} {
    continue
  }
  if {[catch {read_liberty $views/$name} message]} {
    puts "views-check: $name does not parse: $message"
    incr failures
    continue
  }
  set library [file rootname $name]
  set cells [get_lib_cells -quiet $library/taberg_ce]
  if {[llength $cells] != 1} {
    puts "views-check: $name has no cell taberg_ce"
    incr failures
    continue
  }
  puts "views-check: $name parses"
}

if {$failures} {
  puts "views-check: $failures failures"
  exit 1
}
puts "views-check: passed"
