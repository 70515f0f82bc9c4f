source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [sram_view lef $master.lef]
}
read_def $::env(HANDOFF_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
