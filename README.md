# Kerry-CE

Kerry-CE is the SLDC compression encoder of the LTO drive controller. It takes
uncompressed record data on a 32-bit AXI4-Stream at up to four bytes per cycle,
finds matches in a 1 KB history with four byte lanes, and sends the ECMA-321
SLDC stream on a 64-bit AXI4-Stream. It is one flat block, `kerry_ce`, in
IHP SG13G2 at 115 MHz, and in a 125 MHz speed grade of the same RTL and
outline, with 16 SRAM macros (four head banks, four link tables and eight
history banks) and about 73,000 standard cells. It comes in two revisions,
the base revision and the ECO revision, which adds the record reset bit
CONTROL[4] (Kerry-CE ECO Revision). Its documents in doc/ are the Kerry-CE
Specification, Interface, Design Review, Integration Notes, ECO Revision and
Release Notes.

![Routed base layout of kerry_ce at 115 MHz, run R13](doc/images/kerry_ce_layout.png)

## Status

The current state is release 1.1, commit 184ecb0. Run R20
built and judged all four levels with `make -j2 signoff` from a clean clone
of commit d48a229, and the commits from there to the tag change no layout
input. All four passed every sign-off check but the latency goal, and every
own check. The kit's extra DRC rules found 0 markers on every layout (run
R14, commit 7964d68, and run R21 on the R20 DEF files). Open as of run R20
(commit d48a229), with their causes and the earlier releases in the Kerry-CE
Release Notes:

- the latency goal `bench_max_packer_latency_cycles` of at most 13, which
  the one-bank records of DR-24 miss at 21 cycles (a pending row in each level)
- mutant survivors 4 and 113, which reach no port
- metal density, which the chip top fills and checks
- the scrub bubble request of DR-30, which the frozen RTL keeps
- the kit's extra DRC rules, run by `make drc-extra` and not by `make signoff`
- the 115 MHz grade's release 1.0 flow settings, kept to hold its layouts
- the 125 MHz ECO's frozen exceptions, which name cells of the base layout
- the duplicates tool's pairs in the frozen RTL, constraints and latency probe

## Targets and results

| target | required | `kerry_ce` (115 MHz) | `kerry_ce_eco` (115 MHz) | `kerry_ce_125` (125 MHz) | `kerry_ce_125_eco` (125 MHz) | `kerry_ce_compact` | `kerry_ce_compact_eco` |
|---|---|---|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | setup slack >= 0 at 8.695 ns (115 MHz) or 8.0 ns (125 MHz) | +0.264 ns | +0.263 ns | +0.365 ns | +0.166 ns | not yet run | not yet run |
| hold, every mode and corner, 0.05 ns uncertainty | >= 0 | +0.124 ns | +0.124 ns | +0.110 ns | +0.110 ns | not yet run | not yet run |
| register port clock, asynchronous | 50 MHz, crossings bounded by the core period | crossings 8 of 8 | crossings 8 of 8 | crossings 8 of 8 | crossings 8 of 8 | not yet run | not yet run |
| scan shift, both clocks | 25 MHz | slack check 39 of 39 | slack check 39 of 39 | slack check 39 of 39 | slack check 39 of 39 | not yet run | not yet run |
| port budgets | input stream 3.5 ns, output stream 4.3 ns, register port 9 ns | sdc check 23 of 23 | sdc check 23 of 23 | sdc check 23 of 23 | sdc check 23 of 23 | not yet run | not yet run |
| core_clk insertion delay from the pin, registers and SRAM pins | <= 3.0 ns | 2.382 ns slow, 1.082 ns fast | 2.382 ns slow, 1.083 ns fast | 2.451 ns slow, 1.173 ns fast | 2.452 ns slow, 1.174 ns fast | not yet run | not yet run |
| core_clk skew, registers and SRAM pins | <= 0.6 ns | 0.422 ns slow, 0.192 ns fast | 0.422 ns slow, 0.192 ns fast | 0.457 ns slow, 0.268 ns fast | 0.457 ns slow, 0.268 ns fast | not yet run | not yet run |
| core outline | 1.5:1 at 52% starting utilization, the same in both grades | 2469.1 x 1644.3 um (1.502:1), 52.1% | unchanged (frozen) | 2469.1 x 1644.3 um, 52.0% | unchanged (frozen) | not yet run | not yet run |
| die area (locked goal) | <= 4,150,000 um2 | 4,149,580 um2 | unchanged (frozen) | 4,149,580 um2 | unchanged (frozen) | not yet run | not yet run |
| pin edges | stream in west, stream out east, rest south | floorplan check 0 misses | unchanged (frozen) | floorplan check 0 misses | unchanged (frozen) | not yet run | not yet run |
| layers | signals Metal1 to Metal5, grid TopMetal1, nothing on TopMetal2 | routing check passed | routing check passed | routing check passed | routing check passed | not yet run | not yet run |
| static IR drop, fed where the chip's TopMetal2 crosses TopMetal1 | <= 3% per rail | 0.144% worst rail (VSS, 1.73 mV) | 0.144% (VSS, 1.73 mV) | 0.116% worst rail (VSS, 1.39 mV) | 0.116% (VSS, 1.39 mV) | not yet run | not yet run |
| throughput, mixed workload | >= 3.0 bytes per cycle | 3.203 (6.8% margin) | 3.203 | 3.203 (400 MB/s at 125 MHz) | 3.203 | not yet run | not yet run |
| latency to the packer input (locked goal) | <= 13 cycles | testbench, record ends: 21 in the one-bank records, at most 13 in every other run; probe, every symbol: 23 in the one-bank records, 20 on the mixed workload (R15); open | the same (R20, R15) | the same in cycles (R20; the probe's figures are those of the same RTL, R15); open | the same (R20, R15) | not yet run | not yet run |
| beats in flight (the DMA skid) | reported | 79 full beats at most, bound 80 for one record (92 for records in full beats); 145 with beats of one to three bytes; skid of 93 beats (R15) | the same (R15) | the same (R15, same RTL and testbench) | the same (R15) | not yet run | not yet run |
| testbench, coverage, mutants | every run passes, 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 mutants | 12 of 12 runs, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 | 12 of 12 runs at 8.0 ns, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 | 12 of 12 runs at 8.0 ns, 98% lines, 96.6% branches, 29 of 30 and 19 of 20 | not yet run | not yet run |
| netlist runs | every run on the synthesized and final netlists | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | not yet run | not yet run |
| DRC and LVS | clean, no waiver | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12 | 0 markers, LVS 12 of 12 | not yet run | not yet run |
| DRC with the kit's extra rules | clean | 0 markers, 862 rules (R14, the same DEF) | 0 markers, 862 rules (R14, the same DEF) | 0 markers, 862 rules (R21) | 0 markers, 862 rules (R21) | not yet run | not yet run |
| ECO disturbance | at most 200 existing cells moved, frozen macros, pins, grid and tree | | 0 moved, 0 removed, 13 added, 35 nets rerouted, frozen check 7 of 7 | | 0 moved, 5 removed (listed), 24 added, 61 nets rerouted, frozen check 7 of 7 | | not yet run |
| cells | about 73,000 (Kerry-CE Specification, Utilization and core size) | 72,760 synthesized, 68,693 logic cells | 72,294 synthesized, 68,919 logic cells | 72,831 synthesized, 69,915 logic cells | 72,846 synthesized, 69,941 logic cells | not yet run | not yet run |
| power, mixed workload, typical corner | reported | 106.2 mW | 106.2 mW | 117.6 mW at 8.0 ns | 117.7 mW at 8.0 ns | not yet run | not yet run |
| sign-off verdict | SIGNOFF PASS | OPEN, latency goal; 27 passed | OPEN, latency goal; 28 passed | OPEN, latency goal; 27 passed | OPEN, latency goal; 28 passed | not yet run | not yet run |

Figures are from run R20 (clean clone of commit d48a229) unless a cell names
another run. The 115 MHz columns are R20 on the release 1.0 DEF files, with
R14's extra DRC rules (commit 7964d68, the same DEF files) and R15's latency
probe (commit c9a9df3, on the RTL that release 1.1 keeps). The 125 MHz
columns are R20 on the DEF files of runs R18 and R19, with R21's extra DRC
rules on the same files and R15's probe. The compact levels of release 1.2
have not been run. Clock figures are the project's clock check on sign-off's
corner RC.

## Building and testing

The test command, which CI runs at every landing, is

    make ci

It runs the function checks, the latency probe, synthesis and placement with
their checks, and the equivalence proof. `make signoff` builds, judges and
hands off every level, `make drc-extra` runs the kit's extra DRC rules, and
`GRADE=125` selects the 125 MHz grade (Kerry-CE Integration Notes, Building).

## Tools

- `signoff`, the machine's sign-off command, which judges every build (only
  SIGNOFF PASS is signed off)
- the synthesis tool, router, simulator and equivalence checker given in
  tools/README.rst, with their versions and the step each runs
- Verilator, OpenROAD, OpenSTA, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`
  and the open flow's platform files in `$FLOW_HOME`
