# Net names without the checkout's path
#
# Yosys names the result of an inlined Verilog function after the source
# file as it was read, with its absolute path
# (gf_multiply$func$/path/to/checkout/rtl/check_row.v:142$11665.$result[0]),
# and the flow keeps 64 such nets. A view written from a checkout elsewhere
# would then differ from the committed one. Each such net is renamed with
# the path cut back to rtl/: by the flow right after the scan flop swap at
# the floorplan (flow/scan_swap.tcl), so that the databases, the final
# netlist, the SPEF and the GDS are free of the path, and again in each
# views session before a netlist or SPEF is written or read against the
# database (nothing to do on a database that the flow renamed; the
# database file is not changed). The database keeps the slashes of such a
# name escaped (gf_multiply$func$\/path\/rtl\/check_row.v:...), and so
# does the new one.
proc views_relative_names {} {
  set renamed 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[regsub {\$func\$\\/[^:$]*\\/rtl\\/} $name {$func$rtl\\/} relative]} {
      if {![$net rename $relative]} {
        error "views: cannot rename net $name to $relative"
      }
      incr renamed
    }
  }
  # A name with an absolute path left over stops the view
  foreach net [[ord::get_db_block] getNets] {
    if {[string match {*$func$\\/*} [$net getName]]} {
      error "views: net [$net getName] still names an absolute path"
    }
  }
  puts "views: $renamed net names without the checkout's path"
}
