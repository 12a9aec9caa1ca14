foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1600 $::env(PICTURE)
