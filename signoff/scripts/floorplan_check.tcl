# Floorplan rules of the placed block: outline, macros, keep-outs, pins, layers and scan chains.
source [file join [file dirname [info script]] load_design.tcl]
set check floorplan_check

# Rules
set target_utilization 48.0
# The outline is frozen from one synthesis, so later RTL fixes move the figure a little. One point is
# about 730 um2 of cells, 7% of the logic, which covers such drift but not a core sized for another design.
set utilization_tolerance 1.0
set target_aspect 1.5
set aspect_tolerance 0.01
set keepout_um 1.08
set top_signal_level 7
set chain_count 16
set chain_spread 4
set side_patterns {
    west {sr_*}
    east {dec_*}
    north {s_axi_* axi_clk axi_rst_n}
    south {clk rst_n scan_*}
}
set synchronizer_first {*reset_sync*stage1*}

check_file $check $::arg(odb)
check_file $check $::arg(synth)
read_db $::arg(odb)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc verdict {item ok message} {
    global check failures
    if {$ok} {
        puts "pass  $item: $message"
    } else {
        puts "FAIL  $item: $message"
        incr failures
    }
}

proc microns {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc is_physical {master} {
    regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]
}

proc is_repeater {master} {
    regexp {^(BUF|INV|HB[0-9]|CKINV)} [$master getName]
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Utilization, as the outline was sized: synthesized cells plus macros over the core
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::arg(synth)
set synth_block [[$synth_db getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} continue
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set synth_dbu [$synth_block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $synth_dbu / $synth_dbu}]
set macro_area [expr {$macro_area / $synth_dbu / $synth_dbu}]
odb::dbDatabase_destroy $synth_db
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
if {$cell_area == 0.0} { fail $check "$::arg(synth) holds no standard cells" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% (%.0f um2 cells + %.0f um2 macros over %.0f um2), target %.0f +- %.1f" \
        $utilization $cell_area $macro_area $core_area $target_utilization $utilization_tolerance]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight])}]
}
puts [format "info  placed utilization %.1f%%, taps and repair included" [expr {100.0 * $placed_area / $dbu / $dbu / $core_area}]]

# Aspect
set aspect [expr {[$core dx] / double([$core dy])}]
verdict aspect [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] \
    [format "core %s x %s um, %.3f wide to high, target %.1f within %.0f%%" \
        [microns [$core dx]] [microns [$core dy]] $aspect $target_aspect [expr {100 * $aspect_tolerance}]]

# Macros and their pairs
set macros {}
set pairs [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[regexp {gen_pair\\?\[(\d+)\\?\].*u_ram(\d+)} $name -> pair side]} {
        dict lappend pairs "vector pair $pair" $inst
    } elseif {[regexp {u_sr_ingress.*u_buffer(\d+)} $name -> side]} {
        dict lappend pairs "soft-read buffers" $inst
    } else {
        verdict macros 0 "$name belongs to no pair"
    }
}
verdict macros [expr {[llength $macros] == 10 && [dict size $pairs] == 5}] \
    "[llength $macros] macros in [dict size $pairs] pairs, expected 10 in 5"

# Signal pins of a placed macro, as the edge they sit on
proc pin_edge {inst} {
    set box [$inst getBBox]
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {[catch {$iterm getBBox} pin]} continue
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {![llength $xs]} { return none }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$high < $middle} { return left }
    if {$low > $middle} { return right }
    return both
}

dict for {pair members} $pairs {
    if {[llength $members] != 2} {
        verdict orientation 0 "$pair has [llength $members] macros"
        continue
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members] left right
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    set ok [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"
                  && [pin_edge $left] eq "right" && [pin_edge $right] eq "left"
                  && [$left_box yMin] == [$right_box yMin] && $gap > 0}]
    verdict orientation $ok [format "%s: left %s pins %s, right %s pins %s, channel %s um" $pair \
        [$left getOrient] [pin_edge $left] [$right getOrient] [pin_edge $right] [microns $gap]]
}

# Keep-outs: no row within the halo of a macro, and once legalized no standard cell either
set row_origins {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_origins $y $x
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    if {![dict exists $row_origins $y] || ($x - [dict get $row_origins $y]) % $site_width} {
        set legal 0
        break
    }
}

set halo [expr {round($keepout_um * $dbu)}]
set intruders {}
set rows_inside 0
foreach macro $macros {
    set box [$macro getBBox]
    set zone [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach row [$block getRows] {
        if {[overlaps [corners [$row getBBox]] $zone]} { incr rows_inside }
    }
    if {!$legal} continue
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {[overlaps [corners [$inst getBBox]] $zone]} { lappend intruders [$inst getName] }
    }
}
if {$legal} {
    set judged "[llength $intruders] cells and $rows_inside rows"
} else {
    set judged "$rows_inside rows (cells are not legalized yet, so only rows are judged)"
}
verdict keepout [expr {![llength $intruders] && !$rows_inside}] \
    "$judged within $keepout_um um of a macro[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# Pins: edge and layer
set wrong_side {}
set unplaced {}
set high_pins {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $side_patterns {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} { set expected $side }
        }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
        foreach box [$bpin getBoxes] { lappend boxes $box }
    }
    if {![llength $boxes]} {
        lappend unplaced $name
        continue
    }
    foreach box $boxes {
        if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} { lappend high_pins $name }
        set sides {}
        if {[$box xMin] <= [$die xMin]} { lappend sides west }
        if {[$box xMax] >= [$die xMax]} { lappend sides east }
        if {[$box yMax] >= [$die yMax]} { lappend sides north }
        if {[$box yMin] <= [$die yMin]} { lappend sides south }
        if {$expected eq "" || $expected ni $sides} { lappend wrong_side "$name ([join $sides /], not $expected)" }
    }
}
set wrong_side [lsort -unique $wrong_side]
set high_pins [lsort -unique $high_pins]
verdict pins [expr {![llength $wrong_side] && ![llength $unplaced]}] \
    "$signal_ports ports, [llength $unplaced] unplaced, [llength $wrong_side] off their edge[expr {[llength $wrong_side] ? ": [lrange $wrong_side 0 4]" : ""}]"

# Layers: signals up to M7, M8 and M9 for supplies only
set max_level [$block getMaxRoutingLayer]
set top_supply_signals {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
                lappend top_supply_signals [$net getName]
            }
        }
    }
}
verdict layers [expr {$max_level == $top_signal_level && ![llength $high_pins] && ![llength $top_supply_signals]}] \
    "routing up to level $max_level, [llength $high_pins] pins and [llength [lsort -unique $top_supply_signals]] special signal nets above M7"

# Every third M7 track reserved from the bottom to the top of the die
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend obstructions [list [$box xMin] [$box xMax]]
    }
}
set obstructions [lsort -integer -index 0 $obstructions]
set blocked_by_phase {0 0 0 0 0 0}
set cursor 0
set index 0
set reserved_boxes {}
foreach x $tracks {
    while {$cursor < [llength $obstructions] && [lindex $obstructions $cursor 1] < $x} { incr cursor }
    set blocked [expr {$cursor < [llength $obstructions] && [lindex $obstructions $cursor 0] <= $x}]
    set slot [expr {2 * ($index % 3) + $blocked}]
    lset blocked_by_phase $slot [expr {[lindex $blocked_by_phase $slot] + 1}]
    if {$blocked} { lappend reserved_boxes [lindex $obstructions $cursor] }
    incr index
}
# One phase of the three must be blocked throughout and the other two free
set phases 0
set mixed 0
foreach {free blocked} $blocked_by_phase {
    if {$blocked && !$free} { incr phases } elseif {$blocked} { incr mixed }
}
verdict m7_tracks [expr {$phases == 1 && !$mixed}] \
    "[llength $reserved_boxes] of [llength $tracks] M7 tracks blocked over the die height, free and blocked counts by track index modulo 3: $blocked_by_phase"

# Our own M7 shapes, supply straps and via landings, stay off the reserved tracks
set on_reserved 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set spans {}
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] via_x via_y
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq $m7} {
                        lappend spans [list [expr {$via_x + [$shape xMin]}] [expr {$via_x + [$shape xMax]}]]
                    }
                }
            } elseif {[$box getTechLayer] eq $m7} {
                lappend spans [list [$box xMin] [$box xMax]]
            }
            foreach span $spans {
                foreach reserved $reserved_boxes {
                    if {[lindex $span 0] < [lindex $reserved 1] && [lindex $reserved 0] < [lindex $span 1]} {
                        incr on_reserved
                        break
                    }
                }
            }
        }
    }
}
verdict m7_shapes [expr {!$on_reserved}] "$on_reserved special M7 shapes touch a reserved track"

# Scan chains
proc clock_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[is_repeater [$source getMaster]]} {
            set net [[$source findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Chain loads below a net, through repeaters: scan inputs, lockup latches and scan_out ports
proc chain_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* [$master getName]]} {
            lappend found [list flop $inst]
        } elseif {$pin eq "D" && [string match DLL* [$master getName]]} {
            lappend found [list latch $inst]
        } elseif {[is_repeater $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$out getNet]]
                }
            }
        }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set chained 0
set chain_errors {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_errors "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set last_clock ""
    set latched 0
    set end ""
    for {set step 0} {$step <= $scan_flops + $chain_count} {incr step} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_errors "chain $chain after [expr {$last eq "" ? "scan_in" : [$last getName]}] has [llength $loads] chain loads"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {$kind eq "latch"} {
            incr lockups
            set latched 1
            set net [output_net $target]
            continue
        }
        set clock [clock_of $target CLK]
        if {$clock eq ""} { lappend chain_errors "[$target getName] has no clock port" }
        if {$last_clock ne "" && $clock ne $last_clock && !$latched} {
            lappend chain_errors "chain $chain passes from $last_clock to $clock at [$target getName] without a lockup latch"
        }
        set latched 0
        set last $target
        set last_clock $clock
        incr length
        set net [output_net $target]
        if {$net eq "NULL"} {
            lappend chain_errors "[$target getName] drives nothing"
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_errors "chain $chain ends at '$end', not scan_out\[$chain\]"
    }
    if {$last ne "" && [string match $synchronizer_first [$last getName]]} {
        lappend chain_errors "chain $chain ends on synchronizer first stage [$last getName]"
    }
    lappend lengths $length
    incr chained $length
}
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
} else {
    set spread -1
}
foreach message [lrange $chain_errors 0 9] { puts "      $message" }
verdict scan_chains [expr {![llength $chain_errors] && [llength $lengths] == $chain_count && $chained == $scan_flops && $scan_flops > 0
                           && $spread >= 0 && $spread <= $chain_spread}] \
    "[llength $lengths] chains of [join $lengths /] flops, $chained of $scan_flops scan flops, spread $spread (at most $chain_spread), $lockups lockup latches, [llength $chain_errors] errors"

if {$failures} { fail $check "$failures items failed" }
puts "$check: PASS"
