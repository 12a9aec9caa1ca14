foreach lef [concat $::env(ME_LEF_FILES) $::env(ME_TILE_LEF)] {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(ME_PICTURE_STAGE).def

# cells and pins over the outline, without the grid
save_image -resolution 0.12 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(ME_PICTURE)
