set corner $::env(CORNER)
set mode $::env(MODE)
set results $::env(RESULTS_DIR)
set engines $::env(ENGINES)
file mkdir $results

set_thread_count $::env(THREADS)

# INPUTS
# The top's parasitics may be left out only in a development run on its clock-tree
# netlist, which the check then marks as no verdict.
set top_spef $::env(TOP_SPEF)
set inputs [list $::env(ENGINE_NETLIST) $::env(ENGINE_SPEF) $::env(TOP_NETLIST) $::env(SDC)]
lappend inputs {*}$::env(LIB_FILES)
if {$top_spef ne "none"} {
    lappend inputs $top_spef
}
foreach input $inputs {
    if {![file readable $input]} {
        error "flat timing: $input is missing"
    }
}

# NETLISTS
# No LEF is read, so the design is linked from Liberty for timing alone, and the engine
# instances take the engine's own netlist in place of its abstract.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design zdec_top

foreach instance $engines {
    if {[get_property [get_cells $instance] ref_name] ne "zdec_engine"} {
        error "flat timing: $instance is not an engine"
    }
}

# PARASITICS
foreach instance $engines {
    read_spef -path $instance $::env(ENGINE_SPEF)
}
if {$top_spef ne "none"} {
    read_spef $top_spef
}

# LEVELS
# Every engine port is registered on both sides of the edge, so a path lies in an engine
# when it starts and ends there, in the top when it does neither, and crosses the edge
# otherwise.
proc pin_level {pin} {
    set name [get_full_name $pin]
    foreach instance $::engines {
        if {[string first $instance/ $name] == 0} {
            return $instance
        }
    }
    return top
}

proc path_level {path} {
    set start [pin_level [get_property $path startpoint]]
    set end [pin_level [get_property $path endpoint]]
    if {$start ne $end} {
        return edge
    }
    return $start
}

proc path_class {level} {
    if {$level in $::engines} {
        return engine
    }
    return $level
}

# CONSTRAINTS
# The top's constraints time both levels. Port budgets count from the mean clock arrival,
# which needs the parasitics, so the SDC comes after them. The mean must be that of the
# top's own registers, as when the top is timed alone, and the engines' registers are
# clocked about 50 ps later on average, so all_registers leaves them out meanwhile.
set ::clock_tree_built 1
rename all_registers all_registers_of_die
proc all_registers {args} {
    lmap object [all_registers_of_die {*}$args] {
        if {[pin_level $object] ne "top"} continue
        set object
    }
}
read_sdc $::env(SDC)
rename all_registers {}
rename all_registers_of_die all_registers
set_propagated_clock [all_clocks]

# The engines' SRAMs have only a typical view, like the top's banks, and keep the doubled
# derate that the engine's own constraints give them.
foreach macro $::env(ENGINE_MACROS) {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# The SDC sets the output loads after the parasitics were read, and such a load is timed
# wrongly until the parasitics of its net are read again.
if {$top_spef ne "none"} {
    read_spef $top_spef
}

# ANNOTATION
# A driver without parasitics counts only where something loads it. Unused SRAM outputs,
# spare adder outputs and unused input ports have no wire and so no parasitics. The net's
# own report counts its loads across the edge of an engine, which get_pins does not.
proc is_loaded {name} {
    if {[string first / $name] < 0} {
        set net [get_nets -of_objects [get_ports $name]]
    } else {
        set net [get_nets -of_objects [get_pins $name]]
    }
    # A spare cell's output has no net at all, and so no load.
    if {[llength $net] == 0} {
        return 0
    }
    with_output_to_variable report [list report_net $net]
    if {![regexp {Number of loads: (\d+)} $report -> loads]} {
        error "flat timing: no load count for $name"
    }
    return [expr {$loads > 0}]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set pattern {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.(.*)$}
if {![regexp $pattern $annotation -> count unannotated partial_count partial]} {
    error "flat timing: annotation report not understood"
}
set missing 0
foreach name [split "$unannotated\n$partial" \n] {
    set name [string trim $name]
    if {$name ne ""} {
        incr missing [is_loaded $name]
    }
}

# PATHS
# The SRAMs' views model them as registers, so all_registers holds them too.
set edge_pins [get_pins -of_objects [get_cells $engines]]
set top_starts [all_inputs]
set engine_starts {}
foreach cell [all_registers] {
    if {[pin_level $cell] eq "top"} {
        lappend top_starts $cell
    } else {
        lappend engine_starts $cell
    }
}
set top_ends [all_outputs]
set engine_ends {}
foreach pin [all_registers -data_pins] {
    if {[pin_level $pin] eq "top"} {
        lappend top_ends $pin
    } else {
        lappend engine_ends $pin
    }
}

set summary [open $results/${corner}_$mode.summary w]
puts $summary "corner $corner"
puts $summary "mode $mode"
puts $summary "top_parasitics $top_spef"
puts $summary "unannotated_drivers $count"
puts $summary "partially_annotated_drivers $partial_count"
puts $summary "loaded_drivers_without_parasitics $missing"

foreach {check delay} {setup max hold min} {
    puts $summary [format "%s_wns_ps %.2f" $check [worst_slack -$delay]]
    puts $summary [format "%s_tns_ps %.2f" $check [total_negative_slack -$delay]]

    # Failing endpoints by where their worst path lies
    set failing [find_timing_paths -path_delay $delay -slack_max -0.001 -sort_by_slack \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set counts [dict create engine 0 top 0 edge 0]
    foreach path $failing {
        dict incr counts [path_class [path_level $path]]
    }
    puts $summary "${check}_failing_endpoints [llength $failing]"
    dict for {class number} $counts {
        puts $summary "${check}_failing_$class $number"
    }

    # Worst three paths of each class, each class searched on its own
    set found {}
    foreach search [list [list -through $edge_pins] [list -from $top_starts -to $top_ends] \
            [list -from $engine_starts -to $engine_ends]] {
        lappend found {*}[find_timing_paths -path_delay $delay {*}$search -sort_by_slack \
            -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    set rows {}
    foreach path $found {
        lappend rows [list [get_property $path slack] [path_level $path] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    # The same path of another engine is shown once, in the engine where it is worst.
    set shown [dict create engine 0 top 0 edge 0]
    set ends {}
    foreach row [lsort -real -index 0 $rows] {
        lassign $row slack level start end
        set class [path_class $level]
        set key [regsub "^$level/" $end ""]
        if {[dict get $shown $class] == 3 || $key in $ends} continue
        dict incr shown $class
        lappend ends $key
        puts $summary [format "path %s %.2f %s %s %s" $check $slack $level $start $end]
    }
}
puts $summary "end"
close $summary

# REPORTS
set paths $results/${corner}_${mode}_paths.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded > $paths
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded >> $paths
report_clock_skew >> $paths
report_parasitic_annotation -report_unannotated >> $paths
