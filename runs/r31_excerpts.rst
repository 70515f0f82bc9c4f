=====================
R31 sign-off excerpts
=====================

Lines of the sign-off command's runs on the 125 MHz and compact levels in
run R31 (clone rel13b, commit 4f1fade): the verdict line from the log of
``make signoff``, and from each level's report.json the goals, the frozen
items of the ECO levels, the worst setup path of the functional mode at the
slow corner, the worst hold paths at the fast corner, and the DRC items
(main rules).

kerry_ce_125
============

::

  SIGNOFF OPEN kerry_ce_125 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  slack: setup/func/slow_1p08V_125C: pass, 0.36471 ns (at least 0), u_hash.s1_hash[35]$_DFFE_PP0P_/Q to u_history.g_channel[1].g_slot[7].g_byte[6].u_gate_byte.u_cell/GATE
  slack: hold/func/fast_1p32V_m40C: pass, 0.10971 ns (at least 0), u_history.g_channel[0].distance_7[6]$_DFF_P_/Q to u_history.g_channel[2].distance_6[3]$_DFF_P_/SCD
  slack: hold/shift/fast_1p32V_m40C: pass, 0.1097 ns (at least 0), u_history.g_channel[0].distance_7[6]$_DFF_P_/Q to u_history.g_channel[2].distance_6[3]$_DFF_P_/SCD
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel13b-build/signoff/kerry_ce_125/drc

kerry_ce_125_eco
================

::

  SIGNOFF OPEN kerry_ce_125_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  frozen: ports: pass, 0 changes
  frozen: pins: pass, 0 changes
  frozen: pin_order: pass, 0 changes
  frozen: outline: pass, 0 changes
  frozen: placement: pass, 0 changes
  frozen: clock_tree: pass, 0 changes
  frozen: listed: pass, 0 frozen.except names that match no change
  frozen: note: placement: frozen.except allows 5 changes
  frozen: note: clock_tree: frozen.except allows 1 changes
  slack: setup/func/slow_1p08V_125C: pass, 0.16611 ns (at least 0), u_history.g_channel[1].g_bank[1].written_word[1]$_DFFE_PP0P_/Q to u_input.s_axis_tready$_DFF_PP0_/D
  slack: hold/func/fast_1p32V_m40C: pass, 0.10951 ns (at least 0), u_history.g_channel[0].distance_7[6]$_DFF_P_/Q to u_history.g_channel[2].distance_6[3]$_DFF_P_/SCD
  slack: hold/shift/fast_1p32V_m40C: pass, 0.10951 ns (at least 0), u_history.g_channel[0].distance_7[6]$_DFF_P_/Q to u_history.g_channel[2].distance_6[3]$_DFF_P_/SCD
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel13b-build/signoff/kerry_ce_125_eco/drc

kerry_ce_compact
================

::

  SIGNOFF OPEN kerry_ce_compact (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: fail, 3.4391e+06 (at most 3.34e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  slack: setup/func/slow_1p08V_125C: pass, 0.16386 ns (at least 0), u_head.scrub_index[20]$_DFFE_PP0P_/Q to u_head.u_bank_2.u_sram/B_ADDR[4]
  slack: hold/func/fast_1p32V_m40C: pass, 0.11158 ns (at least 0), u_history.g_channel[2].low_slot_7[1]$_DFF_P_/Q to u_history.g_channel[2].g_slot[1].g_byte[4].byte_data[4]$_DFF_P_/SCD
  slack: hold/shift/fast_1p32V_m40C: pass, 0.11157 ns (at least 0), u_history.g_channel[2].low_slot_7[1]$_DFF_P_/Q to u_history.g_channel[2].g_slot[1].g_byte[4].byte_data[4]$_DFF_P_/SCD
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel13b-build/signoff/kerry_ce_compact/drc

kerry_ce_compact_eco
====================

::

  SIGNOFF OPEN kerry_ce_compact_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: fail, 3.4391e+06 (at most 3.34e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  frozen: ports: pass, 0 changes
  frozen: pins: pass, 0 changes
  frozen: pin_order: pass, 0 changes
  frozen: outline: pass, 0 changes
  frozen: placement: pass, 0 changes
  frozen: clock_tree: pass, 0 changes
  frozen: listed: pass, 0 frozen.except names that match no change
  frozen: note: clock_tree: frozen.except allows 1 changes
  slack: setup/func/slow_1p08V_125C: pass, 0.16386 ns (at least 0), u_head.scrub_index[20]$_DFFE_PP0P_/Q to u_head.u_bank_2.u_sram/B_ADDR[4]
  slack: hold/func/fast_1p32V_m40C: pass, 0.11093 ns (at least 0), u_history.g_channel[2].low_slot_7[1]$_DFF_P_/Q to u_history.g_channel[2].g_slot[1].g_byte[4].byte_data[4]$_DFF_P_/SCD
  slack: hold/shift/fast_1p32V_m40C: pass, 0.11092 ns (at least 0), u_history.g_channel[2].low_slot_7[1]$_DFF_P_/Q to u_history.g_channel[2].g_slot[1].g_byte[4].byte_data[4]$_DFF_P_/SCD
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel13b-build/signoff/kerry_ce_compact_eco/drc
