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

The base revision is signed off: `signoff run signoff/kerry_ce.toml` gave
SIGNOFF PASS on run R7, built from a clean checkout of commit aa66b51
(runs/r7_signoff.rst). `make signoff` from a clean checkout of commit
96a42fc (run R8) repeated it end to end in 28 minutes, with SIGNOFF PASS, the
record check within 2% of R7, and every own check passed. The RTL is frozen
at commit aa66b51; the RTL files have not
changed since commit 2647c3f. The functional ECO revision is not started.

Closed: specification, model, RTL and testbench at full size; constraints of
both modes; synthesis, floorplan, grid, scan, clock tree, routing, GDS;
the whole sign-off in both modes at the slow, typical and fast corners; the
project's own checks of floorplan and scan targets, clock insertion and skew,
scan shift through every chain, a four-state simulation of the final netlist,
and equivalence of the placed netlist with the RTL.

Open, with their figures:

- Size: 69,306 logic cells (72,305 with buffers and ties) against the planned
  30,000. The compare width is at the end of its range nearest the plan (6),
  so the core is larger than planned (2463.8 x 1644.3 um).
- Latency: the bound of 13 cycles to the packer input is met in every
  testbench run (worst 17 cycles at the output ports, the limit there), but no
  rule of the design excludes two stage-1 holds before a record's last group,
  which would exceed it (Kerry-CE Design Review, DR-24).
- Throughput: 3.203 bytes per cycle on the mixed workload, above the required
  3.0 but below the 3.3 that the plan asked of the model before RTL freeze;
  the model's own estimate is 3.170.
- Testbench: six mutants survive (runs/r7_signoff.rst), within the sign-off
  bars; each still needs a test that catches it.
- Clock gating: the stage-1 token registers of the input and hash units (164
  flops with an enable) are not behind a clock gate, against the plan's rule
  for register groups of eight bits or more.
- Not checked: the kit's extra DRC rules (left out, as the sign-off command's
  release bars do above 10,000 cells), metal density (the layout has no metal
  fill), and max and min RC in the own clock check, which times both corners on
  the flow's nominal extraction.


## Targets and results

All figures are from run R7 (commit aa66b51): sign-off figures from the
sign-off command's report, the clock figures from the project's clock check
on the same layout, and the testbench figures from the RTL runs in the same
sign-off.

| target | required | measured (R7) |
|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | 115 MHz (8.695 ns), setup slack >= 0 | +0.137 ns |
| hold, fast and slow corners, 0.05 ns uncertainty | >= 0 | +0.120 ns (fast), +0.366 ns (slow) |
| register port clock, asynchronous | 50 MHz, crossings bounded | 8 of 8 crossing items, max delay 8.695 ns |
| scan shift, both clocks | 25 MHz | setup +1.508 ns, hold +0.122 ns |
| port budgets | input stream 3.5 ns, output stream 4.3 ns, register port 9 ns | sdc check 23 of 23, port register skew 0.106 ns |
| core_clk insertion delay from the pin, registers and SRAM pins | <= 3.0 ns | 2.214 ns slow, 1.048 ns fast |
| core_clk skew, registers and SRAM pins | <= 0.6 ns | 0.554 ns slow, 0.313 ns fast |
| core outline | 1.5:1 at 52% starting utilization | 2463.8 x 1644.3 um (1.498:1), 52.0% on the floorplan |
| pin edges | stream in west, stream out east, rest south | floorplan check 0 misses |
| layers | signals Metal1 to Metal5, grid TopMetal1, nothing on TopMetal2 | routing check passed, no wire above Metal5 |
| static IR drop, fed where the chip's TopMetal2 crosses TopMetal1 | <= 3% per rail | VDD 0.09%, VSS 0.10% (1.25 mV), at the typical corner's power |
| throughput, mixed workload | >= 3.0 bytes per cycle | 3.203 |
| latency to the packer input | <= 13 cycles | worst 17 at the ports, limit 13 + 4 packer cycles |
| DRC and LVS | clean, no waiver | 0 markers, LVS 12 of 12 |
| cells | about 30,000 | 69,306 logic cells |
| power, mixed workload, typical corner | reported | 105.5 mW |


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
