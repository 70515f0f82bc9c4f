==============================================
R41 Drain order check of the head write queues
==============================================

Run R41 built no layout. It ran the testbench with a check of the head write
queues' drain order bound into the head unit, on the RTL of commit 50cdb77
(release 1.5's RTL, unchanged), and on a copy of it with one line changed, in
the work tree ``/work/main`` with its build folder under /var/cache.

The fault
=========

The changed line is the first drain's next pointer in ``rtl/kce_head.sv``:

.. code-block:: systemverilog

   first_next[b] = first_next[b] | ENTRY_BITS'((e + 0) % DEPTH);

in place of ``(e + 1)``, so that a bank's pointer stays on the entry that an
edge with one drain took, instead of moving past it. With it every test of
the landing check at commit fef8400 passed.

The testbench's twelve runs with ``tests/port_trace.sv`` bound in, on the RTL
and on the copy with the fault (``scripts/port_traces.py compare``), differ
first at core_clk cycle 799 of ``+test=workload``, where ``s_axis_tready`` is
0 on the RTL and 1 with the fault. The output beats taken (``m_axis_tvalid``
and ``m_axis_tready`` high) were the same in number and in data, tkeep and
tlast in ten runs; in ``+test=core_reset`` and ``+test=both_resets``, whose
core resets cut records at fixed cycles, different beats had left before a
cut. The testbench passed every run with the fault.

.. list-table:: Cycles of each run, RTL and with the fault
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - RTL
     - Fault
     - Output beats
   * - workload
     - 15,825
     - 15,839
     - the same
   * - backpressure
     - 14,995
     - 14,374
     - the same
   * - records
     - 6,050
     - 6,048
     - the same
   * - limits
     - 6,354
     - 6,345
     - the same
   * - schemes
     - 6,607
     - 6,586
     - the same
   * - controls
     - 17,842
     - 17,817
     - the same
   * - latency
     - 11,947
     - 11,950
     - the same
   * - registers
     - 8,877
     - 8,893
     - the same
   * - core_reset
     - 11,427
     - 11,425
     - 1,112 against 1,109
   * - reg_reset
     - 3,668
     - 3,668
     - the same
   * - both_resets
     - 4,868
     - 4,847
     - 934 against 937
   * - tables
     - 17,985
     - 17,985
     - the same

The check
=========

``tests/head_queue_check.sv`` is bound into ``kce_head`` under the unchanged
testbench. It reads the stage 1 hashes and the queue's valid and index
registers at every falling edge, keeps a pointer of its own per bank, and
judges every rising edge: the entries that left must be the first drainable
ones in round-robin order from its pointer (Kerry-CE Specification, Head
write queue), no entry may wait through more than 11 drains of others, no
hit entry may drain and no valid entry may change its index.
``scripts/head_queue_check.py`` runs every testbench run and fails on a run
without BENCH PASS, without the check's closing line, or with an error, and
when no run drained an entry.

``make head-queue-check`` (115 MHz revisions) and ``make head-queue-check
GRADE=lp`` (low-power revisions, whose head unit has a patch):

.. list-table:: Drains judged, every run passing
   :header-rows: 1
   :widths: 34 22 22 22

   * - Revision
     - Edges judged
     - Drains in order
     - Longest wait (bound 11)
   * - 115 MHz RTL
     - 125,862
     - 165,531
     - 11
   * - 115 MHz ECO revision
     - 134,940
     - 181,631
     - 11
   * - low-power RTL
     - 125,862
     - 165,531
     - 11
   * - low-power ECO revision
     - 134,940
     - 181,631
     - 11

The ECO revision's testbench runs ``+test=controls`` longer (26,905 edges
against 17,827), which accounts for its larger figures. Every run reached the
bound of 11 drains, which round-robin order allows and the check accepts.

``make head-queue-check-test`` builds the copy with the fault
(``scripts/design_copy.py``) and must see the check fail: it failed all
twelve runs, with 17,870 edges out of order in all and waits of up to 15
drains, for example "bank 3 drained entries 5, round-robin order from entry 6
takes 6 (drainable: 0 1 2 3 4 5 6)" in ``+test=workload``.

.. list-table:: The check on the copy with the fault
   :header-rows: 1
   :widths: 30 25 25 20

   * - Run
     - Edges out of order
     - Waits over 11
     - Longest wait
   * - workload
     - 4,476
     - 128
     - 15
   * - backpressure
     - 1,629
     - 59
     - 14
   * - records
     - 484
     - 9
     - 13
   * - limits
     - 1,581
     - 41
     - 14
   * - schemes
     - 1,449
     - 47
     - 14
   * - controls
     - 1,349
     - 33
     - 15
   * - latency
     - 2,258
     - 35
     - 14
   * - registers
     - 1,364
     - 16
     - 14
   * - core_reset
     - 1,380
     - 16
     - 14
   * - reg_reset
     - 767
     - 14
     - 13
   * - both_resets
     - 1,132
     - 22
     - 14
   * - tables
     - 1
     - 0
     - 11

The same line changed in the second drain's next pointer (``second_next``)
also failed the check in every run read (``+test=workload``: 1,526 edges out
of order, waits up to 15); that copy is not part of the landing check.

What the check leaves out
=========================

- It reads registers inside the head unit, so it runs on the RTL only, not
  on the synthesized or final netlists; those run the testbench alone.
- The 125 MHz grade, the compact outline and the spare revision have the
  115 MHz RTL's head unit and are not run separately.
- It judges which entries drain, not how many: the number of drains in a
  cycle is the testbench's and the latency probe's concern.

The landing check
=================

``.ci/run`` from a clean clone of commit 50cdb77 with an empty HOME, nothing
else running, passed in 11 min 51 s (711 s): the drain order check passed on
both 115 MHz and both low-power revisions and failed, as it must, on the copy
with the fault.
