=====================
R40 sign-off excerpts
=====================

Lines of the sign-off command's runs in run R40 (``kerry_ce`` in clone rel15
at commit 99a61ef; the 125 MHz and low-power base levels in clone rel15b at
8879c9f; the rest in rel15b at b3b8ae6): the verdict lines from the runs'
logs, then from each level's report.json its verdict, goals, mutant, DRC and
frozen items. The report lines were taken by this script, each item's text
cut at 150 characters::

  import json, sys
  # verdict and goal, mutant and DRC items of each level's report.json
  for path in sys.argv[1:]:
      report = json.load(open(path))
      print(f"  {report['name']}: {report['verdict']}")
      for name in ("goals", "mutants", "drc", "frozen"):
          check = report["checks"].get(name)
          if check is None or check["status"].lower() in ("not run",):
              continue
          for item in check.get("items", []):
              print(f"  {name}: {item['name']}: {item['status'].lower()}, {item['text'][:150]}")

Verdict lines
=============

::

  SIGNOFF OPEN kerry_ce (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_125 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_lp (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_125_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_lp_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_compact (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_compact_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_spare (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kerry_ce_spare_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Report items
============

::

  kerry_ce: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel15-build/signoff/kerry_ce/mutants/mutants.csv
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel15-build/signoff/kerry_ce/mutants/mutants.csv
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel15-build/signoff/kerry_ce/drc
  kerry_ce_eco: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_eco/mutants/mutants.csv
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_eco/mutants/mutants.
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel15b-build/signoff/kerry_ce_eco/drc
  frozen: ports: pass, 0 changes
  frozen: pins: pass, 0 changes
  frozen: pin_order: pass, 0 changes
  frozen: outline: pass, 0 changes
  frozen: placement: pass, 0 changes
  frozen: clock_tree: pass, 0 changes
  frozen: listed: pass, 0 frozen.except names that match no change
  kerry_ce_125: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_125/mutants/mutants.csv
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_125/mutants/mutants.
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel15b-build/signoff/kerry_ce_125/drc
  kerry_ce_125_eco: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_125_eco/mutants/mutants.csv
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_125_eco/mutants/muta
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel15b-build/signoff/kerry_ce_125_eco/drc
  frozen: ports: pass, 0 changes
  frozen: pins: pass, 0 changes
  frozen: pin_order: pass, 0 changes
  frozen: outline: pass, 0 changes
  frozen: placement: pass, 0 changes
  frozen: clock_tree: pass, 0 changes
  frozen: listed: pass, 0 frozen.except names that match no change
  kerry_ce_compact: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: fail, 3.4391e+06 (at most 3.34e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_compact/mutants/mutants.csv
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_compact/mutants/muta
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel15b-build/signoff/kerry_ce_compact/drc
  kerry_ce_compact_eco: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: fail, 3.4391e+06 (at most 3.34e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_compact_eco/mutants/mutants.c
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_compact_eco/mutants/
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel15b-build/signoff/kerry_ce_compact_eco/drc
  frozen: ports: pass, 0 changes
  frozen: pins: pass, 0 changes
  frozen: pin_order: pass, 0 changes
  frozen: outline: pass, 0 changes
  frozen: placement: pass, 0 changes
  frozen: clock_tree: pass, 0 changes
  frozen: listed: pass, 0 frozen.except names that match no change
  kerry_ce_spare: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_spare/mutants/mutants.csv
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_spare/mutants/mutant
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel15b-build/signoff/kerry_ce_spare/drc
  kerry_ce_spare_eco: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_spare_eco/mutants/mutants.csv
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_spare_eco/mutants/mu
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel15b-build/signoff/kerry_ce_spare_eco/drc
  frozen: ports: pass, 0 changes
  frozen: pins: pass, 0 changes
  frozen: pin_order: pass, 0 changes
  frozen: outline: pass, 0 changes
  frozen: placement: pass, 0 changes
  frozen: base_layers: pass, 0 changes
  frozen: clock_tree: pass, 0 changes
  frozen: layer/TopMetal1: pass, 0 changes
  frozen: layer/TopVia1: pass, 0 changes
  kerry_ce_lp: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  goals: power_mw: pass, 99.226 (at most 101)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_lp/mutants/mutants.csv
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_lp/mutants/mutants.c
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel15b-build/signoff/kerry_ce_lp/drc
  kerry_ce_lp_eco: OPEN
  goals: bench_bytes_per_cycle: pass, 3.203 (at least 3)
  goals: die_area_um2: pass, 4.1496e+06 (at most 4.15e+06)
  goals: bench_max_packer_latency_cycles: fail, 21 (at most 13)
  goals: power_mw: pass, 99.239 (at most 101)
  mutants: all: pass, 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_lp_eco/mutants/mutants.csv
  mutants: control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 3 set aside); see /var/cache/kerry/rel15b-build/signoff/kerry_ce_lp_eco/mutants/mutan
  drc: gds/wires: pass, 0 shapes of the database are missing from the GDS
  drc: gds/cells: pass, 0 cells differ between the GDS and the database
  drc: deck: pass, ran 590 KLayout rules; markers in /var/cache/kerry/rel15b-build/signoff/kerry_ce_lp_eco/drc
  frozen: ports: pass, 0 changes
  frozen: pins: pass, 0 changes
  frozen: pin_order: pass, 0 changes
  frozen: outline: pass, 0 changes
  frozen: placement: pass, 0 changes
  frozen: clock_tree: pass, 0 changes
  frozen: listed: pass, 0 frozen.except names that match no change
