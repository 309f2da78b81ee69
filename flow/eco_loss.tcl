# Hold of the ECO's repair before its route, and of its routed result, endpoint by endpoint
#
# ECO_LOSS_STEP=repair repeats the repair of eco.tcl on ECO_IN with ECO_SPEF
# and the same margins, and writes each endpoint's hold at both corners as
# the repair saw it, then once more after legalization. ECO_LOSS_STEP=routed
# reads the ECO's written database with a fresh extraction (ECO_SPEF) and
# writes the same table. Tables go to ECO_LOSS_OUT.TAG.tsv, worst paths to
# ECO_LOSS_OUT.TAG.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]

proc hold_table {tag} {
  set channel [open $::env(ECO_LOSS_OUT).$tag.tsv w]
  puts $channel "corner\tendpoint\tslack\tarrival\trequired"
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                        -endpoint_path_count 1 -slack_max 15.0] {
      puts $channel [format "%s\t%s\t%.2f\t%.2f\t%.2f" $corner [get_full_name [$path_end pin]] \
        [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end data_arrival_time]] \
        [sta::time_sta_ui [$path_end data_required_time]]]
    }
  }
  close $channel
  set channel [open $::env(ECO_LOSS_OUT).$tag.rpt w]
  close $channel
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min -corner $corner -group_path_count 20 -fields {cap slew fanout} \
      -digits 2 >> $::env(ECO_LOSS_OUT).$tag.rpt
  }
  foreach corner $::env(CORNERS) {
    utl::info FLW 945 [format "%s, %s: setup WNS %.1f, hold WNS %.1f ps" $tag $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

if {$::env(ECO_LOSS_STEP) eq "routed"} {
  hold_table routed
  exit
}

# The repair of eco.tcl
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
hold_table input
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
source $::env(LDPC_FLOW_DIR)/hold_fix.tcl
if {[worst_slack -min] < 0} {
  hold_fix $hold_margin
}
hold_table repaired

# Legalization as in eco.tcl, then the moves it made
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
set wanted {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set wanted [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(ECO_LOSS_OUT).moves.tsv w]
puts $channel "instance\tmaster\tmove_um"
dict for {name location} $wanted {
  set inst [$block findInst $name]
  lassign $location x y
  lassign [$inst getLocation] new_x new_y
  puts $channel [format "%s\t%s\t%.3f" $name [[$inst getMaster] getName] \
    [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]]
}
close $channel
estimate_parasitics -placement
hold_table legalized_placement_estimate
