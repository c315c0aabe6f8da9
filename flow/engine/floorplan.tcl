# SIZES
set site_width 0.054
set row_height 0.270
set margin 1.08                          ;# core to die, four rows
set strip 16.0                           ;# edge registers and ring realignment
set channel 10.0                         ;# decoder logic between facing tables
set gap 10.0                             ;# logic between macro columns
set utilization 0.62

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

lassign [master_size fakeram_256x128] wide_width wide_height
lassign [master_size fakeram_256x64] half_width half_height
lassign [master_size fakeram7_256x34] narrow_width narrow_height

# MACRO ROLES
# Roles come from each macro's cell and the names of the units around it.
set roles {ring {} litbuf {} huffman {} history {} fse {} offset {}}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    switch -- $cell {
        fakeram_256x128 {
            if {[regexp -nocase {ring} $name]} {
                set role ring
            } elseif {[regexp -nocase {litbuf|lit_buf|lbuf} $name]} {
                set role litbuf
            } else {
                set role huffman
            }
        }
        fakeram_256x64 {
            set role [expr {[regexp -nocase {hist|exec} $name] ? "history" : "fse"}]
        }
        fakeram7_256x34 {
            set role offset
        }
        default {
            error "engine floorplan: no place for macro $name ($cell)"
        }
    }
    dict lappend roles $role $name
}
foreach {role count} {ring 2 litbuf 2 huffman 8 history 4 fse 4 offset 2} {
    set found [lsort -dictionary [dict get $roles $role]]
    if {[llength $found] != $count} {
        error "engine floorplan: $count $role macros expected, found [llength $found]: $found"
    }
    dict set roles $role $found
}

# Active and shadow copies of one table face each other: literal-length first.
set fse_tables [dict get $roles fse]
set literal_length [lsearch -all -inline -regexp $fse_tables {ll}]
if {[llength $literal_length] == 2} {
    set fse_tables [concat $literal_length [lsearch -all -inline -not -regexp $fse_tables {ll}]]
}

# CORE SIZE
# The core holds the synthesized cells and the macros at the start utilization, in a
# rectangle no smaller than the macro columns need.
lassign [placed_areas] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set pair_width [expr {2 * $wide_width + $channel}]
set narrow_pair_width [expr {2 * $narrow_width + $channel}]
set min_width [expr {$strip + 4 * $pair_width + $narrow_pair_width + 4 * $gap + 4.0}]
set min_height [expr {$wide_height + 2 * $half_height + 20.0}]

set core_width [expr {max($min_width, sqrt($core_area * 1.2))}]
set core_height [expr {$core_area / $core_width}]
if {$core_height < $min_height} {
    set core_height $min_height
    set core_width [expr {max($min_width, $core_area / $core_height)}]
}
set core_width [snap $core_width $site_width]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts "engine floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um,\
    cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2,\
    utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

# MACRO PLACEMENT
# The engine is drawn unmirrored with its pin edge on the west. The top mirrors the west
# column's copies, so every pin edge faces the spine.
#
# A facing pair puts its first macro mirrored (pins east) and its second upright (pins
# west), with the unit's logic in the channel between the pin edges. A flipped pair is
# also turned upside down, which brings its address and clock pins to its south end.
proc place_pair {names x y width {flipped 0}} {
    lassign $names first second
    lassign [expr {$flipped ? {R180 MX} : {MY R0}}] first_orient second_orient
    place_macro -macro_name $first -location [list [snap $x $::site_width] [snap $y $::row_height]] -orientation $first_orient
    set right [expr {$x + $width + $::channel}]
    place_macro -macro_name $second -location [list [snap $right $::site_width] [snap $y $::row_height]] -orientation $second_orient
}

set left $margin
set bottom [expr {$margin + 2.0}]
set top [expr {$margin + $core_height - 2.0}]
set middle [expr {$margin + $core_height / 2.0}]

# Column next to the pin edge: input ring north, history south.
set x [expr {$left + $strip}]
place_pair [dict get $roles ring] $x [expr {$top - $wide_height}] $wide_width
set history [dict get $roles history]
place_pair [lrange $history 0 1] $x $bottom $half_width
place_pair [lrange $history 2 3] $x [expr {$bottom + $half_height + 4.0}] $half_width

# Middle column: literal buffer north, literal-length and match-length tables south.
set x [expr {$x + $pair_width + $gap}]
place_pair [dict get $roles litbuf] $x [expr {$top - $wide_height}] $wide_width
place_pair [lrange $fse_tables 0 1] $x $bottom $half_width
place_pair [lrange $fse_tables 2 3] $x [expr {$bottom + $half_height + 4.0}] $half_width

# Offset tables beside the FSE logic.
set x [expr {$x + $pair_width + $gap}]
place_pair [dict get $roles offset] $x [expr {$bottom + $half_height / 2.0 + 2.0}] $narrow_width

# Far side: one decoder to a pair of tables, two columns of two. In one-stream mode the
# table outputs of all four copies set the next address of every copy within one cycle.
# The north pairs are flipped, so that the address and clock pins of all eight tables
# meet around mid-height, where that logic sits.
set x [expr {$x + $narrow_pair_width + $gap}]
set huffman [dict get $roles huffman]
foreach decoder {0 1 2 3} {
    set column_x [expr {$x + ($decoder / 2) * ($pair_width + $gap)}]
    set north [expr {$decoder % 2}]
    set row_y [expr {$north ? $middle + $gap / 2.0 : $middle - $gap / 2.0 - $wide_height}]
    place_pair [lrange $huffman [expr {2 * $decoder}] [expr {2 * $decoder + 1}]] $column_x $row_y $wide_width $north
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
