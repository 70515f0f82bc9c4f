==================
Kerry-CE Interface
==================

Ports
=====

``kerry_ce`` has two AXI4-Stream ports on ``core_clk``, a request and
acknowledge register port on ``reg_clk``, two active-low resets, and scan
ports. The budget of a port is the external delay on its side of the
boundary, taken from the mean clock arrival at the block's registers, because
the DMA buffer and formatter trees are balanced to the block's clock latency.
Each interface's budget applies to its inputs and its outputs. Ports are
driven by ``sg13g2_buf_4`` and loaded with 10 fF, or 20 fF on ``m_axis_*``.

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 8 8 14 14 10 24

   * - Name
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Edge
     - Function
   * - ``s_axis_tdata``
     - in
     - 32
     - core_clk
     - 3.5
     - west
     - input bytes, byte i on bits 8i+7 to 8i
   * - ``s_axis_tkeep``
     - in
     - 4
     - core_clk
     - 3.5
     - west
     - kept bytes of the beat
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - 3.5
     - west
     - the beat ends a record
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - 3.5
     - west
     - beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - 3.5
     - west
     - beat accepted when high with tvalid
   * - ``m_axis_tdata``
     - out
     - 64
     - core_clk
     - 4.3
     - east
     - output bytes, byte i on bits 8i+7 to 8i
   * - ``m_axis_tkeep``
     - out
     - 8
     - core_clk
     - 4.3
     - east
     - valid bytes of the beat
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - 4.3
     - east
     - last beat of an output packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - 4.3
     - east
     - beat offered
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - 4.3
     - east
     - beat taken when high with tvalid
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - 9.0
     - south
     - access request
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 9.0
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 4
     - reg_clk
     - 9.0
     - south
     - register word index
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - 9.0
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - 9.0
     - south
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - 9.0
     - south
     - read data
   * - ``core_clk``
     - in
     - 1
     -
     -
     - south
     - core clock, 115 MHz (125 MHz in the 125 MHz grade)
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - south
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - south
     - 50 MHz register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     -
     - south
     - register port reset, active low
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - south
     - scan shift enable, held at 1 in shift and 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - south
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - shift
     - 10.0
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - 10.0
     - south
     - scan chain outputs, 0 in the RTL, undefined in functional mode

In scan shift both clocks run at 40 ns. The scan chains are inserted in the
layout, so the RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unused. In
the layout each ``scan_out`` pin carries the last flop of its chain in every
mode, so its value outside shift is undefined.
``scan_en`` and ``scan_mode`` must be 0 in functional mode.

Input stream
============

A beat is accepted at a rising edge of ``core_clk`` at which ``s_axis_tvalid``
and ``s_axis_tready`` are both high. ``s_axis_tready`` is driven from a
register. The bytes of a beat are those whose tkeep bit is set, taken in
increasing byte-lane order and packed without gaps, so any tkeep pattern is
legal and the data of lanes with tkeep 0 are ignored. A beat with tkeep
4'b0000 is accepted and carries no byte. With ``s_axis_tlast`` it still ends
the record. A record is the sequence of bytes up to and including the beat
with tlast. A record without bytes (tlast with no kept byte since the previous
record end) is legal and produces an output packet of its own.

``s_axis_tready`` is low while the core is in reset, during the clear pass that
follows it, while ENABLE is 0, and when the input buffer has no room for a full
beat. Bubbles and holds inside the pipeline reach the port only through the
input buffer.

Output stream
=============

Each record produces one output packet, and each File Mark produces one
packet. The content of the packets is given by the rules R1 to R16 of the
Kerry-CE Specification, section Output rules, and the codes by its section
SLDC encoding. Byte 0 of a beat is ``m_axis_tdata[7:0]``. Every beat of a packet
carries 8 bytes (tkeep 8'hFF) except the last, which carries n bytes, 1 to 8,
with ``tkeep = (1 << n) - 1`` and ``m_axis_tlast`` high. There are no empty
beats.

``m_axis_tvalid`` is driven from a register and can be low between the beats of
a packet. A beat is taken at an edge at which ``m_axis_tvalid`` and
``m_axis_tready`` are both high. While ``m_axis_tvalid`` is low,
``m_axis_tdata``, ``m_axis_tkeep`` and ``m_axis_tlast`` are all 0. A packet that
is open when a core reset is asserted ends without tlast, and its remaining
beats are never sent.

Register port
=============

Handshake
---------

The register port uses a four-phase request and acknowledge handshake on
``reg_clk``:

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. These inputs must stay stable until the host sees ``reg_ack``
   high.
2. The block performs the access once and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the value from the cycle in which ``reg_ack`` rises.
3. The host drops ``reg_req`` in the reg_clk cycle after it samples
   ``reg_ack`` high.
4. The block drops ``reg_ack``. The host can start the next access once it has
   seen ``reg_ack`` low.

Step 3 is a requirement on the host, because the minimum length of a core
reset relies on it (see Resets). With the core out of reset, ``reg_ack`` rises
within 8 reg_clk cycles (160 ns) after ``reg_req`` rises, and falls within 8
reg_clk cycles after ``reg_req`` falls. The request crosses into ``core_clk``
through a two-flop synchronizer, the core captures address, write flag and data
once, when the synchronized request rises, and performs the access in one core
cycle. The acknowledge crosses back through a two-flop synchronizer.

``reg_rdata`` changes only in the reg_clk cycle in which ``reg_ack`` rises for
a read, and then holds that value. It is 0 after a ``reg_clk`` reset and is not
changed by a write. A read returns the register's value in the core cycle in
which the core performs the access.

Registers
---------

Registers are 32 bits wide and ``reg_addr`` is the word index. Bits not listed
read 0 and ignore writes. Addresses 8 to 15 read 0 and ignore writes, and a
write to STATUS is ignored. Every access is acknowledged.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 14 14 10 14 40

   * - Addr
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0
     - CONTROL
     - [0] ENABLE
     - rw
     - 1
     - 1 lets the input port accept beats. 0 holds ``s_axis_tready`` low, and
       data already accepted still flows out.
   * -
     -
     - [1] SCHEME1_ONLY
     - rw
     - 0
     - 1 keeps the packer in Scheme 1 (Kerry-CE Specification, R15).
   * -
     -
     - [2] HISTORY_RESET
     - w1, r
     - 0
     - A write of 1 requests a history reset. Reads 1 while the request is
       pending. A write of 0 has no effect.
   * -
     -
     - [3] FILE_MARK
     - w1, r
     - 0
     - A write of 1 requests a File Mark. Reads 1 while the request is
       pending. A write of 0 has no effect.
   * -
     -
     - [4] RECORD_RESET
     - rw
     - 0
     - ECO revision only. 1 starts the packet of every record with Reset 1
       and Scheme 1 (Kerry-CE ECO Revision). In the base revision the bit
       reads 0 and ignores writes.
   * -
     -
     - [31:5]
     - r
     - 0
     - Read 0.
   * - 1
     - WINDOW
     - [15:0]
     - rw
     - 2048
     - Fallback window in input bytes. 0 disables the fallback. 1 to 4 are
       not allowed.
   * - 2
     - MARGIN
     - [15:0]
     - rw
     - 16
     - Fallback margin in bits.
   * - 3
     - STATUS
     - [0]
     - r
     - 1
     - The clear pass is running.
   * -
     -
     - [1]
     - r
     - 0
     - The packer is in Scheme 2.
   * -
     -
     - [2]
     - r
     - 0
     - A history reset is pending (same as CONTROL[2]).
   * -
     -
     - [3]
     - r
     - 0
     - A File Mark is pending (same as CONTROL[3]).
   * - 4
     - IN_BYTES
     - [31:0]
     - rw
     - 0
     - Accepted input bytes. Grows by the kept bytes of every accepted beat.
   * - 5
     - OUT_BYTES
     - [31:0]
     - rw
     - 0
     - Output bytes sent. Grows by the valid bytes of every beat taken.
   * - 6
     - RECORDS
     - [31:0]
     - rw
     - 0
     - Output packets ended by End of Record, taken at the port. File Mark
       packets are not counted.
   * - 7
     - BUBBLES
     - [31:0]
     - rw
     - 0
     - Cycles in which a ready group was withheld for a bubble.

STATUS reads 1 in bit 0 from the core reset until the clear pass ends, so its
value right after a core reset is 32'h1. A write to a counter sets it.
Counters wrap at 2^32.

WINDOW, MARGIN and SCHEME1_ONLY are read by the packer symbol by symbol. The
output is defined only when they are written while the block is idle, that is
when no accepted byte is still inside the block and the last packet has been
taken. Written at any other time, the symbol from which the new value applies
is not defined.

Requests and conflicts
======================

A request takes effect at the first record boundary that the group former
reaches after the core performs the write, or at once when the group former is
between records (Kerry-CE Specification, R16). The group former reaches the end
of a record no earlier than the edge that accepts its tlast beat, and it trails
the accepted input by at most the WIN + 7 bytes that the input buffer holds (16
at W = 6), and it holds a record's first group while the output is stalled. A
request therefore lands at a known boundary when it is written while the block
is idle (no accepted byte is still inside the block and the last packet has
been taken), or while a record is open with more than WIN + 7 of its bytes
already accepted and its tlast beat not yet accepted. An idle input alone is
not enough, because a short record can still wait in the input buffer behind a
stalled output. The table gives the
outcome wherever requests or accesses meet on one register or resource.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A counter is written in the core cycle in which it would also grow
     - The written value is kept and that cycle's increment is lost.
   * - HISTORY_RESET (or FILE_MARK) is written with 1 in the core cycle in
       which its pending request is taken
     - The pending request is taken and the bit stays set, so a second
       request is pending.
   * - A request is written again while it is pending
     - One request.
   * - HISTORY_RESET and FILE_MARK are written together, or are both pending
       at one boundary
     - The File Mark packet comes first. The next record's packet starts with
       Reset 1 and Scheme 1.
   * - A history reset takes effect and a File Mark request follows before the
       next record
     - The File Mark packet does not carry Reset 1. Reset 1 and Scheme 1 open
       the next record's packet.
   * - Two history resets take effect with no record between them
     - One Reset 1.
   * - A request is made while a record is being accepted
     - It takes effect at the end of that record, which keeps its packet
       unchanged, once more than WIN + 7 of the record's bytes have been
       accepted (see above).
   * - A request is made during the clear pass
     - It takes effect at once, because the group former is between records.
       A File Mark packet can be sent during the pass. Since no byte is
       accepted during the pass, the output is the same as if the request
       had waited for the pass to end.
   * - A File Mark is requested before any record after a core reset
     - The packet is Reset 1, Scheme 1, File Mark, pad bits, tlast. The next
       record's packet does not repeat Reset 1.
   * - ENABLE is cleared while a record is open
     - At most one more beat is accepted after the core performs the write,
       and none after ``reg_ack`` rises for it. The record stays open. Groups
       whose window is complete go on through the pipeline, and the others
       wait for more bytes or the record end once ENABLE is set again. The output is the
       same as without the pause.
   * - ENABLE is 0 while a request is pending
     - The request takes effect as usual. A File Mark between records is
       sent.
   * - WINDOW, MARGIN or SCHEME1_ONLY is written while data is in flight
     - The symbol from which the new value applies is not defined (see
       Registers).
   * - Any access while the core is in reset
     - The access waits and is performed after the core leaves reset.
   * - A register access meets a core reset or a reg_clk reset
     - See Resets.

Resets
======

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. No port accepts a transfer while
the logic behind it is in reset.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Clears the pipeline, the input buffer, the packer, the position counter
       (next position 0), the floor (0, active), the scheme state and every
       register of the register map to its reset value. Pending requests are
       dropped. ``s_axis_tready`` and ``m_axis_tvalid`` are low. An open output
       packet ends without tlast, and every record whose packet's tlast beat
       has not been taken is lost. The SRAM contents are not reset, and the clear pass follows the
       release. The reg_clk side is not reset. An access in flight waits and
       is performed after the core leaves reset, unless the host has already
       seen its acknowledge. An access performed before the reset loses its
       effect with the reset.
   * - ``reg_rst_n`` alone
     - Clears the reg_clk side of the register port. ``reg_ack`` and
       ``reg_rdata`` are 0, and ``reg_req`` is ignored until the release. An
       access in flight is abandoned. The core returns to idle when it sees
       the request low, and the access is then performed once or not at all,
       never with reset values, because the held address, write flag and data
       have no reset and the core captures them only once. The core registers
       and both streams are not affected. reg_clk may stop while reg_rst_n is
       held low.
   * - both
     - The effects of both. After the release the stream starts with Reset 1
       and Scheme 1, and the register port starts idle.

The core's capture registers and its read-data holding register have no reset.
A core reset in the cycles between loading a read value and its acknowledge
reaching the host therefore cannot turn that read value into 0.

Minimum reset lengths
---------------------

A reset must be held until every synchronizer and handshake that crosses out
of its domain has cleared. The counts below include one extra edge for the
possible metastable first stage of each two-flop synchronizer.

``core_rst_n`` must be held for at least 100 ns and at least 5 reg_clk
cycles. The reset clears the core's acknowledge at once. The reg_clk
side needs up to four edges to see it low (two synchronizer flops, one extra
edge, and the ``reg_ack`` register), so a host can sample a last ``reg_ack`` of
an earlier access up to the fourth reg_clk edge. The host then drops
``reg_req`` after that edge and the port registers it low at the fifth. Held
for 5 reg_clk cycles, the reset keeps the core's request synchronizer cleared
until then, so the core never repeats an access whose acknowledge the host has
already seen.

``reg_rst_n`` must be held for at least 60 ns and at least 3 reg_clk
cycles. The reset clears the registered request at once. The core sees it low
after up to three core_clk edges and drops its acknowledge at the next. Counting
an access whose synchronized request rose just before the reset, which raises
its acknowledge one edge earlier, the acknowledge is low after at most 5
core_clk edges (43.5 ns). Held for 60 ns, the reset keeps the reg_clk side's
acknowledge synchronizer cleared until then, so no stale acknowledge reaches a
request made in the first cycle after the reset.

When both resets are asserted together, each must be held for its own
minimum. The release of each takes two more cycles of its own clock in the
reset synchronizer. A request raised or a beat offered in the first cycle after
a reset ends simply waits, because the request is a level and
``s_axis_tready`` is low. With ``scan_mode`` high the synchronizers are
bypassed.

Clear pass
----------

When the core leaves reset, the clear pass writes a stale marker into all
2,048 head entries, using both ports of every head bank for 256 core_clk
cycles. STATUS bit 0 reads 1 and ``s_axis_tready`` stays low during the pass.
The register port works during the pass. With ENABLE at 1, ``s_axis_tready``
rises no later than 260 core_clk cycles after ``core_rst_n`` is released.

Latency at the ports
====================

With no output back-pressure and the record's later beats offered without
gaps, the beat that carries a packet's tlast appears on the output at most 26
core_clk cycles after the edge that accepts the input beat carrying the
record's tlast. The figure is the worst case of 21 cycles from the acceptance
of a record's last byte to the packer input (Kerry-CE Specification, section
Latency) plus the packer's time from its input register to the output
register that carries the tlast beat. That time is three cycles when the
record's tail fits one output beat, four when it needs two and five when it
needs three, which is the most that the packer's buffer holds. The target of
13 cycles to the packer input, 17 at the ports with the nominal four packer
cycles, is met except where stage-1 holds, or more than one bubble, fall in
the interval, and the
measured worst case is 25 cycles at the ports.
