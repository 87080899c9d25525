source flow/config.tcl
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -width 600 $::env(LAYOUT_IMAGE)
