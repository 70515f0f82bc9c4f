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

![Routed base layout of kerry_ce at 115 MHz, run R40](doc/images/kerry_ce_layout.png)

## Status

The current state is release 1.5.1, which adds to CI a check of the head
write queues' drain order, bound into the head unit under the testbench:
it judges every drain of every testbench run against round-robin order
(Kerry-CE Specification, Head write queue) and fails on a copy of the RTL
whose pointer stays on the drained entry, a fault that every other test
passes and that shows at the ports only in the cycles of the holds, and so
in what a core reset cuts (run R41). RTL, testbench and layouts are release 1.5's, which mends the register
port in every level: a write that the host shows only while `reg_rst_n` is low is never
performed (Kerry-CE Release Notes, release 1.5). The ten layouts are the
release 1.4 layouts with the mend brought in by an ECO on their routed
databases; the start layouts rebuild to the release 1.4 DEF files. Run R40
judged all ten levels: every one is SIGNOFF OPEN on its goals alone (latency;
die area at the compact pair), with own checks passed and hand-off sets
written. Every earlier ECO script and patch still serves the new layouts. Releases
1.4.1 and 1.4.2 corrected the documents and made CI hold
every level to its constraints. CI passed from a clean clone with an empty
HOME in 11 min 51 s (commit 50cdb77, nothing else running, R41; 10 min 12 s
at commit c1b4560 before the drain order check, R40). Open, one line each (causes in the Kerry-CE Release
Notes):

- latency goal of 13 cycles: 21 in the one-bank records of DR-24, pending at all ten levels
- compact die area goal: 3,439,068 um2 against 3,340,000 (runs R22 to R26)
- `kerry_ce_eco` setup +0.052 ns, down from +0.263 ns, since its tlast inverter now reads behind the port's buffer (R40)
- the kit's extra DRC rules, run by `make drc-extra`, not by `make signoff`, and not run on the release 1.5 layouts
- gated registers take their reset in simulation only with an edge at time zero; opening the gates in reset is left to a later RTL revision (DR-40)
- the power measures on the clock tree and on repair, taken back (runs R35, R36)
- mutant survivors 4 and 113, which reach no port
- the head write queues' drain order is checked on the RTL only, since the check reads registers inside the head unit (R41)
- metal density, which the chip top fills and checks
- the scrub bubble request of DR-30, kept by the frozen RTL
- the 115 MHz grade's release 1.0 flow settings, kept to hold its layouts
- the frozen exceptions of the 125 MHz and low-power ECO levels, which name base-layout cells
- the testbench's backpressure race (a change to the locked testbench, listed and not made)
- repeated code in the frozen RTL, constraints, latency probe, ECO stages and the low-power source copy
- 124 spare clusters against the plan's about 150
- wrong limit: the locked low-power limits keep the plan's 60,000-cell figure against about 73,000 (the check passes)

## Targets and results

| target | required | `kerry_ce` | `kerry_ce_eco` | `kerry_ce_spare` | `kerry_ce_spare_eco` |
|---|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | setup slack >= 0 at 8.695 ns | +0.264 ns | +0.052 ns | +0.304 ns | +0.282 ns |
| hold, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.124 ns | +0.124 ns | +0.122 ns | +0.122 ns |
| register port clock, asynchronous | 50 MHz, crossings bounded by the core period | crossings 8 of 8 | crossings 8 of 8 | crossings 8 of 8 | crossings 8 of 8 |
| scan shift, both clocks | 25 MHz | slack check 39 of 39 | slack check 39 of 39 | slack check 39 of 39 | slack check 39 of 39 |
| port budgets | input stream 3.5 ns, output stream 4.3 ns, register port 9 ns | sdc check 23 of 23 | sdc check 23 of 23 | sdc check 23 of 23 | sdc check 23 of 23 |
| core_clk insertion delay from the pin, registers and SRAM pins | <= 3.0 ns | 2.382 ns slow, 1.082 ns fast | 2.382 ns slow, 1.083 ns fast | 2.512 ns slow, 1.140 ns fast | 2.512 ns slow, 1.140 ns fast |
| core_clk skew, registers and SRAM pins | <= 0.6 ns | 0.422 ns slow, 0.192 ns fast | 0.422 ns slow, 0.192 ns fast | 0.460 ns slow, 0.221 ns fast | 0.460 ns slow, 0.221 ns fast |
| core outline | 1.5:1 at 52% starting utilization | 2469.1 x 1644.3 um (1.502:1), 52.1% | unchanged (frozen) | the same outline, 52.1% without and 52.7% with the spares | unchanged (frozen) |
| die area (locked goal) | <= 4,150,000 um2 | 4,149,580 um2 | unchanged (frozen) | 4,149,580 um2 | unchanged (frozen) |
| pin edges | stream in west, stream out east, rest south | floorplan check 0 misses | unchanged (frozen) | floorplan check 0 misses, every street and unit cell within 99.4 um of a spare cluster (R30) | unchanged (frozen) |
| layers | signals Metal1 to Metal5, grid TopMetal1, nothing on TopMetal2 | routing check passed | routing check passed | routing check passed | routing check passed |
| static IR drop, fed where the chip's TopMetal2 crosses TopMetal1 | <= 3% per rail | 0.144% worst rail | 0.144% | 0.140% worst rail | 0.140% |
| throughput, mixed workload | >= 3.0 bytes per cycle | 3.203 (6.8% margin) | 3.203 | 3.203 | 3.203 |
| latency to the packer input (locked goal) | <= 13 cycles | testbench, record ends: 21 in the one-bank records, at most 13 in every other run; probe, every symbol: 23 in the one-bank records, 20 on the mixed workload (R15); open | the same; open | the same; open | the same; open |
| beats in flight (the DMA skid) | reported | 79 full beats at most, bound 80 for one record (92 for records in full beats); 145 with beats of one to three bytes; skid of 93 beats (R15) | the same (R15) | the same (R15) | the same (R15) |
| testbench, coverage, mutants | every run passes, 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 mutants | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 |
| netlist runs | every run on the synthesized and final netlists | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| DRC and LVS | clean, no waiver | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12, the spare diodes' pins open | 0 markers, LVS 12 of 12, antennas 0 with no diode taken |
| DRC with the kit's extra rules | clean | not run on this layout; 0 markers in 862 rules on the release 1.4 DEF (R14) | not run; 0 on the release 1.4 DEF (R14) | not run; 0 on the release 1.4 DEF (R31) | not run; 0 on the release 1.4 DEF (R31) |
| ECO disturbance | at most 200 existing cells moved, frozen macros, pins, grid and tree | | 13 added, 0 removed, 0 moved, 38 nets rerouted, frozen check 7 of 7 | | 0 added, 0 removed, 0 moved, 0 resized; 36 nets rerouted; 12 spares wired (11 gates, 1 flop); frozen check 9 of 9 with base layers, TopMetal1 and TopVia1 held, no exception |
| cells | about 73,000 (Kerry-CE Specification, Utilization and core size) | 72,309 synthesized, 68,967 logic cells | 72,070 synthesized, 69,009 logic cells | 72,309 synthesized, and 2,108 spare cells in 124 clusters (R30) | 72,070 synthesized; the patch on 11 spare gates and 1 spare flop |
| power, mixed workload, typical corner | reported | 106.15 mW | 106.17 mW | 107.36 mW | 107.36 mW |
| sign-off verdict | SIGNOFF PASS | OPEN, latency goal; 28 passed | OPEN, latency goal; 29 passed | OPEN, latency goal; 28 passed | OPEN, latency goal; 29 passed |

Figures are from run R40 (clean clones at commits 99a61ef, 8879c9f and
b3b8ae6; run record "R40 Release 1.5") unless a cell names another run; all
ten layouts rebuilt to the same DEF files at commit 7f85020. The
latency probe's figures are R15's (commit c9a9df3) on the same datapath RTL.
Clock figures are the project's clock check on sign-off's corner RC.

The derivatives' figures that differ from the 115 MHz grade's, from run R40
(Kerry-CE Integration Notes, 125 MHz grade, Compact outline and Low-power
revision):

| level | setup, hold (ns) | insertion, skew slow (ns) | IR drop | power | die | ECO disturbance | verdict |
|---|---|---|---|---|---|---|---|
| `kerry_ce_125` (8.0 ns) | +0.365, +0.110 | 2.451, 0.457 | 0.116% | 117.65 mW | 4,149,580 um2 | | OPEN, latency goal |
| `kerry_ce_125_eco` | +0.166, +0.110 | 2.452, 0.457 | 0.116% | 117.67 mW | frozen | 24 added, 5 removed (listed), 0 moved, 61 nets, frozen 7 of 7 | OPEN, latency goal |
| `kerry_ce_compact` | +0.164, +0.112 | 2.372, 0.517 | 0.092% | 108.81 mW | 3,439,068 um2, open against 3,340,000 | | OPEN, latency and die area goals |
| `kerry_ce_compact_eco` | +0.164, +0.111 | 2.372, 0.514 | 0.092% | 108.83 mW | frozen | 14 added, 0 removed, 0 moved, 67 nets, frozen 7 of 7 | OPEN, latency and die area goals |
| `kerry_ce_lp` (8.695 ns) | +0.198, +0.114 | 2.788, 0.476 | 0.110% | 99.23 mW, goal 101.0 met | 4,149,580 um2 | | OPEN, latency goal |
| `kerry_ce_lp_eco` | +0.198, +0.114 | 2.788, 0.476 | 0.110% | 99.24 mW | frozen | 20 added, 2 removed (listed), 0 moved, 52 nets, frozen 7 of 7 | OPEN, latency goal |

The low-power levels' power by group and by measure is in the Kerry-CE
Integration Notes, Low-power revision, and runs R32 to R36.

## Building and testing

The test command, which CI runs at every landing, is

    make ci

It runs the function checks of every grade (with mutants on the 115 MHz and
low-power sources), the latency probe, synthesis and placement of every
grade's start layout with their checks, the early sign-off of all ten levels
(base levels on their placed DEF, ECO levels on their synthesized netlist),
the low-power port-trace comparison, the runs from 40 random starts with
their failing case, the head write queues' drain order with its failing
case and the equivalence proof. `make signoff` builds, judges
and hands off every level, `make drc-extra` runs the kit's extra DRC rules,
and `GRADE=125`, `GRADE=compact`, `GRADE=spare` or `GRADE=lp` selects another
pair of levels (Kerry-CE Integration Notes, Building).

## Tools

- `signoff`, the machine's sign-off command, which judges every build (only
  SIGNOFF PASS is signed off)
- the synthesis tool, router, simulator and equivalence checker given in
  tools/README.rst, with their versions and the step each runs
- Verilator, OpenROAD, OpenSTA, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`
  and the open flow's platform files in `$FLOW_HOME`
