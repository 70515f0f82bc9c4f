===========================
Kerry-CE Integration Notes
===========================

Kerry-CE is delivered as one hard block, ``kerry_ce``, in IHP SG13G2, in two
revisions, the base revision and the ECO revision that adds the record reset
control (Kerry-CE ECO Revision). Both have the same outline, pins, power grid
and clock tree, except for the one flop that the ECO adds to a leaf of the
core clock tree and to scan chain 0. Ports, registers and resets are specified
in the Kerry-CE Interface. The figures in these notes come from run R13, which
built both revisions from commit fd45066 with ``make signoff``, unless a
table names another run; run R20 of release 1.1 rebuilt both revisions to the
same DEF files. The block also comes in a 125 MHz grade, whose figures that
differ are in the section 125 MHz grade.

Views
=====

``make handoff`` builds the views of the base revision from its finished
layout into ``build/flow/handoff/kerry_ce_base``, and ``make eco-handoff``
builds those of the ECO revision into ``build/eco/flow/handoff/kerry_ce_eco``.
Every file of a set carries the name of its revision (``kerry_ce_base`` or
``kerry_ce_eco``, written NAME below). The GDS top cell, the netlist module,
the LEF macro, the SPEF design and the Liberty cell are ``kerry_ce`` in both
revisions, so a chip instantiates either one under the same name. A target runs
again only when the content of the layout, the constraints or the scripts
changes.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 24 34 30 12

   * - File
     - Contents
     - Made by
     - Corner
   * - ``NAME.gds``
     - merged layout with the standard cells and the 16 SRAM macros
     - copy of the flow's GDS merge
     - all
   * - ``NAME.lef``
     - abstract with the outline, the signal pins with their antenna areas,
       the supply pins and obstructions over the whole block on Metal1 to
       Metal5 and TopMetal1
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed layout
     - all
   * - ``NAME_slow.lib``, ``NAME_fast.lib``
     - timing model of the block in functional mode
     - ``write_timing_model`` with only the corner's libraries loaded, on the
       corner's SPEF
     - slow, fast
   * - ``NAME.v``
     - routed netlist with the scan chains, tie cells and antenna diodes,
       without fill cells and supply connections
     - ``write_verilog`` on the routed layout, with the fill cells removed
     - all
   * - ``NAME_slow.spef``, ``NAME_fast.spef``
     - parasitics of every routed net
     - OpenROAD's ``extract_parasitics`` with the kit's rules, the wire
       capacitance scaled by 1.12 (slow) and 0.88 (fast) in ``*C_UNIT``
     - slow, fast
   * - ``NAME_func_slow.sdc``, ``NAME_func_fast.sdc``,
       ``NAME_shift_slow.sdc``, ``NAME_shift_fast.sdc``
     - the block's constraints in one mode at one corner, standing alone
     - ``scripts/handoff_sdc.tcl`` from ``constraints/func.sdc`` and
       ``constraints/shift.sdc``
     - slow, fast
   * - ``reports/timing_check.txt``
     - the hand-off SDCs timed on the hand-off netlist and SPEF, against
       sign-off
     - ``scripts/handoff_timing.tcl`` in OpenSTA
     - slow, fast
   * - ``reports/signoff/``
     - sign-off's five worst setup and hold paths of each path group per mode
       and corner, its IR-drop report and, for the ECO revision, the
       disturbance of the base layout (``eco.txt``)
     - copies and excerpts of the sign-off run of the same layout
     - all
   * - ``manifest.txt``
     - every file of the set with its MD5 sum, and the commit it was built
       from
     - ``scripts/handoff_reports.py``
     - all

.. list-table:: Corners of the timing views
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Standard cells
     - SRAM macros
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

Each Liberty view is an abstract timing model of the routed block at one
corner. It holds the setup and hold arcs of the inputs, the clock-to-output
arcs of the outputs, the insertion delay of each clock tree and a minimum
period for each clock, which stands for the paths inside the block. The setup
and hold arcs contain the block's own 5% derates but no clock uncertainty.
The clock-to-output and clock tree delays are not derated, so the chip's
derates and uncertainty apply to them as to any cell.

The timing views cover the functional mode only. They are written from the
functional constraints without the driving cell, with ``scan_en`` and
``scan_mode`` held at 0, so these two pins carry no arcs. The reset pins have
setup arcs and no hold arcs, because the constraints cut hold on them. Shift
timing at the chip needs the netlist, the SPEF and the shift SDC of the
corner.

The kit has one set of extraction rules. Sign-off extracts the layout with
OpenROAD and times the slow corner with 1.12 times and the fast corner with
0.88 times the nominal wire capacitance, and the two SPEF files are made the
same way, so each Liberty view rests on the parasitics that sign-off times at
its corner. The router's own extraction reads about 2% more wire capacitance
(1,160 pF against 1,133 pF on the base layout) and is not used for the
hand-off.

The abstract blocks every layer that the block uses over its whole area,
TopMetal1 included, and leaves TopMetal2 free. The chip's router reaches the
signal pins at the block's edges, and the chip's grid connects to the
TopMetal1 supply pins with TopVia2 at each crossing.

Constraints
-----------

Each hand-off SDC file reads on its own, with the hand-off netlist, in any SDC
reader. It holds the clocks with their uncertainty, the case analysis of its
mode, the 5% derates, the driving cell and loads of the ports, the port delays
and the bounds of the asynchronous resets and the register port crossing, as
the project's constraints apply them on the routed layout. The clocks are
propagated. The cell names are those of the hand-off netlist.

The project's constraints count the port budgets (Kerry-CE Interface) from the
mean clock arrival at the block's registers. In a hand-off file every port
delay counts from the clock edge at the clock pin instead, and includes the
clock arrival at the register nearest that mean: an input delay adds the
arrival and an output delay subtracts it, with the late arrival for ``-max``
and the early one for ``-min``. The arrivals are those of the block's own
tree at the corner, with the 5% derates, and the file's first lines give
them. An SDC file therefore holds only at its own corner and only with the
SPEF of that corner. The register port and scan chain 7 take the ``reg_clk``
arrival, all other ports the ``core_clk`` arrival. Both modes use the same
arrivals.

.. list-table:: Clock arrival included in the port delays, run R13
   :header-rows: 1
   :widths: 14 10 12 12 12 40

   * - Revision
     - Corner
     - Clock
     - Late (ns)
     - Early (ns)
     - Register clock pin
   * - base
     - slow
     - core_clk
     - 2.242837
     - 2.029233
     - ``u_history.g_channel[3].g_slot[6].g_byte[3].byte_data[5]$_DFF_P_/CLK``
   * - base
     - slow
     - reg_clk
     - 0.408577
     - 0.369665
     - ``u_reg_port.request_wdata[29]$_DFFE_PP_/CLK``
   * - base
     - fast
     - core_clk
     - 1.002511
     - 0.907034
     - ``u_pack.vector_bits[11]$_DFF_P_/CLK``
   * - base
     - fast
     - reg_clk
     - 0.180753
     - 0.163539
     - ``u_reg_port.reg_rdata[6]$_DFFE_PP0P_/CLK``
   * - ECO
     - slow
     - core_clk
     - 2.243205
     - 2.029567
     - ``u_history.g_channel[1].odd_7[12]$_DFF_P_/CLK``
   * - ECO
     - slow
     - reg_clk
     - 0.408577
     - 0.369665
     - ``u_reg_port.request_wdata[29]$_DFFE_PP_/CLK``
   * - ECO
     - fast
     - core_clk
     - 1.002679
     - 0.907186
     - ``u_head.s2_bank[0]$_DFF_PP0_/CLK``
   * - ECO
     - fast
     - reg_clk
     - 0.180753
     - 0.163539
     - ``u_reg_port.reg_rdata[6]$_DFFE_PP0P_/CLK``

For example, the 3.5 ns budget of ``s_axis_tdata`` becomes an input delay of
5.742837 ns (``-max``) and 2.029233 ns (``-min``) in ``kerry_ce_base_func_slow.sdc``.

``make handoff`` and ``make eco-handoff`` time every hand-off SDC in a fresh
OpenSTA session that reads only the hand-off netlist, the SPEF of the same
corner and the Liberty files of the cells and SRAMs, with recovery, removal
and clock gating checks on. The setup and hold WNS and the worst output setup
and hold slack of each mode and corner must equal the figures of the sign-off
report of the same layout, within the digits that sign-off prints plus 1 fs.
The targets fail otherwise, when a loaded net has no parasitics, or when the
sign-off report does not name the layout's DEF and GDS by their hashes.

Timing figures that rest on an abstract or typical-only SRAM model are marked
as estimates in the run records.

Pins and floorplan
==================

The die is 2,489.28 x 1,666.98 um and the core 2,469.12 x 1,644.30 um, inset
10.08 um from the west and east edges and 11.34 um from the south and north
edges (run R13). The input stream is on the west edge and the output stream on
the east edge, so the DMA buffer should sit to the west and the formatter to
the east. The register port, the clocks, the resets and the scan ports are on
the south edge. The north edge has no pins.

The table is generated by ``scripts/pin_table.py`` from the DEF of the base
layout of run R13 (the same table as from the layout of run R11), and the DEF of the ECO layout gives the same table. A
position is the centre of the pin along its edge, measured from the die's
south-west corner. Every signal pin is 0.2 um wide and reaches 0.72 um into
the die from its edge.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 16 26 9 10 7 22

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
     - Position along the edge (um)
   * - input stream
     - ``s_axis_*``
     - west
     - Metal3
     - 39
     - 559.02 to 590.94
   * - output stream
     - ``m_axis_*``
     - east
     - Metal3
     - 75
     - 956.34 to 1,139.46
   * - register port
     - ``reg_*`` but the clock and reset
     - south
     - Metal2
     - 71
     - 1,922.40 to 2,148.00
   * - clocks
     - ``core_clk``
     - south
     - Metal2
     - 1
     - 1,572.96
   * - clocks
     - ``reg_clk``
     - south
     - Metal2
     - 1
     - 2,036.64
   * - resets
     - ``reg_rst_n``
     - south
     - Metal2
     - 1
     - 2,153.76
   * - resets
     - ``core_rst_n``
     - south
     - Metal2
     - 1
     - 2,167.20
   * - scan
     - ``scan_in[1:0]``
     - south
     - Metal2
     - 2
     - 20.64 to 21.60
   * - scan
     - ``scan_out[7:0]``
     - south
     - Metal2
     - 8
     - 1,173.60 to 1,248.48
   * - scan
     - ``scan_en``
     - south
     - Metal2
     - 1
     - 1,220.64
   * - scan
     - ``scan_mode``
     - south
     - Metal2
     - 1
     - 2,161.44
   * - scan
     - ``scan_in[7:2]``
     - south
     - Metal2
     - 6
     - 2,463.84 to 2,468.64

Power
=====

The supply pins VDD and VSS are the block's TopMetal1 straps, which run north
to south over the whole height of the core. Metal1 rails feed the cells, and
Metal5 straps over each macro join its Metal4 supply pins to TopMetal1
(Kerry-CE Specification, Power grid).

.. list-table:: Power grid, run R11
   :header-rows: 1
   :widths: 22 22 12 12 32

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
     - Position (um)
   * - TopMetal1, VDD
     - 49 straps, pins
     - 4.0
     - 50.4
     - x = 22.08 + 50.4 k, k = 0 to 48
   * - TopMetal1, VSS
     - 49 straps, pins
     - 4.0
     - 50.4
     - x = 47.28 + 50.4 k, k = 0 to 48
   * - Metal5
     - straps over each SRAM macro
     - 1.6
     - 19.0
     - within the macro outlines
   * - Metal1
     - follow-pin rails
     - 0.44
     - 3.78 (row)
     - every row boundary

The chip must connect its horizontal TopMetal2 straps to the block's TopMetal1
straps with TopVia2 at every crossing. The block's IR-drop figure rests on the
feed that the table below gives. The sign-off run applies the supply only at
these points, not along whole straps, and the points are written from the
routed DEF by ``scripts/power_sources.py``.

.. list-table:: Chip feed assumed by the IR-drop run
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Assumption
   * - chip straps
     - TopMetal2, horizontal
   * - pitch
     - 100 um
   * - positions
     - y = 61.34 + 100 k um, k = 0 to 15, the first 50 um above the core's
       south edge
   * - feed points
     - every crossing with a TopMetal1 strap of the net, 16 on each strap and
       784 for each net

.. list-table:: Static IR drop, run R13, both revisions
   :header-rows: 1
   :widths: 20 25 25 30

   * - Rail
     - Worst drop (mV)
     - Worst drop (%)
     - Limit (%)
   * - VSS
     - 1.73
     - 0.144
     - 3
   * - VDD
     - 0.483
     - 0.040
     - 3

The percentages are of the 1.2 V supply of the run, and the currents come
from the mixed-workload activity (106.2 mW). A chip strap pitch wider than
100 um, or straps away from these positions, invalidates the figures. The 3%
is the block's share of the supply budget, and the chip's own drop down to
the TopMetal2 straps adds to it.

Metal fill and density
======================

The block carries no metal fill. A count of the layers of both GDS files of
run R11 found no shape on the fill datatype of any metal and none on TopMetal2
or TopVia2. The chip top must insert the fill over the block's area on the
merged layout and check density there with the kit's rules. The sign-off of
run R11 did not check density. Because the abstract blocks Metal1
to Metal5 and TopMetal1 over the whole block, the fill is the only way to
raise the density of these layers inside the outline.

.. list-table:: Layers in the block
   :header-rows: 1
   :widths: 25 75

   * - Layer
     - Use
   * - Metal1
     - cells and follow-pin rails, no routed signal wire
   * - Metal2 to Metal5
     - signal and clock routing, and on Metal5 the supply straps over the
       macros
   * - TopMetal1
     - supply straps, which are the VDD and VSS pins
   * - TopMetal2
     - free, no shape of the block

Clocks
======

``core_clk`` (115 MHz) and ``reg_clk`` (50 MHz) are asynchronous, and both run
at 25 MHz in scan shift. The chip must balance the DMA buffer's and the
formatter's clock trees to the block's insertion delay, as given in the
Liberty views, because the port budgets count from the mean clock arrival at
the block's port registers.

The project's clock check measured the trees of run R13 from the clock pin
to every register and SRAM clock pin. It holds ``core_clk`` to an insertion
delay of 3.0 ns and a skew of 0.6 ns and sets no limit on ``reg_clk``. Each
corner is timed on an extraction with the kit's rules and sign-off's wire
capacitance for that corner (1.12 times nominal at the slow corner, 0.88 at
the fast corner).

.. list-table:: Clock trees, base layout of run R13
   :header-rows: 1
   :widths: 14 10 16 14 14 18 14

   * - Clock
     - Corner
     - Sinks
     - Earliest (ns)
     - Mean (ns)
     - Insertion, latest (ns)
     - Skew (ns)
   * - core_clk
     - slow
     - 8,024
     - 1.961
     - 2.243
     - 2.382
     - 0.422
   * - core_clk
     - fast
     - 8,024
     - 0.890
     - 1.002
     - 1.082
     - 0.192
   * - reg_clk
     - slow
     - 75
     - 0.405
     - 0.409
     - 0.411
     - 0.006
   * - reg_clk
     - fast
     - 75
     - 0.178
     - 0.181
     - 0.183
     - 0.005

The ``core_clk`` sinks include 24 SRAM clock pins. The ECO layout gives the
same figures with 8,025 ``core_clk`` sinks, a fast insertion of 1.083 ns and a fast mean of 1.003 ns. The
corners are those of the timing views.

Port budgets
============

The budget of a port is the external delay on the chip's side of the pin,
counted from the mean clock arrival at the block's port registers, and it
applies to inputs and outputs alike. The minimum external delay is 0 ns on
every port. The figures are those of the locked limits and of the constraints
of both modes. The constraints drive every input with ``sg13g2_buf_4`` and
load the outputs as the table gives. The clocks run at 8.695 ns
(``core_clk``) and 20.0 ns (``reg_clk``) in functional mode and at 40 ns in
shift.

.. list-table:: Port budgets by mode
   :header-rows: 1
   :widths: 32 14 16 14 12

   * - Ports
     - Clock
     - Functional (ns)
     - Shift (ns)
     - Output load (fF)
   * - ``s_axis_*``
     - core_clk
     - 3.5
     - 10.0
     - 10
   * - ``m_axis_*``
     - core_clk
     - 4.3
     - 10.0
     - 20
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - reg_clk
     - 9.0
     - 10.0
     - 10
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - core_clk
     - 3.5
     - 10.0
     - 10
   * - ``scan_in[7]``, ``scan_out[7]``
     - reg_clk
     - 3.5
     - 10.0
     - 10
   * - ``core_rst_n``, ``reg_rst_n``
     - none
     - 8.695 maximum delay
     - 8.695 maximum delay
     -
   * - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     - held at 1
     -

The reset pins are bounded by a maximum delay of 8.695 ns from the pin,
without clock latency and without a hold check. In functional mode they reach
only the reset synchronizers, and in shift they reach the flops directly. Both
constraint files hold ``scan_en`` and ``scan_mode`` constant, so neither pin is
timed, and a change of ``scan_en`` is not covered by the block's constraints.
The sign-off timed both modes of run R13 at three corners with a worst setup
slack of +0.264 ns (ECO revision +0.263 ns) and a worst hold slack of
+0.124 ns.

Streams
=======

The input port's ready is driven from a register. With ``m_axis_tready`` high
and a record's later beats offered without gaps, the latency has the bounds
below (Kerry-CE Specification, section Latency, and Kerry-CE Interface,
section Latency at the ports). A figure at the ports counts from the edge that
accepts the input beat carrying a record's tlast to the output beat carrying
its packet's tlast, and it adds the packer's three to five cycles from its
input register to the output register that carries the tlast beat (four
nominally) to the figure at the packer input.

.. list-table:: Latency in core_clk cycles
   :header-rows: 1
   :widths: 46 14 14 26

   * - Case
     - Packer input
     - Ports
     - Source
   * - target
     - 13
     - 17
     - Kerry-CE Specification, Latency
   * - derived worst case, any symbol
     - 25
     -
     - Kerry-CE Specification, Latency
   * - derived worst case, record end
     - 21
     - 26
     - Kerry-CE Specification, Latency
   * - measured by the testbench at record ends, records whose groups put
       four distinct hashes into one head bank (the other runs: at most 13,
       17 at the ports)
     - 21 (21 at S9 by the probe)
     - 25
     - Kerry-CE Design Review, DR-24; run R16
   * - measured by the probe for every symbol: those records, and the mixed
       workload
     - 23 and 20
     -
     - run R15
   * - measured, ECO revision, gapless short records with RECORD_RESET at 1
     -
     - 16
     - Kerry-CE ECO Revision, Latency

The 13-cycle target is met on the mixed workload and in every directed case
except the one-bank records of DR-24. The coverage, mutant and netlist checks
are judged only on a passing testbench, so the testbench now fails a record
end only beyond the derived 21 cycles (26 at the ports), and the target is
judged as the sign-off goal ``bench_max_packer_latency_cycles`` of at most 13,
which the measured 21 cycles miss.

The DMA buffer's skid holds the beats that the block has accepted and whose
symbols have not reached the packer input (Kerry-CE Specification, Latency,
section Beats in flight). That count is set by what the block can keep, not
by the latency figures: while the block holds its input it accepts beats more
slowly than one a cycle, and an open match keeps up to 271 bytes in flight
however fast they came.

.. list-table:: Beats in flight and skid depth
   :header-rows: 1
   :widths: 40 16 16 28

   * - Input from the DMA buffer
     - Derived bound
     - Measured (run R15)
     - Skid depth
   * - records in full beats but the last, tlast on the beat with the last
       byte
     - 92 beats
     - 79 beats (316 bytes)
     - 93 beats (372 bytes)
   * - beats of any size
     - 343 beats, 322 bytes
     - 145 beats (294 bytes)
     - 344 beats

The skid depth is the derived bound and one more beat for the DMA buffer's
own registered ready. The bounds are built from the capacity of each part of
the block (the open match past S9, S1 to S8 and the input buffer) and are not
all shown to be reachable. The probe counted the beats in flight at every edge
of the twelve testbench runs of both revisions, whatever the gaps,
back-pressure and ENABLE of the run, and found 79 full beats, one less than the bound of 80 for a single record
in full beats: 316 bytes, of which at least 265 were of an open match past
S9, since S1 to S8 and the buffer hold at most 48 and the oldest beat at most
three bytes ahead of the match. The one-bank records of DR-24, which miss the latency goal, reached
only 18 beats, because their holds keep the input buffer full and the input
waits. The 27 beats that release 1.0 gave here were sized from the cycle
bound at one beat a cycle and are too few: a record in full beats with a long
match needs 80.

The formatter receives one packet per record and one per File Mark, each
ended by tlast. A core reset can cut an open packet without tlast, so the
formatter must drop a packet that is open when the block is reset, and the
DMA buffer must send again every record whose packet's tlast beat had not
been taken. The decoder state
(history and scheme) runs across packets until the next Reset 1.

Register port and resets
========================

The register port runs on ``reg_clk`` alone and uses a four-phase request and
acknowledge handshake. Its clock needs no relation to ``core_clk``. The host
must follow the timing rule of the Kerry-CE Interface, section Handshake.
Either reset can be asserted at any time, and its release is synchronized
inside the block.

.. list-table:: Reset lengths (Kerry-CE Interface, Resets)
   :header-rows: 1
   :widths: 14 26 26 34

   * - Reset
     - Minimum assertion
     - Release
     - After the release
   * - ``core_rst_n``
     - ``core_rst_n`` must be held for at least 100 ns and at least 5
       reg_clk cycles
     - two-flop synchronizer, two more core_clk cycles
     - clear pass of 256 core_clk cycles, ``s_axis_tready`` high within 260
       core_clk cycles with ENABLE at 1
   * - ``reg_rst_n``
     - ``reg_rst_n`` must be held for at least 60 ns and at least 3 reg_clk
       cycles
     - two-flop synchronizer, two more reg_clk cycles
     - register port idle

When both resets are asserted together, each must be held for its own
minimum. The register port works during the clear pass, and STATUS bit 0
reads 1 until the pass ends. With ``scan_mode`` high the synchronizers are
bypassed. The four-state run of the routed netlist in run R13 saw
``s_axis_tready`` rise 258 core_clk cycles after the release of both resets,
in both revisions.

Scan
====

Scan is full and inserted in the layout. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and no chain inverts the shifted data. Both clocks shift at
25 MHz, and no chain crosses between them. The lengths come from the scan
chain tracer (``scripts/scan_chains.py``) on the routed netlists of run R13,
and the shift simulation passed every chain of both layouts without a
mismatch.

.. list-table:: Scan chains, run R13
   :header-rows: 1
   :widths: 16 28 28 28

   * - Chain
     - Clock
     - Base (flops)
     - ECO (flops)
   * - 0
     - core_clk
     - 1,142
     - 1,143
   * - 1 to 6, each
     - core_clk
     - 1,143
     - 1,143
   * - 7
     - reg_clk
     - 75
     - 75
   * - all 8
     -
     - 8,075
     - 8,076

.. list-table:: Scan mode pins
   :header-rows: 1
   :widths: 16 14 14 56

   * - Pin
     - Functional
     - Shift
     - Effect when 1
   * - ``scan_en``
     - 0
     - 1
     - selects the scan input of every flop, forces the clock gates open and
       holds the SRAMs disabled
   * - ``scan_mode``
     - 0
     - 1
     - makes both reset pins act directly on the flops, bypassing the reset
       synchronizers

Each ``scan_out`` pin carries the last flop of its chain in every mode, so its
value outside shift is undefined. The SRAM macros are not covered by scan, and
their BIST ports are tied off inside the block.

ECO revision
============

The ECO revision adds one register bit. With the bit at 0 it behaves as the
base revision.

.. list-table:: Register bit of the ECO revision (Kerry-CE ECO Revision)
   :header-rows: 1
   :widths: 8 22 10 10 50

   * - Addr
     - Bit
     - Access
     - Reset
     - Function
   * - 0
     - CONTROL[4] RECORD_RESET
     - rw
     - 0
     - 1 starts the packet of every record with Reset 1 and Scheme 1. In the
       base revision the bit reads 0 and ignores writes.

.. list-table:: Symbols added to each record packet with RECORD_RESET at 1
   :header-rows: 1
   :widths: 30 45 25

   * - Symbol
     - Code
     - Bits
   * - Reset 1
     - nine 1 bits, then 0101
     - 13
   * - Scheme 1
     - nine 1 bits, then 0001
     - 13
   * - both
     -
     - 26

With the bit at 1, ``s_axis_tready`` is also low in the cycle after every
accepted tlast beat, so a record that fits in one beat takes at least two
input cycles. Every write of CONTROL also writes bit 4, so it must carry the
bit's current value.

The hand-off files of the two revisions are named apart. The top cell of both
GDS files is ``kerry_ce`` (run R11), so a chip holds one revision at a time
under that cell name. Software can tell the revisions apart by writing
CONTROL with bit 4 set, and ENABLE and SCHEME1_ONLY at their current values,
while the block is idle, and reading it back. Bit 4 then reads 1 only in the
ECO revision.

125 MHz grade
=============

The 125 MHz grade (release 1.1) is the same block at a ``core_clk`` period of
8.0 ns at the slow corner: the same RTL, SRAM macros, outline, pin edges,
power grid, layers and testbench, in both revisions. Its levels are
``kerry_ce_125`` and ``kerry_ce_125_eco`` (``make ... GRADE=125``). Its
layouts are its own: the flow holds data transitions to 0.8 ns, keeps the
ports' buffers, and repairs the routed block on sign-off's corner
capacitance (Kerry-CE Release Notes, Release 1.1), so the cells, pin
positions and the clock tree differ from the 115 MHz layouts while the
outline, the pin edges and the grid do not. The figures below come from run
R20 (commit d48a229); every figure that these notes give without a grade is
the 115 MHz grade's and holds for the 125 MHz grade too unless this section
gives another.

.. figure:: images/kerry_ce_125_layout.png
   :alt: Routed base layout of kerry_ce_125

   Routed base layout of ``kerry_ce_125`` (run R18, the DEF file that run R20
   rebuilt), with the outline, macros and pin edges of the 115 MHz grade.

Views
-----

``make handoff GRADE=125`` and ``make eco-handoff GRADE=125`` write the sets
into ``build/grade_125/flow/handoff/kerry_ce_125_base`` and
``build/grade_125/eco/flow/handoff/kerry_ce_125_eco``, with the files named
after those folders. The Liberty views time ``core_clk`` at 8.0 ns; a chip
takes the views of the grade it holds, since the two grades' cell names are
the same (``kerry_ce``).

Clocks
------

.. list-table:: Clock trees of the 125 MHz grade, base layout of run R20
   :header-rows: 1
   :widths: 14 10 16 14 14 18 14

   * - Clock
     - Corner
     - Sinks
     - Earliest (ns)
     - Mean (ns)
     - Insertion, latest (ns)
     - Skew (ns)
   * - core_clk
     - slow
     - 8,024
     - 1.995
     - 2.250
     - 2.451
     - 0.457
   * - core_clk
     - fast
     - 8,024
     - 0.905
     - 1.021
     - 1.173
     - 0.268
   * - reg_clk
     - slow
     - 75
     - 0.418
     - 0.419
     - 0.421
     - 0.003
   * - reg_clk
     - fast
     - 75
     - 0.184
     - 0.185
     - 0.186
     - 0.003

The ``core_clk`` insertion delay is 0.07 ns longer at the slow corner and
0.09 ns longer at the fast corner than at 115 MHz, so a chip that carries
both grades balances its DMA buffer's and formatter's trees to each grade's
own Liberty views. The 125 MHz ECO layout gives 2.452 ns and 1.174 ns of
insertion, with 8,025 ``core_clk`` sinks and the same skew.

Port budgets
------------

The budgets in nanoseconds are those of the 115 MHz grade (the locked limits
of both grades agree), so each takes a larger share of the shorter period.
The chip's side of each path keeps the rest of the period less the setup,
uncertainty and skew on its side.

.. list-table:: Functional port budgets against the period
   :header-rows: 1
   :widths: 34 12 14 20 20

   * - Ports
     - Clock
     - Budget (ns)
     - Share at 8.695 ns
     - Share at 8.0 ns
   * - ``s_axis_*`` (and ``scan_in[6:0]``, ``scan_out[6:0]``)
     - core_clk
     - 3.5
     - 40.3%
     - 43.8%
   * - ``m_axis_*``
     - core_clk
     - 4.3
     - 49.5%
     - 53.8%
   * - register port (and ``scan_in[7]``, ``scan_out[7]``)
     - reg_clk
     - 9.0 (3.5 for scan)
     - unchanged, 20.0 ns period
     - unchanged, 20.0 ns period
   * - ``core_rst_n``, ``reg_rst_n``
     - none
     - maximum delay of one core period
     - 8.695 ns
     - 8.0 ns

The register port crossing's bounds follow the core period as well: 8.0 ns
from the held request fields and read data to their capture flops. Scan
shift keeps its 40 ns period and 10 ns budgets. Sign-off timed both modes of
run R20 at three corners with a worst setup slack of +0.365 ns (ECO revision +0.166 ns) and a worst
hold slack of +0.110 ns (both revisions).

Power
-----

The 125 MHz grade's power on the mixed workload at the typical corner, with
``core_clk`` at 8.0 ns, is 117.6 mW in the base revision and 117.7 mW in the
ECO revision (run R20), 11% above the 106.2 mW of the 115 MHz grade: the
clock is 8.7% faster and the layout holds more repair buffers.

.. list-table:: Power by group, base revision, run R20
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - 115 MHz (mW)
     - 125 MHz (mW)
   * - total
     - 106.2
     - 117.6
   * - SRAM macros
     - 36.7
     - 39.8
   * - sequential cells
     - 31.3
     - 33.5
   * - combinational cells
     - 19.2
     - 23.2
   * - clock tree
     - 19.0
     - 21.1

.. list-table:: Static IR drop of the 125 MHz grade, run R20, both revisions
   :header-rows: 1
   :widths: 20 25 25 30

   * - Rail
     - Worst drop (mV)
     - Worst drop (%)
     - Limit (%)
   * - VSS
     - 1.39
     - 0.116
     - 3
   * - VDD
     - 0.797
     - 0.066
     - 3

The drop is fed as at 115 MHz (same grid, feed points and chip straps). The
worst VSS point is a leaf buffer of the head's gated clock, where at 115 MHz
it was a cluster of hash flops at a similar place; both figures are local
and far below the limit.

Throughput
----------

At 125 MHz, 3.203 bytes per cycle on the mixed workload (run R20, the same
figure as at 115 MHz, since the testbench counts cycles) are 400 MB/s, and
the required 3.0 bytes per cycle are 375 MB/s. The latency in cycles is that
of the 115 MHz grade; in time it is 8% shorter.

Compact outline
===============

The compact outline (release 1.2) is the 115 MHz block on a smaller core: the
same RTL, SRAM macros, period, pin edges, power grid, layers and testbench, in
both revisions. Its levels are ``kerry_ce_compact`` and
``kerry_ce_compact_eco`` (``make ... GRADE=compact``). The macro rows,
corridors, street and channels are placed by the same rules as at 115 MHz
(Kerry-CE Specification, Compact outline), so the arrangement of the block is
unchanged while every coordinate below differs. The figures come from run R27
(commit 340c1ef); every figure that these notes give without a level is the
115 MHz grade's and holds for the compact outline too unless this section
gives another.

.. figure:: images/kerry_ce_compact_layout.png
   :alt: Routed base layout of kerry_ce_compact

   Routed base layout of ``kerry_ce_compact`` (run R26, the DEF file that run
   R27 rebuilt).

Outline and pins
----------------

The die is 2,263.20 x 1,519.56 um (3,439,068 um2) and the core 2,243.04 x
1,496.88 um, inset 10.08 um from the west and east edges and 11.34 um from the
south and north edges. The die is 17.1% smaller than the 115 MHz grade's
4,149,580 um2, and 3.0% over the die area goal of 3,340,000 um2, which stays
open (Kerry-CE Specification, Compact outline). The pin edges and layers are
those of the 115 MHz grade, at the positions below (``scripts/pin_table.py``
on the base layout of run R26; the ECO layout gives the same table).

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 16 26 9 10 7 22

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
     - Position along the edge (um)
   * - input stream
     - ``s_axis_*``
     - west
     - Metal3
     - 39
     - 471.66 to 503.58
   * - output stream
     - ``m_axis_*``
     - east
     - Metal3
     - 75
     - 1,011.78 to 1,078.98
   * - register port
     - ``reg_*`` but the clock and reset
     - south
     - Metal2
     - 71
     - 1,947.36 to 2,143.20
   * - clocks
     - ``core_clk``
     - south
     - Metal2
     - 1
     - 1,398.24
   * - clocks
     - ``reg_clk``
     - south
     - Metal2
     - 1
     - 2,055.84
   * - resets
     - ``reg_rst_n``
     - south
     - Metal2
     - 1
     - 2,134.56
   * - resets
     - ``core_rst_n``
     - south
     - Metal2
     - 1
     - 2,149.92
   * - scan
     - ``scan_in[4:0]``
     - south
     - Metal2
     - 5
     - 20.64 to 24.48
   * - scan
     - ``scan_out[3:1]``
     - south
     - Metal2
     - 3
     - 1,023.84 to 1,027.68
   * - scan
     - ``scan_en``
     - south
     - Metal2
     - 1
     - 1,089.12
   * - scan
     - ``scan_out`` bits 0, 4, 5, 6, 7
     - south
     - Metal2
     - 5
     - 1,174.56 to 1,193.76
   * - scan
     - ``scan_mode``
     - south
     - Metal2
     - 1
     - 2,144.16
   * - scan
     - ``scan_in[7:5]``
     - south
     - Metal2
     - 3
     - 2,237.28 to 2,242.08

Views
-----

``make handoff GRADE=compact`` and ``make eco-handoff GRADE=compact`` write
the sets into ``build/compact/flow/handoff/kerry_ce_compact_base`` and
``build/compact/eco/flow/handoff/kerry_ce_compact_eco``, with the files named
after those folders. The Liberty cell and the GDS top cell stay ``kerry_ce``,
so a chip takes the views of the outline it holds.

Power feed
----------

The chip's TopMetal2 straps cross the block at y = 61.34 + 100 k um, k = 0 to
14, 15 on each TopMetal1 strap. The compact core has 45 VDD and 44 VSS straps,
so the IR-drop run feeds 675 points of VDD and 660 of VSS
(``signoff/kerry_ce_compact.sources.toml``, written from the routed DEF).

Clocks
------

.. list-table:: Clock tree of the compact outline, run R27 (project's clock check, sign-off's corner parasitics)
   :header-rows: 1
   :widths: 16 12 14 14 14 16 14

   * - Level
     - Corner
     - Sinks
     - Earliest (ns)
     - Mean (ns)
     - Insertion, latest (ns)
     - Skew (ns)
   * - base
     - slow
     - 8,024
     - 1.855
     - 2.109
     - 2.372
     - 0.517
   * - base
     - fast
     - 8,024
     - 0.818
     - 0.926
     - 1.098
     - 0.280
   * - ECO
     - slow
     - 8,025
     - 1.859
     - 2.110
     - 2.372
     - 0.514
   * - ECO
     - fast
     - 8,025
     - 0.818
     - 0.926
     - 1.098
     - 0.280

The sinks count the registers and the 24 SRAM clock pins of ``core_clk``.
The insertion delay stays under the 3.0 ns limit, 0.010 ns shorter than at
115 MHz on release 1.0's outline, and the skew is 0.095 ns larger, within
the 0.6 ns limit. The port budgets are those of the 115 MHz grade.

Power and IR drop
-----------------

.. list-table:: Power by group on the mixed workload, typical corner, run R27
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - 115 MHz (mW)
     - Compact (mW)
   * - total
     - 106.2
     - 108.8
   * - SRAM macros
     - 36.7
     - 36.7
   * - sequential cells
     - 31.3
     - 31.4
   * - combinational cells
     - 19.2
     - 20.5
   * - clock tree
     - 19.0
     - 20.2

The compact layout takes 2.5% more power than release 1.0's, in the
combinational cells and the clock tree, since its routed wires are 4.5%
longer (6.92 against 6.63 m) and its repair added 3.4% more cell area. The
ECO revision takes 108.8 mW.

.. list-table:: Static IR drop of the compact outline, run R27, both revisions
   :header-rows: 1
   :widths: 20 25 25 30

   * - Rail
     - Worst drop (mV)
     - Worst drop (%)
     - Limit (%)
   * - VDD
     - 1.10
     - 0.092
     - 3
   * - VSS
     - 0.602
     - 0.050
     - 3

The worst VDD point is a leaf buffer of the core clock tree at (356.1,
575.1) um. Both rails stay far under the limit, and under the 0.144% of
release 1.0's outline (VSS); the cause of the difference was not traced.

Spare revision
==============

The spare revision (release 1.3) is the 115 MHz block on release 1.0's
outline, with clusters of spare cells in its base layout, and its ECO revision
makes the record reset change from those spares and new wiring alone, so that
it changes metal and via masks only. Its levels are ``kerry_ce_spare`` and
``kerry_ce_spare_eco`` (``make ... GRADE=spare``). RTL, SRAM macros, period,
outline (core 2,469.12 x 1,644.30 um, die 4,149,580 um2), pins, layers, grid,
SDCs and testbench are those of the 115 MHz grade, so every figure that these
notes give without a level holds for the spare revision too unless this
section gives another. The figures come from run R30 (commit 4f1fade).

.. figure:: images/kerry_ce_spare_layout.png
   :alt: Routed base layout of kerry_ce_spare with its spare clusters marked

   Routed base layout of ``kerry_ce_spare`` (run R30), each spare cluster
   marked at the centre of its cells: core_clk clusters yellow, reg_clk
   clusters cyan (``make spare-picture GRADE=spare``).

Where the clusters are
----------------------

The flow places 124 clusters of 17 cells (Kerry-CE Specification, Spare
cells): a lattice of 20 x 3 over the chain street, a lattice of 126 um around
the register block, the register port and the input unit, and a 250 um grid
over the rest of the rows. Every cell of the street and of those three units
lies within 100 um of a cluster's centre (99.4 um at most, the floorplan check
on the placement). Two clusters beside the register port's reg_clk logic, at
1,937.2, 22.7 um and 2,120.7, 26.5 um in the south band, carry their flop on
``reg_clk`` and the register reset; all others carry it on ``core_clk`` and
the core reset.

.. list-table:: Spare clusters by region, each where the flow found its site (run R30)
   :header-rows: 1
   :widths: 40 20 40

   * - Region
     - Clusters
     - Spares of each gate type, inverters, flops, diodes
   * - chain street
     - 66
     - 66, 132, 66, 132
   * - compare channels
     - 26
     - 26, 52, 26, 52
   * - corridors
     - 24
     - 24, 48, 24, 48
   * - south band
     - 6
     - 6, 12, 6, 12
   * - other rows
     - 2
     - 2, 4, 2, 4

Each cluster holds one each of ``nand2_1``, ``nor2_1``, ``and2_1``,
``or2_1``, ``xor2_1``, ``mux2_1``, ``a21oi_1``, ``o21ai_1`` and ``buf_4``,
two ``inv_1``, one ``sdfrbpq_1``, three ``tielo`` and two ``antennanp``, all
named ``spare_NNN_TYPE_K``. Gate inputs are tied low through the cluster's
``tielo`` cells, outputs are open, and the diodes' pins are open. The spare
flops are sinks of the clock tree and links of the scan chains like every
other flop: their data input is tied low and their reset holds them at 0, so
they shift a 0 through in functional mode and carry scan data in shift mode.
Timing repair sized two of the free core_clk spare flops up to
``sdfrbpq_2``.

Timing, clocks and power
------------------------

.. list-table:: The spare revision against the 115 MHz grade, run R30
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``kerry_ce``
     - ``kerry_ce_spare``
     - ``kerry_ce_spare_eco``
   * - setup / hold slack (ns)
     - +0.264 / +0.124
     - +0.304 / +0.122
     - +0.282 / +0.122
   * - core_clk sinks (clock check)
     - 8,024
     - 8,146
     - 8,146
   * - core_clk insertion delay, slow / fast (ns)
     - 2.382 / 1.082
     - 2.512 / 1.140
     - 2.512 / 1.140
   * - core_clk skew, slow / fast (ns)
     - 0.422 / 0.192
     - 0.460 / 0.221
     - 0.460 / 0.221
   * - power, mixed workload, typical corner
     - 106.2 mW
     - 107.4 mW
     - 107.4 mW
   * - static IR drop, worst rail
     - 0.144%
     - 0.140%
     - 0.140%

The 122 core_clk spare flops are sinks of the tree; the latest sink at the
slow corner is a spare flop in the chain street. The reg_clk tree has 77
sinks, two of them spare flops. The port budgets, pins and hand-off views are
those of the 115 MHz grade; the hand-off sets are named
``kerry_ce_spare_base`` and ``kerry_ce_spare_eco``.

How a later change uses them
----------------------------

A functional change on the spare base is made as the record reset ECO was
(Kerry-CE ECO Revision, Metal-only revision): its RTL patch is synthesized,
the new logic is mapped by synthesis onto the spare types alone, and the ECO
stage gives each new gate a free spare of its type, each new register a free
spare flop of its clock root and reset net, and reroutes only the nets whose
pins changed. A change to the register port's reg_clk logic takes one of the
two reg_clk flops. A net that breaks the antenna rule after routing takes the
nearest free spare diode. A change that needs a type that no cluster holds,
or more spares of a type than remain within reach, cannot be made
metal-only: its gates must be built from other types by hand, or the change
needs new base layers. After the record reset ECO, 12 spares are taken and
these remain free, counted by each cell's own region:

.. list-table:: Spares free after the record reset ECO (run R30)
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Free spares
   * - chain street
     - 924: all 66 clusters
   * - compare channels
     - 358: ``nand2_1`` 23, ``inv_1`` 51, ``a21oi_1`` 25, flops 25, the other
       types 26 each, diodes 52
   * - corridors
     - 340: ``nand2_1`` 22, ``nor2_1`` 23, ``o21ai_1`` 23, ``inv_1`` 48,
       flops 24, the other types 24 to 26, diodes 52
   * - south band and other rows
     - 102

Masks that the record reset ECO changes
---------------------------------------

The record reset ECO changes wiring on Metal1 to Metal5 and vias on Via1 to
Via4, where the rerouted nets run; Metal1 changes only where a new Via1 lands
on a cell pin. Every cell keeps its master, place and orientation, the fill
included, so the base layers (the front-end masks, contacts and the cells'
own Metal1) are those of the spare base, and TopVia1 and TopMetal1, which only
the grid uses, are unchanged (``scripts/eco_masks.py`` on the two DEF files,
and the sign-off command's frozen check with base layers, TopMetal1 and TopVia1
held). A chip that has sent the spare base's base-layer masks to the fab takes
the ECO on the masks of Metal1 to Metal5 and Via1 to Via4.

.. list-table:: Masks of the record reset ECO on the spare base (run R30)
   :header-rows: 1
   :widths: 30 20 50

   * - Layer
     - Changed
     - Pieces gone and new, nets
   * - base layers (cells and fill)
     - no
     - 245,015 cells with the same masters, places and orientations
   * - Metal1, Via1
     - yes
     - 36 gone, 47 new, on 33 nets (via landings)
   * - Metal2
     - yes
     - 152 gone, 220 new, on 35 nets
   * - Metal3, Via2
     - yes
     - 113 and 63 gone, 173 and 94 new, on 34 nets
   * - Metal4, Via3
     - yes
     - 40 and 17 gone, 124 and 56 new, on 17 nets
   * - Metal5, Via4
     - yes
     - 13 and 18 gone, 61 and 56 new, on 10 nets
   * - TopVia1, TopMetal1
     - no
     - the grid's 17,922 vias and 98 straps as they were

Low-power revision
==================

The low-power revision (release 1.4) is the 115 MHz block on release 1.0's
outline, built from the RTL with ``lp/low_power.patch`` applied, with the
same function at every port. Its levels are ``kerry_ce_lp`` and
``kerry_ce_lp_eco`` (``make ... GRADE=lp``); the ECO revision is the record
reset patch on top of the low-power sources, laid out by the ECO stage on the
``kerry_ce_lp`` routed database with its net repair on. Macros, period,
outline (core 2,469.12 x 1,644.30 um, die 4,149,580 um2), pins, layers, grid,
SDCs, port budgets and testbench are those of the 115 MHz grade, so every
figure that these notes give without a level holds for the low-power revision
too unless this section gives another. The figures come from run R37
(commit 4daaa01) and the measures' runs R32 to R36.

What changes
------------

The patch changes two units and adds no port:

- ``kce_head``: the write queues' index and value registers (4 banks x 12
  entries x 25 bits, 1,200 flops) load on one clock gate a bank, whose enable
  is the OR of the stage 1 lanes that map to the bank, taken from the stage 1
  registers and not from the queue look-ups that feed the block's worst path.
  An entry changes only by a placement or a merge, and both need such a lane,
  so the registers hold the same values in every cycle as in the base RTL.
  The valid bits and pointers stay on the advance clock. A granted lane whose
  entry waits in its bank's queue takes its value from the queue, so its head
  read is not issued: the port's enables stay low, and the drain, scrub and
  hold schedulers still count the port as taken (design review DR-37).
- ``kce_history``: the 512 read-data registers of the four channels load on
  one clock gate a channel and bank, whose enable is the registered read
  issue (the read that the macro ran at the advancing edge before). A compare
  of 6 bytes that starts at byte 0, 1 or 2 of its word takes no byte of the
  next word, so that word's bank is not enabled; the write and bubble
  scheduling still counts the read, so the write buffer, the bubble requests
  and ``s_axis_tready`` move as in the base RTL.

``make port-traces GRADE=lp`` runs the locked testbench's twelve runs on the
base RTL and on the low-power RTL, with ``tests/port_trace.sv`` bound into the
block, and compares every port's value at every rising edge of both clocks;
it does the same for the two ECO revisions. All 181,427 sampled edges of the
base pair and all 194,452 of the ECO pair are the same (run R37). ``make port-traces-test GRADE=lp`` changes
one value of one trace and must see the comparison fail at that cycle and port.

Power
-----

The power check's figure is 99.23 mW on the mixed workload at the typical
corner (run R37), against 106.15 mW of release 1.0 (run R32) and the goal of
101.0 mW. Each measure had a run of its own (runs R33 to R36, which record the
trials of the clock tree and of repair that were taken back).

.. list-table:: Power by group on the mixed workload, typical corner (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.0 (R32)
     - ``kerry_ce_lp`` (R34)
     - Change
   * - SRAM macros
     - 36.67
     - 32.46
     - -4.21
   * - sequential cells (flops and clock gates)
     - 31.29
     - 28.30
     - -2.99
   * - clock network (tree buffers and clock nets)
     - 19.00
     - 18.24
     - -0.77
   * - combinational cells
     - 19.19
     - 20.23
     - +1.04
   * - total
     - 106.15
     - 99.23
     - -6.93

.. list-table:: Power by measure (mW, each against the run before it)
   :header-rows: 1
   :widths: 50 15 15 20

   * - Measure
     - Estimate
     - Saving
     - Run
   * - head queue and history read-data registers behind clock gates
     - 2.5
     - 3.68
     - R33
   * - single-word verify, no head read that a queued write supplies
     - 2.2 to 3.5
     - 3.24
     - R34
   * - clock tree: fuller leaves; upper levels without buf_16
     - 1.0
     - 0.43; 0.81
     - R35, taken back
   * - repair on the corners' wire capacitance with smaller margins
     - 1.0
     - 0.52 (timing-safe setting)
     - R36, taken back

.. list-table:: Accesses per cycle by SRAM kind (enables per cycle, all instances)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Kind
     - Release 1.0 (R32)
     - ``kerry_ce_lp`` (R34)
     - Power (mW)
   * - history, 8 x 64x64
     - 4.314 reads, 1.553 writes
     - 3.644 reads, 1.553 writes
     - 19.98 to 16.25
   * - head, 4 x 512x16, two ports
     - 3.114 reads, 3.094 writes
     - 2.940 reads, 3.094 writes
     - 10.48 to 10.01
   * - link, 4 x 256x16, two ports
     - 1.470 reads, 3.106 writes
     - 1.470 reads, 3.106 writes
     - 6.21 to 6.20

The gated registers and their gates:

- ``u_head.g_queue_gate[0..3]``: 1,200 flops, enable high 60.2% of the
  workload; with the 530 flops that stay behind the head's advance gate, flops,
  gates and subtrees draw 10.42 mW against 12.58 mW (R34 against R32).
- ``u_history.g_channel[0..3].g_read_gate[0..1]``: 512 flops, enable high
  45.6% (53.9% before the single-word verify, run R33); with the stage
  registers that stay behind ``u_gate_stage``, 5.01 mW against 6.84 mW.

What it costs
-------------

- The clock's insertion delay rises by 0.4 ns (2.789 ns slow, 1.254 ns fast,
  against 2.382 and 1.082 ns), since the gated registers sit behind a second
  clock gate under their unit's advance gate; skew is 0.476 ns slow. The
  tree has 2,829 buffers (2,767 in release 1.0) and two more levels; the
  Liberty views give the new latencies.
- Setup slack at sign-off is +0.198 ns (release 1.0 +0.264 ns), hold
  +0.114 ns; the layout has 4,582 hold cells (4,352).
- Combinational power rises by 1.0 mW, from the gates' enable logic and from
  repair that moves with the new layout; the flops' own share falls by more.
- Twelve clock gates are added and 1,712 flops move behind them. A chip
  team's scan and test flow sees the same chains: the gates' test enable is
  the block's ``scan_en``, as for the other gates.
- At every port the block gives the same values in the same cycles, so the
  chip's integration (Interface, timing budgets, register map) is that of
  release 1.0; the hand-off views are the low-power layout's own.

What a chip team gains: 6.93 mW less on the mixed workload (6.5%), with the
pins, outline, grid feed points, port budgets and register map of release
1.0, so the low-power block drops into the same place on the chip. Its
static IR drop is 0.110% on the worst rail (VSS, 1.32 mV; 0.144% in release
1.0), its cell area 1,341,950 um2 (1,326,870), its wire 6.81 m (6.63 m), and
its timing views, SPEF and abstract are its own (section Views): a chip that
took release 1.0's views takes these in their place.

.. list-table:: ``kerry_ce_lp`` against release 1.0 (sign-off, run R37; release 1.0 from run R30)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``kerry_ce``
     - ``kerry_ce_lp``
   * - power, mixed workload, typical corner
     - 106.15 mW
     - 99.23 mW
   * - setup, hold slack
     - +0.264, +0.124 ns
     - +0.198, +0.114 ns
   * - insertion, skew (slow; project's clock check)
     - 2.382, 0.422 ns
     - 2.789, 0.476 ns
   * - clock gates, gated flops behind a gate of their own
     - 275
     - 287; 1,712 flops behind a second gate
   * - tree buffers, levels
     - 2,767, 11
     - 2,829, 13
   * - hold cells
     - 4,352
     - 4,582
   * - synthesized cells, cell area
     - 72,760; 1,326,870 um2
     - 72,592; 1,341,950 um2
   * - wire length
     - 6,626,070 um
     - 6,807,180 um
   * - static IR drop, worst rail
     - 0.144% (VSS)
     - 0.110% (VSS)

The ECO revision
----------------

``kerry_ce_lp_eco`` is the record reset patch laid out by the ECO stage on the
``kerry_ce_lp`` routed database, as in the 115 MHz grade, with two settings
of this grade (``flow/grade_lp.tcl``): the stage buffers the nets that its new
cells lengthen, and sizes its new cells and buffers the touched nets for
setup, with every start cell and untouched net held. The first ECO layout of
run R37, without the setup sizing, missed sign-off setup by 0.026 ns on the
path from ``u_history.g_channel[0].g_bank[0].written_word[0]`` to
``u_input.s_axis_tready``, whose last cells are the ECO's own a21oi_1 and
and2_1 on 21 and 33 fF. With the setup sizing (commit 4daaa01) the stage
made ten cells of the patch and three copies of changed cells, resized these
new cells where the ready path needed it (``eco9`` and2_1 to and2_2,
``eco_copy_129152_`` a21oi_1 to a21oi_2, and three more), added seven
buffers and inverters on touched nets, removed the two cells that its moves
left unread (``remap50605``, ``remap50606``, named in the level's frozen
exceptions) and routed 36 nets again; it moved no start cell, and the frozen
check passed 7 of 7. Sign-off setup is +0.198 ns, the base layout's own worst
path, and hold +0.115 ns; power 99.24 mW, IR drop 0.110%, clock as the base.
The level's mutant check, whose unmutated run of ``+test=both_resets
+verilator+rand+reset+2`` failed in run R37 from random start values, passes
on the release 1.5 testbench and RTL (run R40). The cause of that miss stays
listed: from two-state random start values the synchronized core reset can be
low from time zero and then has no falling edge in an event-driven
simulation, so the flip-flops behind clock gates that stay shut through the
reset keep their start values, which silicon clears by the reset's level; the
simulator's seed decides such a run at every level (design review DR-40).
``make reset-starts`` runs it from 40 seeds with the reset's edge given at
time zero and passes on the 115 MHz and low-power revisions. In release 1.5
the level is the record reset ECO on the mended ``kerry_ce_lp`` layout, with
the same cells, removals and setup slack as above, and ended SIGNOFF OPEN on
the latency goal alone (run R40).
A chip team that simulates the block from two-state random values should
give a reset that starts low its edge at time zero in the same way.

Building
========

The block is built and checked with make. Every target works on one pair of
levels, a speed grade or the compact outline, which ``GRADE`` selects.

.. list-table:: Grades
   :header-rows: 1
   :widths: 12 24 32 32

   * - ``GRADE``
     - Levels
     - Sign-off configurations
     - Build folders
   * - 115 (default)
     - ``kerry_ce``, ``kerry_ce_eco``
     - ``signoff/kerry_ce.toml``, ``signoff/kerry_ce_eco.toml``
     - ``build/flow``, ``build/eco/flow``; start layout ``build/start/flow``
   * - 125
     - ``kerry_ce_125``, ``kerry_ce_125_eco``
     - ``signoff/kerry_ce_125.toml``, ``signoff/kerry_ce_125_eco.toml``
     - ``build/grade_125/flow``, ``build/grade_125/eco/flow``; start layout
       ``build/grade_125/start/flow``
   * - compact
     - ``kerry_ce_compact``, ``kerry_ce_compact_eco``
     - ``signoff/kerry_ce_compact.toml``, ``signoff/kerry_ce_compact_eco.toml``
     - ``build/compact/flow``, ``build/compact/eco/flow``; start layout
       ``build/compact/start/flow``
   * - spare
     - ``kerry_ce_spare``, ``kerry_ce_spare_eco``
     - ``signoff/kerry_ce_spare.toml``, ``signoff/kerry_ce_spare_eco.toml``
     - ``build/spare/flow``, ``build/spare/eco/flow``; start layout
       ``build/spare/start/flow``
   * - lp
     - ``kerry_ce_lp``, ``kerry_ce_lp_eco``
     - ``signoff/kerry_ce_lp.toml``, ``signoff/kerry_ce_lp_eco.toml``
     - ``build/lp/flow``, ``build/lp/eco/flow``; start layout
       ``build/lp/start/flow``; sources in ``build/lp/src`` and
       ``build/lp/eco/src``

The grade selects the sign-off configurations, whose modes give the core
period to both SDCs (``CORE_PERIOD_NS``), the design description and the
flow's grade settings. The 125 MHz design description is written to
``build/grade_125/design.json`` with the core clock at 8.0 ns, and the
125 MHz settings are in ``flow/grade_125.tcl``. The compact pair takes the
115 MHz design description and adds its outline and closure settings in
``flow/grade_compact.tcl`` (section Compact outline). The spare pair takes the
115 MHz design description and adds its spare clusters and the metal-only ECO
in ``flow/grade_spare.tcl`` (section Spare revision). The low-power pair
copies the RTL, models and testbench to ``build/lp/src``, applies
``lp/low_power.patch`` there (a patch that touched the testbench would stop
the build) and names the copy in its design description; its ECO revision
applies the record reset patch on top of that copy, and
``flow/grade_lp.tcl`` turns on the ECO stage's net repair (section Low-power
revision).

Every pair's layouts start from a start layout: the layout stages (floorplan
to finish) run in the grade's ``start/flow`` folder on the start RTL, a copy
of the level's RTL with ``eco/start_register_port.patch`` applied, which gives
the register port whose held request fields load without the port's reset, as
the release 1.4 layouts were built. The start layouts rebuild to the release
1.4 DEF files. The base revision's layout is the ECO stage on the start
layout's routed database, with the edits between the start RTL's synthesized
netlist and the level's (a few cells in the register port), and the ECO
revision's layout is the ECO stage on the base revision's routed database,
with the record reset patch's edits found on the start RTL (between the start
netlist and that of the start RTL with the patch), whose cell names the base
revision keeps outside the register port. The ECO revision's own RTL is
synthesized too, for sign-off. ``make start-TARGET`` runs a layout target on the
start layout, such as ``make start-place`` or ``make start-check_floorplan``.

.. list-table:: Make targets
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Work
   * - ``make ci``
     - the landing check below
   * - ``make signoff``
     - rebuilds both revisions of every pair in ``SIGNOFF_GRADES`` (all
       five by default) from a clean checkout to GDS, runs the whole
       sign-off command on each level, runs the own checks on each layout and
       writes the hand-off sets
   * - ``make drc-extra``
     - the kit's extra DRC rules on both layouts of a grade, which the
       sign-off configurations leave out
   * - ``make finish``
     - the start layout, then the base revision's layout by the ECO stage on
       it
   * - ``make eco``
     - the ECO revision alone, from the base layout
   * - ``make start-place``, ``make start-flow-ci``
     - the start layout through legal placement, and with its checks
   * - ``make eco-early``
     - the ECO revision's early sign-off on its synthesized netlist
   * - ``make handoff``, ``make eco-handoff``
     - the hand-off sets of the base and ECO revisions (section Views)
   * - ``make latency_probe``
     - the latency of every symbol and the beats in flight
   * - ``make unit_cells``
     - the count of cells per unit
   * - ``make picture``
     - pictures of the placement and of the routed block
   * - ``make spare-picture GRADE=spare``
     - the routed spare layout's picture with its clusters marked
   * - ``make eco-flop-check-test GRADE=spare``
     - the metal-only ECO offered the reg_clk spare flops alone, which must
       stop at its check of the new register's clock root (design review
       DR-33)
   * - ``make eco-antenna-test GRADE=spare``
     - the metal-only ECO with a net without a driver between two spare gates
       2,349 um apart, routed without the router's antenna cure, which must
       break the antenna rules and be mended by spare diodes (a scratch
       layout in ``build/spare/eco_antenna_test``)
   * - ``make port-traces GRADE=lp``
     - the port traces of the low-power RTL and of the base RTL on every
       testbench run, and of their ECO revisions, compared edge by edge
   * - ``make port-traces-test GRADE=lp``
     - the same comparison on a trace with one value changed, which must fail
       at that run, cycle and port
   * - ``make reset-starts``
     - the testbench's runs with random start values from seeds 1 to 40
       (``RESET_START_SEEDS``) on the grade's RTL and its ECO revision, built
       so that a reset low from time zero acts (design review DR-40)
   * - ``make reset-starts-test``
     - the same runs on a copy of the RTL without the reset of the packer's
       ``occupancy``, which must fail
   * - ``make head-queue-check``
     - every testbench run on the grade's RTL and its ECO revision with
       ``tests/head_queue_check.sv`` bound into the head unit, which judges
       every drain of the head write queues against round-robin order
       (Kerry-CE Specification, Head write queue)
   * - ``make head-queue-check-test``
     - the same check on a copy of the RTL whose pointer stays on the drained
       entry instead of moving past it, which must fail
   * - ``make eco-unequal GRADE=spare``
     - the sign-off command's equivalence check of the ECO's netlist against
       the unpatched RTL's synthesis, which must fail

The own checks of ``make signoff`` are the floorplan and scan targets on the
start layout's placement, which the base revision keeps, the clock insertion
delay and skew, scan shift through every chain, a four-state
simulation of the final netlist and equivalence with the RTL. The hand-off
manifests name the commit that was checked out when the run began, and say
whether the tree differed from it then or was changed by the run.
``make -j2 signoff`` runs two pairs side by side, ``SIGNOFF_CORES`` sets
the cores of the sign-off command, and ``SIGNOFF_FLAGS=--record`` renews
``runs/signoff.csv``.

``make ci`` is the test command that CI runs at every landing. It runs:

- the sign-off command's function checks (lock, design, bench, coverage,
  mutants) on both 115 MHz revisions, the testbench and coverage on both
  125 MHz revisions, the lock and design checks on both compact
  revisions and both spare revisions, and the testbench, coverage and mutants
  on both low-power revisions,
- the latency probe over every testbench run, with its bounds on the beats in
  flight,
- synthesis and the start layout through legal placement, with the floorplan
  and scan check and the check for unconstrained endpoints, illegal macros and
  unconnected supplies,
- the sign-off command's early check (``signoff run --early``) of every level:
  each base level on its grade's placed start DEF, each ECO level on its
  synthesized netlist,
- the 125 MHz grade, the compact outline, the spare revision and the
  low-power revision through legal placement, with the same checks,
- the low-power revision's port traces against the base RTL's on every
  testbench run, for both revisions, and the comparison seen to fail on a
  changed trace,
- the testbench's random-start run from 40 simulator seeds on both 115 MHz
  and both low-power revisions, built so that a reset low from time zero
  acts, and on the low-power RTL with one register's reset taken out, which
  must fail (``make reset-starts``, ``make reset-starts-test``),
- the head write queues' drain order on every testbench run of both
  115 MHz and both low-power revisions, and on a copy of the 115 MHz RTL
  that drains out of order, which must fail (``make head-queue-check``,
  ``make head-queue-check-test``),
- the equivalence proof of the placed start netlist against the start RTL.

First the grades' source copies are made, one grade after another; then eight
parts run side by side: the 115 MHz base function checks, its ECO revision's
function checks and early check followed by both revisions' runs from random
starts and drain order checks, the 115 MHz layout steps in the order above, the low-power revisions'
mutant checks, and one part for each other grade. Each part runs its steps one after
another and writes folders that no other part writes (each grade has its
build folder, each sign-off run its own output folder); if a part fails,
make waits for the others and ``make ci`` fails.

.. list-table:: Run times on the build machine
   :header-rows: 1
   :widths: 52 18 30

   * - Command
     - Time
     - Run
   * - ``.ci/run`` from a clean clone of commit 63d24a9, empty HOME, nothing
       else running
     - 16 min 50 s
     -
   * - ``.ci/run`` on commit 6954440 with ``SIGNOFF_CORES=4``, beside the DRC
       runs of run R21
     - 21 min 21 s
     -
   * - the landing check of release 1.0.1, without the 125 MHz testbench
     - 13 min 22 s
     -
   * - ``.ci/run`` from a clean clone of commit 50cdb77, empty HOME, eight
       parts side by side, nothing else running
     - 11 min 51 s
     - R41
   * - ``.ci/run`` from a clean clone of commit c1b4560, empty HOME, eight
       parts side by side, nothing else running
     - 10 min 12 s
     - R40
   * - ``.ci/run`` from a clean clone of commit b3b8ae6, empty HOME, eight
       parts side by side, ``SIGNOFF_CORES=4``, beside two sign-off runs
     - 13 min 18 s
     - R40
   * - the same from a clean clone of commit 8879c9f, beside two sign-off
       runs and hand-offs
     - 11 min 28 s
     - R40
   * - ``.ci/run`` from a clean clone of commit 4daaa01, empty HOME, seven
       parts side by side, beside the release run's ECO build and DRC
     - 14 min 39 s
     - R37
   * - the same from a clean clone of commit 69d6c85, beside one
       extra-rule DRC run
     - 9 min 41 s
     - R37
   * - the same from a clean clone of commit 26603f4, beside a 125 MHz
       rebuild
     - 13 min 20 s
     - R37
   * - ``.ci/run`` from a clean clone of commit 86890cf, empty HOME, parts
       one after another, beside two extra-rule DRC runs on one core each
     - 36 min 29 s
     - R31
   * - ``.ci/run`` with the parts side by side, otherwise as above, nothing
       else running
     - 10 min 57 s
     - R31
   * - ``make -j2 signoff SIGNOFF_CORES=7``, 115 MHz grade
     - 1 h 10 min
     - R20
   * - ``make signoff SIGNOFF_GRADES=125``, layouts already built
     - 1 h 6 min
     - R20, second part
   * - ``make drc-extra``, both 115 MHz layouts on ten cores
     - 40 min
     - R14
   * - ``make drc-extra``, both 125 MHz layouts on ten cores
     - 45 min
     - R21

.. list-table:: Folders
   :header-rows: 1
   :widths: 18 82

   * - Folder
     - Contents
   * - ``rtl/``
     - the SystemVerilog RTL, one module per file
   * - ``model/``
     - the reference model, the mixed workload and the model's own checks
   * - ``tb/``
     - the self-checking testbench and its SLDC decoder
   * - ``tests/``
     - the scan shift and four-state testbenches of the final netlist, and
       the latency probe
   * - ``constraints/``
     - the constraints of the ``func`` and ``shift`` modes, one file per mode
       for every grade
   * - ``flow/``
     - the layout flow by stage, with the 125 MHz grade's own settings
   * - ``tools/``
     - everything that names the tools: make includes, the synthesis script,
       hooks
   * - ``scripts/``
     - the project's own checks and generators
   * - ``eco/``
     - the ECO revision's patch of the RTL, model and testbench, its make
       include, and the start patch of the register port
   * - ``signoff/``
     - the sign-off configurations of the four levels and the part they
       share, the locked limits of both grades, the IR-drop feed points and
       the pending rows
   * - ``doc/``
     - specification, interface, design review, integration notes, ECO
       revision and release notes
   * - ``runs/``
     - the run table, a record of each run that decided something, and
       report excerpts
