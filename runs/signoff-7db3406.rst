make signoff of 7db3406
=======================

The layout of the grant unit's frame-start hold (152c358), the word counter
fed from a held copy of the handshake (129ba56), the clock-tree stage's
leaves for far sinks and the sample synchroniser's feed, the repeater on
the east capture gate's scan enable, the delay cells kept for hold repair
(7b23a1c) and the column without rows beside the profile SRAMs (7db3406).
``make signoff THREADS=8`` ran in a clean clone at 7db3406 with an empty
build folder. A session ended during its detailed route, and the same
command with ``FLOW_ROUTE_THREADS=12`` went on from the stamps, so the
detailed-route stage and the two repair passes after it ran with 12
router threads (10 is the default). Main's later commits up to the one
that adds this record change documents, the pending list and a probe
script only; the next one gives conb_1 its padding in the global-route
stage, which this layout has not run.

Stages
------

Figures as the stage logs (``build/flow/*.log``) print them: setup at ss in
``func``, hold at ff, on the stage's own parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 91,135 cells
   * - floorplan
     - die 2,946.30 x 1,841.44 µm, starting utilization 44.6%, 153 row
       segments removed in the north row's west end gap and 170 in the
       column beside the profile SRAMs
   * - placement and its repair
     - setup -0.17 ns (TNS -0.42) on placement estimates; one scan-enable
       repeater, 755 µm from the driver of the east capture gate's ``SCE``
   * - clock tree
     - setup -0.09 ns (TNS -0.32), hold +0.05 ns; ``core_clk`` skew 0.247 ns
       on the stage's routed wires; 601 leaves; the capture stages at 4.981
       to 4.989 and 4.943 to 4.949 ns
   * - global route
     - overflow 0 after the stage's repair; setup -0.52 ns (TNS -4.43), hold
       +0.06 ns
   * - guides
     - overflow 0; setup -0.56 ns (TNS -3.93), hold +0.06 ns
   * - detailed route
     - 0 markers at the end of the first route and of the antenna round's
       route; 443 nets over an antenna ratio after the first route, 50
       after the round
   * - first repair pass
     - on the extracted route setup -0.32 ns (TNS -1.08), hold -0.07 ns, 3
       slew and 10 capacitance misses; 40 SRAM outputs buffered; by its own
       timing after repair +0.24 ns and +0.05 ns, 9 capacitance misses;
       every route round ended with 0 markers; 55, 6, 3 and 3 nets over an
       antenna ratio before and after its three antenna rounds
   * - second repair pass
     - on the first pass's extracted route setup -0.10 ns (TNS -0.28), hold
       +0.02 ns, no slew or capacitance miss; by its own timing after
       repair +0.25 ns and +0.05 ns (4 SRAM outputs and 5 other buffers, 34
       resized, 5 hold buffers)
   * - finishing
     - setup -0.08 ns (TNS -0.23), hold +0.06 ns at the nominal extraction;
       74% utilization; 2 nets over an antenna ratio (the east capture
       gate's ``SCE`` and ``din0[27]`` of lane 1's ``u_bank0_hi``)

Sign-off
--------

``signoff run signoff/mer.toml -j 8 --record`` (signoff 1.6d), with the
bench of 7db3406 (twelve entries, fifteen runs)::

    SIGNOFF FAIL mer-base (not signed off): 24 passed; failed: drc; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

It took about 47 minutes, most of it in drc (2,790 s). ``runs/signoff.csv`` holds
its figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.287 ns at ss in ``func`` (6 of 28,830 endpoints, 1.023 ns in
       all), +2.362 at tt, +2.975 at ff, met in ``shift``; hold +0.059 ns
       at ff, +0.141 at tt, +0.419 at ss
   * - electrical
     - 17 pins over the 1.5 ns slew limit at ss in each mode, lane 1's SRAM
       address pins (worst ``addr1[4]`` of ``u_bank1_lo`` and ``u_bank0_hi``,
       1.645 ns); none at tt (1.126 ns) or ff; no capacitance miss
   * - antenna
     - 2 nets: ``u_capture/u_stage2_gate/net3509`` on met3 at the east capture
       gate's ``SCE`` (ratio 3,781.84 against 2,956.40) and
       ``gen_lane[1].u_lane/u_bank0_hi/net2709`` on met4 at ``din0[27]``
       (4,547.07 against 4,025.60)
   * - clocks
     - clock-pin slew at tt: 6 of 13,063 pins over 150 ps, worst 155.89 ps at
       ``u_ahb/ahb_hrdata[21]`` (``fabric_clk``); port skew passes on every
       clock at every corner
   * - drc
     - 1 marker, npc.2 at (1619.53, 952.84), where the global-route stage's
       legalization set ``u_phase/u_vector/_6158_`` (o21ai_0) against a
       conb_1 (``u_phase/u_vector/u[0][13]$_SDFF_PN0__1343``); the two stood
       one site apart after the clock tree, and ``flow/tcl/groute.tcl``
       set no padding on conb_1 (main sets it since, not yet laid out)
   * - every other check
     - pass: lock, design, size, structure, equiv, rtl (41 of 40,961
       compare points on random cycles), bench (17 of 17 items), coverage
       (98.8% of lines, 97.9% of branches), mutants (30 of 30, 19 of 20),
       gatesim, crossings, placement, grid, parasitics, corners, routing (no
       router marker), lvs, power (193.8 mW in the workload), ir (0.497%,
       8.95 mV), macros, constrained, exceptions, sdc, goals

The worst path runs from ``gen_lane[1].u_lane/s7_error_q[3]`` through
``u_power/_2938_``, an a221oi_4 that slews 1.36 ns into 76.8 fF, and five
full adders to ``u_power/rows[11]``. The second repair pass had timed it on
the first pass's extracted route at -0.10 ns and repaired it with 250 ps of
margin on the estimates of the nets that it changed.

Against the layout of a83b2b5
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - a83b2b5
     - 7db3406
     - Earlier best or target
   * - Setup at ss (sign-off)
     - -0.635 ns, 15 endpoints
     - -0.287 ns, 6 endpoints
     - -0.162 ns (30ffc0c); not negative
   * - Setup at the finishing stage's nominal extraction
     - -0.40 ns
     - -0.08 ns
     -
   * - Slew misses at ss
     - 2 (1.673 ns)
     - 17 (1.645 ns)
     - none
   * - Antenna nets
     - 1
     - 2
     - none (30ffc0c)
   * - Clock pins over 150 ps at tt
     - 12 (404.86 ps)
     - 6 (155.89 ps)
     - none
   * - DRC markers
     - 0
     - 1 (npc.2)
     - none
   * - ``core_clk`` skew at ss (``make clock-skew``)
     - 0.488 ns
     - 0.391 ns (0.264 at tt)
     - 0.376 ns (30ffc0c); 0.37 ns
   * - ``sample_clk`` skew at ss
     - 0.406 ns
     - 0.063 ns
     - 0.29 ns

With the column without rows the global route had no overflow, the word
counter's path from ``rpt_tready`` no longer appears among the misses, and
with the sample synchroniser fed from the net above its gate
``sample_clk`` is within its target.
Setup, the core skew, the antenna nets and the clock-pin slew did not reach
the earlier figures, and the layout added one DRC marker. The project's
scripts after the sign-off: ``make scan-shift`` (ten chains), ``make
four-state``, ``make utilization`` and ``make handoff-check-mer`` (91 of 91
checks) pass, ``make clock-skew`` fails on ``core_clk`` at ss.

Not run
-------

The ECO of the production stepping has not run to its end on this base:
``make signoff`` went on to it after the scripts and was stopped in its
first pass. The figures of the ECO in the README and in
``signoff/pending`` are still those of the ECO on a83b2b5. A repair of the
worst path, the npc.2 marker or the clock-pin slew on this routed database
was not tried.
