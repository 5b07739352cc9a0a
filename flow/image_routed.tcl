source [file dirname [info script]]/common.tcl

read_kit_lefs
read_def $::env(LAYOUT_DEF)

# PICTURE
# The routed level with its macros, cells and signal wires; the supply grid, M1 and the cells' names are hidden.
save_image -resolution $::env(IMAGE_SCALE) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Layers/V0 false} \
  -display_option {Layers/M1 false} \
  $::env(IMAGE_FILE)
