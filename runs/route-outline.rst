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
