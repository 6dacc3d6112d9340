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
(0.393 ns on average, 0.044 ns standard deviation), and it follows the
branch: 0.316 ns on the pins under ``core_clk_tree_0_0_3`` and 0.497 ns
under ``core_clk_tree_2_2_0``. It does not follow the number of pad buffers
or of trimmed branch buffers on a pin's path. The extracted wire
capacitance of the tree's nets lies 0.45 to 1.41 times the estimate (the
leaf nets 0.82 times on average, the upper levels 1.03 to 1.14 times), and
the sign-off extraction uses the maximum corner's rules, whose met3 and met4
resistances are about 1.35 times the nominal ones. Neither explains a
0.18 ns difference between branches, and the cause was not traced further.
The changes above do not act on it.

Not checked
-----------

The trial was not routed. Its skew after routing, its clock-pin slew and
its sample-clock skew are those of the next ``make signoff``.
