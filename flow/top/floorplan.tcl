# SIZES
set site_width 0.054
set row_height 0.270
set margin 2.16                          ;# core to die, eight rows
set south_band 60.0                      ;# AXI masters, queues, dispatcher, register block
set partition_channel 10.0               ;# between the two partitions of a column
set strip 12.0                           ;# edge registers beside each partition column
set crossbar 39.0                        ;# logic channel between the banks of a pair, see below
set pair_gap 10.0                        ;# between the content-store and context-cache pairs
set bank_gap 2.16                        ;# between banks of a column
set keepout_size 30.0
set keepout_halo 5.0
set keepout_clearance 10.0               ;# from the keep-out to any partition

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

lassign [master_size zdec_engine] partition_width partition_height
lassign [master_size fakeram7_256x256] bank_width bank_height

# CROSSBAR CHANNEL
# Beside the second and third bank rows each channel carries the read data of four banks
# north-south (1,024 nets) and the 256-bit load bus, which reaches all sixteen banks, so
# about 1,280 nets cross it. M3, M5 and M7 give 64 vertical tracks per um, of which the
# global router is given three quarters. At 26 um that was 1,250 tracks, below the demand,
# and the detailed route did not converge there. At 39 um it is 1,880 tracks, and the
# demand is about two thirds of them.

# DIE
# The spine holds four bank columns, two crossbar channels and the edge strips, and must
# also hold the keep-out with its clearance. The die is 5:4, so a short die grows at the
# north and a narrow one grows the spine.
set spine_width [expr {2 * $strip + 4 * $bank_width + 2 * $crossbar + $pair_gap}]
set reach [expr {$keepout_size / 2.0 + $keepout_halo}]
while 1 {
    set die_width [expr {2 * $margin + 2 * $partition_width + $spine_width}]
    set die_height [expr {2 * $margin + $south_band + 2 * $partition_height + $partition_channel}]
    if {$die_width < 1.25 * $die_height} {
        set spine_width [expr {1.25 * $die_height - 2 * $margin - 2 * $partition_width}]
        set die_width [expr {1.25 * $die_height}]
    } else {
        set die_height [expr {$die_width / 1.25}]
    }
    set spine_left [expr {$margin + $partition_width}]
    set spine_right [expr {$die_width - $margin - $partition_width}]
    set keepout_x [expr {0.4 * $die_width}]
    if {$keepout_x - $reach >= $spine_left + $keepout_clearance && $keepout_x + $reach <= $spine_right - $keepout_clearance} {
        break
    }
    set spine_width [expr {$spine_width + 2.0}]
}
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set core_box [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform/openRoad/make_tracks.tcl

set spine_left [expr {$margin + $partition_width}]
set spine_right [expr {$die_width - $margin - $partition_width}]
set keepout_x [expr {0.4 * $die_width}]
set keepout_y [expr {0.7 * $die_height}]
set keepout_box [list [expr {$keepout_x - $reach}] [expr {$keepout_y - $reach}] [expr {$keepout_x + $reach}] [expr {$keepout_y + $reach}]]
puts "top floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um,\
    spine [format %.2f [expr {$spine_right - $spine_left}]] um, keep-out centre [format %.2f $keepout_x] [format %.2f $keepout_y]"

# PARTITIONS
# The west column is mirrored so that both columns turn their pin edge to the spine.
set bottom [expr {$margin + $south_band}]
set upper [expr {$bottom + $partition_height + $partition_channel}]
set east [expr {$die_width - $margin - $partition_width}]
foreach {name x y orient} [list \
        u_engine0 $margin $bottom MY \
        u_engine1 $margin $upper MY \
        u_engine2 $east $bottom R0 \
        u_engine3 $east $upper R0] {
    place_macro -macro_name $name -location [list [snap $x $site_width] [snap $y $row_height]] -orientation $orient
}

# BANK COLUMNS
# Banks are found by cell and told apart by unit: the content store pair lies next to
# the west partitions, the context cache pair next to the east ones. Each pair faces its
# crossbar channel, the first column mirrored so that its pins face east.
set content {}
set context {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    if {[regexp -nocase {content} [$inst getName]]} {
        lappend content [$inst getName]
    } else {
        lappend context [$inst getName]
    }
}
set content [lsort -dictionary $content]
set context [lsort -dictionary $context]
if {[llength $content] != 8 || [llength $context] != 8} {
    error "top floorplan: 8 content-store and 8 context-cache banks expected, found [llength $content] and [llength $context]"
}

set spare [expr {$spine_right - $spine_left - (2 * $strip + 4 * $bank_width + 2 * $crossbar + $pair_gap)}]
set column_x [expr {$spine_left + $strip}]
set columns {}
foreach {orient step} [list MY [expr {$bank_width + $crossbar + $spare / 2.0}] R0 [expr {$bank_width + $pair_gap}] \
        MY [expr {$bank_width + $crossbar + $spare / 2.0}] R0 0] {
    lappend columns [list $column_x $orient]
    set column_x [expr {$column_x + $step}]
}

# Rows of banks spread evenly over the height of the partition columns. Over a bank only
# M6 runs east-west, so the buses that cross the spine to the far partitions need the
# channels between the rows; packed rows overflowed the crossbar channel's mouths where
# those buses meet it. A bank that would meet the keep-out moves above it, which splits
# the west column three and one.
set column_top [expr {$upper + $partition_height}]
set row_gap [expr {($column_top - $bottom - 2 * $bank_gap - 4 * $bank_height) / 3.0}]
set slots {}
for {set row 0} {$row < 4} {incr row} {
    lappend slots [expr {$bottom + $bank_gap + $row * ($bank_height + $row_gap)}]
}
set banks [concat $content $context]
for {set column 0} {$column < 4} {incr column} {
    lassign [lindex $columns $column] x orient
    for {set row 0} {$row < 4} {incr row} {
        set name [lindex $banks [expr {4 * $column + $row}]]
        set y [lindex $slots $row]
        set left $x
        set right [expr {$x + $bank_width}]
        if {$right > [lindex $keepout_box 0] && $left < [lindex $keepout_box 2] &&
            $y + $bank_height > [lindex $keepout_box 1] && $y < [lindex $keepout_box 3]} {
            set y [expr {[lindex $keepout_box 3] + 2 * $bank_gap}]
        }
        place_macro -macro_name $name -location [list [snap $x $site_width] [snap $y $row_height]] -orientation $orient
    }
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# KEEP-OUT
# The monitor's area takes no cells, macros or M1-M4 wiring. M1-M4 carry routing
# blockages, and rows are cut four rows clear of it, so that neither cells nor the M1/M2
# rails enter and no row piece is left with a rail that the blockage cuts off the grid.
set block [ord::get_db_block]
create_blockage -region $keepout_box
lassign [lmap value $keepout_box {ord::microns_to_dbu $value}] kx1 ky1 kx2 ky2
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kx1 $ky1 $kx2 $ky2
}
set row_clearance [ord::microns_to_dbu [expr {4 * $row_height}]]
set kx1 [expr {$kx1 - $row_clearance}]
set ky1 [expr {$ky1 - $row_clearance}]
set kx2 [expr {$kx2 + $row_clearance}]
set ky2 [expr {$ky2 + $row_clearance}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ky1 || [$box yMin] >= $ky2 || [$box xMax] <= $kx1 || [$box xMin] >= $kx2} continue
    set site [$row getSite]
    set site_step [$site getWidth]
    set name [$row getName]
    set origin_y [$box yMin]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($kx1 - $row_left) / $site_step}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_left $origin_y $orient HORIZONTAL $west_sites $site_step
    }
    set east_start [expr {$row_left + int(ceil(double($kx2 - $row_left) / $site_step)) * $site_step}]
    set east_sites [expr {($row_right - $east_start) / $site_step}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $site_step
    }
}
