=====================
R37 sign-off excerpts
=====================

Lines of the sign-off command's runs on the low-power levels in run R37
(clone rel14; both levels' runs at commit 4daaa01, the base level's second
run, whose report the hand-off set names; its first, at 43cd908, gave the
same figures): the verdict line from the run's log, and from each level's
report.json the goals, the frozen items of the ECO level, the worst setup path
of the functional mode at the slow corner, the worst hold paths at the fast
corner, the power and IR drop items, and the DRC, LVS and antenna items (main
rules). The lines were taken from report.json by a short script.

kerry_ce_lp
===========

::

  SIGNOFF OPEN kerry_ce_lp (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  goals: power_mw: pass, 99.226 (at most 101)
  slack: setup/func/slow_1p08V_125C: pass, 0.19782 ns (at least 0), u_head.scrub_index[22]$_DFFE_PP0P_/Q to u_head.u_bank_2.u_sram/B_ADDR[5]
  slack: hold/func/fast_1p32V_m40C: pass, 0.11451 ns (at least 0), u_history.g_channel[1].g_slot[6].g_byte[0].byte_data[7]$_DFF_P_/Q to u_link.s5_valid$_DFF_PP0_/SCD
  slack: hold/shift/fast_1p32V_m40C: pass, 0.1145 ns (at least 0), u_history.g_channel[1].g_slot[6].g_byte[0].byte_data[7]$_DFF_P_/Q to u_link.s5_valid$_DFF_PP0_/SCD
  power: annotated: pass, 100 % (at least 95), of 337156 pins
  power: total: pass, 99.23 mW on the run test=workload, mode func, corner typ_1p20V_25C
  ir: drop/VDD: pass, 0.075083 % (at most 3), 0.901 mV at clkbuf_5_20__f__000799_ (1103, 1119.33)
  ir: drop/VSS: pass, 0.10992 % (at most 3), 1.32 mV at rebuffer3106 (718.045, 661.712)
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel14-build/signoff/kerry_ce_lp/drc
  lvs: gds/wires: pass, 0 shapes of the database are missing from the GDS
  lvs: gds/cells: pass, 0 cells differ between the GDS and the database
  lvs: gds/macros: pass, 0 macros differ from their own GDS files
  antenna: nets: pass, 0 nets break an antenna rule

kerry_ce_lp_eco
===============

::

  SIGNOFF FAIL kerry_ce_lp_eco (not signed off): 28 passed; failed: mutants; open: goals; not applicable: rebuilt, levels, faults, record
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  goals: power_mw: pass, 99.24 (at most 101)
  frozen: ports: pass, 0 changes
  frozen: pins: pass, 0 changes
  frozen: pin_order: pass, 0 changes
  frozen: outline: pass, 0 changes
  frozen: placement: pass, 0 changes
  frozen: clock_tree: pass, 0 changes
  frozen: listed: pass, 0 frozen.except names that match no change
  slack: setup/func/slow_1p08V_125C: pass, 0.19782 ns (at least 0), u_head.scrub_index[22]$_DFFE_PP0P_/Q to u_head.u_bank_2.u_sram/B_ADDR[5]
  slack: hold/func/fast_1p32V_m40C: pass, 0.11451 ns (at least 0), u_history.g_channel[1].g_slot[6].g_byte[0].byte_data[7]$_DFF_P_/Q to u_link.s5_valid$_DFF_PP0_/SCD
  slack: hold/shift/fast_1p32V_m40C: pass, 0.1145 ns (at least 0), u_history.g_channel[1].g_slot[6].g_byte[0].byte_data[7]$_DFF_P_/Q to u_link.s5_valid$_DFF_PP0_/SCD
  power: annotated: pass, 100 % (at least 95), of 337204 pins
  power: total: pass, 99.24 mW on the run test=workload, mode func, corner typ_1p20V_25C
  ir: drop/VDD: pass, 0.075083 % (at most 3), 0.901 mV at clkbuf_5_20__f__000799_ (1103, 1119.33)
  ir: drop/VSS: pass, 0.10992 % (at most 3), 1.32 mV at rebuffer3106 (718.045, 661.712)
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel14-build/signoff/kerry_ce_lp_eco/drc
  lvs: gds/wires: pass, 0 shapes of the database are missing from the GDS
  lvs: gds/cells: pass, 0 cells differ between the GDS and the database
  lvs: gds/macros: pass, 0 macros differ from their own GDS files
  antenna: nets: pass, 0 nets break an antenna rule

  ERROR mutants      0 of 1 items passed, 574 s
  error run: with no mutant on, run test=both_resets,verilator+rand+reset+2 of kerry_ce_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 58 errors, first: output byte 0 (packet 0) beyond the 0 bytes the model expects, got ff, after: [195.7 ns] ERROR output byte 0 (packet 0) beyond the 0 bytes the model expects, got ff; see /var/cache/kerry/rel14-build/signoff/kerry_ce_lp_eco/mutants/bench0/test=both_resets,verilator+rand+reset+2.log (Yosys drops delays: a module that needs them goes under [[mutants.keep]])
