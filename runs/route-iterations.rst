Detailed route through iteration 10
===================================

The routed database of the 36% outline had been routed for one iteration
only, and its 269,528 router markers set most misses of its sign-off run
(runs/route-outline.rst). This build routed the frozen RTL again, through
iterations 0 to 10. Its database was then lost, so no GDS and no sign-off run
come from it.

Build
-----

The flow of commit 00058ad rebuilt the layout from synthesis in an empty
build folder on this machine: 8 threads for each stage, and 10 for the
detailed router (``FLOW_ROUTE_ITERATIONS=10 FLOW_ROUTE_THREADS=10``). The
flow differs from the earlier build by the capture group rule (a buffer
joins the corridor's group only when all its loads are members), the guides
stage's report in ``func`` and its resistance-aware route. Timing is setup
at ss_100C_1v60 and hold at ff_n40C_1v95 from the stages' own reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold
     - Overflow
   * - global placement
     - not repaired
     - 
     - reverted to iteration 437 at an overflow of 0.114, as before
   * - repair after placement (ideal clocks, ``func``)
     - -1.55 / -429
     - -0.19 before hold repair
     - not routed
   * - clock tree, after its repair (test pins free)
     - -1.40 / -297
     - met with 50 ps margin
     - not routed
   * - global route after repair (``func``)
     - -1.81 / -550
     - met with 60 ps margin
     - 182 (170 before repair)
   * - guides stage route (``func``)
     - -2.38 / -1,642
     - met with 50 ps margin
     - 2 in the layer totals, none of 921,228 guides congested

The clock tree's stage report gave the core clock 4.35 to 5.66 ns of latency
at ss, and 1.75 ns of slew at the port, over the 1.5 ns limit, because the
port's driver saw the whole wire to the root buffer. The flow after this run
puts a buffer beside each clock port (runs/timing-change.rst).

Detailed route
--------------

The router read the guides without complaint. Its violation count fell
below 10,000 only at iteration 7:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 135,476
     - 15
   * - 1
     - 98,693
     - 13
   * - 2
     - 93,084
     - 14
   * - 3
     - 38,692
     - 21
   * - 4
     - 21,185
     - 18
   * - 5
     - 14,369
     - 17
   * - 6
     - 11,422
     - 11
   * - 7
     - 9,866
     - 11
   * - 8
     - 8,473
     - 20
   * - 9
     - 7,360
     - 33
   * - 10
     - 5,395
     - 45

Iterations 3 to 5 ran beside other builds and a CI run, which slowed them.
The last iterations kept few of the 10 threads busy, because their work lies
in a few crowded tiles. The router's summary after iteration 10::

    Viol/Layer        mcon   met1    via   met2   met3   met4
    Cut Spacing         13      0      1      0      0      0
    Metal Spacing        0   1035      0    333     60      0
    Min Hole             0      1      0      0      0      0
    Short                0   3082      2    747    111     10

The antenna check on the routed database found 753 nets and 983 pins over
their ratios, about as many as the guides stage had counted (810 nets).

Where the router fails
----------------------

The marker report of iteration 5 shows where the router fails. Of its
13,957 markers, 10,000 are shorts and 3,909 spacing errors, 10,785 on met1
and 2,879 on met2. The nets named in them belong to the grant unit (10,053
references), the two lanes (6,560 and 6,444) and the report unit (2,375).
One 100 x 100 um tile of the grant unit, at x 500 to 600 um and y 1,532 to
1,634 um, holds 3,171 of them::

    violation type: Short
        srcs: net:u_grant/_1976_ net:u_grant/_2080_
        bbox = (556.3000, 1542.6800) - (556.4400, 1542.8650) on Layer met1

The global placer explains the crowding. Its first pass on the frozen
netlist reports 44.8% utilization of the area that macros and the channel
keep-outs leave free, against a target density of 0.50. The same pass on the
changed RTL, which converged, summarises it: the target uses 90% of the free
area, so the placer has no room left to spread the grant unit's and the
lanes' cells for their pins::

    [INFO GPL-1004] Minimum Feasible Density        0.4600 (cell_area / free_area)
    [INFO GPL-1007]     - For 90% usage of free space: 0.5021

A routability-driven first pass of the changed RTL's placement, tried as a
probe, ended exactly where the plain pass ended (iteration 446, overflow
0.0997) and moved nothing. The free area is the limit, not the placer's
mode.

After iteration 10 the markers are even more local. Of the 5,395, 3,284 name
nets of the grant unit and 3,015 lie in the one tile at x 500 to 600 um and
y 1,500 to 1,600 um. The lanes follow with 890 and 861, and only 7 tiles of
100 x 100 um hold more than 100 markers. That tile lies west of the north
row of SRAMs, and its cells cover 55% of it (taps included), mostly nor2,
nand2, a21oi and a221oi gates of the grant unit with 2,587 signal pins, so
the crowding is one unit's pin density rather than the outline as a whole.

Database lost
-------------

The antenna round's second routing pass would have run eleven iterations
more, at 30 to 45 minutes each near the end, and would have left no time
for the GDS and the whole sign-off run. The router was stopped after the stage had saved the first pass and
written its antenna report. make then deleted the stage's target::

    make[1]: *** [flow/flow.mk:86: build/flow/droute/droute.odb] Terminated
    make[1]: *** Deleting file 'build/flow/droute/droute.odb'

With it went the only copy of the 3 h 40 min route, so the final database,
GDS and whole sign-off run were not made. The flow now writes the first pass
to ``droute/routed.odb`` as well, and bounds the antenna round's pass by
``FLOW_ANTENNA_ITERATIONS`` (3).

Next
----

The route of the changed RTL has not been made beyond a probe of its first
two iterations (runs/timing-change.rst). The grant unit's crowded tile calls
for more room for that unit's cells, to be judged by the marker counts of the
first router iterations against the 135,476 and 98,693 above. Padding the
unit's instances does not give it, because the global placer ignores
instance padding, so a larger outline or a lower density over the unit is
the next candidate.
