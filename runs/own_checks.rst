==================
Project own checks
==================

These checks cover what the sign-off command does not measure. Each was run
once on a deliberately bad input and failed there, and each passed on the
layout of run R7 (commit aa66b51).

.. list-table::
   :header-rows: 1
   :widths: 20 28 30 22

   * - Check
     - What it holds
     - Bad input and result
     - R7
   * - ``make check_floorplan`` (scripts/check_floorplan.tcl)
     - utilization by the plan's rule, core aspect, macro rows and
       orientation, corridors, gaps, mouths, street density, pin sides, eight
       chains on their clocks, routing and grid layers
     - placed DEF with ``u_head.u_bank_0`` flipped: ``MISS head lane 0 is MX,
       plan R0``, exit 1
     - 0 misses, utilization 0.520, street 53.8% dense
   * - ``make check_placed`` (flow/check_placed.tcl)
     - no unconstrained endpoint, macros fixed inside the core, on the grid and
       apart, every supply pin on its net
     - one macro moved off the core, one VDD pin cut, output-stream delays
       removed: five misses, exit 1
     - 16 macros, 0 misses
   * - ``make check_clock`` (scripts/check_clock.tcl)
     - core_clk insertion at most 3.0 ns and skew at most 0.6 ns over register
       and SRAM clock pins, slow and fast corner, each on an extraction with
       the kit's rules and sign-off's wire capacitance for the corner (1.12
       and 0.88 times nominal)
     - one leaf clock buffer replaced by a delay cell: skew 1.094 ns at the slow
       corner, exit 1. On corner parasitics (R11 base layout, fast corner):
       insertion limit set to 1.0 ns, ``MISS`` at 1.068 ns, exit 1; the placed
       DEF without wires, ``MISS corner SPEF not read``, exit 1
     - 2.214 ns and 0.554 ns slow, 1.048 ns and 0.313 ns fast
   * - ``make scan_shift`` (tests/scan_shift_tb.sv, scripts/scan_chains.py)
     - a pattern shifted through every chain returns after exactly the chain's
       length, every flop on a chain
     - chain 3 cut at flop 551: tracer fault and 646 mismatches; SCE of a chain 7
       flop tied low: 86 mismatches; SCAN SHIFT FAIL
     - SCAN SHIFT PASS, chains of 1,142 or 1,143 flops and one of 75
   * - ``make four_state`` (tests/four_state_tb.sv)
     - no control output unknown after the resets, from unknown register states
     - ``m_axis_tvalid`` undriven: ``m_axis_tvalid = z``; its flop with clock
       and reset tied off: ``= x``; FOUR-STATE FAIL
     - FOUR-STATE PASS
   * - ``make equivalence`` (tools/equivalence.mk)
     - the placed netlist equals the RTL with scan held off
     - one NAND gate of the placed netlist turned into an AND: proved unequal,
       187 differing points, exit 1
     - proved equal
   * - testbench latency and throughput limits
     - 17 cycles from the tlast beat to the packet's tlast beat, 3.0 bytes per
       cycle
     - with eight-entry head queues two runs read 18 cycles and failed
     - worst 17 cycles, 3.203 bytes per cycle
   * - model self-check (model/kce_model_check.sv)
     - the model's output decodes back to its input
     - ``+corrupt`` flips one output byte: MODEL CHECK FAIL
     - not part of the layout run

A known blind spot: the scan tracer does not look at SCE pins, which the shift
simulation covers, and the four-state run passed a copy whose ``m_axis_tvalid``
flop had only its reset tied off, which was not traced further.

ECO revision
============

``make eco-own-checks`` runs the clock, scan shift, four-state and equivalence
checks on the ECO's layout, the last against the patched RTL. The equivalence
check failed on two bad inputs: the ECO's final netlist against the unpatched
RTL (proved unequal), and the first replay of the throttle, whose gate read an
inverted net (proved unequal at ``s_axis_tready``, run R10). The patched
testbench failed on the unpatched RTL (33 errors) and on the patched RTL
without the trigger (32 errors). Results on the release layout are in run R11.

The R7 and R11 clock figures were taken on the flow's SPEF at nominal wire
capacitance. On corner parasitics both R11 layouts miss the skew limit at the
slow corner, 0.618 ns, and pass the rest (record: R11 layouts, clock check on
corner parasitics).

On the release layouts of run R13 every own check passed on both revisions:
floorplan 0 misses, clock 2.382 ns and 0.422 ns slow and 1.082 ns and 0.192
ns fast on corner parasitics (ECO 1.083 ns fast), scan shift through all eight
chains without a mismatch, FOUR-STATE PASS, and equivalence with the RTL.

Release 1.1 adds the level's core period to three inputs, each seen to fail
once on a bad input: ``scripts/grade.py period`` stopped on a 125 MHz
configuration whose modes set no ``CORE_PERIOD_NS`` and on one whose two
modes gave 7.5 and 8.0 ns; ``scripts/grade.py design`` stopped on a design
description whose core clock line had another spacing ("0 core clock
entries of the expected form, not 1"); and the four-state run of the 125 MHz
netlist without ``-G CORE_PERIOD_NS`` ended at once with the simulator's
error that the core clock's ``always`` block can never wait, exit 1 and no
FOUR-STATE PASS. The bench's own stop on a missing period, which that error
always came first, was taken out, since it could not fire. The SDCs read ``$::env(CORE_PERIOD_NS)`` with no default, so a tool
that reads them without it stops with Tcl's missing-variable error. On the
run R20 layouts every own check passed on all four levels (runs/r20_release.rst).
