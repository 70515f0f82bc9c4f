=====================================================================
R40 Release 1.5: the register port's mend by ECO in all ten layouts
=====================================================================

Run R40 built and judged all ten levels with the register port mended by the
ECO stage on the release 1.4 routed databases (run R39 gives why a new run was
taken back). It ran in two clean clones beside the project, each with its
build folder linked to a folder under /var/cache: ``/work/rel15`` at commit
99a61ef, and ``/work/rel15b`` at commit 8879c9f, pulled to b3b8ae6 for its
later parts. Between those commits only the ECO stage changed (below); no
layout stage and no base revision's ECO edit changed, and every base layout
that two clones or commits built has the same DEF.

The start layouts
=================

Every grade's start layout rebuilt to its release 1.4 DEF file: 4ae57577
(115 MHz), 1d660623 (125 MHz), 430fdcdd (compact), db552dc6 (spare) and
5d9e9d8f (low-power), MD5 of ``start/flow/final/kerry_ce.def``.

The base revisions
==================

The ECO stage on each start layout, with the edits between the start RTL's
synthesized netlist and the mended RTL's. Every edit lies in the register
port's request-start logic; where the two syntheses mapped the held fields'
load enables differently, the stage rebuilt the layout's copies of them (13
cells on the low-power and compact layouts). Slack is the flow's own reading
after the stage.

.. list-table:: The register port's ECO on the start layouts
   :header-rows: 1
   :widths: 16 34 12 14 24

   * - Grade
     - Edits
     - Nets routed again
     - Flow setup, hold (ns)
     - Base DEF (MD5)
   * - 115
     - 3 cells added, 1 removed; one repair cell (``remap39942``) followed
       the moved loads
     - 8
     - +0.823, +0.126
     - 1ccd0d6c
   * - 125
     - 3 added, 1 removed; ``remap67252`` followed the moved loads
     - 8
     - +0.456, +0.129
     - 2bd2ddf3
   * - compact
     - 3 added, 1 removed, 13 rebuilt
     - 32
     - +0.220, +0.134
     - aa651836
   * - spare
     - 3 added, 1 removed; ``remap40112`` followed the moved loads
     - 8
     - +0.852, +0.125
     - 5ddec872
   * - lp
     - 4 added, 1 removed, 13 rebuilt
     - 23
     - +0.767, +0.127
     - 43cba990

The ECO revisions
=================

The record reset patch's edits on the start RTL (start netlist to the start
RTL with the patch), replayed by the ECO stage on each base revision's routed
database; on the spare grade the metal-only stage wired 12 spares (11 gates and
1 flop) and took no diode.

.. list-table:: The record reset ECO on the base revisions
   :header-rows: 1
   :widths: 16 40 12 14 18

   * - Grade
     - Edits
     - Nets routed again
     - Flow setup, hold (ns)
     - ECO DEF (MD5)
   * - 115
     - 10 cells added, 3 rebuilt drivers
     - 26
     - +0.436, +0.126
     - 07e282b2
   * - 125
     - 11 added, 2 removed, 5 rebuilt, and the stage's electrical repair
     - 39
     - +0.121, +0.129
     - 148c56a5
   * - compact
     - 10 added
     - 26
     - +0.220, +0.134
     - 70dd8e94
   * - spare
     - 10 cells of logic, 4 rebuilt, on 12 spares
     - 32
     - +0.604, +0.125
     - f6e05f64
   * - lp
     - 10 added, 3 rebuilt, and the stage's net repair and setup sizing
     - 36
     - +0.379, +0.127
     - 79fd0a2b

The frozen checks of the 125 MHz and low-power ECO levels passed with their
configurations' exceptions as they stood: the same five and two removed cells
as in release 1.4, and no listed name that matches no change.

How the ECO stage came to this
==============================

Within R40 the stage met three faults, each mended and run again:

- ``kerry_ce`` at commit f404cd1: SIGNOFF FAIL on the electrical check
  alone, "1 ports meet logic with no buffer or pad between: reg_rst_n": the
  port's ECO had put a nor2b on the ``reg_rst_n`` pin beside the port's
  buffer. A new cell that reads an input port now takes the port's buffer
  output (commit 99a61ef, ``flow/eco_ports.tcl``). The same rule moved the
  115 MHz ECO's rebuilt tlast inverter behind the ``s_axis_tlast`` buffer,
  which costs that ECO's ready path about 0.2 ns against release 1.4.
- ``kerry_ce_lp_eco`` at commit 99a61ef, with the ECO's edits found from the
  base revision's netlist as its own ECO had left it: the record reset ECO
  rebuilt the same 13 request-field cells that the register port's ECO had
  rebuilt, the block refused their names, and the stage stopped on a missing
  cell. A new cell whose name the block has took the name with a number
  added (commit 8879c9f); the low-power ECO then ended at +0.381 ns in the
  flow. With the edits found on the start RTL (below) no level made such a
  cell, so commit 7f85020 took the renaming back: a clash now stops the stage
  with the cell's name.
- ``kerry_ce_125_eco`` at commit 8879c9f, edits found the same way: the
  netlist update rebuilt 965 cells for the routed netlist and routed 1,688
  nets again, ending at -4.319 ns in the flow, since a fresh synthesis of the
  mended RTL with the patch differs from the start netlist in many more
  places than the patch does. The edits are now the patch's on the start RTL
  (commit b3b8ae6), which gave the release 1.4 ECO's own cells, removals and
  nets on the 125 MHz and low-power grades.

The ``kerry_ce_eco`` layout of commit 99a61ef (DEF d3a0d737, from the first
kind of edits) was judged SIGNOFF OPEN with 29 passed and then replaced by the
layout above, which was judged again.

Sign-off
========

``signoff run`` on every level, with ``--record`` (figures below from each
level's report.json). The verdict lines and report items are in the record
"R40 sign-off excerpts".

.. list-table:: Verdicts and figures
   :header-rows: 1
   :widths: 18 16 14 12 12 10 18

   * - Level
     - Where
     - Verdict
     - Setup, hold (ns)
     - Power (mW)
     - IR drop
     - ECO change
   * - ``kerry_ce``
     - rel15, 99a61ef
     - OPEN, 28 passed (latency goal)
     - +0.264, +0.124
     - 106.15
     - 0.144%
     -
   * - ``kerry_ce_eco``
     - rel15b, b3b8ae6
     - OPEN, 29 passed (latency goal)
     - +0.052, +0.124
     - 106.17
     - 0.144%
     - 13 added, 0 removed, 0 moved, 38 nets
   * - ``kerry_ce_125``
     - rel15b, 8879c9f
     - OPEN, 28 passed (latency goal)
     - +0.365, +0.110
     - 117.65
     - 0.116%
     -
   * - ``kerry_ce_125_eco``
     - rel15b, b3b8ae6
     - OPEN, 29 passed (latency goal)
     - +0.166, +0.110
     - 117.67
     - 0.116%
     - 24 added, 5 removed, 0 moved, 61 nets
   * - ``kerry_ce_lp``
     - rel15b, 8879c9f
     - OPEN, 28 passed (latency goal)
     - +0.198, +0.114
     - 99.23
     - 0.110%
     -
   * - ``kerry_ce_lp_eco``
     - rel15b, b3b8ae6
     - OPEN, 29 passed (latency goal)
     - +0.198, +0.114
     - 99.24
     - 0.110%
     - 20 added, 2 removed, 0 moved, 52 nets
   * - ``kerry_ce_compact``
     - rel15b, b3b8ae6
     - OPEN, 28 passed (latency and die area goals)
     - +0.164, +0.112
     - 108.81
     - 0.092%
     -
   * - ``kerry_ce_compact_eco``
     - rel15b, b3b8ae6
     - OPEN, 29 passed (latency and die area goals)
     - +0.164, +0.111
     - 108.83
     - 0.092%
     - 14 added, 0 removed, 0 moved, 67 nets
   * - ``kerry_ce_spare``
     - rel15b, b3b8ae6
     - OPEN, 28 passed (latency goal)
     - +0.304, +0.122
     - 107.36
     - 0.140%
     -
   * - ``kerry_ce_spare_eco``
     - rel15b, b3b8ae6
     - OPEN, 29 passed (latency goal)
     - +0.282, +0.122
     - 107.36
     - 0.140%
     - 0 added, 0 removed, 0 moved, 0 resized, 36 nets; frozen 9 of 9

The mutant check of ``kerry_ce_lp_eco``, a pending ``tool:`` row since run
R38, passed on this testbench and RTL (2 of 2 items, 96.7% and 95%), as it had
in a function run of commit 0e15407, and the row was dropped (commit b5641c9);
``make reset-starts`` stays in CI for the random-start runs (design review
DR-40). Every ``--record`` renewed the level's rows of ``runs/signoff.csv``.

Own checks and hand-offs
========================

Each level's own checks ran as ``make signoff`` runs them (``make own-checks
equivalence`` with the base layout's final netlist, ``make eco-own-checks``),
and its hand-off set was written (``make handoff``, ``make eco-handoff``) with
the hand-off timing check matching sign-off, in the clone and at the commit of
the level's sign-off, except the 125 MHz and low-power base levels, whose
checks and hand-offs ran at b3b8ae6 on the layouts judged at 8879c9f.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 22 78

   * - Level
     - Result
   * - ``kerry_ce``
     - floorplan and scan 0 misses (chain street 53.2% dense); clock 2.382 /
       1.082 ns insertion, 0.422 / 0.192 ns skew (slow / fast); scan shift
       through the eight chains, the four-state run and equivalence with the
       RTL passed
   * - ``kerry_ce_eco``
     - clock 2.382 / 1.083 ns, 0.422 / 0.192 ns; scan shift, four-state and
       equivalence passed
   * - ``kerry_ce_125``, ``kerry_ce_125_eco``
     - floorplan 0 misses (street 56.0%); clock 2.451 / 1.173 ns (ECO 2.452 /
       1.174 ns), 0.457 / 0.268 ns skew; scan shift, four-state and
       equivalence passed on both
   * - ``kerry_ce_lp``, ``kerry_ce_lp_eco``
     - floorplan 0 misses (street 53.1%); clock 2.788 / 1.253 ns, 0.476 /
       0.203 ns skew on both; scan shift, four-state and equivalence passed
       on both
   * - ``kerry_ce_compact``, ``kerry_ce_compact_eco``
     - floorplan 0 misses (street 58.2%); clock 2.372 / 1.098 ns, 0.517 /
       0.280 ns skew (ECO 0.514 ns slow skew); scan shift, four-state and
       equivalence passed on both
   * - ``kerry_ce_spare``, ``kerry_ce_spare_eco``
     - floorplan 0 misses (street 55.0%); clock 2.512 / 1.140 ns, 0.460 /
       0.221 ns skew on both; scan shift, four-state and equivalence passed
       on both

Rebuilt at commit 7f85020
=========================

After commit 7f85020 (the ECO stage's renaming taken back, the start-patch
copy written once), ``make finish eco`` of all five grades in rel15b rebuilt
every base revision and every ECO revision whose stage script changed (the
spare ECO's metal-only stage did not) to the same DEF files as above: 1ccd0d6c,
07e282b2, 2bd2ddf3, 148c56a5, aa651836, 70dd8e94, 5ddec872, 43cba990,
79fd0a2b, and f6e05f64 as it stood. So the sign-off, own checks and hand-offs
above stand for the layouts of that commit.

Not run
=======

The kit's extra DRC rules (``make drc-extra``) were not run on the R40
layouts; their last results are those of the release 1.4 DEF files (runs R14,
R21, R28, R31, R37, R38).

Landing check
=============

``.ci/run`` with an empty HOME and ``SIGNOFF_CORES=4`` passed from a clean
clone of commit 8879c9f (``/work/ci40``) in 11 min 28 s and from a clean clone
of commit b3b8ae6 (``/work/ci41``) in 13 min 18 s, each beside two sign-off
runs of R40, and from a clean clone of commit c1b4560, the records and
documents of the release, in 10 min 12 s with nothing else running (without
``SIGNOFF_CORES``). Both ran the early sign-off of all ten levels (each PARTIAL with
its checks passed; the base levels on their placed start DEF, where the early
run judges no taps since the kit needs none, the ECO levels on their
synthesized netlists), the mutant check of both low-power revisions (2 of 2
items each, survivors 4 and 113 as before), and the runs from random starts
(40 of 40 on each of the four revisions, the lost reset failing 32 of 40).
