# Kerry-CE

Kerry-CE is the SLDC compression encoder of the LTO drive controller. It takes
uncompressed record data on a 32-bit AXI4-Stream at up to four bytes per cycle,
finds matches in a 1 KB history with four byte lanes, and sends the ECMA-321
SLDC stream on a 64-bit AXI4-Stream. It is one flat block, `kerry_ce`, in
IHP SG13G2 at 115 MHz, in a 125 MHz speed grade of the same RTL and
outline, and on a compact outline with a 17% smaller die at 115 MHz, with
16 SRAM macros (four head banks, four link tables and eight history banks)
and about 73,000 standard cells. It comes in two revisions,
the base revision and the ECO revision, which adds the record reset bit
CONTROL[4] (Kerry-CE ECO Revision). Its documents in doc/ are the Kerry-CE
Specification, Interface, Design Review, Integration Notes, ECO Revision and
Release Notes.

![Routed base layout of kerry_ce at 115 MHz, run R13](doc/images/kerry_ce_layout.png)

## Status

The current state is release 1.2, which adds the compact outline of the
115 MHz block in both revisions (`kerry_ce_compact`, `kerry_ce_compact_eco`).
Run R27 built and judged all six levels with `make signoff` from clean clones
of commit 340c1ef beside the project, in two parts for memory (the compact
and 115 MHz pairs, then the 125 MHz pair). No level is signed off: every one
ended SIGNOFF OPEN, with every check passed but the goals below, and every own
check passed. The released levels rebuilt to their release 1.1 DEF files and
figures. The kit's extra DRC rules found 0 markers on every layout (runs
R14, R21 and R28). CI (`.ci/run`) passed from clean clones with an empty HOME, of 340c1ef in
13 min 5 s and of e1cb6a8 in 24 min 20 s. Commits after 340c1ef change
documents, records and `runs/signoff.csv` only. Open, with their causes in the Kerry-CE Release
Notes:

- the compact die area goal of 3,340,000 um2: the outline is 63%, a die of
  3,439,068 um2, because at 65% the chain street ended 60.3 to 62.3% dense
  against its 60% rule and at 64% setup missed after routing (runs R22 to R26,
  a pending row in both compact levels)
- the latency goal `bench_max_packer_latency_cycles` of at most 13, which
  the one-bank records of DR-24 miss at 21 cycles (a pending row in each level)
- mutant survivors 4 and 113, which reach no port
- metal density, which the chip top fills and checks
- the scrub bubble request of DR-30, which the frozen RTL keeps
- the kit's extra DRC rules, run by `make drc-extra` and not by `make signoff`
- the 115 MHz grade's release 1.0 flow settings, kept to hold its layouts
- the 125 MHz ECO's frozen exceptions, which name cells of the base layout
- the testbench's backpressure run, whose ready shaping and driver wake on
  the same clock edge, so that simulators order them differently (a change to
  the locked testbench, listed and not made)
- the duplicates tool's pairs in the frozen RTL, constraints and latency probe

## Targets and results

| target | required | `kerry_ce` (115 MHz) | `kerry_ce_eco` (115 MHz) | `kerry_ce_125` (125 MHz) | `kerry_ce_125_eco` (125 MHz) | `kerry_ce_compact` | `kerry_ce_compact_eco` |
|---|---|---|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | setup slack >= 0 at 8.695 ns (115 MHz) or 8.0 ns (125 MHz) | +0.264 ns | +0.263 ns | +0.365 ns | +0.166 ns | +0.164 ns | +0.164 ns |
| hold, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.124 ns | +0.124 ns | +0.110 ns | +0.110 ns | +0.112 ns | +0.111 ns |
| register port clock, asynchronous | 50 MHz, crossings bounded by the core period | crossings 8 of 8 | crossings 8 of 8 | crossings 8 of 8 | crossings 8 of 8 | crossings 8 of 8 | crossings 8 of 8 |
| scan shift, both clocks | 25 MHz | slack check 39 of 39 | slack check 39 of 39 | slack check 39 of 39 | slack check 39 of 39 | slack check 39 of 39 | slack check 39 of 39 |
| port budgets | input stream 3.5 ns, output stream 4.3 ns, register port 9 ns | sdc check 23 of 23 | sdc check 23 of 23 | sdc check 23 of 23 | sdc check 23 of 23 | sdc check 23 of 23 | sdc check 23 of 23 |
| core_clk insertion delay from the pin, registers and SRAM pins | <= 3.0 ns | 2.382 ns slow, 1.082 ns fast | 2.382 ns slow, 1.083 ns fast | 2.451 ns slow, 1.173 ns fast | 2.452 ns slow, 1.174 ns fast | 2.372 ns slow, 1.098 ns fast | 2.372 ns slow, 1.098 ns fast |
| core_clk skew, registers and SRAM pins | <= 0.6 ns | 0.422 ns slow, 0.192 ns fast | 0.422 ns slow, 0.192 ns fast | 0.457 ns slow, 0.268 ns fast | 0.457 ns slow, 0.268 ns fast | 0.517 ns slow, 0.280 ns fast | 0.514 ns slow, 0.280 ns fast |
| core outline | 1.5:1 at 52% starting utilization (65% for the compact outline) | 2469.1 x 1644.3 um (1.502:1), 52.1% | unchanged (frozen) | 2469.1 x 1644.3 um, 52.0% | unchanged (frozen) | 2243.0 x 1496.9 um (1.499:1), 62.9% (at 65% the street broke its 60% rule, DR-31) | unchanged (frozen) |
| die area (locked goal) | <= 4,150,000 um2 (3,340,000 um2 compact) | 4,149,580 um2 | unchanged (frozen) | 4,149,580 um2 | unchanged (frozen) | 3,439,068 um2, open against 3,340,000 (R22 to R26) | unchanged (frozen), open |
| pin edges | stream in west, stream out east, rest south | floorplan check 0 misses | unchanged (frozen) | floorplan check 0 misses | unchanged (frozen) | floorplan check 0 misses | unchanged (frozen) |
| layers | signals Metal1 to Metal5, grid TopMetal1, nothing on TopMetal2 | routing check passed | routing check passed | routing check passed | routing check passed | routing check passed | routing check passed |
| static IR drop, fed where the chip's TopMetal2 crosses TopMetal1 | <= 3% per rail | 0.144% worst rail (VSS, 1.73 mV) | 0.144% (VSS, 1.73 mV) | 0.116% worst rail (VSS, 1.39 mV) | 0.116% (VSS, 1.39 mV) | 0.092% worst rail (VDD, 1.10 mV) | 0.092% (VDD, 1.10 mV) |
| throughput, mixed workload | >= 3.0 bytes per cycle | 3.203 (6.8% margin) | 3.203 | 3.203 (400 MB/s at 125 MHz) | 3.203 | 3.203 | 3.203 |
| latency to the packer input (locked goal) | <= 13 cycles | testbench, record ends: 21 in the one-bank records, at most 13 in every other run; probe, every symbol: 23 in the one-bank records, 20 on the mixed workload (R15); open | the same (R20, R15) | the same in cycles (R20; the probe's figures are those of the same RTL, R15); open | the same (R20, R15) | the same in cycles (R27); open | the same (R27); open |
| beats in flight (the DMA skid) | reported | 79 full beats at most, bound 80 for one record (92 for records in full beats); 145 with beats of one to three bytes; skid of 93 beats (R15) | the same (R15) | the same (R15, same RTL and testbench) | the same (R15) | the same (R15, same RTL and testbench) | the same (R15) |
| testbench, coverage, mutants | every run passes, 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 mutants | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 | 12 of 12 runs at 8.0 ns, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 | 12 of 12 runs at 8.0 ns, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 |
| netlist runs | every run on the synthesized and final netlists | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| DRC and LVS | clean, no waiver | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12 |
| DRC with the kit's extra rules | clean | 0 markers, 862 rules (R14, the same DEF) | 0 markers, 862 rules (R14, the same DEF) | 0 markers, 862 rules (R21) | 0 markers, 862 rules (R21) | 0 markers, 862 rules (R28) | 0 markers, 862 rules (R28) |
| ECO disturbance | at most 200 existing cells moved, frozen macros, pins, grid and tree | | 0 moved, 0 removed, 13 added, 35 nets rerouted, frozen check 7 of 7 | | 0 moved, 5 removed (listed), 24 added, 61 nets rerouted, frozen check 7 of 7 | | 0 moved, 0 removed, 14 added, 66 nets rerouted, frozen check 7 of 7 |
| cells | about 73,000 (Kerry-CE Specification, Utilization and core size) | 72,760 synthesized, 68,693 logic cells | 72,294 synthesized, 68,919 logic cells | 72,831 synthesized, 69,915 logic cells | 72,846 synthesized, 69,941 logic cells | 72,760 synthesized, 68,693 logic cells | 72,294 synthesized, 68,919 logic cells |
| power, mixed workload, typical corner | reported | 106.2 mW | 106.2 mW | 117.6 mW at 8.0 ns | 117.7 mW at 8.0 ns | 108.8 mW | 108.8 mW |
| sign-off verdict | SIGNOFF PASS | OPEN, latency goal; 28 passed | OPEN, latency goal; 29 passed | OPEN, latency goal; 28 passed | OPEN, latency goal; 29 passed | OPEN, latency and die area goals; 28 passed | OPEN, latency and die area goals; 29 passed |

Figures are from run R27 (clean clones of commit 340c1ef) unless a cell
names another run; the 115 MHz and 125 MHz figures equal those of R20 on the
same DEF files. Extra DRC rules: R14 (115 MHz, commit 7964d68), R21
(125 MHz, commit d48a229) and R28 (compact, commit bb28e14, whose flow files
are 340c1ef's), each on the DEF files that R27 rebuilt. The latency probe's
figures are R15's (commit c9a9df3) on the same RTL. Clock figures are the
project's clock check on sign-off's corner RC.

## Building and testing

The test command, which CI runs at every landing, is

    make ci

It runs the function checks, the latency probe, synthesis and placement of
the 115 MHz and compact outlines with their checks, and the equivalence
proof. `make signoff` builds, judges and
hands off every level, `make drc-extra` runs the kit's extra DRC rules, and
`GRADE=125` or `GRADE=compact` selects another pair of levels (Kerry-CE
Integration Notes, Building).

## Tools

- `signoff`, the machine's sign-off command, which judges every build (only
  SIGNOFF PASS is signed off)
- the synthesis tool, router, simulator and equivalence checker given in
  tools/README.rst, with their versions and the step each runs
- Verilator, OpenROAD, OpenSTA, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`
  and the open flow's platform files in `$FLOW_HOME`
