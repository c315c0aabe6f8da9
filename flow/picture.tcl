foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}

# Supply wiring covers the cells at this scale, so it is left out.
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(PICTURE)
