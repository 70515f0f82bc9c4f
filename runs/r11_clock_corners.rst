=============================================
R11 layouts, clock check on corner parasitics
=============================================

The clock check measured insertion delay and skew at the slow and fast
corners, but both on the flow's SPEF at nominal wire capacitance. Sign-off
extracts afresh with the kit's rules and scales the wire capacitance by 1.12
at the slow corner and 0.88 at the fast corner. The check now does the same in
each corner's session: it extracts the routed DEF with the kit's rules, scales
ground and coupling capacitance by the corner's factor, and times the clock
tree on the result. The flow's SPEF is no longer read.

A first version scaled the flow's SPEF alone, by its capacitance unit, as
sign-off builds its corner files. It moved the figures by less than 0.1 ns.
The flow's SPEF comes from the router's own extractor, however, and the same
check on sign-off's nominal extraction of the base layout, scaled the same
way, gave about 0.15 ns more insertion delay at both corners and 0.618 ns of
skew at the slow corner. An extraction in the check's session reproduces those
figures, with the same counts as sign-off's on the base layout (95,973 nets,
676,367 resistors, 1,076,564 coupling capacitors), so the check was changed to
extract.

All runs are on the layouts of run R11, with the scripts of commit 174f96d
and the changes of this record in the working tree. The nominal column is the
unchanged check, run again beside the others; it gave the R11 figures again.

.. list-table:: core_clk insertion delay and skew (ns)
   :header-rows: 1
   :widths: 26 18 18 18 20

   * - Layout, corner, figure
     - Flow's SPEF, nominal (before)
     - Flow's SPEF, scaled
     - Extracted, scaled (check now)
     - Limit
   * - base, slow, insertion
     - 2.054
     - 2.145
     - 2.294
     - 3.0
   * - base, slow, skew
     - 0.527
     - 0.551
     - 0.618
     - 0.6
   * - base, fast, insertion
     - 0.962
     - 0.913
     - 1.068
     - 3.0
   * - base, fast, skew
     - 0.278
     - 0.259
     - 0.323
     - 0.6
   * - ECO, slow, insertion
     - 2.054
     - 2.145
     - 2.295
     - 3.0
   * - ECO, slow, skew
     - 0.527
     - 0.551
     - 0.618
     - 0.6
   * - ECO, fast, insertion
     - 0.962
     - 0.913
     - 1.068
     - 3.0
   * - ECO, fast, skew
     - 0.278
     - 0.259
     - 0.323
     - 0.6

``make check_clock`` on the base layout and with ``FLOW_BUILD=build/eco/flow``
on the ECO's layout now fails both, at the slow corner's skew::

  parasitics slow: extracted with IHP_rcx_patterns.rules, wire capacitance times 1.12
  core_clk slow: latency min 1.676 max 2.294 mean 2.110 ns, skew 0.618 ns
  core_clk slow: earliest u_history.u_bank_0_odd.u_sram/A_CLK 1.676 ns
  core_clk slow: latest u_head.s3_queue_value[49]$_DFF_PP0_/CLK 2.294 ns
  ok   core_clk slow insertion delay 2.294 ns, limit 3.0
  MISS core_clk slow skew 0.618 ns, limit 0.6

The earliest sink is an SRAM clock pin. Over the registers alone the same run
of the base layout gave 0.300 ns of skew, with the earliest register at
1.994 ns, so the SRAM pins lead the registers by 0.318 ns. That lead is within
the 0.4 ns that the Kerry-CE Specification (Clocks, resets, scan and clock
gating) allows the macro pins, but the whole spread is 0.018 ns over the
limit. The ``reg_clk`` tree moved from 0.414 to 0.428 ns at the slow corner and
from 0.180 to 0.191 ns at the fast corner. A check session now takes about
95 seconds, against about 50 before.

Bad inputs
==========

The changed check failed on each of these, and the unchanged check passed the
first:

- The insertion limit set to 1.0 ns in a copy of each script, fast corner of
  the base layout: the unchanged check passed at 0.962 ns (exit 0), the
  changed one gave ``MISS core_clk fast insertion delay 1.068 ns, limit 1.0``
  (exit 1).
- The placed DEF, which has no wires, in place of the routed one: the
  extraction wrote no usable SPEF, and the check gave ``MISS corner SPEF not
  read: STA-1670`` (exit 1).

Hand-off Liberty view
=====================

The slow Liberty view was written three times from the base layout with the
commands and constraints of the hand-off's timing view, with only the SPEF
changed. On the flow's SPEF it
came out equal to the released view. With the flow's SPEF scaled by 1.12 the
router's estimate read ``slow: wns 0.247 ns`` against 0.789 ns, and with
sign-off's own slow parasitics ``slow: wns 0.289 ns``, the setup slack that
sign-off reported for R11. The arcs moved by the amounts in the Kerry-CE
Integration Notes, section Views. They were compared at the table
points that the views share, because the views choose their own table
indexes.

Not checked
===========

Why the router's extraction gives the clock tree less delay than the kit's
rules was not looked into. The fast Liberty view was not compared, and no
view was rewritten: the hand-off views still rest on the flow's SPEF. The
skew miss is left open.
