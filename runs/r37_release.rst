==========================================
R37 Release 1.4: the low-power pair
==========================================

Run R37 built and judged release 1.4's two new levels from a clean clone of
the project beside it (``/work/rel14``, build folder linked to a new folder
under /var/cache), and rebuilt the eight released levels' layouts there.

.. list-table:: Steps of run R37
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``make signoff SIGNOFF_GRADES=lp SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``
       at commit c41b555
     - both low-power layouts built (``kerry_ce_lp`` DEF MD5 5d9e9d8f, the
       layout of run R34; ``kerry_ce_lp_eco`` 679f4ff1); the sign-off of the
       base was stopped before its verdict, because ``signoff/pending`` did
       not yet list the low-power levels' latency goal, which would have ended
       it in FAIL
   * - the same at commit 43cd908 (the pending rows added; ``git pull`` in the
       clone, so the layouts stood and no stage ran again),
       ``SIGNOFF_CORES=6``
     - ``kerry_ce_lp``: SIGNOFF OPEN, 28 passed, the latency goal open and
       every other check and goal passed, the power goal at 99.226 mW; its
       figures written to ``runs/signoff.csv``. ``kerry_ce_lp_eco``: its
       frozen check failed on two cells that the ECO stage removes
       (``remap50605``, ``remap50606``), which the configuration did not
       name; the run was stopped there
   * - commit 64380d3 (the two cells named in the ECO level's frozen
       exceptions, with the reason), ``git pull``; then by hand, as make
       signoff runs them: ``make source-state``, ``signoff run
       signoff/kerry_ce_lp_eco.toml -j 6 --record``, ``make own-checks
       equivalence``, and the hand-offs (all ``GRADE=lp``)
     - base own checks passed (floorplan and scan 0 misses, street 53.1%,
       clock 2.789 / 1.254 ns insertion and 0.476 / 0.203 ns skew, scan
       shift 8 chains, four-state, equivalence); the ECO sign-off failed
       setup by 0.026 ns (``u_history.g_channel[0].g_bank[0].written_word[0]``
       to ``u_input.s_axis_tready``, ending in two ECO cells) and was stopped
       after its slack and frozen checks (frozen 7 of 7); the base hand-off
       stopped on a full disk, which old clones' build folders had filled
   * - commit 4daaa01 (the ECO stage sizes its new cells for setup in this
       grade), ``git pull``; ``make eco GRADE=lp``, which ran the base stages
       again, since their settings file changed, to the same DEF (5d9e9d8f),
       and the ECO stage to DEF dcd9b9a7; ``make source-state``; ``signoff run
       signoff/kerry_ce_lp_eco.toml -j 6 --record``, ``make eco-own-checks``,
       ``make eco-handoff``; ``signoff run signoff/kerry_ce_lp.toml -j 5
       --record`` again, because the rebuilt GDS (same DEF) no longer had the
       hash that the first base report named, then ``make handoff``
     - ``kerry_ce_lp``, second run: SIGNOFF OPEN, 28 passed, the same figures
       (99.226 mW, setup +0.198 ns, hold +0.1145 ns). ``kerry_ce_lp_eco``: SIGNOFF FAIL, 28 passed, failed: mutants (the
       check's unmutated run of ``+test=both_resets +verilator+rand+reset+2``
       on the RTL as its reader takes it gave output beats of random data at
       195.7 ns), the latency goal open, setup +0.198 ns, hold +0.115 ns,
       frozen 7 of 7, power 99.24 mW. Own checks of the ECO layout passed: clock (insertion 2.789 ns slow, skew 0.476 ns), scan shift, four-state, equivalence to the patched RTL.
   * - ``make -j2 drc-extra GRADE=lp DRC_CORES=3``, beside the sign-off
     - ``kerry_ce_lp``: 0 markers in 862 rules (6,292 s), on the GDS of DEF
       5d9e9d8f. ``kerry_ce_lp_eco``: the run on the first ECO layout was
       stopped when that layout was replaced, and a run on the final one
       (``make drc-extra-eco``) was stopped after 30 minutes when two
       sign-offs and it left 6 GB of memory, and a second on six cores
       (``DRC_CORES=6``) was stopped unfinished after 24 minutes for lack of
       time, with its maximal rule set passed (0 errors) and the other parts
       not ended; not run to its end
   * - ``make port-traces-test GRADE=lp``
     - the same values in the same cycles at every port: 181,427 sampled
       edges of the base pair and 194,452 of the ECO pair on the twelve
       runs; the altered trace failed at run workload, core_clk cycle 5000,
       port ``m_axis_tdata``
   * - ``make eco-antenna-test GRADE=spare``
     - passed: net ``eco_antenna_test`` (no driver) between
       ``spare_000_nand2_1_1`` and ``spare_059_nand2_1_1``, 2,348.6 um
       apart, in violation after routing; ``spare_000_antennanp_1`` joined
       it 29.0 um from its gate; the next check found none
   * - ``make finish eco GRADE=G`` for 115, compact, 125 and spare
     - all eight released DEF files rebuilt identical: 4ae57577, 390ff122
       (115 MHz), 1d660623, 564dd010 (125 MHz), 430fdcdd, 4832c527
       (compact), db552dc6, a9f63dbe (spare). They were not judged again.

Both levels' final sign-off runs and both hand-off sets are at commit
4daaa01; the hand-off manifests name it, with ``runs/signoff.csv`` changed
by the runs' ``--record``. Both hand-off sets' timing checks matched sign-off
in all 16 figures of each. After R37, the mutant check's own build of the failing
run was run again by hand: it failed with the simulator's seeds 1 and 3 and
passed with seed 2, and the ``kerry_ce_lp`` build passed with seeds 1 and 3.

The eight released levels' DEF files were rebuilt at commits 43cd908 and
64380d3. Commit 4daaa01 changed the ECO stage and the shared settings file
with a setting that is off in every released grade, and 87ee3ce added a check
of that setting. At commit 26603f4 the 125 MHz pair, the one released grade
whose ECO stage runs the changed net repair, was rebuilt in the same clone
(``make eco GRADE=125``) to the same DEF files, 1d660623 and 564dd010; the
other three released pairs were not rebuilt after 64380d3.

Excerpts of the sign-off reports are in record "R37 sign-off excerpts".
