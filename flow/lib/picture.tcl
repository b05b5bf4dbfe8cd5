# ==========================================================================
# picture.tcl: layout picture of a stage DEF
# ==========================================================================

set def      $::env(PICTURE_DEF)
set picture  $::env(PICTURE_FILE)
set width    $::env(PICTURE_WIDTH)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $def

# Cells, macros and pins, without the power grid. The floorplan picture
# leaves out the signal and clock wires too, which hide the macros.
set options [list {Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false}]
if {[info exists ::env(PICTURE_WIRES)] && !$::env(PICTURE_WIRES)} {
    foreach kind {Signal Clock Reset {Tie off} Scan Analog} {
        lappend options [list Nets/$kind false]
    }
}
set arguments [list -width $width]
foreach option $options {
    lappend arguments -display_option $option
}
save_image {*}$arguments $picture
