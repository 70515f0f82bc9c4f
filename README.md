# Kerry-CE

Kerry-CE is the SLDC compression encoder of the LTO drive controller. It takes
uncompressed record data on a 32-bit AXI4-Stream at up to four bytes per cycle,
finds matches in a 1 KB history with four byte lanes, and sends the ECMA-321
SLDC stream on a 64-bit AXI4-Stream. It is one flat block, `kerry_ce`, in
IHP SG13G2 at 115 MHz, and in a 125 MHz speed grade of the same RTL and
outline, with 16 SRAM macros (four head banks, four link tables
and eight history banks) and about 73,000 standard cells. It comes in two
revisions: the base revision and the ECO revision, which adds the record
reset bit CONTROL[4] (Kerry-CE ECO Revision). The specification is in doc/
(Kerry-CE Specification, Kerry-CE Interface, Kerry-CE Design Review,
Kerry-CE Integration Notes, Kerry-CE ECO Revision, Kerry-CE Release Notes).

![Routed layout of kerry_ce at 115 MHz](doc/images/kerry_ce_layout.png)

The 125 MHz grade's routed layout (`kerry_ce_125`, same outline, macros and pin edges):

![Routed layout of kerry_ce_125](doc/images/kerry_ce_125_layout.png)

## Status

Release 1.1: the 125 MHz grade of both revisions. `make -j2 signoff` built
and judged all four levels from a clean clone of commit d48a229 (run R20).
No level is signed off: the sign-off command ended SIGNOFF OPEN for all four,
with every check passed but the locked latency goal, which stays open with a
pending row in each level. Every layout, timing, DRC, LVS, IR-drop, crossing,
equivalence, testbench, coverage, mutant and netlist-run check passed in all
four, and so did every own check. The 115 MHz layouts are those of release
1.0 (the same DEF files), and their figures are those of run R16. The
125 MHz grade's sign-off in R20 was killed for want of memory while extra-rule
DRC runs shared the machine, and ran again in the same clone with its layouts
as built (runs/r20_release.rst). Commits after d48a229 change make's CI
target, the README picture's name and a docstring of the grade script, which
no layout reads, and documents and records.

| level | sign-off configuration | state |
|---|---|---|
| `kerry_ce` (base revision, 115 MHz) | signoff/kerry_ce.toml | SIGNOFF OPEN, latency goal (run R20) |
| `kerry_ce_eco` (ECO revision, 115 MHz) | signoff/kerry_ce_eco.toml | SIGNOFF OPEN, latency goal (run R20) |
| `kerry_ce_125` (base revision, 125 MHz) | signoff/kerry_ce_125.toml | SIGNOFF OPEN, latency goal (run R20) |
| `kerry_ce_125_eco` (ECO revision, 125 MHz) | signoff/kerry_ce_125_eco.toml | SIGNOFF OPEN, latency goal (run R20) |

The open goal of every level is `bench_max_packer_latency_cycles` at most 13:
records whose groups put four distinct hashes into one head bank reach the
packer input 21 cycles after their tlast beat. With two ports per head bank
and a write from every lane, such a group needs two drain cycles once the
bank's queue is full, so the 13 cycles cannot hold for every input in the
required architecture (Kerry-CE Specification, Latency; Kerry-CE Design
Review, DR-24). The testbench counts cycles, so the 125 MHz grade has the
same figure. The testbench fails a run only beyond the derived worst case of
21 cycles at a record end (25 for any symbol), because the sign-off command
judges coverage, mutants and the netlist runs only on a passing testbench.

Closed in release 1.1:

- The 125 MHz grade, `kerry_ce_125` and `kerry_ce_125_eco`, on the locked
  125 MHz limits, with the period taken from the level by both mode SDCs
  and the crossing bounds at 8.0 ns.
- Its closure: the 1.0 flow at 8.0 ns missed setup by 0.170 ns (run R17);
  three flow fixes for the grade met it with +0.365 ns (run R18), and the
  ECO stage's buffering of the nets it touches met the ECO revision with
  +0.166 ns (run R19). No RTL change was needed.
- Hand-off sets of both 125 MHz revisions, power and IR drop at 125 MHz, the
  kit's extra DRC rules on both 125 MHz layouts (0 markers in 862 rules on both, run R21), and the Integration
  Notes' 125 MHz figures (section 125 MHz grade).
- `make signoff` builds and judges every grade (`SIGNOFF_GRADES`), side by
  side with `-j2`, and `make ci` runs the 125 MHz testbench on both
  revisions.

Closed in earlier releases: the extra DRC rules on the 115 MHz layouts
(0 markers, run R14), the hand-off manifests' source state, the beats in
flight and the DMA skid of 93 beats (run R15), the latency figures of the
testbench and the probe given apart (release 1.0.1); the latency goal's
derivation and probe, coverage, mutants and netlist runs on the frozen RTL,
the clock check on corner parasitics, cells per unit, the stage-1 clock
gating trial, and the hand-off sets (release 1.0; Kerry-CE Release Notes).

Open, with figures and causes:

- The latency goal above, in all four levels.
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
- The 115 MHz grade keeps the release 1.0 flow settings, so that its layouts
  stay as signed off; the 125 MHz grade's closure settings (flow/grade_125.tcl)
  would have to be signed off there before the 115 MHz grade takes them.
- The 125 MHz ECO revision's frozen exceptions name five removed cells by
  the layout's own names; a rebuilt base layout with other names needs the
  list renewed (the frozen check fails until it is).
- The duplicates tool's pairs in the frozen RTL and the constraints (the two
  SRAM wrappers, the per-stage floor-window logic, the crossing block in both
  SDCs) and the one pair in the latency probe's result declarations are left
  as they are; release 1.1 adds none.

## Targets and results

Figures are from run R20 (commit d48a229) unless a cell names another run:
R14 ran the extra DRC rules on the 115 MHz layouts, which R20 rebuilt to the
same DEF files (commit 7964d68 on the layouts of commit d891810), R15 ran the
latency probe of commit c9a9df3 on the RTL of both revisions, which release
1.1 does not change, and R21 ran the extra DRC rules on the 125 MHz layouts
in the project's tree (the same DEF files as R20). Sign-off figures come
from the sign-off command's reports, the clock figures from the project's
clock check on the same layouts (sign-off's corner RC), and the testbench
figures from the RTL runs of the same sign-off.

| target | required | `kerry_ce` (115 MHz) | `kerry_ce_eco` (115 MHz) | `kerry_ce_125` (125 MHz) | `kerry_ce_125_eco` (125 MHz) |
|---|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | setup slack >= 0 at 8.695 ns (115 MHz) or 8.0 ns (125 MHz) | +0.264 ns | +0.263 ns | +0.365 ns | +0.166 ns |
| hold, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.124 ns | +0.124 ns | +0.110 ns | +0.110 ns |
| register port clock, asynchronous | 50 MHz, crossings bounded by the core period | crossings 8 of 8 | crossings 8 of 8 | crossings 8 of 8 | crossings 8 of 8 |
| scan shift, both clocks | 25 MHz | slack check 39 of 39 | slack check 39 of 39 | slack check 39 of 39 | slack check 39 of 39 |
| port budgets | input stream 3.5 ns, output stream 4.3 ns, register port 9 ns | sdc check 23 of 23 | sdc check 23 of 23 | sdc check 23 of 23 | sdc check 23 of 23 |
| core_clk insertion delay from the pin, registers and SRAM pins | <= 3.0 ns | 2.382 ns slow, 1.082 ns fast | 2.382 ns slow, 1.083 ns fast | 2.451 ns slow, 1.173 ns fast | 2.452 ns slow, 1.174 ns fast |
| core_clk skew, registers and SRAM pins | <= 0.6 ns | 0.422 ns slow, 0.192 ns fast | 0.422 ns slow, 0.192 ns fast | 0.457 ns slow, 0.268 ns fast | 0.457 ns slow, 0.268 ns fast |
| core outline | 1.5:1 at 52% starting utilization, the same in both grades | 2469.1 x 1644.3 um (1.502:1), 52.1% | unchanged (frozen) | 2469.1 x 1644.3 um, 52.0% | unchanged (frozen) |
| die area (locked goal) | <= 4,150,000 um2 | 4,149,580 um2 | unchanged (frozen) | 4,149,580 um2 | unchanged (frozen) |
| pin edges | stream in west, stream out east, rest south | floorplan check 0 misses | unchanged (frozen) | floorplan check 0 misses | unchanged (frozen) |
| layers | signals Metal1 to Metal5, grid TopMetal1, nothing on TopMetal2 | routing check passed | routing check passed | routing check passed | routing check passed |
| static IR drop, fed where the chip's TopMetal2 crosses TopMetal1 | <= 3% per rail | 0.144% worst rail (VSS, 1.73 mV) | 0.144% (VSS, 1.73 mV) | 0.116% worst rail (VSS, 1.39 mV) | 0.116% (VSS, 1.39 mV) |
| throughput, mixed workload | >= 3.0 bytes per cycle | 3.203 (6.8% margin) | 3.203 | 3.203 (400 MB/s at 125 MHz) | 3.203 |
| latency to the packer input (locked goal) | <= 13 cycles | testbench, record ends: 21 in the one-bank records, at most 13 in every other run; probe, every symbol: 23 in the one-bank records, 20 on the mixed workload (R15); open | the same (R20, R15) | the same in cycles (R20; the probe's figures are those of the same RTL, R15); open | the same (R20, R15) |
| beats in flight (the DMA skid) | reported | 79 full beats at most, bound 80 for one record (92 for records in full beats); 145 with beats of one to three bytes; skid of 93 beats (R15) | the same (R15) | the same (R15, same RTL and testbench) | the same (R15) |
| testbench, coverage, mutants | every run passes, 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 mutants | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 | 12 of 12 runs at 8.0 ns, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 | 12 of 12 runs at 8.0 ns, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 |
| netlist runs | every run on the synthesized and final netlists | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| DRC and LVS | clean, no waiver | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12 |
| DRC with the kit's extra rules | clean | 0 markers, 862 rules (R14, the same DEF) | 0 markers, 862 rules (R14, the same DEF) | 0 markers, 862 rules (R21) | 0 markers, 862 rules (R21) |
| ECO disturbance | at most 200 existing cells moved, frozen macros, pins, grid and tree | | 0 moved, 0 removed, 13 added, 35 nets rerouted, frozen check 7 of 7 | | 0 moved, 5 removed (listed), 24 added, 61 nets rerouted, frozen check 7 of 7 |
| cells | about 73,000 (corrected from the plan's 30,000, Kerry-CE Specification, Utilization and core size) | 72,760 synthesized, 68,693 logic cells | 72,294 synthesized, 68,919 logic cells | 72,831 synthesized, 69,915 logic cells | 72,846 synthesized, 69,941 logic cells |
| power, mixed workload, typical corner | reported | 106.2 mW | 106.2 mW | 117.6 mW at 8.0 ns | 117.7 mW at 8.0 ns |
| sign-off verdict | SIGNOFF PASS | OPEN, latency goal; 27 passed | OPEN, latency goal; 28 passed | OPEN, latency goal; 27 passed | OPEN, latency goal; 28 passed |

## Building and testing

Every target works on one speed grade's pair of levels: `GRADE=115` (the
default; build folders `build/flow` and `build/eco/flow`) or `GRADE=125`
(`build/grade_125/flow` and `build/grade_125/eco/flow`). The grade selects the
sign-off configurations, whose modes give the core period to both SDCs
(`CORE_PERIOD_NS`), the design description (the 125 MHz one is written to
`build/grade_125/design.json` with the core clock at 8.0 ns) and the flow's
grade settings (flow/grade_125.tcl).

The test command, which CI runs at every landing, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) on both 115 MHz revisions and the testbench and coverage
on both 125 MHz revisions, the latency probe over every testbench run with
its bounds on the beats in flight, synthesis and the layout through legal
placement with the floorplan and scan check and the check for unconstrained
endpoints, illegal macros and unconnected supplies, the sign-off command's
early constraint check on the placed DEF, and the equivalence proof of the
placed netlist against the RTL. From a clean clone of commit 63d24a9, with
an empty HOME and nothing else running, `.ci/run` passed in 16 minutes 50
seconds on this machine (21 minutes 21 seconds on commit 6954440 with
`SIGNOFF_CORES=4` beside the DRC runs of run R21; 13 minutes 22 seconds for
release 1.0.1's checks, without the 125 MHz testbench). Commits after
63d24a9 change this README, the run records, and the four-state bench, whose
stop on a missing period could not fire and was taken out (the bench runs
as before with a period given: FOUR-STATE PASS on the 125 MHz layout); `make
ci` does not run that bench.

    make signoff

rebuilds both revisions of every grade in `SIGNOFF_GRADES` (both, by
default) from a clean checkout to GDS, runs the whole sign-off command on
each level, then the project's own checks (floorplan and scan targets, clock
insertion delay and skew, scan shift through every chain, four-state
simulation of the final netlist, equivalence) on each layout, and writes the
hand-off sets, whose manifests name the commit that was checked out when the
run began and say whether the tree differed from it then or was changed by
the run. `make -j2 signoff SIGNOFF_CORES=7` runs the two grades side by
side (1 h 10 min for the 115 MHz grade in run R20; the 125 MHz grade's sign-off was stopped there for want of memory while two extra-rule DRC runs shared the machine, and its second part took 1 h 6 min). With `SIGNOFF_FLAGS=--record` it renews
runs/signoff.csv. `make drc-extra` runs the kit's extra DRC rules on both
layouts of a grade (40 minutes on ten cores for both 115 MHz layouts, run
R14; 45 minutes on ten cores for both 125 MHz layouts, run R21), which the
sign-off configurations leave out. `make eco` builds the ECO revision alone
from the base layout, `make handoff` and `make eco-handoff` write the
hand-off sets (GDS, LEF, netlist, SPEF and Liberty per corner, standalone
SDC per mode and corner, sign-off reports, manifest) into
`build/flow/handoff/kerry_ce_base` and `build/eco/flow/handoff/kerry_ce_eco`
(with `GRADE=125`, `build/grade_125/flow/handoff/kerry_ce_125_base` and
`build/grade_125/eco/flow/handoff/kerry_ce_125_eco`), `make latency_probe`
measures the latency of every symbol and the beats in flight, `make
unit_cells` counts cells per unit, and `make picture` draws the placement
and the routed block.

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
| constraints/ | the constraints of the `func` and `shift` modes, one file each for every grade |
| flow/ | the layout flow by stage, with the 125 MHz grade's own settings |
| tools/ | everything that names the tools: make includes, the synthesis script, hooks |
| scripts/ | the project's own checks and generators |
| eco/ | the ECO revision's patch of the RTL, model and testbench, and its make include |
| signoff/ | the sign-off configurations of the four levels and the part they share, the locked limits of both grades, the IR-drop feed points and the pending rows |
| doc/ | specification, interface, design review, integration notes, ECO revision and release notes |
| runs/ | the run table, a record of each run that decided something, and report excerpts |
