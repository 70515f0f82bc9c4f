=============================================================
R29 The spare revision and its metal-only ECO, development
=============================================================

The spare levels run the release 1.0 RTL, macros, period (8.695 ns), pin
edges, layers and outline (core 2469.12 x 1644.30 um) with the spare clusters
of ``flow/spares.tcl`` and the metal-only ECO of ``flow/eco_metal.tcl``
(``GRADE=spare``). The synthesized netlist is the 115 MHz grade's (72,760
cells). Every run was made in ``build/spare`` on the development tree, judged
at placement by the floorplan check and after the ECO by the flow's figures
and the sign-off command's groups, each with its own output folder. The
115 MHz layouts were rebuilt after the flow changes of commits ee09fea to
aa0f12e and gave their release DEF files again (MD5 4ae57577 and 390ff122).

Placement of the clusters
=========================

.. list-table:: Cluster placement (floorplan check on the legal placement)
   :header-rows: 1
   :widths: 28 36 36

   * - Quantity
     - Lattice laid for 100 um
     - Lattice laid for 90 um, sites beside blockages
   * - clusters
     - 109: street 52, channels 27, corridors 25, other rows 3, south band 2
     - 124: street 66, channels 26, corridors 24, south band 6, other rows 2
   * - street lattice
     - 16 x 3 at 154.3 x 127.1 um
     - 20 x 3 at 123.5 x 127.1 um
   * - cells, area
     - 1,853, 22,348 um2
     - 2,108, 25,423 um2
   * - street density
     - 54.5%
     - 55.0%
   * - cells of the street and the three units beyond 100 um of a cluster
     - 2,477 of 41,138, farthest 155.7 um: MISS
     - 0 of 41,160, farthest 99.4 um
       (``u_reg_port.acc_wdata[16]$_DFFE_PP_``)

The first placement was the floorplan check's reach rule seen to fail. The far
cells lay at the street's two ends (x 100 to 400 um and 2,100 to 2,400 um),
where the soft blockages at the street's mouths had pushed the lattice points
of the second and fifteenth columns out of the street to rows 64 um below or
above it, and the lattice, laid for exactly 100 um, left no room for the
clusters' own width and legalization. The site search now also tries the
places beside each blockage in a row, each cluster is centred on its point,
and the lattices are laid for 90 um.

The second placement (base DEF MD5 db552dc6, the same with the supply
connection below) gave +0.852 ns setup
and +0.125 ns hold (slow corner, flow estimate). Its sign-off run with the
whole configuration (before the supply connection below) passed every check
but ``record``, which has no row in ``runs/signoff.csv`` before a run with
``--record``, and the latency goal: setup +0.304 ns, hold +0.122 ns, core_clk
insertion 2.222 ns and skew 0.345 ns at the slow corner (sign-off's own
figures), power 107.4 mW, IR drop 0.140%, wire 6.68 m, mutants 2 of 2, LVS 12
of 12 with the diodes' pins open, DRC 0.

The check for unconstrained endpoints, macros and supplies on the global
placement then found the spares' 4,216 supply pins unconnected
(``MISS spare_123_antennanp_2/VSS has no ground net``): the clusters are
made after the grid's global connection, and only the next stage connected
them. The spare stage now ends with ``global_connect``.

The metal-only ECO
==================

.. list-table:: ECO trials on the spare bases (flow figures at the slow corner)
   :header-rows: 1
   :widths: 34 16 50

   * - Spare choice
     - Setup (ns)
     - Cause, fix
   * - least sum of distances, first base
     - -0.219
     - one endpoint, ``u_input.s_axis_tready$_DFF_PP0_/D``: its new
       ``a21oi_1`` took a spare 250 um from the flop, on the way to its far,
       static fan-in, and drove 54 fF at 0.718 ns
   * - as above, with a second pass once all cells were placed
     - -2.265
     - the pass pulled the gate further toward the static fan-in
   * - distances to kept cells weighted by their pin slack, second pass
     - +0.735
     - the gates of the late path sit beside the flop and its kept driver
   * - the same, second base
     - +0.606
     - sign-off electrical failed ``port_buffers``: copies of the tlast and
       valid logic read ``s_axis_tlast`` and ``s_axis_tvalid`` at the port,
       before the ports' buffers; a port source now means the port buffer's
       output
   * - the same, with the port buffer's output
     - +0.604
     - sign-off groups electrical (19 of 19), slack (39 of 39), frozen (9 of
       9, base layers and TopMetal1/TopVia1 held, no exception), antenna,
       equiv, structure and placement passed; the routing group was stopped
       unfinished to start the next build

The second base's ECO mapped 12 cells of new logic (9 from the netlist update
and 3 rebuilt drivers) onto 11 spare gates (``nand2_1`` 5, ``inv_1`` 3,
``o21ai_1``, ``a21oi_1``, ``nor2_1``) and took one spare flop on core_clk and
the core reset; no net broke the antenna rule, so no diode was taken.

Checks seen to fail
===================

``make eco-flop-check-test GRADE=spare`` offered the new register the reg_clk
spare flops alone. The stage took the nearest one and stopped before routing::

  eco: MISS u_regs.record_reset$_DFFE_PP0P_ on spare_122_sdfrbpq_1_1: CLK root port reg_clk 0, register's port core_clk 0

``make eco-unequal GRADE=spare`` ran the sign-off command's equivalence check
of the ECO's final netlist against the synthesis of the unpatched RTL, which
failed as it must::

  fail registers: 3 of 8075 registers' next states differ from the synthesised netlist: u_input.s1_reset, u_input.s_axis_tready, u_reg_port.read_hold[4]

Its first run ended in an error of the target's own reading of the report,
which looked for the status ``FAIL`` where the report writes ``fail``; the
reading now ignores case, and on the base revision's report, whose
equivalence passed, it exits 1.
