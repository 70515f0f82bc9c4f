=======================================================
R30 Release 1.3: the spare pair and the 115 MHz pair
=======================================================

Every part ran from a clean clone of commit 4f1fade placed beside the
project, so that the sign-off command found and compared the lock, with
``--record`` on every sign-off run.

.. list-table:: Parts of R30
   :header-rows: 1
   :widths: 44 20 36

   * - Command
     - Clone, start
     - Result
   * - ``make -j2 signoff SIGNOFF_GRADES="spare 115" SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``
     - rel13a, 17:45
     - 115 MHz pair: both levels SIGNOFF OPEN on the latency goal alone, own
       checks passed, both hand-off sets written (done 20:26). Spare pair:
       the kernel's out-of-memory killer stopped the base revision's sign-off
       at 18:16, when memory in use reached 44.8 GB of 47 GB with the two
       extra-rule DRC runs below beside the two sign-off runs, and make
       stopped that grade.
   * - ``make finish eco GRADE=spare``, ``make source-state``, then by hand
       the steps of ``make signoff-grade GRADE=spare``: ``signoff run
       signoff/kerry_ce_spare.toml -j 7 --record``, ``make own-checks
       equivalence`` and ``make eco-own-checks``, ``signoff run
       signoff/kerry_ce_spare_eco.toml -j 7 --record``, ``make handoff`` and
       ``make eco-handoff`` with ``HANDOFF_STATE=build/source_state.json``
       (all with ``GRADE=spare``)
     - rel13c, 18:31
     - both spare levels SIGNOFF OPEN on the latency goal alone, own checks
       passed, both hand-off sets written. The two sign-off runs were started
       by hand so that the second could wait for memory.
   * - ``make finish eco GRADE=125`` and ``make finish eco GRADE=compact``
     - rel13b, 20:00
     - the four DEF files of R27 again: 1d660623, 564dd010 (125 MHz),
       430fdcdd, 4832c527 (compact). The sign-off command was not run on
       these four levels in this release, for lack of time within the
       session after the memory stop above: their verdicts are R27's on the
       same DEF files.

The 115 MHz pair rebuilt its release DEF files (4ae57577, 390ff122), and the
spare pair rebuilt R29's (db552dc6, a9f63dbe).

Verdicts
========

.. list-table:: R30 verdicts
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Verdict
     - Open items
   * - ``kerry_ce``
     - OPEN, 28 passed
     - latency goal
   * - ``kerry_ce_eco``
     - OPEN, 29 passed
     - latency goal
   * - ``kerry_ce_spare``
     - OPEN, 28 passed
     - latency goal
   * - ``kerry_ce_spare_eco``
     - OPEN, 29 passed
     - latency goal
   * - ``kerry_ce_125``, ``kerry_ce_125_eco``, ``kerry_ce_compact``,
       ``kerry_ce_compact_eco``
     - not judged in R30
     - R27: OPEN on the latency goal (and the die area goal at the compact
       levels), on the same DEF files

The spare pair against release 1.0
==================================

.. list-table:: Cost of the spares (sign-off figures unless named)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``kerry_ce`` (1.0 layout)
     - ``kerry_ce_spare``
     - ``kerry_ce_spare_eco``
   * - cells placed (sign-off count)
     - 94,964
     - 97,719 (2,108 spare cells)
     - 97,719
   * - cell area
     - 1,326,873 um2
     - 1,355,114 um2
     - the same
   * - starting utilization, floorplan's cells (spec rule)
     - 52.05%
     - 52.05% without, 52.68% with the spares
     - frozen
   * - chain street density after placement (floorplan check)
     - 53.8% (R16)
     - 55.0%
     - frozen
   * - setup slack, slow corner
     - +0.264 ns
     - +0.304 ns
     - +0.282 ns
   * - hold slack, every mode and corner
     - +0.124 ns
     - +0.122 ns
     - +0.122 ns
   * - core_clk sinks (clock check)
     - 8,024
     - 8,146
     - 8,146
   * - core_clk insertion delay, slow / fast (clock check)
     - 2.382 / 1.082 ns
     - 2.512 / 1.140 ns
     - 2.512 / 1.140 ns
   * - core_clk skew, slow / fast (clock check)
     - 0.422 / 0.192 ns
     - 0.460 / 0.221 ns
     - 0.460 / 0.221 ns
   * - power, mixed workload, typical corner
     - 106.2 mW
     - 107.4 mW
     - 107.4 mW
   * - static IR drop, worst rail
     - 0.144% (VSS)
     - 0.140% (VSS, 1.67 mV)
     - 0.140%
   * - routed wire length
     - 6.63 m
     - 6.68 m
     - 6.68 m
   * - clusters by region
     -
     - street 66, channels 26, corridors 24, south band 6, other rows 2
     - 12 spares taken (6 in corridors, 6 in channels), no diode

Both spare levels passed the testbench (12 of 12), coverage (98% lines,
96.6% branches), mutants (29 of 30, 19 of 20), the netlist runs (24 of 24),
equivalence, rtl, crossings, structure (open spare outputs and open diode
pins raise nothing), DRC with the main rules (0 markers), LVS (245,015
instances, 98,578 nets), antennas, electrical, the port budgets and both
modes' slack at three corners. The own checks passed on both layouts: the
floorplan check (street 55.0%, 124 full clusters, every street and unit cell
within 99.4 um), the clock check, scan shift through all eight chains (1,160
or 1,161 flops in each core_clk chain, 77 in the reg_clk chain), the
four-state run and equivalence with the team's equivalence checker.

The metal-only ECO
==================

The ECO stage mapped 12 cells of new logic onto 11 spare gates and took one
spare flop (``spare_060_sdfrbpq_1_1``, core_clk, core reset), checked before
routing. Its sign-off: cells added 0, removed 0, moved 0, resized 0; 36 nets
rerouted; frozen 9 of 9 (ports, pins, pin order, outline, placement, base
layers, clock tree, TopMetal1, TopVia1, each 0 changes, no exception);
antennas 0 after the first detailed route, so no spare diode was taken.
Masks (``scripts/eco_masks.py`` on the two DEF files): Metal1 to Metal5 and
Via1 to Via4 change on 10 to 35 nets, TopVia1 and TopMetal1 and every cell
are unchanged (Kerry-CE Integration Notes, Spare revision).

.. list-table:: Spares taken by the record reset ECO
   :header-rows: 1
   :widths: 30 30 40

   * - New cell
     - Spare
     - Place (um), region
   * - record reset register
     - ``spare_060_sdfrbpq_1_1``
     - 1969.20, 209.79, channel
   * - ``nand2_1`` x 5
     - ``spare_086``, ``spare_064``, ``spare_079``, ``spare_060``,
       ``spare_063``
     - 128.16, 387.45 corridor; 1200.48, 202.23 corridor; 2078.88, 202.23,
       1955.52, 202.23 and 2205.60, 206.01 channel
   * - ``inv_1`` x 3
     - ``spare_064`` (2), ``spare_079``
     - corridor (2), channel
   * - ``o21ai_1``, ``nor2_1``
     - ``spare_064``
     - 1194.48, 209.79 and 1202.40, 202.23, corridor
   * - ``a21oi_1``
     - ``spare_079``
     - 2105.52, 198.45, channel

Worst paths: the ECO's setup slack is +0.282 ns against the base revision's
+0.304 ns (sign-off, slow corner); in the flow's estimate the stage read
+0.577 ns before and +0.604 ns after the change. Hold stays +0.122 ns.

Extra DRC rules
===============

``make -j2 drc-extra GRADE=spare DRC_CORES=2`` ran in the development tree on
the same DEF and GDS files from 17:57. Its two runs took the memory above
with the release's sign-off runs; the base layout's run was stopped at 19:33
and the ECO layout's at 19:51, each in its extra-rule part, to protect the
spare sign-off runs. The deck parts that had ended wrote reports with no
marker (wells, front and back on both layouts), but neither run finished its
extra-rule part, and the sign-off command wrote no verdict for either, so
the extra rules are not judged on the spare layouts and stay open.

The 115 MHz pair's extra-rule DRC is R14's on the same DEF files.
