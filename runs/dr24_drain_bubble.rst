==========================
DR-24 drain bubble attempt
==========================

The one-bank records of ``+test=latency`` miss the port limit because stage 1
holds fall between the record's tlast beat and the entry of its last groups
into S1 (Kerry-CE Design Review, DR-24). The fourth change listed there, a
drain bubble requested before a queue fills, was rebuilt on commit 174f96d
and measured again, this time together with a probe of the latency of every
symbol. The change is not in rtl/.

In the variant the head unit asks for a bubble whenever a bank has
``DRAIN_FREE`` free queue entries or fewer. The request is ORed into
``bubble_req`` beside the history and scrub requests, so it waits on
``bubble_defer`` exactly like the scrub bubble. Two copies were run, with
``DRAIN_FREE`` set to 2 and to 1. The change in ``kce_head`` is::

  always_comb begin
    drain_bubble_req = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (!room[b][DRAIN_FREE]) begin
        drain_bubble_req = 1'b1;
      end
    end
  end

and ``kerry_ce`` takes ``bubble_req = history_bubble_req | scrub_bubble_req |
drain_bubble_req``.

Latency probe
=============

``tests/latency_probe.sv`` is bound into ``kerry_ce`` and runs under the
unchanged testbench. It gives every accepted byte its position and accepting
edge, and at each advancing edge that loads S9 it takes the literals and the
match ends of the group from the selector (``lane_kind`` and
``close_valid``). The latency of a symbol is the S9 edge less the accepting
edge of its last byte, as the Kerry-CE Specification, Latency, defines it. A
symbol counts when its record had only full beats so far (the tlast beat
aside), ``s_axis_tvalid`` stayed high from its beat until it reached S9, and
``m_axis_tready`` stayed high over the same interval. Symbols held while
ENABLE was 0 are counted apart, because the register test of
``+test=controls`` stops the input on purpose (one such symbol took 537
cycles). From the symbol's beat to the edge before its group left S1, the
probe counts holds, bubbles by request (history, scrub, write-buffer stall,
other), deferred requests, idle cycles of stage 1 and cycles with
``s_axis_tready`` low, and up to S9 the cycles with ``advance`` low. In the
variant the drain bubbles are the "other" bubbles. ``+probe_from=N`` and
``+probe_to=N`` print these signals and the queue fill of each bank cycle by
cycle.

For record ends the probe applies the testbench's own rule (full beats but
the last, no input gap in the record, no output back-pressure from the
record's first beat to its output tlast beat). It measures both the S9
figure and the port figure, and the runner fails a run whose port figure
differs from the testbench's ``FIGURE latency_cycles``. It also compares
every byte at S9 with the byte accepted at that position. The probe is built
once with the testbench and RTL and run for each of the twelve runs::

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 \
    -Imodel -Itb --Mdir build/latency_probe/obj --top-module kerry_ce_tb -o Vkerry_ce_tb \
    tests/cell_models.sv SRAM_MODELS RTL_AND_BENCH_FILES tests/latency_probe.sv
  python3 tests/latency_probe.py build/latency_probe/obj/Vkerry_ce_tb --design design.json \
    --out build/latency_probe --jobs 4

The SRAM models are those that ``flow.mk`` picks for the three macros, with the
kit's two behavioral cores, and the RTL and bench files are read from
``design.json`` (a copy of it names the variant's files).
``tests/cell_models.sv`` models the clock gate cell, whose view in the kit is
built from primitives that Verilator does not take. On the unchanged RTL the
port figure equals the testbench's in all twelve runs and no byte differs.
With the tlast beat's accepting edge deliberately booked one edge late, the
runner reported a port figure one lower in the ten runs that time records::

           run         bench            tb    probe port        S9 end        tb - 4        packer  symbol worst       symbols       over 13         check
       latency          FAIL            23            22          19+3            19           3-4            21          9676          1565      MISMATCH
  2 passed, 10 failed

The S9 record-end figure is not the testbench figure less 4 in every run. The
packer registers the fields one edge after S9, the bit vector one edge later
and the output beat at the third edge, so a record whose last bits fit the
tlast beat leaves 3 cycles after S9, and one that needs a further beat leaves
after 4 (5 for some record of ``+test=registers``). The testbench's worst record had a
3-cycle packer in ``+test=workload``, ``limits``, ``latency`` and
``registers``, where the S9 figure is one more than the testbench figure
less 4. ``+test=limits`` and ``+test=registers`` pass the port limit of 17
with record ends 14 cycles after their tlast beat at S9::

  PROBE record_end_worst 14 over 48 records at record 10, tlast accepted at cycle 2672, last group in S1 at cycles 2677 to 2679, at S9 at cycle 2686, packer 3 cycles; holds 2, bubbles history 0 scrub 0 stall 0 other 0, deferred 4, idle 0, packer 0, throttled 2, disabled 0

Results
=======

The bench was run with ``signoff run ... --only design,bench`` for each RTL,
and the probe build gave the same verdicts and figures. Each cell lists the
unchanged RTL, ``DRAIN_FREE`` = 2 and ``DRAIN_FREE`` = 1.

.. list-table:: Bench runs (unchanged / free 2 / free 1)
   :header-rows: 1
   :widths: 16 24 18 18 24

   * - Run
     - Verdict
     - Port latency
     - Record end at S9
     - Worst symbol at S9
   * - workload
     - PASS / PASS / PASS
     - 16 / 16 / 16
     - 13 / 12 / 12
     - 20 / 19 / 21
   * - backpressure
     - PASS / PASS / PASS
     - none
     - none
     - 11 / 15 / 15
   * - records
     - PASS / PASS / PASS
     - 13 / 13 / 13
     - 9 / 9 / 9
     - 16 / 16 / 17
   * - limits
     - PASS / PASS / PASS
     - 17 / 16 / 16
     - 14 / 13 / 12
     - 18 / 19 / 18
   * - schemes
     - PASS / PASS / PASS
     - 17 / 16 / 17
     - 13 / 12 / 13
     - 20 / 18 / 19
   * - controls
     - PASS / PASS / PASS
     - 16 / 16 / 17
     - 12 / 12 / 13
     - 19 / 18 / 19
   * - latency
     - FAIL / FAIL / FAIL
     - 23 / 23 / 23
     - 20 / 20 / 20
     - 21 / 21 / 21
   * - registers
     - PASS / PASS / PASS
     - 17 / 17 / 17
     - 14 / 14 / 14
     - 19 / 19 / 21
   * - core_reset
     - PASS / PASS / PASS
     - 17 / 17 / 17
     - 13 / 13 / 13
     - 18 / 18 / 19
   * - reg_reset
     - PASS / PASS / PASS
     - none
     - none
     - 15 / 15 / 14
   * - both_resets
     - PASS / FAIL / PASS
     - 17 / 18 / 17
     - 13 / 14 / 13
     - 20 / 19 / 18
   * - tables
     - PASS / PASS / PASS
     - 15 / 15 / 15
     - 11 / 11 / 11
     - 12 / 14 / 17

.. list-table:: Mixed workload (``+test=workload``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Unchanged
     - Free 2
     - Free 1
   * - bytes per cycle
     - 3.203
     - 3.172
     - 3.177
   * - cycles for 49,152 bytes
     - 15,346
     - 15,498
     - 15,469
   * - input stall cycles
     - 3,048
     - 3,200
     - 3,171
   * - BUBBLES register
     - 2,886
     - 3,141
     - 3,051
   * - symbols over 13 cycles
     - 4,471 of 23,860
     - 4,816 of 23,860
     - 4,734 of 23,860

With ``DRAIN_FREE`` = 2, ``+test=both_resets`` fails on one record end. Two
drain bubbles just before its tlast beat (cycles 4019 and 4020) changed when
the queue of bank 2 filled, and the record's last group then met three holds
after the tlast beat, against two on the unchanged RTL::

  [35144.9 ns] ERROR packet 4 (record 4 of 212 bytes) appeared 18 cycles after its last input beat, limit 17
  PROBE record_end_worst 14 over 25 records at record 20, tlast accepted at cycle 4023, last group in S1 at cycles 4028 to 4030, at S9 at cycle 4037, packer 4 cycles; holds 3, bubbles history 0 scrub 0 stall 0 other 0, deferred 1, idle 0, packer 0, throttled 2, disabled 0

The one-bank records end as before at both thresholds::

  [49110.7 ns] ERROR packet 100 (record 100 of 48 bytes) appeared 22 cycles after its last input beat, limit 17
  PROBE record_end_worst 20 over 461 records at record 101, tlast accepted at cycle 5656, last group in S1 at cycles 5667 to 5669, at S9 at cycle 5676, packer 3 cycles; holds 8, bubbles history 0 scrub 0 stall 0 other 0, deferred 0, idle 0, packer 0, throttled 8, disabled 0

Neither threshold meets 13 cycles to S9 for every symbol, and neither does the
unchanged RTL. Both keep the mixed workload above 3.0 bytes per cycle, at
3.172 and 3.177 against 3.203 unchanged. The earlier attempt's figures of
3.02 and 3.09 were measured on RTL that is not in the history, and were not
reproduced here.

What limits it
==============

A group with four new hashes in one bank adds four entries to that bank and
reads both of its ports, so the bank drains nothing in the cycle in which
the group leaves S1. Every cycle without a group in S1, whether a hold or a
bubble, drains two entries per bank. Such a group therefore costs two
withheld transfers once the queue is full, whoever asks for them, and a
one-bank record runs at one group in three cycles. The drain bubble cannot
lower that count, it can only move it. It does not even move it in the
one-bank records, because the queue falls to two or one free entries only
after a group has entered S1 that needs four, and a held stage 1 takes no
bubble. The probe trace of the variant shows the bank at 12, 10 and 8 entries
in a repeating load, hold, hold pattern with no bubble taken::

  PROBE trace 5619: accept 1 keep f last 0 ready 1 | token 1 open 0 load 0 pos 15664 | hold 1 bubble 0 history 0 scrub 0 stall 0 defer 0 | queues 12 0 0 0
  PROBE trace 5620: accept 0 keep f last 0 ready 0 | token 1 open 0 load 0 pos 15664 | hold 1 bubble 0 history 0 scrub 0 stall 0 defer 0 | queues 10 0 0 0
  PROBE trace 5621: accept 0 keep f last 0 ready 0 | token 1 open 1 load 1 pos 15664 | hold 0 bubble 0 history 0 scrub 0 stall 0 defer 0 | queues 8 0 0 0

Where the drain bubble does fire, in mixed data with one or two new entries
per bank, it withholds transfers ahead of holds that might never have come.
The mixed workload took 255 and 165 more bubbles and lost 152 and 123 cycles,
and outside the deferral window the bubbles also move holds towards a record
end (``+test=both_resets`` above).

Inside a record the latency of a symbol is set by the input buffer of
``kce_input``. It holds WIN + 7 = 16 bytes, and ``s_axis_tready`` drops when
it is full. With the input offered at four bytes per cycle and the pipeline
slower than that, the buffer stays full, so the beats that complete a
symbol's window are accepted late, and every withheld transfer between the
symbol's beat and the entry of its group into S1 adds a cycle. Bubble
deferral protects record ends only. The worst symbol of the mixed workload on
the unchanged RTL waited for 3 holds and 5 scrub bubbles in a row, with
``s_axis_tready`` low for 9 cycles::

  workload: worst symbol 20 at position 8264 (literal in lane 0, group 8264, record 2), accepted at cycle 2907, group in S1 at cycles 2919 to 2920, at S9 at cycle 2927; holds 3, bubbles history 0 scrub 5 stall 0 other 0, deferred 0, idle 0, packer 0, throttled 9, disabled 0
  PROBE symbol_latency 11:11900 12:5436 13:2053 14:1025 15:1659 16:1422 17:285 18:71 19:5 20:4

The five scrub bubbles (cycles 2914 to 2918) come from one urgent visit of
bank 1, whose scrubber was in its read state twice and then in its wait,
check and write states. ``scrub_bubble_req`` is ``|scrub_urgent`` and stays
high in the wait and check states, in which the scrubber needs no port.

Not run
=======

The variant was neither synthesized nor laid out, so its timing (the request
adds a path from the queue valid bits to the stage 1 load) is unknown.
Coverage, mutants and the netlist runs were not run on it, nor was the ECO
revision. Thresholds other than 2 and 1 were not tried. The probe was run in
Verilator only.
