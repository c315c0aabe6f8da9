set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]
}

# SOUTH EDGE
# Memory, descriptor, completion, clock and reset pins lie next to their units in the
# band, west to east, each group in proportion to its width.
set south_groups [list \
    [port_names {desc_*}] \
    [port_names {cpl_*}] \
    [port_names {axi_rd_*}] \
    [port_names {clk rst_n}] \
    [port_names {axi_wr_*}]]
set total 0
foreach group $south_groups {
    incr total [llength $group]
}
set x 4.0
set usable [expr {$die_width - 8.0}]
foreach group $south_groups {
    set span [expr {$usable * [llength $group] / double($total)}]
    set_io_pin_constraint -pin_names $group -region bottom:[format %.3f $x]-[format %.3f [expr {$x + $span}]] -group -order
    set x [expr {$x + $span}]
}

# WEST EDGE
# The register port and scan sit beside the register block at the west end of the band.
set_io_pin_constraint -pin_names [port_names {reg_*}] -region left:4.0-34.0 -group -order
set_io_pin_constraint -pin_names [port_names {scan_*}] -region left:34.0-[expr {$margin + $south_band}] -group -order

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
