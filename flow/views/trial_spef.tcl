# Port wires of the trial top's copies, for trial_sdc.tcl
#
# read_spef -path puts a port net's parasitics on the trial top's net, as
# the timer wants, but its port node on the copy's pin (u0/sr_data[7])
# where the timer looks for the top port (u0_sr_data[7]). Read that way,
# the copies' port wires had no delay to or from the top port: the input
# port did not count as annotated, and the 9 kOhm, 42 fF wire of
# scan_out[15] added 0 ps where the block's own timing gives 201 ps at FF.
#
# trial_port_spef writes each of the block's port nets again, once for each
# copy, on the trial top's net and with the top port as its port node, and
# the copy's prefix on every pin and inner node. A coupling capacitance to
# another net is written to ground, as read_spef reads it. It returns the
# block's ports that have a port net (a *P entry).

# The block's netlist view is flat, so a / in one of its names is part of
# the name: escaped, it stays one name under the copy's prefix.
proc trial_spef_flat {name} {
  return [regsub -all {([^\\])/} $name {\1\\/}]
}

proc trial_port_spef {block copies path} {
  set input [open $block r]
  set names [dict create]
  set nets {}
  set section header
  set units {}
  while {[gets $input line] >= 0} {
    if {$section eq "header"} {
      if {[regexp {^\*(T_UNIT|C_UNIT|R_UNIT|L_UNIT|DIVIDER|DELIMITER|BUS_DELIMITER)\s} $line]} {
        lappend units $line
      } elseif {$line eq "*NAME_MAP"} {
        set section map
      }
      continue
    }
    if {$section eq "map"} {
      if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
        dict set names $index $name
        continue
      }
      if {[string match {\*D_NET *} $line]} {
        set section nets
      } else {
        continue
      }
    }
    if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)$} $line -> net total]} {
      set lines {}
      while {[gets $input line] >= 0 && $line ne "*END"} {
        lappend lines $line
      }
      if {[lsearch -regexp $lines {^\*P\s}] >= 0} {
        lappend nets [list $net $lines]
      }
    }
  }
  close $input
  if {$units ne [list {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []} {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY}]} {
    error "unexpected SPEF header in $block: $units"
  }
  if {![llength $nets]} {
    error "no port nets in $block"
  }

  # Each copy's part of a port net: its port, direction, pins and capacitance on each node
  set ported {}
  set parts {}
  foreach entry $nets {
    lassign $entry net lines
    set port ""
    set pins {}
    foreach line $lines {
      if {[regexp {^\*P\s+(\S+)\s+([IOB])} $line -> name direction]} {
        if {$port ne "" || $direction eq "B"} {
          error "port net $net: [expr {$port ne "" ? "a second port $name" : "inout port $name"}]"
        }
        set port $name
        set side $direction
      } elseif {[regexp {^\*I\s+(\S+)\s+([IOB])} $line -> pin direction]} {
        lappend pins $pin $direction
      }
    }
    lappend ported $port
    foreach copy $copies {
      set top_net ${copy}_$port
      set node_names [dict create $port $top_net]
      set conn [list "*P $top_net $side"]
      foreach {pin direction} $pins {
        if {![regexp {^(\*\d+):(\S+)$} $pin -> index terminal] || ![dict exists $names $index]} {
          error "port net $net: cannot read pin $pin"
        }
        set name "$copy/[trial_spef_flat [dict get $names $index]]:$terminal"
        dict set node_names $pin $name
        lappend conn "*I $name $direction"
      }
      # A node of this net: the port, a pin, or net:index
      set map_node [list apply {{node_names net top_net node} {
        if {[dict exists $node_names $node]} {
          return [dict get $node_names $node]
        }
        if {[regexp {^(\S+):(\d+)$} $node -> base index] && $base eq $net} {
          return "$top_net:$index"
        }
        return ""
      }} $node_names $net $top_net]
      set caps [dict create]
      set resistors {}
      set section ""
      foreach line $lines {
        if {$line in {*CONN *CAP *RES}} {
          set section $line
          continue
        }
        if {$section eq "*CAP"} {
          set fields [regexp -all -inline {\S+} $line]
          if {[llength $fields] == 3} {
            lassign $fields - node value
            set name [{*}$map_node $node]
          } elseif {[llength $fields] == 4} {
            lassign $fields - first second value
            set name [{*}$map_node $first]
            if {$name eq ""} {
              set name [{*}$map_node $second]
            }
          } else {
            error "port net $net: cannot read capacitance line: $line"
          }
          if {$name eq "" || ![string is double -strict $value]} {
            error "port net $net: no node of its own in: $line"
          }
          dict set caps $name [expr {([dict exists $caps $name] ? [dict get $caps $name] : 0.0) + $value}]
        } elseif {$section eq "*RES"} {
          if {![regexp {^\d+\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> first second value]} {
            error "port net $net: cannot read resistance line: $line"
          }
          set a [{*}$map_node $first]
          set b [{*}$map_node $second]
          if {$a eq "" || $b eq ""} {
            error "port net $net: resistor off its own net: $line"
          }
          lappend resistors [list $a $b $value]
        }
      }
      lappend parts [list $top_net $conn $caps $resistors]
    }
  }

  set output [open $path w]
  puts $output "// Generated by flow/views/trial_spef.tcl from [file tail $block]: the copies' port wires on the trial top's nets"
  puts $output {*SPEF "ieee 1481-1999"}
  puts $output {*DESIGN "ldpc_decoder_trial"}
  puts $output {*DATE ""}
  puts $output {*VENDOR ""}
  puts $output {*PROGRAM "flow/views/trial_spef.tcl"}
  puts $output {*VERSION ""}
  puts $output {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"}
  puts $output [join $units \n]
  foreach part $parts {
    lassign $part top_net conn caps resistors
    set total 0.0
    dict for {node value} $caps {
      set total [expr {$total + $value}]
    }
    puts $output "\n*D_NET $top_net [format %.6g $total]\n*CONN\n[join $conn \n]\n*CAP"
    set count 0
    dict for {node value} $caps {
      puts $output "[incr count] $node [format %.6g $value]"
    }
    puts $output "*RES"
    set count 0
    foreach resistor $resistors {
      puts $output "[incr count] [join $resistor]"
    }
    puts $output "*END"
  }
  close $output
  return $ported
}
