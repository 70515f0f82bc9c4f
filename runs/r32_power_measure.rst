====================================================
R32: power of the release 1.0 layout by group
====================================================

Run R32 measured where the 106.15 mW of release 1.0 go, before any power
measure (commit f98a081, the routed base layout of ``kerry_ce`` with DEF MD5
4ae57577). The sign-off command's power check ran alone::

    signoff run signoff/kerry_ce.toml --only power --out build/signoff/power_r10 -j 8

and ``scripts/power_groups.py`` split its per-instance power
(``power/instances.tsv``) by group, with the enables' duty and the macros'
enables per cycle from the same run's activity (``activity/activity.tcl``) and
the tree's levels from the routed netlist::

    python3 scripts/power_groups.py build/signoff/power_r10 build/flow/final/kerry_ce.v

The check gave 106.15 mW (internal 80.82, switching 25.31, leakage 0.02;
clock 19.00, sequential 31.29, combinational 19.19, macros 36.67 mW), the same
as run R27 on the same DEF. Power of a cell includes the switching of the net
that it drives, and a flop's includes its clock pin.

Excerpt of the report (mW; a unit's row holds its flops, clock gates,
synthesized logic and macros; cells that the layout adds are grouped by the
prefix that names their step)::

    by unit (mW): unit, cells, sequential, clock gate, combinational, macro, total
      u_history                      5440   10.528   0.640    0.000   19.980   31.147
      u_head                         2248    7.869   0.007    0.000   10.483   18.359
      [layout] clkbuf_leaf           2308    0.000   0.000   11.348    0.000   11.348
      [layout] rebuffer             17245    0.000   0.000    8.763    0.000    8.763
      u_link                          973    2.323   0.006    0.000    6.206    8.535
      [top] synthesized             54228    0.000   0.000    8.336    0.000    8.336
      [layout] clkbuf                 478    0.000   0.000    6.951    0.000    6.951
      u_pack                         1096    4.144   0.016    0.000    0.000    4.160
      u_chain                         433    2.298   0.006    0.000    0.000    2.305
      u_input                         323    2.003   0.000    0.000    0.000    2.003
      u_select                        189    1.086   0.007    0.000    0.000    1.093
      [layout] remap                 4159    0.000   0.000    0.838    0.000    0.838
      [layout] hold                  4352    0.000   0.000    0.588    0.000    0.588
      (11 rows under 0.6 mW each left out)

    clock tree of core_clk by level (buffers and their nets; sinks are flop and SRAM clock pins)
      level  0 to 6:  62 buffers    1.660 mW
      level  7:       71 buffers    1.755 mW
      level  8:      215 buffers    3.211 mW
      level  9:     1247 buffers    7.748 mW,    58 sinks
      level 10:     1172 buffers    3.800 mW,  4083 sinks
      level 11:        0 buffers    0.000 mW,  3875 sinks
      all levels: 2767 buffers 18.173 mW, 8016 sinks

    clock gates: gate, enable duty, flops, gate + subtree mW, flops mW
      u_head.u_advance_gate                         x  1 duty 0.999 flops 1730 tree 4.758 flops 7.823
      u_history.g_channel[*].u_gate_stage           x  4 duty 0.999 flops  752 tree 2.676 flops 4.163
      u_history.u_gate_line                         x  1 duty 0.999 flops  600 tree 1.618 flops 3.767
      u_chain.u_advance_gate                        x  1 duty 0.999 flops  432 tree 1.104 flops 2.298
      u_link.u_advance_gate                         x  1 duty 0.999 flops  400 tree 1.071 flops 2.323
      u_history...g_byte[*].u_gate_byte             x256 duty 0.049 flops 2048 tree 0.997 flops 1.941
      u_pack.u_gate_fields                          x  1 duty 0.777 flops  254 tree 0.421 flops 1.053
      u_select.u_gate_symbols                       x  1 duty 0.999 flops  143 tree 0.320 flops 0.843
      u_pack.u_gate_vector                          x  1 duty 0.777 flops  138 tree 0.300 flops 0.601
      u_regs.g_counter[*].u_gate                    x  4 duty 0.300 flops  128 tree 0.154 flops 0.200
      (four gates under 0.2 mW left out)

    SRAM kinds: macro, instances, mW, enables per cycle (all instances)
      RM_IHPSG13_1P_64x64 (history)   x 8  19.980 mW; MEN 5.867, REN 4.314, WEN 1.553
      RM_IHPSG13_2P_256x16 (link)     x 4   6.206 mW; A: MEN 3.106, WEN 3.106; B: MEN 1.470, REN 1.470
      RM_IHPSG13_2P_512x16 (head)     x 4  10.483 mW; A: MEN 2.965, REN 1.895, WEN 1.070;
                                                      B: MEN 3.243, REN 1.219, WEN 2.024

What the figures say, with the estimate of each measure that acts on them:

- The advance clock is on 99.9% of the workload's time, so the advance gates
  gate nothing there. The head unit's 1,730 flops behind its advance gate draw
  7.82 mW with 4.76 mW of subtree; 1,200 of them are the write queues' index
  and value registers (the valid bits and pointers, 48 + 8 flops, change on
  drains too). Gated by bank on the stage 1 lanes, whose enable a bank sees in
  about 60 to 70% of cycles (1 - (3/4)^4 = 68% for four lanes of distinct
  banks), the estimate is 1.5 to 2 mW of the queues' clock and subtree power,
  less a gate's own. The 512 history read-data registers (4 x 128 of the
  channels' 752 flops behind ``u_gate_stage``, about 2.8 mW with their share
  of the subtree) load every cycle, while the read they take is issued in
  about half of them (4.31 reads per cycle over 8 banks): estimate 1 mW.
  Registers in all: about 2.5 mW.
- History macros: 4.31 reads per cycle at about 4.6 mW per read per cycle
  (19.98 mW over 5.87 enables, writes included). A compare of 6 bytes that
  starts at byte 0, 1 or 2 of its word does not read the next word, so about
  3/8 of the second-word reads go: estimate 0.5 to 0.8 reads per cycle, 2 to
  3 mW. Head macros: 3.11 reads per cycle at about 1.7 mW each; the reads of
  lanes that hit the write queue go, estimate 0.1 to 0.3 reads per cycle, 0.2
  to 0.5 mW. The plan's 1 mW for both lies below this.
- Clock tree: 2,767 buffers, 1,022 + 1,151 of them buf_4 leaves with 3.3 to
  4 sinks each against a cluster size of six, since the cluster diameter of
  60 um splits clusters; levels 9 and 10 draw 11.5 mW. Leaves filled to six
  sinks would take about 400 fewer buffers: estimate 1 mW, less the hold
  buffers that a new tree adds.
- Repair: 17,245 ``rebuffer`` cells draw 8.76 mW, with the gates that repair
  upsized to meet a setup margin of 0.8 ns on the flow's estimate, which
  sign-off reads 0.3 to 0.6 ns worse (design review DR-39). Repair that reads
  the corners' wire capacitance as sign-off does and aims at less: estimate
  about 1 mW.
