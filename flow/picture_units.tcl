read_db $::env(UNITS_ODB)
set block [ord::get_db_block]

# unit of a named instance, from its hierarchical prefix
proc unit_of {name} {
  if {[regexp {^u_lane_sched\.g_lane\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
    return "lane $lane"
  }
  if {[regexp {^u_filter\.load_} $name]} {
    return "filter operand loader"
  }
  if {[regexp {^(u_ingress|u_covsynth|u_solver|u_lane_sched|u_filter|u_egress)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^clk(buf|load|inv)_} $name]} {
    return "clock tree"
  }
  if {[string first . $name] >= 0} {
    return "control and SRAM wrappers"
  }
  return ""
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set cells {}
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  set unit [unit_of [$inst getName]]
  dict set cells $inst $unit
  if {$unit ne "" && $unit ne "clock tree"} {
    lappend queue $inst
  }
}
set named [llength $queue]

# Synthesis and repair leave most gates and buffers unnamed. Each one takes
# the unit of the nearest register that it feeds, searched backwards from
# every named cell at once; clock, scan and very wide nets are not followed.
set skipped_pins {CLK SE SI}
set wide_net 64
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  set unit [dict get $cells $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $skipped_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $wide_net} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[dict exists $cells $source] && [dict get $cells $source] eq ""} {
        dict set cells $source $unit
        lappend queue $source
      }
    }
  }
}

# what feeds no register (clock gates, output drivers) takes its driver's unit
for {set pass 0} {$pass < 8} {incr pass} {
  set changed 0
  dict for {inst unit} $cells {
    if {$unit ne ""} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [dict get $cells [$driver getInst]] ne ""} {
          dict set cells $inst [dict get $cells [$driver getInst]]
          incr changed
          break
        }
      }
      if {[dict get $cells $inst] ne ""} break
    }
  }
  if {!$changed} break
}

set handle [open $::env(UNITS_TABLE) w]
set die [$block getDieArea]
puts $handle "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\t[$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $handle "macro\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$inst getName]"
}
set counts {}
dict for {inst unit} $cells {
  if {$unit eq ""} {
    set unit "unassigned"
  }
  dict incr counts $unit
  set box [$inst getBBox]
  puts $handle "cell\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t$unit"
}
close $handle

puts "[dict size $cells] cells, $named named"
dict for {unit count} $counts {
  puts "$unit\t$count"
}
