set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set step $::env(VIEWS_CHECK)
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "views-check: $message"
  incr failures
}

proc finish {} {
  upvar #0 failures failures step step
  if {$failures} {
    puts "views-check: $step, $failures failures"
    exit 1
  }
  puts "views-check: $step passed"
  exit 0
}

# a failed read stops the session, and the step then fails
proc read_view {command name} {
  upvar #0 views views
  if {[catch {{*}$command $views/$name} message]} {
    fail "$name does not read: $message"
    finish
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef

if {$step eq "files"} {
  foreach name $::env(VIEWS_FILES) {
    if {![file exists $views/$name]} {
      fail "$name is missing"
    } elseif {[file size $views/$name] == 0} {
      fail "$name is empty"
    }
  }
  if {$failures} {
    finish
  }

  # abstract
  read_view read_lef taberg_ce.lef
  set master [[ord::get_db] findMaster taberg_ce]
  if {$master eq "NULL"} {
    fail "taberg_ce.lef has no macro taberg_ce"
  } else {
    set signals 0
    set supplies 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        incr supplies
      } else {
        incr signals
      }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "views-check: taberg_ce.lef reads, %.3f x %.3f um, %d signal and %d supply pins" \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $signals $supplies]
    if {$supplies != 2} {
      fail "taberg_ce.lef has $supplies supply pins"
    }
    if {![llength [$master getObstructions]]} {
      fail "taberg_ce.lef has no obstructions"
    }
  }

  # timing models
  foreach name [lsearch -all -inline $::env(VIEWS_FILES) *.lib] {
    read_view read_liberty $name
    set cell [get_lib_cells -quiet [file rootname $name]/taberg_ce]
    if {[llength $cell] != 1} {
      fail "$name has no cell taberg_ce"
      continue
    }
    puts "views-check: $name reads, [llength [get_lib_pins [file rootname $name]/taberg_ce/*]] pins"
  }

  # one extraction serves every corner
  set spefs [lsearch -all -inline $::env(VIEWS_FILES) *.spef]
  set inode [file stat $views/[lindex $spefs 0] status; set status(ino)]
  foreach name $spefs {
    file stat $views/$name status
    if {$status(ino) != $inode} {
      fail "$name is not the same extraction as [lindex $spefs 0]"
    }
  }
  finish
}

# the netlists against the kit's cells and macros
foreach vt $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
source $platform/liberty_suppressions.tcl
foreach vt $::env(FLOW_VT) {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

if {$step eq "power"} {
  read_view read_verilog taberg_ce_pwr.v
} else {
  read_view read_verilog taberg_ce.v
}
if {[catch {link_design taberg_ce} message]} {
  fail "the netlist does not link: $message"
  finish
}
set block [ord::get_db_block]
puts "views-check: [expr {$step eq {power} ? {taberg_ce_pwr.v} : {taberg_ce.v}}] links,\
  [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
if {$step eq "power"} {
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      fail "taberg_ce_pwr.v does not connect $supply"
    }
  }
  finish
}

# constraints of the mode, and the parasitics in the functional session
read_view read_sdc taberg_ce_$step.sdc
if {$step eq "func"} {
  read_view read_spef taberg_ce_ss.spef
  report_parasitic_annotation
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views-check: taberg_ce_$step.sdc reads, worst setup %.1f ps, hold %.1f ps at SS" $setup $hold]
finish
