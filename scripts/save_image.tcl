read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(STAGE).def

# The supply straps would cover the cells at this size, so the picture leaves them out.
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/$::env(STAGE).png
