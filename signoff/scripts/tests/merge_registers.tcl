# Deliberately bad input for fanout: the loads of several register copies are moved onto the first.
# MERGE_IN=placed.odb MERGE_OUT=merged.odb MERGE_REGISTERS="keep drop..." openroad -no_init -exit merge_registers.tcl
read_db $::env(MERGE_IN)
set block [ord::get_db_block]

proc output_net {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "$name drives nothing"
}

set names $::env(MERGE_REGISTERS)
set target [output_net $block [lindex $names 0]]
foreach name [lrange $names 1 end] {
    set net [output_net $block $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $target
        }
    }
    puts "merged the loads of $name into [lindex $names 0]"
}
write_db $::env(MERGE_OUT)
