# BUS ORDER
# Every signal pin is on the west edge, bus by bus in the order that the spine carries
# them from south to north. Mirroring keeps each pin's height, so one plan serves all
# four placements.

set bus_order {
    {job_*}
    {rec_*}
    {out_*}
    {done_*}
    {rst_n scan_*}
    {clk}
    {mrd_*}
    {fill_*}
}

set die [[ord::get_db_block] getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set pin_floor 2.0
set pin_ceiling [expr {$die_top - 2.0}]
set clock_y [expr {$die_top / 2.0}]

# SHARES OF THE EDGE
# Each bus gets a share in proportion to its width. The clock pin sits alone at mid-height.
set south {}
set north {}
set side south
foreach group $bus_order {
    if {$group eq "clk"} {
        set side north
        continue
    }
    set ports [get_ports $group]
    dict set $side $group [llength $ports]
}

proc place_groups {groups low high} {
    set total 0
    dict for {group count} $groups {
        incr total $count
    }
    set y $low
    dict for {group count} $groups {
        set span [expr {($high - $low) * $count / double($total)}]
        set names [lsort -dictionary [lmap port [get_ports $group] {get_name $port}]]
        set_io_pin_constraint -pin_names $names -region left:[format %.3f $y]-[format %.3f [expr {$y + $span}]] -group -order
        set y [expr {$y + $span}]
    }
}

place_groups $south $pin_floor [expr {$clock_y - 1.0}]
place_groups $north [expr {$clock_y + 1.0}] $pin_ceiling

place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] -force_to_die_boundary

place_pins -hor_layers {M4 M6} -ver_layers {M5}
