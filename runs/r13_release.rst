=====================================================
R13 Release 1.0, both revisions from a clean checkout
=====================================================

R13 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
fd45066 beside the locked limits, with an empty build folder. It rebuilt the
base revision to GDS with the clock tree of run R12, ran the ECO stage on that
layout, ran the whole sign-off command on both revisions with the locked
limits that include the die area and latency goals, renewed runs/signoff.csv,
ran the own checks on both layouts and wrote both hand-off sets. The base DEF
is the file of run R12 (MD5 4ae57577), and the ECO DEF was the same in an
earlier build of commit fd9afb1 (MD5 390ff122). Commits after fd45066 change
only documents and records. The run took 59 minutes 32 seconds. Its hand-off
manifests name the commit "with uncommitted changes", because the renewed
runs/signoff.csv was not yet committed when the sets were written. An earlier start of the same run on commit
fd9afb1 was stopped after its base sign-off, when the testbench's record-end
check was refined.

::

  SIGNOFF OPEN kerry_ce (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

  goals: bench_bytes_per_cycle 3.203 (at least 3), die_area_um2 4.1496e+06 (at most 4.15e+06),
         bench_max_packer_latency_cycles 21 (at most 13), pending
  mutants, both: all 29 of 30 caught, control 19 of 20 caught; survivors 4 (all) and 113 (control)
  coverage, both: lines 98%, branches 96.6%
  gatesim, both: 24 of 24 (every run on the synthesized and final netlists, three random starts and all ones)
  ECO: frozen 7 of 7 (clock_tree: frozen.except allows 1 changes); cells added 13, removed 0, moved 0, nets rerouted 35

.. list-table:: R13 figures
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Base
     - ECO
   * - setup slack, sign-off
     - +0.264 ns
     - +0.263 ns
   * - hold slack, sign-off
     - +0.124 ns
     - +0.124 ns
   * - IR drop, worst rail
     - 0.144% (VSS, 1.73 mV)
     - 0.144% (VSS, 1.73 mV)
   * - power, mixed workload, typical corner
     - 106.15 mW
     - 106.17 mW
   * - wire length
     - 6.626 m
     - 6.633 m
   * - core_clk insertion and skew, slow corner (own check, corner RC)
     - 2.382 ns, 0.422 ns
     - 2.382 ns, 0.422 ns
   * - core_clk insertion and skew, fast corner (own check, corner RC)
     - 1.082 ns, 0.192 ns
     - 1.083 ns, 0.192 ns
   * - scan shift
     - 8 chains, 8,075 flops, no mismatch
     - 8 chains, 8,076 flops, no mismatch
   * - four-state run
     - FOUR-STATE PASS, s_axis_tready after 258 cycles
     - FOUR-STATE PASS, s_axis_tready after 258 cycles
   * - equivalence with the RTL
     - placed netlist proved equal
     - final netlist proved equal to the patched RTL
   * - hand-off timing check, 16 figures per revision
     - equal to sign-off within its rounding
     - equal to sign-off within its rounding
   * - testbench latency to the packer input, worst run
     - 21 cycles (25 at the ports), +test=latency
     - 21 cycles (25 at the ports)

The ECO stage logged 10 cells added and 3 rebuilt, 26 nets routed again; the
sign-off command's frozen check counts 35 rerouted nets, because it also
counts neighbouring nets whose wires the router moved.

The kit's extra DRC rules were started after R13, by ``signoff run --only
drc`` with copies of both configurations that set ``extra_rules = true``, on
the layouts of the stopped run on commit fd9afb1. Those have the same DEF
files as R13, and their GDS files differ from R13's only in the date fields of
the library and structure records (a byte comparison). Both runs were still
in the maximal deck after 97 minutes and had not finished when the release
landed, so the R13 layouts are not checked with the extra rules. On the
layouts of run R11 they found 0 markers in 862 rules, the base in 2,014 s and
the ECO revision in 2,306 s.

Open in both revisions: the latency goal (Kerry-CE Design Review, DR-24).
Not checked: metal density, since the block carries no fill.
