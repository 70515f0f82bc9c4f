=====================
Kerry-CE ECO Revision
=====================

Design
======

The ECO revision of Kerry-CE adds one control bit, RECORD_RESET (CONTROL bit
4). While the bit is 1, the packet of every record starts with Reset 1 and
Scheme 1, and no record copies from the bytes of an earlier record, so each
record packet can be decoded on its own. With the bit at 0 the ECO revision
behaves exactly as the base revision, which the Kerry-CE Specification and the
Kerry-CE Interface describe.

The RTL change is kept as a patch, ``eco/record_reset.patch``, together with
the matching changes of the reference model and the testbench. ``make
eco-src`` applies it to a copy of the base sources in ``build/eco/src``, and
the base revision still builds from ``rtl/``.

.. list-table:: Register bit of the ECO revision
   :header-rows: 1
   :widths: 8 14 18 10 10 40

   * - Addr
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0
     - CONTROL
     - [4] RECORD_RESET
     - rw
     - 0
     - 1 starts the packet of every record with Reset 1 and Scheme 1 and
       loads the floor at the record's first byte.

RECORD_RESET is a setting, not a request. The design never clears it, and a
core reset sets it to 0. Every write of CONTROL also writes ENABLE,
SCHEME1_ONLY and RECORD_RESET, so a write that requests a history reset or a
File Mark must carry the current value of bit 4.

Record boundary
===============

The group former reads RECORD_RESET when it moves the first group of a record
into S1. If the bit is 1 at that edge, the group is marked with ``s1_reset``,
exactly as for a history reset, and the record boundary does the following:

1. The record's packet starts with Reset 1 and Scheme 1 (R14). The packer
   returns to Scheme 1 and clears win_bytes, cost1 and cost2 (R15).
2. The floor is loaded with the position of the record's first byte and
   becomes active (R7).
3. R7 rejects every candidate that precedes the floor. These are the head
   entries T[h] written by earlier records (c0 from the table), the link
   entries link[c0] that lead back into earlier records (c1 from the link
   table), and a c1 that is the c0 of an earlier lane whose own c0 came from
   the table (R8a).

A match can therefore only copy from the record itself, and its displacement
counts from the record's first byte (R13). Head, queue and link entries of
earlier records stay in place, as after a history reset. In a record longer
than 1024 bytes the floor becomes inactive as R7 states. Any candidate within
the 960-byte age limit then lies inside the record.

An empty record gives the packet Reset 1, Scheme 1, End of Record. A File Mark
packet never carries Reset 1, except the first packet after a core reset,
because the File Mark marker is not the first group of a record. When a
history reset is taken at a boundary where the bit also applies, the record
gets one Reset 1. With a File Mark and a history reset pending at the same
boundary, the File Mark packet comes first and the next record's packet starts
with one Reset 1.

When a write takes effect
=========================

A write of CONTROL is performed in the core before the register port raises
``reg_ack``. The new value of RECORD_RESET applies to every record whose first
group enters S1 after the core performs the write. A record whose first group
is already in S1 keeps the value it started with, so a record in flight is
never split. The bit needs no pending state, because it is read again at every
record boundary.

The group former trails the accepted input by up to WIN + 7 bytes (16 at
W = 6), and it holds a record's first group while the output is stalled. The
record at which a write lands is therefore known in two cases:

* The bit is written while a record is open, with more than WIN + 7 of its
  bytes accepted and its tlast beat not yet accepted. The new value applies
  from the next record on.
* The bit is written while the block is idle, that is, when no accepted byte
  is still inside the block and the last packet has been taken. The new value
  applies from the next record on.

Note that an idle input alone is not enough. The first group of a short record
can still wait in the input buffer after its tlast beat has been accepted,
while the output is stalled, and that record then takes the new value.

Why only the trigger changes
============================

The base revision performs a history reset without draining the pipeline
(Kerry-CE Specification, section History reset without drain). The group
former marks the record's first group, every stage that uses the floor keeps
its own copy and loads it when the marked group passes (c0 validity in S3, c1
validity in S5, the displacement in the selector and in the packer), and R7
checks the floor on every candidate, whatever its source. The packer sends
Reset 1 and Scheme 1 for a marked group.

The ECO revision only has to mark the first group of every record. A flop in
``kce_regs`` holds RECORD_RESET and reads back in CONTROL[4], and ``kce_input``
adds it to the condition that sets ``s1_reset`` on a record's first group and
holds ``s_axis_tready`` low for one cycle after each tlast beat (see Latency).
The entry formats, the memories and the pipeline stages are those of the base
revision. The change is smaller than the 60 to 120 gates and two or three
flops that the requirements allow for, because the floor copies and the floor
check on forwarded candidates were built into the base revision.

Latency
=======

With the bit set, every record packet carries 26 more bits (Reset 1 and
Scheme 1). A record of three or four literals in one input beat then needs 66
or 75 bits, which is two output beats, where the base revision needs one. A
gapless run of such records would need two output beats for every input beat,
and the backlog in the packer would delay the records behind it. While the bit
is 1, ``s_axis_tready`` is therefore low in the cycle after every accepted
tlast beat, so a record that fits in one beat takes at least two cycles at the
input. Records of one or two bytes, and records of five bytes or more sent in
full beats, need no more output beats than input cycles. A first version of
the change without this rule measured 18 cycles from the input tlast beat to
the packet's tlast beat on gapless three-byte records, against the target of
17 cycles at the ports (Kerry-CE Interface, section Latency at the ports), and
16 with it. The rest cycle withholds input beats, not S0 to S1 transfers, so
the worst case derived in the Kerry-CE Specification, section Latency, holds
for the ECO revision unchanged.

Verification
============

``make eco-function`` builds ``build/eco/src`` and runs the design and
testbench checks of the sign-off command on it, with the configuration
``signoff/kerry_ce_eco.toml``. The reference model takes RECORD_RESET from its
CONTROL write and applies it to every record added after the write. The
testbench changes the bit only while the block is idle, or while a long record
streams with more than WIN + 7 of its bytes accepted. It expects Reset 1 at the
start of every record packet while the bit is 1, and its decoder accepts
Reset 1 at the start of any packet.

.. list-table:: Record reset cases
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Cases
   * - ``+test=controls``
     - bit set while idle and read back. Gapless records that repeat earlier
       records, copy pieces of them or run past 1024 bytes. Records joined by
       zero fill or by repeated text. Pairs of records in which second
       candidates from the previous record compete on both sides of the
       boundary. Short and empty records with any tkeep. Records held behind
       a stalled output. HISTORY_RESET and FILE_MARK requests with the bit
       set, between records and pending at a record end. The bit cleared and
       set again while a 1200-byte record streams, read back, and cleared
       while idle.
   * - ``+test=registers``
     - a CONTROL write of 32'hffff_fff3 reads back as 32'h13.

Every output byte is compared with the reference model, every packet is
decoded back to its record, and the Reset 1 at the start of each packet is
checked. The number of Reset 1 symbols is also counted after the gapless
records and around each change of the bit. The gapless short records of
``+test=controls`` measure at most 16 cycles from the input tlast beat to the
packet's tlast beat. On the one-bank records of ``+test=latency`` the
figure to the packer input is 21 cycles, as in the base revision, which is
within the derived bound of 21 and misses the 13-cycle goal (Kerry-CE
Design Review, DR-24).

Layout
======

The ECO is a stage of the flow on the routed database of the base revision
(``make eco``). The base revision's layout is itself the same stage on the
start layout, with the register port brought to the level's RTL (Kerry-CE
Integration Notes, Building), and it keeps the start netlist's cell names
outside the register port. So the ECO's edits are found on the start RTL: the
start RTL and the start RTL with the patch are synthesized with the base
revision's script, and the router's netlist update turns the first netlist
into the second and keeps every cell that still serves, and the cells it adds and the pins it rewires are written out as a
list of edits. The routed database cannot take that update directly, because
its scan flops, clock tree and repair buffers are not in the synthesized
netlist and would be removed.

Timing repair in the base layout resized, buffered and restructured logic, and
in places inverted a net while its driver kept its name (the tlast inverter
that feeds the new throttle is one). Before the edits are replayed, the start
netlist and the base revision's routed netlist are simulated with the same
random values on every register output, macro output and input port
(``scripts/eco_trust.py``). A driver whose output
differs, or which the layout removed, is rebuilt from the synthesized netlist
back to cells whose outputs match. A rewired pin must belong to a cell that
keeps its function and inputs.

``flow/eco.tcl`` replays the edits. New cells start at the centre of the
cells they connect to (a new cell that connects only to new cells, in a second
pass, at the centre of those placed in the first) and are legalized with every
start cell locked, so that no start cell moves. A cell that the update removes
goes once nothing reads it; where a repair cell of the routed block still reads
its output beside the loads that the edits moved off it, and all those loads
went to one driver, the repair cell follows them. A new cell that reads an
input port takes the port's buffer output, so that the port still meets its
buffer alone. A new cell whose name the routed block already has stops the
stage. The new flop becomes a scan flop, takes the nearest leaf
of the ungated core clock tree that has room under the fanout limit of 8, and
enters the scan chain just ahead of the flop whose leaf it shares. Only the
nets whose pins changed lose their wires and are routed again.

.. list-table:: Record reset ECO in the layout
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Result
   * - cells added
     - 13: the RECORD_RESET flop, 9 gates from the netlist update and 3
       rebuilt drivers (the tlast inverter, the !accept buffer and the
       accept-and-tlast gate)
   * - start cells moved or removed
     - none
   * - nets routed again
     - 26
   * - clock tree
     - the new flop joins leaf ``clknet_leaf_227_core_clk``, 61.5 um away
   * - scan
     - the new flop joins a core_clk chain, whose length becomes 1,143

The ECO's sign-off configuration is ``signoff/kerry_ce_eco.toml``. Its
``[frozen]`` table holds ports, pins, pin order, outline, placement and the
clock tree to the base revision's routed layout, with the new flop as the only
listed change to the clock tree.

Metal-only revision
===================

The spare revision's ECO level, ``kerry_ce_spare_eco``, makes the same change
on the routed base layout of ``kerry_ce_spare`` with spare cells and new wiring
alone, so that it changes metal and via masks only (Kerry-CE Specification,
Spare cells). Its sign-off configuration is ``signoff/kerry_ce_spare_eco.toml``,
whose ``[frozen]`` table keeps ports, pins, pin order, outline, placement, the
base layers with the fill and the clock tree, with no exception, and the
grid's TopMetal1 and TopVia1 wiring.

The stage (``flow/eco_metal.tcl``, ``make eco GRADE=spare``) starts from the
same edits as the other ECO levels. ``scripts/eco_patch.py`` writes their new
logic as one module of Liberty functions, whose inputs are the nets that the
new logic reads from kept cells, ports and the new register, and whose outputs
are the nets that kept cells and the new register read from it. Synthesis maps
that module onto the spare types alone (``tools/eco_map.tcl``), and the mapped
cells replace the new logic in the edits.

Each mapped gate then takes a free spare of its type. The gate with the most
placed neighbours goes first, to the spare with the least sum of distances to
them, each distance to a kept cell weighted by that cell's pin slack before the
change (1 at 2 ns or more, up to 10 at none), and of equal sums the least
longest distance. A second pass takes every choice again with all neighbours
placed. The new register takes a free spare flop only where the flop's clock
pin and reset pin trace back, behind buffers alone, to the register's clock
port and reset driver, and the stage checks every register's flop once more
before routing and stops on a miss. The spare flop keeps its clock leaf and
its place in its scan chain. A gate that reads an input port takes the port
buffer's output, as the kept logic does.

The spares' tie connections give way to the patch's nets, the pins that the
edits move take their new drivers, and only the nets whose pins changed lose
their wires and are routed again, with the router's antenna cure held to metal
bridges. The antenna check then runs on the detailed route; a net still in
violation takes the nearest free spare diode and is routed again, for up to
three rounds. No timing or electrical repair runs, since it would place
cells. At the end the stage counts the cells and their masters against the
start and stops on any difference.
