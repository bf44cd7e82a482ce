# Where the MAC lanes sit against the units that feed them, and the worst
# setup slack of the paths between them, on the routed block at SS. It
# answers whether the lanes need placement guidance: a unit whose paths to
# the lanes bind would pull them, one with hundreds of ps to spare need not.
source flow/views/corner.tcl

set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set result [open $::env(VIEWS_RESULT) w]
puts $result "lane placement at $corner, functional mode, parasitics $::env(VIEWS_SPEF)"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc group_of {name} {
  if {[regexp {^u_lane_sched\.g_lane\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
    return "lane$lane"
  }
  if {[regexp {^u_filter\.load_} $name]} {
    return "loader"
  }
  if {[regexp {^(u_solver|u_filter|u_covsynth|u_ingress|u_egress|u_lane_sched)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# registers of each group, with their centroid
array set members {}
array set sum_x {}
array set sum_y {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$inst getName]
  set group [group_of $name]
  if {$group eq ""} {
    continue
  }
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$cell eq ""} {
    error "register $name not found in the timing graph"
  }
  lassign [$inst getLocation] x y
  if {![info exists members($group)]} {
    set members($group) {}
    set sum_x($group) 0
    set sum_y($group) 0
  }
  lappend members($group) $cell
  set sum_x($group) [expr {$sum_x($group) + $x}]
  set sum_y($group) [expr {$sum_y($group) + $y}]
}
foreach group {lane0 lane1 lane2 u_lane_sched u_solver u_filter loader} {
  if {![info exists members($group)]} {
    error "no register of $group"
  }
}

puts $result ""
puts $result "register centroids (um)"
foreach group [lsort [array names members]] {
  set count [llength $members($group)]
  puts $result [format "  %-14s %5d registers  x %6.1f  y %6.1f" $group $count \
    [expr {$sum_x($group) / $count / $dbu}] [expr {$sum_y($group) / $count / $dbu}]]
}
puts $result "macros (um)"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $result [format "  %-34s x %6.1f to %6.1f  y %6.1f to %6.1f" [$inst getName] \
      [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

# worst setup path between two sets, paths into scan inputs aside
proc worst {label from to} {
  global result
  set path_end ""
  foreach candidate [find_timing_paths -from $from -to $to -path_delay max -group_path_count 50 -endpoint_path_count 1] {
    if {![string match */SI [get_full_name [$candidate pin]]]} {
      set path_end $candidate
      break
    }
  }
  if {$path_end eq ""} {
    puts $result [format "  %-26s no functional path" $label]
    return
  }
  # the path's pins run from the endpoint back to the clock source; the
  # first register or macro met after the endpoint launched the path
  set start ""
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF|ASYNC_DFF|fakeram|fakeregfile)} [get_property $cell ref_name]]} {
      set start $cell
      break
    }
  }
  if {$start eq ""} {
    error "no launching register on the path to [get_full_name [$path_end pin]]"
  }
  puts $result [format "  %-26s %7.1f ps  %s to %s" $label [sta::time_sta_ui [$path_end slack]] \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}

puts $result ""
puts $result "worst setup slack between the lanes and their neighbours"
set filter [concat $members(u_filter) $members(loader)]
set weights [get_cells u_sram_weights.u_ram]
foreach lane {0 1 2} {
  set lane_regs $members(lane$lane)
  worst "solver to lane $lane" $members(u_solver) $lane_regs
  worst "lane $lane to solver" $lane_regs $members(u_solver)
  worst "loader to lane $lane" $members(loader) $lane_regs
  worst "filter to lane $lane" $members(u_filter) $lane_regs
  worst "lane $lane to filter" $lane_regs $filter
  worst "scheduler to lane $lane" $members(u_lane_sched) $lane_regs
}
worst "solver to weight buffer" $members(u_solver) $weights
worst "weight buffer to filter" $weights $filter
worst "filter to weight buffer" $filter $weights
close $result
