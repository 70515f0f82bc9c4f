==========================================================
R39 A new run of every level on the mended RTL, taken back
==========================================================

Run R39 built all five pairs of levels again from the mended RTL of commit
0e15407 (the register port's held request fields load only while the port's
reset is high), in a clean clone (``/work/rel15``, build folder linked to a
folder under /var/cache), with ``make signoff`` of two grades side by side and
``make finish eco`` of the other three. Four levels missed setup where the
released layouts met it, and the run was taken back: release 1.5 brings the
change into the released layouts by an ECO on their routed databases instead
(run R40).

The testbench
=============

The locked testbench's ``+test=reg_reset`` holds the case of a write shown
only during a reg_clk reset (16 offsets of the reset after the request is
registered). ``make function FUNCTION_CHECKS=lock,bench`` in a work tree of
commit a6dff63 (the RTL of release 1.4) with that testbench: bench FAIL, 15 of
16 runs passed, reg_reset with 10 errors, the first "WINDOW reads 00005004
after a reg_clk reset 7.0 ns after a write of 00004004 was registered,
expected 00004003 or 00004004". On the mended RTL the bench passed on the base
sources (with lock, design and coverage), on the ECO revision and on the
low-power sources.

The layouts
===========

Slack from the flow is the router's estimate at the end of the stage named;
sign-off slack is ``signoff run --only slack`` on the level's layout.

.. list-table:: New layouts on the mended RTL (commit 0e15407)
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Flow
     - Sign-off slack, or why the stage stopped
   * - ``kerry_ce``
     - route +0.800 ns, hold +0.136 ns
     - setup +0.393 ns, hold +0.123 ns
   * - ``kerry_ce_eco``
     - the ECO stage stopped: "eco1 connects to no placed cell" (an
       inverter between two new cells, in the first placement pass); with
       the stage's second pass placing such a cell, +0.231 ns
     - setup -0.204 ns, 1 endpoint: ``s_axis_tvalid`` to
       ``u_input.s_axis_tready`` D, through a rebuilt a21oi_1 placed midway
       between an o21ai_1 and the flop, each driving about 30 fF
   * - ``kerry_ce_125``
     - route +0.230 ns
     - not run
   * - ``kerry_ce_125_eco``
     - ECO -0.338 ns: ``u_history.complete_words[0]`` to
       ``u_input.s_axis_tready`` D, whose last two cells, an a21oi_1 and the
       ECO's and2_1, drive 32 and 35 fF with transitions of 0.43 and 0.23 ns
     - not run
   * - ``kerry_ce_compact``, ``kerry_ce_compact_eco``
     - route +0.649 ns, ECO +0.649 ns
     - not run
   * - ``kerry_ce_spare``
     - route +0.761 ns
     - not run
   * - ``kerry_ce_spare_eco``
     - ECO +0.299 ns
     - setup -0.236 ns, 3 endpoints: ``u_head.clear_busy`` to the head bank
       0 SRAM's B_ADDR[2], whose nets to the wired spare gates carry 239 and
       276 fF with 1.4 to 1.5 ns transitions
   * - ``kerry_ce_lp``
     - route -0.178 ns: ``u_link.c1_forward[1]`` to a history SRAM's A_MEN,
       through an inv_2 driving 218 fF
     - setup -0.936 ns, 114 endpoints: ``u_hash.s1_hash[23]`` to the head
       bank 3 SRAM's B_ADDR[5], through an o21ai_1 driving 117 fF (1.75 ns
       transition) and an inv_4 driving 565 fF to an inverter 1.6 mm away
       that the last repair had split from it
   * - ``kerry_ce_lp_eco``
     - the ECO stage stopped: "_080803_ leaves the changed netlist, but the
       routed block still reads it" (a repair inverter of the routed block,
       ``rebuffer9039``, read the request logic that the update replaced);
       with such a reader following the moved loads, ECO -0.999 ns
     - not run

The layouts moved far enough from the released ones that closure would have
had to begin again on four levels, one of them a metal-only ECO, for a change
of one gate in the register port. The two stops of the ECO stage were faults
of the stage that the old layouts had not met, and both mends stay in the
stage.

The start layout
================

With the start patch, which gives the release 1.4 register port, the 115 MHz
layout stages rebuilt to the release 1.4 DEF (MD5 4ae57577), and the ECO
stage on that routed database with the edits from the start RTL's synthesized
netlist to the mended one added 3 cells and removed 1 in the register port
(the new request-start logic), routed 8 nets again and read +0.823 ns, as the
start layout did; one repair inverter followed the moved loads. Run R40 is
the release run on that scheme.
