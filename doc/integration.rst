===========================
Kerry-CE Integration Notes
===========================

Kerry-CE is delivered as one hard block, ``kerry_ce``, in IHP SG13G2, in two
revisions: the base revision and the ECO revision that adds the record reset
control (CONTROL bit 4). Both have the same outline, pins, power grid and
clock tree. Ports, registers and resets are specified in the Kerry-CE
Interface.

Views
=====

.. list-table:: Hand-off views, per revision
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - merged layout with standard cells and the 16 SRAM macros
   * - LEF
     - abstract with the outline, pins, the TopMetal1 supply pins and the
       routing obstructions of Metal1 to Metal5
   * - Liberty
     - timing models at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -55 C)
   * - netlist
     - routed Verilog netlist with the scan chains, without fill cells
   * - SPEF
     - extracted parasitics per corner
   * - SDC
     - constraints by mode: ``func`` and ``shift``

Timing figures that rest on an abstract or typical-only SRAM model are marked
as estimates in the run records.

Pins and floorplan
==================

The block is a rectangle at 1.5:1, about 2,100 x 1,400 um of core, with
10 um between core and die edge. The input stream (``s_axis_*``) is on the
west edge and the output stream (``m_axis_*``) on the east edge, so the DMA
buffer should sit to the west and the formatter to the east. The register
port, the clocks, the resets and the scan ports are on the south edge. Pins
on the west and east edges are on Metal3, pins on the south edge on Metal2.

The block routes its signals on Metal1 to Metal5 and its grid on TopMetal1.
TopMetal2 is free for the chip over the whole block.

Power
=====

The supply pins VDD and VSS are the block's vertical TopMetal1 straps, 4.0 um
wide at a pitch of 50.4 um. The chip must connect its horizontal TopMetal2
straps to them with vias at every crossing. The block's IR-drop figure (Kerry-CE
Specification, Power grid) assumes chip straps at a pitch of 100 um, the
first 50 um above the core's south edge, and the supply applied only at the
crossings. A wider chip strap pitch invalidates that figure. The 3% is the
block's share of the supply budget, and the chip's own drop down to the
TopMetal2 straps adds to it.

Clocks
======

``core_clk`` (115 MHz) and ``reg_clk`` (50 MHz) are asynchronous, and both run
at 25 MHz in scan shift. The core clock's insertion delay from the block pin is
at most 3.0 ns with a skew of at most 0.6 ns. The chip must balance the DMA
buffer's and the formatter's clock trees to the block's insertion delay, as
given in the Liberty view, because the port budgets (3.5 ns on the input
stream, 4.3 ns on the output stream) are taken from the mean clock arrival at
the block's port registers. The ``reg_clk`` tree is small and its latency is
given in the same view.

Streams
=======

The input port's ready is driven from a register. The DMA buffer's skid is
sized from the latency bound at the ports, which is 17 cycles from the
acceptance of a record's tlast beat to its packet's tlast beat (Kerry-CE
Interface, Latency at the ports). At one beat per cycle, at most 17 beats are
accepted in that time. A skid of 18 beats (72 bytes) covers these and one more
for the DMA buffer's own registered ready. The testbench has measured up to
23 cycles where stage-1 holds fall in the interval (Kerry-CE Design Review,
DR-24, records whose groups write four distinct hashes into one head bank), so
a skid of 24 beats covers the measured worst case.

The formatter receives one packet per record and one per File Mark, each
ended by tlast. A core reset can cut an open packet without tlast, so the
formatter must drop a packet that is open when the block is reset, and the
DMA buffer must resend a record that was being accepted. The decoder state
(history and scheme) runs across packets until the next Reset 1.

Register port
=============

The register port runs on ``reg_clk`` alone, with a budget of 9 ns each way,
and uses a four-phase request and acknowledge handshake. Its clock needs no
relation to ``core_clk``. The host must follow the timing rule of the Kerry-CE
Interface, section Handshake, and the resets must meet the lengths of its
section Minimum reset lengths. Either reset can be asserted at any time, and
its release is synchronized inside the block.

Scan
====

Scan is full and inserted in the layout. There are eight chains: chains 0 to 6
on ``core_clk`` and chain 7 on ``reg_clk``, with ``scan_in[k]`` and
``scan_out[k]`` on chain k. ``scan_en`` selects shift, forces the clock gates
open and holds the SRAMs disabled. ``scan_mode`` makes both reset pins
act directly on the flops, bypassing the reset synchronizers, and must be 0 in
functional mode. Scan ports are timed at 10 ns each way at 25 MHz. The SRAM
macros are not covered by scan, and their BIST ports are tied off inside the
block.
