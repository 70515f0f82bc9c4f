==================================================================
R31 Release 1.3, second part: the 125 MHz and compact pairs judged
==================================================================

R31 ends the release run of release 1.3 that R30 began. R30 judged the
115 MHz and spare pairs and rebuilt the 125 MHz and compact layouts to their
R27 DEF files without judging them; R31 judges those four levels and runs the
kit's extra DRC rules on both spare layouts, which R30 stopped unfinished.
Both parts ran in the clean clones of commit 4f1fade that R30 had made
beside the project, so that the sign-off command found and compared the
lock; no flow file changed after that commit. Each clone's stages are redone
only when their inputs' content changes, so the layouts that R30 built there
were taken as they stood.

.. list-table:: Parts of R31
   :header-rows: 1
   :widths: 44 16 40

   * - Command
     - Clone, start
     - Result
   * - ``make -j2 signoff SIGNOFF_GRADES="125 compact" SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``
     - rel13b, 21:58
     - all four levels SIGNOFF OPEN on their goals alone, own checks passed,
       all four hand-off sets written, every hand-off timing check matched
       sign-off; make ended with status 0 at 00:23 (2 h 26 min, of which
       1 h 23 min for the four sign-off runs). Peak memory in use 41.2 GB
       of 47 GB, while the two ECO levels' sign-off runs ran side by side
       with nothing else on the machine.
   * - ``make -j2 drc-extra GRADE=spare DRC_CORES=4``
     - rel13c, 23:20
     - both spare layouts PASS in the DRC check with the kit's extra rules:
       0 markers in 862 rules on each (base 5,807 s, ECO 5,728 s, side by
       side on four cores each); make ended with status 0 at 00:57.

The four layouts are R27's: DEF MD5 1d660623 and 564dd010 (125 MHz),
430fdcdd and 4832c527 (compact). The extra-rule DRC part started only when
the four sign-off runs had written their verdicts, since two sign-off runs
side by side took up to 41 GB.

Verdicts
========

.. list-table:: R31 verdicts
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Verdict
     - Open items
   * - ``kerry_ce_125``
     - OPEN, 28 passed
     - latency goal
   * - ``kerry_ce_125_eco``
     - OPEN, 29 passed
     - latency goal
   * - ``kerry_ce_compact``
     - OPEN, 28 passed
     - latency goal, die area goal (3,439,068 um2 against 3,340,000)
   * - ``kerry_ce_compact_eco``
     - OPEN, 29 passed
     - latency goal, die area goal

Every figure equals R27's on the same DEF files, and ``--record`` rewrote the
four levels' rows of runs/signoff.csv with the same values, so the file did
not change:

.. list-table:: Sign-off figures of R31
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - ``kerry_ce_125``
     - ``kerry_ce_125_eco``
     - ``kerry_ce_compact``
     - ``kerry_ce_compact_eco``
   * - period
     - 8.0 ns
     - 8.0 ns
     - 8.695 ns
     - 8.695 ns
   * - setup slack, slow corner
     - +0.365 ns
     - +0.166 ns
     - +0.164 ns
     - +0.164 ns
   * - hold slack, every mode and corner
     - +0.110 ns
     - +0.110 ns
     - +0.112 ns
     - +0.111 ns
   * - power, mixed workload, typical corner
     - 117.6 mW
     - 117.7 mW
     - 108.8 mW
     - 108.8 mW
   * - static IR drop, worst rail
     - 0.116% (1.39 mV)
     - 0.116%
     - 0.092% (1.10 mV)
     - 0.092%
   * - die
     - 4,149,580 um2
     - frozen
     - 3,439,068 um2
     - frozen
   * - routed wire length
     - 6.78 m
     - 6.79 m
     - 6.92 m
     - 6.93 m
   * - DRC (main rules)
     - 0 markers
     - 0 markers
     - 0 markers
     - 0 markers
   * - ECO disturbance
     -
     - 24 added, 5 removed (listed), 0 moved, 0 resized, 61 nets, frozen
       7 of 7
     -
     - 14 added, 0 removed, 0 moved, 0 resized, 66 nets, frozen 7 of 7

Own checks, all passed on the four layouts: the floorplan check (chain
street 56.0% at 125 MHz, 58.2% on the compact outline), the clock check
(core_clk insertion and skew at the slow corner 2.451 and 0.457 ns at
125 MHz, 2.452 and 0.457 ns in its ECO revision, 2.372 and 0.517 ns base and 2.372 and 0.514 ns ECO on the compact
outline), scan shift through all eight chains, the four-state run and
equivalence with the team's equivalence checker. The report lines are in
record "R31 sign-off excerpts".

Extra DRC rules on the spare layouts
====================================

``make drc-extra`` ran ``signoff run --only drc`` on each spare layout with a
copy of its configuration that sets ``extra_rules = true``, as R14, R21 and
R28 did for the other layouts, on the DEF and GDS files of R30 (DEF MD5
db552dc6 base, a9f63dbe ECO)::

  base:  PASS  drc          3 of 3 items passed, 5807 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
         gds/wires: 0 shapes of the database are missing from the GDS
         gds/cells: 0 cells differ between the GDS and the database
         deck: ran 862 KLayout rules
  ECO:   PASS  drc          3 of 3 items passed, 5728 s
         gds/wires: 0 shapes of the database are missing from the GDS
         gds/cells: 0 cells differ between the GDS and the database
         deck: ran 862 KLayout rules

Each run wrote its marker databases (wells, front, back and the six extra
parts); every one holds no item. Both spare layouts, the base with its 2,108
spare cells and open diode pins and the ECO with its rewired spares, are
clean under the kit's extra rules, as every other released layout is. Memory
in use, with the first part's own checks and hand-off sets and later the
landing check beside these runs, peaked at 32.2 GB where it was sampled once a
minute (the sampler stopped from 00:24 to 00:40); the extra-rule part ran on
one core each.

The landing check
=================

While the extra-rule runs took two cores, ``.ci/run`` ran from a clean clone
of commit 86890cf with an empty HOME (``env -i`` with PATH, HOME, PDK_ROOT
and FLOW_HOME) and passed in 36 min 29 s (2,189 s). Its parts, read from the
times of the files it wrote: the 115 MHz function checks with mutants, base
462 s and ECO 524 s; the latency probe 10 s; synthesis and placement of the
115 MHz layout 109 s; its early sign-off 196 s; equivalence 78 s; the 125 MHz
function checks 221 s; the compact outline's placement and early sign-off
282 s; the spare revision's 308 s. The parts ran one after another.

Commit 359bda3 runs them as six parts side by side (Kerry-CE Integration
Notes, Building). ``.ci/run`` on that Makefile, from a clean clone of 86890cf
with the change applied, the same empty HOME and nothing else running,
passed in 10 min 57 s (657 s) with the same 38 passing sign-off check lines
as the serial run, the three floorplan checks (chain street 53.2%, 55.0% and
58.2% dense after placement at 115 MHz, spare and compact) and the
equivalence proof. Memory in use, sampled once a minute, stayed under 10 GB. Run with two grade parts that do not
exist (``make ci CI_PARTS="ci-grade-bogus ci-grade-nothing"``), make ended
with status 2, so a failing part fails the landing check.

Commit e33325b keeps the same steps in the same parts with fewer make
targets. ``.ci/run`` from a clean clone of e33325b, empty HOME, nothing else
running, passed in 10 min 42 s (642 s) with the same 38 passing check lines,
three floorplan checks and the equivalence proof, and the run with two grade
parts that do not exist again ended with status 2. A clean clone of 4c35b13
had passed in 11 min 1 s.
