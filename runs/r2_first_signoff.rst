=================================
R2 First sign-off of a routed GDS
=================================

R2 is R1 with the crossing and scan-pin constraints. The flow closed at
+0.019 ns setup and +0.054 ns hold after routing, with no router violations,
and the whole sign-off command was run on the routed database and its GDS.
It was the first run to show every miss at once. The RTL of R2 predates the
twelve-entry queues, so only its layout findings carry over.

Passed: lock, design, size, structure, placement, antenna, grid, crossings
(after the entries below), equiv, macros, parasitics, corners, constrained,
clocks, sdc, routing and rtl. The failures and their causes:

- slack, setup in ``func`` at the slow corner: -2.175 ns from
  ``s_axis_tvalid`` to ``u_input.fill[3]``, 630 endpoints. The path carries
  about 1.7 ns of hold buffers (``hold31573`` to ``hold44819``) that the
  flow inserted while the input delay still counted from an ideal clock, so
  sign-off, which counts from the mean clock arrival of 2.2 ns, found them
  on the setup side. The flow must read the constraints again after the
  clock tree, as the port budgets need.
- slack, hold in ``shift`` at all corners: -1.07 ns from
  ``u_reg_port.request_addr[3]`` to ``u_reg_port.acc_addr[3]``. The shift
  constraints timed the register-port crossing as a synchronous path. The
  same bound as in ``func`` now applies.
- exceptions: four ``set_case_analysis`` lines had no reason of their own.
- crossings: 75 crossings had no entry. The reset, synchronizer and
  qualified-data entries in the sign-off configuration cover them; a rerun
  of the check on R2 passed all 8 items.
- electrical: 166 ports met logic without a buffer.
- gatesim, power and ir: the testbench checked that ``scan_out`` stays 0,
  which the stitched chains break; the check was wrong for a netlist and
  went (Kerry-CE Design Review, DR-27). Power and IR drop need that run, so
  they were not measured.
- lvs: the GDS held none of the database's wires, because the merge had read
  an older DEF than the one the database matched.
- bench, coverage and mutants: the port latency limit failed, see the
  testbench table in the run list.

DRC ran for more than 40 minutes on the extra rules and was not waited for.
