foreach lef [concat $::env(LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS)/$::env(PICTURE_STAGE).def

# A small picture of the cells, pins and signal routes, without the supply grid.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
save_image -resolution [expr {min(0.26, $width / 560.0)}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
