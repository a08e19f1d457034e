source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

set width 480
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}

# the supply mesh would hide everything under it
# M7 is left out as well, which keeps the picture under 300 kB at 480 px
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M7 false} \
  $::env(IMAGE)
