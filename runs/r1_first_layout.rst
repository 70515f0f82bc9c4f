=======================================
R1 First layout of the trial netlist
=======================================

The first synthesis of the whole RTL, with four-entry head queues and an
8-byte compare, gave 63,962 cells (60,173 logic cells without buffers and
ties, 7,676 flops) and 1.900 mm2 with the macros, twice the planned 30,000
cells. The floorplan, grid, placement, clock tree and routing ran through,
and the router ended with no violations.

Timing was far off: placement reported -4.331 ns and routing -4.707 ns. The
worst path ran from ``u_reg_port.request_wdata[7]`` on reg_clk into
``scan_out[7]``, which the constraints timed against core_clk::

  [INFO LPN-0116] The worst path runs from u_reg_port.request_wdata\[7\]$_DFFE_PP_/CLK
  to scan_out[7], with slack -4.333.

The register port's crossing had no bound either, so synthesis treated the
request registers as a path within one period (FLOW-046 named
``u_reg_port.request_write`` to ``u_reg_port.acc_write``).

Fix: chain 7's scan pins are timed on reg_clk, and the register-port crossing
is bounded by ``set_max_delay -ignore_clock_latency`` of one core period with
its hold check cut, both with their reasons in the constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - WNS after placement (ns)
     - -4.331
     - +0.730
   * - WNS after routing (ns)
     - -4.707
     - +0.019
   * - router violations
     - 0
     - 0
