======================
Kerry-CE Design Review
======================

Each finding below was shown with a concrete case worked through the
architecture plan or through a later change to it. DR-1 to DR-12 come from the
review of the plan and DR-13 to DR-17 from the review of the changes that
followed. DR-18 to DR-23 record where the Kerry-CE Specification departs from
the plan, each with the case that made the plan's rule fail, and DR-24 comes
from the latency derivation in the specification. DR-31 comes from the review
of the compact outline plan, DR-32 to DR-34 from the review of the
metal-only ECO plan, DR-35 to DR-39 from the review of the power recovery
plan, and DR-40 from the low-power ECO level's mutant check in release 1.4.
A finding stays open until
its covering test or run passes. Testbench runs are named by their plusarg.
Every run named below passes on the RTL of the release that the README
names; flow items name the run record in runs/.

.. list-table:: Findings
   :header-rows: 1
   :widths: 7 31 9 33 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A candidate at age 1019 is compared after the word two groups ahead
       has overwritten its history slot, so the match is longer than the data
       and the record decodes wrongly.
     - high
     - Valid ages are 1 to 960. The margin is derived from how far the writes
       run ahead of a verify (Kerry-CE Specification, Age limit).
     - ``+test=limits``, ages 940 to 1024 with idle copies
   * - DR-2
     - After a history reset and an idle gap the scrubber ends the floor
       early and a pre-reset entry is proposed. After a core reset, random
       SRAM contents pass the age check.
     - high
     - A clear pass writes a stale marker into every head entry after core
       reset. The floor stays active until p - floor reaches 1024.
     - ``+test=controls``, ``+test=both_resets``
   * - DR-3
     - A head queue keeps a position from before a history reset, and the
       next record takes it as c0 without a floor check.
     - high
     - Every candidate passes the floor check, whatever its source (DR-20).
     - ``+test=controls``, records joined by zero fill
   * - DR-4
     - A queued write drains on one port at the edge at which the other port
       reads the same entry, so the read is undefined and the newest position
       is lost.
     - high
     - A drain or scrub write never addresses an entry read by the other port
       at that edge. A committed list keeps the writes of the last two
       advancing edges visible to the chain-update loop.
     - SRAM wrapper assertions in every run, ``+test=limits``, fixed
       12-byte fields
   * - DR-5
     - No layer crosses the macro rows north to south, so about 220 signals
       per band cannot reach the compare channels.
     - high
     - West, centre and east corridors cut through every row, with widths
       from track counts. Channels and the street are entered from their
       ends.
     - run R7: no router violation, detailed routing of every corridor and mouth; floorplan check in CI
   * - DR-6
     - With stalls inside the pipeline, a match ending on lane 3 takes 14
       cycles.
     - high
     - Write and scrub slots come from bubbles at the input, so accepted
       groups wait inside the pipeline only for output back-pressure. The
       remaining risk is DR-24.
     - ``+test=latency``, ``+test=workload``
   * - DR-7
     - Lanes 1 and 3 share a hash ("banana"), and the link read for lane 3's
       c1 hits the entry that port A writes at the same edge.
     - medium
     - A forwarded c0 takes its c1 from the forwarding lane, with no link
       read.
     - SRAM wrapper assertions, ``+test=limits``, repeated short words
   * - DR-8
     - A copy reads a slot whose word is still pending and writes it one edge
       later, and the compare then takes the stale read data.
     - medium
     - The source of every byte is decided at the read edge and registered
       with the read.
     - ``+test=limits``, distances 9 to 40 under heavy copy use
   * - DR-9
     - A File Mark requested after the last record, with no input after it,
       is never sent.
     - medium
     - A File Mark is its own packet with pad bits and tlast.
     - ``+test=controls``
   * - DR-10
     - A reg_clk reset during a write changes the held address and data
       while the core samples them, so reset values are written.
     - medium
     - The held address, write flag and data have no reset, load only at
       the start of a new request outside the port's reset, and the core
       captures them once.
     - ``+test=reg_reset``, reset in each cycle of a handshake
   * - DR-11
     - The chain-update loop spans about 1.4 mm, not the 800 um first
       assumed, which costs about 0.3 ns.
     - low
     - Budget of 1.4 mm, select and validity at the street centre, validity
       per source in parallel.
     - run R7: the chain loop has +1.947 ns over 2,157 um after routing
   * - DR-12
     - Early macro clocks were justified by the read paths, which already
       have about 1.35 ns of slack, while the early arrival costs the
       loop's write side.
     - low
     - The early arrival, up to 0.4 ns, serves hold at the SRAM inputs and is set from
       the timing reports.
     - run R7: hold passes at every corner, SRAM pins included; the tree clocks the earliest SRAM pin 0.41 ns before the mean
   * - DR-13
     - A history reset without a drain loads one floor register while the
       previous record's groups are still in S2 to S9, so their validity and
       displacements use the new floor.
     - high
     - Every stage that uses the floor keeps its own copy, loaded when the
       record's first group passes it.
     - ``+test=controls``, back-to-back records around a reset
   * - DR-14
     - A history reset taken in Scheme 2 sends Reset 1 alone, and the packer
       goes on in Scheme 2 while the decoder restarts in Scheme 1.
     - high
     - Every Reset 1 puts the packer in Scheme 1, is followed by a Scheme 1
       symbol and clears the fallback counters.
     - ``+test=schemes``, ``+test=controls``
   * - DR-15
     - With four lanes writing distinct hashes into one bank in several
       groups in a row, a full head queue drops its oldest entry, so c0
       depends on bank timing and the model cannot predict the output.
     - high
     - Queues never drop. ``s1_hold`` keeps the S1 group and drains both ports
       of every bank.
     - ``+test=limits``, ``+test=backpressure``
   * - DR-16
     - A core reset alone after the core loaded a read value but before the
       reg_clk side took it clears the holding register, and the host reads
       0.
     - medium
     - The core's read-data holding register has no reset.
     - ``+test=core_reset``, reset in each cycle of a read
   * - DR-17
     - A history reset that drains the pipeline holds the next record's
       accepted beats for as long as the output is back-pressured.
     - high
     - The history reset does not drain. No accepted beat waits for a drain
       (DR-13, DR-21).
     - ``+test=controls``, reset under output back-pressure
   * - DR-18
     - A lane without a grant takes c0 from a head queue only when its hash
       happens to be queued, so its c0 depends on when the queue drained.
     - high
     - A lane without a grant sees only forwarding within its own group.
     - ``+test=backpressure``
   * - DR-19
     - Lane 3 compares bytes two groups ahead, which are missing when the
       input has a gap, so its length depends on the input timing.
     - high
     - A group enters S1 only when its window of W + 3 bytes is complete or
       the record ends inside it.
     - ``+test=backpressure``, ``+test=records``
   * - DR-20
     - Lane 1 forwards from lane 0, whose raw c0 from the table precedes the
       floor, and c1 of lane 1 proposes that pre-reset position because
       forwarded values were not floor-checked.
     - high
     - One rule for every candidate: age 1 to 960 and the floor, whatever the
       source.
     - ``+test=controls``
   * - DR-21
     - Clearing the head queues at a history reset without a drain loses the
       writes of the previous record's groups still in S2 to S4, so T[h]
       depends on pipeline timing.
     - high
     - Queues are not cleared at a history reset. The floor check rejects
       every pre-reset value from the table.
     - ``+test=controls``
   * - DR-22
     - link[c0] = c0 for a position without predecessor, so the same
       candidate is verified twice and takes the free channel that another
       lane's c1 needed.
     - low
     - c1 is valid only if it differs from c0.
     - ``+test=limits``, runs
   * - DR-23
     - The plan counts the fallback window per input window and switches for
       the next window, so a match across the window edge puts the switch at
       a point that the model and the RTL can place differently.
     - medium
     - The window is counted per data symbol in parse order and closes after
       the symbol that reaches WINDOW. Costs saturate at 20 bits.
     - ``+test=schemes``
   * - DR-24
     - A match closed by the next group's lengths, with one bubble and two
       ``s1_hold`` cycles before that group enters S1, reaches the packer 15
       cycles after its beat, against the bound of 13. Measured at record
       ends, the only symbols that the testbench sees: gapless records of 40
       to 76 bytes whose groups put four distinct hashes into one head bank
       reach the packer input 21 cycles after the input tlast beat (25 at the
       ports), against 13, and the other runs at most 13 (run R16). Measured
       for every symbol by the latency probe: 23 cycles in those records and
       20 on the mixed workload (run R15).
     - high
     - Open, and not reachable for every input with two-port head banks that
       every lane writes: a group with four new hashes in one bank needs two
       hold cycles once that bank's queue is full (Kerry-CE Specification,
       Latency, which derives a worst case of 25 cycles for any symbol and 21
       for a record end). Three changes reduced the holds and were kept:
       forced bubbles wait while a record's last group is at S0, the packer
       decides every window close in the cycle that finds it, and the queues
       grew from four to eight and then twelve entries, which meets the
       bound on the mixed workload and every other case. A fourth, a drain
       bubble requested before a queue fills, was reverted. Rebuilt on the
       frozen RTL, it gave 3.172 and 3.177 bytes per cycle at thresholds of
       two and one free entries, left the one-bank records at 23 cycles at
       the ports, because a held stage 1 takes no bubble, and at two free
       entries failed ``+test=both_resets`` (record "DR-24 drain bubble
       attempt" in runs/). The 13-cycle check moved from the testbench to the
       sign-off goal on ``FIGURE packer_latency_cycles``, because the
       sign-off command judges coverage, mutants and the netlist runs only on
       a passing testbench. The testbench now fails a run above the derived
       bound of 21, and the goal stays missed.
     - ``+test=latency`` (passes the derived bound), goal
       ``bench_max_packer_latency_cycles`` (missed, listed in signoff/pending)
   * - DR-25
     - The latency check at the ports assumed two packer cycles after S9,
       while the packer needs four from its input register to the register
       that drives the tlast beat, so a design that meets 13 cycles at S9
       read 15 to 16 at the ports.
     - low
     - The port bound is 13 plus the packer's four cycles, 17 (Kerry-CE
       Interface, Latency at the ports).
     - every testbench run that measures latency
   * - DR-26
     - With four entries per head queue, two groups with four distinct hashes
       in one bank hold S1 for two cycles, which both cost throughput (2.88
       bytes per cycle on the mixed workload) and broke the latency bound at
       record ends.
     - high
     - Twelve entries per bank. The mixed workload measures 3.20 bytes per
       cycle and no run exceeds the latency bound.
     - ``+test=workload``, ``+test=latency``
   * - DR-27
     - In the layout each ``scan_out`` pin carries the last flop of its chain
       in every mode, so a testbench check that ``scan_out`` stays 0 fails on
       the final netlist although the design is right.
     - low
     - ``scan_out`` is undefined outside shift (Kerry-CE Interface, Ports).
       The chains are checked by the scan shift simulation.
     - scan shift simulation on the final netlist of run R7
   * - DR-28
     - Three-byte records back to back, each copying recent bytes, keep one
       copy verifying in every group while every forced bubble is deferred at
       a record end, so the copy's eight-word write ring overwrites a word
       still waiting for its bank.
     - high
     - The ring's hard limit of five words stalls the input and is never
       deferred; only the soft bubble request waits for a record end.
     - ``+test=latency`` (the ring's overflow assertion no longer fires)
   * - DR-29
     - ECO revision: with RECORD_RESET set, gapless records of three or four
       bytes carry Reset 1 and Scheme 1 and need two output beats for one
       input beat, so the packer's backlog grows and a record reaches the
       output 18 cycles after its tlast beat, against 17.
     - medium
     - While the bit is 1, ``s_axis_tready`` is low in the cycle after every
       accepted tlast beat (Kerry-CE ECO Revision, Latency).
     - ``+test=controls`` of the ECO revision (worst 16 cycles)
   * - DR-30
     - A latency probe bound into the RTL saw up to eight scrub bubbles
       between a symbol's beat and its group's entry into S1. The scrub
       bubble request is the OR of the banks' urgent flags, so it stays up
       while the scrubber waits for its read data and checks it, two cycles
       in which it needs no port, and a visit withholds up to five transfers
       where two would serve its read and write.
     - low
     - Not changed in the frozen RTL. It costs throughput and latency on
       data that starves a bank's port B, and the latency derivation counts
       five transfers a visit (Kerry-CE Specification, Latency). Asking only
       in the read and write states would take three of them off.
     - latency probe (record "DR-24 drain bubble attempt" in runs/)
   * - DR-31
     - Compact outline: with release 1.0's spare-height weights (channel 1.0,
       street 1.6, channel 1.0) the 65% core of 2208.5 x 1474.2 um gives a
       street of 306 um, 0.675 mm2, where release 1.0's street held 0.506 mm2
       of cells (53.8% of 381 um across 2469 um), so the street would be about
       75% dense against the floorplan check's 60% rule. Split by track counts,
       the east corridor would hold 0.21 mm2 against 0.22 mm2 of packer and
       selector.
     - high
     - The street is sized from the cells that it holds (0.506 mm2 at 55%),
       the channels share the rest of the height, and spare corridor width is
       split by the logic that each corridor holds, with the compare logic that
       the shorter channels no longer hold given to the west and centre
       corridors (Kerry-CE Specification, Compact outline). The outline is
       kept as numbers in the settings. Where the 60% rule and the outline
       cannot both hold, the outline gives way: the street stayed over 60% at
       65% and the compact outline is 63%.
     - floorplan check's street density on the compact placement (run R26),
       and the compact ECO level's sign-off (run R27)
   * - DR-32
     - Metal-only ECO: the kit's cumulative antenna ratio of 200 on Metal1 to
       Metal5 allows only about 36 to 81 um2 of metal (about 170 to 390 um of
       wire) on a spare's input, the ECO's nets run to spares up to about
       100 um away, and the record reset bit's output runs from the register
       block to the input unit, hundreds of um. Release 1.0 already needed the
       router's diode repair, which places cells and so fails the frozen
       placement and base-layer checks; clusters without diodes leave no cure.
     - high
     - Two antenna diodes with open pins in every cluster. The ECO stage routes
       with the router's metal bridges alone, checks antennas after the
       detailed route, and wires the nearest free spare diode to each net
       still in violation, for up to three rounds; the router's diode repair
       is not used (Kerry-CE Specification, Spare cells).
     - the antenna and frozen checks of ``kerry_ce_spare_eco``, with the
       diodes taken recorded (runs R29 and R30)
   * - DR-33
     - Metal-only ECO: the record reset flop's fan-in and fan-out lie beside
       the register port, where clusters carry reg_clk flops, so a choice by
       distance alone can take a reg_clk flop or one reset by the register
       reset. The equivalence, crossing and function checks then fail, while
       the frozen clock tree and the scan chains still pass.
     - medium
     - A new register takes a free spare flop only of its clock root and reset
       net, both traced behind buffers; the ECO stage checks both again before
       routing and stops on a miss. The clusters around the register block and
       the core side of the register port carry core_clk flops; two clusters
       among the register port's reg_clk flops carry reg_clk flops.
     - the stage's check seen to fail when offered the reg_clk spare flops alone
       (``make eco-flop-check-test GRADE=spare``, run R29), and the equivalence,
       crossing and function checks of ``kerry_ce_spare_eco`` (run R30)
   * - DR-34
     - Spare cluster count and utilization: about 110 clusters cannot give
       100 um coverage of the street (about 50 clusters) and a grid elsewhere,
       and 1.5% of the cell area adds about 0.4 points of utilization, not 0.8.
     - low
     - Pitch and count are derived from the reach (Kerry-CE Specification,
       Spare cells): 124 clusters of 17 cells, 0.0254 mm2, and a starting
       utilization of 52.68% with the spares on the floorplan's cells. The
       floorplan check measures the reach after placement and the street's
       density.
     - floorplan check on the ``kerry_ce_spare`` placement: street 55.0% dense,
       every cell of the street and the three units within 99.4 um of a
       cluster (runs R29 and R30)
   * - DR-35
     - Power recovery: the first plan's savings, taken from 106.15 mW, left
       95.65 mW against a 95.5 mW goal, with no room for the about 1 mW of
       repair and hold buffering that a clock gate cost in the stage-1 gating
       trial, or for the 0.4 mW between two layouts of one RTL.
     - high
     - The goal of ``kerry_ce_lp`` is 101.0 mW against about 5.5 mW of planned
       savings. Each measure gets a run of its own whose power check includes
       the repair and hold buffering that it causes, and a measure that does
       not save what its estimate said is reverted, with its run recorded.
     - the power check of each measure's run (runs R33 to R36) and of
       ``kerry_ce_lp`` (run R37)
   * - DR-36
     - Power recovery: most SRAM savings of the first plan are already in the
       RTL: the head is read once per distinct hash, the link read is skipped
       behind an invalid head entry, history is read only for a valid candidate
       and only in the bank that holds the word, and no write or read enable
       rises without the macro enable.
     - high
     - The SRAM measures are the single-word verify (a 6-byte window that
       starts at byte 0, 1 or 2 of its word reads only that word's bank) and
       head reads that a queued write supplies.
     - enables per cycle by SRAM kind before and after, from the workload's
       activity (runs R32 and R34)
   * - DR-37
     - Power recovery: a skipped read that frees its slot moves the
       schedulers: a history bank that is not read writes a pending word in
       that cycle, which changes the write buffer's use, the bubble request
       and ``s_axis_tready``; a head read not issued frees a port, which
       changes drains, queue occupancy and ``s1_hold``.
     - high
     - A skipped read lowers only the macro's enables; the write, drain,
       scrub and bubble schedulers count the slot as taken. The two
       revisions' port traces are compared on every testbench run.
     - ``make port-traces GRADE=lp``: the same values in the same cycles at
       every port on all twelve runs, for both revisions, and a changed trace
       seen to fail (``make port-traces-test GRADE=lp``, runs R34 and R37)
   * - DR-38
     - Power recovery: a looser clock tree breaks skew, hold and the ECO: a
       skew target of 0.4 ns gave 0.618 ns on sign-off's slow parasitics, a
       tighter one doubled the hold buffers, and the ECO stage needs an
       ungated leaf with fewer than eight sinks for a new flop.
     - medium
     - The skew target (0.25 ns), the six-sink leaves and the early SRAM clock
       pins stay; the tree measure changes only how far apart the sinks of one
       leaf may lie, and the hold buffers that it adds are counted against it.
     - the project's clock check on ``kerry_ce_lp``, and the ECO's flop
       placement on ``kerry_ce_lp_eco`` (run R37)
   * - DR-39
     - Power recovery: the 115 MHz flow reads 0.3 to 0.6 ns more setup slack
       than sign-off, which times the slow corner with 1.12 times the wire
       capacitance, so recovery down to +0.10 ns by the flow's estimate ends
       negative at sign-off; the 115 MHz ECO stage repairs no nets, where the
       125 MHz ECO needed net buffering on the ready path.
     - medium
     - The repair trials were timed on each corner's scaled wire capacitance,
       as sign-off reads it, and a setting whose sign-off setup fell under
       +0.10 ns was rejected; none was kept (runs R36a to R36e), so the
       layout keeps the 115 MHz repair and its SRAM inputs' hold buffers.
       ``kerry_ce_lp_eco`` gets the ECO stage's net repair and, after its
       first layout missed setup by 0.026 ns on the ready path, setup sizing
       of the ECO's new cells with every start cell held.
     - sign-off setup of ``kerry_ce_lp`` (+0.198 ns) and ``kerry_ce_lp_eco``
       (run R37)
   * - DR-40
     - From a two-state random start in which the synchronized core reset is
       low from time zero, a simulator gives that reset no falling edge, so
       the flip-flops behind clock gates that stay shut through the reset keep
       their random values: with ``+test=both_resets
       +verilator+rand+reset+2`` and some seeds, ``u_chain.s4_valid`` is 1
       and ``u_link.s5_c0_ok`` 1101 when the reset ends, with
       ``advance_clk`` still, and the block sends beats of random data just
       after the resets. Silicon clears those flip-flops by the reset's
       level. The seed decides the run at every level, and the mutant check
       of ``kerry_ce_lp_eco`` met a failing one.
     - low
     - None in the RTL: the released levels keep their layouts, and the
       low-power revision keeps release 1.0's reset. The runs from random
       starts are judged in a build that gives such a reset its edge at time
       zero, as a four-state start does. Opening every clock gate while the
       reset is held would let any simulator show the reset acting; a later
       RTL revision may take it, at the cost of the gated registers' clock
       during reset.
     - ``make reset-starts`` (40 of 40 seeds on the base, low-power and both
       ECO revisions) and ``make reset-starts-test`` (a lost packer reset
       fails 32 of 40), run R38
