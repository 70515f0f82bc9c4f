# Kerry-CE

Kerry-CE is the SLDC compression encoder of the LTO drive controller. It takes
uncompressed record data on a 32-bit AXI4-Stream at up to four bytes per cycle,
finds matches in a 1 KB history with four byte lanes, and sends the ECMA-321
SLDC stream on a 64-bit AXI4-Stream. It is one flat block, `kerry_ce`, in
IHP SG13G2 at 115 MHz, with 16 SRAM macros (four head banks, four link tables
and eight history banks) and about 73,000 standard cells. It comes in two
revisions: the base revision and the ECO revision, which adds the record
reset bit CONTROL[4] (Kerry-CE ECO Revision). The specification is in doc/
(Kerry-CE Specification, Kerry-CE Interface, Kerry-CE Design Review,
Kerry-CE Integration Notes, Kerry-CE ECO Revision, Kerry-CE Release Notes).

![Routed layout of kerry_ce](doc/images/kerry_ce_layout.png)

## Status

Release 1.0.1. Neither revision is signed off: run R16, `make signoff` from a
clean checkout of commit a3d51ae, ended SIGNOFF OPEN for both, with 28 (base)
and 29 (ECO) checks passed and only the locked latency goal open. Every
layout, timing, DRC, LVS, IR-drop, crossing, equivalence, testbench,
coverage, mutant and netlist-run check passed in both revisions, and so did
every own check. The layouts are those of release 1.0 (the DEF files of run
R13), and the kit's extra DRC rules found 0 markers on both (run R14).
Commits after a3d51ae change documents and records and two things that no
layout reads: the GDS merge takes its technology file from the rule that
depends on it, the same file as before (both merges were run again with it),
and the latency probe counts a beat as full only in a record of full beats
(run R15 was run again with it, with the same figures).

| level | sign-off configuration | state |
|---|---|---|
| `kerry_ce` (base revision, 115 MHz) | signoff/kerry_ce.toml | SIGNOFF OPEN, latency goal (run R16) |
| `kerry_ce_eco` (ECO revision, 115 MHz) | signoff/kerry_ce_eco.toml | SIGNOFF OPEN, latency goal (run R16) |
| `kerry_ce_125`, `kerry_ce_125_eco` (125 MHz grade) | none yet | locked limits copied; levels not built, the grade is the next release |

The open goal is `bench_max_packer_latency_cycles` at most 13: records whose
groups put four distinct hashes into one head bank reach the packer input 21
cycles after their tlast beat. With two ports per head bank and a write from
every lane, such a group needs two drain cycles once the bank's queue is full,
so the 13 cycles cannot hold for every input in the required architecture
(Kerry-CE Specification, Latency; Kerry-CE Design Review, DR-24). The
testbench fails a run only beyond the derived worst case of 21 cycles at a
record end (25 for any symbol), because the sign-off command judges coverage,
mutants and the netlist runs only on a passing testbench.

Closed in release 1.0.1:

- The kit's extra DRC rules on both release layouts: 862 rules, 0 markers,
  40 minutes for both side by side (run R14, `make drc-extra`).
- The hand-off manifests name the commit that was checked out when `make
  signoff` began, say whether the tree differed from it then, and list what
  the run changed afterwards (runs/signoff.csv under `--record`).
- The beats in flight, which the DMA buffer's skid has to hold, derived in
  the Kerry-CE Specification (Latency, Beats in flight) and counted by the
  probe at every edge of every testbench run: 79 full beats at most against a
  bound of 80 for one record in full beats (92 for records in full beats),
  145 beats with beats of one to three bytes (run R15). The Integration Notes
  size the skid at 93 beats, where release 1.0 gave 27 from the cycle bound.
- The latency figures of the testbench (record ends) and of the probe (every
  symbol) given apart, each with its run.
- Each make target defined once; the locked testbench and the 125 MHz limits
  copied into the project, and `signoff lock` passes on 4 files.

Closed in release 1.0: the latency goal's derivation and probe, coverage,
mutants and netlist runs on the frozen RTL, the clock check on corner
parasitics and the tree rebuilt with a tighter skew bound (run R12), cells
per unit, the stage-1 clock gating trial, and the hand-off sets (Kerry-CE
Release Notes).

Open, with figures and causes:

- The latency goal above.
- Mutant survivors 4 and 113 of the sign-off draw reach no port: survivor 4
  changes a ring word that no read can use, because the write buffer's stall
  keeps the ring within five words, and survivor 113 lets a token without
  bytes run through the pipeline after a core reset, which sends nothing.
- Metal density is not checked in the block, which has no metal fill; the
  chip top fills and checks it (Kerry-CE Integration Notes).
- The scrub bubble request stays up while the scrubber waits and checks
  (DR-30), which costs throughput and latency on data that starves a head
  bank's second port. The frozen RTL keeps it.
- The sign-off configurations leave the kit's extra DRC rules out, as the
  release bars do above 10,000 cells; `make drc-extra` runs them apart, and
  `make signoff` does not.
- The duplicates tool's pairs in the frozen RTL and the constraints (the two
  SRAM wrappers, the per-stage floor-window logic, the crossing block in both
  SDCs) are left as they are, because changing them would reopen the frozen
  RTL and the recorded layout. Release 1.0.1 adds one pair of the same shape
  in the latency probe, between its result declarations.

## Targets and results

Figures are from run R16 (commit a3d51ae) unless a row names another run:
R14 ran the extra DRC rules with commit 7964d68 on the layouts rebuilt from
commit d891810, the same DEF files as R16, and R15 ran the latency probe of
commit c9a9df3 on the RTL of both revisions. The sources of the figures are:
sign-off figures from the sign-off command's reports, the clock figures from
the project's clock check on the same layouts (sign-off's corner RC), and the
testbench figures from the RTL runs of the same sign-off.

| target | required | base revision | ECO revision |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | 115 MHz (8.695 ns), setup slack >= 0 | +0.264 ns | +0.263 ns |
| hold, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.124 ns | +0.124 ns |
| register port clock, asynchronous | 50 MHz, crossings bounded | crossings 8 of 8 | crossings 8 of 8 |
| scan shift, both clocks | 25 MHz | slack check 39 of 39 | slack check 39 of 39 |
| port budgets | input stream 3.5 ns, output stream 4.3 ns, register port 9 ns | sdc check 23 of 23 | sdc check 23 of 23 |
| core_clk insertion delay from the pin, registers and SRAM pins | <= 3.0 ns | 2.382 ns slow, 1.082 ns fast | 2.382 ns slow, 1.083 ns fast |
| core_clk skew, registers and SRAM pins | <= 0.6 ns | 0.422 ns slow, 0.192 ns fast | 0.422 ns slow, 0.192 ns fast |
| core outline | 1.5:1 at 52% starting utilization | 2469.1 x 1644.3 um (1.502:1), 52.1% | unchanged (frozen) |
| die area (locked goal) | <= 4,150,000 um2 | 4,149,580 um2 | unchanged (frozen) |
| pin edges | stream in west, stream out east, rest south | floorplan check 0 misses | unchanged (frozen) |
| layers | signals Metal1 to Metal5, grid TopMetal1, nothing on TopMetal2 | routing check passed | routing check passed |
| static IR drop, fed where the chip's TopMetal2 crosses TopMetal1 | <= 3% per rail | 0.144% worst rail (VSS, 1.73 mV) | 0.144% worst rail (VSS, 1.73 mV) |
| throughput, mixed workload | >= 3.0 bytes per cycle | 3.203 (6.8% margin) | 3.203 |
| latency to the packer input (locked goal) | <= 13 cycles | testbench, record ends (the only symbols it sees): 21 in the one-bank records, at most 13 in every other run (R16); probe, every symbol: 23 in the one-bank records, 20 on the mixed workload (R15); open | the same figures (R16, R15) |
| beats in flight (the DMA skid) | reported | 79 full beats at most, bound 80 for one record (92 for records in full beats); 145 with beats of one to three bytes; skid of 93 beats (R15) | the same (R15) |
| testbench, coverage, mutants | every run passes, 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 mutants | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 mutants |
| netlist runs | every run on the synthesized and final netlists | 24 of 24 | 24 of 24 |
| DRC and LVS | clean, no waiver | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12 |
| DRC with the kit's extra rules | clean | 0 markers, 862 rules (R14, the R13 layout) | 0 markers, 862 rules (R14, the R13 layout) |
| ECO disturbance | at most 200 existing cells moved, frozen macros, pins, grid and tree | | 0 moved, 0 removed, 13 added, 35 nets rerouted, frozen check 7 of 7 |
| cells | about 73,000 (corrected from the plan's 30,000, Kerry-CE Specification, Utilization and core size) | 72,760 synthesized, 68,693 logic cells | the same and 13 added cells |
| power, mixed workload, typical corner | reported | 106.2 mW | 106.2 mW |

## Building and testing

The test command, which CI runs at every landing, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) on both revisions, the latency probe over every testbench
run with its bounds on the beats in flight, synthesis and the layout through legal
placement with the floorplan and scan check and the check for unconstrained
endpoints, illegal macros and unconnected supplies, the sign-off command's
early constraint check on the placed DEF, and the equivalence proof of the
placed netlist against the RTL. From a clean clone of commit 70ce911, with
an empty HOME and nothing else running, `.ci/run` took 13 minutes 22 seconds
on this machine (16 minutes 50 seconds on commit a3d51ae with
`SIGNOFF_CORES=4` while run R16 shared it).

    make signoff

rebuilds both revisions from a clean checkout to GDS, runs the whole sign-off
command on each (signoff/kerry_ce.toml and signoff/kerry_ce_eco.toml), then
the project's own checks (floorplan and scan targets, clock insertion delay
and skew, scan shift through every chain, four-state simulation of the final
netlist, equivalence) on both layouts, and writes both hand-off sets, whose
manifests name the commit that was checked out when the run began and say
whether the tree differed from it then or was changed by the run. With
`SIGNOFF_FLAGS=--record` it renews runs/signoff.csv. `make drc-extra` runs the
kit's extra DRC rules on both layouts (40 minutes on ten cores for both, run R14), which the
sign-off configurations leave out. `make eco` builds the
ECO revision alone from the base layout, `make handoff` and `make eco-handoff`
write the hand-off sets (GDS, LEF, netlist, SPEF and Liberty per corner,
standalone SDC per mode and corner, sign-off reports, manifest) into
`build/flow/handoff/kerry_ce_base` and `build/eco/flow/handoff/kerry_ce_eco`,
`make latency_probe` measures the latency of every symbol and the beats in
flight, `make unit_cells`
counts cells per unit, and `make picture` draws the placement and the routed
block.

The project needs:

- `signoff`, the machine's sign-off command, which judges every build; only
  SIGNOFF PASS is signed off.
- the synthesis tool, the router, the simulator and the equivalence checker
  named in tools/README.rst, which also gives their versions and which of
  them runs each step,
- Verilator, OpenROAD, OpenSTA and KLayout, the IHP SG13G2 kit in
  `$PDK_ROOT` and the open flow's platform files in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| model/ | the reference model, the mixed workload and the model's own checks |
| tb/ | the self-checking testbench and its SLDC decoder |
| tests/ | the scan shift and four-state testbenches of the final netlist, and the latency probe |
| constraints/ | the constraints of the `func` and `shift` modes |
| flow/ | the layout flow by stage |
| tools/ | everything that names the tools: make includes, the synthesis script, hooks |
| scripts/ | the project's own checks and generators |
| eco/ | the ECO revision's patch of the RTL, model and testbench, and its make include |
| signoff/ | the sign-off configurations of both revisions, the locked limits and the IR-drop feed points |
| doc/ | specification, interface, design review, integration notes, ECO revision and release notes |
| runs/ | the run table, a record of each run that decided something, and report excerpts |
