set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $results

set_thread_count $::env(THREADS)

proc run_hook {name} {
    if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
        uplevel #0 [list source $::env(HOOK_DIR)/$name.tcl]
    }
}

# From the clock tree on, a stage times the slow and the fast corner together, so that
# hold is repaired where sign-off checks it.
proc read_views {} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    if {[info exists ::env(FAST_LIB_FILES)]} {
        define_corners slow fast
        foreach lib $::env(LIB_FILES) {
            read_liberty -corner slow $lib
        }
        foreach lib $::env(FAST_LIB_FILES) {
            read_liberty -corner fast $lib
        }
    } else {
        foreach lib $::env(LIB_FILES) {
            read_liberty $lib
        }
    }
    set_dont_use $::env(DONT_USE)
}

# A stage starts from the database of the one before and ends with both forms: the
# router's own database for restarts and a DEF for the other tools.
proc load_stage {name} {
    read_views
    read_db $::results/$name.odb
    read_sdc $::env(FLOW_SDC)
    free_scan_enable
    source $::platform/setRC.tcl
}

# Behind the tree the constraints are read again with the tree marked built, so that the
# port budgets count from the registers' mean clock arrival.
proc load_clocked_stage {name} {
    read_views
    read_db $::results/$name.odb
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    free_scan_enable
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
    write_verilog $::results/$name.v
}

# The flow times one mode, func, where case analysis holds scan_en. It frees the pin so
# that the enable tree and the shift paths are repaired too. scan_en changes only in
# shift mode, whose 5 ns period replaces the core clock's for its setup, as in the shift
# mode's constraints. Hold is checked as in both modes.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_max_delay 5000 -from [get_ports scan_en]
}

# Cell area of the standard cells and of the macros, in um2.
proc placed_areas {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ne "CORE_WELLTAP" && ![$master isFiller]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# PORT BUFFERS
# Every signal port meets one buffer (or inverter) and nothing else, so that the block's
# pins see one known load and drive. Setup repair with free logic may rebuild a cone
# through a port buffer, so each repair stage puts a buffer back on an input that lost
# it. Kept from all repair from placement on, the buffers could not be sized; they are
# kept only in the ECO stage.
proc buffer_of_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return ""
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return ""
    }
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        return $inst
    }
    return ""
}

# scan_en drives a buffer tree of its own from the port.
proc bare_ports {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} continue
        if {[llength [$net getITerms]] == 0 || [llength [$net getBTerms]] > 1} continue
        if {[buffer_of_port $bterm] eq ""} {
            lappend bare $bterm
        }
    }
    return $bare
}

proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set buffer [buffer_of_port $bterm]
        if {$buffer ne ""} {
            $buffer setDoNotTouch 1
            incr kept
        }
    }
    puts "port buffers: $kept kept from repair"
}

# Inputs that meet logic get a buffer of their own.
proc buffer_bare_inputs {} {
    set added 0
    foreach bterm [bare_ports] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets -of_objects [get_ports [$bterm getName]]] \
            -buffer_name port_buffer]
        incr added
    }
    puts "port buffers: $added inputs buffered again"
    return $added
}
