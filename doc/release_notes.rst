======================
Kerry-CE Release Notes
======================

Release 1.0 of Kerry-CE holds two revisions of the block ``kerry_ce`` in IHP
SG13G2, built from commit fd45066 by ``make signoff`` from a clean checkout
(run R13). Neither revision is signed off. The sign-off command ended SIGNOFF
OPEN for both, with every check passed and one locked goal, the latency to the
packer input, missed. The release is tagged ``v1.0`` where the repository
keeps tags. Commits after fd45066 change only documents and records.

Revisions
=========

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
=============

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
=======

The figures of both revisions are in the README's targets table and in the
record of run R13 in runs/. For the base revision the sign-off command
measured +0.264 ns of setup slack and +0.124 ns of hold slack, a static IR
drop of 0.144% on VSS and 106.2 mW on the mixed workload at the typical
corner. The testbench measured 3.203 bytes per cycle. DRC and LVS are clean.
The kit's extra DRC rules found 0 markers on both layouts of run R11 and were
not finished on the R13 layouts.

Open items
==========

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
