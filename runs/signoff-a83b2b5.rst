make signoff of a83b2b5
=======================

The layout of the grant unit's repair (029140d), the AHB-Lite pins on the
north edge (a83b2b5, runs/ahb-north.rst) and the constraint check that
counts output ports (171ec2a). ``make signoff`` ran in a clean clone on the
branch at a83b2b5, with an empty build folder, 8 threads (10 for the
detailed router), from synthesis to the base's sign-off and the project's
scripts. Main's later commits add the bench runs ``frame_hold`` and
``window_write`` (3e1f074), documents, two probe scripts and the ECO's
changes (d18f752, 53589f8). Of the base flow's inputs they change only a
comment in ``flow/tcl/routed_route.tcl``, whose digest the postroute
stages' stamps hold, so a kept build folder reruns those stages.

The run was stopped once, when a session ended in the second repair pass
after routing, and went on from its stamps with the same command. It was
stopped again where it reached ``make eco``, because that ECO, with the
repair of a83b2b5, had already stopped with GRT-0703 in a run of its own
(runs/eco.rst, "ECO on the routed base of a83b2b5"). The ECO then ran from
commit d18f752 in another clone over a copy of this build folder.

Stages
------

Figures as the stage logs (``build/flow/*.log``) print them: setup at ss in
``func``, hold at ff, on the stage's own parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 91,572 cells (91,562 as the sign-off counts them)
   * - floorplan
     - die 2,946.30 x 1,841.44 µm, starting utilization 44.6%, west end
       gap 42.78 µm without rows, write gaps 60 µm
   * - placement and its repair
     - setup -0.27 ns on placement estimates
   * - clock tree
     - setup -0.14 ns, hold +0.05 ns; ``core_clk`` 4.877 to 5.143 ns at ss
       on the tree's routed wires, skew 0.266 ns
   * - global route
     - overflow 9 before and after the stage's repair; setup -2.80 ns before
       the repair, -0.474 ns in its repair's last row
   * - guides
     - overflow 0; setup -0.49 ns on its route
   * - detailed route
     - 0 markers at the end of the first route (59:53) and of the antenna
       round's route (41:47); 57 nets over an antenna ratio
   * - first repair pass
     - on the extracted route setup -0.72 ns, 26 slew and 19 capacitance
       misses; by its own timing after repair -0.17 ns, no slew and 18
       capacitance misses; every route round ended with 0 markers; 3 nets
       over an antenna ratio after its three antenna rounds
   * - second repair pass
     - on the first pass's extracted route setup -0.54 ns, no slew or
       capacitance miss; 4 SRAM outputs buffered; setup repair -0.270 to
       -0.156 ns (15 buffers, 40 resized, 27 pin swaps, 15 endpoints left,
       the worst ``u_regs/report_words[25]``); no hold miss; every route
       round ended with 0 markers; 1 net over an antenna ratio after its
       three antenna rounds, in each of which 31 diodes found no room,
       their legalization stopped (DPL-0036) and 20 were removed
   * - finishing
     - setup -0.40 ns, hold +0.05 ns at the nominal extraction; 74%
       utilization

The second pass's timing is the stage's own: the nets that it changes are
timed on placement estimates. The finishing stage's worst path is lane 1's
reciprocal ROM (``s3_recip[4]``), then ten bits of ``u_regs/report_words``.

Sign-off
--------

``signoff run signoff/mer.toml -j 8 --record`` (signoff 1.6d), with the
bench of a83b2b5 (twelve entries, without ``frame_hold`` and
``window_write``)::

    SIGNOFF FAIL mer-base (not signed off): 25 passed; failed: antenna, clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

It took 43 minutes, most of it in drc (2,559 s) and lvs (1,647 s). The
same command from a checkout of d18f752 over this build folder, whose bench
has the two more runs, gave the same verdict and the same figures, with
98.8% of lines and 97.9% of branches covered; ``runs/signoff.csv`` holds
that run's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.635 ns at ss in ``func`` (15 of 28,976 endpoints, 3.382 ns in
       all), +2.515 at tt, +3.037 at ff, met in ``shift``; hold +0.069 ns
       at ff, +0.152 at tt, +0.372 at ss
   * - electrical
     - 2 pins over the 1.5 ns slew limit at ss in each mode:
       ``addr1[6]`` of lane 1's ``u_bank1_lo`` and ``u_bank0_hi``,
       1.673 ns; no capacitance miss
   * - antenna
     - 1 net: ``u_capture/u_stage2_gate/net2469`` on met3 at the capture
       clock gate's ``SCE`` pin, ratio 7,212.68 against 5,581.88
   * - clocks
     - clock-pin slew at tt: 12 of 13,106 pins over 150 ps, the worst
       404.86 ps at ``gen_lane[0].u_lane/out_state[33]`` in both modes
   * - routing, drc, lvs
     - pass: no router marker, no DRC violation, LVS with the SRAMs as black
       boxes
   * - rtl, equiv, gatesim
     - pass
   * - power, ir
     - 193.4 mW in the workload, drop 0.485% (8.7 mV)
   * - bench, coverage, mutants
     - 17 of 17 items; 98.6% of lines and 97.8% of branches; 30 of 30 and
       19 of 20 mutants (survivor ``u_regs.symbols[21]`` stuck at 0)
   * - goals
     - pass (the die within the outline goal)

The clock-pin slew: the leaf buffer ``core_clk_tree_1_2_3_3_0_split``
(clkbuf_16 at 1,850, 1,338 µm, in the band) drives two flops of
``gen_lane[0].u_lane/u_bank0_hi`` and ``s9_p_new`` beside it and
``out_state[32]`` and ``out_state[33]`` (sdfxtp_4 at y 1,779 µm, by the
north row's SRAM inputs), 440 µm north, with two antenna diodes there:
0.22 pF, 405 ps at their clock pins at tt (read with sign-off's tt SPEF by
a probe script, not committed). The tree builder put them on that leaf: the
flops and the buffer stand where they are from the clock-tree database on.

The antenna net: each antenna round of the second pass found no room for
31 diodes in the capture corridor, whose legalization stopped with
DPL-0036, and the net at the capture clock gate's ``SCE`` was the one left
at the end of the pass (``build/flow/postroute2/antennas_3.rpt``).

The setup paths at ss:

- ``gen_lane[1].u_lane/_9984_`` to ``s3_recip[4]`` (-0.635 ns): the
  reciprocal ROM's cone, with a hold-delay cell (``clkdlybuf4s15_2``,
  0.79 ns) and an ``o41ai_1`` whose output slews 1.22 ns. The ECO's
  transition repair at 1.0 ns took this path off the top (below).
- ``rpt_tready`` to ``u_regs/report_words[22]`` (-0.32 ns): the port's
  5.5 ns input delay, then ``u_report/u_fifo/_7082_`` (and2_4, 158 fF) and
  three buf_16 repeaters from the report pins on the east edge to the
  register slave in the band's north-west corner, where the AHB-Lite pins
  now pull it, and the carry of the 32-bit word counter, into which the
  handshake enters at its first stage.

A probe on this database with sign-off's parasitics and the base SDC (a
script like the ECO's repair, not committed, not routed) repaired slew 20%
below the limit and capacitance 10% below, then setup with 0.1 ns of margin
and no buffer removal: setup went -0.635, -0.32 after the transition repair
(the ROM path off the top), -0.243 after the setup repair (6 buffers, 19
resized, 10 pin swaps), with ``u_regs/report_words[25]`` the worst and 18
endpoints left, 31 cells touched. The word counter's path is therefore not
closed by sizing and buffering on this placement.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make scan-shift``
     - pass: ten chains, 13,106 flops
   * - ``make four-state``
     - pass
   * - ``make utilization``
     - 44.6%
   * - ``make clock-skew``
     - fail at ss: ``core_clk`` 0.488 ns (5.179 to 5.667 ns, earliest
       ``u_bank0_hi/read_data[18]``, latest ``u_phase/info_pipe[0][208]``)
       against 0.370; ``sample_clk`` 0.406 ns against 0.290; ``fabric_clk``
       0.034 ns. At tt 0.319, 0.216 and 0.021 ns, all within the plan
   * - ``make handoff-check-mer``
     - 0 failures

The tree's own report after the clock-tree stage read 0.266 ns for
``core_clk`` at ss on its routed wires; sign-off's extraction of the final
route reads 0.488 ns. Where the difference arises was not traced.
