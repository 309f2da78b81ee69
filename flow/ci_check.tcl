# Checks on the globally placed block that must stop a landing
#
# Writes "pass" to ci_check.status only when every check ran and passed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(CI_ODB)]} {
  read_db $::env(CI_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
}

set ::failures {}
proc fail {message} {
  lappend ::failures $message
  puts "CHECK FAILED: $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints that match nothing
#
# Each object query of the SDC is wrapped, so an empty answer without -quiet
# counts. STA's commands live in ::sta and are imported, so both names are
# wrapped.
set ::unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::sta::$command ::sta::${command}_unwrapped
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set result [::sta::COMMAND_unwrapped {*}$args]
    if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
      incr ::unmatched
      puts "CHECK unmatched: COMMAND $args"
    }
    return $result
  }]
  catch {rename ::$command {}}
  interp alias {} ::$command {} ::sta::$command
}
if {[info exists ::env(CI_SDC)]} {
  read_sdc $::env(CI_SDC)
} else {
  read_sdc $::env(LDPC_SDC_FILE)
}
if {$::unmatched > 0} {
  fail "$::unmatched constraint queries match nothing"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints and unclocked registers
set setup_report $::env(REPORTS_DIR)/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set stream [open $setup_report]
set setup_text [string trim [read $stream]]
close $stream
if {$setup_text ne ""} {
  puts $setup_text
  fail "check_setup reports unconstrained endpoints or unclocked registers"
}

# Macros
set m4_pitch [expr {round(0.048 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    fail "macro $name is off the site grid"
  }
  if {[$box yMin] % $m4_pitch != 0} {
    fail "macro $name is off the M4 track grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros instead of 10"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "CHECK unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins are unconnected"
}

# The cells are not yet legalized onto the rails, so the grid is checked
# without them; their pins are covered above.
source $::env(LDPC_FLOW_DIR)/layer_rc.tcl
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "check_power_grid -net $net: $message"
  }
}

set status [open $::env(RESULTS_DIR)/ci_check.status w]
if {[llength $::failures] == 0} {
  puts $status pass
  puts "ci_check: all checks passed"
} else {
  puts $status fail
  puts "ci_check: [llength $::failures] checks failed"
}
close $status
