source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the block's TopMetal1 straps
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# Metal5 over each macro joins its Metal4 supply pins to TopMetal1
define_pdn_grid -name sram_grid -macro -cells $sram_masters -halo $macro_halo -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $strap_layer]

pdngen

write_db $flow_build/power.odb
