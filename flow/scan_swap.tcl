# Scan flop swap (POST_FLOORPLAN_TCL)
#
# Every DFFHQN becomes the SDFH of the same drive and threshold, which has the
# same CLK, D and QN pins plus SE and SI. The reset synchronizers' flops stay
# plain and out of the chains.

set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match *reset_sync* $name] && [regexp {stage[12]} $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no SDFHx${drive}_ASAP7_75t_$flavour for $name"
  }

  # swapMaster refuses a master with more pins, so the flop is rebuilt
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
utl::info FLW 923 "swapped $swapped flops to SDFH, kept $kept synchronizer flops, $left other flops left"
if {$left != $kept} {
  utl::error FLW 924 "[expr {$left - $kept}] flops have no scan twin"
}

# Net names without the checkout's path (flow/views/names.tcl): from here
# on, the database, the final netlist, the GDS and the SPEF name the 64
# check-store nets of the inlined gf_multiply after rtl/, wherever the
# checkout lies.
source [file join $::env(LDPC_FLOW_DIR) views names.tcl]
views_relative_names
