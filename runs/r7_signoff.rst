=============================
R7 Signed-off base revision
=============================

R7 was built by ``make finish`` in a fresh clone of commit aa66b51 (R6 with
0.8 ns of setup margin, 10% electrical margin and rows stopped 3 um short of
the macros), then judged by the whole sign-off command with ``--record``.
The verdict was SIGNOFF PASS, with 29 checks passed and frozen, rebuilt,
levels, faults and record not applicable. The project's own checks
(floorplan and scan targets, clock insertion and skew, scan shift, four-state
simulation, equivalence of the placed netlist) passed on the same layout.

Synthesis gave 72,305 cells (69,306 logic cells, 8,075 registers). The flow
read +0.755 ns setup and +0.122 ns hold after routing, and sign-off +0.137 ns
and +0.120 ns. The kit's extra DRC rules were not run, as the release bars
leave them out above 10,000 cells, and metal density was not checked because
the layout has no metal fill.

Excerpt of the sign-off summary::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  placement    3 of 3 items passed, 44 s
  PASS  bench        15 of 15 items passed, 44 s
  PASS  structure    6 of 6 items passed, 69 s
  PASS  grid         7 of 7 items passed, 90 s
  PASS  antenna      1 of 1 items passed, 104 s
  PASS  crossings    8 of 8 items passed, 133 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/core_rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  coverage     3 of 3 items passed, 169 s
  PASS  equiv        6 of 6 items passed, 174 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  macros       15 of 15 items passed, 187 s
  PASS  parasitics   3 of 3 items passed, 202 s
  PASS  electrical   19 of 19 items passed, 202 s
  PASS  slack        39 of 39 items passed, 214 s
  PASS  corners      12 of 12 items passed, 219 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  constrained  19 of 19 items passed, 358 s
          note: timed by set_max_delay alone, with no port budget: core_rst_n, reg_rst_n
  PASS  clocks       16 of 16 items passed, 358 s
  PASS  exceptions   3 of 3 items passed, 358 s
  PASS  sdc          23 of 23 items passed, 358 s
  PASS  gatesim      22 of 22 items passed, 440 s
  PASS  power        4 of 4 items passed, 536 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  rtl          7 of 7 items passed, 662 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
          note: not a full proof: 6 of 28013 compare points rest on 20000 random cycles (u_pack.pending_cost1[2], u_pack.pending_cost1[3], u_pack.pending_cost1[4] and 3 more)
  PASS  routing      6 of 6 items passed, 670 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  mutants      2 of 2 items passed, 849 s
  PASS  ir           2 of 2 items passed, 882 s
          note: static, with ideal supplies: VDD at the 784 points of power.sources; VSS at the 784 points of power.sources
  PASS  lvs          12 of 12 items passed, 1011 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
  PASS  drc          3 of 3 items passed, 1031 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS kerry_ce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check passed at 26 of 30 (at least 85%) and 18 of 20 in control
logic (at least 70%). Its six survivors (4, 9, 21, 29, 111 and 113: write
buffer slot choice, compare of overlapping candidates, a history read during
a stall, a drain of an entry that stage 1 hits, a bank enable while held, and
the reset of ``s4_valid``) are listed as weaknesses of the testbench until
tests that catch them land.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R7
   * - setup slack, slow corner (ns)
     - -0.276
     - +0.137
   * - hold slack, fast corner (ns)
     - +0.089
     - +0.120
   * - DRC markers
     - 120
     - 0
   * - electrical failures
     - 27
     - 0
   * - power, mixed workload (mW)
     - 105.4
     - 105.5
   * - static IR drop
     - 0.05%
     - 0.10% (1.25 mV)
