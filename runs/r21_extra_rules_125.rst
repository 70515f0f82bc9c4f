====================================================
R21 The kit's extra DRC rules on the 125 MHz layouts
====================================================

R21 ran ``make drc-extra-base GRADE=125 DRC_CORES=5`` and ``make
drc-extra-eco GRADE=125 DRC_CORES=5`` side by side in the project's own tree,
with the 125 MHz configurations of run R20, on the 125 MHz layouts of runs R18 and R19, which
run R20 rebuilt to the same DEF files (MD5 1d660623 base, 564dd010 ECO; the
ECO layout was built again in the tree with commit d48a229's ECO stage and
gave the same DEF). Each runs ``signoff run --only drc`` with a copy of the
level's configuration that sets ``extra_rules = true``.

A first start of both on one core each, beside run R20, was stopped after
1 h 50 min: on one core the deck ran its parts one after another, its memory
(6.9 GB each) pressed the machine until run R20's 125 MHz sign-off was
killed, and it had finished only the well rules. The run below started at
04:13 with five cores each.

::

  base:  PASS  drc          3 of 3 items passed, 2694 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
         gds/wires: 0 shapes of the database are missing from the GDS
         gds/cells: 0 cells differ between the GDS and the database
         deck: ran 862 KLayout rules
  ECO:   PASS  drc          3 of 3 items passed, 2721 s
         deck: ran 862 KLayout rules

Both 125 MHz layouts have 0 markers in 862 rules, as the 115 MHz layouts had
in run R14. The two runs took 45 minutes side by side, while a landing check
(``.ci/run`` with ``SIGNOFF_CORES=4``) shared the machine for 21 of them.
Density is not checked here, as in R14: the block has no metal fill and the
chip top checks density.
