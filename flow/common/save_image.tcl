# Reads a stage's DEF with the views it was made with and writes a picture.
source [file join [file dirname [info script]] libraries.tcl]

read_lef $tech_lef
foreach lef [cell_lefs] { read_lef $lef }
foreach lef [split $::env(IMAGE_LEFS)] { if {$lef != ""} { read_lef $lef } }
read_def $::env(IMAGE_DEF)

# Supply wires would hide the cells, so they stay out of the picture
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
