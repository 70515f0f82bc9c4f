# Kerry-CE

Kerry-CE is the SLDC compression encoder of the LTO drive controller. It takes
uncompressed record data on a 32-bit AXI4-Stream at up to four bytes per cycle,
finds matches in a 1 KB history with four byte lanes, and sends the ECMA-321
SLDC stream on a 64-bit AXI4-Stream. It is one flat block, `kerry_ce`, in
IHP SG13G2 at 115 MHz, with 16 SRAM macros (four head banks, four link tables
and eight history banks). The specification is in doc/ (Kerry-CE
Specification, Kerry-CE Interface, Kerry-CE Design Review, Kerry-CE
Integration Notes).

![Routed layout of kerry_ce](doc/images/kerry_ce_layout.png)

## Status

The design is not signed off. The current revision, commit af624f8, was
built from a clean checkout by `make signoff` (run R9): the layout, timing,
DRC, LVS, IR-drop, crossings and equivalence checks all pass, but the
testbench has one failing run, so the sign-off command gives SIGNOFF OPEN with
the rows of signoff/pending. Every own check passed on R9.

An earlier revision, commit aa66b51 (runs R7 and R8), gave SIGNOFF PASS with
the testbench of that time. Directed cases added afterwards for the mutant
survivors and a second review of the plan then found two faults: a history
write-ring overflow when forced bubbles were deferred (Kerry-CE Design Review,
DR-28, fixed in commit 8fe3e4c, which is the frozen RTL now) and latency
above the bound for records that write four distinct hashes per group into
one head bank (DR-24, open).

Closed: specification, model, RTL and testbench at full size; constraints of
both modes; synthesis, floorplan, grid, scan, clock tree, routing and GDS;
the whole sign-off in both modes at the slow, typical and fast corners; the
project's own checks of floorplan and scan targets, clock insertion and skew,
scan shift through every chain, a four-state simulation of the final netlist,
and equivalence of the placed netlist with the RTL (runs/own_checks.rst).

Open, with their figures (signoff/pending holds the sign-off rows):

- Latency: gapless 48-byte records whose groups put four distinct hashes into
  one head bank reach the output tlast beat 18 to 23 cycles after the input
  tlast beat, against 17 (13 to the packer input plus the packer's 4). Full
  head write queues hold stage 1 (DR-24). Every other run meets the bound.
- Because that run fails, the sign-off command cannot judge coverage, mutants
  or the netlist runs of the testbench. With the earlier testbench, run R8
  measured 98% of lines, 96.6% of branches, 26 of 30 mutants and 18 of 20 in
  control logic, and passed all netlist runs. Of its six surviving mutants,
  four are now caught by the new cases; two (4 and 113) are not reached.
- Size: 68,693 logic cells (72,760 with buffers and ties) against the planned
  30,000. The compare width is at the end of its range nearest the plan (6),
  so the core is larger than planned.
- Throughput: 3.203 bytes per cycle on the mixed workload, above the required
  3.0 but below the 3.3 that the plan asked of the model before RTL freeze;
  the model's own estimate is 3.170.
- Clock gating: the stage-1 token registers of the input and hash units (164
  flops with an enable) are not behind a clock gate, against the plan's rule
  for register groups of eight bits or more.
- Not checked: the kit's extra DRC rules (left out, as the sign-off command's
  release bars do above 10,000 cells), metal density (the layout has no metal
  fill), and max and min RC in the own clock check, which times both corners on
  the flow's nominal extraction.
- The functional ECO revision is not started.

## Targets and results

All figures are from run R9 (commit af624f8): sign-off figures from the
sign-off command's report, the clock figures from the project's clock check
on the same layout, and the testbench figures from the RTL runs in the same
sign-off.

| target | required | measured (R9) |
|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | 115 MHz (8.695 ns), setup slack >= 0 | +0.289 ns |
| hold, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.122 ns (worst, fast corner) |
| register port clock, asynchronous | 50 MHz, crossings bounded | 8 of 8 crossing items, max delay 8.695 ns |
| scan shift, both clocks | 25 MHz | setup and hold met (slack check 39 of 39) |
| port budgets | input stream 3.5 ns, output stream 4.3 ns, register port 9 ns | sdc check 23 of 23 |
| core_clk insertion delay from the pin, registers and SRAM pins | <= 3.0 ns | 2.054 ns slow, 0.962 ns fast |
| core_clk skew, registers and SRAM pins | <= 0.6 ns | 0.527 ns slow, 0.278 ns fast |
| core outline | 1.5:1 at 52% starting utilization | 2469.1 x 1644.3 um (1.502:1), 52.1% on the floorplan |
| pin edges | stream in west, stream out east, rest south | floorplan check 0 misses |
| layers | signals Metal1 to Metal5, grid TopMetal1, nothing on TopMetal2 | routing check passed, no wire above Metal5 |
| static IR drop, fed where the chip's TopMetal2 crosses TopMetal1 | <= 3% per rail | 0.12% worst rail, at the typical corner's power |
| throughput, mixed workload | >= 3.0 bytes per cycle | 3.203 |
| latency to the packer input | <= 13 cycles | within 17 at the ports in the other 11 runs; 18 to 23 in the one-bank case (open) |
| DRC and LVS | clean, no waiver | 0 markers, LVS 12 of 12 |
| cells | about 30,000 | 68,693 logic cells |
| power, mixed workload, typical corner | reported | 106.1 mW |

## Building and testing

The test command, which CI runs at every landing, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), synthesis and the layout through legal placement with the
floorplan and scan check and the check for unconstrained endpoints, illegal
macros and unconnected supplies, the sign-off command's early constraint
check on the placed DEF, and the equivalence proof of the placed netlist
against the RTL. It takes about eight minutes on this machine.

    make signoff

rebuilds everything from a clean checkout to GDS, runs the whole sign-off
command and then the project's own checks (floorplan and scan targets, clock
insertion delay and skew, scan shift through every chain, four-state
simulation of the final netlist, equivalence). `make picture` draws the
placement and the routed block.

The project needs:

- `signoff`, the machine's sign-off command, which judges every build; only
  SIGNOFF PASS is signed off.
- the synthesis tool, the router, the simulator and the equivalence checker
  named in tools/README.rst, which also gives their versions and which of
  them runs each step,
- Verilator, OpenROAD and KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the
  open flow's platform files in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| model/ | the reference model, the mixed workload and the model's own checks |
| tb/ | the self-checking testbench and its SLDC decoder |
| tests/ | the scan shift and four-state testbenches of the final netlist |
| constraints/ | the constraints of the `func` and `shift` modes |
| flow/ | the layout flow by stage |
| tools/ | everything that names the tools: make includes, the synthesis script, hooks |
| scripts/ | the project's own checks and generators |
| signoff/ | the sign-off configuration, the locked limits and the IR-drop feed points |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table, a record of each run that decided something, and report excerpts |
