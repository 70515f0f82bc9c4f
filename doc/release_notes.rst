======================
Kerry-CE Release Notes
======================

Release 1.5.1
=============

Release 1.5.1 adds a check to the landing check alone: RTL, testbench,
constraints, flow and layouts are those of release 1.5, and run R40's
verdicts stand.

Every other test of the landing check passes on a one-line fault in the head
unit: the first drain's next pointer taken as ``(e + 0) % DEPTH`` in place of ``(e + 1)
% DEPTH`` in ``rtl/kce_head.sv``, so that a bank's pointer stays on the entry
that an edge with one drain took. It changes no symbol of a finished record,
since every look-up sees T[h] exactly whichever entries have drained, and the
testbench passes every run with it. It changes which entries stay in the
queue to take merges, and so the holds: ``s_axis_tready`` differs first at
core_clk cycle 799 of ``+test=workload``, the runs end up to 621 cycles
apart, and in the two runs whose core resets cut records at fixed cycles,
different beats leave before a cut (run R41). The testbench judges the data
and the latency bounds, not the cycle of each hold, so it passes. At the
ports the fault shows only in cycles that no requirement fixes, so the
missing test is a check of the drain order itself.

.. list-table:: Changes in release 1.5.1
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Change
     - Record
   * - drain order check
     - ``tests/head_queue_check.sv``, bound into the head unit under the
       unchanged testbench, judges every drain of every run against
       round-robin order with a pointer of its own, and an entry's wait
       against 11 drains of others; ``make head-queue-check`` runs it on a
       grade's RTL and its ECO revision
     - run R41
   * - its failing case
     - ``make head-queue-check-test`` runs it on a copy of the RTL with the
       fault above, and must see it fail; it failed all twelve runs
     - run R41
   * - landing check
     - the 115 MHz ECO part runs ``head-queue-check-test`` after the runs
       from random starts, and the low-power part runs ``head-queue-check``
     - run R41
   * - specification
     - Kerry-CE Specification, Head write queue, states the drain order, the
       wait bound and the check
     -
   * - scripts
     - ``scripts/design_copy.py`` makes the copy of the RTL with one line
       changed for this check and for the lost-reset runs
     -

Listed: the check reads registers inside the head unit, so it runs on the
RTL only, not on the netlists; the 125 MHz, compact and spare grades have the
115 MHz head unit and are not run separately; every run reaches the wait
bound of 11, which round-robin order allows. The landing check's time is in
run R41's record.

Release 1.5
===========

Release 1.5 mends the register port in every level: the held request fields
(write flag, address, data) load only at the start of a new request while
the port's synchronized reset is high, so a write that the host shows only
while ``reg_rst_n`` is low is never performed (Kerry-CE Interface, Resets,
``reg_rst_n`` alone). Before, with the port in reset, the fields reloaded
from the pins at every reg_clk edge, and the core could perform them under
the abandoned access's handshake. The locked testbench's ``+test=reg_reset``
now holds that case; it failed on the release 1.4 RTL and passes on the
mended RTL of every revision. Nothing else changes in function.

All ten layouts are the release 1.4 layouts with the mend brought in by the
ECO stage on their routed databases: each grade's start layout, built from
the RTL with the released register port (``eco/start_register_port.patch``),
rebuilds to its release 1.4 DEF file; the base revision is the ECO stage on
it, a few cells in the register port; and the ECO revision is the record
reset patch's edits, found on the start RTL, replayed on the base revision
(Kerry-CE Integration Notes, Building). A new run of every level on the
mended RTL missed setup on four levels and was taken back (run R39).

Changes
-------

.. list-table:: Changes in release 1.5
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Change
     - Record
   * - register port
     - ``request_start`` also needs the port's reset high
       (``rtl/kce_reg_port.sv``); Kerry-CE Specification, Clocks, resets,
       scan and clock gating, and design review DR-10 say so
     - runs R39, R40
   * - testbench
     - the locked testbench with ``write_shown_in_reset`` in
       ``+test=reg_reset`` (16 reset offsets after a registered write)
     - run R39
   * - start layouts
     - the layout stages run on the start RTL in each grade's
       ``start/flow``; ``make start-TARGET`` runs a layout target there
     - run R40
   * - base revisions
     - the ECO stage on the start layout's routed database
     - run R40
   * - ECO revisions
     - the record reset patch's edits found on the start RTL, replayed on
       the base revision's routed database
     - run R40
   * - ECO stage
     - a new cell that reads an input port takes the port's buffer output;
       a repair cell that reads a removed cell's output beside the moved
       loads follows them; a new cell that connects only to new cells is
       placed in the second pass; a new cell whose name the block has stops
       the stage with that name
     - runs R39, R40
   * - open items
     - the low-power ECO level's mutant-check ``tool:`` row dropped: the
       check passes on this testbench and RTL
     - run R40

No script or patch of an earlier ECO or metal change was left unused by the
new layouts: the record reset patch, both ECO stages, the spare mapping and
the levels' frozen exceptions all serve the R40 layouts.

Results
-------

.. list-table:: Release 1.5 levels (sign-off, run R40)
   :header-rows: 1
   :widths: 22 16 16 12 34

   * - Level
     - Setup, hold (ns)
     - Power (mW)
     - IR drop
     - Verdict
   * - ``kerry_ce``
     - +0.264, +0.124
     - 106.15
     - 0.144%
     - OPEN, latency goal; 28 passed
   * - ``kerry_ce_eco``
     - +0.052, +0.124
     - 106.17
     - 0.144%
     - OPEN, latency goal; 29 passed; 13 cells added, none moved
   * - ``kerry_ce_125``
     - +0.365, +0.110
     - 117.65
     - 0.116%
     - OPEN, latency goal; 28 passed
   * - ``kerry_ce_125_eco``
     - +0.166, +0.110
     - 117.67
     - 0.116%
     - OPEN, latency goal; 29 passed; 24 added, 5 removed (listed)
   * - ``kerry_ce_compact``
     - +0.164, +0.112
     - 108.81
     - 0.092%
     - OPEN, latency and die area goals; 28 passed
   * - ``kerry_ce_compact_eco``
     - +0.164, +0.111
     - 108.83
     - 0.092%
     - OPEN, latency and die area goals; 29 passed; 14 added
   * - ``kerry_ce_spare``
     - +0.304, +0.122
     - 107.36
     - 0.140%
     - OPEN, latency goal; 28 passed
   * - ``kerry_ce_spare_eco``
     - +0.282, +0.122
     - 107.36
     - 0.140%
     - OPEN, latency goal; 29 passed; metal only, 12 spares wired
   * - ``kerry_ce_lp``
     - +0.198, +0.114
     - 99.23
     - 0.110%
     - OPEN, latency goal; 28 passed; power goal 101.0 mW met
   * - ``kerry_ce_lp_eco``
     - +0.198, +0.114
     - 99.24
     - 0.110%
     - OPEN, latency goal; 29 passed; 20 added, 2 removed (listed)

Every level's own checks passed and its hand-off set was written with the
hand-off timing matching sign-off. Against release 1.4 every figure is the
same within the last digit but the 115 MHz ECO level's setup slack (+0.052
ns against +0.263 ns); the start layouts are the release 1.4 DEF files, and
each base revision's ECO added three or four cells in the register port. The
landing check passed from clean clones in 11 min 28 s and 13 min 18 s
(run R40).

Open items
----------

- The latency goal of 13 cycles: 21 in the one-bank records of design review
  DR-24, pending at all ten levels, as before.
- The compact die area goal: 3,439,068 um2 against 3,340,000, as before.
- The 115 MHz ECO level's setup slack is +0.052 ns, against +0.263 ns in
  release 1.4: its rebuilt tlast inverter now reads ``s_axis_tlast`` behind
  the port's buffer, on the ready path, and that grade's ECO stage does not
  size new cells for setup.
- The kit's extra DRC rules were not run on the release 1.5 layouts.
- The rest as in release 1.4 (the README's list).

Release 1.4.2
=============

Release 1.4.2 changes the landing check alone: RTL, testbench, constraints,
flow and layouts are those of release 1.4.1.

.. list-table:: Changes in release 1.4.2
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Change
   * - early sign-off of every level
     - ``make ci`` runs ``signoff run --early`` on all ten levels: each base
       level on its grade's placed DEF (the 125 MHz base level is now placed
       in CI too, so its 8.0 ns period and maximum-delay bounds are held at
       every landing), each ECO level on its synthesized netlist (``make
       eco-early``), where no taps are judged, since its layout needs the
       routed base
   * - mutants of the low-power sources
     - ``make ci`` runs the mutant check on the low-power RTL and its ECO
       revision (``ci-lp-mutants``), whose RTL is not the other grades'; the
       other speed grade, the compact outline and the spare revision run the
       115 MHz RTL, whose mutants CI checks
   * - parts
     - the grades' source copies are made first (``ci-sources``), and eight
       parts run side by side; a part that runs beside another of the same
       grade reads the copies without making them again (``SOURCES_MADE=1``),
       and a function run names its output folder (``FUNCTION_RUN``)

No step of the landing check is left out for time or tools. The landing
check's time is in the run record of release 1.5.

Release 1.4.1
=============

Release 1.4.1 corrects the documents alone. RTL, testbench, constraints,
flow and layouts are release 1.4's, and no layout was run for it.

.. list-table:: Corrections in release 1.4.1
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Where
     - Now
   * - WINDOW's range
     - Kerry-CE Interface, register map, WINDOW; Kerry-CE Specification, R15
     - 0 disables the fallback; 1 to 4 are not allowed
   * - what a core reset loses
     - Kerry-CE Interface, Resets, ``core_rst_n`` alone; Kerry-CE
       Integration Notes, Streams
     - every record whose packet's tlast beat has not been taken is lost,
       and the DMA buffer sends every such record again
   * - lifetime of head entries
     - Kerry-CE Specification, R4
     - an entry never becomes valid again once its age passes 960, since the
       scrubber makes it a stale marker before its age wraps
   * - width of win_bytes
     - Kerry-CE Specification, R15
     - win_bytes does not wrap
   * - when 13 cycles are met
     - Kerry-CE Interface, Latency at the ports
     - met except where stage-1 holds, or more than one bubble, fall in the
       interval
   * - minimum reset lengths
     - Kerry-CE Interface, Minimum reset lengths; Kerry-CE Integration
       Notes, Register port and resets
     - ``core_rst_n`` at least 100 ns and at least 5 reg_clk cycles,
       ``reg_rst_n`` at least 60 ns and at least 3 reg_clk cycles
   * - a stopped reg_clk
     - Kerry-CE Interface, Resets, ``reg_rst_n`` alone
     - reg_clk may stop while reg_rst_n is held low
   * - the core clock tree
     - Kerry-CE Specification, Clocks, resets, scan and clock gating
     - about 8,000 registers

Release 1.4
===========

Release 1.4 adds the low-power revision of the 115 MHz block in both
revisions, the levels ``kerry_ce_lp`` (base) and ``kerry_ce_lp_eco`` (the
record reset ECO on its routed database), on the locked low-power limits,
which hold release 1.0's and a power goal of at most 101.0 mW. Macros,
period, outline, pin edges, layers, grid, SDCs, port budgets and testbench
are release 1.0's; the RTL is release 1.0's with ``lp/low_power.patch``
applied, and gives the same values in the same cycles at every port on every
testbench run. The released levels keep their layouts (the same DEF files).

Changes
-------

.. list-table:: Changes in release 1.4
   :header-rows: 1
   :widths: 26 52 22

   * - Item
     - Change
     - Record
   * - power by group
     - ``scripts/power_groups.py`` splits the sign-off power check's
       per-instance power by unit, clock gate (with its enable's duty), tree
       level and SRAM kind (with enables per cycle), from the check's own
       activity.
     - run R32
   * - low-power pair in make
     - ``GRADE=lp`` selects the low-power levels, their build folders
       (``build/lp/``) and ``flow/grade_lp.tcl``; the sources are a copy of
       the RTL, models and testbench with ``lp/low_power.patch`` applied, and
       the ECO revision applies the record reset patch on top of it. ``make
       signoff`` runs all five pairs; ``make ci`` runs the low-power levels'
       testbench and coverage, places the base with its checks and early
       sign-off, and compares the port traces.
     - commits d1829ed, c41b555, 43cd908
   * - register gating
     - The head write queues' index and value registers load on a gate a bank
       enabled by the stage 1 lanes of that bank; the history read-data
       registers on a gate a channel and bank enabled by the registered read
       issue (Kerry-CE Specification, Low-power revision): 3.68 mW.
     - run R33
   * - skipped reads
     - A verify that starts at byte 0, 1 or 2 of its word does not enable the
       next word's bank, and a head read that a queued write supplies is not
       issued; every scheduler still counts the slot (design review DR-37):
       3.24 mW.
     - run R34
   * - port traces
     - ``make port-traces GRADE=lp`` compares every port at every rising edge
       of both clocks on all twelve testbench runs, for the base and the ECO
       revisions; ``make port-traces-test GRADE=lp`` must see it fail on a
       trace with one value changed.
     - commit d1829ed, runs R34, R37
   * - ECO setup sizing
     - ``eco_repair_timing``: where a grade sets it (the low-power grade
       alone), the ECO stage sizes its new cells and buffers the touched nets
       for setup, with every start cell and untouched net held. The first
       low-power ECO layout missed sign-off setup by 0.026 ns without it.
     - commit 4daaa01, run R37
   * - spare-diode antenna repair
     - ``make eco-antenna-test GRADE=spare`` makes an antenna violation on
       purpose in a scratch ECO layout and sees the spare diode repair mend
       it; the repair aims at the gate farthest from the net's diodes, and a
       violation left after three rounds stops the stage.
     - commit 61cd8ef
   * - runs from random starts
     - ``make reset-starts`` runs the testbench's random-start run
       (``+test=both_resets +verilator+rand+reset+2``) from simulator seeds 1
       to 40 on a grade's RTL and its ECO revision, in a build that gives a
       reset low from time zero its edge; ``make reset-starts-test`` must see
       it fail with one register's reset taken out. Both are in CI. They
       stand in for the mutant check's run without a mutant, which the
       simulator's seed decides (design review DR-40).
     - commit ba59156, run R38
   * - documents
     - The README is short again, with one line for each open item; project
       files speak of repeated code alone.
     -

Findings of the release 1.3 review
----------------------------------

- The README and these notes named a development tool in the open items;
  project files now speak of repeated code alone.
- The README had grown to 130 lines; its status is a few sentences again and
  each open item one line, with the causes here.
- The spare-diode antenna repair of the metal-only ECO had never run on a
  violation. ``make eco-antenna-test GRADE=spare`` makes one on purpose: a net
  without a driver joins spare gates ``spare_000_nand2_1_1`` and
  ``spare_059_nand2_1_1``, 2,348.6 um apart, and is routed with the patch
  without the router's antenna cure. The antenna check then found that net in
  violation, the stage wired ``spare_000_antennanp_1`` to it, 29.0 um from
  the gate, routed it again, and the next check found no violation. Two
  earlier tries made no violation: routed without bridges, and with a far
  spare gate on a driven patch net, the driver's diffusion protected the
  gates; and the router, left to its own cure, placed a diode cell of its own,
  which the stage's disturbance check stopped on (245,015 cells before,
  245,016 after).

Results
-------

Run R37 built both low-power levels from a clean clone of the project beside
it and judged them (record "R37 Release 1.4"). ``kerry_ce_lp`` ended SIGNOFF
OPEN at commit 43cd908, and again with the same figures at 4daaa01: 28 checks passed, and of the goals only the latency
goal is open, with the power goal met at 99.226 mW. The first ECO layout
failed sign-off setup by 0.026 ns on the ready path, whose last two cells are
the ECO's, and its frozen check named two removed cells that the
configuration did not list; the ECO stage now sizes its new cells for setup
in this grade (commit 4daaa01), the configuration names the two cells, and
``kerry_ce_lp_eco`` then met setup (+0.198 ns) and passed the frozen check 7
of 7, but ended SIGNOFF FAIL on the mutant check alone: its run of
``+test=both_resets +verilator+rand+reset+2`` without a mutant, on the RTL as
the check's own reader takes it, saw output beats of random data at 195.7 ns,
just after the resets.

Run R38 found the cause (record "R38 Release 1.4: runs from random starts,
and the release run's parts"; design review DR-40). The run starts from
random two-state values, in which the synchronized core reset can be low
from time zero; the simulator then gives it no falling edge, so the
flip-flops behind clock gates that stay shut through the reset keep their
random values (the stage 4 and 5 tokens on ``advance_clk``), where silicon
clears them by the reset's level. The simulator's seed decides the run at
every level: the check's own builds fail it with seeds 5 and 20 on the
release 1.0 RTL and with seed 10 on ``kerry_ce_lp``, and it passed at the
released levels with seed 1 by the draw of start values. Built so that such a
reset gets its edge at time zero, the run passes from all 40 seeds on the
base, low-power and both ECO revisions, and fails from 32 of 40 with the
packer's occupancy reset taken out; ``make reset-starts`` and ``make
reset-starts-test`` run this, in CI too, and the mutant item of
``kerry_ce_lp_eco`` is a ``tool:`` row of ``signoff/pending``.

R38 then judged eight levels again at commit ba59156 in R37's clone, in
parts (its record), and every layout there rebuilt to its released DEF file.
All eight ended SIGNOFF OPEN with the figures of runs R30, R31 and R37:
``kerry_ce``, ``kerry_ce_125`` and ``kerry_ce_lp`` on the latency goal,
``kerry_ce_compact`` on the latency and die area goals, the three ECO levels
of these grades likewise with 29 checks passed, and ``kerry_ce_lp_eco`` on
the latency goal and its mutant check's ``tool:`` row, with 28 passed. The
kit's extra DRC rules passed on the final low-power ECO layout (0 markers in
862 rules). The sign-off of ``kerry_ce_eco`` was killed once for lack of
memory, beside three other heavy runs, and passed on its second run. The
spare pair was rebuilt to its released DEF files but not judged again, for
lack of time; it is listed below.

.. list-table:: Low-power revision, runs R37 and R38
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - kerry_ce_lp
     - kerry_ce_lp_eco
   * - power, mixed workload, typical corner (goal at most 101.0 mW)
     - 99.23 mW (106.15 mW in release 1.0)
     - 99.24 mW
   * - setup slack, slow corner, 5% OCV, 0.26 ns uncertainty
     - +0.198 ns
     - +0.198 ns (the first ECO layout -0.026 ns)
   * - hold slack, every mode and corner
     - +0.114 ns
     - +0.115 ns
   * - core_clk insertion slow / fast, skew slow / fast (clock check)
     - 2.789 / 1.254 ns; 0.476 / 0.203 ns
     - the same as the base, 8,033 sinks
   * - static IR drop, worst rail
     - 0.110% (VSS, 1.32 mV)
     - 0.110%
   * - DRC (main rules), LVS, antennas
     - 0 markers, LVS passed, 0 nets
     - 0 markers, LVS passed, 0 nets
   * - DRC with the kit's extra rules
     - 0 markers in 862 rules (6,292 s, on the GDS of the same DEF)
     - 0 markers in 862 rules (6,973 s, run R38 on the final layout)
   * - cells, cell area, wire
     - 72,592 synthesized; 1,341,950 um2; 6,807,180 um
     - 72,741 synthesized; 1,342,200 um2; 6,811,200 um
   * - ECO disturbance
     -
     - 0 moved, 2 removed (named in the frozen exceptions), 20 added (13 of the patch, 7 of repair), 36 nets routed again, frozen 7 of 7
   * - port traces against the base RTL, every testbench run
     - the same in 181,427 sampled edges
     - the same in 194,452 sampled edges
   * - goals
     - latency 21 cycles (open); power, throughput, die area met
     - latency 21 cycles (open); power 99.24 mW, throughput, die area met

Every own check passed on ``kerry_ce_lp``: floorplan and scan (0 misses,
street 53.1% dense), clock insertion and skew, scan shift through the eight
chains, the four-state run and equivalence of the placed netlist to the
low-power RTL. On ``kerry_ce_lp_eco`` the clock check passed with the base's figures; scan shift through the eight chains, the four-state run and equivalence of the final netlist to the patched low-power RTL passed too. The sign-off excerpts are in runs/ (record "R37
sign-off excerpts").

Open items
----------

.. list-table:: Open items of release 1.4
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Cause and state
   * - mutant check of ``kerry_ce_lp_eco``
     - Open as the check's (a ``tool:`` row): its run without a mutant starts
       from random two-state values, and its simulator gives a reset that is
       low from time zero no edge, so the flip-flops behind clock gates that
       stay shut through the reset keep their start values; with seed 1 this
       fails at this level, with other seeds at every level (run R38).
       ``make reset-starts`` stands in, from 40 seeds in a build that gives
       the reset its edge, and passes on the 115 MHz and low-power revisions. The level is not
       signed off.
   * - reset of the gated registers in simulation
     - The RTL leaves the clock gates to their enables during reset, so any
       simulation from two-state start values needs the reset's edge at time
       zero to clear the gated registers (design review DR-40); opening the
       gates while the reset is held would remove the need, and is left to a
       later RTL revision.
   * - latency goal
     - Open at all ten levels (design review DR-24); the low-power levels give
       the base RTL's port traces and so its 21 cycles.
   * - spare pair
     - ``kerry_ce_spare`` and ``kerry_ce_spare_eco`` were not judged again in
       release 1.4, for lack of time in the release run: R38 rebuilt their
       DEF files to the MD5 of run R30 (db552dc6, a9f63dbe) at commit
       ba59156, and no file that their sign-off reads changed except
       ``signoff/pending``, in rows of other levels.
   * - clock tree and repair measures
     - Taken back (runs R35, R36): fuller leaves saved 0.43 mW against an
       estimate of 1 mW, the tree without buf_16 saved 0.81 mW but made a head
       SRAM's clock pin the last sink, and repair aimed at smaller margins
       saved 0.52 mW where sign-off setup stayed over +0.10 ns. The low-power
       revision keeps the 115 MHz grade's flow settings.
   * - insertion delay
     - 0.4 ns longer than release 1.0's, from the second gate level of the
       gated registers; within the 3.0 ns limit.
   * - frozen exceptions of ``kerry_ce_lp_eco``
     - Like those of ``kerry_ce_125_eco``, they name the two cells that the
       ECO removes (``remap50605``, ``remap50606``) by the layout's own names;
       a base layout rebuilt with other names needs the list renewed, and the
       frozen check fails until it is.
   * - repeated code
     - The port trace's port list repeats the block's, as a bound module's
       must, and the low-power grade's source copy in ``grades.mk`` repeats
       the ECO revision's copy in ``eco/eco.mk`` (copy, patch, design
       description); the earlier repeats stay as in release 1.3. The ECO
       antenna test's route option (``-skip_antennas``) stands in
       ``flow/eco_metal.tcl`` beside the older ``-bridge_antennas``, not in
       the router's hook in tools/.
   * - earlier items
     - The compact die area goal, the compact corridor weights, the
       testbench race in the backpressure run, mutant survivors 4 and 113
       (also on the low-power RTL), metal density at the chip top, the DR-30
       scrub bubble, the kit's extra DRC rules outside ``make signoff``, the
       115 MHz grade's 1.0 settings, the 125 MHz ECO's frozen exceptions and
       the spare cluster count stay as in release 1.3.

Release 1.3
===========

Release 1.3 adds the spare revision of the 115 MHz block in both revisions,
the levels ``kerry_ce_spare`` (base revision with spare cells) and
``kerry_ce_spare_eco`` (the record reset ECO as a change of metal and via
masks only), on the locked spare limits, which hold release 1.0's. RTL, SRAM
macros, period, outline, pin edges, layers, SDCs, testbench and targets are
release 1.0's. The base layout holds 124 clusters of spare cells, and the
ECO maps its new logic onto them, wires them in, and places, moves, resizes
and removes no cell. The released levels keep their layouts (the same DEF
files).

Changes
-------

.. list-table:: Changes in release 1.3
   :header-rows: 1
   :widths: 26 52 22

   * - Item
     - Change
     - Record
   * - spare pair in make
     - ``GRADE=spare`` selects the spare levels, their build folders
       (``build/spare/``) and the settings in ``flow/grade_spare.tcl``, with
       the 115 MHz design description. ``make signoff`` runs all four pairs;
       ``make ci`` checks the spare levels' limits and places the spare base
       with its floorplan check and early sign-off.
     - commits ee09fea, 60f0df0
   * - spare clusters
     - ``flow/spares.tcl`` makes the clusters after global placement, before
       scan stitching and the clock tree, at points found from the
       floorplan's regions: a lattice over the chain street, one around the
       register block, register port and input unit, a 250 um grid over the
       rest, and two reg_clk clusters beside the register port. Each holds 11
       gates, a scan flop, 3 ties and 2 diodes (Kerry-CE Specification, Spare
       cells; design review DR-32 to DR-34).
     - commit ee09fea, run R29
   * - floorplan check
     - On a layout with spares, the floorplan check asks every cluster to be
       full and every cell of the street and of the three units to lie within
       100 um of a cluster; it failed on the first lattice (2,477 cells up to
       156 um away) and passes on the second (99.4 um).
     - commit ee09fea, run R29
   * - metal-only ECO
     - ``flow/eco_metal.tcl``: the patch's new logic is mapped onto the spare
       types by synthesis (``scripts/eco_patch.py``, ``tools/eco_map.tcl``);
       each gate takes a free spare by slack-weighted distance, a new register
       only a spare flop of its clock root and reset net, checked again
       before routing; only touched nets are routed again, with the router's
       antenna cure held to metal bridges and spare diodes for what remains.
     - commits a39a52b, cdefcb1, aa0f12e, run R29
   * - checks seen to fail
     - ``make eco-flop-check-test GRADE=spare`` (the register offered reg_clk
       spare flops stops before routing) and ``make eco-unequal GRADE=spare``
       (the ECO's netlist against the unpatched RTL's synthesis fails
       equivalence on 3 registers).
     - run R29
   * - masks and picture
     - ``scripts/eco_masks.py`` lists the masks that an ECO changes from the
       two DEF files; ``make spare-picture`` marks the clusters on the routed
       picture.
     - commit cdefcb1
   * - landing check in parts
     - ``make ci`` runs its six parts side by side (the 115 MHz function
       checks of each revision, the 115 MHz layout steps, and a part for each
       other grade), each on folders of its own: 10 min 57 s from a clean
       clone against 36 min 29 s one part after another. No check was added
       or left out.
     - commit 359bda3, run R31

Results
-------

Run R30 built the 115 MHz and spare pairs from clean clones of commit
4f1fade beside the project and judged them: all four levels ended SIGNOFF
OPEN, with every check passed but the latency goal, and every own check
passed. The first part, ``make -j2 signoff SIGNOFF_GRADES="spare 115"``, lost
the spare base's sign-off to the kernel's out-of-memory killer while two
extra-rule DRC runs of the spare layouts ran beside it; the spare pair was
then built and judged in a clone of its own by the same steps by hand. The
125 MHz and compact layouts were rebuilt there to their R27 DEF files.

Run R31 judged those four levels in the same clean clones with ``make -j2
signoff SIGNOFF_GRADES="125 compact"``: all four ended SIGNOFF OPEN on their
goals alone (latency, and die area at the compact levels), with R27's
figures, every own check passed and every hand-off timing check matched
sign-off. It also ran the kit's extra DRC rules on both spare layouts
(``make -j2 drc-extra GRADE=spare``): 0 markers in 862 rules on each. So all
eight levels of release 1.3 are judged from clean clones of commit 4f1fade,
in three parts (record "R31 Release 1.3, second part").

The sign-off command's notes on closing, corrected after release 1.2, were
read again against this flow. The block is flat, with no partition and no
timing view of its own, and its SDCs create no generated clock, so the notes
on timing views with several corners loaded and on divided clocks do not
apply. The note on antennas at a hardened block's edge does not apply
either: the SRAM macros are the kit's, and their LEF views carry antenna
values, which the router's antenna check reads. The pending rows hold no
item that blames the sign-off command, so none was tried again.

.. list-table:: Spare revision, run R30
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - kerry_ce_spare
     - kerry_ce_spare_eco
   * - spare clusters, cells
     - 124 clusters, 2,108 cells, 25,423 um2
     - 12 spares taken, 0 diodes
   * - starting utilization, floorplan's cells
     - 52.05% without, 52.68% with the spares
     - frozen
   * - chain street density, reach of the clusters
     - 55.0% (53.8% in release 1.0); 99.4 um at most
     - frozen
   * - setup slack, slow corner, 5% OCV, 0.26 ns uncertainty
     - +0.304 ns
     - +0.282 ns
   * - hold slack, every mode and corner
     - +0.122 ns
     - +0.122 ns
   * - core_clk sinks, insertion slow / fast, skew slow / fast
     - 8,146; 2.512 / 1.140 ns; 0.460 / 0.221 ns
     - the same
   * - static IR drop, worst rail
     - 0.140% (VSS, 1.67 mV)
     - 0.140%
   * - power, mixed workload, typical corner
     - 107.4 mW (106.2 mW in release 1.0)
     - 107.4 mW
   * - DRC (main rules), LVS, antennas
     - 0 markers, LVS passed, 0 nets
     - 0 markers, LVS passed, 0 nets
   * - DRC with the kit's extra rules (run R31)
     - 0 markers in 862 rules
     - 0 markers in 862 rules
   * - ECO disturbance
     -
     - 0 added, 0 removed, 0 moved, 0 resized, 36 nets rerouted, frozen 9 of 9
       with base layers, TopMetal1 and TopVia1 held and no exception
   * - masks changed by the ECO
     -
     - Metal1 to Metal5, Via1 to Via4; base layers, TopVia1 and TopMetal1
       unchanged
   * - goals
     - latency 21 cycles (open)
     - latency 21 cycles (open)

The ECO's netlist is proved equal to the resynthesized patched RTL (the
sign-off command's equiv and the team's equivalence checker) and unequal to the unpatched RTL's
synthesis on 3 registers (run R29). The sign-off excerpts are in runs/
(record "R30 sign-off excerpts").

Open items
----------

.. list-table:: Open items of release 1.3
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Cause and state
   * - cluster count
     - 124 clusters against the plan's about 150: the macros and their halos
       leave rows for only 42 points of the 250 um grid outside what the dense
       lattices reach (Kerry-CE Specification, Spare cells).
   * - repeaters and diodes in the metal-only ECO
     - The record reset ECO needed neither a repeater nor a diode, so the
       diode path of the stage has not run on a real violation; the stage
       inserts no repeater of its own and stops only on the checks above.
   * - latency goal
     - Open at all eight levels, as in release 1.2 (design review DR-24).
   * - earlier items
     - The compact die area goal, the compact corridor weights, the
       testbench race in the backpressure run, mutant survivors 4 and 113,
       metal density at the chip top, the DR-30 scrub bubble, the kit's extra
       DRC rules outside ``make signoff``, the 115 MHz grade's 1.0 settings
       and the 125 MHz ECO's frozen exceptions stay as in release 1.2.


Release 1.2
===========

Release 1.2 adds a compact outline of the 115 MHz block in both revisions, the
levels ``kerry_ce_compact`` (base revision) and ``kerry_ce_compact_eco`` (ECO
revision), on the locked compact limits, with the RTL, SRAM macros, period,
pin edges, layers, testbench and targets of release 1.0. The compact limits
ask for a die of at most 3,340,000 um2, which a core at 65% starting
utilization would give. At 65% the chain street ended over the floorplan
check's 60% density rule in every attempt, and at 64% setup missed after
routing, so the outline is 63%: a die of 3,439,068 um2, 17.1% smaller than
release 1.0's and 3.0% over the goal, which stays open (runs R22 to R26). The
released levels keep their layouts (the same DEF files).

Changes
-------

.. list-table:: Changes in release 1.2
   :header-rows: 1
   :widths: 26 52 22

   * - Item
     - Change
     - Record
   * - compact pair in make
     - ``GRADE=compact`` selects the compact levels, their build folders
       (``build/compact/``) and the settings in ``flow/grade_compact.tcl``,
       with the 115 MHz design description. ``make signoff`` runs all three
       pairs; ``SIGNOFF_GRADES`` selects some. ``make ci`` checks the compact
       levels' limits and places the compact outline with its floorplan
       check and early sign-off.
     - commits 6415c9b, 1751618
   * - street and corridors from their logic
     - The floorplan can size the chain street from the cell area that it
       holds at a density, and split spare corridor width by the logic that
       each corridor holds (design review DR-31). The compact outline sizes
       its street for 0.506 mm2 at 55% and weights the corridors by 0.134,
       0.264 and 0.236 mm2. The released grades leave both unset.
     - commit 6415c9b, runs R22, R26
   * - compact closure
     - The compact outline repairs the routed block on sign-off's corner
       capacitance, keeps the ports' buffers from repair and buffers the
       ECO's touched nets, as the 125 MHz grade does, without its 0.8 ns
       transition limit, whose buffers took the street over 60%.
     - runs R24, R25
   * - ECO transition limit
     - The ECO stage's repair of touched nets takes a transition limit of its
       own where a level sets one (``eco_max_transition``). The compact ECO
       sets 0.8 ns, after a new gate's load 680 um away slowed a nor2_1 net
       to 2.26 ns and setup missed by 1.147 ns.
     - commit c75e4e8, run R26
   * - latency probe in the team's simulator
     - The latency probe is built and run in the team's simulator through
       ``tools/``, in 2 s where the open simulator took 135 s, with the same
       figures in 11 of 12 runs. In the backpressure run the two simulators
       order the testbench's ready shaping and its driver differently on the
       same clock edge, so the skid figures differ (134 against 138 beats);
       both pass.
     - commits 35426de, 7a1ef36
   * - README
     - The README is short: the design, one layout picture, what is closed
       and open, the targets with a column per level, build and test, and
       the tools. The history of earlier releases moved here, and the build
       notes to the Kerry-CE Integration Notes (Building).
     - commit 3071917

Results
-------

Run R27 built and judged all six levels from clean clones of commit 340c1ef
placed beside the project, so that the sign-off command found and compared
the lock. It ran in two parts because two pairs of levels side by side took
up to 36 GB of the machine's 47 GB: the compact and 115 MHz pairs together
(1 h 9 min), then the 125 MHz pair. Every level ended SIGNOFF OPEN, with
every check passed but the goals. The released levels gave their DEF files
of release 1.1 again and the figures of run R20.

.. list-table:: Compact outline, run R27
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - kerry_ce_compact
     - kerry_ce_compact_eco
   * - die (goal at most 3,340,000 um2)
     - 2263.20 x 1519.56 um, 3,439,068 um2 (open)
     - the same (frozen)
   * - starting and final utilization
     - 62.9%, 70.3% (cells and macros over the core)
     - 70.3%
   * - setup slack, slow corner, 5% OCV, 0.26 ns uncertainty
     - +0.164 ns
     - +0.164 ns
   * - hold slack, every mode and corner
     - +0.112 ns
     - +0.111 ns
   * - core_clk insertion delay, slow / fast (clock check)
     - 2.372 / 1.098 ns
     - 2.372 / 1.098 ns
   * - core_clk skew, slow / fast
     - 0.517 / 0.280 ns
     - 0.514 / 0.280 ns
   * - static IR drop, worst rail
     - 0.092% (VDD, 1.10 mV)
     - 0.092% (VDD, 1.10 mV)
   * - power, mixed workload, typical corner
     - 108.8 mW (106.2 mW in release 1.0)
     - 108.8 mW
   * - routed wire length
     - 6.92 m (6.63 m in release 1.0)
     - 6.93 m
   * - DRC (main rules), LVS, antennas
     - 0 markers, LVS passed, 0 nets
     - 0 markers, LVS passed, 0 nets
   * - DRC with the kit's extra rules (run R31)
     - 0 markers in 862 rules
     - 0 markers in 862 rules
   * - DRC with the kit's extra rules (run R28)
     - 0 markers in 862 rules
     - 0 markers in 862 rules
   * - ECO disturbance
     -
     - 0 moved, 0 removed, 14 added, 66 nets rerouted, frozen 7 of 7
   * - goals
     - latency 21 cycles, die area (open)
     - latency 21 cycles, die area (open)

Both compact revisions passed the testbench (12 of 12 runs), coverage (98%
lines, 96.6% branches), mutants (29 of 30, 19 of 20), the netlist runs
(24 of 24), equivalence and crossings, and the own checks: the floorplan and
scan targets with the street 58.2% dense, the clock check, scan shift
through all eight chains and the four-state run. Both hand-off sets were
written, and their timing checks gave sign-off's figures. The sign-off
excerpts are in runs/ (record "R27 sign-off excerpts"). Run R28 ran the kit's
extra DRC rules on both compact layouts, rebuilt to R27's DEF files: 0
markers in 862 rules on each.

Open items
----------

.. list-table:: Open items of release 1.2
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Cause and state
   * - compact die area goal
     - 3,439,068 um2 against 3,340,000 um2. At 65% the chain street ended
       60.3 to 62.3% dense after placement against the floorplan check's 60%
       rule, which holds room for the ECO's cells, and a density cap that
       held it down pushed the head write queues out of the street (1.2 to
       3.5 ns lost at global route); at 64% setup missed by 0.68 ns after
       routing at the head bank write data, and by 1.23 ns at the history
       clock gate enables with a taller street. Pending rows in both compact
       levels (runs R22 to R26).
   * - corridor weights of the compact outline
     - The compare logic given to the west and centre corridors was worked
       out for the 64% outline's channels (0.130 mm2); the 63% outline's
       channels would leave 0.120 mm2. The weights stay as the closing run
       had them.
   * - latency goal
     - Open at all six levels, as in release 1.1 (design review DR-24).
   * - testbench race in the backpressure run
     - The run's ready shaping and the testbench's driver wake on the same
       clock edge and draw from one noise sequence, so the order is the
       simulator's: the team's simulator and Verilator give different
       backpressure figures (134 and 138 skid beats), both passing. Moving
       the shaping off the rising edge would remove it; the testbench is
       locked, so the change is listed and not made.
   * - earlier items
     - Mutant survivors 4 and 113, metal density at the chip top, the DR-30
       scrub bubble, the kit's extra DRC rules outside ``make signoff``, the
       115 MHz grade's 1.0 settings and the 125 MHz ECO's frozen exceptions
       stay as in release 1.1.

Release 1.1
===========

Release 1.1 adds a 125 MHz speed grade of both revisions: the levels
``kerry_ce_125`` (base revision) and ``kerry_ce_125_eco`` (ECO revision),
with ``core_clk`` at 8.0 ns at the slow corner on the locked 125 MHz limits,
and the RTL, SRAM macros, outline, pin edges, layers, testbench and targets of
release 1.0. The 115 MHz levels ``kerry_ce`` and ``kerry_ce_eco`` keep their
release 1.0 layouts (the same DEF files, MD5 4ae57577 and 390ff122).
``make -j2 signoff`` built all four levels from a clean clone of commit
d48a229 and judged them (run R20).
No level is signed off: the sign-off command ended SIGNOFF OPEN for all four,
with every check passed and the locked latency goal missed, as in release
1.0. The release is commit 184ecb0.

Commits after d48a229 change nothing that a layout reads. They change make's
CI target, the name of the README picture, a docstring of the grade script,
documents and records, and the four-state bench. The bench's own stop on a
missing period could not fire, because the simulator refuses a run without a
period first, so it was taken out (commit 6f6f2cd). The bench runs as before
with a period given (FOUR-STATE PASS on the 125 MHz layout), and ``make ci``
does not run it.

Changes
-------

.. list-table:: Changes in release 1.1
   :header-rows: 1
   :widths: 26 52 22

   * - Item
     - Change
     - Record
   * - period from the level
     - Each mode keeps one SDC. Both read the core period from
       ``CORE_PERIOD_NS``, which every level's configuration sets in its
       modes and make hands to the flow, synthesis and the own checks; an SDC
       read without it stops. The reset and register port crossing bounds
       follow the core period (8.0 ns at 125 MHz). The four configurations
       share the macros, scan ports and crossings in one included file.
     - commit ea29fa8
   * - grades in make
     - ``GRADE=115`` (the default) or ``GRADE=125`` selects a grade's pair of
       levels, build folders (``build/`` and ``build/grade_125/``), design
       description and flow settings. ``make signoff`` runs every grade in
       ``SIGNOFF_GRADES``; ``make -j2 signoff`` runs the two side by side.
       ``make ci`` runs the other grade's testbench and coverage on both
       revisions too. A make of one grade no longer takes another grade's
       build folder from the environment.
     - commits ea29fa8, 3fb0b69, d48a229
   * - one outline for every grade
     - The floorplan keeps the release 1.0 core (2469.12 x 1644.30 um)
       instead of sizing it from each synthesis, which would have made the
       125 MHz core 1.44 um narrower.
     - run R18
   * - 125 MHz closure
     - The 1.0 flow at 8.0 ns missed setup by 0.170 ns at sign-off on three
       endpoints, all in the head write queue, where weak gates drove 100 to
       150 fF across the street with 1.4 to 1.8 ns transitions, and the
       flow read 0.45 ns more slack than sign-off; timing repair also took
       out the core reset's port buffer (run R17). The 125 MHz grade's flow
       settings (flow/grade_125.tcl) hold data transitions to 0.8 ns, keep
       the ports' buffers from repair and time the repair after routing on
       sign-off's corner capacitance (1.12 slow, 0.88 fast). Sign-off then
       read +0.365 ns (run R18). The 115 MHz grade keeps the 1.0 settings, so
       that its layouts stay as signed off.
     - runs R17, R18
   * - ECO at 125 MHz
     - On the 125 MHz netlist the ECO's netlist update removes two cells and
       changes a gate that timing repair had rebuilt. The ECO's edits now
       remove the cells that its moves leave unread, and copy a changed gate
       and the gates after it from the changed netlist up to the registers
       and kept cells that read them. The new cells lengthened a net of the
       input stream's logic to 2.1 ns of transition (-0.623 ns); the
       125 MHz grade's ECO stage buffers the nets it touches, with every
       start cell and other net kept as it is (8 buffers, +0.166 ns). The
       five removed start cells are listed as frozen exceptions.
     - runs R18, R19
   * - RTL
     - No change: every 125 MHz target was met by placement, flow and ECO
       fixes, so no RTL change and no design review of one were needed.
     -

Results
-------

In run R20 the 115 MHz grade ran to the end. The 125 MHz grade's sign-off
was killed for want of memory while two runs of the extra DRC rules (run R21)
shared the machine, and it was run again in the same clone on its layouts as
built (R20, second part). Sign-off figures come from the sign-off command's
reports, the clock figures from the project's clock check on the same layouts
with sign-off's corner parasitics, and the testbench figures from the RTL runs
of the same sign-off.

Run R20 rebuilt the 115 MHz levels to the DEF files of release 1.0 and gave
every figure of runs R13 and R16 (setup +0.264 ns, ECO +0.263 ns; hold
+0.124 ns; 0.144% IR drop; 106.2 mW). The 125 MHz levels, at 8.0 ns:

.. list-table:: 125 MHz grade, run R20
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - kerry_ce_125
     - kerry_ce_125_eco
   * - setup slack, slow corner, 5% OCV, 0.26 ns uncertainty
     - +0.365 ns
     - +0.166 ns
   * - hold slack, every mode and corner
     - +0.110 ns
     - +0.110 ns
   * - core_clk insertion delay, slow / fast (clock check)
     - 2.451 / 1.173 ns
     - 2.452 / 1.174 ns
   * - core_clk skew, slow / fast
     - 0.457 / 0.268 ns
     - 0.457 / 0.268 ns
   * - static IR drop, worst rail
     - 0.116% (VSS, 1.39 mV)
     - 0.116% (VSS, 1.39 mV)
   * - power, mixed workload, typical corner, 8.0 ns
     - 117.6 mW
     - 117.7 mW
   * - throughput
     - 3.203 bytes per cycle (400 MB/s)
     - 3.203 bytes per cycle
   * - DRC (main rules), LVS, antennas
     - 0 markers, 12 of 12, 0 nets
     - 0 markers, 12 of 12, 0 nets
   * - DRC with the extra rules (run R21)
     - 0 markers, 862 rules (R21)
     - 0 markers, 862 rules (R21)
   * - ECO disturbance
     -
     - 0 moved, 5 removed (listed), 24 added, 61 nets rerouted, frozen 7 of 7
   * - cells, synthesized (logic)
     - 72,831 (69,915)
     - 72,846 (69,941)

Both 125 MHz revisions passed the testbench at 8.0 ns (12 of 12 runs),
coverage (98% lines, 96.6% branches), mutants (29 of 30, 19 of 20), the
netlist runs (24 of 24), equivalence, crossings, and the own checks: scan
shift through all eight chains, the four-state run, the floorplan and scan
targets and the clock check. Both hand-off sets were written; their
manifests name commit d48a229, a clean tree at the start, and
runs/signoff.csv as changed by the run (the 125 MHz rows that ``--record``
added). Run R21 ran the extra DRC rules in the project's own tree, on the
DEF files of run R20. The Kerry-CE Integration Notes give the 125 MHz figures
in section 125 MHz grade. Records: runs/r17_r19_grade_125.rst,
runs/r20_release.rst and runs/r21_extra_rules_125.rst.

Open items
----------

The first six items below stand from earlier releases, in both grades and
in all four levels of run R20 (commit d48a229). Release 1.1 adds the last
three.

.. list-table:: Open items of release 1.1
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Figure and cause
   * - latency to the packer input, goal
       ``bench_max_packer_latency_cycles`` of at most 13
     - 21 cycles after the tlast beat in records whose groups put four
       distinct hashes into one head bank, with a pending row in each level.
       With two ports per head bank and a write from every lane, such a group
       needs two drain cycles once the bank's queue is full, so the 13 cycles
       cannot hold for every input in the required architecture (Kerry-CE
       Specification, Latency; Kerry-CE Design Review, DR-24). The testbench
       counts cycles, so the 125 MHz grade has the same figure. The testbench
       fails a run only beyond the derived worst case of 21 cycles at a record
       end (25 for any symbol), because the sign-off command judges coverage,
       mutants and the netlist runs only on a passing testbench.
   * - mutant survivors 4 and 113
     - Neither reaches a port. Survivor 4 changes a ring word that no read can
       use, because the write buffer's stall keeps the ring within five
       words. Survivor 113 lets a token without bytes run through the
       pipeline after a core reset, which sends nothing.
   * - metal density
     - not checked in the block, which has no metal fill. The chip top fills
       and checks it (Kerry-CE Integration Notes, Metal fill and density).
   * - scrub bubble request
     - The request stays up while the scrubber waits and checks (DR-30), which
       costs throughput and latency on data that starves a head bank's second
       port. The frozen RTL keeps it.
   * - extra DRC rules
     - The sign-off configurations leave them out, as the release bars do
       above 10,000 cells, so ``make drc-extra`` runs them and ``make
       signoff`` does not.
   * - repeated code
     - Repeated code in the frozen RTL and the constraints (the two SRAM
       wrappers, the per-stage floor-window logic, the crossing block in both
       SDCs) and in the latency probe's result declarations is left as it
       is. Release 1.1 adds none.
   * - 115 MHz flow settings
     - The 115 MHz grade keeps the release 1.0 flow settings, so that its
       layouts stay as signed off. The 125 MHz grade's closure settings
       (flow/grade_125.tcl) would have to be signed off at 115 MHz before that
       grade takes them.
   * - frozen exceptions of ``kerry_ce_125_eco``
     - They name the five cells that the ECO removes by the layout's own
       names. A base layout rebuilt with other names needs the list renewed,
       and the frozen check fails until it is.
   * - cell estimate of the locked limits
     - The locked limits of both grades plan 60,000 cells, twice the
       requirements' first estimate of 30,000, where the corrected estimate is
       about 73,000 synthesized cells (Kerry-CE Specification, Utilization
       and core size). The size check passes (69,915 logic cells at 125 MHz
       against its bar of 90,000), so no pending row is needed.

Release 1.0.1
=============

Release 1.0.1 of Kerry-CE holds the same two revisions and the same layouts
as release 1.0, built from commit a3d51ae by ``make signoff`` from a clean
checkout (run R16). Its DEF files are those of run R13. No layout changed,
because the kit's extra DRC rules found no marker on either release layout.
Neither revision is signed off: the sign-off command ended SIGNOFF OPEN for
both, with every check passed and the locked latency goal missed, as in
release 1.0. The release is tagged ``v1.0.1`` where the repository keeps
tags. Commits after a3d51ae change documents and records and two things that
no layout reads: the GDS merge takes its technology file from the rule that
depends on it, the same file as before, and the latency probe counts a beat
as full only in a record of full beats (run R15, same figures).

Changes
-------

.. list-table:: Changes in release 1.0.1
   :header-rows: 1
   :widths: 26 52 22

   * - Item
     - Change
     - Record
   * - extra DRC rules on the release layouts
     - ``make drc-extra`` runs the kit's main and extra rules through the
       sign-off command on both layouts. Run R14 ran it with commit 7964d68
       on the layouts rebuilt from commit d891810, which are the DEF files of
       run R13. Both have 0 markers in 862 rules;
       the runs took 2,356 and 2,367 seconds side by side on ten cores, and
       the front-end part of the extra rules, on one core, set the time.
     - run R14
   * - hand-off manifests
     - ``make signoff`` writes the checked-out commit and the changed tracked
       files before it builds anything, and both manifests name that commit,
       say whether the tree was clean then, and list the files that the run
       changed before the sets were written (runs/signoff.csv under
       ``--record``). Release 1.0's manifests read "with uncommitted
       changes", because the renewed runs/signoff.csv was uncommitted when
       they were written.
     - run R16
   * - latency figures
     - The README, these notes and DR-24 give the testbench's figure at record
       ends (21 cycles in the one-bank records, at most 13 elsewhere) and the
       probe's figure for every symbol (23 cycles in the one-bank records, 20
       on the mixed workload) apart, each with its run. Release 1.0's README
       gave "21 in the one-bank records, 13 in every other run", the
       record-end figure alone.
     - runs R15, R16
   * - beats in flight and the DMA skid
     - The Kerry-CE Specification (Latency, Beats in flight) bounds the beats
       accepted whose symbols have not reached the packer input by the block's
       capacity: 80 for one record in full beats, 92 for records in full
       beats with tlast on the last byte, 343 for beats of any size. The
       probe counts them at every edge of every testbench run and fails a run
       above those bounds; it found 79, 79 and 145. An open match of up to 271
       bytes, not the latency, sets the count. The Kerry-CE Integration Notes
       now size the DMA buffer's skid at 93 beats. Release 1.0 gave 27 beats
       from the cycle bound at one beat a cycle, which is too few: a chip that
       sized its skid by release 1.0's notes must resize it.
     - run R15
   * - make
     - Each target is defined once: the ECO's checks and hand-off views no
       longer define the base layout stages for the ECO's folder, so ``make
       signoff`` prints no "overriding recipe" warnings. The stream-out
       technology file is remade by the hash of its inputs.
     -
   * - lock
     - The locked testbench and the 125 MHz grade's limits are copied into
       the project; ``signoff lock`` passes on 4 files. The testbench files
       were already the release's own.
     -
   * - landing checks
     - ``make ci`` also runs the latency probe over every testbench run, with
       its bounds on the beats in flight.
     -

Results
-------

Run R16 rebuilt both revisions from a clean checkout of commit a3d51ae and
gave every figure of run R13: setup slack +0.264 ns (ECO +0.263 ns), hold
slack +0.124 ns, a static IR drop of 0.144% on VSS, 106.2 mW on the mixed
workload at the typical corner, 3.203 bytes per cycle, the core_clk tree at
2.382 ns insertion and 0.422 ns skew at the slow corner, DRC and LVS clean,
and SIGNOFF OPEN for both revisions on the latency goal alone (28 and 29
checks passed). Its hand-off manifests name commit a3d51ae with a clean tree.
The figures of both revisions are in the README's targets table, in the
records of runs R14, R15 and R16 in runs/, and in the R16 excerpts.

Open items
----------

The open items of release 1.0 stand, but for the extra DRC rules on the
release layouts, which run R14 closed: the latency goal (21 cycles at record
ends against 13, DR-24), mutant survivors 4 and 113, metal density, which the
chip top checks, and the scrub bubble request of DR-30. The sign-off
configurations still leave the extra DRC rules out, as the release bars do
above 10,000 cells, so ``make signoff`` does not run them and ``make
drc-extra`` does.

Release 1.0
===========

Release 1.0 of Kerry-CE holds two revisions of the block ``kerry_ce`` in IHP
SG13G2, built from commit fd45066 by ``make signoff`` from a clean checkout
(run R13). Neither revision is signed off. The sign-off command ended SIGNOFF
OPEN for both, with every check passed and one locked goal, the latency to the
packer input, missed. The release is tagged ``v1.0`` where the repository
keeps tags. Commits after fd45066 change only documents and records.

Release 1.0 closed the derivation of the latency goal and the latency probe,
coverage, mutants and the netlist runs on the frozen RTL, the clock check on
corner parasitics (record "R11 layouts, clock check on corner parasitics"),
the count of cells per unit (Kerry-CE Specification, Cells per unit), the
stage-1 clock gating trial (record "Stage-1 clock gating trial") and the
hand-off sets.

Revisions
---------

.. list-table:: Revisions
   :header-rows: 1
   :widths: 18 42 40

   * - Revision
     - Function
     - Layout
   * - base
     - the encoder of the Kerry-CE Specification, with CONTROL[4] reading 0
     - the frozen outline of 2489.28 x 1666.98 um, 72,760 synthesized
       cells, 16 SRAM macros, core_clk tree built with a skew bound of 0.25 ns
       (run R12)
   * - ECO
     - the base revision with the record reset bit CONTROL[4] (Kerry-CE ECO
       Revision), which starts every record packet with Reset 1 and Scheme 1
     - the base layout with 13 cells added by the ECO stage, none moved
       or removed, 35 nets routed again, frozen items unchanged but the one
       added flop on a clock leaf

Both revisions have the same pins, outline, power grid and clock tree, the
same module name and the same GDS top cell, so a chip holds one of them at a
time. The hand-off sets are named apart.

Hand-off sets
-------------

``make handoff`` writes ``build/flow/handoff/kerry_ce_base`` and ``make
eco-handoff`` writes ``build/eco/flow/handoff/kerry_ce_eco``. Each set holds
the files below, named after its revision (NAME is ``kerry_ce_base`` or
``kerry_ce_eco``), and the Kerry-CE Integration Notes, section Views, say how
each is made.

.. list-table:: Hand-off set
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``NAME.gds``
     - the merged layout, top cell ``kerry_ce``
   * - ``NAME.lef``
     - the abstract
   * - ``NAME.v``
     - the routed netlist without fill cells
   * - ``NAME_slow.spef``, ``NAME_fast.spef``
     - parasitics of each corner, extracted and scaled as sign-off does
   * - ``NAME_slow.lib``, ``NAME_fast.lib``
     - timing models in functional mode, each on its corner's SPEF
   * - ``NAME_func_slow.sdc`` and the three others
     - standalone constraints per mode and corner
   * - ``reports/timing_check.txt``
     - the standalone constraints timed on the hand-off files, equal to
       sign-off's WNS
   * - ``reports/signoff/``
     - sign-off's timing and IR-drop reports of the layout, and for the ECO
       revision its disturbance figures
   * - ``manifest.txt``
     - every file with its MD5 sum and the commit

Results
-------

The figures of both revisions are in the README's targets table and in the
record of run R13 in runs/. For the base revision the sign-off command
measured +0.264 ns of setup slack and +0.124 ns of hold slack, a static IR
drop of 0.144% on VSS and 106.2 mW on the mixed workload at the typical
corner. The testbench measured 3.203 bytes per cycle. DRC and LVS are clean.
The kit's extra DRC rules found 0 markers on both layouts of run R11 and were
not finished on the R13 layouts.

Open items
----------

.. list-table:: Open items
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Figure
     - Cause
   * - latency to the packer input, locked goal of 13 cycles
     - 21 cycles in one-bank records (25 at the ports)
     - a group with four new hashes in one two-port head bank needs two drain
       cycles once the bank's queue is full (Kerry-CE Design Review, DR-24).
       The derived worst case is 21 cycles at a record end and 25 for any
       symbol, which the DMA buffer's skid is sized for
   * - mutant survivors
     - number 4 of the 30 drawn over all modules, number 113 of the 20 in
       control logic
     - neither reaches a port: a ring word that no read can use, and a token
       without bytes after a core reset
   * - metal density
     - not checked
     - the block carries no metal fill; the chip top fills and checks it
   * - scrub bubble request
     - up to five withheld transfers a visit
     - the request stays up while the scrubber waits and checks (DR-30); the
       frozen RTL keeps it
   * - extra DRC rules on the release layouts
     - not finished
     - the runs on the R13 layouts had not ended when the release landed;
       the R11 layouts, with the earlier clock tree, had 0 markers
