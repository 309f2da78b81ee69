# Figures of a placed block for runs/runs.csv: REPORT_ODB in, REPORT_OUT prefix

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(LDPC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out [open $::env(REPORT_OUT).txt w]
proc figure {name value} {
  upvar out out
  puts $out [format "%-22s %s" $name $value]
  puts [format "FIGURE %-22s %s" $name $value]
}

# Timing by corner
foreach corner {slow fast} {
  figure "setup_wns_${corner}_ps" [format %.1f [worst_slack -corner $corner -max]]
  figure "setup_tns_${corner}_ps" [format %.1f [total_negative_slack -corner $corner -max]]
  figure "hold_wns_${corner}_ps" [format %.1f [worst_slack -corner $corner -min]]
}

# Cells
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
figure cells $cells
figure cell_area_um2 [format %.0f $area]
figure utilization_pct [format %.1f [expr {100 * ($area + $macro_area) / $core_area}]]
figure slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]

# Worst paths at the slow corner, with scan as timed in the flow
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format summary > $::env(REPORT_OUT)_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format summary > $::env(REPORT_OUT)_hold.rpt

# Functional mode, as sign-off times it
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
  figure "func_setup_wns_${corner}_ps" [format %.1f [worst_slack -corner $corner -max]]
  figure "func_setup_tns_${corner}_ps" [format %.1f [total_negative_slack -corner $corner -max]]
  figure "func_hold_wns_${corner}_ps" [format %.1f [worst_slack -corner $corner -min]]
}
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format summary > $::env(REPORT_OUT)_func_paths.rpt
report_checks -corner slow -path_delay max -fields {fanout cap} > $::env(REPORT_OUT)_func_worst.rpt
unset_case_analysis [get_ports scan_en]

# Congestion from a global route
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
catch {global_route -congestion_report_file $::env(REPORT_OUT)_congestion.rpt -allow_congestion -verbose} message
figure global_route [string range $message 0 60]
close $out
