source [file dirname [info script]]/common.tcl

read_kit_lefs
read_def $::env(LAYOUT_DEF)

# PICTURE
# Cells, macros and pins only. The supply grid and the cells' own M1 to M3 shapes would hide the placement.
# Cells smaller than a pixel are not drawn, so the resolution stays near one row a pixel.
set hidden {}
foreach layer {V0 M1 V1 M2 V2 M3} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $IMAGE_RESOLUTION \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Shape\ Types/Routing/* false} \
  -display_option {Misc/Instances/Names false} \
  {*}$hidden $::env(IMAGE_FILE)
