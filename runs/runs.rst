=============
Kerry-CE runs
=============

Every layout run that decided something is listed here, failed ones too. Slack
figures from the flow are the router's own estimates at the slow corner with
5% derate and 0.26 ns of setup uncertainty; sign-off figures come from the
sign-off command on extracted parasitics. Cell counts are those of synthesis,
buffers and ties included. Each run has a short record beside this file (R3, R4 and R8 share one, and so do R17 to R19 and R22 to R26).
R27 and R28 have one record, with R27's sign-off excerpts beside it, and so
do R30 and its excerpts, and R31 and its excerpts; R29 has its own record.
R32 has one record, R33 to R36 share one, R37 has one with its
sign-off excerpts, and so does R38. R39 has one record, and R40 one with
its sign-off excerpts. R41, a check of the head write queues' drain order
on the RTL, built no layout and has one record.
The clock check of the R11 layouts on corner parasitics, which changed no
layout, has a record of its own.

.. list-table:: Layout runs
   :header-rows: 1
   :widths: 6 14 12 12 10 10 10 8 18

   * - Run
     - Design
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - R1
     - queues of 4, W = 8
     - route
     - -4.707
     - -192.5
     - -0.025
     - 0
     - 0
     - 63,962 cells, 1.900 mm2
   * - R2
     - as R1, crossing and scan-pin constraints
     - GDS, sign-off
     - +0.019 (sign-off -2.175)
     - 0 (sign-off -899.5)
     - +0.054 (sign-off shift -1.07)
     - 0
     - 0
     - 64,438 cells, 1.905 mm2
   * - R3
     - queues of 8, W = 8
     - GDS
     - +0.365
     - 0
     - +0.074
     - 0
     - 0
     - 66,539 cells
   * - R4
     - queues of 12, W = 6
     - placement
     - +0.745
     - 0
     - -0.369
     - 0.0996 (placer)
     - not routed
     - 72,321 cells, 1.987 mm2
   * - R5
     - queues of 12, W = 6, commit 0352220
     - GDS, sign-off FAIL
     - +0.300 (sign-off -0.276)
     - 0 (sign-off -1.584)
     - +0.120 (sign-off +0.089)
     - 0
     - 0 (sign-off 120)
     - 72,305 cells, die 4.141 mm2
   * - R6
     - R5 with margins and scan_en tree, commit 4ee157f
     - GDS, timing checks only
     - +0.508 (sign-off -0.058)
     - 0 (sign-off -0.073)
     - +0.117
     - 0
     - 0
     - 72,305 cells, die 4.141 mm2
   * - R7
     - R6 with 0.8 ns margin and 3 um macro halo, commit aa66b51
     - GDS, SIGNOFF PASS
     - +0.755 (sign-off +0.137)
     - 0 (sign-off 0)
     - +0.122 (sign-off +0.120)
     - 0
     - 0 (sign-off 0)
     - 72,305 cells, die 4.141 mm2
   * - R8
     - ``make signoff`` from a clean checkout of commit 96a42fc
     - GDS, SIGNOFF PASS, own checks passed
     - sign-off +0.137
     - 0
     - sign-off +0.120
     - 0
     - 0
     - 72,305 cells, die 4.141 mm2
   * - R9
     - write-ring stall fix and new testbench cases, commit af624f8
     - GDS, SIGNOFF OPEN (latency run), own checks passed
     - sign-off +0.289
     - 0
     - sign-off +0.122
     - 0
     - 0
     - 72,760 cells, die 4.150 mm2
   * - R10
     - record reset ECO on the R9 layout, working tree after commit 6a727d3
     - ECO stage, sign-off of the ECO (layout checks pass)
     - sign-off +0.289
     - 0
     - sign-off +0.122
     - 0
     - 0
     - 13 cells added, 0 moved, 26 nets rerouted
   * - R11
     - ``make signoff`` of both revisions from a clean checkout of commit b86450d
     - GDS, SIGNOFF OPEN for both (latency run), own checks passed
     - sign-off +0.289 (both)
     - 0
     - sign-off +0.122 (both)
     - 0
     - 0
     - 72,760 cells, die 4.150 mm2; ECO 13 cells more
   * - R12
     - tree builder's skew bound 0.25 ns in place of 0.4, commit 6c674d2 and the setting
     - GDS, sign-off timing groups only
     - +0.823 (sign-off +0.264)
     - 0
     - +0.127 (sign-off +0.124)
     - 0
     - not run
     - 72,760 cells, die 4.150 mm2
   * - R12 trial
     - tree builder's skew bound 0.3 ns, same commit (record R12)
     - GDS, clock check only
     - +0.798 (global route -1.156)
     - 0
     - +0.128
     - 0
     - not run
     - 1,721 hold buffers; skew 0.504 ns slow, not kept
   * - gating trials
     - stage-1 registers behind a clock gate, two synthesis draws on commit 174f96d (record "Stage-1 clock gating trial")
     - GDS, power check only
     - -0.691 and +0.688 (flow)
     - not read
     - not read
     - 0
     - not run
     - total power +0.57 and +0.42 mW against the base, not kept
   * - R13 stopped
     - ``make signoff`` of commit fd9afb1, stopped after the base sign-off when the record-end check was refined
     - GDS, base sign-off unfinished
     - not judged
     - 
     - 
     - 0
     - DRC stopped
     - same DEF files as R13
   * - R13
     - ``make signoff`` of both revisions from a clean checkout of commit fd45066, release 1.0
     - GDS, SIGNOFF OPEN for both (latency goal), own checks passed
     - sign-off +0.264 (ECO +0.263)
     - 0
     - sign-off +0.124 (both)
     - 0
     - 0; extra rules not finished (0 in R14)
     - 72,760 cells, die 4.150 mm2; ECO 13 cells more
   * - R14
     - the R13 layouts rebuilt from commit d891810, the kit's extra DRC rules on both (``make drc-extra``)
     - GDS, DRC with the extra rules
     - as R13
     - 
     - 
     - 0
     - 0 in 862 rules, both revisions
     - same DEF files as R13
   * - R15
     - latency probe with the beats in flight, both revisions (RTL only)
     - testbench runs
     - not judged
     - 
     - 
     - 
     - 
     - 79 full beats in flight at most (bound 80)
   * - R16
     - ``make signoff`` of both revisions from a clean checkout of commit a3d51ae, release 1.0.1
     - GDS, SIGNOFF OPEN for both (latency goal), own checks passed
     - sign-off +0.264 (ECO +0.263)
     - 0
     - sign-off +0.124 (both)
     - 0
     - 0 (extra rules in R14)
     - same DEF files as R13
   * - R17
     - 125 MHz grade: the 1.0 flow at 8.0 ns, base revision, sign-off timing group
     - GDS, sign-off timing
     - +0.281 (sign-off -0.170, 3 endpoints)
     - 0 (sign-off -0.238)
     - +0.121 (sign-off +0.115)
     - 0
     - not run
     - 72,847 cells, core 2467.7 x 1644.3 um; core reset port buffer removed
   * - R18
     - 125 MHz grade: transitions held to 0.8 ns, port buffers kept, routed repair on corner capacitance, 1.0 outline; first 125 MHz ECO
     - GDS, sign-off timing (base); ECO timing and frozen
     - +0.456 (sign-off +0.365; ECO -0.623)
     - 0 (ECO sign-off -28.36)
     - +0.129 (sign-off +0.110)
     - 0
     - not run
     - base DEF MD5 1d660623; ECO: 5 removed cells fail the frozen check
   * - R19
     - 125 MHz ECO with its touched nets buffered
     - GDS, ECO sign-off timing and frozen
     - sign-off +0.166
     - 0
     - sign-off +0.110
     - 0
     - not run
     - 8 buffers, 39 nets routed again, ECO DEF MD5 564dd010
   * - R20 stopped (twice)
     - ``make -j2 signoff`` of commits 8bd54c0 and 3fb0b69: parallel stages of one grade raced on the synthesis inputs; then both grades built in build/flow, since the 125 MHz make took the 115 MHz folder from the environment
     - synthesis, then ECO edits (mixed netlists)
     - not judged
     - 
     - 
     - 
     - 
     - make fixed in commits 3fb0b69 and d48a229
   * - R20
     - ``make -j2 signoff`` of all four levels from a clean clone of commit d48a229, release 1.1
     - GDS, SIGNOFF OPEN for all four (latency goal), own checks passed; the 125 MHz sign-off was run again after a kill for want of memory
     - sign-off +0.264, ECO +0.263 (115 MHz); +0.365, ECO +0.166 (125 MHz)
     - 0
     - sign-off +0.124 (115 MHz), +0.110 (125 MHz)
     - 0
     - 0 (extra rules: R14 at 115 MHz, R21 at 125 MHz)
     - DEF files of R13 (115 MHz) and R18, R19 (125 MHz)
   * - R21
     - the kit's extra DRC rules on both 125 MHz layouts (``make drc-extra GRADE=125``)
     - GDS, DRC with the extra rules
     - as R20
     - 
     - 
     - 0
     - 0 in 862 rules, both 125 MHz layouts
     - same DEF files as R20
   * - R22
     - compact outline at 65%: street sized from its cells, corridors by their logic, 1.0 closure settings
     - GDS, floorplan check, sign-off slack and electrical
     - +0.613 (sign-off +0.174)
     - 0
     - +0.132 (sign-off +0.103)
     - 0
     - not run
     - core 2208.5 x 1474.2 um; street 60.3% dense, over the 60% rule
   * - R23
     - 65% with a density cap over the street (caps 0.50 to 0.95 of the placement target)
     - placement; GDS and sign-off slack and electrical at cap 0.85
     - +0.560 at cap 0.85 (sign-off: recovery -0.164, 42 slew and capacitance misses); global route -1.171 to -3.497
     - 
     - sign-off +0.123
     - 
     - not run
     - street 41.7 to 55.3%, channels and east corridor 69 to 86%
   * - R24
     - 65% with a taller street, a placement target of 0.58, or the 125 MHz closure settings
     - placement; GDS and sign-off slack and electrical with the 125 MHz settings
     - +0.799 (sign-off +0.673, 125 MHz settings)
     - 0
     - sign-off +0.122
     - 
     - not run
     - street 60.3%, 61.9% and 62.3%, all over the 60% rule
   * - R25
     - 64%, street at 55% and at 50%
     - GDS (street at 55%); clock tree (street at 50%, stopped)
     - -0.709 (street at 55%); -1.227 after the clock tree (street at 50%)
     - -31.722
     - +0.098
     - 
     - not run
     - core 2225.8 x 1485.5 um; street 58.9%; misses at the head bank write data and the clock gate enables of the history
   * - R26
     - 63%, the compact outline, both revisions
     - GDS, sign-off slack, electrical and frozen, own checks
     - +0.220 (sign-off +0.164, ECO +0.164)
     - 0
     - +0.133 (sign-off +0.112, ECO +0.111)
     - 0
     - not run
     - core 2243.0 x 1496.9 um, die 3,439,068 um2; street 58.2%; DEF MD5 430fdcdd, ECO 4832c527
   * - R27
     - ``make signoff`` of all six levels from clean clones of commit 340c1ef beside the project, release 1.2, in two parts (compact and 115 MHz pairs, then 125 MHz)
     - GDS, SIGNOFF OPEN for all six (latency goal; die area goal at the compact levels), own checks passed
     - sign-off +0.264, ECO +0.263 (115 MHz); +0.365, ECO +0.166 (125 MHz); +0.164, ECO +0.164 (compact)
     - 0
     - sign-off +0.124 (115 MHz), +0.110 (125 MHz), +0.112 and +0.111 (compact)
     - 0
     - 0 (main rules, all six)
     - DEF files of R13, R18, R19 and R26; compact die 3,439,068 um2, final utilization 70.3%
   * - R28
     - the kit's extra DRC rules on both compact layouts (``make -j2 drc-extra GRADE=compact``)
     - GDS, DRC with the extra rules
     - as R27
     - 
     - 
     - 0
     - 0 in 862 rules, both compact layouts
     - same DEF files as R27 (430fdcdd, 4832c527)
   * - R29
     - the spare revision and its metal-only ECO, development: cluster lattices laid for 100 um (reach missed) and 90 um, ECO spare choice by distance, with a second pass, and by slack-weighted distance
     - GDS, sign-off of the base, sign-off groups of the ECO, checks seen to fail
     - -0.219, -2.265, then +0.735 and +0.604 (ECO, flow); base sign-off +0.304
     - 0
     - +0.125 (flow); base sign-off +0.122
     - 0
     - 0 (main rules, base)
     - 124 clusters, 2,108 spare cells, 25,423 um2; street 55.0%; reach 99.4 um; DEF MD5 db552dc6, ECO a9f63dbe
   * - R30
     - release 1.3 from clean clones of commit 4f1fade beside the project: the 115 MHz pair by ``make -j2 signoff``, the spare pair by the same steps by hand after a memory stop, the 125 MHz and compact layouts rebuilt
     - GDS, SIGNOFF OPEN for the 115 MHz and spare pairs (latency goal), own checks passed; 125 MHz and compact not judged
     - sign-off +0.264, ECO +0.263 (115 MHz); +0.304, ECO +0.282 (spare)
     - 0
     - sign-off +0.124 (115 MHz), +0.122 (spare)
     - 0
     - 0 (main rules); extra rules not finished on the spare layouts
     - DEF files of R13, R18, R19, R26 and R29; ECO on spares: 0 added, removed, moved or resized, 36 nets, frozen 9 of 9
   * - R31
     - release 1.3, second part, in the clean clones of commit 4f1fade: ``make -j2 signoff SIGNOFF_GRADES="125 compact"``, then ``make -j2 drc-extra GRADE=spare``
     - GDS, SIGNOFF OPEN for the 125 MHz and compact pairs (latency goal; die area goal at the compact levels), own checks passed; DRC with the extra rules on both spare layouts
     - sign-off +0.365, ECO +0.166 (125 MHz); +0.164, ECO +0.164 (compact)
     - 0
     - sign-off +0.110 (125 MHz), +0.112 and +0.111 (compact)
     - 0
     - 0 (main rules, the four levels); 0 in 862 rules, both spare layouts
     - DEF files of R27 and R29, figures equal to R27's
   * - R32
     - power of the release 1.0 layout by group (``signoff run --only power``, ``scripts/power_groups.py``)
     - power check
     - 
     - 
     - 
     - 
     - 
     - DEF 4ae57577; 106.15 mW
   * - R33
     - low-power RTL, registers gated (the patch without its skipped reads), ``GRADE_DIR=build/lp_reg``
     - GDS, power check
     - +0.622 (flow)
     - 0
     - +0.135 (flow)
     - 0
     - 
     - 102.47 mW
   * - R34
     - low-power RTL, registers gated and reads skipped (``lp/low_power.patch``)
     - GDS, power and slack checks
     - +0.767 (flow); sign-off +0.198
     - 0
     - sign-off +0.115
     - 0
     - 
     - 99.23 mW; DEF 5d9e9d8f
   * - R35
     - trials of the clock tree on R34: cluster diameter 100 um (a); tree buffers without buf_16 (b)
     - GDS, power and slack checks
     - sign-off +0.230 (a), +0.205 (b)
     - 0
     - sign-off +0.114 (a), +0.106 (b)
     - 0
     - 
     - 98.79 (a), 98.42 mW (b); both taken back
   * - R36
     - trials of repair on the corners' wire capacitance with smaller margins (five settings)
     - GDS, power and slack checks
     - sign-off +0.236 to -0.366
     - 0 to -0.044 (flow)
     - sign-off +0.077 to +0.109
     - 0
     - 
     - 96.96 to 98.77 mW; taken back
   * - R37
     - release 1.4 in a clean clone beside the project, commits 43cd908 to 4daaa01 (pulled in place): ``make signoff SIGNOFF_GRADES=lp`` and its steps by hand, ``make -j2 drc-extra GRADE=lp``, the eight released DEF files rebuilt
     - GDS; ``kerry_ce_lp`` SIGNOFF OPEN (latency goal), own checks passed; ``kerry_ce_lp_eco`` SIGNOFF FAIL (mutant check's unmutated both_resets run), first ECO layout -0.026 ns
     - sign-off +0.198 (base), +0.198 (ECO), first ECO layout -0.026
     - 0
     - sign-off +0.114 (base), +0.115 (ECO)
     - 0
     - 0 (main rules, both); 0 in 862 rules (base)
     - 99.23 and 99.24 mW; DEF 5d9e9d8f, ECO dcd9b9a7; the eight released DEF files rebuilt identical
   * - R38
     - release 1.4 at commit ba59156 in R37's clone, in parts: ``make -j2 signoff SIGNOFF_GRADES="lp 125"``, ``make signoff`` of the 115 MHz and compact pairs (the 115 MHz ECO sign-off killed for memory once and run again), ``make drc-extra-eco GRADE=lp``; the spare pair rebuilt, not judged; runs from random starts
     - GDS; eight levels SIGNOFF OPEN (goals; ``kerry_ce_lp_eco`` also its mutant check's ``tool:`` row), own checks passed
     - sign-off as R30, R31 and R37
     - 0
     - sign-off as R30, R31 and R37
     - 0
     - 0 (main rules, eight levels); 0 in 862 rules (low-power ECO)
     - all ten DEF files rebuilt identical; figures as before
   * - R39
     - the mended register port, a new run of all ten levels at commit 0e15407 (clone rel15); taken back
     - GDS; ECO stage stopped on two levels until mended; sign-off slack checks on four
     - sign-off +0.393 (``kerry_ce``), -0.204 (``kerry_ce_eco``), -0.236 (``kerry_ce_spare_eco``), -0.936 (``kerry_ce_lp``); flow -0.338 (``kerry_ce_125_eco``)
     - 
     - sign-off +0.123 (``kerry_ce``)
     - 0
     - 0
     - 114 endpoints missed on ``kerry_ce_lp``; the release layouts kept instead
   * - R40
     - release 1.5: the start layouts (release 1.4 DEF files rebuilt) and the register port's ECO on them, the record reset ECO on those; clones rel15 (99a61ef) and rel15b (8879c9f, b3b8ae6)
     - GDS; all ten levels SIGNOFF OPEN (goals), own checks passed, hand-offs written
     - sign-off +0.264, +0.052 (115 MHz); +0.365, +0.166 (125 MHz); +0.164, +0.164 (compact); +0.304, +0.282 (spare); +0.198, +0.198 (low-power)
     - 0
     - sign-off +0.110 to +0.124
     - 0
     - 0 (main rules, ten levels)
     - base ECOs 3 to 4 cells added, 1 removed; DEF files in the run record
   * - R41
     - release 1.5.1: the head write queues' drain order check on the release 1.5 RTL (commit 50cdb77) and on a copy with the pointer fault
     - simulation only; no layout
     -
     -
     -
     -
     -
     - 165,531 drains in order on the RTL; the fault failed all twelve runs

.. list-table:: Testbench throughput and latency on the RTL
   :header-rows: 1
   :widths: 40 18 18 24

   * - Change
     - Bytes per cycle
     - Worst port latency
     - Runs passing (port limit)
   * - queues of 4, first integration
     - 2.878
     - 21
     - 1 of 11 (15)
   * - queues of 8
     - 3.131
     - 22
     - not counted (15)
   * - bubbles deferred at record ends
     - 3.125
     - 20
     - not counted (15)
   * - packer without window-close stalls
     - 3.139
     - 18
     - 9 of 11 (17)
   * - queues of 12
     - 3.203
     - 16
     - 11 of 11 (17)
   * - compare width 6
     - 3.203
     - 16
     - 11 of 11 (17)
   * - release testbench, latency judged as a goal
     - 3.203
     - 25
     - 12 of 12 (derived record-end bound, 26 at the ports)
