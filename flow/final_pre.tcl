# Before the final report (PRE_FINAL_REPORT_TCL)

source $::env(LDPC_FLOW_DIR)/layer_rc.tcl

# Net names apart from instance names
#
# insert_buffer numbers its buffer and its net from one counter, so a buffer
# and a net given the same base name can end up with one name, which a
# Verilog reader refuses (run r06: axi_clk_delay6034 was both). Such nets
# get a suffix; hooks now give their nets names of their own.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new "${name}_net"
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
utl::info FLW 995 "renamed $renamed nets that shared a name with an instance"
