source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [sram_view lef $master.lef]
}
read_def $::env(PICTURE_DEF)

# the grid would hide the cells
save_image -resolution 2.0 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(PICTURE_PNG)
