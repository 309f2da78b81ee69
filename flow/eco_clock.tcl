# Crossing balance on the routed database: ECO_IN in, ECO_OUT out
#
# The axi_clk root is delayed by a chain of BUFx2 cells to the mean arrival
# of the clk registers that talk to it, judged with placement parasitics in
# the tree step. On the routed layout of run r07 the clk tree came out 47 ps
# faster at SS than that estimate, while the cell-bound chain did not, so
# axi_clk arrived 54 ps after those registers and the clk to axi_clk paths
# missed hold. Here the chain's buffers are swapped to SLVT, one at a time
# from the root, until axi_clk is no longer late at SS. The SLVT buffer has
# the same footprint and pins, so no wire changes and the route stands.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LDPC_FLOW_DIR)/clock_report.tcl

# Routed parasitics from the flow's own extraction of ECO_IN. Extracting
# here would reorder the wires in the database, and the written database
# then lost the patch shapes of the detailed route.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set block [ord::get_db_block]
proc crossing_gap {} {
  lassign [register_latencies clk] clk_latencies clk_means
  lassign [register_latencies axi_clk] axi_latencies axi_means
  set near [mean_of $clk_latencies [crossing_registers [dict keys $axi_latencies]]]
  return [list [expr {[dict get $axi_means slow] - [dict get $near slow]}] \
               [expr {[dict get $axi_means fast] - [dict get $near fast]}]]
}
proc slack_line {tag} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 991 [format "%s, %s: setup WNS %.1f, hold WNS %.1f TNS %.1f ps" $tag $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] \
      [total_negative_slack -corner $corner -min]]
  }
}

# Root chain, in order from the port
set chain {}
set net [[$block findBTerm axi_clk] getNet]
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match axi_clk_delay* [$inst getName]]} {
      set next $inst
    }
  }
  if {$next eq ""} {
    break
  }
  lappend chain $next
  set net [[$next findITerm Y] getNet]
}
utl::info FLW 992 "[llength $chain] buffers on the axi_clk root"

lassign [crossing_gap] gap_slow gap_fast
utl::info FLW 993 [format "before: axi_clk %s ps after the crossing's clk registers at SS, %s ps at FF" \
  [ps $gap_slow] [ps $gap_fast]]
slack_line "before"

# Swap while axi_clk is late at SS, and stop before it is 10 ps early at FF
set swapped 0
foreach inst $chain {
  if {$gap_slow <= 0 || $gap_fast < -10e-12} {
    break
  }
  set cell [get_cells [$inst getName]]
  replace_cell $cell BUFx2_ASAP7_75t_SL
  incr swapped
  lassign [crossing_gap] gap_slow gap_fast
}
utl::info FLW 994 [format "%d buffers to SLVT: axi_clk %s ps after the crossing's clk registers at SS, %s ps at FF" \
  $swapped [ps $gap_slow] [ps $gap_fast]]
slack_line "after"

write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
