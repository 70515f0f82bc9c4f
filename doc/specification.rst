======================
Kerry-CE Specification
======================

Design
======

Kerry-CE (``kerry_ce``) is the SLDC compression encoder of the LTO drive
controller. It takes record data from the host DMA buffer on a 32-bit
AXI4-Stream, finds matches in a 1 KB history with four byte lanes, and sends an
ECMA-321 SLDC stream to the formatter on a 64-bit AXI4-Stream. It is one flat
block in IHP SG13G2, clocked at 115 MHz (``core_clk``, 8.695 ns), or at
125 MHz (8.0 ns) in the 125 MHz speed grade of the same RTL, with 16 SRAM
macros and about 73,000 standard cells. A register port on a separate clock
(``reg_clk``, 50 MHz) holds the mode, the fallback thresholds and the counters.
The ports, the registers and the reset behaviour are specified in the Kerry-CE
Interface.

The kept bytes of each input beat are packed and cut into groups of four. A
group moves down a pipeline one stage per cycle, and lane k handles the group's
k-th byte. Each lane hashes three bytes, looks the hash up in a head table that
holds the newest position for each hash, and takes a second, older candidate
from a link table. Four verification channels, one per lane, compare candidate
bytes against the input in a copy of the history per lane. A greedy selector
turns the resulting lengths into literals and matches, and a bit packer codes
them, adds the control symbols, and falls back to raw coding when the data
does not compress.

The compare width is the parameter ``COMPARE_BYTES`` (W), legal from 6 to 9.
It is set to 6 (see Utilization and core size). The window of a group is ``WIN = W + 3`` bytes from the
group's first position, which is what lane 3 needs for a W-byte compare.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 22 64

   * - Unit
     - Module (instance)
     - Function
   * - input
     - ``kce_input`` (``u_input``)
     - input register, tkeep packing, group former, window, position counter,
       register requests at record boundaries, bubbles
   * - hash
     - ``kce_hash`` (``u_hash``)
     - four 11-bit hashes from the group's window
   * - head
     - ``kce_head`` (``u_head``)
     - read grants, head write queues with drains, clear pass, scrubber, the
       four head banks
   * - chain
     - ``kce_chain`` (``u_chain``)
     - chain-update loop: first candidate, validity, head and link write data,
       link read address
   * - link
     - ``kce_link`` (``u_link``)
     - four link tables, second candidate and its validity
   * - history
     - ``kce_history`` (``u_history``)
     - per-lane write buffers and lookahead bytes, copy assignment, the eight
       history banks
   * - compare
     - ``kce_compare`` (``u_compare_0`` to ``u_compare_3``)
     - W-byte compare, cut at the record end
   * - select
     - ``kce_select`` (``u_select``)
     - greedy parse into literals and matches of 2 to 271 bytes
   * - pack
     - ``kce_pack`` (``u_pack``)
     - SLDC coding, control symbols, scheme fallback, output stream
   * - registers
     - ``kce_regs`` (``u_regs``), ``kce_reg_port`` (``u_reg_port``)
     - register file and counters in the core domain, request and acknowledge
       crossing from ``reg_clk``
   * - wrappers
     - ``kce_sram_head``, ``kce_sram_link``, ``kce_sram_history``,
       ``kce_clock_gate``, ``kce_sync``, ``kce_reset_sync``
     - SRAM macros, clock gates and synchronizers

Pipeline
========

Stage Sn holds a group after edge n. Each stage holds one group or an empty
token. Edge 1 is the group's entry into S1.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Contents and work
   * - S0
     - Group register in ``kce_input``: bytes, the WIN-byte window, count, and
       the number of window bytes inside the record (saturating at WIN).
       ``kce_hash`` computes the four hashes from S0 without a register.
   * - S1
     - Token and hashes registered. Read grants, head bank addresses, queue
       drains. A group enters S1 only when its window is complete, that is
       when WIN bytes are present or the record ends inside the window.
   * - S2
     - Head banks sample the reads.
   * - S3
     - Head read data registered. The chain-update loop runs in this cycle and
       gives the first candidate, the link write data and the link read
       address.
   * - S4
     - Head queue insertion and link writes (port A) sampled. Link read
       (port B) sampled.
   * - S5
     - Link data registered. Second-candidate validity, copy assignment,
       history addresses driven.
   * - S6
     - History banks sample the reads.
   * - S7
     - History read data registered with no logic before the register. The
       compare runs in this cycle.
   * - S8
     - Lengths registered. Greedy selection runs in this cycle.
   * - S9
     - Symbols registered at the packer input.

The input buffer and S0 are updated at the edge that accepts a beat, so a
group whose window is completed by a beat accepted at edge n can enter S1 at edge n + 1.

Three conditions stop a group. When the packer cannot take more symbols it
drops ``advance``, a register output. While ``advance`` is 0 all stages from
S1 to S9 hold, no SRAM read is issued, and head drains and scrub writes do
not run. When the head queues of some bank might not hold the writes of the
group in S1, ``s1_hold`` keeps that group in S1 for the cycle. S2 then receives
an empty token, no read is issued for the held group, and both ports of all four
head banks drain. When the history write buffers or the scrubber need a free
slot, ``kce_input`` withholds the S0 to S1 transfer for one cycle, which sends
an empty token (a bubble) down the pipeline. Each such cycle is counted in the
BUBBLES register. Output back-pressure is the only reason for an accepted
group to wait after S1.

Memories
========

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 18 30 14 38

   * - Instances
     - Macro
     - Size (um)
     - Organization and use
   * - 4 head banks, ``u_head.u_bank_0`` to ``u_bank_3``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 402.61 x 219.77
     - bank = hash[1:0], address = hash[10:2]. Both ports read or write as
       granted.
   * - 4 link tables, ``u_link.u_table_0`` to ``u_table_3``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 419.95 x 136.97
     - table = position mod 4, address = position[9:2]. Port A writes, port B
       reads.
   * - 8 history banks, ``u_history.u_bank_<lane>_even`` and ``_odd``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - one copy of the 1 KB history per lane. Word = position[9:3], bank =
       position[3], row = position[9:4].

The macro inside each wrapper is named ``u_sram``. Each macro registers its
read data internally, so the data are valid after the sampling edge. The slow
corner clock-to-output is 6.36 ns (head), 5.14 ns (link) and 5.22 ns
(history). Read data must therefore go straight into a flop placed at the
macro's pin edge, with no logic in front of it. In the wrappers the ``*_DLY``
pins are tied to 1, the BIST inputs to 0 and the bit masks to all ones, and
the memory enables are forced low while ``scan_en`` is high. The two-port
wrappers carry an assertion that fails when one port reads and the other
writes the same address at the same edge, because the macro gives no defined
result for that case. All pins of a macro lie on one long edge on Metal2, and
the macros block Metal1 to Metal4.

Output rules
============

The output stream is a function of the input bytes, the record ends, the
register settings, and the record boundaries at which register requests take
effect. It never depends on bubbles, holds, stalls, back-pressure or the
start contents of the SRAMs. The reference model, the RTL and the testbench
follow the rules R1 to R16 below exactly. All position arithmetic is modulo
65,536.

Positions and groups
--------------------

**R1 Positions.** Every kept input byte is given a 16-bit position. Positions
count from 0 after a core reset and wrap. The bytes of a beat are those whose
tkeep bit is set, taken in increasing byte-lane order, with byte i on
``s_axis_tdata[8i+7:8i]``. Any tkeep pattern is legal, including 4'b0000 (a
beat without bytes). A record ends with the beat that carries tlast, even if
that beat has no bytes.

**R2 Groups.** A record's bytes are cut into groups of four consecutive bytes,
starting at the record's first byte, so the last group of a record can hold one
to three bytes. Lane k handles byte k of its group. An empty record (tlast with
no byte since the previous record end) is a group of zero bytes that still ends
a record.

Hash and head table
-------------------

**R3 Hash.** A position p whose bytes b0 = b[p], b1 = b[p+1] and b2 = b[p+2] all
lie in its record has the hash
``h = ((b0 << 3) ^ (b1 << 1) ^ b2 ^ (b0 >> 5)) & 11'h7FF``,
in which ``b0 << 3`` occupies bits 10 to 3. The bank is h[1:0] and the index is
h[10:2]. A position whose three bytes are not all in its record has no hash. It
is neither looked up nor inserted and has no candidates.

**R4 Table.** T[h] is the newest inserted position with hash h over all earlier
groups since the core reset. All positions that have a hash are inserted. No
insertion is ever lost, so the head queues stall the pipeline instead of
dropping an entry. After a core reset the table is empty, because the clear
pass writes a stale marker into all entries. A history reset does not empty
the table. An entry never becomes valid again once its age passes 960,
because the scrubber turns it into a stale marker before its age wraps.

**R5 Grants.** For each group and bank, the distinct hashes of the group's lanes
that fall into that bank are ordered by the lowest lane that carries each. The
first two are granted. A lane whose hash is granted is granted, so lanes
with equal hashes share one read.

Candidates
----------

**R6 First candidate.** The first candidate c0 of lane k at position p is found
as follows:

a. If an earlier lane j < k of the same group has the same hash, c0 is the
   position of the highest such lane j (forwarded).
b. Otherwise, if lane k is granted and T[h] exists, c0 = T[h] (from the table).
   T[h] counts entries inserted before this group only.
c. Otherwise lane k has no c0.

**R7 Validity.** A candidate c of position p, whatever its source, is valid when
its age ``(p - c) mod 65536`` lies in 1 to 960 and, while the floor is active,
the age does not exceed ``(p - floor) mod 65536``. The floor is loaded with the
position of the first byte after each Reset 1 and becomes active. After a core
reset it is 0 and active. It stays active until ``(p - floor) mod 65536``
reaches 1024 and then stays inactive until the next Reset 1. A candidate that
fails is treated as absent.

**R8 Second candidate.** The second candidate c1 of lane k is found as follows:

a. If c0 of lane k was forwarded from lane j, c1 is lane j's c0 as found by R6,
   before any validity check, if lane j has one.
b. Otherwise, if c0 of lane k is valid and from the table, c1 = link[c0]. The
   link entry link[q] holds the c0 that position q had when q was inserted,
   before any validity check, or q itself if q had no c0. Each link table
   (table = c0 mod 4) serves one read per group. When two lanes need the same
   table, only the lower lane reads and the higher lane has no c1.
c. Otherwise lane k has no c1.

c1 is valid when it passes R7 and differs from c0.

Verification and parse
----------------------

**R9 Copy assignment.** There are four verification channels, one per lane, and
each verifies one candidate per group. Channel k verifies lane k's c0 when it
is valid. A channel whose lane has no valid c0 is free. The valid c1 requests,
in increasing lane order, are assigned to the free channels in increasing
channel order. A c1 left without a channel is not verified.

**R10 Length.** The verified length of candidate c for position p is the number
of leading i in 0 to W-1 with b[c+i] = b[p+i], stopping at the first mismatch.
An i for which p+i lies beyond the record's last byte is never counted. The
range is 0 to W. Bytes b[c+i] at or after p are input bytes like any other.

**R11 Choice per lane.** L0 is the length of c0, or 0 if c0 is not valid. L1 is
the length of c1, or 0 if c1 is not verified. If L1 > L0 the lane chooses
(L1, c1), otherwise (L0, c0). The distance is ``d = (p - c) mod 65536``.

**R12 Greedy parse.** Each record is parsed from its first byte. At a start s
with L(s) >= 2, a match begins with distance d = d(s) and end
e = s + L(s) - 1. The positions q with s < q <= e + 1 are visited in
increasing order while e grows, and each q whose chosen candidate has
d(q) = d and L(q) >= 1 sets e = max(e, q + L(q) - 1). The match is then cut to
e <= s + 270 (271 bytes) and to the record's last byte, and the next start is
e + 1. A start with L(s) < 2 is a literal, and the next start is s + 1.

Symbols and packets
-------------------

**R13 Symbols.** Literals, copy pointers and control symbols are coded as
given in the section SLDC encoding. The displacement of a match starting at s
with distance d is ``(s - d - floor) mod 1024``, taken from the floor's value
also after the floor has become inactive.

**R14 Packets.** Every Reset 1 puts the packer in Scheme 1 and is followed by a
Scheme 1 symbol. The first packet after a core reset, whether it carries a
record or a File Mark, starts with Reset 1 and Scheme 1. After a history reset
takes effect, the next packet that carries a record starts with Reset 1 and
Scheme 1. The symbols of a record are followed by End of Record and then by 0
bits up to the next byte boundary, and that byte ends the output packet
(``m_axis_tlast``). A File Mark is a packet of its own: File Mark, 0 pad bits,
tlast. Output beats carry 8 bytes, and only the last beat of a packet can carry
fewer (n bytes, ``tkeep = (1 << n) - 1``).

**R15 Scheme fallback.** The packer keeps three counters, win_bytes, cost1 and
cost2, which are cleared at each Reset 1 and at each window close. For each
data symbol of the parse, in order:

1. win_bytes grows by the symbol's byte count. cost1 grows by its Scheme 1
   size (9 bits for a literal, 1 + count field + 10 bits for a match). cost2
   grows by 8 bits per byte plus 1 bit per 0xFF byte.
2. The symbol is sent in the current scheme.
3. If WINDOW is not 0 and win_bytes >= WINDOW, the window closes. In Scheme 1,
   if SCHEME1_ONLY is 0 and cost1 > cost2 + MARGIN, a Scheme 2 symbol is sent
   at once and the packer is in Scheme 2. In Scheme 2, if SCHEME1_ONLY is 1 or
   cost2 > cost1 + MARGIN, a Scheme 1 symbol is sent at once and the packer is
   in Scheme 1. The counters are then cleared.

A window that closes on a record's last symbol sends its scheme symbol before
End of Record. Windows run across record ends and File Marks, and only Reset 1
restarts them. cost1 and cost2 are 20-bit saturating counters. WINDOW is
counted in bytes and MARGIN in bits, WINDOW = 0 disables the fallback, and
WINDOW values of 1 to 4 are not allowed. win_bytes does not wrap.

**R16 Register requests.** A HISTORY_RESET or FILE_MARK request takes effect at
the next record boundary that the group former reaches, or at once when the
group former is between records. When both take effect at one boundary, the
File Mark packet comes first and the history reset follows, so Reset 1 and
Scheme 1 open the next record's packet. A request made again while it is
pending is one request.

History reset without drain
---------------------------

A history reset does not stall the input or drain the pipeline. The group
former marks the first group of the next record (``s1_reset``), and the
records still in the pipeline finish with the floor they started with. For
this, each stage that uses the floor keeps a copy of it and loads it when a
marked group passes that stage: the validity check of c0 in S3, the validity
check of c1 in S5, and the displacement in the selector and packer. Head
entries, queue entries and link entries written before the reset stay where
they are, and R7 rejects those that precede the floor.

SLDC encoding
=============

The coding follows ECMA-321, clause 8. No copy of the standard was at hand when
this table was written, so each code value below is marked as not confirmed
against the standard's own tables. The testbench decoder and the reference
model use the values of this table.

Fields are sent most significant bit first. The bit stream fills each output
byte from bit 7 down to bit 0. Byte 0 of a beat is ``m_axis_tdata[7:0]`` and
byte 7 is ``m_axis_tdata[63:56]``.

.. list-table:: Symbol codes
   :header-rows: 1
   :widths: 26 50 24

   * - Symbol
     - Bits
     - Status
   * - Literal (Scheme 1)
     - 0, then the 8-bit byte
     - not confirmed
   * - Copy pointer (Scheme 1)
     - 1, the match count field, then the 10-bit displacement
     - not confirmed
   * - Match count 2
     - 00
     - not confirmed
   * - Match count 3
     - 01
     - not confirmed
   * - Match count 4 to 7
     - 10, then L-4 in 2 bits
     - not confirmed
   * - Match count 8 to 15
     - 110, then L-8 in 3 bits
     - not confirmed
   * - Match count 16 to 31
     - 1110, then L-16 in 4 bits
     - not confirmed
   * - Match count 32 to 271
     - 1111, then L-32 in 8 bits
     - not confirmed
   * - Literal (Scheme 2)
     - the 8-bit byte, and after a byte 0xFF one 0 bit
     - not confirmed
   * - Control symbol prefix
     - nine 1 bits, then a 4-bit code
     - not confirmed
   * - Flush
     - code 0000
     - not confirmed
   * - Scheme 1
     - code 0001
     - not confirmed
   * - Scheme 2
     - code 0010
     - not confirmed
   * - File Mark
     - code 0011
     - not confirmed
   * - End of Record
     - code 0100
     - not confirmed
   * - Reset 1
     - code 0101
     - not confirmed
   * - Reset 2
     - code 0110
     - not confirmed

In Scheme 2 each data symbol of the parse is sent as its bytes, raw, so a
match of L bytes becomes L Scheme 2 literals. The block never sends Flush or
Reset 2. The history and the tables are updated in both schemes.

Throughput
==========

Peak throughput is one group, four bytes, per cycle. Inside the block only
three things withhold a group, each for one cycle at the S0 to S1 transfer:
a history bubble, a scrub bubble and an ``s1_hold`` cycle. After S1 a group
waits only for output back-pressure.

Head banks do not stop the pipeline by themselves. A group reads at most two
entries per bank, one per port. Its writes (one per distinct hash, holding the
newest lane's position) enter a queue per bank, which merges entries of equal
hash and drains on ports that the reads leave free. A drain never writes an
entry that the other port reads at the same edge. A list of the writes
committed at the last two advancing edges stays visible to the chain-update
loop, so a granted lane always sees T[h] exactly. When a queue might not hold
the writes of the group in S1, ``s1_hold`` gives all banks a cycle of two
drains each.

History banks need write slots. Each lane copy takes one 8-byte word every two
groups, written into its even or odd bank. A verify reads both banks of a
copy, so a copy can write only in a cycle in which it does not verify. Words
wait in a write buffer per copy. A bubble reaches the history read six cycles
after it is requested and frees all four copies for one edge, in which each copy
writes up to two words, one per bank. If all copies verified in all groups,
four groups would bring two words and one bubble would write them, so the
lowest steady rate is 16 bytes in five cycles, 3.2 bytes per cycle.

The scrubber needs one read and one write slot per bank per 64 input
positions, and requests a bubble when it falls behind that rate.

On the drive's mixed record workload the block must sustain at least 3.0 bytes
per cycle, 345 MB/s at 115 MHz, against the host rate of 280 MB/s. The
testbench measures the figure on the RTL (run ``+test=workload``) and prints
it as ``FIGURE bytes_per_cycle``. The RTL reaches 3.203 bytes per cycle, 368
MB/s, which is 6.8% above the requirement and 31% above the host rate. The
reference model estimates the figure from the same bubble and hold rules at
3.170. The plan asked the model for 3.3 before the RTL was frozen, as a
margin for changes after the freeze. The estimate stayed below it, and the
margin that the frozen RTL holds is the 6.8% above the requirement.

The mixed workload is generated by the testbench from a fixed seed. By bytes
it contains 30% text-like records built from a small typed-in vocabulary, 25%
structured records with fixed fields and counters, 15% runs and zero fill,
and 30% incompressible bytes. Records are 64 bytes to 8 KB long, and the
workload is 48 KB in all. Throughput is the number of input bytes divided by
the number of core cycles from the first to the last accepted beat, with the
input always valid with full beats and the output always ready.

Latency
=======

The latency of a symbol is counted from the edge that accepts the beat
carrying the symbol's last byte to the edge that registers the symbol at the
packer input (S9). The requirement is 13 cycles, with no output back-pressure
and with the record's later beats offered without gaps. It is a performance
target, judged as a goal on the testbench's measured figure in the same way
as throughput. The block meets it on the mixed workload and in every directed
case except one, and the worst case that any input can reach is derived
below.

Nominal path
------------

The nominal path assumes full beats (four kept bytes), because sparse beats
delay the window by more beats.

.. list-table:: Nominal latency
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Cycles
     - Total
   * - The window of the symbol's group reaches two groups ahead (bytes up to
       g + W + 2, with W from 6 to 9), which arrive with the next two beats
     - 2
     - 2
   * - S0 to S1 at the edge after the window completes
     - 1
     - 3
   * - S1 to S9
     - 8
     - 11
   * - A match that ends on its group's last byte is closed with the next
       group's lengths, one group later
     - 1
     - 12
   * - One bubble withheld before the group, or the next group, enters S1
     - 1
     - 13

At a record end the last three groups become ready together and enter S1 on
three consecutive edges, so the record's last group also enters S1 at most
three edges after the tlast beat. A match that ends at the record end is not
held for a next group.

Worst case
----------

A group that enters S1 at edge L and is held for h cycles leaves at L + 1 + h
and reaches S9 at L + 8 + h. A symbol reaches the packer with its own group,
or with the next group when that group's lengths close it. Three rules bound
what can stand in front of it.

- The input buffer holds 16 bytes, and ``s_axis_tready`` is registered and
  set only when at most 12 bytes remain after the edge. At most 12 bytes
  therefore wait in front of an accepted beat, besides the group in S1. If a
  group left the buffer at the accepting edge itself, at most eight bytes
  wait in front.
- A group adds at most four new entries to one bank's queue. A hold cycle
  drains two entries of every bank, and a slot freed by a drain is taken no
  earlier than the next edge. With a full queue a group with three or four
  new entries in one bank is held two cycles, and one with one or two new
  entries one cycle. The last group of a record has at most two positions
  with a hash, so it is held at most once.
- Every cycle in which no group with new entries leaves S1 drains two
  entries of every bank. This holds for bubbles, File Mark tokens, empty
  records and groups without a hash. While a queue is full, such a cycle
  takes the place of one of the next group's hold cycles and adds no delay
  of its own. The exception is an urgent scrub visit, which takes port B of
  its bank for its read and its write. That costs two drains, at most one
  extra cycle, and a bank's urgent visits are at least 53 positions apart.

The worst case is the steady state of records whose groups all put four new
hashes into one bank. Every group then takes three cycles in S1, the input
buffer is full, and ``s_axis_tready`` rises once every three cycles, at the
edge after a group leaves the buffer.

.. list-table:: Worst case, four new hashes per group in one bank
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Edge, from the accepting edge a
   * - The group in S1 entered at a - 1 and is held twice
     - leaves at a + 2
   * - Three groups wait in the buffer, each held twice
     - the third leaves at a + 11
   * - The symbol's group enters S1 and is held twice
     - leaves at a + 14
   * - The next group, which closes a match on the symbol's group's last
       byte, is held twice
     - leaves at a + 17
   * - S2 to S9
     - a + 24
   * - One urgent scrub visit in the interval
     - a + 25

A record's last group enters S1 at a + 11 in the same state, is held once and
reaches S9 at a + 20, or a + 21 with a scrub visit.

The other kinds of traffic stay below these figures.

- Without holds the latency is the nominal 12 plus the transfers withheld in
  the interval. A history bubble is not requested while a free slot is on
  its way to the reads, which takes six cycles, so at most two fall in the
  interval. An urgent scrub visit withholds up to five transfers, because
  the request stays up from the cycle that finds the bank urgent through
  the read, the wait, the check and the write (Kerry-CE Design Review,
  DR-30). A bank's urgent visits are at least 53 positions apart, so each
  bank has at most one in the interval. The bound takes at most two of them,
  because the bubbles of one visit give port B to every other bank that has
  fewer than two entries waiting, so the visits of banks that starve
  together end together. This step is argued and not proved, and the probe
  below saw at most eight scrub bubbles in one interval. With a File Mark
  token the sum is at most 25.
- Short records in front (a one-byte or empty record is a token that takes
  one cycle and adds no entry) delay the group by at most one cycle a byte,
  12 in all, but drain the queues, so the group and the next are not held.
  With the group in S1 held twice the symbol reaches S9 at a + 23.
- With fewer kept bytes per beat the window takes more beats, up to nine
  single-byte beats for the next group, which then enters S1 at a + 10 and
  reaches S9 by a + 20 with two holds. Single bytes arrive more slowly than
  S1 serves them, so the cycles without a group serve the history writes and
  the scrubber, and no group waits in front. Beats of two or three bytes
  fill the buffer only while they outrun S1, and the buffer rule then bounds
  what waits in front as above.

So no symbol reaches the packer later than 25 cycles after its beat, and no
record end later than 21 cycles. The figures are upper bounds built from the
worst case of each rule and are not all shown to be reachable. A probe bound
into the RTL under the testbench (``tests/latency_probe.sv``) measures every
symbol. On the testbench of the release (run R15 in runs/) it found at most
23 cycles to S9 for a symbol and 21 for a record end, both in
``+test=latency``, whose one-bank records of 40 to
76 bytes move the held bank's urgent scrub visits across the record ends. The
record-end bound is reached there. The worst symbol of the mixed workload took
20 cycles, behind three holds and five bubbles of one urgent scrub visit.

The testbench can observe only the symbols at a record end. Other symbols
leave the packer inside 64-bit output beats that wait for more bits, so
their time at the port does not show their time at the packer input. A
record's last symbols leave in the tlast beat. The packer registers a group's
fields one edge after S9, its bit vector at the next edge and its first
output beat at the third, and a record's tail fills at most the three beats
of the packer's 192-bit buffer, so the tlast beat leaves three to five cycles
after S9, nominally four (Kerry-CE Interface, Latency at the ports). The
testbench measures every record sent in full beats without input gaps and
without output back-pressure since its first beat. It fails a run in which a
record end exceeds the derived 21 cycles plus five, 26 cycles at the ports.
It also takes the packer's cycles that the output beats allow: three when no
beat left in the cycle before the tlast beat, at most four when none left two
cycles before, else five. A record end whose port figure less that count
exceeds 21 fails the run. The testbench prints the worst port figure less the
nominal four cycles of each run without output back-pressure as ``FIGURE
packer_latency_cycles``. That figure
reads one cycle below the time to S9 when the tail fits one beat, and one
above when it needs three. The 13-cycle target is judged on that figure by
the sign-off goal. It is missed by records whose
groups put four distinct hashes into one head bank, at 21 cycles (Kerry-CE
Design Review, DR-24). With two ports per head bank and a write from every
lane, which the requirements fix, such a group needs two drain cycles once
the bank's queue is full, and no bounded queue absorbs a long enough record.
The 13-cycle bound holds only for inputs that put no more than two new
entries per group into a bank on average over the queue's depth.

Beats in flight
---------------

A beat is in flight from the edge that accepts it until every symbol that
carries one of its bytes is registered at the packer input (S9). A beat
without bytes that carries tlast is in flight until its record end is at S9,
and a beat with neither bytes nor tlast carries nothing and is not counted.
This is what a skid in front of the input port has to hold (Kerry-CE
Integration Notes, Streams). Symbols reach S9 in position order, so the beats
in flight at an edge are the newest accepted ones, back to the oldest beat
that holds a byte of a symbol not yet at S9.

While the block holds its input it accepts beats more slowly than one a
cycle, so the count does not follow the cycle figures above. It is bounded by
what the block can keep, whatever the holds, bubbles, back-pressure or ENABLE
do.

- Past S9, only the open match keeps bytes in flight. Literals and closed
  matches are registered with their group. The selector cuts a match at 271
  bytes, and one that has reached 271 bytes on its group's last byte is closed
  with the next group, so at most 271 bytes of it have passed S9. An open
  match runs to the last byte of the group at S9, so if it started in lane j
  of its first group it has 4 - j + 4k bytes past S9 in k + 1 groups, and 271
  bytes or fewer lie in at most 68 groups.
- S1 to S8 hold at most eight groups of at most four bytes, 32 bytes. Each
  group belongs to one record and ends at most one record.
- The input buffer holds at most 16 bytes (``s_axis_tready`` is set only
  when at most 12 remain after the edge), S0 included. An empty record takes
  one slot, and a beat without bytes that ends a record whose bytes are in
  the buffer takes none.

So at most 271 + 32 + 16 = 319 bytes of symbols are in flight. The oldest
beat in flight can also carry up to three bytes ahead of the open match, so
the beats in flight carry at most 322 bytes. In beats:

.. list-table:: Beats in flight, upper bounds
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Input
     - Past S9
     - S1 to S8
     - Buffer
     - Beats
   * - one record in full beats
     - 68
     - 8
     - 4
     - 80
   * - records in full beats but the last, tlast on the beat with the last
       byte
     - 68
     - 8
     - 16
     - 92
   * - any beats
     - 271
     - 40
     - 32
     - 343

A record sent in full beats, with tlast on the beat that carries its last
byte, has its groups and beats on the same four-byte boundaries, both counted
from the record's first byte, so each group is one beat. The buffer then holds
four full beats of one record, or up to 16 beats of records of one to three
bytes. With beats of any size a byte of the open match can be a beat of its
own, a group of S1 to S8 can carry four one-byte beats and a beat without
bytes that ends its record, and the buffer can hold 16 one-byte beats and 16
beats without bytes that end their records. Holds, bubbles and the latency
goal's miss do not raise these counts: a held stage 1 keeps the buffer full,
and the input waits.

The figures are upper bounds built from the block's capacity. The probe
counts the beats in flight at every edge of every testbench run. Its worst
count is 79 full beats (316 bytes, so at least 265 of them in an open match
past S9), against 80 for one record in full beats, and 145 beats (294 bytes) in runs that send
beats of one to three bytes (run R15 in runs/). The longest match, not the
latency, sets the skid.

Sizes and margins
=================

Macro area
----------

.. list-table:: Macro area
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Count
     - Area each (um2)
     - Total (um2)
   * - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 4
     - 88,482
     - 353,926
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 4
     - 57,521
     - 230,082
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 8
     - 50,489
     - 403,913
   * - All macros
     - 16
     -
     - 987,922

Utilization and core size
-------------------------

Utilization is the standard-cell area plus the macro area, divided by the core
area, and is set to 52% on the synthesized netlist. The plan estimated about
30,000 cells, 0.54 mm2 with about 4,500 flops as scan flops, and a core of
about 2,100 x 1,400 um. That estimate is corrected here. The first synthesis
gave about 64,000 cells at W = 8 with four-entry head queues, so 30,000 is
exceeded at every legal width. With the final twelve-entry queues, synthesis
gives 75,000 cells at W = 8 and 72,760 at W = 6 (68,693 logic cells without
buffers and ties, 8,075 flops), and W = 6 is the width nearest the plan. The
corrected estimate is about 73,000 cells. The table below shows where they
sit: the head unit's write queues with their look-ups, the history unit's
write rings and window line, and the packer hold 79% of them. The
throughput rules above do not depend on the width. The core is sized from the
synthesized area by the 52% rule at 1.5:1, 2469.12 x 1644.30 um.

Cells per unit
--------------

At W = 6, synthesis of the flat block gives 72,760 cells with buffers and
ties, 68,693 of them logic cells. The flat netlist names only its registers by
unit, so the counts below come from a second synthesis run that keeps every
module and builds it within its own borders (``make unit_cells``). That run
gives 74,154 cells, which is 1,394 (1.9%) more than the flat run because no
logic is merged across module borders. Both runs have the same 8,075 flops.
Shares are of the 74,154 cells, and SRAM macros are not counted.

.. list-table:: Cells per unit at W = 6, modules kept
   :header-rows: 1
   :widths: 12 24 9 7 7 41

   * - Unit
     - Module (instance)
     - Cells
     - Share
     - Flops
     - Main structures
   * - head
     - ``kce_head`` (``u_head``)
     - 23,984
     - 32.3%
     - 1,739
     - four 12-entry write queues (432 index, 768 value and 48 valid flops)
       and their look-ups, in which every lane of the S1 group compares its
       9-bit index against all 48 entries and ORs out the value of a hit,
       the scrubber's compare against each entry, free-entry and drain
       selection, read grants, scrubber and clear pass
   * - history
     - ``kce_history`` (``u_history``), without the compares
     - 19,570
     - 26.4%
     - 3,539
     - four 8-word write rings (2,048 flops), the selection of each compare's
       two words from its ring or its read registers (512 flops), the
       lookahead line that carries the WIN-byte window from S2 to S7 (432
       flops), word ages and copy assignment, 261 clock gates, the eight SRAM
       wrappers (1,212 cells)
   * - compare
     - ``kce_compare`` (``u_history.u_compare_0`` to ``u_compare_3``)
     - 2,329
     - 3.1%
     - 0
     - four W-byte compares, each with the choice of source bytes for
       distances below W and the cut at the record end
   * - pack
     - ``kce_pack`` (``u_pack``)
     - 14,779
     - 19.9%
     - 1,092
     - two-entry input queue (286 flops), cost counters with a scheme
       decision per symbol slot, the symbol fields and their merge into one
       bit vector, the 192-bit output buffer and the output beat
   * - chain
     - ``kce_chain`` (``u_chain``)
     - 3,762
     - 5.1%
     - 432
     - chain-update loop, validity windows of c0, link write data and read
       address
   * - link
     - ``kce_link`` (``u_link``)
     - 3,388
     - 4.6%
     - 400
     - link read arbitration, c1 and its validity, four SRAM wrappers
   * - input
     - ``kce_input`` (``u_input``)
     - 2,718
     - 3.7%
     - 323
     - tkeep packing into a 16-byte slot buffer, group former, S1 window,
       bubbles
   * - select
     - ``kce_select`` (``u_select``)
     - 1,525
     - 2.1%
     - 188
     - greedy parse, match state across groups
   * - registers
     - ``kce_regs`` (``u_regs``), ``kce_reg_port`` (``u_reg_port``)
     - 1,447
     - 2.0%
     - 310
     - four 32-bit counters, WINDOW and MARGIN, the register port's held
       request and read data with their synchronizers
   * - hash
     - ``kce_hash`` (``u_hash``)
     - 232
     - 0.3%
     - 48
     - four 11-bit hashes and their S1 registers
   * - top level
     - ``kerry_ce`` and both ``kce_reset_sync``
     - 420
     - 0.6%
     - 4
     - bubble and hold signals between units, the reset synchronizers
   * - total
     -
     - 74,154
     - 100%
     - 8,075
     -

The head and history units hold 62% of the cells. The four compares are
2,329 cells, about a tenth of the history unit.

Age limit
---------

A verify for a group whose lane 0 is at position g is sampled at edge 6 of the
group. The copy that reads at that edge does not write at it, so its newest
word was written at edge 5 at the latest, from bytes present before edge 5.
The newest such byte is the last byte of the window of the group three groups
ahead, then in S1, at g + 12 + WIN - 1 = g + W + 14. This is the largest
distance by which the writes run ahead of a verify, 23 bytes at W = 9.
Bubbles, holds and stalls only reduce it.

Writing the word that holds position c + 1024 destroys position c. That word
starts at most 7 positions before c + 1024 and cannot be written before its
first byte is present, so c is intact when c + 1024 - 7 > g + W + 14. For
lane 0 (the worst lane) this means an age of at most 1002 - W, or 993 at
W = 9. The limit is set to 960, the next lower multiple of 64, which keeps the
oldest 64 bytes of the history out of reach and leaves 33 bytes of margin at
W = 9.

History write buffer
--------------------

Each copy keeps a ring of 8 words, fed from the group stream as groups leave
S1. The ring is both the write buffer and the bypass for words that its banks
do not hold yet. Words arrive at most one per two groups, because word ends
are 8 positions apart, and a word is written into its bank in any cycle in
which that bank does not read. A copy asks for one bubble when 3 words wait
and no free slot is already on its way to the reads, and withholds the input
outright at 5. The input may hold the first request back while a record's
last group waits to enter S1, but never the second. A bubble requested at the arrival of a word lands six cycles
later, so at most three more words arrive before it frees the copy: 5 + 3 = 8.
A word is released at the edge that writes it, and a compare that read its
slot before that edge takes the word's bytes from the ring, the source being
decided at the read edge. An assertion in the history unit fails on an
overflow.

Head write queue
----------------

Each bank's queue holds 12 entries. A group enters the queues at the edge at
which it leaves S1, merging with a queued entry of the same hash, and its
queue look-ups are captured at that edge for the chain-update loop. One group
adds at most four entries to one bank, so the minimum for correctness is 4.
The group in S1 is held when its new entries would not fit in the free
entries of a bank, and both ports of every bank then drain. With four entries
the holds cost 0.3 bytes per cycle on the mixed workload and delayed record
ends beyond the latency bound (Kerry-CE Design Review, DR-26). With 8 entries
two testbench runs still missed the bound by one cycle, and 12 entries meet it
in every run.

Each bank drains its queue in round-robin order. An entry is drainable when it
is valid and no lane of the group in S1 holds its hash in its bank. An edge
that drains n entries of a bank (one or two) takes the first n drainable
entries met going up from the bank's pointer, wrapping from entry 11 to entry
0, and moves the pointer to the entry after the last one taken. An entry that
stays drainable therefore waits through at most 11 drains of other entries of
its bank. The order changes no symbol of a record that the block finishes,
since every look-up sees T[h] exactly whichever entries have drained, but it
decides which entries stay in the queue to take merges, and so the holds and
the cycles in which ``s_axis_tready`` is high, and with them how much of a
record has left when a core reset cuts it. A check bound into the head unit under the
testbench (``tests/head_queue_check.sv``, ``make head-queue-check``) keeps a
pointer of its own and judges every drain of every testbench run against this
order; on the release testbench it found every one of 165,531 drains in order
and a longest wait of 11 drains (run R41).

Scrubber and stale entries
--------------------------

The clear pass writes 16'hF800 (0 - 2048) into all 2,048 head entries, using
both ports of all banks for 256 cycles. The scrubber then rewrites each entry
whose value is older than 1024 positions with p - 2048, and visits all entries
within 32,768 positions. That is one entry per bank every 64 positions, with
one read and one write slot each. A scrub write is cancelled if a newer write
to the same entry was queued or committed after the scrub read. An entry is
therefore at most 1024 + 32,768 = 33,792 positions old if real, or
2,048 + 32,768 = 34,816 if a marker. Both stay below 65,536 - 960 = 64,576, so
no stale entry can wrap into the valid age range, with a margin of 29,760
positions.

Floor release
-------------

Once p - floor reaches 1024, any candidate with an age of at most 960 lies at
least 64 positions after the floor, so the floor check has no effect and is
dropped. Releasing it also keeps the check within 16-bit arithmetic.

Cost counters
-------------

A byte costs at most 9 bits in either scheme. With WINDOW not 0, a window
holds at most 65,534 + 271 = 65,805 bytes before it closes, or 592,245 bits,
which is below 2^20. The 20-bit cost counters can therefore saturate only when
WINDOW is 0, where their values are not used.

Clocks, resets, scan and clock gating
=====================================

``core_clk`` (8.695 ns, or 8.0 ns in the 125 MHz grade, whose constraints take
the period from the level) clocks everything except the reg_clk side of the
register port, which runs on ``reg_clk`` (20 ns). The two clocks are
asynchronous. Both run at 40 ns in scan shift, and the modes are functional
(``func``) and scan shift (``shift``). The only crossings are the request,
acknowledge and data of the register port, which use two-flop synchronizers
(``kce_sync``), and the held address, write flag and data that the core
captures once the synchronized request has risen. The held fields load only
at the start of a new request, never while the port's reset is low. Crossing paths are
constrained to at most one core period, without clock latency, and their hold
checks are cut.

Each clock domain has a reset synchronizer (``kce_reset_sync``) that asserts
asynchronously and releases after two flops in that domain. With
``scan_mode`` high the reset pins pass straight through, so the tester controls
the resets. What each reset does, and how long it must be held, is given in
the Kerry-CE Interface, section Resets.

The core clock tree is driven from the ``core_clk`` pin on the south edge and
reaches about 8,000 registers and 24 macro clock pins. Insertion delay must
stay within 3.0 ns and skew within 0.6 ns, measured over registers and macro
pins together. Macro clock pins can be placed up to 0.4 ns ahead of the
registers, inside the skew limit, because the SRAM inputs need 0.3 to 0.9 ns of
hold at the slow corner. The early arrival is taken from the write side of the
chain-update loop, so the timing reports set it. Leaf clusters hold at most
six sinks, so each leaf can take two more flops within the fanout limit of 8.
The ``reg_clk`` tree is small and stays near the south edge.

Register groups of eight bits or more with an enable are clock gated
through ``kce_clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``).
This covers the pipeline registers on ``advance``, the head queues, the write
buffers, the register file and the counters.

The stage-1 token registers of ``kce_input`` and ``kce_hash`` (147 bits in the
RTL, 146 flops in the layout, loaded on ``s1_load``) are kept as enable flops,
as an exception to this rule. On the mixed workload ``s1_load`` is high in
77.7% of core_clk cycles, so a gate could stop their clock in about one cycle
in five. In the layout of run R11 these flops drew 0.91 mW and the logic in
front of their data inputs 0.26 mW, of 106.1 mW. Two trial layouts with the
registers gated saved 0.26 to 0.37 mW in the flops and their input logic,
the two gates and their subtrees cost about what the ungated tree no longer
drew, and the layouts needed 0.9 to 1.0 mW more buffer and logic power
elsewhere, so the total rose by 0.43 to 0.56 mW. The gate also delays the
launch of ``s1_hash`` into the head banks by 0.14 ns (record "Stage-1 clock
gating trial" in runs/).

Scan is full. Each flop is replaced by its scan twin after the floorplan,
and eight chains are stitched by location after global placement. Chains 0 to
6 are on ``core_clk`` and chain 7 on ``reg_clk``, so no chain crosses a clock,
and no chain ends on the first stage of a synchronizer. ``scan_en`` has a
buffer tree of its own. In the RTL the scan ports exist with ``scan_out`` tied low.

Floorplan
=========

The core is a rectangle at 1.5:1, about 2,100 x 1,400 um, sized by the
utilization rule. The input stream pins are on the west edge and the output
stream pins on the east edge. The register port, the clocks, the resets and
the scan ports are on the south edge. Signals use Metal1 to Metal5, the power
grid uses TopMetal1, and TopMetal2 is left to the chip.

The macros lie in horizontal rows. Each lane's two history banks face each
other across that lane's compare channel, and the head and link banks face a
horizontal chain street at the middle of the core. Lanes 0 and 1 are in the
north half and lanes 2 and 3 in the south half, with even-numbered lanes on
the west. Head banks sit next to the centre corridor and link tables at the
ends of the street, so the one-cycle chain-update loop spans up to about
1.4 mm, and the select and validity logic of the loop sits at the street's
centre. R0 macros have their pins on the lower edge and MX macros on the upper
edge.

.. list-table:: Macro rows, north to south
   :header-rows: 1
   :widths: 8 40 40 12

   * - Row
     - West half
     - East half
     - Orientation
   * - 1
     - history lane 0 even
     - history lane 1 even
     - R0
   * -
     - lane 0 compare channel
     - lane 1 compare channel
     -
   * - 2
     - history lane 0 odd
     - history lane 1 odd
     - MX
   * - 3
     - link 0, head 0
     - head 1, link 1
     - R0
   * -
     - chain street
     - chain street
     -
   * - 4
     - link 2, head 2
     - head 3, link 3
     - MX
   * - 5
     - history lane 2 even
     - history lane 3 even
     - R0
   * -
     - lane 2 compare channel
     - lane 3 compare channel
     -
   * - 6
     - history lane 2 odd
     - history lane 3 odd
     - MX

Below the last row a south band holds the register port, the reset
synchronizers, the clock entry and the scan ports.

No layer crosses a macro north to south. Metal5 is horizontal and runs along
the rows, and Metal1 to Metal4 are blocked over the macros. All north-south
signals therefore run on Metal2 and Metal4 in three corridors (west, centre
and east) that cut through every macro row, and the channels and the street
are entered from their ends. The west corridor carries the group stream to the
four channels, the centre corridor the candidates from the street, and the
east corridor the lengths to the selector. Each channel keeps a write
buffer and lookahead bytes, fed by the group stream, so that no 64-bit word
bus leaves the input column.

The widths follow from the track counts. The vertical layers have a pitch of
0.48 um, and half of the tracks are left for cell pins and grid vias, so a
corridor needs at least 0.48 um per signal. The horizontal layers (Metal3 and
Metal5) have a pitch of 0.42 um, which gives 0.42 um per signal for the
channels and the street. Counts are taken at the busiest cut.

.. list-table:: Corridor and channel widths
   :header-rows: 1
   :widths: 14 56 12 18

   * - Passage
     - Signals at the busiest cut
     - Count
     - Minimum (um)
   * - west corridor
     - group stream 61, scan and reset spines 10
     - 71
     - 34.1
   * - centre corridor
     - candidates and valid bits of two lanes 68, S5 token 29, bubble
       returns 3
     - 100
     - 48.0
   * - east corridor
     - lengths and distances of two lanes 50, select token 10
     - 60
     - 28.8
   * - compare channel
     - group stream, one lane's candidates and token, the other lane's
       lengths
     - 150
     - 63.0
   * - chain street
     - hashes, grants and queue data of four banks
     - 180
     - 75.6

The two macro rows of head and link banks are 2 x (402.61 + 419.95) =
1,645.1 um wide, which leaves about 455 um of the core width for the three
corridors, well above the 111 um that their tracks need. The rest holds the
input unit (west), the copy assignment (centre), and the selector and packer
(east). The placer is kept out of the narrow gaps between macros by hard
blockages and out of the channel mouths by soft ones. The chain street is kept
at most 60% dense after placement, so that the cells of the ECO revision fit
beside the loop. Scripts find the macros by master name and lane index, not by fixed
coordinates.

Compact outline
---------------

The compact outline (levels ``kerry_ce_compact`` and ``kerry_ce_compact_eco``)
places the same macros, rows, corridors, pins and grid on a smaller core at
115 MHz. Its core is sized by the same rule from the synthesized netlist, with
1,125,367 um2 of cells (flops at their scan twin's area) and 987,922 um2 of
macros, and is kept as numbers in the flow's settings.

.. list-table:: Compact outline
   :header-rows: 1
   :widths: 30 35 35

   * - Quantity
     - Planned (65%)
     - Built (63%)
   * - core
     - 2208.48 x 1474.20 um
     - 2243.04 x 1496.88 um
   * - die
     - 3,336,065 um2
     - 3,439,068 um2
   * - street
     - 416.6 um
     - 410.2 um
   * - each compare channel
     - 152.3 um
     - 166.9 um
   * - west, centre, east corridor
     - 127.4, 228.6, 187.3 um
     - 132.8, 242.5, 202.7 um

The heights of the south band (40 um), the four history rows (64.36 um each),
the two head rows (219.77 um each) and the two back gaps (8 um each) take
752.98 um, so that 721.2 um (65%) or 743.9 um (63%) remain for the street and
the two channels. With release 1.0's weights the 65% street would be 306 um
high, 0.675 mm2, where release 1.0's street held 0.506 mm2 of cells after
placement (53.8% of 381.25 x 2469.12 um, run R16), about 75% dense (design
review DR-31). The compact street is therefore sized to hold 0.506 mm2 at 55%
density, 0.506 mm2 / (0.55 x 2243.04 um) = 410.2 um, and the channels share the
rest equally.

The three corridors have 577.9 um between the two macro halves, of which
110.9 um is the track minimum. The spare width is split by the cell area that
each corridor must hold after placement rather than by track counts. The east
corridor holds the packer and selector, 0.216 mm2 synthesized and 0.236 mm2
after placement repair. The west and centre corridors hold what they held in
release 1.0 outside the street (0.069 and 0.199 mm2) and, split evenly, the
compare logic that the shorter channels no longer hold. Release 1.0's channels
held 0.351 mm2 at 253.16 um, and channels of 159.6 um hold 0.221 mm2 at that
density, which leaves 0.130 mm2. The weights are 0.134, 0.264 and 0.236 mm2.

The floorplan check holds the street to at most 60% density after placement.
The placer fills the street, where the chain loop and the head write queues
sit, up to its target density of 0.60, and the repair after placement adds a
few points. At 65% the street ended 60.3% dense at 416.6 um and also at 458 um,
and capping its density pushed the head write queues out of it, which cost
1.2 to 3.5 ns at global route (runs R22 to R24). At 64% it ended 58.9% dense,
but the head bank write data missed setup by 0.68 ns after routing (run R25).
The 60% rule stands, so the outline gives way to 63%, where the street ends
58.2% dense (run R26). The die is then 3.0% over the die area goal of
3,340,000 um2, which stays open.

Spare cells
-----------

The spare revision (levels ``kerry_ce_spare`` and ``kerry_ce_spare_eco``) is
the 115 MHz grade on release 1.0's outline, core 2469.12 x 1644.30 um, with the
same RTL, macros, pins, layers and grid, and clusters of spare cells in the base
layout. Its ECO revision is the record reset change made from those spares and
new wiring alone, so that a chip whose base-layer masks have gone to the fab can
still take it on its metal and via masks. The flow creates the clusters after
global placement, before scan stitching and the clock tree, and the detailed
placement of the next stage legalizes them with every other cell.

Each cluster holds the types that a patch is mapped onto, one scan flop, the
tie cells for every input at the Liberty fanout limit of 8, and two antenna
diodes with their pins open (design review DR-32). Gate inputs are tied low and
outputs left open; gates, ties and tie nets are kept from repair. The flop is
left free, so that the tree builder takes it as a sink and scan stitching puts
it in a chain of its clock, and its reset pin is on the reset net that most
flops of its clock carry in the register block (core_clk) or the register port
(reg_clk).

.. list-table:: Content of one cluster
   :header-rows: 1
   :widths: 30 10 15 45

   * - Cell
     - Count
     - Area (um2)
     - Use
   * - ``sg13g2_nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``
     - 1 each
     - 47.17
     - two-input logic
   * - ``sg13g2_inv_1``
     - 2
     - 10.89
     - inversion, or an inverter pair as a repeater
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - select and enable logic, such as a register's hold path
   * - ``sg13g2_a21oi_1``, ``o21ai_1``
     - 1 each
     - 18.14
     - and-or and or-and terms in one stage
   * - ``sg13g2_buf_4``
     - 1
     - 14.52
     - repeater on a long new net
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.50
     - a new register, already on a clock leaf and a scan chain
   * - ``sg13g2_tielo``
     - 3
     - 21.77
     - ties for the 23 inputs of the gates and the flop's data input
   * - ``sg13g2_antennanp``
     - 2
     - 10.89
     - diodes that a new net can take against the antenna rule
   * - cluster
     - 17
     - 205.03
     -

The content follows from the two changes that the clusters serve. The
Kerry-CE requirements estimate a change on the chain loop of about 60 to 120
gates and two or three flops, beside the head and link banks, that is in the
chain street. The street holds 60 lattice clusters and 6 more from the units'
lattice, so 66 spares of each gate type, 132 inverters and 66 flops along its
length: a 120-gate change whose logic falls on one type for up to half of its
gates, as the and-or terms of a select can, still finds enough spares of that
type, one within 100 um of every street cell, and takes the rest from the
neighbouring clusters 123.5 um apart. The record reset change lands in the register block, the
register port and the input unit; mapped onto the spare types by synthesis it
takes 11 gates and one flop (run R29), within the clusters around those units.

Pitch and count follow from the reach, 100 um from every cell of the chain
street and of the register block, register port and input unit to the centre of
a full cluster. The lattices are laid for 90 um, so that legalization can move
a cluster by 10 um. Over the street, 381.25 um high, three rows of points at
127.1 um leave a half-pitch of 63.6 um across, so that the points along it may
stand 2 x (90^2 - 63.6^2)^0.5 = 127.5 um apart: 20 columns at 123.5 um, 60
points. Each cell of the three units that no point reaches within 90 um adds
the centre of its square on a lattice of 126.0 um (90 um x 2^0.5, less 1%), 20
points. A grid of 250 um adds a point wherever no cluster lies within 125 um and
a row lies within 125 um, 42 points over the rows, channels, corridors and the
south band. Two more clusters stand among the register port's reg_clk flops,
one at the centre of each half, and carry a reg_clk flop on the register reset,
for a change to that logic (design review DR-33); every other cluster carries a
core_clk flop on the core reset.

.. list-table:: Spare clusters of the base revision (run R29, floorplan check and flow log)
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Planned (architecture)
     - Built
   * - clusters
     - about 150
     - 124: street 66, compare channels 26, corridors 24, south band 6, other rows 2
   * - cells
     - about 2,400
     - 2,108
   * - area
     - about 0.026 mm2
     - 0.0254 mm2
   * - starting utilization on the floorplan's cells, with the spares
     - about 52.7%
     - 52.68% (52.05% without)
   * - chain street density after placement
     - at most 60%
     - 55.0% (53.8% in release 1.0, run R16)
   * - farthest cell of the street and the three units from a cluster
     - about 100 um
     - 99.4 um, 0 of 41,160 cells beyond 100 um

Counted as the flow counts after global placement, which also holds the
buffers of the timing-driven placement, utilization rises from 53.82% to
54.45%. The plan's about 150 clusters came from a street of about 50 and a
coarse grid of about 100. The macros and their halos take half the core, so a
250 um grid finds rows for only 42 points outside what the dense lattices
already reach.

The metal-only ECO maps the patch's new logic onto the spare types by
synthesis, then gives each new gate a free spare of its type. The choice weighs
the distance to each kept cell that the gate connects to by that cell's pin
slack before the change (weight 1 at 2 ns or more, up to 10 at none), so that
new gates on a path that is already short of time sit beside its kept cells;
a second pass takes each choice again with all neighbours placed. A new
register takes a free spare flop only of its clock root and reset net, behind
buffers alone, and the stage checks both again before routing. Antenna
violations are met by the router's metal bridges, or by wiring the nearest free
spare diode; the router's own diode repair is not used.

Power grid
==========

Metal1 follow-pin rails feed the standard cells. TopMetal1 straps run north to
south across the whole core and are the block's supply pins (VDD and VSS). Via
stacks join the rails to the straps. Over each macro, Metal5 straps at the
coarsest pitch that meets the drop limit join the macro's Metal4 supply pins
(``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS) to TopMetal1, leaving most
Metal5 tracks to signals. Nothing of the block is drawn on TopMetal2. The
planned straps are 4.0 um wide at a pitch of 50.4 um on TopMetal1, and 1.6 um
wide at a pitch of 19 um on Metal5 over the macros.

Static IR drop must stay within 3% per rail (VDD drop and VSS rise
separately), which is 32.4 mV at the slow corner supply of 1.08 V. This limit
is the block's share of the chip's budget, because the drops of the levels
add. It is judged with the supply applied only where the chip's TopMetal2
straps cross the block's TopMetal1 straps, not along whole straps. The chip's
straps are taken as horizontal at a pitch of 100 um, with the first 50 um above
the core's south edge, so every TopMetal1 strap has one feed point each 100 um
along its length. The currents come
from the activity of the mixed-workload run.

Low-power revision
==================

The low-power revision is built from a copy of the RTL with
``lp/low_power.patch`` applied (``GRADE=lp``), and gives the same values in
the same cycles at every port as the RTL above. The patch changes what loads
and what the macros see, never a scheduler:

- The head write queues' index and value registers load on one gate a bank,
  enabled by the stage 1 lanes that map to the bank; an entry changes only by a
  placement or a merge, which both need such a lane. The valid bits and
  pointers stay on the advance clock.
- A granted lane that hits its bank's write queue takes its value from the
  queue, so its head read is not issued: that port's enables stay low, and the
  drain, scrub and hold budgets still count the port as taken.
- A verify of ``COMPARE_BYTES`` = 6 bytes that starts at byte 0, 1 or 2 of its
  word does not enable the bank of the next word; the write scheduling, the
  held read data and the bubble requests still count the read.
- The history read-data registers load on one gate a channel and bank, enabled
  by the registered read issue, and hold their value otherwise; a compare takes
  them only after such a read.

The record reset patch applies on top of the low-power copy for its ECO
revision. The Kerry-CE Integration Notes, section Low-power revision, give
the power by group and what the revision costs.

RTL freeze
==========

The RTL was frozen at commit aa66b51, whose layout (run R7) was signed off.
A later testbench case found the write-ring overflow of design review DR-28,
so the RTL changed once more, at commit 8fe3e4c, which is the frozen RTL now.
``COMPARE_BYTES`` is 6. A later
functional change comes as a patch to a copy, and the frozen design is rebuilt
from these files.
