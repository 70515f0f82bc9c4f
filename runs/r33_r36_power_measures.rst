==================================================
R33 to R36: the power measures, one run each
==================================================

Each measure of the low-power revision was laid out and judged by the sign-off
command's power check on the workload (``signoff run CONFIG --only power``),
and the layouts that a later measure builds on also by its slack check. A
measure's saving is the difference to the run before it, which includes the
repair and hold buffering that the measure causes (design review DR-35). Two
layouts of one RTL differ by about 0.4 mW (record "Stage-1 clock gating trial"), so a saving
under that is no saving. The groups come from ``scripts/power_groups.py`` on
each run's power check, as in run R32.

R33 and R34 ran on the RTL patch of commit d1829ed and the flow of commit
f98a081, laid out by ``make finish GRADE=lp``; R33 took the patch without its SRAM part (a copy of
``lp/low_power.patch`` whose single-word verify and queued-read skips are
turned off), in a build folder of its own (``GRADE_DIR=build/lp_reg``).
R35 and R36 were trials of the flow's settings on R34's RTL: the layout stages
from R34's database (placement for the tree, global placement for the
repair), run with a copy of the flow scripts and a settings file on top of
``flow/grade_lp.tcl``, then judged with a copy of the ``kerry_ce_lp``
configuration that names the trial's folder. A trial's settings that are kept
go into ``flow/grade_lp.tcl`` and are rebuilt by make.

.. list-table:: Power measures on the mixed workload, typical corner (mW)
   :header-rows: 1
   :widths: 8 34 12 12 10 24

   * - Run
     - Measure
     - Estimate (R32)
     - Power
     - Saving
     - Verdict
   * - R32
     - release 1.0 layout (``kerry_ce``)
     -
     - 106.15
     -
     - the reference
   * - R33
     - registers: the head write queues' index and value registers gated by
       bank on the stage 1 lanes (four gates, enable high 60.2% of the time),
       the history read-data registers gated on the registered read issue
       (eight gates, 53.9%)
     - 2.5
     - 102.47
     - 3.68
     - kept
   * - R34
     - SRAM: single-word verify (history), no head read where a queued write
       supplies the entry
     - 2.2 to 3.5
     - 99.23
     - 3.24
     - kept
   * - R35a
     - clock tree: leaves filled nearer six sinks, the cluster diameter 100 um
       in place of 60 um (R34's RTL and placement)
     - 1.0
     - 98.79
     - 0.43
     - taken back: the tree gave 1.31 mW (2,829 to 2,408 buffers), but 1,317
       more hold cells took 0.33 mW and repair 0.30 mW
   * - R35b
     - clock tree: the upper levels without buf_16 (tree buffers buf_4 and
       buf_8, buf_16 at the root alone)
     - 1.0
     - 98.42
     - 0.81
     - taken back: the last sink became a head SRAM's clock pin, skew 0.545 ns
       against 0.6 ns (design review DR-38)
   * - R36a
     - repair: the routed repair on each corner's scaled wire capacitance,
       setup margin 0.5 ns before routing and 0.3 ns on the routed block
       (R34's RTL and global placement, R34's tree settings)
     - 1.0
     - 98.71
     - 0.52
     - taken back: under the estimate less the 0.4 mW between draws; skew
       0.587 ns
   * - R36b
     - repair as R36a with margins 0.4 and 0.3 ns
     - 1.0
     -
     -
     - failed: the flow's estimate after routing was -0.029 ns, not judged
   * - R36c
     - repair with margins 0.4 and 0.15 ns, on R35a's tree
     - 1.0
     - 96.96
     - 1.83 (from R35a)
     - rejected: sign-off setup +0.068 ns, under the +0.10 ns that the ECO
       keeps (design review DR-39)
   * - R36d
     - repair with margins 0.3 and 0.15 ns, on R35a's tree
     - 1.0
     - 98.77
     -
     - failed: sign-off setup -0.366 ns
   * - R36e
     - repair with margins 0.5 and 0.2 ns, on R35a's tree
     - 1.0
     - 97.34
     - 1.45 (from R35a)
     - not taken: it rests on R35a's tree, which was taken back; setup
       +0.140 ns

A measure is kept where it saves at least its estimate less the 0.4 mW
between two draws, keeps sign-off setup at +0.10 ns or more and hold at 0 or
more, and keeps the clock check's limits with the SRAM clock pins early. R33
and R34 are kept, and ``kerry_ce_lp`` is R34's layout (DEF MD5 5d9e9d8f,
rebuilt by make after the trials and again in run R37). The trials R35 and R36
changed the layout's settings alone, on R34's RTL; R36's runs used a copy of
the flow with a margin of its own for the repair on the routed block, which
the committed flow does not keep.

Sign-off timing and the project's clock check of the runs (slow corner; the
clock check on sign-off's corner wire capacitance):

.. list-table:: Timing of the measures' layouts
   :header-rows: 1
   :widths: 12 14 14 30 30

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Insertion, skew slow (ns)
     - Cells of note
   * - R32
     - +0.264 (R27)
     - +0.124 (R27)
     - 2.382, 0.422 (R30)
     - 17,245 repair buffers, 4,352 hold cells
   * - R34
     - +0.198
     - +0.115
     - 2.789, 0.476; SRAM pins earliest
     - 17,945 repair buffers, 4,582 hold cells
   * - R35a
     - +0.230
     - +0.114
     - not run
     - 1,933 leaf buffers (2,296 in R34), 5,899 hold cells
   * - R35b
     - +0.205
     - +0.106
     - 2.828, 0.545; last sink ``u_head.u_bank_1.u_sram/B_CLK``
     - 3,180 tree buffers, 5,379 hold cells
   * - R36a
     - +0.236
     - +0.095
     - 2.483, 0.587
     - 16,732 repair buffers, 5,395 hold cells

The insertion delay of the low-power layouts is 0.4 ns longer than release
1.0's: the history read-data registers and the head queue registers sit
behind a second clock gate, under the advance gate of their unit. A CTS-only
trial with buf_2 among the tree buffers (on R34's placement) took 4,841
repair buffers and 3,214 hold buffers at the tree stage against 3,008 and
2,421, and was not laid out further.
