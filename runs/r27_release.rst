==========================================
R27 Release 1.2: all six levels, two parts
==========================================

``make signoff`` of commit 340c1ef, each part from its own clean clone beside
the project, so that the sign-off command found the lock and compared it
(lock 3 of 3 at every level), with ``SIGNOFF_FLAGS=--record``:

.. list-table:: Parts of R27
   :header-rows: 1
   :widths: 40 20 20 20

   * - Command
     - Levels
     - Wall time
     - Peak memory in use
   * - ``make -j2 signoff SIGNOFF_GRADES="compact 115" SIGNOFF_CORES=7``
     - compact and 115 MHz pairs
     - 1 h 9 min
     - 36.0 GB of 47 GB
   * - ``make signoff SIGNOFF_GRADES=125 SIGNOFF_CORES=10``
     - 125 MHz pair
     - 59 min
     - not sampled alone

Two pairs side by side took up to 36 GB, so a third pair would not have fit
beside them; run R20 had lost a sign-off to the kernel with two pairs and
two extra-rule DRC runs. The second
part started when the first had finished its sign-off runs and was writing
hand-off sets. While it ran, the extra-rule DRC of the compact layouts (run
R28) was started once, took the memory in use to 39 GB with 7 GB left, and
was stopped after about 15 minutes to protect the release run. It was started
again after the second part's sign-off runs had ended, and that start was lost
unfinished when the machine stopped; run R28 below is a third start.

Verdicts
========

.. list-table:: R27 verdicts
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

The released levels rebuilt to their DEF files (MD5 4ae57577 and 390ff122 at
115 MHz, 1d660623 and 564dd010 at 125 MHz) and gave R20's figures: setup
+0.264, +0.263, +0.365 and +0.166 ns, hold +0.124, +0.124, +0.110 and
+0.110 ns. The compact layouts are those of R26 (MD5 430fdcdd and 4832c527).
Every own check passed on all six layouts: floorplan and scan targets, clock
insertion and skew, scan shift through eight chains, the four-state run and
equivalence. Every hand-off timing check matched sign-off.

Compact outline against release 1.0
===================================

.. list-table:: Compact base revision (R27) against the 115 MHz base revision (R27, the release 1.0 layout)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``kerry_ce``
     - ``kerry_ce_compact``
   * - die
     - 4,149,580 um2
     - 3,439,068 um2 (-17.1%)
   * - starting utilization
     - 52.1%
     - 62.9%
   * - final utilization (cells and macros over the core)
     - 57.0%
     - 70.3%
   * - cell area after routing
     - 1.327 mm2
     - 1.372 mm2 (+3.4%)
   * - routed wire length, vias
     - 6.63 m, 809,803
     - 6.92 m, 847,483
   * - power, mixed workload, typical corner
     - 106.2 mW
     - 108.8 mW (+2.5%)
   * - setup, hold
     - +0.264 ns, +0.124 ns
     - +0.164 ns, +0.112 ns
   * - core_clk insertion, skew, slow corner
     - 2.382 ns, 0.422 ns
     - 2.372 ns, 0.517 ns
   * - static IR drop, worst rail
     - 0.144% (VSS)
     - 0.092% (VDD)

The compact base revision's worst setup path runs from
``u_head.scrub_index[20]`` to ``u_head.u_bank_2.u_sram/B_ADDR[4]`` (+0.164 ns),
the head bank's port B, where release 1.0's ends in the head write queue
(``u_head.s2_queue_value[59]``, +0.264 ns). The worst hold path is a scan path
inside lane 2's compare logic at the fast corner (+0.112 ns). Global routing
overflow is in record "R22 to R26 The compact outline: 65% to 63%". The
report lines are in record "R27 sign-off excerpts".

R28: the kit's extra DRC rules on the compact layouts
=====================================================

R28 ran ``make -j2 drc-extra GRADE=compact DRC_CORES=3`` in the project's own
tree at commit bb28e14, whose flow files are those of commit 340c1ef, from an
empty build folder. The tree rebuilt both compact layouts first and gave R27's
DEF files again (MD5 430fdcdd base, 4832c527 ECO). Each level then ran
``signoff run --only drc`` with a copy of its configuration that sets
``extra_rules = true``, the two side by side on three cores each::

  base:  PASS  drc          3 of 3 items passed, 5338 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
         gds/wires: 0 shapes of the database are missing from the GDS
         gds/cells: 0 cells differ between the GDS and the database
         deck: ran 862 KLayout rules
  ECO:   PASS  drc          3 of 3 items passed, 5211 s
         gds/wires: 0 shapes of the database are missing from the GDS
         gds/cells: 0 cells differ between the GDS and the database
         deck: ran 862 KLayout rules

Both compact layouts have 0 markers in 862 rules, as the 115 MHz layouts had
in run R14 and the 125 MHz layouts in run R21. The slowest part of the deck
took 57 to 59 minutes and 4.0 GB on each layout. Density is not checked here, as in
R14 and R21: the block has no metal fill and the chip top checks density.

