# Kerry-CE

Kerry-CE is the SLDC compression encoder of the LTO drive controller. It takes
uncompressed record data on a 32-bit AXI4-Stream at up to four bytes per cycle,
finds matches in a 1 KB history with four byte lanes, and sends the ECMA-321
SLDC stream on a 64-bit AXI4-Stream. It is one flat block, `kerry_ce`, in
IHP SG13G2 at 115 MHz, with 16 SRAM macros and about 73,000 standard cells,
in five pairs of levels: the 115 MHz block, a 125 MHz speed grade, a compact
outline with a 17% smaller die, a spare revision whose ECO changes metal
masks only, and a low-power revision of the same function. Each pair has a
base revision and an ECO revision, which adds the record reset bit
CONTROL[4] (Kerry-CE ECO Revision). The documents in doc/ are the Kerry-CE
Specification, Interface, Design Review, Integration Notes, ECO Revision and
Release Notes.

![Routed base layout of kerry_ce at 115 MHz, run R13](doc/images/kerry_ce_layout.png)

## Status

The current state is release 1.4.1, which corrects the documents (Kerry-CE
Release Notes, release 1.4.1) and keeps release 1.4's RTL and layouts.
Release 1.4 adds the low-power revision of the
115 MHz block, `kerry_ce_lp` and its ECO revision `kerry_ce_lp_eco`: the
same function at every port, period and outline at 99.23 mW, against
106.2 mW and a goal of 101.0 mW. Run R38 judged the levels again at commit
ba59156 in a clean clone beside the project: eight levels are SIGNOFF OPEN,
seven on their goals alone (latency; die area at the compact pair) and
`kerry_ce_lp_eco` on the latency goal and its mutant check's pending `tool:`
row; the spare
pair was rebuilt to its released DEF files but not judged again. The mutant
check's miss on `kerry_ce_lp_eco` in R37 is the check's (a reset low from
time zero gets no edge in its simulator, so the seed decides the run at
every level); `make reset-starts` stands in, passing from 40 seeds on the
115 MHz and low-power RTL and their ECO revisions. CI passed from a clean clone of ba59156 with an empty HOME in
14 min 6 s, beside the release run's hand-offs. Open, one line each (causes in the Kerry-CE Release Notes):

- `kerry_ce_spare` and `kerry_ce_spare_eco` not judged again in release 1.4 (time; DEF files rebuilt identical in R38)
- `kerry_ce_lp_eco`: mutant check open as the check's (`tool:` row); `make reset-starts` stands in (R38, DR-40)
- gated registers take their reset in simulation only with an edge at time zero; opening the gates in reset is left to a later RTL revision (DR-40)
- latency goal of 13 cycles: 21 in the one-bank records of DR-24, pending at all ten levels
- compact die area goal: 3,439,068 um2 against 3,340,000 (runs R22 to R26)
- the power measures on the clock tree and on repair, taken back (runs R35, R36)
- mutant survivors 4 and 113, which reach no port
- metal density, which the chip top fills and checks
- the scrub bubble request of DR-30, kept by the frozen RTL
- the kit's extra DRC rules, run by `make drc-extra`, not by `make signoff`
- the 115 MHz grade's release 1.0 flow settings, kept to hold its layouts
- the frozen exceptions of the 125 MHz and low-power ECO levels, which name base-layout cells
- the testbench's backpressure race (a change to the locked testbench, listed and not made)
- repeated code in the frozen RTL, constraints, latency probe, ECO stages and the low-power source copy
- 124 spare clusters against the plan's about 150

## Targets and results

| target | required | `kerry_ce` | `kerry_ce_eco` | `kerry_ce_spare` | `kerry_ce_spare_eco` |
|---|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | setup slack >= 0 at 8.695 ns | +0.264 ns | +0.263 ns | +0.304 ns | +0.282 ns |
| hold, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.124 ns | +0.124 ns | +0.122 ns | +0.122 ns |
| register port clock, asynchronous | 50 MHz, crossings bounded by the core period | crossings 8 of 8 | crossings 8 of 8 | crossings 8 of 8 | crossings 8 of 8 |
| scan shift, both clocks | 25 MHz | slack check 39 of 39 | slack check 39 of 39 | slack check 39 of 39 | slack check 39 of 39 |
| port budgets | input stream 3.5 ns, output stream 4.3 ns, register port 9 ns | sdc check 23 of 23 | sdc check 23 of 23 | sdc check 23 of 23 | sdc check 23 of 23 |
| core_clk insertion delay from the pin, registers and SRAM pins | <= 3.0 ns | 2.382 ns slow, 1.082 ns fast | 2.382 ns slow, 1.083 ns fast | 2.512 ns slow, 1.140 ns fast (8,146 sinks, 122 of them spare flops) | 2.512 ns slow, 1.140 ns fast |
| core_clk skew, registers and SRAM pins | <= 0.6 ns | 0.422 ns slow, 0.192 ns fast | 0.422 ns slow, 0.192 ns fast | 0.460 ns slow, 0.221 ns fast | 0.460 ns slow, 0.221 ns fast |
| core outline | 1.5:1 at 52% starting utilization | 2469.1 x 1644.3 um (1.502:1), 52.1% | unchanged (frozen) | the same outline, 52.1% without and 52.7% with the spares | unchanged (frozen) |
| die area (locked goal) | <= 4,150,000 um2 | 4,149,580 um2 | unchanged (frozen) | 4,149,580 um2 | unchanged (frozen) |
| pin edges | stream in west, stream out east, rest south | floorplan check 0 misses | unchanged (frozen) | floorplan check 0 misses, street 55.0% dense, every street and unit cell within 99.4 um of a spare cluster | unchanged (frozen) |
| layers | signals Metal1 to Metal5, grid TopMetal1, nothing on TopMetal2 | routing check passed | routing check passed | routing check passed | routing check passed |
| static IR drop, fed where the chip's TopMetal2 crosses TopMetal1 | <= 3% per rail | 0.144% worst rail (VSS, 1.73 mV) | 0.144% (VSS, 1.73 mV) | 0.140% worst rail (VSS, 1.67 mV) | 0.140% (VSS, 1.67 mV) |
| throughput, mixed workload | >= 3.0 bytes per cycle | 3.203 (6.8% margin) | 3.203 | 3.203 | 3.203 |
| latency to the packer input (locked goal) | <= 13 cycles | testbench, record ends: 21 in the one-bank records, at most 13 in every other run; probe, every symbol: 23 in the one-bank records, 20 on the mixed workload (R15); open | the same (R30, R15) | the same (R30); open | the same (R30); open |
| beats in flight (the DMA skid) | reported | 79 full beats at most, bound 80 for one record (92 for records in full beats); 145 with beats of one to three bytes; skid of 93 beats (R15) | the same (R15) | the same (R15, same RTL and testbench) | the same (R15) |
| testbench, coverage, mutants | every run passes, 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 mutants | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 |
| netlist runs | every run on the synthesized and final netlists | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| DRC and LVS | clean, no waiver | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12, the spare diodes' pins open | 0 markers, LVS 12 of 12, antennas 0 with no diode taken |
| DRC with the kit's extra rules | clean | 0 markers, 862 rules (R14, the same DEF) | 0 markers, 862 rules (R14, the same DEF) | 0 markers, 862 rules (R31) | 0 markers, 862 rules (R31) |
| ECO disturbance | at most 200 existing cells moved, frozen macros, pins, grid and tree | | 0 moved, 0 removed, 13 added, 35 nets rerouted, frozen check 7 of 7 | | 0 added, 0 removed, 0 moved, 0 resized; 36 nets rerouted; frozen check 9 of 9 with base layers, TopMetal1 and TopVia1 held, no exception |
| cells | about 73,000 (Kerry-CE Specification, Utilization and core size) | 72,760 synthesized, 68,693 logic cells | 72,294 synthesized, 68,919 logic cells | 72,760 synthesized, and 2,108 spare cells in 124 clusters | 72,294 synthesized; the patch on 11 spare gates and 1 spare flop |
| power, mixed workload, typical corner | reported | 106.2 mW | 106.2 mW | 107.4 mW | 107.4 mW |
| sign-off verdict | SIGNOFF PASS | OPEN, latency goal; 28 passed | OPEN, latency goal; 29 passed | OPEN, latency goal; 28 passed | OPEN, latency goal; 29 passed |

Figures are from run R30 (clean clones of commit 4f1fade) unless a cell
names another run (R31 ran in the same clones); the 115 MHz figures equal those of R27 and R20 on the same
DEF files, and run R38 (commit ba59156) judged both 115 MHz levels again with
the same figures. Extra DRC rules: R14 (commit 7964d68) on the DEF files that R30
rebuilt. The latency probe's figures are R15's (commit c9a9df3) on the same
RTL. Clock figures are the project's clock check on sign-off's corner RC.

The derivatives' figures that differ from the 115 MHz grade's, from their own
runs (Kerry-CE Integration Notes, 125 MHz grade, Compact outline and Low-power
revision):

| level | setup, hold (ns) | insertion, skew slow (ns) | IR drop | power | die | ECO disturbance | verdict |
|---|---|---|---|---|---|---|---|
| `kerry_ce_125` (8.0 ns) | +0.365, +0.110 | 2.451, 0.457 | 0.116% | 117.6 mW | 4,149,580 um2 | | OPEN, latency goal (R38) |
| `kerry_ce_125_eco` | +0.166, +0.110 | 2.452, 0.457 | 0.116% | 117.7 mW | frozen | 0 moved, 5 removed (listed), 24 added, 61 nets, frozen 7 of 7 | OPEN, latency goal (R38) |
| `kerry_ce_compact` | +0.164, +0.112 | 2.372, 0.517 | 0.092% | 108.8 mW | 3,439,068 um2, open against 3,340,000 | | OPEN, latency and die area goals (R38) |
| `kerry_ce_compact_eco` | +0.164, +0.111 | 2.372, 0.514 | 0.092% | 108.8 mW | frozen | 0 moved, 0 removed, 14 added, 66 nets, frozen 7 of 7 | OPEN, latency and die area goals (R38) |
| `kerry_ce_lp` (8.695 ns) | +0.198, +0.114 | 2.789, 0.476 | 0.110% | 99.23 mW, goal 101.0 met | 4,149,580 um2 | | OPEN, latency goal (R38) |
| `kerry_ce_lp_eco` | +0.198, +0.114 | 2.789, 0.476 | 0.110% | 99.24 mW | frozen | 0 moved, 2 removed (listed), 20 added, 36 nets, frozen 7 of 7 | OPEN, latency goal and the mutant check's `tool:` row (R38); extra-rule DRC 0 markers (R38) |

Run R38 judged the 125 MHz, compact and low-power levels at commit ba59156
on the DEF files of R27 (MD5 1d660623, 564dd010, 430fdcdd, 4832c527) and R37
(5d9e9d8f, dcd9b9a7), with the figures of R31 and R37; the extra-rule DRC of
the 125 MHz and compact layouts is R21 and R28, of the low-power ones R37 and
R38. The low-power levels' power by group and by measure is in the Kerry-CE
Integration Notes, Low-power revision, and runs R32 to R36.

## Building and testing

The test command, which CI runs at every landing, is

    make ci

It runs the function checks, the latency probe, synthesis and placement of
the 115 MHz and compact outlines and of the spare and low-power revisions
with their checks, the low-power port-trace comparison, the runs from 40
random starts with their failing case and the equivalence proof. `make signoff` builds, judges and hands off every level, `make
drc-extra` runs the kit's extra DRC rules, and `GRADE=125`, `GRADE=compact`,
`GRADE=spare` or `GRADE=lp` selects another pair of levels (Kerry-CE
Integration Notes, Building).

## Tools

- `signoff`, the machine's sign-off command, which judges every build (only
  SIGNOFF PASS is signed off)
- the synthesis tool, router, simulator and equivalence checker given in
  tools/README.rst, with their versions and the step each runs
- Verilator, OpenROAD, OpenSTA, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`
  and the open flow's platform files in `$FLOW_HOME`
