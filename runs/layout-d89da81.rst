Layout of main begun at d89da81
===============================

The layout of main with every change since 7db3406 in it: the grant FIFO
entries' count of the frame start beat (da4fb68), conb_1 padding in the
global-route stage (be4ec3e), the fabric clock's leaf splits (9128828), the
per-corner extraction of the repair passes and the antenna rounds' diode
groups (2bd9bfd) and the third repair pass (74e2f93). This record is of a
run under way; it is not a sign-off run yet.

Build
-----

In a clean clone of d89da81 with an empty build folder::

    make signoff THREADS=8 FLOW_ROUTE_THREADS=12

Synthesis to the detailed route ran at d89da81. Before the first repair
pass after routing began, the clone was moved on to d359405 (comments in
the repair passes' scripts only) and f3198f0, which moves antenna diodes
that stand far from their nets (below); the stages before the repair
passes read none of the files that those commits change, so their stamps
held. Figures are the stage logs' (``build/flow/*.log``): setup at ss in
``func``, hold at ff, on the stage's own parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 91,299 cells (``synth_stat.txt``)
   * - floorplan
     - starting utilization 44.6%; 153 row segments removed in the north
       row's west end gap and 170 in the column beside the profile SRAMs
   * - placement and its repair
     - setup -0.49 ns (TNS -1.46) on placement estimates after its
       legalization, which moved a cell up to 897.6 µm; one scan-enable
       repeater, 755 µm from the driver of the east capture gate's ``SCE``
   * - clock tree
     - setup -0.10 ns (TNS -0.28), hold +0.05 ns; ``core_clk`` 4.935 to
       5.152 ns on the stage's routed wires (skew 0.217 ns), 602 leaves,
       18 leaves split, 8 leaves for far sinks, 83 pad buffers; fabric clock
       3 leaves split
   * - global route
     - overflow 0 after the stage's repair; setup +0.14 ns (TNS 0), hold
       +0.05 ns
   * - guides
     - overflow 0; setup -0.33 ns (TNS -4.62), hold +0.06 ns
   * - detailed route
     - 0 markers after the first route (iteration 16); the antenna round
       (806 violations on 464 nets before it) ended at its 20-iteration
       bound with 1 marker; 39 nets over an antenna ratio after it
   * - first repair pass (f3198f0)
     - on the extracted detailed route: setup -0.38 ns (TNS -6.52), 3 slew
       and 8 capacitance misses; 364 diodes moved nearer their nets (8 went
       back for want of room), 41 SRAM outputs buffered; by its own timing
       after repair setup +0.24 ns, hold +0.05 ns, 7 capacitance misses
       (SRAM outputs); 605 nets routed again to 0 markers; 52, 5, 1 and 0
       nets over an antenna ratio before and after its three antenna
       rounds (586, 120 and 20 diodes added)
   * - second repair pass (f3198f0)
     - on the first pass's extracted route: setup -0.70 ns (TNS -14.66),
       hold +0.05 ns, 9 slew and 2 capacitance misses, all on nets of
       ``u_report/u_fifo``; 8 far diodes found no room and stayed; 2 SRAM
       outputs buffered; by its own timing after repair setup +0.25 ns,
       hold +0.06 ns, no slew or capacitance miss; 181 nets routed again
       to 0 markers; 12 diodes added in its first antenna round, none in
       the two after

Findings
--------

**Diodes far from their nets.** On the guides stage's database, 275 of
4,661 diodes stood over 50 µm from every other pin of their net, on 31
nets, most of them into SRAM pins. The read gaps of the SRAM rows (two
halos, 20 µm) hold no rows, and the capture corridor under the south row
admits only its own group, so the global-route stage's repair legalized the
diodes of lane 1's read pins where the band begins. 22 diodes of
``gen_lane[1].u_lane/net2865`` (``addr1[5]`` of ``u_bank1_lo`` and
``u_bank0_hi``, pins at y 175 µm, its driver ``wire2876`` at
(772, 99) µm and a repeater at (2224, 175) µm) stood at y 529 to 540 µm,
each on a stub of about 355 µm. The layout of the same flow before this one
left that pin's net at 1.79 ns of slew at ss after the third pass, with 44
diodes. f3198f0 moves such diodes beside the standard cell of their net
nearest to them at the start of each repair pass and in each antenna round.
On the detailed route the first pass moved 364 such diodes.

**Clock skew at the detailed route.** ``scripts/clock_skew.tcl`` on the
detailed route's database with the first pass's slow extraction read
``core_clk`` at 5.095 to 5.543 ns at ss, skew 0.448 ns against the plan's
0.37 ns (sign-off read 0.391 ns on 7db3406); ``sample_clk`` 0.064 ns and
``fabric_clk`` 0.130 ns pass. The clock-tree stage balanced the tree at
0.217 ns on its global route with the platform's layer values; the same
tree on the detailed route read 0.354 ns with placement estimates and
0.448 ns extracted. The extracted wire capacitance of the ``core_clk``
nets is 1.28 times the placement estimate at the median (0.99 to 1.45 from
the 10th to the 90th percentile). The latest sinks hang under
``core_clk_tree_0_1_2_0`` (5.51 to 5.54 ns), a level-4 branch whose net
reaches from (1021, 539) µm to lane 1's ``u_bank0_hi`` write gap at
(777, 142) µm and east to (1488, 534) µm: 1,328 µm of wire, 0.304 pF
extracted (0.275 pF estimated), a 0.51 ns slew out of its clkbuf_16 and
0.65 ns through it, against about 0.31 to 0.45 ns through other level-4
branch buffers. The earliest hang under ``core_clk_tree_1_0_2_2`` (5.10 to
5.13 ns), behind four pad buffers, whose delay is the cell's and hardly
grows with the extraction. The root net ``core_clk_tree_net`` runs 473 µm
on met1 and 205 µm on met2 of its 2,405 µm. 35 clock nets carry 64 antenna
diodes. A count on the arrivals alone (no new timing) found that 13 pad
buffers of 0.22 ns at branch inputs would bring the spread to 0.30 ns; no
such step is in the flow, and pads on a routed tree change the nets that
feed them, which the global router routes again without the clock layers.

**Setup at the report FIFO.** On the clock tree's database the worst
``core_clk`` path ran from ``u_report/u_fifo/write_address[1]`` to
``u_report/u_fifo/word[10][7]`` at +0.02 ns: 10.6 ns of logic (the FIFO's
slot adders, bank compares and a 32-bit write enable) into a
``sedfxbp_1`` with 0.90 ns of setup, launched at 5.26 ns and captured at
4.64 ns with the early derating. The two clock paths part after
``core_clk_tree_2``, so the 5% derating falls on about 2 ns of each, and
the common part gives back 0.31 ns. The layout of this flow before this one
ended at -0.23 ns at ss on the same registers.

The first repair pass read +0.24 ns by its own timing, and its output read
-0.70 ns on its extraction, on ``u_report/rec_pipe[1]`` to
``word[10][7]``. On that database the same path read +0.881 ns with
placement estimates for every net. Two nets of the FIFO's write decode
that the pass routed again carry 3.4 and 2.6 times their estimated wire:
``u_report/u_fifo/_2346_`` (``_4708_/Y``, pins within 124 by 3 µm) has
422 µm of wire (0.084 pF against 0.021 estimated) and slews 1.70 ns at
ss, and ``_2758_`` (pins within 114 by 14 µm) has 333 µm (0.074 against
0.023 pF). Their route guides already detour: those of ``_2346_`` run
from y 980 µm down to y 787 µm and back in 52 guides of single gcells,
alternating met1 and met2. The incremental global route of the pass gave
them these guides; the pass times the nets that it changes on placement
estimates, which cannot see such a detour. A probe that routed the two
nets again with other layer adjustments did not get a new route
(GRT-0009, "rerouting 0 nets", after their wires were destroyed and their
driver moved and set back), so the guides' cause is not yet traced.

Not done
--------

The run had not reached the second repair pass's figures, the finishing
stage, sign-off or the ECO when this record was written; the base and ECO
figures of the README are still those of 7db3406 and of the ECO of
53589f8 on a83b2b5.

The run ended in its third repair pass, and its build folder was lost with
the machine; the layout was run again from the start
(`layout-8e42e71.rst <layout-8e42e71.rst>`_).
