# Judgement of a hold ECO round on the database it wrote: ECO_IN, ECO_JUDGE_SPEF, ECO_JUDGE_OUT
#
# ECO_JUDGE_STEP=extract writes a fresh OpenRCX extraction of ECO_IN and
# never writes the database, since extract_parasitics reorders its wires
# and a database written after it loses the detailed route's patches (run
# r07). ECO_JUDGE_STEP=corner times that extraction with the one corner of
# CORNERS loaded and appends its worst slacks to ECO_JUDGE_OUT.

source $::env(SCRIPTS_DIR)/load.tcl

if {$::env(ECO_JUDGE_STEP) eq "extract"} {
  read_db $::env(ECO_IN)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_JUDGE_SPEF)
  exit
}

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 988 "a judgement loads one corner, not $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
# Parasitics before the SDC, as sign-off reads them: the SDC picks its port
# budgets' register on the arrivals that it finds. With the SDC first, the
# pick at FF on r16's layout stood 18.4 ps after the extracted mean, and
# this judgement read +8.3 ps at FF where sign-off read -7.3 ps
# (sr_data[7] to u_sr_ingress/data_pin[7]).
read_spef $::env(ECO_JUDGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set setup [worst_slack -max]
set hold [worst_slack -min]
set under [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 6.0]]
utl::info FLW 989 [format "judged %s at %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps, %d endpoints under 6 ps" \
  [file tail $::env(ECO_IN)] $corner $setup [total_negative_slack -max] $hold [total_negative_slack -min] $under]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1

set channel [open $::env(ECO_JUDGE_OUT) a]
puts $channel [format "%s %.2f %.2f %d" $corner $setup $hold $under]
close $channel
