=====================
R16 sign-off excerpts
=====================

Lines copied from the sign-off command's reports of run R16 (build/signoff/kerry_ce
and build/signoff/kerry_ce_eco, report.json) and from the hand-off timing checks that
``make signoff`` ran after them. They equal the lines of run R13.

Base revision, worst paths::

    recovery/func/slow_1p08V_125C: pass, 2.5987 ns (at least 0), u_core_reset_sync.stage[1]$_DFF_PN0_/Q to u_chain.window_span[37]$_DFF_PP0_/RESET_B
    setup/func/slow_1p08V_125C: pass, 0.26373 ns (at least 0), u_hash.s1_hash[39]$_DFFE_PP0P_/Q to u_head.s2_queue_value[59]$_DFF_PP0_/D
    output_setup/func/slow_1p08V_125C: pass, 2.3056 ns (at least 0), u_history.g_channel[0].even_7[11]$_DFF_P_/Q to scan_out[6]
    hold/func/slow_1p08V_125C: pass, 0.38181 ns (at least 0), reg_req to u_reg_port.request$_DFF_PP0_/D
    output_hold/func/slow_1p08V_125C: pass, 0.42056 ns (at least 0), u_reg_port.reg_rdata[28]$_DFFE_PP0P_/Q to reg_rdata[28]
    recovery/func/fast_1p32V_m40C: pass, 6.1072 ns (at least 0), u_core_reset_sync.stage[1]$_DFF_PN0_/Q to u_chain.window_span[37]$_DFF_PP0_/RESET_B
    setup/func/fast_1p32V_m40C: pass, 2.9515 ns (at least 0), m_axis_tready to u_regs.counter[40]$_DFF_PP0_/D
    output_setup/func/fast_1p32V_m40C: pass, 3.7 ns (at least 0), u_pack.m_axis_tdata[4]$_DFFE_PP0P_/Q to m_axis_tdata[4]
    hold/func/fast_1p32V_m40C: pass, 0.12401 ns (at least 0), u_history.g_channel[3].g_slot[5].g_byte[4].byte_data[1]$_DFF_P_/Q to u_history.u_bank_3_even.u_sram/A_DIN[33]
    output_hold/func/fast_1p32V_m40C: pass, 0.14223 ns (at least 0), u_reg_port.reg_rdata[1]$_DFFE_PP0P_/Q to reg_rdata[1]
    recovery/shift/slow_1p08V_125C: pass, 2.9885 ns (at least 0), core_rst_n to u_chain.window_span[32]$_DFF_PP0_/RESET_B
    setup/shift/slow_1p08V_125C: pass, 5.3639 ns (at least 0), core_rst_n to u_regs.g_counter[0].u_gate.u_cell/GATE
    output_setup/shift/slow_1p08V_125C: pass, 27.111 ns (at least 0), u_history.g_channel[0].even_7[11]$_DFF_P_/Q to scan_out[6]
    hold/shift/slow_1p08V_125C: pass, 0.38181 ns (at least 0), reg_req to u_reg_port.request$_DFF_PP0_/D
    output_hold/shift/slow_1p08V_125C: pass, 0.42063 ns (at least 0), u_reg_port.reg_rdata[28]$_DFFE_PP0P_/Q to reg_rdata[28]
    recovery/shift/fast_1p32V_m40C: pass, 6.4647 ns (at least 0), core_rst_n to u_chain.window_span[32]$_DFF_PP0_/RESET_B
    setup/shift/fast_1p32V_m40C: pass, 7.413 ns (at least 0), core_rst_n to u_regs.g_counter[0].u_gate.u_cell/GATE
    output_setup/shift/fast_1p32V_m40C: pass, 28.776 ns (at least 0), u_history.g_channel[0].even_7[11]$_DFF_P_/Q to scan_out[6]
    hold/shift/fast_1p32V_m40C: pass, 0.12442 ns (at least 0), u_history.g_channel[3].distance_6[8]$_DFF_P_/Q to u_history.c1_channel_6[1]$_DFF_P_/SCD
    output_hold/shift/fast_1p32V_m40C: pass, 0.14223 ns (at least 0), u_reg_port.reg_rdata[1]$_DFFE_PP0P_/Q to reg_rdata[1]

IR drop, base revision (the ECO revision's lines are the same)::

    drop/VDD: pass, 0.04025 % (at most 3), 0.483 mV at _089773_ (1363.68, 279.226)
    drop/VSS: pass, 0.14433 % (at most 3), 1.73 mV at u_hash.s1_hash[43]$_DFFE_PP0P_ (649.863, 661.802)

ECO revision, worst setup and hold in functional mode::

    setup/func/slow_1p08V_125C: pass, 0.26302 ns (at least 0), u_hash.s1_hash[39]$_DFFE_PP0P_/Q to u_head.s2_queue_value[59]$_DFF_PP0_/D
    hold/func/slow_1p08V_125C: pass, 0.38181 ns (at least 0), reg_req to u_reg_port.request$_DFF_PP0_/D
    setup/func/fast_1p32V_m40C: pass, 2.9515 ns (at least 0), m_axis_tready to u_regs.counter[40]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C: pass, 0.12419 ns (at least 0), u_history.g_channel[3].g_slot[5].g_byte[4].byte_data[1]$_DFF_P_/Q to u_history.u_bank_3_even.u_sram/A_DIN[33]

Hand-off timing check, base revision::

  mode   corner           figure            hand-off ns  sign-off ns  difference
  func   slow_1p08V_125C  setup wns         0.263729     0.263729     +0.000000   ok
  func   slow_1p08V_125C  hold wns          0.381811     0.381811     +0.000000   ok
  func   slow_1p08V_125C  output setup wns  2.305642     2.3056       +0.000042   ok
  func   slow_1p08V_125C  output hold wns   0.420562     0.42056      +0.000002   ok
  func   fast_1p32V_m40C  setup wns         2.951509     2.951509     +0.000000   ok
  func   fast_1p32V_m40C  hold wns          0.124009     0.124009     +0.000000   ok
  func   fast_1p32V_m40C  output setup wns  3.700009     3.7          +0.000009   ok
  func   fast_1p32V_m40C  output hold wns   0.142230     0.14223      +0.000000   ok
  shift  slow_1p08V_125C  setup wns         2.988468     2.988468     +0.000000   ok
  shift  slow_1p08V_125C  hold wns          0.381811     0.381811     +0.000000   ok
  shift  slow_1p08V_125C  output setup wns  27.110611    27.111       -0.000389   ok
  shift  slow_1p08V_125C  output hold wns   0.420628     0.42063      -0.000002   ok
  shift  fast_1p32V_m40C  setup wns         6.464677     6.464677     +0.000000   ok
  shift  fast_1p32V_m40C  hold wns          0.124418     0.124418     +0.000000   ok
  shift  fast_1p32V_m40C  output setup wns  28.776439    28.776       +0.000439   ok
  shift  fast_1p32V_m40C  output hold wns   0.142232     0.14223      +0.000002   ok
  hand-off timing matches sign-off

Hand-off timing check, ECO revision::

  mode   corner           figure            hand-off ns  sign-off ns  difference
  func   slow_1p08V_125C  setup wns         0.263021     0.263021     +0.000000   ok
  func   slow_1p08V_125C  hold wns          0.381811     0.381811     +0.000000   ok
  func   slow_1p08V_125C  output setup wns  2.305464     2.3055       -0.000036   ok
  func   slow_1p08V_125C  output hold wns   0.420562     0.42056      +0.000002   ok
  func   fast_1p32V_m40C  setup wns         2.951507     2.951507     +0.000000   ok
  func   fast_1p32V_m40C  hold wns          0.124192     0.124192     +0.000000   ok
  func   fast_1p32V_m40C  output setup wns  3.700105     3.7001       +0.000005   ok
  func   fast_1p32V_m40C  output hold wns   0.142230     0.14223      +0.000000   ok
  shift  slow_1p08V_125C  setup wns         2.769025     2.769025     +0.000000   ok
  shift  slow_1p08V_125C  hold wns          0.381811     0.381811     +0.000000   ok
  shift  slow_1p08V_125C  output setup wns  27.110429    27.11        +0.000429   ok
  shift  slow_1p08V_125C  output hold wns   0.420628     0.42063      -0.000002   ok
  shift  fast_1p32V_m40C  setup wns         6.388941     6.388941     +0.000000   ok
  shift  fast_1p32V_m40C  hold wns          0.124466     0.124466     +0.000000   ok
  shift  fast_1p32V_m40C  output setup wns  28.776352    28.776       +0.000352   ok
  shift  fast_1p32V_m40C  output hold wns   0.142232     0.14223      +0.000002   ok
  hand-off timing matches sign-off
