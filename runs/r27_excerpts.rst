=====================
R27 sign-off excerpts
=====================

Lines copied from the sign-off command's reports of run R27 for the compact
levels (build/signoff/kerry_ce_compact and build/signoff/kerry_ce_compact_eco,
report.json) and from the hand-off timing check that ``make signoff`` ran after
them.

Compact base revision, worst paths::

    recovery/func/slow_1p08V_125C: pass, 2.1282 ns (at least 0), u_core_reset_sync.stage[1]$_DFF_PN0_/Q to u_chain.window_high[60]$_DFF_PP0_/RESET_B
    setup/func/slow_1p08V_125C: pass, 0.16386 ns (at least 0), u_head.scrub_index[20]$_DFFE_PP0P_/Q to u_head.u_bank_2.u_sram/B_ADDR[4]
    output_setup/func/slow_1p08V_125C: pass, 2.6725 ns (at least 0), u_history.g_channel[0].g_slot[5].g_byte[7].byte_data[1]$_DFF_P_/Q to scan_out[5]
    hold/func/slow_1p08V_125C: pass, 0.40027 ns (at least 0), reg_wdata[5] to u_reg_port.request_wdata[5]$_DFFE_PP_/D
    output_hold/func/slow_1p08V_125C: pass, 0.44247 ns (at least 0), u_reg_port.reg_rdata[15]$_DFFE_PP0P_/Q to reg_rdata[15]
    recovery/func/typ_1p20V_25C: pass, 4.5302 ns (at least 0), u_core_reset_sync.stage[1]$_DFF_PN0_/Q to u_chain.window_high[60]$_DFF_PP0_/RESET_B
    setup/func/typ_1p20V_25C: pass, 2.1671 ns (at least 0), s_axis_tkeep[0] to u_input.token_slack[5]$_DFFE_PP0P_/D
    output_setup/func/typ_1p20V_25C: pass, 3.5242 ns (at least 0), u_history.g_channel[0].g_slot[5].g_byte[7].byte_data[1]$_DFF_P_/Q to scan_out[5]
    hold/func/typ_1p20V_25C: pass, 0.21765 ns (at least 0), u_history.g_channel[2].low_slot_7[1]$_DFF_P_/Q to u_history.g_channel[2].g_slot[1].g_byte[4].byte_data[4]$_DFF_P_/SCD
    output_hold/func/typ_1p20V_25C: pass, 0.25443 ns (at least 0), u_reg_port.reg_rdata[15]$_DFFE_PP0P_/Q to reg_rdata[15]
    recovery/func/fast_1p32V_m40C: pass, 5.9181 ns (at least 0), u_core_reset_sync.stage[1]$_DFF_PN0_/Q to u_chain.window_high[60]$_DFF_PP0_/RESET_B
    setup/func/fast_1p32V_m40C: pass, 2.8541 ns (at least 0), m_axis_tready to u_regs.counter[47]$_DFF_PP0_/D
    output_setup/func/fast_1p32V_m40C: pass, 3.7472 ns (at least 0), u_pack.m_axis_tdata[14]$_DFFE_PP0P_/Q to m_axis_tdata[14]
    hold/func/fast_1p32V_m40C: pass, 0.11158 ns (at least 0), u_history.g_channel[2].low_slot_7[1]$_DFF_P_/Q to u_history.g_channel[2].g_slot[1].g_byte[4].byte_data[4]$_DFF_P_/SCD
    output_hold/func/fast_1p32V_m40C: pass, 0.15237 ns (at least 0), u_reg_port.reg_rdata[15]$_DFFE_PP0P_/Q to reg_rdata[15]
    recovery/shift/slow_1p08V_125C: pass, 2.4037 ns (at least 0), core_rst_n to u_chain.window_high[60]$_DFF_PP0_/RESET_B
    setup/shift/slow_1p08V_125C: pass, 5.101 ns (at least 0), core_rst_n to u_regs.g_counter[1].u_gate.u_cell/GATE
    output_setup/shift/slow_1p08V_125C: pass, 27.477 ns (at least 0), u_history.g_channel[0].g_slot[5].g_byte[7].byte_data[1]$_DFF_P_/Q to scan_out[5]
    hold/shift/slow_1p08V_125C: pass, 0.40027 ns (at least 0), reg_wdata[5] to u_reg_port.request_wdata[5]$_DFFE_PP_/D
    output_hold/shift/slow_1p08V_125C: pass, 0.44241 ns (at least 0), u_reg_port.reg_rdata[15]$_DFFE_PP0P_/Q to reg_rdata[15]
    recovery/shift/typ_1p20V_25C: pass, 4.7873 ns (at least 0), core_rst_n to u_chain.window_high[60]$_DFF_PP0_/RESET_B
    setup/shift/typ_1p20V_25C: pass, 6.5309 ns (at least 0), core_rst_n to u_regs.g_counter[1].u_gate.u_cell/GATE
    output_setup/shift/typ_1p20V_25C: pass, 28.329 ns (at least 0), u_history.g_channel[0].g_slot[5].g_byte[7].byte_data[1]$_DFF_P_/Q to scan_out[5]
    hold/shift/typ_1p20V_25C: pass, 0.21769 ns (at least 0), u_history.g_channel[2].low_slot_7[1]$_DFF_P_/Q to u_history.g_channel[2].g_slot[1].g_byte[4].byte_data[4]$_DFF_P_/SCD
    output_hold/shift/typ_1p20V_25C: pass, 0.25455 ns (at least 0), u_reg_port.reg_rdata[15]$_DFFE_PP0P_/Q to reg_rdata[15]
    recovery/shift/fast_1p32V_m40C: pass, 6.1715 ns (at least 0), core_rst_n to u_chain.window_high[60]$_DFF_PP0_/RESET_B
    setup/shift/fast_1p32V_m40C: pass, 7.3404 ns (at least 0), core_rst_n to u_regs.g_counter[1].u_gate.u_cell/GATE
    output_setup/shift/fast_1p32V_m40C: pass, 28.757 ns (at least 0), u_head.queue_value[411]$_DFFE_PP0P_/Q to scan_out[4]
    hold/shift/fast_1p32V_m40C: pass, 0.11157 ns (at least 0), u_history.g_channel[2].low_slot_7[1]$_DFF_P_/Q to u_history.g_channel[2].g_slot[1].g_byte[4].byte_data[4]$_DFF_P_/SCD
    output_hold/shift/fast_1p32V_m40C: pass, 0.15236 ns (at least 0), u_reg_port.reg_rdata[15]$_DFFE_PP0P_/Q to reg_rdata[15]

IR drop, compact base revision (the ECO revision's lines are the same)::

    drop/VDD: pass, 0.091583 % (at most 3), 1.1 mV at clkbuf_leaf_98_core_clk (356.14, 575.051)
    drop/VSS: pass, 0.050167 % (at most 3), 0.602 mV at _073954_ (129.71, 306.427)

Goals, compact base revision::

    bench_bytes_per_cycle: pass, 3.203 (at least 3)
    die_area_um2: fail, 3.4391e+06 (at most 3.34e+06)
    bench_max_packer_latency_cycles: fail, 21 (at most 13)

Compact ECO revision, frozen items and worst setup and hold in functional mode::

    ports: pass, 0 changes
    pins: pass, 0 changes
    pin_order: pass, 0 changes
    outline: pass, 0 changes
    placement: pass, 0 changes
    clock_tree: pass, 0 changes
    listed: pass, 0 frozen.except names that match no change
    setup/func/slow_1p08V_125C: pass, 0.16386 ns (at least 0), u_head.scrub_index[20]$_DFFE_PP0P_/Q to u_head.u_bank_2.u_sram/B_ADDR[4]
    hold/func/slow_1p08V_125C: pass, 0.3985 ns (at least 0), u_history.g_channel[2].low_slot_7[1]$_DFF_P_/Q to u_history.g_channel[2].g_slot[1].g_byte[4].byte_data[4]$_DFF_P_/SCD
    setup/func/fast_1p32V_m40C: pass, 2.8544 ns (at least 0), m_axis_tready to u_regs.counter[47]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C: pass, 0.11093 ns (at least 0), u_history.g_channel[2].low_slot_7[1]$_DFF_P_/Q to u_history.g_channel[2].g_slot[1].g_byte[4].byte_data[4]$_DFF_P_/SCD

Hand-off timing check, compact base revision::

  mode   corner           figure            hand-off ns  sign-off ns  difference
  func   slow_1p08V_125C  setup wns         0.163861     0.163861     +0.000000   ok
  func   slow_1p08V_125C  hold wns          0.400268     0.400268     +0.000000   ok
  func   slow_1p08V_125C  output setup wns  2.672518     2.6725       +0.000018   ok
  func   slow_1p08V_125C  output hold wns   0.442473     0.44247      +0.000003   ok
  func   fast_1p32V_m40C  setup wns         2.854109     2.854110     -0.000001   ok
  func   fast_1p32V_m40C  hold wns          0.111579     0.111579     +0.000000   ok
  func   fast_1p32V_m40C  output setup wns  3.747188     3.7472       -0.000012   ok
  func   fast_1p32V_m40C  output hold wns   0.152372     0.15237      +0.000002   ok
  shift  slow_1p08V_125C  setup wns         2.403720     2.403720     +0.000000   ok
  shift  slow_1p08V_125C  hold wns          0.400268     0.400268     +0.000000   ok
  shift  slow_1p08V_125C  output setup wns  27.477476    27.477       +0.000476   ok
  shift  slow_1p08V_125C  output hold wns   0.442412     0.44241      +0.000002   ok
  shift  fast_1p32V_m40C  setup wns         6.171544     6.171544     +0.000000   ok
  shift  fast_1p32V_m40C  hold wns          0.111570     0.111570     +0.000000   ok
  shift  fast_1p32V_m40C  output setup wns  28.756586    28.757       -0.000414   ok
  shift  fast_1p32V_m40C  output hold wns   0.152361     0.15236      +0.000001   ok
  hand-off timing matches sign-off
