=====================
R30 sign-off excerpts
=====================

The verdict lines of the sign-off command's runs on the two spare levels in
run R30 (clone rel13c, commit 4f1fade), copied from their logs; the figures
line is cut at 400 characters.

kerry_ce_spare
==============

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  placement    3 of 3 items passed, 123 s
  PASS  structure    6 of 6 items passed, 126 s
  PASS  grid         7 of 7 items passed, 195 s
  PASS  bench        16 of 16 items passed, 202 s
  PASS  crossings    8 of 8 items passed, 297 s
  PASS  antenna      1 of 1 items passed, 298 s
  PASS  coverage     3 of 3 items passed, 323 s
  PASS  equiv        6 of 6 items passed, 371 s
  PASS  parasitics   3 of 3 items passed, 591 s
  PASS  electrical   19 of 19 items passed, 592 s
  PASS  slack        39 of 39 items passed, 600 s
  PASS  corners      12 of 12 items passed, 604 s
  PASS  macros       15 of 15 items passed, 802 s
  PASS  exceptions   3 of 3 items passed, 1222 s
  PASS  clocks       16 of 16 items passed, 1223 s
  PASS  constrained  19 of 19 items passed, 1223 s
  PASS  sdc          23 of 23 items passed, 1224 s
  PASS  gatesim      24 of 24 items passed, 1226 s
  PASS  power        4 of 4 items passed, 1363 s
  PASS  rtl          7 of 7 items passed, 1502 s
  PASS  lvs          12 of 12 items passed, 2028 s
  PASS  routing      6 of 6 items passed, 2132 s
  PASS  ir           2 of 2 items passed, 2252 s
  PASS  drc          3 of 3 items passed, 2316 s
  PASS  mutants      2 of 2 items passed, 2410 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        2 of 3 items passed, 0 s
          fail bench_max_packer_latency_cycles: 21 (at most 13) [open: 21 cycles against 13, as at 115 MHz without spares: the testbench counts cycles, and the same RTL and period give the same figure (design review DR-24)]
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_bytes_per_cycle=3.203 bench_latency_cycles=16 bench_packer_latency_cycles=12 bench_cycles=15825 synth_cells=72760 die_area_um2=4.1496e+06 core_area_um2=4.06e+06 cell_area_um2=1.3551e+06 wire_length_um=6.6804e+06 power_mw=107.36 period_ns=8.695 setup_slack_ns=0.30447 hold_slack_ns=0.12237 timed_endpoints=41996 exceptions=18 excepted_endpoints=8056 max_delays_ns=8.695
  SIGNOFF OPEN kerry_ce_spare (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

kerry_ce_spare_eco
==================

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  structure    6 of 6 items passed, 118 s
  PASS  bench        16 of 16 items passed, 203 s
  PASS  placement    3 of 3 items passed, 295 s
  PASS  crossings    8 of 8 items passed, 355 s
  PASS  grid         7 of 7 items passed, 383 s
  PASS  coverage     3 of 3 items passed, 384 s
  PASS  antenna      1 of 1 items passed, 414 s
  PASS  equiv        6 of 6 items passed, 714 s
  PASS  electrical   19 of 19 items passed, 773 s
  PASS  parasitics   3 of 3 items passed, 777 s
  PASS  slack        39 of 39 items passed, 782 s
  PASS  corners      12 of 12 items passed, 883 s
  PASS  gatesim      24 of 24 items passed, 1242 s
  PASS  frozen       9 of 9 items passed, 1249 s
  PASS  macros       15 of 15 items passed, 1264 s
  PASS  clocks       16 of 16 items passed, 1299 s
  PASS  constrained  19 of 19 items passed, 1302 s
  PASS  exceptions   3 of 3 items passed, 1303 s
  PASS  sdc          23 of 23 items passed, 1311 s
  PASS  power        4 of 4 items passed, 1320 s
  PASS  rtl          7 of 7 items passed, 1691 s
  PASS  routing      6 of 6 items passed, 1719 s
  PASS  ir           2 of 2 items passed, 2153 s
  PASS  lvs          12 of 12 items passed, 2181 s
  PASS  mutants      2 of 2 items passed, 2452 s
  PASS  drc          3 of 3 items passed, 2486 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        2 of 3 items passed, 0 s
          fail bench_max_packer_latency_cycles: 21 (at most 13) [open: 21 cycles against 13, as in the 115 MHz ECO revision (design review DR-24)]
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_bytes_per_cycle=3.203 bench_latency_cycles=16 bench_packer_latency_cycles=12 bench_cycles=15825 synth_cells=72294 die_area_um2=4.1496e+06 core_area_um2=4.06e+06 cell_area_um2=1.3551e+06 wire_length_um=6.6837e+06 power_mw=107.36 period_ns=8.695 setup_slack_ns=0.28206 hold_slack_ns=0.12237 timed_endpoints=41998 exceptions=18 excepted_endpoints=8056 max_delays_ns=8.695
  SIGNOFF OPEN kerry_ce_spare_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
