# Picture of a layout: openroad -exit flow/image.tcl, with IMAGE_DB set

read_db $::env(IMAGE_DB)
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} [file rootname $::env(IMAGE_DB)].png
