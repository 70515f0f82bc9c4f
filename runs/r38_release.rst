=====================================================================
R38 Release 1.4: runs from random starts, and the release run's parts
=====================================================================

Run R38 found why the mutant check of ``kerry_ce_lp_eco`` failed in run R37,
added the project's runs from random starts in its place, and judged levels
again in the clean clone of run R37 (``/work/rel14``, build folder linked to a
folder under /var/cache), pulled to commit ba59156, so that every part of the
release run stands on one commit.

The mutant check's miss
=======================

The check's run without a mutant of ``+test=both_resets
+verilator+rand+reset+2`` uses the simulator's seed 1. Its own builds, kept
from run R37 and from a CI clone of commit c6ce64f, were run again with other
seeds by their ``.cmd`` lines:

.. list-table:: The check's own builds with other seeds
   :header-rows: 1
   :widths: 34 22 44

   * - Build
     - Seeds run
     - Failing seeds
   * - ``kerry_ce_lp_eco``, the check's reading (R37)
     - 1 to 12
     - 1, 3 (output beats at 195.7 ns) and 9 (a wrong byte in packet 4)
   * - ``kerry_ce_lp``, the check's reading (R37)
     - 1 to 12
     - 10
   * - ``kerry_ce``, the check's reading (release 1.0 RTL)
     - 1 to 20
     - 5, 20
   * - ``kerry_ce``, the bench check's build of the RTL as written
     - 1 to 40
     - 20, 22, 30, 38 (20 stops on the assertion at ``kce_history.sv``
       line 152 at 126.0 ns)

So the seed decides the run at every level, and the release 1.0 RTL fails it
too. A build of the release 1.0 RTL without assertions and with a waveform
(Verilator 5.046, outside the repository) showed the cause with seed 20: the
core reset pin is high at time 0, low from 0.5 ns and high again from
100.5 ns, but the synchronized reset of the units starts at 0 from time zero
(a random start value of the synchronizer) and stays 0 until 117.4 ns, so it
has no falling edge. ``advance_clk`` of ``u_chain`` and ``u_link`` does not
toggle through the reset, and ``u_chain.s4_valid`` = 1 and
``u_link.s5_c0_ok`` = 1101 hold their start values through it; after the
reset the random token goes down the pipeline and ``m_axis_tvalid`` rises at
195.7 ns with bytes that the model does not expect. Flip-flops on the
free-running clock are cleared at their first edge (``m_axis_tvalid`` falls
at 4.3 ns). In silicon an asynchronous reset clears a flip-flop by its level,
with or without a clock; in an event-driven simulation from two-state random
values it acts only on an event. The same build with Verilator's
``--x-initial-edge``, which gives such a net its edge at time zero as a
four-state start does, passed seeds 1 to 40.

The project's check, ``make reset-starts``, builds the testbench so
(``tools/port_trace.mk``), without assertions as the mutant check's reading
is, and runs every bench run with ``+verilator+rand+reset+2`` from seeds 1 to
40 on the grade's RTL and its ECO revision; ``make reset-starts-test`` takes
the reset of the packer's ``occupancy`` out of a copy of the RTL and must see
the runs fail.

.. list-table:: Runs from random starts (commit ba59156, build folder of the project)
   :header-rows: 1
   :widths: 42 58

   * - Command
     - Result
   * - ``make reset-starts-test GRADE=115``
     - release 1.0 RTL 40 of 40 seeds passed, its ECO revision 40 of 40; the
       lost reset 8 of 40 (32 failed, the first error an output byte beyond
       the model's): the target passed
   * - ``make reset-starts-test GRADE=lp``
     - low-power RTL 40 of 40, its ECO revision 40 of 40; the lost reset 8 of
       40: the target passed
   * - ``make reset-starts GRADE=115 RESET_START_OPTIONS=--no-assert
       RESET_START_DIR=build/reset_starts_plain``, the build without the edge
     - release 1.0 RTL 31 of 40 (seeds 7, 10, 13, 16, 19, 28, 33, 37 and 40
       failed, each with output bytes beyond the model's); the ECO revision
       was not run, since make stops at the first failure
   * - the same with ``GRADE=lp``
     - low-power RTL 31 of 40, the same nine seeds

The mutant check's item stays in ``signoff/pending`` as the check's
(``tool:``), with these runs in its place, and design review DR-40 lists the
design's side of it.

The release run's parts
=======================

Every part ran in ``/work/rel14`` at commit ba59156 with nothing changed in
the tree but ``runs/signoff.csv`` (renewed by ``--record``). The parts after
the first took a source state file of their own (``SOURCE_STATE``), since
they began while the first part's hand-offs still read its file; each file
names commit ba59156. The clone's layouts were taken as they stood where
their stages' inputs had not changed, and rebuilt where they had.

.. list-table:: Parts of R38
   :header-rows: 1
   :widths: 44 14 42

   * - Command
     - Start, end
     - Result
   * - ``make -j2 signoff SIGNOFF_GRADES="lp 125" SIGNOFF_CORES=7
       SIGNOFF_FLAGS=--record``
     - 08:50, 11:11
     - The low-power ECO stage ran again (``flow/eco.tcl`` had changed at
       commit 87ee3ce) to the same DEF, dcd9b9a7; the other three layouts
       stood (5d9e9d8f, 1d660623, 564dd010). All four levels SIGNOFF OPEN:
       ``kerry_ce_lp`` 28 passed, the latency goal open; ``kerry_ce_lp_eco``
       28 passed, the latency goal and the mutant check open (the pending
       ``tool:`` row); ``kerry_ce_125`` 28 passed and ``kerry_ce_125_eco`` 29
       passed, the latency goal open. Own checks passed on all four layouts:
       floorplan and scan (0 misses) on the two base layouts, and on all four
       the clock check (insertion 2.789 / 1.254 ns and skew 0.476 / 0.203 ns
       low-power, 2.451 ns and 0.457 ns slow 125 MHz), scan shift through
       the eight chains, the four-state run and equivalence to the level's
       RTL; all four hand-off sets written, each
       hand-off timing check matching sign-off; make ended with status 0.
   * - ``make drc-extra-eco GRADE=lp DRC_CORES=3``
     - 10:20, 12:10
     - ``kerry_ce_lp_eco``: PASS, 0 markers in 862 rules (6,973 s), on the
       GDS of DEF dcd9b9a7, the final ECO layout
   * - ``make signoff SIGNOFF_GRADES=115 SOURCE_STATE=build/source_state_115.json
       SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``
     - 10:14, 11:28
     - Both layouts rebuilt, since ``flow/settings.tcl`` had changed after
       they were last built, to the released DEF files (4ae57577, 390ff122). ``kerry_ce``: SIGNOFF OPEN,
       28 passed, the latency goal open. The sign-off of ``kerry_ce_eco``
       was killed by the kernel for lack of memory at 11:28, 1,447 s in,
       with every check that had ended passed: it ran beside
       ``kerry_ce_compact``'s sign-off, the extra-rule DRC above and the
       first part's hand-offs, and memory in use reached 48.1 GB of 48.3.
       Make stopped there
   * - by hand, as make signoff runs them: ``make own-checks equivalence
       GRADE=115``, ``make eco-own-checks GRADE=115``
     - 11:49, 12:09
     - passed: floorplan and scan 0 misses; clock 2.382 / 1.082 ns insertion
       and 0.422 / 0.192 ns skew (base), 2.382 / 1.083 ns and 0.422 / 0.192
       ns (ECO); scan shift through the eight chains and the four-state run
       on both; both netlists equivalent to their RTL
   * - ``signoff run signoff/kerry_ce_eco.toml -j 7 --record``, then ``make
       handoff eco-handoff GRADE=115 HANDOFF_STATE=build/source_state_115.json``
     - 12:11, 13:25
     - ``kerry_ce_eco``: SIGNOFF OPEN, 29 passed, the latency goal open,
       setup +0.263 ns and hold +0.124 ns, frozen 7 of 7, as in run R30.
       Both hand-off sets written, each hand-off timing check matching
       sign-off (setup +0.2637 and +0.2630 ns at the slow corner); status 0.
   * - ``make signoff SIGNOFF_GRADES=compact SOURCE_STATE=build/source_state_compact.json
       SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``, after ``make finish eco
       GRADE=compact`` (10:14 to 10:27), which rebuilt both layouts for the
       same reason to the released DEF files (430fdcdd, 4832c527)
     - 11:13, 13:30
     - ``kerry_ce_compact``: SIGNOFF OPEN, 28 passed, the latency and die
       area goals open; ``kerry_ce_compact_eco``: SIGNOFF OPEN, 29 passed,
       the same goals open; the figures of run R31. Own checks passed:
       floorplan and scan 0 misses, clock 2.372 / 1.098 ns insertion and
       0.517 / 0.280 ns skew (base; ECO 0.514 ns slow skew), scan shift
       through the eight chains, the four-state run and equivalence on both.
       Both hand-off sets written, each hand-off timing check matching
       sign-off; make ended with status 0.
   * - ``make finish eco GRADE=spare``
     - 10:40, 10:48
     - both spare layouts rebuilt for the same reason to the released DEF
       files (db552dc6,
       a9f63dbe); not judged again in this run, for lack of time

``runs/signoff.csv``: every ``--record`` of R38 left the file as it was,
since each level's figures equalled its row. The verdict lines and report items are in
the record "R38 sign-off excerpts".

Landing check
=============

``.ci/run`` from a clean clone of commit ba59156 (``/work/ci38``, build
folder linked under /var/cache) with an empty HOME passed in 14 min 6 s
(846 s), from 12:50, beside the release run's hand-offs. Its runs from random
starts gave 40 of 40 on the 115 MHz base and ECO revisions and on both
low-power revisions, and 8 of 40 on the lost reset, which the target requires
to fail.
