set mode $::env(SDC_MODE)
read_db $::env(CHECK_ODB)
source flow/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# every name in the constraints matches an object
utl::teeStringBegin
read_sdc flow/constraints/$mode.sdc
set log [utl::teeStringEnd]
foreach line [split $log \n] {
  if {[regexp {not found|matches nothing|no .* matched} $line]} {
    lappend failures "$mode.sdc: $line"
  }
}

# every endpoint constrained
utl::teeStringBegin
check_setup -verbose
set log [string trim [utl::teeStringEnd]]
if {$log ne ""} {
  lappend failures "check_setup: [lindex [split $log \n] 0]"
}

# macros inside the core, on the placement grid and apart
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "macro $name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on its own supply net, and both grids whole and joined
# to the fixed cells; the others are not on their rows before legalization
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "ci-place $mode: FAIL"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "ci-place $mode: pass, [llength $macros] macros"
