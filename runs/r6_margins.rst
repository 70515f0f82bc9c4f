===========================================
R6 Repair margins against sign-off's corner
===========================================

R6 is R5 with ``scan_en`` buffered, capacitance repaired after extraction,
and 0.5 ns of setup margin, built in a fresh clone of commit 4ee157f. The
flow read +0.508 ns setup and +0.117 ns hold after routing, with no router
violations. Only the timing checks of the sign-off command were run
(``--only slack,electrical``), to judge the margins before a full run.

::

  FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_head.s2_queue_value[55]$_DFF_PP0_/Q 307.4 fF (at most 300)
  FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.058446 ns (at least 0), u_head.clear_busy$_DFF_PP1_/Q
        to u_head.u_bank_1.u_sram/B_ADDR[2]; 2 of 17362 endpoints miss, by 0.07291 ns in all

The slew failures of R5 were gone. The flow still read the worst path 0.57 ns
better than sign-off, because sign-off times the slow corner with 1.12 times
the capacitance of the nominal extraction that the flow uses. The margin was
raised to 0.8 ns, and electrical repair keeps 10% in hand (R7).

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R6
   * - flow setup after routing (ns)
     - +0.300
     - +0.508
   * - sign-off setup, slow corner (ns)
     - -0.276 (13 endpoints)
     - -0.058 (2 endpoints)
   * - slew failures
     - 24
     - 0
   * - capacitance failures
     - 3
     - 1
