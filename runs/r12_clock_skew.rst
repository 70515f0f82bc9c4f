============================================
R12 Clock tree skew bound for the 0.6 ns cap
============================================

Once the clock check timed each corner on an extraction with the kit's rules
and sign-off's wire capacitance (record: R11 layouts, clock check on corner
parasitics), the R11 layout measured 0.618 ns of core_clk skew at the slow
corner, against the cap of 0.6 ns. The earliest sink was an SRAM clock pin at
1.676 ns and the latest a register at 2.294 ns. The tree builder had been
given a skew bound of 0.4 ns on its own estimate, and its report showed that
it used it (429.9 ps between its leaves before routing, registers 607 ps
apart by the timer with derates).

The bound (``cts_max_skew`` in flow/settings.tcl) was set to 0.3 and to 0.25
in two copies of the flow on commit 6c674d2, and each was rebuilt to GDS and
clock-checked. Nothing else changed. The tree builder reported::

  0.4:  Latency 1560.1 - 1990.0 ps, skew 429.9 ps, largest slew at a register 90.5 ps
  0.25: Latency 1749.1 - 2032.2 ps, skew 283.2 ps, largest slew at a register 77.5 ps

.. list-table:: Skew bound against the clock check and timing
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 0.4 (R11)
     - 0.3
     - 0.25
   * - core_clk slow, insertion / skew (ns)
     - 2.294 / 0.618
     - 2.483 / 0.504
     - 2.382 / 0.422
   * - core_clk fast, insertion / skew (ns)
     - 1.068 / 0.323
     - not read
     - 1.082 / 0.192
   * - flow at global route, WNS (ns)
     - -0.193
     - -1.156
     - +0.031
   * - hold buffers after global route
     - 1,042
     - 1,721
     - 867
   * - flow at finish, WNS / hold (ns)
     - +0.789 / +0.128
     - +0.798 / +0.128
     - +0.823 / +0.127
   * - sign-off setup / hold, all modes and corners (ns)
     - +0.289 / +0.122
     - not run
     - +0.264 / +0.124

At 0.25 the registers sit closer together and later, the SRAM clock pins stay
the earliest sinks (1.961 ns at the slow corner), and global routing needs
fewer hold buffers. The 0.3 run met the skew cap too but reached global route
1.156 ns short and needed twice the hold buffers, so 0.25 was kept. Its
sign-off timing groups (``signoff run --only timing``: parasitics,
electrical, corners, slack, constrained, clocks, exceptions, sdc) all passed
on the 0.25 layout, and the ECO stage replayed on it (26 nets routed again,
router WNS +0.574 ns, hold +0.127 ns). The whole sign-off of this layout is
run R13.
