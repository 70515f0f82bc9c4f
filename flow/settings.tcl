# design and libraries
# Cells and the SRAMs that the open flow's platform holds are taken from there,
# because sign-off reads the same views; the other SRAMs come from the PDK.
set design_top kerry_ce
set thread_count 4
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pdk_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_libs {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set sram_lib_suffix {
  slow _slow_1p08V_125C.lib
  fast _fast_1p32V_m55C.lib
}
proc sram_view {kind file} {
  global platform_dir pdk_libs
  if {[file exists $platform_dir/$kind/$file]} {
    return $platform_dir/$kind/$file
  }
  return $pdk_libs/sg13g2_sram/$kind/$file
}
set head_master RM_IHPSG13_2P_512x16_c2_bm_bist
set link_master RM_IHPSG13_2P_256x16_c2_bm_bist
set history_master RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_masters [list $head_master $link_master $history_master]
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dl*}

# floorplan
set core_utilization 0.52
set core_aspect 1.5
# the core that 52% gave in release 1.0, which every speed grade keeps
set core_outline {2469.12 1644.30}
set core_to_die 10.0
set site_name CoreSite
set site_width 0.48
set row_height 3.78

# Corridors carry north-south signals on Metal2 and Metal4 only, at a pitch of
# 0.48 um, and half of those tracks are left to signals beside cell pins and
# grid vias: width >= signals * 0.48 / (2 * 0.5). Counts are at the busiest
# macro row, per band: group stream 61 plus scan and reset spines 10 (west),
# two lanes of c0/c1/valid 68 plus the stage 5 token 29 plus bubble returns 3
# (centre), two lanes of lengths and distance 50 plus select token 10 (east).
set vertical_pitch 0.48
set vertical_layers 2
set track_share 0.5
set corridor_signals {west 71 centre 100 east 60}

# Channels and the street run east-west on Metal3 and Metal5 at 0.42 um. The
# lane channel carries the group stream 61, a lane's candidates and token 63 and
# the other lane's lengths 25 past any cut; the street carries hashes, grants and
# queue data for four banks, about 180 at its centre.
set horizontal_pitch 0.42
set horizontal_layers 2
set channel_signals 150
set street_signals 180

# Spare height goes to the channels and the street by their share of the logic.
set channel_weight 1.0
set street_weight 1.6
# An outline may size the street from the cell area that it holds (um2) at a
# density instead, and split spare corridor width by the logic area that each
# corridor holds (um2) instead of by track counts; none here.
set street_cell_area {}
set street_density {}
set corridor_logic {}

# gaps between macro backs and between head and link are kept free of cells
set back_gap 8.0
set link_head_gap 10.0
set south_band 40.0
set mouth_depth 15.0

# stream pins stay within this distance of the chain street's height
set stream_pin_reach 100.0
set west_pins {s_axis_*}
set east_pins {m_axis_*}
set south_pins {reg_* core_clk core_rst_n reg_clk reg_rst_n scan_*}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_corner_avoidance 20.0

# power
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 50.4
set strap_offset 12.0
# Metal5 straps over the macros cross every Metal4 supply pin of the history
# strips in either orientation: VDD below 38.8 um, VDDARRAY above 45.5 um.
set macro_strap_width 1.6
set macro_strap_pitch 19.0
set macro_strap_offset 5.0
# rows stop 3 um short of every macro, because with 2 um the p-well between the
# cells' n-wells and the SRAMs' at their west edges came out 1.76 um, under the kit's 1.8 um
set macro_halo 3.0

# placement
set place_density 0.60
set setup_derate 0.05
set setup_uncertainty 0.26
# sign-off times the slow corner with 1.12 times the nominal wire capacitance that the
# flow extracts, which read 0.29 to 0.57 ns worse on the routed paths, so repair keeps
# 0.8 ns, and electrical repair keeps 10% for the same reason
set setup_margin 0.8
set electrical_margin 10
set hold_margin 0.1

# Closure settings that a speed grade may change in its own file, flow/grade_GRADE.tcl:
# a flow-only limit on data transitions in ns (none: Liberty's alone), whether the
# ports' own buffers are kept out of later repair, and the wire capacitance scale of
# each corner on the routed block's extraction (none: the extraction as it is).
set max_transition {}
set keep_port_buffers 0
set corner_cap_scale {}
# whether the ECO stage buffers the nets that its new cells lengthen, and a
# transition limit in ns for that repair alone (none: the stage's own)
set eco_repair_design 0
set eco_max_transition {}
# whether that repair also sizes the new cells and buffers the touched nets for
# setup, at the flow's setup margin
set eco_repair_timing 0

# spare cell clusters (flow/spares.tcl): none here, and the ECO stage may place
# new cells; a grade with spares sets spare_cluster and the rest of their
# settings, and may make its ECO a metal-only change
set spare_cluster {}
set eco_metal_only 0

# scan
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chains 8
set scan_reg_chain 7
set scan_band_height 60.0
set sync_first_stage {*sync*.stage\[0\]*}

# clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 6
set cts_cluster_diameter 60
# 0.4 left 0.618 ns of skew on sign-off's slow parasitics, against the 0.6 ns cap
set cts_max_skew 0.25
# options of the router's own tree builder, filled in by its hook
set cts_router_options {}

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# finish
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# the speed grade's own settings, sourced last
if {![info exists ::env(FLOW_GRADE)]} {
  error "FLOW_GRADE is not set: the flow needs the speed grade"
}
set grade_settings [file join [file dirname [info script]] grade_$::env(FLOW_GRADE).tcl]
if {[file exists $grade_settings]} {
  source $grade_settings
}
