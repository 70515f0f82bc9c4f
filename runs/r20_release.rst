===================================================
R20 Release 1.1, all four levels from a clean clone
===================================================

R20 is ``make -j2 signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` from a
clean clone of commit d48a229 with an empty build folder, outside the
project's own folder, so the sign-off command found no lock to compare
("lock" not applicable; ``signoff lock`` in the project passes on 4 files).
It built both revisions of both grades to GDS side by side, ran the whole
sign-off command on each level, renewed runs/signoff.csv, ran the own checks
on each layout and wrote the hand-off sets.

Two earlier starts of the same command were stopped by faults of the make
structure, each found from its first minutes and mended in a commit of its
own: parallel stages of one grade raced on the synthesis inputs (commit
3fb0b69), and the 125 MHz grade's make took the 115 MHz grade's build folder
from the environment, so both grades built in build/flow (commit d48a229).

In R20 the 115 MHz grade ran to the end (1 h 10 min). The 125 MHz base
level's sign-off was killed by the kernel for want of memory 21 minutes in,
while the 115 MHz sign-off and two runs of the extra DRC rules (run R21,
6.9 GB each) shared the machine; that grade's make stopped there. Its layouts
were complete, so ``make signoff SIGNOFF_GRADES=125 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` ran again in the same clone (R20, second part,
1 h 6 min): no layout stage ran again, and it judged both 125 MHz levels,
ran their own checks and wrote their hand-off sets.

The DEF files are the 115 MHz grade's release 1.0 files (MD5 4ae57577 base,
390ff122 ECO) and the 125 MHz grade's files of runs R18 and R19 (1d660623
base, 564dd010 ECO).

::

  SIGNOFF OPEN kerry_ce (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_eco (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_125 (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_125_eco (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

  goals, all four: bench_bytes_per_cycle 3.203 (at least 3), die_area_um2 4.1496e+06 (at most 4.15e+06),
                   bench_max_packer_latency_cycles 21 (at most 13), pending
  mutants, all four: all 29 of 30 caught, control 19 of 20 caught
  coverage: lines 98% (ECO revisions 98.003%), branches 96.584%
  gatesim, all four: 24 of 24; lvs 12 of 12; drc 3 of 3 (main rules)
  kerry_ce_125 ir: drop/VDD 0.066417 % (0.797 mV), drop/VSS 0.116 % (1.39 mV at clkbuf_leaf_141__000799_)
  kerry_ce_125 power: 117.6 mW on the run test=workload, mode func, corner typ_1p20V_25C, core_clk at 8 ns
  kerry_ce_125_eco frozen: 7 of 7 (ports, pins, pin_order, outline, placement, clock_tree 0 changes;
                   0 frozen.except names that match no change); cells added 24, removed 5, resized 0,
                   moved 0, nets rerouted 61

.. list-table:: R20 figures
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - kerry_ce
     - kerry_ce_eco
     - kerry_ce_125
     - kerry_ce_125_eco
   * - core period
     - 8.695 ns
     - 8.695 ns
     - 8.0 ns
     - 8.0 ns
   * - setup slack, sign-off
     - +0.264 ns
     - +0.263 ns
     - +0.365 ns
     - +0.166 ns
   * - hold slack, sign-off
     - +0.124 ns
     - +0.124 ns
     - +0.110 ns
     - +0.110 ns
   * - core_clk insertion, slow / fast (clock check)
     - 2.382 / 1.082 ns
     - 2.382 / 1.083 ns
     - 2.451 / 1.173 ns
     - 2.452 / 1.174 ns
   * - core_clk skew, slow / fast (clock check)
     - 0.422 / 0.192 ns
     - 0.422 / 0.192 ns
     - 0.457 / 0.268 ns
     - 0.457 / 0.268 ns
   * - static IR drop, worst rail
     - 0.144% (VSS, 1.73 mV)
     - 0.144% (VSS, 1.73 mV)
     - 0.116% (VSS, 1.39 mV)
     - 0.116% (VSS, 1.39 mV)
   * - power, mixed workload, typical corner
     - 106.2 mW
     - 106.2 mW
     - 117.6 mW
     - 117.7 mW
   * - synthesized cells (logic cells)
     - 72,760 (68,693)
     - 72,294 (68,919)
     - 72,831 (69,915)
     - 72,846 (69,941)

The 115 MHz figures equal those of runs R13 and R16. The 125 MHz grade's worst
VSS drop is lower than at 115 MHz although its power is higher: the worst
point moved from a cluster of hash flops (115 MHz) to a clock-tree leaf of
the head's gated clock at a similar place, and both are local figures of
under 0.15%.

The own checks passed on all four layouts: floorplan and scan targets with 0
misses (both base layouts), the clock check, scan shift through all eight
chains, the four-state run and equivalence with the RTL (the patched RTL for
the ECO revisions). All four hand-off sets were written, and each set's
timing check timed its standalone SDCs with its netlist and corner SPEF in a
fresh session and matched sign-off, for example::

  kerry_ce_125_base:
  func   slow_1p08V_125C  setup wns         0.364714     0.364714     +0.000000   ok
  func   fast_1p32V_m40C  hold wns          0.109707     0.109707     +0.000000   ok
  shift  fast_1p32V_m40C  hold wns          0.109704     0.109704     +0.000000   ok
  hand-off timing matches sign-off

The manifests name commit d48a229 and a clean tree at the start of the
build. The 115 MHz base set was written before ``--record`` renewed the file;
the other three list runs/signoff.csv as changed by the build before the set
was written, since the 125 MHz levels added their rows (the 115 MHz rows did
not move). The renewed file is committed with this record.

From the start of R20 to the end of its second part took 1 h 56 min on this
machine; the 115 MHz grade took 1 h 10 min of it, and the second part
started while the 115 MHz grade's own checks were still running.
