=========================================================
R15 Latency probe with the beats in flight, release 1.0.1
=========================================================

R15 is ``make latency_probe`` with the probe of commit c9a9df3, once
for the base revision (``design.json``) and once for the ECO revision (``PROBE_DESIGN=build/eco/src/design.json``), in Verilator with
``+verilator+seed+1``. The RTL and the testbench are those of release 1.0.
The probe (``tests/latency_probe.sv``) now also counts, at every edge of
every run, the beats in flight: accepted beats whose symbols have not all
been registered at the packer input (S9), as the Kerry-CE Specification,
Latency, section Beats in flight, defines them. The runner
(``tests/latency_probe.py``) fails a run whose count exceeds the derived
bounds: 343 beats, 322 bytes, and 92 beats while every beat in flight is full
(four bytes, or tlast with at least one byte, in a record whose earlier beats
all carried four bytes).

R15 was first run with the probe of commit ca22422, which counted a full beat
as full whatever the record's earlier beats carried. The bound of 92 beats
holds only for records sent in full beats from their first byte, so commit
c9a9df3 counts a beat as full only when its record's earlier beats were full
too, and R15 was run again on both revisions with that probe. Every figure of
the tables below came out the same in both runs; only the count of beats that
are not full in the worst lines of ``+test=records`` (135 before, 145 after)
and ``+test=backpressure`` (130 before, 138 after) changed.

Both revisions gave the same figures in every run but ``controls``, which the
ECO revision runs with more records. All 12 runs of each revision passed the
testbench, agreed with the testbench's port figure, and stayed within the
bounds::

           run         bench            tb    probe port        S9 end        tb - 4        packer  symbol worst       symbols       over 13    skid beats    skid bytes    full beats         check
      workload          PASS            16            16          13+3            12           3-4            20         23860          4471            79           316            79         agree
  backpressure          PASS             -             -             -             -             -            11             8             0           138           316            79         agree
       records          PASS            13            13           9+3             9           3-4            16          3328            72           145           296            12         agree
        limits          PASS            17            17          14+3            13           3-4            18          7882          1480            79           316            79         agree
       schemes          PASS            17            17          13+4            13           3-4            20         10466          1878            79           316            79         agree
      controls          PASS            16            16          12+3            12           3-4            19          5396           807            79           316            79         agree
       latency          PASS            25            25          21+4            21           3-4            23         15333          6846            18            69            18         agree
     registers          PASS            17            17          14+3            13           3-5            19          6725           925            79           316            79         agree
    core_reset          PASS            17            17          13+4            13           3-4            18          6901          1060            79           316            79         agree
     reg_reset          PASS             -             -             -             -             -            15           615            20            77           308            77         agree
   both_resets          PASS            17            17          13+4            13           3-4            20          5765           952            79           316            79         agree
        tables          PASS            15            15          11+3            11           3-4            12          2074             0            79           316            79         agree
  12 passed, 0 failed

The ECO revision's ``controls`` row reads ``16 16 13+3 12 3-5 19 13696 1919 79
316 79 agree``. "skid beats" is the most beats in flight at one edge, "skid
bytes" the most bytes that the beats in flight carried at one edge, and "full
beats" the most beats in flight at an edge at which all of them were full.

Latency
=======

The testbench sees only record ends. Its worst figure is 25 cycles at the
ports in ``+test=latency``, 21 after the nominal four packer cycles, and the
probe puts that record end at S9 21 cycles after its tlast beat. For every
symbol the probe measured at most 23 cycles to S9, in ``+test=latency``,
behind six holds and five bubbles of one urgent scrub visit, and 20 cycles on
the mixed workload (``+test=workload``), behind three holds and five scrub
bubbles::

  latency: worst symbol 23 at position 22839 (literal in lane 0, group 22839, record 478), accepted at cycle 8628, group in S1 at cycles 8643 to 8644, at S9 at cycle 8651; holds 6, bubbles history 0 scrub 5 stall 0 other 0, deferred 0, idle 0, packer 0, throttled 12, disabled 0
  workload: worst symbol 20 at position 8264 (literal in lane 0, group 8264, record 2), accepted at cycle 2907, group in S1 at cycles 2919 to 2920, at S9 at cycle 2927; holds 3, bubbles history 0 scrub 5 stall 0 other 0, deferred 0, idle 0, packer 0, throttled 9, disabled 0

Beats in flight
===============

The most beats in flight were 79 full beats carrying 316 bytes, in nine of
the twelve runs. S1 to S8 and the input buffer hold at most 48 bytes, and
the oldest beat at most three bytes ahead of the match, so at least 265 of
them belonged to an open match past S9. The derived bound for one record in full beats is 80. Runs that
send beats of one to three bytes reached 145 beats (``+test=records``, 294
bytes) and 138 (``+test=backpressure``). The one-bank records of
``+test=latency``, which miss the latency goal, reached only 18 beats, since
their holds keep the input buffer full and the input waits::

  workload: skid 79 beats (316 bytes) at cycle 9134, oldest beat accepted at cycle 9051 (record 17, last byte at position 27335), 0 beats not full
  records: skid 145 beats (294 bytes) at cycle 2117, oldest beat accepted at cycle 1968 (record 244, last byte at position 2770), 145 beats not full
  latency: skid 18 beats (69 bytes) at cycle 5292, oldest beat accepted at cycle 5273 (record 96, last byte at position 15287), 0 beats not full

The bound check was seen to fail once: with ``--skid-full-beats 78`` the
runner failed the nine runs whose full-beat count was 79, and passed the
three below it (``records``, ``latency``, ``reg_reset``)::

  skid bounds: 343 beats, 322 bytes, 78 beats while all are full
  3 passed, 9 failed

Not run
=======

The probe ran in Verilator only, on the RTL; it was not run on a netlist. The
counts are the worst that these twelve runs reached, not the derived bounds,
which are built from capacity and not all shown to be reachable.
