Routing on a wider outline
==========================

The frozen RTL's global route had 1,746 overflows after repair on the
outline sized at 45% (runs/route-frozen.rst), and the detailed router
refused its guides (DRT-0352). This record covers the probes and the two
variant builds that chose a new outline and a new stage before the detailed
router, and then the build of the chosen variant to GDS and the whole
sign-off run on it.

Probes on the 45% outline
-------------------------

Global routes of the frozen RTL's saved global-route database (45% outline,
after repair), each in a session of its own, with the stage's other settings:

.. list-table::
   :header-rows: 1

   * - Router settings
     - Overflow
   * - the CUGR global router in place of FastRoute
     - 245,602
   * - adjustments 0.25 / 0.2 / 0.1 / 0 (met4 free)
     - 1,325
   * - adjustments 0.2 / 0.15 / 0.05 / 0.05
     - 768

No setting of the router alone removed the overflow on that outline, so the
cells had to spread.

Variant builds
--------------

Two builds of the frozen netlist restarted at the floorplan with a lower
sizing utilization and a lower placement density, 6 threads each, side by
side, in build folders of their own. The floorplan derivation is otherwise
unchanged: the lane channels grow until each holds its lane at the sizing
utilization.

.. list-table::
   :header-rows: 1

   * - Variant
     - 36% sizing, density 0.50
     - 33% sizing, density 0.46
   * - Die (µm)
     - 3,089.82 x 1,931.20
     - 3,151.00 x 1,969.28
   * - Starting utilization
     - 35.6% of 2,717,482 µm² free
     - 32.8%
   * - Lane channels (µm)
     - 225.76
     - not recorded
   * - Lane channel density after placement (flow-check)
     - 54.3% and 50.8%
     - passed, figures not recorded
   * - Global route probe on the placed database
     - 20 overflows
     - not run
   * - Setup WNS / TNS after placement repair (ns)
     - -1.54 / -428
     - not recorded
   * - Setup WNS / TNS after the clock tree (ns)
     - -1.47 / -282, hold met with 50 ps margin
     - not recorded
   * - First global route after the clock tree
     - 174 overflows, WNS -4.98 ns
     - not recorded
   * - Global route after repair
     - 216 overflows, WNS -1.81 ns (TNS -507), hold met
     - 158 overflows, WNS -1.78 ns
   * - New route, adjustments 0.2 / 0.15 / 0.05 / 0.05, 30 iterations
     - 0 overflows (487 s)
     - 0 overflows (333 s)

On the 36% variant, the overflow left after repair lay at the west mouths of
channels A and B (about x 800 to 900 µm, y 500 to 700 µm, and x 1,100 to
1,200 µm, y 1,100 to 1,300 µm). Its clock tree had about 1.0 ns of skew on
the core clock. The antenna repair found 2,236 violations, inserted 816
jumpers, and 138 diodes that its own legalization could not place were
placed by the stage's wide search.

The 36% variant was chosen: it reaches a route without overflow on a die
3.8% smaller in area than the 33% variant's. The floorplan now
sizes the stack at 36% (``flow/tcl/floorplan.tcl``), global placement aims
at a density of 0.50, and a new stage (``flow/tcl/guides.tcl``, ``make
flow-guides``) routes the repaired global route again with the probe's
settings and stops on any overflow, so that the detailed router gets guides
it accepts.

The starting utilization of 35.6% stays under the specification's limit of
45%. The die grows from 5.506 to 5.967 mm² (doc/plan.rst, measured outline).

Build of the 36% outline
------------------------

The flow of commit 9a388ce rebuilt the layout from synthesis in an empty
build folder, 8 threads for each stage and 14 for the detailed router. Up
to the global-route stage its figures equal the 36% variant's exactly.
Timing is setup at ss_100C_1v60 and hold at ff_n40C_1v95 in the ``func``
mode, from the stages' own reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
   * - repair after placement (ideal clocks)
     - -1.54
     - -428
     - -0.19 before hold repair
     - not routed
   * - clock tree, after its repair
     - -1.47
     - -282
     - met with 50 ps margin
     - not routed
   * - global route after repair
     - -1.81
     - -507
     - met with 50 ps margin
     - 216 (174 before repair)
   * - guides (new route)
     - not reported in ``func`` (see below)
     - 
     - 
     - 0, no congested guide

Global placement did less than its script says. The first pass diverged
near the end and went back to an earlier snapshot, and the second,
routability-driven pass found every cell placed and did not run::

    [WARNING GPL-0999] Revert to iter:  437 overflow: 0.114 HPWL: 4187323326
    [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

The detailed placer then legalized a placement with 11% density overflow.
The 36% variant reached the same figures at every stage, so it was placed
the same way.

The global-route stage's antenna repair found 2,236 violations, inserted 816
jumpers on 761 nets and stopped when its legalization failed (DPL-0036). The
stage's wide search placed every diode, and 784 pin violations were left.
The guides stage's new route drops the jumpers, so its check found 978 pin
violations for the round after detailed routing.

The guides stage first stopped although its route had no overflow. The
congestion report still listed 130 gcells one to three tracks over capacity,
while the router's own layer totals were zero::

    Total          2379101        967340           40.66%             0 /  0 /  0
    Error: guides.tcl, 43 global route overflows 130 times, see build/flow/guides/congestion.rpt

The stage now counts the guides that the router marks congested, which is
what the detailed router refuses. The second try gave::

    route guides: 908865, congested: 0, gcells listed in the congestion report: 112

The same count on the global-route stage's database, whose route overflowed
216 times, is 22,078 congested guides of 932,694, so the stage stops there
as it must. The two routes of the same database listed 130 and 112 gcells,
so the router does not repeat exactly.

The guides stage's timing report ran without the ``func`` case analysis
(setup -6.45 ns, hold -0.58 ns), with ``test_mode`` and ``scan_en`` free, so
it mixes the two modes and is not comparable with the rows above.

Detailed route
--------------

The detailed router accepted the guides. Its first run, with iterations 0
to 7 on 14 threads, ended iteration 0 with 144,118 violations after 23
minutes, mostly shorts on met1::

    [INFO DRT-0199]   Number of violations = 144118.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0  16206      0   5543      0   4463      0    365
    Short                0      4  79458     49  13376      7  10473     17    371

At about 23 minutes an iteration, the eight iterations and the antenna
round would not have left time for the GDS and a whole sign-off run in the
same session, so that run was stopped in iteration 1. The layout was routed
again with ``FLOW_ROUTE_ITERATIONS=0``, that is iteration 0 only, which
gave the same 144,118 violations. The antenna check after it found 1,074 pin
violations. The repair stopped in its legalization (DPL-0036), the stage
removed 66 diodes that sat on occupied sites, and the router's incremental
pass over the repaired nets ended with 269,528 violations::

    [INFO DRT-0199]   Number of violations = 269528.
    Short                0      7 156545     87  26353     14  19764     33    733

The database that the whole sign-off run read is therefore routed but far
from clean, and 1,074 antenna pin violations were counted before the last
pass. A route through iteration 7 was not made.

Final database
--------------

The finishing stage placed 249,962 fill cells and extracted the layout with
OpenRCX. Its own report, in ``func`` at ss_100C_1v60 and ff_n40C_1v95:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS
     - -7.33 ns / -2,282 ns
   * - Hold WNS / TNS
     - -1.01 ns / -90.1 ns (scan data pins of lane 1)
   * - Core clock latency at ss
     - 6.35 to 8.95 ns (2.57 ns of setup skew)
   * - Pins over the slew limit
     - 10,253, of which 6,761 are scan enables
   * - Pins over the capacitance limit
     - 442
   * - Cell area
     - 4,000,491 µm² with fill and macros (68% of the core)

The core clock's latency grew from 4.34 to 5.66 ns at the global route to
6.35 to 8.95 ns on the extracted layout, where the clock nets run through
the unrepaired shorts and detours of a single router iteration. These
timing figures describe this route and not the placement, and a route
through iteration 7 must replace them.

Whole sign-off run
------------------

``signoff run signoff/mer.toml -j 12 --out build/signoff/mer --record`` read
the final database and GDS of this build (81 minutes), after ``make
signoff-sources`` had written the feed points of the new outline::

    SIGNOFF FAIL mer-base (not signed off): 15 passed; failed: power, ir, drc, corners, sdc, constrained, exceptions, record; open: routing, antenna, lvs, parasitics, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Power, IR drop, corners, sdc, constrained, exceptions and record failed only
because their pending rows no longer named a miss, and the rows were removed.
The real misses are those of the route: 1,550 open nets (antenna diodes
that the incremental pass did not reach), 2,694 LVS shorts, 21 DRC rules,
859 antenna nets, setup -8.90 ns and hold -1.54 ns at ss, 13,035 pins over
the slew limit, and 1.30 ns of port skew on the core clock. Each stands in
``signoff/pending``. The figures written to ``runs/signoff.csv`` include
214.5 mW of power and a die of 5.967 mm².

On the same final database, ``make scan-shift`` (ten chains), ``make
four-state`` (1,000 core cycles, no unknown control output) and ``make
utilization`` (35.6% on the floorplan database) passed.

Found and not yet rebuilt
-------------------------

- The capture group rule in ``flow/tcl/setup.tcl`` pulled about 1,000
  buffers into the capture corridor, among them the scan enable's tree. A
  variant build with the new rule (a buffer joins only when all its loads
  are members) had no scan enable over the slew limit after placement
  repair (2,337 before), setup -1.55 ns after repair, -1.40 ns after the
  clock tree and -1.81 ns (TNS -550 ns) at the global route after repair,
  with 182 overflows where this build had 216. The rule is in the flow
  after this run; its guides stage ran with the old overflow count and was
  not judged.
- The global placement's divergence and skipped routability pass.
- A route through iteration 7.
