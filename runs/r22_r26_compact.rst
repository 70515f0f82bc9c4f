===============================================
R22 to R26 The compact outline: 65% to 63%
===============================================

The compact levels run the release 1.0 RTL, macros, period (8.695 ns), pin
edges and layers on a core sized at 65% starting utilization by the 1.0 rule
(2208.48 x 1474.20 um, a die of 3,336,065 um2 against the locked goal of
3,340,000 um2). The floorplan takes the design review DR-31 fix: the street is
sized from the 0.506 mm2 of cells that release 1.0's street held, at 55%
density (416.6 um at 65%), the channels share the rest (152.3 um each), and
spare corridor width goes by the logic that each corridor holds. Each run was
judged at placement (the floorplan check and the cell density by region) and
at global route, and the promising ones by the sign-off command's slack and
electrical groups, each with its own output folder. The synthesized netlist is
that of the 115 MHz grade (72,760 cells, 1,125,367 um2 with scan flops). The
115 MHz and 125 MHz layouts were rebuilt after the flow change and gave their
release DEF files again (MD5 4ae57577 and 390ff122, 1d660623 and 564dd010).

Runs R22 to R25 were made in scratch build folders under build/compact, with
the settings named below given to flow/grade_compact.tcl for the run.

R22: 65%, the street sized from its cells
=========================================

The placement met timing (+0.951 ns), and the routed block read +0.613 ns in
the flow and +0.174 ns setup, +0.103 ns hold at sign-off, with the electrical
group clean. The floorplan check failed on the street::

  MISS chain street 60.3% dense, at most 60%

.. list-table:: Cell density by region after placement
   :header-rows: 1
   :widths: 25 25 25 25

   * - Region
     - Release 1.0 (R16)
     - R22 (65%)
     - R26 (63%)
   * - chain street
     - 54.0%
     - 61.2%
     - 59.1%
   * - compare channels
     - 42.4%
     - 62.0%
     - 60.2%
   * - west corridor
     - 23.2%
     - 56.2%
     - 52.5%
   * - centre corridor
     - 47.1%
     - 58.5%
     - 57.6%
   * - east corridor
     - 40.6%
     - 62.1%
     - 58.8%
   * - whole core
     - 41.5%
     - 57.0%
     - 54.9%

The region figures count each cell at its centre against the rows of the
region; the floorplan check counts only cells wholly inside the street, so it
reads a little lower. At 65% the rows are 57% full on average after placement.
The placer spreads to its target density of 0.60, and the street, where the
chain loop and the head write queues pull cells in, reaches it first; repair
then adds a point or two.

R23: 65% with a density cap over the street
===========================================

A placement blockage with a density cap over the whole street, removed after
global placement because the legalizer takes it for a full blockage, held the
street down, but moved its cells into the channels and the east corridor, and
the head write queues with them.

.. list-table:: R23 placements (cap as a share of the placement target)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Cap, target
     - Street (check)
     - Channels
     - East corridor
     - Global route WNS (ns)
   * - 0.52, 0.65
     - 41.7%
     - 79.5%
     - 82.9%
     - not routed
   * - 0.70, 0.65
     - 50.1%
     - 73.3%
     - 74.2%
     - not routed
   * - 0.85, 0.62
     - 55.3%
     - 69.5%
     - 69.7%
     - -2.568
   * - 0.90, 0.62
     - not checked
     - not measured
     - not measured
     - -1.171
   * - 0.95, 0.62
     - not checked
     - not measured
     - not measured
     - -1.864

With the 0.85 cap the worst path at global route ran from
``u_head.queue_index[239]`` to ``u_head.s2_queue_value[63]`` (-2.106 ns after
that stage's repair), and the chain loop kept 1.256 ns against 2.2 ns in
release 1.0. The routed block then failed sign-off::

  FAIL  electrical   7 of 19 items passed
          fail slew/func/slow_1p08V_125C: 37 pins over; worst _105398_/A2 4.88 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 5 pins over; worst load_slew68277/X 840 fF (at most 600)
  FAIL  slack        38 of 39 items passed
          fail recovery/func/slow_1p08V_125C: -0.16351 ns (at least 0),
          u_core_reset_sync.stage[1]$_DFF_PN0_/Q to u_hash.s1_hash[26]$_DFFE_PP0P_/RESET_B

Among the slew misses were the scan enable pins (SCE) of history clock gates,
and the capacitance misses were repair buffers; their cause was not traced
further, since the cap was dropped. The same cap with the 125 MHz grade's closure
settings read -3.497 ns at global route and -0.200 ns after detailed routing.

R24: 65%, a taller street, a lower target and the 125 MHz settings
==================================================================

A street sized at 50% (458.2 um, channels 131.5 um) ended 60.3% dense, as in
R22. A placement target of 0.58 left the street at 61.9%. The 125 MHz grade's
closure settings (0.8 ns transition limit, port buffers kept, routed repair on
corner capacitance) closed timing best of all, +0.673 ns setup and +0.122 ns
hold at sign-off with the electrical group clean, but their buffers took the
street to 62.3%. No attempt at 65% kept the street within the 60% rule that
holds room for the ECO's cells, so the outline gives way.

R25: 64%
========

Placement alone gave a street of 59.9% (1.0 settings), 59.7% (target 0.57)
and 60.7% (the 125 MHz settings, target 0.57). The full run with the compact
settings (routed repair on corner capacitance, port buffers kept, no
transition limit) ended the street 58.9% dense, but missed setup after
routing: -1.987 ns at global route (a clock gate enable in lane 2's compare
logic), -1.825 ns after detailed routing (``u_head.queue_pointer[3]``), and
-0.679 ns after the last repair, at ``u_head.u_bank_3.u_sram/B_DIN[12]``, the
head bank write data that is the critical path of release 1.0 too. Against
the 63% run, the street's horizontal overflow at global route rose from 2,164
to 3,504 cells (overflow 3,830 to 7,333), and the incremental route after
repair left an overflow of 3,640.

A second full run at 64% sized the street at 50% (454.7 um, channels
138.9 um) to give its east-west buses more tracks. It missed by 1.227 ns
after the clock tree, from ``u_pack.advance`` to the enable of a lane 1
history byte's clock gate, a path that runs from the packer to every lane's
compare logic, and repair made no change there; it was stopped before routing.

R26: 63%
========

The core is 2243.04 x 1496.88 um (62.9% on the snapped core), the street
410.2 um, each channel 166.9 um, and the corridors 132.8, 242.5 and 202.7 um.
The floorplan check passed with the street 58.2% dense.

.. list-table:: R26 stages (flow, slow corner; routed figures on corner capacitance)
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - WNS (ns)
     - Hold (ns)
   * - global placement
     - -1.402
     - -0.487
   * - placement and repair
     - +0.679
     - -0.456
   * - global route
     - -0.166
     - -0.101
   * - detailed route
     - -0.308
     - +0.080
   * - routed, after repair
     - +0.220
     - +0.133

Sign-off's slack and electrical groups on the routed block::

  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  figures: period_ns=8.695 setup_slack_ns=0.16386 hold_slack_ns=0.11157

.. list-table:: R26 against release 1.0
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (R16)
     - R26
   * - starting utilization
     - 52.1%
     - 62.9%
   * - cells after placement, share of rows
     - 41.5%
     - 54.9%
   * - routed wire length
     - 6.63 m
     - 6.92 m (+4.5%)
   * - sign-off setup, hold
     - +0.264 ns, +0.124 ns
     - +0.164 ns, +0.112 ns

At global route the congestion report of R26 lists more overflowing cells in
the channels (647 horizontal, against 15 in release 1.0) and in the west and
centre corridors (1,526 and 1,860 vertical, against 967 and 1,342), where the
corridors carry the compare logic that left the channels. The router cleared
all of them: the detailed route ended with 0 violations. The final
utilization, power, clock tree and IR drop figures are those of the release
run R27.

The ECO revision on R26
-----------------------

The ECO stage placed the record reset flop and nine gates, removed no cell,
and took 23 nets to the router again. One new and2 (``eco7``) joined the net
of a nor2_1 in the input stream's logic 680 um away, which came out at 178 fF
and 2.26 ns after routing; the ECO read -1.147 ns, from ``s_axis_tvalid`` to
``u_input.token_slack[2]``. The stage's electrical repair passed the net,
since Liberty allows 2.5 ns. With the repair of the touched nets held to
0.8 ns (``eco_max_transition``), it added four buffers, one of them beside the
nor2_1, and the ECO read +0.220 ns after routing 26 nets again, the base
layout's figure.
