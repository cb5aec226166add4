# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a placed level
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set def   [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "$build/3_3_place_detail.def"}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$build/layout.png"}]

foreach file $::env(LEF_FILES) {
    read_lef $file
}
read_def $def

# Display controls work through save_image alone when there is no window.
save_image -width 1400 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    $image
