=====================================================
R5 First sign-off of a layout from a clean checkout
=====================================================

R5 was built by ``make signoff`` in a fresh clone of commit 0352220 (twelve
head-queue entries, compare width 6): 72,305 cells from synthesis (69,306
logic cells, 8,075 registers), a core of 2463.8 x 1644.3 um, routed with no
router violations. The flow read +0.300 ns setup and +0.120 ns hold after
routing. The sign-off command then ran every check: 25 passed, among them
bench, coverage, mutants, gatesim, equiv, rtl, crossings, lvs, routing,
antenna, power and ir.

The failures and what followed:

- slack: setup -0.276 ns in ``func`` at the slow corner, 13 endpoints, worst
  from ``u_hash.s1_hash[10]`` to ``u_head.u_bank_2.u_sram/B_DIN[12]``. The
  flow times the slow corner on its nominal extraction, and sign-off with
  1.12 times that capacitance; the two read 0.58 ns apart on this path. The
  repair margin went from 0.3 to 0.5 ns, then to 0.8 ns (R6, R7).
- electrical: 24 clock-gate SCE pins at 2.94 ns of slew (limit 2.51), all on
  ``scan_en``, which the electrical repair skipped because the functional
  constraints hold it at 0. The case analysis is now lifted around that
  repair. Three drivers were over 300 fF after the repair on extracted wires,
  which now repairs capacitance first and keeps a 10% margin.
- drc: 120 markers of NW.b1 (1.8 um of p-well between n-wells of different
  nets) at x = 253.7, 683.3 and 1431.6 um, just west of the link tables and
  head banks, 1.76 um from the macros' edges. The rows now stop 3 um short of
  every macro.
- record: runs/signoff.csv did not exist yet.

::

  FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.2755 ns (at least 0), u_hash.s1_hash[10]$_DFFE_PP0P_/Q
        to u_head.u_bank_2.u_sram/B_DIN[12]; 13 of 17362 endpoints miss, by 1.584 ns in all
  FAIL  drc          3 of 4 items passed
        fail rule/NW.b1: 120 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net)
        is 1.8 um' at (1432.48, 1254.96) in kerry_ce, (1432.48, 1232.28) in kerry_ce, ...
  PASS  lvs          12 of 12 items passed
  PASS  ir           2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
   * - setup slack, slow corner (ns)
     - -0.276
   * - hold slack, fast corner (ns)
     - +0.089
   * - core_clk arrival, slow corner (ns)
     - 2.041 (mean), skew 0.351
   * - power, mixed workload (mW)
     - 105.4
   * - static IR drop
     - 0.05% (0.6 mV)
   * - DRC markers
     - 120 (NW.b1)

The DRC deck ran without the kit's extra rules, as the release bars do above
10,000 cells. Density was not checked.
