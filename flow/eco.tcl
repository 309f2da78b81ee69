# Hold ECO on the routed database, the last change to the layout: ECO_IN in, ECO_OUT out
#
# ECO_SPEF is the extraction of the final report for the same wires, read
# for each corner. The clock trim before this step changes no wire, so the
# flow's extraction still holds for its output. Without ECO_SPEF, sign-off's
# own extraction (ECO_SPEF_DIR, CORNER.spef) or an OpenRCX extraction of
# ECO_IN is read. Only new and resized cells move: the rest are locked
# around legalization. Nets whose pins changed or moved lose their wires
# and are routed again, incrementally, in global and detailed routing.
# ECO_HOLD_MARGIN and ECO_SETUP_MARGIN are in ps.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)

# Each stage sets the dont-use list itself, since a database does not keep
# it. Without it the hold repair of run r10 made all 244 of its buffers
# HB4xp67, which the platform bars.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(LDPC_FLOW_DIR)/port_reference.tcl
read_sdc $::env(LDPC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]

proc read_parasitics {} {
  if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(ECO_SPEF)
    }
    return "the final report's extraction $::env(ECO_SPEF)"
  }
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    # Sign-off names its corners SS, TT and FF
    set names {slow SS typical TT fast FF}
    foreach corner $::env(CORNERS) {
      set path $::env(ECO_SPEF_DIR)/[dict get $names $corner].spef
      if {![file exists $path]} {
        utl::error FLW 981 "no parasitics for corner $corner at $path"
      }
      read_spef -corner $corner $path
    }
    return "sign-off's extraction"
  }
  # Note that extract_parasitics reorders the database's wires, and a
  # database written after it loses the detailed route's patch shapes (seen
  # in the clock ECO of run r07). Here the route is redone before writing.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set path $::env(RESULTS_DIR)/eco_extracted.spef
  write_spef $path
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $path
  }
  return "OpenRCX extraction of the input"
}

proc slack_line {tag} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 982 [format "%s, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $tag $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

set source [read_parasitics]
utl::info FLW 983 "parasitics from $source"
port_reference::choose
port_reference::apply
slack_line "before the ECO"

# The session must read its input as the one-corner judgement of the same
# database and parasitics does (ECO_AGREE, lines "corner setup hold
# under"): setup and hold at SS and hold at FF, within 0.05 ps. Setup at FF
# is left out, since port_reference.tcl moves -max budgets for SS. The
# first form of port_reference.tcl read SS setup -15.5 ps and SS hold
# +10.6 ps here where the judgement read +24.19 and -6.60 (run r16).
if {[info exists ::env(ECO_AGREE)] && $::env(ECO_AGREE) ne ""} {
  set channel [open $::env(ECO_AGREE) r]
  set judged {}
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[scan $line "%s %f %f %d" corner setup hold under] != 4} {
      utl::error FLW 942 "unreadable judgement line in $::env(ECO_AGREE): $line"
    }
    dict set judged $corner [list $setup $hold]
  }
  close $channel
  foreach {corner side index} {slow max 0 slow min 1 fast min 1} {
    if {![dict exists $judged $corner]} {
      utl::error FLW 942 "no $corner line in $::env(ECO_AGREE)"
    }
    set own [worst_slack -corner $corner -$side]
    set other [lindex [dict get $judged $corner] $index]
    if {abs($own - $other) > 0.05} {
      utl::error FLW 943 [format "%s %s slack %.2f ps in this session, %.2f ps in the judgement %s" \
        $corner $side $own $other $::env(ECO_AGREE)]
    }
  }
  utl::info FLW 943 "setup and hold at SS and hold at FF agree with $::env(ECO_AGREE) within 0.05 ps"
} else {
  utl::warn FLW 943 "no judgement given (ECO_AGREE): the session's slacks are not compared"
}

# Fill comes out, so that buffers find room
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::info FLW 984 "removed $fillers fill cells"

# Where every cell stands, and on what master, before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
source $::env(LDPC_FLOW_DIR)/hold_fix.tcl
if {[worst_slack -min] < 0} {
  hold_fix $hold_margin
}

# Only new and resized cells move in legalization
source $::env(LDPC_FLOW_DIR)/padding.tcl
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized or moved cells lose their wires
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 985 "$changed cells new, resized or moved; [dict size $touched] nets to route again"

global_route -end_incremental

# The clock rule stays as the tree step set it, so this route keeps it too
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Fill again, and every new cell on the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  utl::error FLW 986 "unrouted nets after the ECO"
}
write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc

# Slack on the new wires, by an OpenRCX extraction after the database is written
unset -nocomplain ::env(ECO_SPEF) ::env(ECO_SPEF_DIR)
read_parasitics
slack_line "after the ECO"
