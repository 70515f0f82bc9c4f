==========================
Stage-1 clock gating trial
==========================

The stage-1 token registers of ``kce_input`` and ``kce_hash`` load on
``s1_load`` and were built as enable flops, against the specification's rule
that register groups of eight bits or more with an enable are clock gated.
The RTL has 147 such bits at W = 6 (``s1_window`` is 72 bits); synthesis
drops ``s1_first``, whose copies further down are unused, so the layout has
146. The trial measured whether gating them saves power by the sign-off
command's power check.

``s1_load`` is high in 12,298 of 15,825 core_clk cycles of ``+test=workload``
(77.7%), measured by a bind probe in the RTL simulation and read again from
the R11 activity file, where the net that drives all 146 enable inputs is
high 22.29% of the time. The power check takes the whole run as its window.

A variant with ``kce_clock_gate u_s1_gate (.enable(s1_load))`` in each module
was synthesized, laid out with the flow of commit 174f96d and judged with
``signoff run --only power`` on a copy of the configuration. A second
synthesis draw (seed 1) of both the base and the variant shows how far the
layout alone moves the figure.

.. list-table:: Power on the mixed workload, typical corner (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item
     - Base (R11)
     - Gated
     - Base, draw 1
     - Gated, draw 1
   * - the 146 flops
     - 0.911
     - 0.788
     - 0.998
     - 0.786
   * - logic that feeds only their data pins
     - 0.264
     - 0.124
     - 0.347
     - 0.185
   * - the two gates and their clock subtrees
     -
     - 0.559
     -
     - 0.456
   * - clock network, whole block
     - 18.981
     - 18.917
     - 18.597
     - 18.611
   * - combinational
     - 19.156
     - 19.984
     - 18.897
     - 19.739
   * - total
     - 106.08
     - 106.65
     - 105.71
     - 106.13

The flops and their input logic save 0.26 to 0.37 mW, the gated subtrees draw
about what the ungated tree gives up, and the gated layouts add 0.9 to 1.0 mW
of repair and hold buffering elsewhere, with the same switching activity at
every flop and SRAM pin. The total rose by 0.57 and 0.42 mW, while two draws
of the same RTL differ by 0.37 mW. The gate also delays the clock of
``s1_hash`` by 0.14 ns, and the first gated layout missed setup at the flow's
estimate (-0.691 ns into a head bank's B_DIN, against +1.018 ns in the base);
the second met (+0.688 ns). Sign-off timing was not run on the variants. The
registers stay ungated, and the specification gives the reason.
