=====================
R38 sign-off excerpts
=====================

Lines of the sign-off command's runs in run R38 (clone rel14, commit
ba59156): the verdict lines from the runs' logs, then from each level's
report.json its verdict, goals, mutant items and DRC items (main rules; the
last block is the extra-rule DRC run on the final low-power ECO layout). The
report lines were taken by this script, each item's text cut at 150
characters::

  import json, sys
  # verdict and goal, mutant and DRC items of each level's report.json
  for path in sys.argv[1:]:
      report = json.load(open(path))
      print(f"  {report['name']}: {report['verdict']}")
      for name in ("goals", "mutants", "drc"):
          check = report["checks"].get(name)
          if check is None or check["status"].lower() in ("not run",):
              continue
          for item in check.get("items", []):
              print(f"  {name}: {item['name']}: {item['status'].lower()}, {item['text'][:150]}")

Verdict lines
=============

::

  SIGNOFF OPEN kerry_ce_125 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_lp (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_lp_eco (not signed off): 28 passed; open: mutants, goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_125_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_compact (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_compact_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF PARTIAL kerry_ce_lp_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, si ...

Report items
============

::

  kerry_ce: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel14-build/signoff/kerry_ce/mutants/mutants.csv
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel14-build/signoff/kerry_ce/mutants/mutants.csv
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel14-build/signoff/kerry_ce/drc
  kerry_ce_eco: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel14-build/signoff/kerry_ce_eco/mutants/mutants.csv
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel14-build/signoff/kerry_ce_eco/mutants/mutants.c
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel14-build/signoff/kerry_ce_eco/drc
  kerry_ce_125: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel14-build/signoff/kerry_ce_125/mutants/mutants.csv
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel14-build/signoff/kerry_ce_125/mutants/mutants.c
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel14-build/signoff/kerry_ce_125/drc
  kerry_ce_125_eco: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel14-build/signoff/kerry_ce_125_eco/mutants/mutants.csv
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel14-build/signoff/kerry_ce_125_eco/mutants/mutan
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel14-build/signoff/kerry_ce_125_eco/drc
  kerry_ce_compact: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: fail, 3.4391e+06 (at most 3.34e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel14-build/signoff/kerry_ce_compact/mutants/mutants.csv
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel14-build/signoff/kerry_ce_compact/mutants/mutan
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel14-build/signoff/kerry_ce_compact/drc
  kerry_ce_compact_eco: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: fail, 3.4391e+06 (at most 3.34e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel14-build/signoff/kerry_ce_compact_eco/mutants/mutants.cs
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel14-build/signoff/kerry_ce_compact_eco/mutants/m
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel14-build/signoff/kerry_ce_compact_eco/drc
  kerry_ce_lp: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  goals: power_mw: pass, 99.226 (at most 101)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel14-build/signoff/kerry_ce_lp/mutants/mutants.csv
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel14-build/signoff/kerry_ce_lp/mutants/mutants.cs
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel14-build/signoff/kerry_ce_lp/drc
  kerry_ce_lp_eco: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  goals: power_mw: pass, 99.24 (at most 101)
  mutants: run: error, with no mutant on, run test=both_resets,verilator+rand+reset+2 of kerry_ce_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 58 errors, first:
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel14-build/signoff/kerry_ce_lp_eco/drc
  kerry_ce_lp_eco: PARTIAL
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 862 KLayout rules; markers in /var/cache/kerry/rel14-build/signoff/drc_extra_kerry_ce_lp_eco/drc
