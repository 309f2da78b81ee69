# Leaf loads of every flip-flop output, counted through buffers and inverters.
source [file join [file dirname [info script]] load_design.tcl]
set check fanout
set limit 24

check_file $check $::arg(odb)
read_db $::arg(odb)
set block [ord::get_db_block]

proc is_repeater {master} {
    regexp {^(BUF|INV|HB[0-9]|CKINV)} [$master getName]
}

proc is_register {master} {
    regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]
}

# Leaf loads below a net: {count clock_pins}
proc leaves {net visited} {
    upvar $visited seen
    if {[info exists seen([$net getId])]} { return {0 0} }
    set seen([$net getId]) 1
    set count [llength [$net getBTerms]]
    set clocks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr clocks
        } elseif {[is_repeater $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lassign [leaves [$out getNet] seen] below below_clocks
                    incr count $below
                    incr clocks $below_clocks
                }
            }
        } else {
            incr count
        }
    }
    return [list $count $clocks]
}

set counts {}
set clock_outputs {}
set registers 0
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} continue
    incr registers
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        array unset seen
        lassign [leaves $net seen] count clocks
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$clocks || [$net getSigType] eq "CLOCK"} {
            lappend clock_outputs $pin
            continue
        }
        lappend counts [list $pin $count]
    }
}
if {!$registers} { fail $check "no flip-flops in $::arg(odb)" }

puts "$check: $registers registers, [llength $counts] outputs counted, limit $limit leaf loads"
puts "$check: left out [llength $clock_outputs] outputs that reach clock pins (dividers and gates), since the clock tree builder buffers clock nets"
puts "$check: scan_en is a port net and no register output, so it is never counted; SI pins of the chains count as loads"
set ranked [lsort -integer -decreasing -index 1 $counts]
set over {}
foreach entry $ranked {
    if {[lindex $entry 1] > $limit} { lappend over $entry }
}
foreach entry [lrange $ranked 0 9] {
    puts [format "  %5d  %s" [lindex $entry 1] [lindex $entry 0]]
}
if {[llength $over]} {
    foreach entry $over { puts [format "over: %5d  %s" [lindex $entry 1] [lindex $entry 0]] }
    fail $check "[llength $over] register outputs reach more than $limit leaf loads"
}
puts "$check: PASS"
