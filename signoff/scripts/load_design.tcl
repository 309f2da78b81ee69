# Opens a placed or routed database with the slow-corner Liberty of every cell flavour it uses.

proc fail {check message} {
    puts "$check: FAIL, $message"
    exit 1
}

proc check_file {check path} {
    if {![file isfile $path]} { fail $check "$path does not exist" }
}

# SS Liberty of the flavours used (0.63 V, 100 C), then the fakeram views, which are typical only
proc read_slow_liberty {check odb_path} {
    set scratch [odb::dbDatabase_create]
    odb::read_db $scratch $odb_path
    set flavours {}
    set masters {}
    foreach lib [$scratch getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} { dict set flavours $flavour 1 }
            if {[$master isBlock]} { lappend masters $name }
        }
    }
    odb::dbDatabase_destroy $scratch
    if {![dict size $flavours]} { fail $check "$odb_path holds no ASAP7 standard cells" }

    # The kit's own Liberty warns on timing groups of output pins
    suppress_message STA 1212
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set names {R RVT L LVT SL SLVT SRAM SRAM}
    foreach flavour [dict keys $flavours] {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_*_[dict get $names $flavour]_SS_nldm_*.lib*]
        if {![llength $files]} { fail $check "no SS Liberty for flavour $flavour under $lib_dir" }
        foreach file [lsort $files] {
            # The multi-bit flops have Liberty but no LEF
            if {[string match *_FAKE.lib [file tail $file]]} continue
            read_liberty $file
        }
    }
    foreach master [lsort -unique $masters] {
        set file $lib_dir/$master.lib
        if {![file isfile $file]} { fail $check "no Liberty for macro $master" }
        read_liberty $file
    }
}

# FF Liberty of the flavours used (0.77 V, 0 C), then the same typical fakeram views
proc read_fast_liberty {check odb_path} {
    set scratch [odb::dbDatabase_create]
    odb::read_db $scratch $odb_path
    set flavours {}
    set masters {}
    foreach lib [$scratch getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} { dict set flavours $flavour 1 }
            if {[$master isBlock]} { lappend masters $name }
        }
    }
    odb::dbDatabase_destroy $scratch
    if {![dict size $flavours]} { fail $check "$odb_path holds no ASAP7 standard cells" }

    suppress_message STA 1212
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set names {R RVT L LVT SL SLVT SRAM SRAM}
    foreach flavour [dict keys $flavours] {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_*_[dict get $names $flavour]_FF_nldm_*.lib*]
        if {![llength $files]} { fail $check "no FF Liberty for flavour $flavour under $lib_dir" }
        # The kit links SIMPLE_RVT_FF's 211120 name to its 250407 file, so
        # links are followed and every file is read once.
        set targets {}
        foreach file [lsort $files] {
            if {[string match *_FAKE.lib [file tail $file]]} continue
            if {[file type $file] eq "link"} { set file [file join [file dirname $file] [file readlink $file]] }
            dict set targets [file normalize $file] 1
        }
        foreach file [dict keys $targets] { read_liberty $file }
    }
    foreach master [lsort -unique $masters] {
        set file $lib_dir/$master.lib
        if {![file isfile $file]} { fail $check "no Liberty for macro $master" }
        read_liberty $file
    }
}

# The flow's layer RC for placement estimates, or its extraction rules for a routed database
proc annotate_parasitics {check spef} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    if {$spef ne ""} {
        check_file $check $spef
        read_spef $spef
        return "SPEF $spef"
    }
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
    }
    if {$routed} {
        # extract_parasitics fills only the database, so the timer gets the
        # result through a SPEF. Left in the database, every wire timed as
        # zero (run r06's stage slack).
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        close [file tempfile spef_file .spef]
        write_spef $spef_file
        read_spef $spef_file
        file delete $spef_file
        check_annotation $check
        return "extracted from the routed wires"
    }
    source $platform/setRC.tcl
    estimate_parasitics -placement
    return "estimated from placement"
}

# A routed database must come with the parasitics of nearly every driver
proc check_annotation {check} {
    sta::with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
        fail $check "no count of unannotated drivers in: $text"
    }
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} { incr nets }
    }
    puts "parasitics: $missing of $nets nets' drivers unannotated"
    if {$missing > 0.05 * $nets} { fail $check "$missing of $nets nets' drivers have no parasitics" }
}

# After the tree the SDC is read as sign-off reads it, with propagated clocks
proc read_constraints {sdc} {
    set built 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_* [$inst getName]]} { set built 1; break }
    }
    set ::clock_tree_built $built
    read_sdc $sdc
    if {$built} { set_propagated_clock [all_clocks] }
    return $built
}
