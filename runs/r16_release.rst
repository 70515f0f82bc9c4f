=======================================================
R16 Release 1.0.1, both revisions from a clean checkout
=======================================================

R16 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
a3d51ae with an empty build folder. It rebuilt the base revision to GDS, ran
the ECO stage on that layout, ran the whole sign-off command on both
revisions with the locked limits, renewed runs/signoff.csv, ran the own
checks on both layouts and wrote both hand-off sets. The run took 59 minutes
35 seconds; for its first 17 minutes a clean-clone run of ``.ci/run`` with
``SIGNOFF_CORES=4`` shared the machine.

The DEF files are those of runs R13 and R14 (MD5 4ae57577 for the base,
390ff122 for the ECO revision), so release 1.0.1 carries the layouts of
release 1.0, which run R14 checked with the kit's extra DRC rules. Every
figure equals R13's, and ``--record`` left runs/signoff.csv unchanged: the
tree was still clean when the hand-off sets were written. No "overriding
recipe" warning was printed.

::

  SIGNOFF OPEN kerry_ce (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

  goals, both: bench_bytes_per_cycle: pass, 3.203 (at least 3)
               bench_max_packer_latency_cycles: fail, 21 (at most 13)
  mutants, both: all 29 of 30 caught, control 19 of 20 caught; survivors 4 (all) and 113 (control)
  coverage, both: lines 98%, branches 96.6%
  gatesim, both: 24 of 24
  lvs, both: 12 of 12; drc, both: 3 of 3 (main rules; the extra rules are off in the configurations)
  ECO frozen: 7 of 7 (clock_tree: frozen.except allows 1 changes); cells added 13, removed 0, moved 0, nets rerouted 35

The hand-off manifests begin::

  revision kerry_ce_base
  top kerry_ce
  commit a3d51ae35a603ca9d11e4393a6a6707d0ad75986
  source tree at the start of the build: clean

  revision kerry_ce_eco
  top kerry_ce
  commit a3d51ae35a603ca9d11e4393a6a6707d0ad75986
  source tree at the start of the build: clean

The manifest's other lines were tried once after R16, in its clone, on a set
of one file: with README.md changed before ``handoff_reports.py state`` and
runs/signoff.csv changed after it, the manifest read::

  commit a3d51ae35a603ca9d11e4393a6a6707d0ad75986
  source tree at the start of the build: differs from the commit in README.md
  changed by the build before the set was written: runs/signoff.csv

and with a missing state file the writer stopped with "no source state" and
exit 1.

.. list-table:: R16 figures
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
     - 8 chains, no mismatch
     - 8 chains, no mismatch
   * - four-state run
     - FOUR-STATE PASS
     - FOUR-STATE PASS
   * - equivalence with the RTL
     - placed netlist proved equal
     - final netlist proved equal to the patched RTL
   * - hand-off timing check, 16 figures per revision
     - equal to sign-off within its rounding
     - equal to sign-off within its rounding
   * - testbench latency to the packer input, worst run
     - 21 cycles (25 at the ports), +test=latency
     - 21 cycles (25 at the ports)

Open in both revisions: the latency goal (Kerry-CE Design Review, DR-24).
Not run in R16: the kit's extra DRC rules (run R14 ran them on the same DEF
files) and metal density, since the block carries no fill.
