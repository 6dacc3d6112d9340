Runs
====

One line for each run that decided something. Timing is setup at
ss_100C_1v60 in the ``func`` mode, with 5% OCV, 0.37 ns of uncertainty on
``core_clk`` and ideal clocks, unless the record says otherwise. Hold is at
ff_n40C_1v95. Areas are standard cells without taps or fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm²)
   * - `trial-synthesis <trial-synthesis.rst>`_
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 0.877
   * - `trial-placement <trial-placement.rst>`_
     - detailed placement
     - -15.70
     - -27,066
     - not run
     - not run
     - not run
     - 0.972
   * - `trial-repair <trial-repair.rst>`_
     - timing repair after placement
     - -3.42
     - -962
     - -0.30 (before hold repair)
     - not run
     - not run
     - 1.07 (taps included)
   * - `trial-route <trial-route.rst>`_
     - detailed route, three iterations, extracted
     - -7.10 (OpenRCX; -5.97 at the global route)
     - -9,067
     - -0.35
     - 3,688
     - 101,085
     - 1.13 (taps included, after the clock tree)
   * - `freeze-placement <freeze-placement.rst>`_
     - timing repair after placement
     - -1.39
     - -411
     - -0.30 (before hold repair)
     - not run
     - not run
     - 1.08 (taps included)
   * - `first-signoff <first-signoff.rst>`_
     - whole sign-off on the clock tree database (unrouted); global route
     - -3.55 (global route, after repair)
     - -1,742
     - +0.05 (margin held)
     - 8,881
     - not routed
     - 1.14 (taps included, after the clock tree)
   * - `route-frozen <route-frozen.rst>`_
     - global route after repair; detailed route refused (DRT-0352)
     - -2.20 (global route, after repair)
     - -1,675
     - +0.05 (margin held)
     - 1,746
     - not routed
     - 1.17 (taps and diodes included, after the global-route repair)
   * - `route-outline <route-outline.rst>`_
     - detailed route (iteration 0), GDS, whole sign-off run
     - -8.90 (extracted; -1.81 at the global route after repair)
     - -2,991 (extracted, sign-off)
     - -1.54 at ss (extracted)
     - 0 (guides stage)
     - 21 rules, 269,528 router markers
     - 1.14 (sign-off cell area)
   * - `route-iterations <route-iterations.rst>`_
     - detailed route, iterations 0 to 10 (database lost, no GDS)
     - -1.81 (global route, after repair; -2.38 on the guides stage's route)
     - -550
     - +0.06 (margin held)
     - 0 (guides stage)
     - 5,395 router markers, 753 antenna nets
     - 1.12 (diodes included, after the global-route repair)
   * - `timing-change <timing-change.rst>`_
     - guides stage of the changed RTL (not routed in detail)
     - -0.68 (global route, after repair; -1.36 on the guides stage's route)
     - -97
     - +0.06 (margin held)
     - 0 (guides stage)
     - not routed
     - 1.13 (diodes included, after the global-route repair)
   * - `route-changed <route-changed.rst>`_
     - changed RTL, detailed route (iterations 0 to 7 and an antenna round that routes its nets again), GDS, whole sign-off run
     - -9.30 (extracted, sign-off; -2.89 on run 1, before the antenna round routed 1,305 nets again)
     - not recorded
     - -0.03 at ff (extracted)
     - 0 in the layer totals (guides stage)
     - 15 of 18 DRC items, 11,571 router markers, 205 antenna nets
     - 1.14 (sign-off cell area)
   * - `route-probes <route-probes.rst>`_
     - probes beside route-changed: guides adjustments, repair on the guides route, a screen over the grant unit, clock tree options
     - -1.72 (repair on the guides route), -1.73 (screen), at the guides stage
     - -651, -699
     - +0.05 to +0.06
     - 50,823 (heavier adjustments), 0 otherwise
     - 155,712 and 121,740 markers after router iterations 0 and 1 with the screen
     - not recorded
   * - `unread-logic <unread-logic.rst>`_
     - synthesis of the RTL without logic behind unread submodule outputs
     - +1.152 (no wires, ``make top-timing``)
     - not timed
     - not timed
     - not run
     - not run
     - 0.878
   * - `grant-decode <grant-decode.rst>`_
     - router markers of run 2 mapped in the grant unit; map in 16 slices with their own decode registers, synthesis and placement
     - not timed
     - not timed
     - not timed
     - not run
     - not routed (global placement diverges on the final netlist on the 36% floorplan, and converges on the 45% one)
     - 0.886
   * - `floorplan-rows <floorplan-rows.rst>`_
     - 45% two-row floorplan, six builds to the global route; derating checked against run 2's markers
     - -0.14 after the clock tree, -0.63 at the global route after repair (build fp6)
     - -74.96 (build fp6, global route after repair)
     - +0.06 (build fp6, global route after repair)
     - 7,698 at 0.45 derating after repair (build fp6); 197 placed
     - not routed
     - 0.978 (build fp6, after placement, taps excluded)
   * - `route-45 <route-45.rst>`_
     - ``make signoff`` of 6fab9f0 on the 45% two-row floorplan within the outline goal, to the whole sign-off run; probes of the pins, corridor and gaps
     - -0.470 (extracted, sign-off); +0.01 at the global route after repair
     - -21.16 (extracted, sign-off)
     - -0.077 at ff (extracted, sign-off)
     - 15 after repair, 0 on the guides route (699 placed and 1,571 after repair before the changes)
     - 0 router markers after iteration 13, DRC and LVS pass; 717 antenna nets
     - 1.086 (sign-off)
   * - `route-repair <route-repair.rst>`_
     - ``make signoff`` of eeed202: the sample clock's ungated registers on their own leaves, a repair stage on the extracted detailed route, to the whole sign-off run; probes of that stage and the ECO route on 6fab9f0
     - -3.234 (extracted, sign-off, through a clone of the repair); +0.04 at the global route after repair, +0.03 after the repair on routed wires (nominal extraction)
     - -40.64 (extracted, sign-off)
     - +0.056 at ff (extracted, sign-off)
     - 21 after repair, 0 on the guides route
     - 0 router markers, DRC and LVS pass; 7 antenna nets
     - 1.103 (sign-off)
   * - `route-repair <route-repair.rst>`_ (a1d5fb2, d4ae4ed, ab763cc)
     - ``make signoff`` from the stamped detailed route: the repair after routing by sizing and pin swaps only, three antenna rounds, reroutes around markers; stopped in the postroute stage
     - +0.035 after the repair on routed wires (nominal extraction)
     - not read
     - +0.051 after repair (nominal extraction)
     - not routed globally again
     - 0 router markers before the antenna rounds; the first antenna round's route was cut off by its bound of 15 iterations at 59 markers while still falling, and the rip-ups after it gave 68 to 72
     - not read
   * - `route-repair <route-repair.rst>`_ (b2797ca)
     - ``make signoff`` from the stamped detailed route with route rounds of 40 iterations, to the whole sign-off run and the project's scripts
     - -0.980 (extracted, sign-off; 86 endpoints, through lane 1's reciprocal ROM after the antenna rounds); +0.035 after the repair on routed wires, -0.74 at the finishing stage's extraction (nominal)
     - -16 (extracted, sign-off)
     - +0.049 at ff (extracted, sign-off)
     - not routed globally again (the guides stage's route from the stamps)
     - 0 router markers after each route (the first antenna round's at iteration 27), DRC and LVS pass; 6 antenna nets, all at lane 1's SRAM input pins
     - 1.103 (sign-off)
   * - `stamps <stamps.rst>`_
     - flow stages on content stamps, stand-in test and the real flow's first stages
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - `clock-tree <clock-tree.rst>`_
     - clock tree stage with the core tree balanced by load, on route-changed's repaired database; global routes as probes
     - -0.50 (clock tree stage, after repair)
     - -3.85
     - +0.05 (margin held)
     - not read
     - not routed
     - not recorded
   * - `eco <eco.rst>`_
     - ECO at 60 ps hold and 1.0 ns transition on run 2's database (36% outline), eco-variant sign-off
     - -24.13 (extracted, sign-off)
     - not recorded
     - -0.009 at ff (extracted, 60 ps)
     - not read
     - 18 of 21 DRC items, 24,069 router markers, 62 antenna nets
     - not recorded
   * - `eco <eco.rst>`_, section "Parasitics of the changed nets"
     - ECO of b2797ca's routed base with the placement parasitics source and repair of the nets over a limit, a probe without GDS; the eco variant's antenna, slack, electrical and frozen checks
     - -1.147 (extracted, sign-off)
     - -84.9
     - +0.031 at ff (extracted, 60 ps)
     - not read
     - 0 router markers after each route, 1 antenna net; DRC not run
     - not recorded
   * - `route-repair <route-repair.rst>`_, section "Both passes in one run"
     - ``make signoff`` of 30ffc0c: both passes of the repair on routed wires, finishing, base sign-off
     - -0.162 (extracted, sign-off)
     - -1.73
     - +0.055 at ff (extracted)
     - not routed globally again (the guides stage's route from the stamps)
     - 0 router markers after each route; DRC, LVS and the antenna check pass
     - 1.104 (sign-off)
   * - `eco <eco.rst>`_, section "ECO on the routed base of 30ffc0c"
     - ``make signoff`` of 30ffc0c: ECO with the changed repair, eco-variant sign-off, the ECO's own checks
     - -1.027 (extracted, sign-off)
     - -55.05
     - +0.039 at ff (extracted, 60 ps)
     - not read
     - 0 router markers after each route; DRC and LVS pass; 1 antenna net
     - 1.108 (sign-off)
   * - `ahb-north <ahb-north.rst>`_
     - placement with the AHB-Lite pins on the north edge (probes of ea68956, c00e169 and a83b2b5), global route of each placed database
     - not timed
     - not timed
     - not timed
     - 52, 190, then 1 on the placed database of a83b2b5
     - not routed
     - not read
   * - `signoff-a83b2b5 <signoff-a83b2b5.rst>`_
     - ``make signoff`` of a83b2b5 from an empty build folder: both repair passes after routing, finishing, base sign-off, the project's scripts
     - -0.635 (extracted, sign-off)
     - -3.38
     - +0.069 at ff (extracted)
     - 9 after the global-route repair, 0 on the guides stage's route
     - 0 router markers after each route; DRC and LVS pass; 1 antenna net at a capture clock gate
     - 1.102 (sign-off)
   * - `eco <eco.rst>`_, section "ECO on the routed base of a83b2b5", first pass
     - ECO of d18f752 on the base of a83b2b5, eco-variant sign-off, the ECO's own checks
     - -1.290 (extracted, sign-off)
     - -20.79
     - +0.048 at ff, 60 ps (extracted)
     - not routed globally again (incremental global route of the changed nets)
     - 0 router markers after each route; DRC and LVS pass; 1 antenna net
     - 1.105 (sign-off)
   * - `eco <eco.rst>`_, section "ECO on the routed base of a83b2b5", both passes
     - ECO of 53589f8 (second pass on the first pass's extracted route), eco-variant sign-off, the ECO's own checks
     - -1.043 (extracted, sign-off)
     - -7.25
     - +0.049 ns at ff, 60 ps (extracted)
     - not routed globally again (incremental global route of the changed nets)
     - 0 router markers after each route; DRC and LVS pass; 1 antenna net
     - 1.109 (sign-off)
   * - `clock-tree-a83b2b5 <clock-tree-a83b2b5.rst>`_
     - clock-tree script of 7b23a1c on the repair database of a83b2b5 (4 threads, earlier stage setup), and probes of that layout's clock-tree and final databases
     - -0.14 (placement estimate)
     - -0.26
     - +0.05 (placement estimate)
     - not read
     - not routed
     - not read
   * - `guides-7b23a1c <guides-7b23a1c.rst>`_
     - ``make signoff`` of 7b23a1c from an empty build folder, stopped at the guides stage (GRT-0116)
     - -0.07 (global route, after repair)
     - -0.10
     - +0.06 (global route)
     - 303 after the global-route repair, 165 on the guides stage's route
     - not routed
     - not read
   * - `clock-tree-a83b2b5 <clock-tree-a83b2b5.rst>`_, section "Upper tree nets routed again"
     - probe on the second repair pass's database of a83b2b5: the 314 upper clock nets routed again on met3 and met4, extracted as sign-off does
     - not timed (``core_clk`` skew 0.547 ns against 0.490)
     - not timed
     - not timed
     - not read
     - 0 router markers; 2 new antenna nets
     - not read
   * - `signoff-7db3406 <signoff-7db3406.rst>`_
     - ``make signoff`` of 7db3406 from an empty build folder: both repair passes after routing, finishing, base sign-off, the project's scripts; the ECO not run
     - -0.287 (extracted, sign-off)
     - -1.02
     - +0.059 at ff (extracted)
     - 0 after the global-route repair and on the guides stage's route
     - 0 router markers after each route; LVS passes; 1 DRC marker (npc.2); 2 antenna nets
     - 1.105 (sign-off)
   * - `postroute-corners <postroute-corners.rst>`_
     - the three repair passes of 74e2f93 by hand on the detailed route of 7db3406 (4 threads), read with ``scripts/corner_timing.tcl``
     - +0.06 after the third pass, +0.01 after the second (extracted as sign-off extracts, not signed off)
     - 0
     - +0.05 at ff (extracted)
     - not read
     - route rounds ended at 0 router markers; 0 antenna nets by the flow's check; 2 slew misses at ss (50 after the second pass)
     - not read

   * - `layout-d89da81 <layout-d89da81.rst>`_
     - ``make signoff`` begun at d89da81 from an empty build folder, the repair passes at f3198f0; ended in its third repair pass, its build folder lost, not signed off
     - -0.70 after the first repair pass (extracted as sign-off extracts); +0.14 at the global route
     - -14.66
     - +0.05 at ff (extracted)
     - 0 after the global-route repair and on the guides stage's route
     - 1 router marker after the detailed-route stage's antenna round, 0 after each repair pass's routes; 0 antenna nets after the first pass's rounds by the flow's check
     - not read
   * - `layout-8e42e71 <layout-8e42e71.rst>`_
     - ``make signoff`` of 8e42e71 from the clock tree on, over ebde230's stages up to the placement repair; under way, not signed off
     - -0.52 on the first repair pass's extracted output; -0.29 on the extracted detailed route; -0.20 at the guides stage
     - -5.49
     - +0.06 at ff (first pass's extracted output)
     - 2 after the global-route repair, 0 on the guides stage's route
     - 2 router markers after the detailed-route stage's antenna round
     - not read

The files named ``signoff.csv`` and the sign-off records of later runs are
written by ``signoff run --record``.
