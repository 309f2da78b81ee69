# Scan chains in the order of the built clock tree (sourced by cts_post.tcl)
#
# scan_stitch.tcl orders the flops along bands before there is a tree, so
# neighbours in a chain often hang on different leaves of it. In run r05
# that left 10,818 shift paths short of hold after the tree, with up to
# 106 ps of skew between neighbours, and repair stopped at -70 ps after
# 6,096 buffers. Here each chain keeps its flops, its length, its ends and
# its lockup latch, but the clk flops of each chain are taken leaf by leaf:
# flops on one leaf net follow one another, so only the steps from one leaf
# to the next see skew. Leaves come in the order in which the old chain
# first reached them, which keeps the chain local, and each run of flops
# keeps its first and last flop.

namespace eval scan_restitch {
  variable block [ord::get_db_block]
}

# The cell that drives a net, or "" for a port or an undriven net
proc scan_restitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a pin's net back through the buffers that repair put on it, and
# stops at a port's input buffer, a flop, a latch or a port.
proc scan_restitch::source_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      utl::error FLW 971 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    if {[llength [$net getBTerms]] > 0} {
      return [list port $net ""]
    }
    set drv [driver $net]
    if {$drv eq ""} {
      utl::error FLW 972 "net [$net getName] has no driver"
    }
    set inst [$drv getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $net $inst]
    }
    if {[string match DLL* $master]} {
      return [list latch $net $inst]
    }
    if {[string match input* [$inst getName]]} {
      return [list port $net $inst]
    }
    if {![string match BUF* $master]} {
      utl::error FLW 973 "scan path through [$inst getName] ($master)"
    }
    set input_net [[$inst findITerm A] getNet]
    if {$input_net ne "NULL" && [llength [$input_net getBTerms]] > 0} {
      # the port's own buffer, whatever its name: run r06 lost the buffers
      # of scan_in[1] and scan_in[7], which were not named input*
      return [list port $net $inst]
    }
    set net $input_net
  }
}

# Removes buffers that drive nothing any more, and their input nets if
# those are left without loads
proc scan_restitch::sweep {net} {
  variable block
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set drv [driver $net]
    if {$loads > 0 || $drv eq ""} {
      break
    }
    set inst [$drv getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match input* [$inst getName]]} {
      break
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
    incr removed
  }
  return $removed
}

proc scan_restitch::run {} {
  variable block
  set chains 16
  set moved 0
  set swept 0
  set before_steps 0
  set after_steps 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    # Walk the chain back from its output buffer
    set out_buffer [$block findInst "scan_out_buffer_$chain"]
    if {$out_buffer eq "NULL"} {
      utl::error FLW 974 "no scan_out_buffer_$chain"
    }
    set sink [$out_buffer findITerm A]
    set elements {}
    while {1} {
      lassign [source_of $sink] kind net inst
      lappend elements [list $kind $net $inst $sink]
      if {$kind eq "port"} {
        break
      }
      set sink [$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]]
      if {[llength $elements] > 2000} {
        utl::error FLW 975 "chain $chain does not reach its scan_in port"
      }
    }
    # elements, from scan_in: {kind source_net inst sink_pin}; the first is
    # the port, whose sink pin is the first element's input
    set elements [lreverse $elements]

    # Runs of flops between the port, the latch and the output buffer; each
    # run has one clock
    set run {}
    set runs {}
    foreach element [lrange $elements 1 end] {
      lassign $element kind net inst sink
      if {$kind eq "flop"} {
        lappend run $inst
      } else {
        if {[llength $run] > 0} {
          lappend runs $run
        }
        set run {}
      }
    }
    if {[llength $run] > 0} {
      lappend runs $run
    }

    foreach run $runs {
      # The pin that the run's last flop drives, and the net that feeds its
      # first flop, both traced through repair buffers
      set first [lindex $run 0]
      set last [lindex $run end]
      set head_net [lindex [source_of [$first findITerm SI]] 1]
      # Each element holds the pin that its source drives
      set tail_sink ""
      foreach element $elements {
        lassign $element kind net inst sink
        if {$inst eq $last} {
          set tail_sink $sink
        }
      }
      if {$tail_sink eq ""} {
        utl::error FLW 976 "chain $chain: no sink after [$last getName]"
      }

      # Leaf order: first reach in the old order
      set leaves {}
      foreach inst $run {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
      }
      # The run's last flop stays last, since it drives the latch or the
      # scan_out buffer beside it: its leaf goes to the end, and it to the
      # end of its leaf.
      set last_leaf [[[$last findITerm CLK] getNet] getName]
      set order {}
      dict for {leaf members} $leaves {
        if {$leaf ne $last_leaf} {
          lappend order {*}$members
        }
      }
      set members [dict get $leaves $last_leaf]
      set at [lsearch -exact $members $last]
      lappend order {*}[lreplace $members $at $at] $last
      if {[lindex $order 0] ne $first} {
        # the first and last flop share a leaf: the run stays as it was
        set order $run
      }
      set before_steps [expr {$before_steps + [leaf_steps $run]}]
      set after_steps [expr {$after_steps + [leaf_steps $order]}]

      # Rewire: each SI from the previous flop's QN net, the tail from the
      # last flop's
      set old_nets {}
      foreach inst $run {
        set si [$inst findITerm SI]
        lappend old_nets [[$si getNet] getName]
        $si disconnect
      }
      lappend old_nets [[$tail_sink getNet] getName]
      $tail_sink disconnect
      set previous $head_net
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      $tail_sink connect $previous
      # By name, since a sweep may remove a net that is listed later
      foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          incr swept [sweep $net]
        }
      }
      incr moved [llength $run]
    }
  }
  utl::info FLW 977 "scan chains by clock leaf: $moved clk flops, leaf changes along the chains $before_steps before and $after_steps after, $swept buffers removed"
}

proc scan_restitch::leaf_steps {insts} {
  set steps 0
  set previous ""
  foreach inst $insts {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr steps
    }
    set previous $leaf
  }
  return $steps
}

scan_restitch::run
