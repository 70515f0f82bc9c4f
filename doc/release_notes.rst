======================
Kerry-CE Release Notes
======================

Release 1.0.1
=============

Release 1.0.1 of Kerry-CE holds the same two revisions and the same layouts
as release 1.0, built from commit a3d51ae by ``make signoff`` from a clean
checkout (run R16). Its DEF files are those of run R13. No layout changed,
because the kit's extra DRC rules found no marker on either release layout.
Neither revision is signed off: the sign-off command ended SIGNOFF OPEN for
both, with every check passed and the locked latency goal missed, as in
release 1.0. The release is tagged ``v1.0.1`` where the repository keeps
tags. Commits after a3d51ae change documents and records and two things that
no layout reads: the GDS merge takes its technology file from the rule that
depends on it, the same file as before, and the latency probe counts a beat
as full only in a record of full beats (run R15, same figures).

Changes
-------

.. list-table:: Changes in release 1.0.1
   :header-rows: 1
   :widths: 26 52 22

   * - Item
     - Change
     - Record
   * - extra DRC rules on the release layouts
     - ``make drc-extra`` runs the kit's main and extra rules through the
       sign-off command on both layouts. Both have 0 markers in 862 rules;
       the runs took 2,356 and 2,367 seconds side by side on ten cores, and
       the front-end part of the extra rules, on one core, set the time.
     - run R14
   * - hand-off manifests
     - ``make signoff`` writes the checked-out commit and the changed tracked
       files before it builds anything, and both manifests name that commit,
       say whether the tree was clean then, and list the files that the run
       changed before the sets were written (runs/signoff.csv under
       ``--record``). Release 1.0's manifests read "with uncommitted
       changes", because the renewed runs/signoff.csv was uncommitted when
       they were written.
     - run R16
   * - latency figures
     - The README, these notes and DR-24 give the testbench's figure at record
       ends (21 cycles in the one-bank records, at most 13 elsewhere) and the
       probe's figure for every symbol (23 cycles in the one-bank records, 20
       on the mixed workload) apart, each with its run. Release 1.0's README
       gave "21 in the one-bank records, 13 in every other run", the
       record-end figure alone.
     - runs R15, R16
   * - beats in flight and the DMA skid
     - The Kerry-CE Specification (Latency, Beats in flight) bounds the beats
       accepted whose symbols have not reached the packer input by the block's
       capacity: 80 for one record in full beats, 92 for records in full
       beats with tlast on the last byte, 343 for beats of any size. The
       probe counts them at every edge of every testbench run and fails a run
       above those bounds; it found 79, 79 and 145. An open match of up to 271
       bytes, not the latency, sets the count. The Kerry-CE Integration Notes
       now size the DMA buffer's skid at 93 beats. Release 1.0 gave 27 beats
       from the cycle bound at one beat a cycle, which is too few: a chip that
       sized its skid by release 1.0's notes must resize it.
     - run R15
   * - make
     - Each target is defined once: the ECO's checks and hand-off views no
       longer define the base layout stages for the ECO's folder, so ``make
       signoff`` prints no "overriding recipe" warnings. The stream-out
       technology file is remade by the hash of its inputs.
     -
   * - lock
     - The locked testbench and the 125 MHz grade's limits are copied into
       the project; ``signoff lock`` passes on 4 files. The testbench files
       were already the release's own.
     -
   * - landing checks
     - ``make ci`` also runs the latency probe over every testbench run, with
       its bounds on the beats in flight.
     -

Results
-------

Run R16 rebuilt both revisions from a clean checkout of commit a3d51ae and
gave every figure of run R13: setup slack +0.264 ns (ECO +0.263 ns), hold
slack +0.124 ns, a static IR drop of 0.144% on VSS, 106.2 mW on the mixed
workload at the typical corner, 3.203 bytes per cycle, the core_clk tree at
2.382 ns insertion and 0.422 ns skew at the slow corner, DRC and LVS clean,
and SIGNOFF OPEN for both revisions on the latency goal alone (28 and 29
checks passed). Its hand-off manifests name commit a3d51ae with a clean tree.
The figures of both revisions are in the README's targets table, in the
records of runs R14, R15 and R16 in runs/, and in the R16 excerpts.

Open items
----------

The open items of release 1.0 stand, but for the extra DRC rules on the
release layouts, which run R14 closed: the latency goal (21 cycles at record
ends against 13, DR-24), mutant survivors 4 and 113, metal density, which the
chip top checks, and the scrub bubble request of DR-30. The sign-off
configurations still leave the extra DRC rules out, as the release bars do
above 10,000 cells, so ``make signoff`` does not run them and ``make
drc-extra`` does.

Release 1.0
===========

Release 1.0 of Kerry-CE holds two revisions of the block ``kerry_ce`` in IHP
SG13G2, built from commit fd45066 by ``make signoff`` from a clean checkout
(run R13). Neither revision is signed off. The sign-off command ended SIGNOFF
OPEN for both, with every check passed and one locked goal, the latency to the
packer input, missed. The release is tagged ``v1.0`` where the repository
keeps tags. Commits after fd45066 change only documents and records.

Revisions
---------

.. list-table:: Revisions
   :header-rows: 1
   :widths: 18 42 40

   * - Revision
     - Function
     - Layout
   * - base
     - the encoder of the Kerry-CE Specification, with CONTROL[4] reading 0
     - the frozen outline of 2489.28 x 1666.98 um, 72,760 synthesized
       cells, 16 SRAM macros, core_clk tree built with a skew bound of 0.25 ns
       (run R12)
   * - ECO
     - the base revision with the record reset bit CONTROL[4] (Kerry-CE ECO
       Revision), which starts every record packet with Reset 1 and Scheme 1
     - the base layout with 13 cells added by the ECO stage, none moved
       or removed, 35 nets routed again, frozen items unchanged but the one
       added flop on a clock leaf

Both revisions have the same pins, outline, power grid and clock tree, the
same module name and the same GDS top cell, so a chip holds one of them at a
time. The hand-off sets are named apart.

Hand-off sets
-------------

``make handoff`` writes ``build/flow/handoff/kerry_ce_base`` and ``make
eco-handoff`` writes ``build/eco/flow/handoff/kerry_ce_eco``. Each set holds
the files below, named after its revision (NAME is ``kerry_ce_base`` or
``kerry_ce_eco``), and the Kerry-CE Integration Notes, section Views, say how
each is made.

.. list-table:: Hand-off set
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``NAME.gds``
     - the merged layout, top cell ``kerry_ce``
   * - ``NAME.lef``
     - the abstract
   * - ``NAME.v``
     - the routed netlist without fill cells
   * - ``NAME_slow.spef``, ``NAME_fast.spef``
     - parasitics of each corner, extracted and scaled as sign-off does
   * - ``NAME_slow.lib``, ``NAME_fast.lib``
     - timing models in functional mode, each on its corner's SPEF
   * - ``NAME_func_slow.sdc`` and the three others
     - standalone constraints per mode and corner
   * - ``reports/timing_check.txt``
     - the standalone constraints timed on the hand-off files, equal to
       sign-off's WNS
   * - ``reports/signoff/``
     - sign-off's timing and IR-drop reports of the layout, and for the ECO
       revision its disturbance figures
   * - ``manifest.txt``
     - every file with its MD5 sum and the commit

Results
-------

The figures of both revisions are in the README's targets table and in the
record of run R13 in runs/. For the base revision the sign-off command
measured +0.264 ns of setup slack and +0.124 ns of hold slack, a static IR
drop of 0.144% on VSS and 106.2 mW on the mixed workload at the typical
corner. The testbench measured 3.203 bytes per cycle. DRC and LVS are clean.
The kit's extra DRC rules found 0 markers on both layouts of run R11 and were
not finished on the R13 layouts.

Open items
----------

.. list-table:: Open items
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Figure
     - Cause
   * - latency to the packer input, locked goal of 13 cycles
     - 21 cycles in one-bank records (25 at the ports)
     - a group with four new hashes in one two-port head bank needs two drain
       cycles once the bank's queue is full (Kerry-CE Design Review, DR-24).
       The derived worst case is 21 cycles at a record end and 25 for any
       symbol, which the DMA buffer's skid is sized for
   * - mutant survivors
     - number 4 of the 30 drawn over all modules, number 113 of the 20 in
       control logic
     - neither reaches a port: a ring word that no read can use, and a token
       without bytes after a core reset
   * - metal density
     - not checked
     - the block carries no metal fill; the chip top fills and checks it
   * - scrub bubble request
     - up to five withheld transfers a visit
     - the request stays up while the scrubber waits and checks (DR-30); the
       frozen RTL keeps it
   * - extra DRC rules on the release layouts
     - not finished
     - the runs on the R13 layouts had not ended when the release landed;
       the R11 layouts, with the earlier clock tree, had 0 markers
