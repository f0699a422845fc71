# ----------------------------------------------------------------------------
# picture.tcl : placement density picture of the placed design
# ----------------------------------------------------------------------------

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/alcester_ldpc"}]
read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build/3_place.odb"}]

# Cells are too small to draw at this width, so the density map stands in
# for them. Supply nets are hidden.
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $build/3_place.png
