=====================================================
R17 to R19 The 125 MHz grade: closure of both levels
=====================================================

The 125 MHz grade runs the release 1.0 RTL, macros, floorplan and flow at a
core period of 8.0 ns, which the level's configuration gives both mode SDCs
(signoff/kerry_ce_125.toml, CORE_PERIOD_NS). Each run was judged by the flow's
stage reports and by the sign-off command's timing group (``--only timing``,
and ``--only timing,frozen`` for the ECO revision) with its own output folder.
No run changed the RTL, so no design review of an RTL change was needed. The
115 MHz layouts were rebuilt after every flow change and gave the release DEF
files again (MD5 4ae57577 base, 390ff122 ECO).

R17: the 1.0 flow at 8.0 ns
===========================

Commit 39925ff's flow with the period taken from the level (the SDC change of
commit ea29fa8), base revision only.

Synthesis met 8.0 ns by its own estimate with 0.09 ns to spare and gave
72,847 cells, 71 more than at 8.695 ns. The floorplan sized the core from
that netlist at 2467.7 x 1644.3 um, 1.44 um narrower than release 1.0.

.. list-table:: R17 stages (flow, slow corner)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Chain loop slack (ns)
   * - global placement
     - -1.574
     - -0.385
     - +1.769
   * - placement and repair
     - +0.431
     - -0.366
     - +1.584
   * - clock tree and repair
     - +0.308
     - +0.100
     - +1.818
   * - routed
     - +0.281
     - +0.121
     - +1.761

Sign-off, ``--only timing`` (output build/signoff/r17_timing)::

  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
  FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.16955 ns (at least 0), u_hash.s1_hash[20]$_DFFE_PP0P_/Q to
          u_head.s2_queue_value[17]$_DFF_PP0_/D; 3 of 17362 endpoints miss, by 0.2377 ns in all
  figures: period_ns=8 setup_slack_ns=-0.16955 hold_slack_ns=0.11541

The three misses all end in the head write queue or its bank's write data
(u_head.s2_queue_value[17] -0.170, u_head.u_bank_3 -0.062,
u_head.s2_queue_value[32] -0.006), as the 1.0 critical path did. The worst
path read at sign-off's slow corner:

- the last three stages take 3.67 ns of the 6.93 ns from the launching flop:
  a nand4_1 driving 100.8 fF with a 1.81 ns transition (1.52 ns), a nor4_1
  (0.75 ns), and a nand2_1 driving 153.1 fF with a 1.50 ns transition
  (1.41 ns);
- in the DEF, the nand4_1 sits at (1022, 877) um and drives the nor4_1 at
  (640, 892), 380 um away; the nand2_1 at (639, 934) drives the queue flop at
  (1220, 930), 580 um away across the centre corridor.

Liberty allows 2.5 ns of transition, so electrical repair left these nets
alone, and the flow read the path 0.45 ns better than sign-off: its
routed-stage repair timed the extraction at nominal wire capacitance, where
sign-off scales it by 1.12 at the slow corner. The core reset's port buffer
was taken out by timing repair, which the electrical check fails. The chain
update loop from the head read registers to link table 3 (about 2.2 mm) kept
1.76 ns in the flow and was not among the misses.

R18: three flow fixes
=====================

Each fix answers one finding of R17 and is set for the 125 MHz grade alone
(flow/grade_125.tcl), so that the 115 MHz layouts stay as signed off:

1. a flow-only limit of 0.8 ns on data transitions, which electrical repair
   keeps after placement and after routing (the weak drivers on long wires);
2. the ports' own buffers are kept from later repair (the core reset port);
3. the repair after detailed routing reads each corner's parasitics with the
   wire capacitance scaled as sign-off scales it, 1.12 slow and 0.88 fast
   (the 0.45 ns of optimism).

Beside them, every grade now keeps the 1.0 outline (2469.12 x 1644.30 um
core) instead of sizing the core from its own netlist, so that both grades
have one outline and one pin plan; for the 115 MHz grade it is the same
number. Commit 2ef53aa.

.. list-table:: R18 stages (flow, slow corner)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Chain loop slack (ns)
   * - global placement
     - -0.735
     - -0.360
     - +3.072
   * - placement and repair
     - +0.470
     - -0.322
     - +3.136
   * - clock tree and repair
     - +0.425
     - +0.100
     - +2.972
   * - global route
     - +0.192
     - -0.253
     - +2.520
   * - routed (corner-scaled parasitics)
     - +0.456
     - +0.129
     - +1.948

Sign-off, ``--only timing`` (output build/signoff/r18_timing), base DEF MD5
1d660623::

  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          23 of 23 items passed
  figures: period_ns=8 setup_slack_ns=0.36471 hold_slack_ns=0.1097

The worst setup path now runs from u_hash.s1_hash[35] to a history byte's
clock gate (+0.365 ns), then from head bank 3 to the head read registers
(+0.391 ns); the flow's routed figure (+0.456 ns) is within 0.1 ns of
sign-off's. The flow kept 206 port buffers from repair.

The ECO revision at 125 MHz
---------------------------

The first ECO run on the R18 layout stopped in the netlist update: the
update removes two cells of the synthesized netlist (_088157_ and _088159_)
and moves an input of _128694_, a gate that timing repair in the layout had
rebuilt, so the edits could not be replayed on the routed block. At 115 MHz
the update had only added cells. Commit ef1af98 lets the edits remove cells
(the ECO stage removes a cell that its moves leave unread and checks that
each removed cell is gone) and copies a changed cell, and every cell after it,
from the changed netlist up to the registers, macros and cells kept whole
that read them, whose inputs move to the copies. The 115 MHz ECO gives the
same DEF as before with it.

With that, the ECO stage added 16 cells (11 new, the flop among them, and 5
copies) and routed 31 nets again, and sign-off (``--only timing,frozen``,
build/signoff/r18_eco_timing) read::

  FAIL  frozen       6 of 7 items passed
          fail placement: 5 changes: _088157_ (removed), remap53474 (removed), remap69813 (removed),
          remap69818 (removed), remap69819 (removed)
  FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.62292 ns (at least 0), s_axis_tvalid to
          u_input.slot_end[5]$_DFF_PP0_/D; 81 of 17364 endpoints miss, by 28.36 ns in all

The miss: the new and2 that gates the input stream's ready with the record
reset (eco8) was placed at (1214, 238) um, between its inputs, and its input
from the start cell _087785_, a nor2_1 in the input stream's logic, became a
168.7 fF net with a 2.1 ns transition (1.66 ns). The five removed cells are
the ones the moves leave unread: _088157_, which the changed netlist drops,
and four gates of the layout's own version of the changed cells.

R19: the ECO with its nets buffered
===================================

The ECO stage of the 125 MHz grade now runs electrical repair on the nets
that the ECO touched, with every start cell and every other net kept from
repair, so that it only adds buffers; they are legalized with the start
cells locked and routed with the touched nets (commit 2ef53aa,
``eco_repair_design``). It added 8 buffers, and 39 nets were routed again
(ECO DEF MD5 564dd010). The configuration lists the five removed cells under
the frozen exceptions, with the reason. Sign-off, ``--only timing,frozen``
(build/signoff/r19_eco_timing), before that list was added::

  FAIL  frozen       6 of 7 items passed
          fail placement: 5 changes: _088157_ (removed), remap53474 (removed), ...
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  corners      12 of 12 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          23 of 23 items passed
  figures: period_ns=8 setup_slack_ns=0.16611 hold_slack_ns=0.10951

with setup +0.166 ns (u_history...written_word[1] to u_input.s_axis_tready),
then +0.186 ns (to u_input.s1_reset) and +0.364 ns on the base's worst path;
hold +0.110 ns. The own checks of the R18 base layout passed: floorplan and
scan targets 0 misses, core_clk insertion 2.451 ns slow and 1.173 ns fast,
skew 0.457 ns slow and 0.268 ns fast, scan shift through all eight chains,
the four-state run, and equivalence with the RTL.

The release run R20 then built and judged all four levels from a clean clone
(runs/r20_release.rst).
