Layout of main at 8e42e71
=========================

The layout of main with every change since 7db3406 in it and the clock-tree
stage's balance on calibrated wire capacitance (8e42e71). This record is of
a run under way; it is not a sign-off run yet.

Why it started again
--------------------

The build folder of the layout begun at d89da81
(`layout-d89da81.rst <layout-d89da81.rst>`_) was lost with the machine
before its base sign-off: that layout's stages had to run again. A clean clone of ebde230 (main
then, the same flow as f3198f0 with comments and README changes) ran
``make signoff THREADS=8 FLOW_ROUTE_THREADS=12`` from an empty build
folder. Its stages gave the same figures as the layout begun at d89da81
up to the guides stage (setup -0.33 ns, TNS -4.62, at the guides stage;
clock tree 0.217 ns, 83 pad buffers), so the flow repeats exactly.

On that run's clock-tree database a probe (not in the tree) timed
``core_clk`` at ss on a fresh global route with the stage's layers, once
with the platform's layer values and once with every layer's capacitance
scaled by 1.28, the median ratio of extracted to estimated clock wire
capacitance on the detailed route of the layout begun at d89da81:

.. list-table::
   :header-rows: 1

   * - Model on the clock-tree database of ebde230
     - ``core_clk`` at ss (ns)
     - Skew (ns)
     - Latest and earliest sinks under
   * - platform values
     - 4.950 to 5.208
     - 0.258
     - ``core_clk_tree_2``, ``core_clk_tree_0_0``
   * - capacitance x 1.28
     - 5.580 to 5.994
     - 0.414
     - ``core_clk_tree_0_1_2_0``, ``core_clk_tree_1_0``
   * - extracted detailed route of d89da81's layout (same tree)
     - 5.095 to 5.543
     - 0.448
     - ``core_clk_tree_0_1_2_0``, ``core_clk_tree_1_0_2_2``

The scaled model put the latest and earliest sinks under the branches where
the extraction put them, so 8e42e71 trims and pads the tree on it and sets
the platform's values back before the sample clock's balance and the
repairs. The run of ebde230 was stopped in its detailed route (antenna
round) to give the machine to a run of 8e42e71, which took ebde230's
stages up to the placement repair (their stamps list no file that
8e42e71 changes) and ran from the clock tree on.

Build
-----

``make signoff THREADS=8 FLOW_ROUTE_THREADS=12`` in a clean clone of
8e42e71, over a build folder that held ebde230's stages from synthesis to
the placement repair. Figures are the stage logs' (``build/flow/*.log``):
setup at ss in ``func`` and hold at ff, on the stage's own parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - ebde230 (stopped)
     - 8e42e71
   * - synthesis to placement repair
     - 91,299 cells at synthesis; starting utilization 44.6%; setup
       -0.49 ns after the repair's legalization (max displacement
       897.6 µm), as at d89da81
     - the same stages
   * - clock tree
     - ``core_clk`` 4.935 to 5.152 ns on the stage's global route (skew
       0.217 ns), 83 pad buffers, 135 and 8 branches trimmed to
       clkbuf_8; setup -0.10 ns (TNS -0.28), hold +0.05 ns
     - on the scaled capacitance 5.789 to 6.055 ns (skew 0.266 ns),
       153 pad buffers, 54 branches trimmed; on the platform's values
       4.959 to 5.425 ns (0.466 ns); setup -0.60 ns (TNS -10.35), hold
       +0.05 ns, on placement estimates
   * - global route
     - setup +0.14 ns, overflow 0
     - setup +0.10 ns (TNS 0), hold +0.05 ns; overflow 2 (one gcell each
       on met1 and met4) after the stage's repair
   * - guides
     - setup -0.33 ns (TNS -4.62), hold +0.06 ns, overflow 0
     - setup -0.20 ns (TNS -2.75), hold +0.06 ns, overflow 0
   * - detailed route
     - stopped in its antenna round
     - 0 markers after the first route; the antenna round (758
       violations before it) ended with 2 markers, 38 nets over an
       antenna ratio after it
   * - first repair pass
     -
     - on the extracted detailed route: setup -0.29 ns (TNS -3.79), hold
       -0.02 ns (TNS -0.11), 11 slew and 7 capacitance misses; 401 far
       diodes moved (3 back for want of room), 40 SRAM outputs buffered;
       by its own timing after repair setup +0.23 ns, hold +0.05 ns, 4
       capacitance misses; 497 nets routed again to 0 markers; 61, 5, 0
       and 1 nets over an antenna ratio before its three antenna rounds
       and after its last route (648, 104 and 6 diodes added)
   * - second repair pass
     -
     - on the first pass's extracted route: setup -0.52 ns (TNS -5.49) on
       ``u_report/u_fifo/word[0][11]``, hold +0.06 ns, 25 slew misses (up
       to 2.36 ns, on ``gen_lane[1].u_lane/u_bank1_hi/wire2870``'s net and
       its diodes) and no capacitance miss; under way

Findings
--------

**Clock skew on the extracted detailed route.** ``scripts/clock_skew.tcl``
on the detailed route's database of 8e42e71 with the first repair pass's
slow extraction reads ``core_clk`` at 5.520 to 5.941 ns at ss: skew
0.421 ns against the plan's 0.37 ns, against 0.448 ns on the same stage of
the layout begun at d89da81. The insertion delay rose by about 0.4 ns with
the 70 more pad buffers. ``sample_clk`` reads 0.213 ns (0.064 ns at d89da81;
target 0.29 ns) and ``fabric_clk`` 0.122 ns (0.50 ns). The first attempt
(balance on a uniform capacitance scale) gained 0.027 ns.

A probe (not in the tree) timed every leaf's latest sink on the extracted
route and on a fresh global route of the clock-tree database with the
scaled capacitance. The difference (extracted minus model, 602 leaves, mean
-0.217 ns, standard deviation 0.074 ns) follows the three level-1 branches:
-0.12 to -0.15 ns under ``core_clk_tree_0``, -0.28 to -0.32 ns under
``core_clk_tree_1`` and -0.21 to -0.22 ns under ``core_clk_tree_2``. At the
buffers' own pins:

.. list-table::
   :header-rows: 1

   * - Output of
     - Extracted (ns)
     - Scaled model (ns)
     - Difference
   * - root ``core_clk_tree``
     - 2.016
     - 2.087
     - -0.071
   * - ``core_clk_tree_0`` (no pad)
     - 3.093
     - 3.162
     - -0.069
   * - ``core_clk_tree_1`` (three pads ahead)
     - 3.449
     - 3.631
     - -0.182
   * - ``core_clk_tree_2`` (four pads ahead)
     - 3.790
     - 3.921
     - -0.131

Most of the skew is made at level 1. ``core_clk_tree_0``'s subtree is the
slowest (it holds ``core_clk_tree_0_1_2_0``, whose level-4 net ran
1,328 µm at d89da81), so the balance put chains of three and four
clkbuf_4 pads at the inputs of the other two level-1 branches. The first
pad of each chain takes the root net's slow edge, and its delay depends on
that slew: 0.513 ns extracted against 0.575 ns in the model for
``core_clk_tree_1_pad1``. The chains' errors add up, and the level-1
branches part by 0.11 ns more than the model gave them, which the pads and
trims below cannot see. The cause to mend is the slow branch, not the
model's scale: a level-1 balance that needs no pad chain (the slow
branch's long nets split or its sinks moved to other branches), or a
balance at level 1 on the extracted route. Neither is in this layout.

**Setup at the report FIFO.** The worst ``core_clk`` endpoints on the
extracted detailed route are again the report FIFO's words
(``u_report/u_fifo/word[0][11]`` at -0.29 ns, its neighbours of
``word[0]`` to -0.24 ns), the registers that set the first repair pass's
output at d89da81 to -0.70 ns. The first pass of 8e42e71 read +0.23 ns by
its own timing and its output -0.52 ns extracted, on ``word[0][11]``
again; the cause of that pass's detouring guides
(``layout-d89da81.rst``) was not traced in this run either. Hold at ff
misses by up to 0.02 ns on ``u_ingress/skid_data`` on the extracted
detailed route; the first pass repairs it.

Not done
--------

When this record was written the run was in its second repair pass. The
second and third passes, the finishing stage, the base sign-off and the ECO have not
run; the base and ECO figures of the README are still those of 7db3406 and
of the ECO of 53589f8 on a83b2b5.
