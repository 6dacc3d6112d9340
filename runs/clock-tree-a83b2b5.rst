Clock tree of a83b2b5
=====================

The sign-off of a83b2b5 failed its clock-pin slew at tt (12 pins over
150 ps, worst 404.86 ps at ``gen_lane[0].u_lane/out_state[33]``), and
``make clock-skew`` read 0.488 ns on ``core_clk`` and 0.406 ns on
``sample_clk`` at ss, where the clock-tree stage had printed 0.266 ns for
``core_clk`` on its own routed wires. This record covers the probes of that
layout's databases and the trial of the changed clock-tree stage (7b23a1c)
on its repair database.

Far sinks
---------

The final database of a83b2b5 shows the leaf that slewed::

    core_clk_tree_1_2_3_3_0_split X 1855.687 1339.549
    gen_lane\[0\].u_lane/out_state\[32\]$_SDFF_PP0_ CLK 1873.85 1780.18
    gen_lane\[0\].u_lane/out_state\[33\]$_SDFF_PP0_ CLK 1832.45 1780.18
    gen_lane\[0\].u_lane/u_bank0_hi/read_data\[18\]$_DFF_P_ CLK 1843.49 1336.94

The two ``out_state`` flops stand in the channel north of lane 0's SRAM row
(the macros end at y 1768.38), and the leaf buffer 440 µm south of them, on
the far side of the macro, which blocks met1 to met4. The stage cuts leaves
by load along x or y, and its split of heavy leaves cuts by load again, so
a few sinks beyond a macro row can join a leaf on the near side. 30 leaf
nets had a sink more than 120 µm from their buffer, and the worst reached
608 µm (a profile SRAM's host read flop) and 465 µm (the write clock of lane
1's ``u_bank1_hi``, whose leaf buffer had been pushed to the macro's far
edge).

From 7b23a1c the stage groups the sinks of each leaf, after the split, by
chains of gaps up to 150 µm. The heaviest group keeps the leaf, whose
buffer moves to the group's centre when a sink lies farther than 150 µm
from it, and each other group gets a leaf buffer of its own on the same
branch, which the balancing then pads like any other leaf.

Sample clock
------------

On the final database of a83b2b5 at ss the builder's two branches reach the
capture gates at 3.038 ns (west, ``u_stage1_gate``) and 2.772 ns (east),
and the gated flops at 4.42 and 4.02 ns. Both branch buffers lie about
1,000 µm from their gate, but the west branch also feeds the leaves of the
reset synchroniser, 1.1 mm away. From 7b23a1c a register farther than
200 µm from its nearest gate is fed from the net one buffer above the gate.

Trial on the repair database
----------------------------

The clock-tree script of 7b23a1c was run on the repair database of a83b2b5
(old RTL), with 4 threads instead of the build's 8 and with the stage setup
of before that commit, which still let repair use delay cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - a83b2b5's own stage
     - Stage of 7b23a1c
   * - Leaves added for far sinks, leaf buffers moved
     - none
     - 8, 11
   * - Heaviest leaf net
     - 0.126 pF
     - 0.080 pF
   * - ``core_clk`` skew at ss after balancing, on the stage's routed wires
     - 0.266 ns
     - 0.249 ns
   * - ``core_clk`` skew at ss on a fresh global route of the saved database
     - 0.354 ns
     - 0.260 ns
   * - Capture stages 1 and 2 at ss, placement estimate
     - not reported
     - 4.944 to 4.951 and 4.905 to 4.912 ns
   * - Setup and hold after the stage, placement estimate
     - -0.14 ns (TNS -0.39), +0.05 ns
     - -0.14 ns (TNS -0.26), +0.05 ns

The out_state flops got a leaf beside them (``core_clk: 2 sinks of leaf
core_clk_tree_1_2_3_3_0_split near 1853.2 1780.2``).

Skew after routing
------------------

Timing every ``core_clk`` pin of a83b2b5 on a fresh global route of its
clock-tree database and on sign-off's ss extraction of its final database
gives the rise that routing and extraction add. It was 0.288 to 0.524 ns
(0.393 ns on average), and it follows the branch: 0.316 ns on the pins
under ``core_clk_tree_0_0_3`` and 0.497 ns under ``core_clk_tree_2_2_0``.
The stage databases in between, each extracted by sign-off's method
(maximum-corner rules and its via resistances, which gave sign-off's R and
C on the five nets compared), split the rise by step:

.. list-table::
   :header-rows: 1

   * - Step
     - Under ``core_clk_tree_0_0_3``
     - Under ``core_clk_tree_2_2_0``
     - Mean of all pins
   * - Global route to the first detailed route
     - +0.213 ns
     - +0.310 ns
     - +0.224 ns
   * - Antenna round of the detailed-route stage
     - +0.118 ns
     - +0.187 ns
     - +0.178 ns
   * - Both repair passes after routing
     - -0.014 ns
     - 0.000 ns
     - -0.010 ns

In the first detailed route the nets on the path to ``core_clk_tree_2_2_0``
extract 18 to 32% above the global route's estimate, 36 to 52% of it
coupling, and those under ``core_clk_tree_0_0_3`` 8 to 14%. The extra load
slows each next buffer's input, 0.02 to 0.06 ns at each of five buffers.
The antenna round put diodes on 16 nets of the tree, and the incremental
global route that follows the repair gave them new guides on met1 and met2
(``net3516``, from the port buffer to the root: 12 µm of met1 guide before
the round, 1,078 µm after). The router followed them: the 16 nets' met1 and
met2 wire grew from 138 to 8,353 µm, ``net3516`` from 491 to 2,183 ohm, and
the root buffer's input slew from 0.750 to 0.984 ns. No tree cell was
resized or reconnected after the clock-tree stage, no net carries a
non-default rule, and no net detours. With the flow's nominal extraction the
gap between the two branches is 0.20 ns, so the maximum-corner rules, which
add about 0.22 ns almost evenly, are not its cause.

Upper tree nets routed again
----------------------------

A stage after the second repair pass (``scripts/upper_clock_route.tcl``, run
with 3 threads and ``FLOW_BUILD_DIR`` naming a folder that holds the second
pass's database and the views) was tried on the second pass's database of
a83b2b5: every clock net whose loads are all clock buffers,
inverters or diodes (314 nets) loses its wires, is routed globally again
and then in detail. The global router ignores ``-clock met3-met4`` on these
nets: a route of only them, with every other net keeping its wires, gave
``net3516`` 748 µm of met1 guide (1,590 µm with ``-resistance_aware``).
With ``set_routing_layers -signal met3-met4`` for that route, which binds
only the unrouted nets, the guides stay on met3 and met4. The detailed
route ended with no marker and left two new antenna nets
(``core_clk_tree_1_1_2_net`` and ``core_clk_tree_2_2_1_net``). Extracted by
sign-off's method and read by ``scripts/clock_skew.tcl`` at ss:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass's database, routed again on its old guides
     - Upper nets on met3 and met4
   * - met1 and met2 wire of the 314 nets
     - 11,418 µm
     - 3,519 µm
   * - ``core_clk`` insertion delay
     - 5.175 to 5.666 ns
     - 5.060 to 5.607 ns
   * - ``core_clk`` skew
     - 0.490 ns
     - 0.547 ns
   * - ``core_clk`` pins between the 1st and 99th percentile
     - 5.319 to 5.632 ns (sign-off's extraction of the final database)
     - 5.228 to 5.502 ns
   * - ``sample_clk`` skew
     - 0.404 ns
     - 0.403 ns

The upper nets on met3 and met4 shorten the tree by 0.11 ns on average and
narrow the bulk of its arrivals, but the skew rises, because it is set by
a few pins at each end: two lane 0 flops at 5.06 ns, 0.12 ns before the
next, and the 16 host read flops of the profile units at 5.60 ns. The stage
is not in the flow.

Not checked
-----------

The trial was not routed. Its skew after routing, its clock-pin slew and
its sample-clock skew are those of the next ``make signoff``. The route of
the upper nets on met3 and met4 was not timed for setup or hold, and its
two antenna nets were not repaired. Why the first detailed route couples
more capacitance onto the nets of branches 1 and 2 than onto those of
branch 0 was not found.
