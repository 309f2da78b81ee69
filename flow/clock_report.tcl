# Clock tree figures: insertion, skew, SRAM offsets, port registers, slew

source /opt/signoff/sdc.tcl

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# {instance {corner seconds}} of every register of the clock, and the means
proc register_latencies {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set by_instance {}
  dict for {pin corners} $pins {
    dict set by_instance [get_full_name [$pin instance]] $corners
  }
  return [list $by_instance $means]
}

# {corner seconds} of the rising clock edge at a pin
proc pin_arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    utl::error FLW 961 "no rising edge of $clock at $pin_name"
  }
  return [dict get $times $clock]
}

# Registers that launch into or capture from an SRAM, traced through logic
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]
}

proc sram_neighbours {sram} {
  set found {}
  set seen {}
  set inst [[ord::get_db_block] findInst $sram]
  set backward {}
  set forward {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lappend backward $net
    } else {
      lappend forward $net
    }
  }
  for {set depth 0} {$depth < 24 && [llength $backward] > 0} {incr depth} {
    set next {}
    foreach net $backward {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
          continue
        }
        set driver [$iterm getInst]
        if {[dict exists $seen $driver]} {
          continue
        }
        dict set seen $driver 1
        if {[is_register $driver]} {
          dict set found [$driver getName] 1
          continue
        }
        if {[[$driver getMaster] getType] eq "BLOCK" || [string match ICG* [[$driver getMaster] getName]]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set backward $next
  }
  set seen {}
  for {set depth 0} {$depth < 24 && [llength $forward] > 0} {incr depth} {
    set next {}
    foreach net $forward {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $seen $load]} {
          continue
        }
        dict set seen $load 1
        if {[is_register $load]} {
          dict set found [$load getName] 1
          continue
        }
        if {[[$load getMaster] getType] eq "BLOCK" || [string match ICG* [[$load getMaster] getName]]} {
          continue
        }
        foreach output [$load getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set forward $next
  }
  set names {}
  foreach name [dict keys $found] {
    lappend names [get_full_name [get_cells $name]]
  }
  return $names
}

# {corner seconds}: mean latency of the given registers
proc mean_of {latencies names} {
  set sums {}
  set count 0
  foreach name $names {
    if {![dict exists $latencies $name]} {
      continue
    }
    incr count
    dict for {corner time} [dict get $latencies $name] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0) + $time}]
    }
  }
  if {$count == 0} {
    return {}
  }
  return [dict map {corner sum} $sums {expr {$sum / $count}}]
}

# clk registers one logic cone away from the D inputs or outputs of the
# named registers of another clock
proc crossing_registers {names} {
  set found {}
  set seen {}
  set backward {}
  set forward {}
  foreach name $names {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D"} {
        lappend backward $net
      } elseif {$pin in {Q QN}} {
        lappend forward $net
      }
    }
  }
  foreach {direction nets} [list backward $backward forward $forward] {
    for {set depth 0} {$depth < 24 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set io [$iterm getIoType]
          if {($direction eq "backward" && $io ne "OUTPUT") || ($direction eq "forward" && $io ne "INPUT")} {
            continue
          }
          set inst [$iterm getInst]
          if {[dict exists $seen $inst]} {
            continue
          }
          dict set seen $inst 1
          if {[is_register $inst]} {
            dict set found [get_full_name [get_cells [$inst getName]]] 1
            continue
          }
          if {[[$inst getMaster] getType] eq "BLOCK" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
          }
          foreach other [$inst getITerms] {
            if {($direction eq "backward" && [$other getIoType] eq "INPUT") ||
                ($direction eq "forward" && [$other getIoType] eq "OUTPUT")} {
              set other_net [$other getNet]
              if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND CLOCK}} {
                lappend next $other_net
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

# Registers one logic cone away from a data port (scan, reset and clocks aside)
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(scan_|rst_n$|axi_rst_n$|clk$|axi_clk$)} $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set outward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    for {set depth 0} {$depth < 24 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set io [$iterm getIoType]
          if {($outward && $io ne "INPUT") || (!$outward && $io ne "OUTPUT")} {
            continue
          }
          set inst [$iterm getInst]
          if {[dict exists $seen $inst]} {
            continue
          }
          dict set seen $inst 1
          if {[is_register $inst]} {
            dict set found [get_full_name [get_cells [$inst getName]]] 1
            continue
          }
          if {[[$inst getMaster] getType] eq "BLOCK" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getIoType] eq ($outward ? "OUTPUT" : "INPUT") && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

proc sram_instances {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc clock_report {path} {
  set out [open $path w]
  sta::worst_slack_cmd max

  # Insertion and spread by clock and corner
  set latencies {}
  foreach clock {clk axi_clk} {
    lassign [register_latencies $clock] by_instance means
    dict set latencies $clock $by_instance
    foreach corner [dict keys $means] {
      set times {}
      dict for {name corners} $by_instance {
        lappend times [dict get $corners $corner]
      }
      puts $out [format "insertion %-8s %-5s registers %6d  min %7s  mean %7s  max %7s  spread %6s ps" \
        $clock $corner [llength $times] [ps [tcl::mathfunc::min {*}$times]] \
        [ps [dict get $means $corner]] [ps [tcl::mathfunc::max {*}$times]] \
        [ps [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]]
    }
    dict set latencies ${clock}_means $means
  }

  # SRAMs ahead of their neighbours
  set clk_latencies [dict get $latencies clk]
  foreach sram [sram_instances] {
    set sram_times [pin_arrival $sram/clk clk]
    set neighbours [sram_neighbours $sram]
    set near [mean_of $clk_latencies $neighbours]
    set line [format "sram %-48s" $sram]
    foreach corner [dict keys $near] {
      append line [format "  %s pin %6s flops %6s ahead %6s" $corner \
        [ps [dict get $sram_times $corner]] [ps [dict get $near $corner]] \
        [ps [expr {[dict get $near $corner] - [dict get $sram_times $corner]}]]]
    }
    puts $out "$line ps ([llength $neighbours] registers)"
  }

  # Registers on port paths against the mean
  set port_registers [port_registers]
  foreach clock {clk axi_clk} {
    set means [dict get $latencies ${clock}_means]
    set by_instance [dict get $latencies $clock]
    foreach corner [dict keys $means] {
      set worst 0.0
      set worst_name ""
      set count 0
      set outside 0
      foreach name $port_registers {
        if {![dict exists $by_instance $name]} {
          continue
        }
        incr count
        set off [expr {abs([dict get $by_instance $name $corner] - [dict get $means $corner])}]
        if {$off > 30e-12} {
          incr outside
        }
        if {$off > $worst} {
          set worst $off
          set worst_name $name
        }
      }
      puts $out [format "port registers %-8s %-5s %5d  worst %6s ps from the mean  over 30 ps %4d  %s" \
        $clock $corner $count [ps $worst] $outside $worst_name]
    }
  }

  # Clock pin slew, worst corner
  set worst 0.0
  set over 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > 60.0} {
      incr over
    }
    set worst [expr {max($worst, $slew)}]
  }
  puts $out [format "clock pin slew worst %.1f ps, %d pins over 60 ps (worst corner loaded)" $worst $over]
  close $out

  report_clock_skew -setup >> $path
  set stream [open $path]
  puts [read $stream]
  close $stream
}
