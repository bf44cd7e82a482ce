set passed 0
set failed 0
proc verdict {ok message} {
  if {$ok} {
    incr ::passed
    puts "pass  $message"
  } else {
    incr ::failed
    puts "FAIL  $message"
  }
}
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

# The starting utilization counts the flat netlist that synthesis writes and
# the floorplan reads, before the floorplan swaps every flop for a scan flop,
# so that netlist is linked here as the floorplan links it. The other shares
# are read from their own database.
suppress_message ORD 2011
set platform $::env(PLATFORM_DIR)
set netlist $::env(SHARES_NETLIST)
set linked 0
if {[file readable $netlist]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  set linked [expr {![catch {read_verilog $netlist; link_design taberg_ce}]}]
}

proc open_database {path} {
  set db [odb::dbDatabase_create]
  if {![file readable $path] || [catch {odb::read_db $db $path}] || [$db getChip] eq "NULL"} {
    return "NULL"
  }
  return [[$db getChip] getBlock]
}
set floorplan $::env(SHARES_FLOORPLAN_ODB)
set floorplan_block [open_database $floorplan]
set database $::env(SHARES_ODB)
set block [open_database $database]
if {$block eq "NULL"} {
  verdict 0 "database $database cannot be read"
  finish
}
set dbu [$block getDbUnitsPerMicron]

# cell classes; taps, fill and decap count as no cell
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}
proc is_flop {master} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]
}

# clock source of a net, followed back through buffers and inverters
proc gated {net} {
  if {[dict exists $::gated_net $net]} {
    return [dict get $::gated_net $net]
  }
  set result 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "GCLK"} {
      set result 1
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      if {[llength $inputs] == 1} {
        set result [gated [lindex $inputs 0]]
      }
    }
  }
  dict set ::gated_net $net $result
  return $result
}
set gated_net {}

set cells 0
set slvt 0
set flops 0
set gated_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[is_flop $master]} {
    incr flops
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [gated [$clock getNet]]} {
      incr gated_flops
    }
  }
}

# SLVT share of cells
set slvt_limit 35.0
if {$cells == 0} {
  verdict 0 "no standard cells in $database"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  verdict [expr {$share <= $slvt_limit}] \
    [format "SLVT share %.1f%% (%d of %d cells), limit at most %.0f%%" $share $slvt $cells $slvt_limit]
}

# flops behind clock gates
set gated_target 90.0
if {$flops == 0} {
  verdict 0 "no flops in $database"
} else {
  set share [expr {100.0 * $gated_flops / $flops}]
  verdict [expr {$share >= $gated_target}] \
    [format "gated flops %.1f%% (%d of %d flops), target at least %.0f%%" $share $gated_flops $flops $gated_target]
}

# starting utilization: cells and macros of the flat netlist over the
# floorplanned core; the scan-swapped floorplan is reported beside it
set utilization_target 54.0
set utilization_tolerance 1.0
proc cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
if {!$linked} {
  verdict 0 "netlist $netlist cannot be read or linked"
} elseif {$floorplan_block eq "NULL"} {
  verdict 0 "floorplan database $floorplan cannot be read"
} else {
  set core [$floorplan_block getCoreArea]
  set floorplan_dbu [$floorplan_block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $floorplan_dbu / $floorplan_dbu}]
  set area [cell_area [ord::get_db_block]]
  set utilization [expr {100.0 * $area / $core_area}]
  verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "starting utilization %.2f%% (flat netlist %s, %.1f um2 of cells and macros, over the core of %s, %.1f um2), target %.0f%% within %.0f point" \
      $utilization $netlist $area $floorplan $core_area $utilization_target $utilization_tolerance]
  set scan_area [cell_area $floorplan_block]
  puts [format "note  after the scan swap the floorplan holds %.1f um2, %.2f%% of its core" \
    $scan_area [expr {100.0 * $scan_area / $core_area}]]
}

finish
