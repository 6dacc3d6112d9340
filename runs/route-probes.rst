Probes for routability, timing and the clock tree
================================================

These probes ran beside the whole build of the changed RTL
(runs/route-changed.rst), each in a build folder of its own, from stage
databases of an earlier build of the same flow and RTL. That earlier build
reached figures equal to the whole build's at every stage through the
guides stage (setup -1.36 ns and 929,106 guides there in both), and the
detailed router gave equal violation counts for its first two iterations on
7 and on 12 threads (146,292 and 108,380), so the probes compare with the
whole build directly. Each probe changed one thing. None was taken into the
flow; the first showed a weakness of the guides stage's check, which commit
09bbd35 mends.

Heavier layer adjustments on the guides route
---------------------------------------------

The guides stage routes with adjustments of 0.2, 0.15, 0.05 and 0.05 on met1
to met4. A probe routed the same repaired database with 0.6, 0.45, 0.2 and
0.15, which leave the detailed router more room on met1 and met2 where a
block has the area for it::

    met1            336764        285673           84.83%             4 /  1 / 17913
    met2            472086        385377           81.63%             1 /  6 / 18434
    met3            512348        366348           71.50%             7 /  2 / 10767
    met4            337583        166141           49.21%             2 /  3 / 3709
    Total          1658781       1203539           72.56%            14 / 12 / 50823

After 30 congestion iterations (28 minutes on 3 threads) 50,823 gcell
overflows were left, and the detours took setup in ``func`` to -18.05 ns.
The outline has no room for that derating: the demand of the routed design
on met1 alone (285,673) is 85% of what such a derating leaves.

The probe also showed a weakness of the guides stage's own check: it found
none of the 1,459,899 guides marked congested, so the stage passed a route
with 50,823 overflows. The stage counts only the guides that the detailed
router refuses (DRT-0352), not the overflow. The whole build's guides route
had none in its layer totals, while its congestion report listed 30 gcells
one track over capacity (runs/route-changed.rst). Since commit 09bbd35 the
stage's route is not allowed congestion; the same heavier adjustments with
two congestion iterations then stop the stage with GRT-0116 (exit 1), while
the whole build's route raised no congestion warning.

Repair on the route of the guides stage's settings
--------------------------------------------------

The guides stage's new route costs setup: -0.68 ns at the global-route stage
after repair, -1.36 ns on the guides route. A probe gave the global-route
stage the guides stage's adjustments and 30 congestion iterations, so that
repair would see the route that the detailed router follows:

.. list-table::
   :header-rows: 1

   * - Route
     - Whole build
     - Probe
   * - first route after the clock tree
     - -4.43 ns, 33 overflows
     - -2.95 ns, 0 overflows
   * - after repair
     - -0.68 ns (TNS -97), 33 overflows
     - -1.48 ns (TNS -646), 0 overflows
   * - guides stage
     - -1.36 ns (TNS -616)
     - -1.72 ns (TNS -651)

Repair did less on the consistent route, and the guides stage's route lost
another 0.24 ns, so the probe is worse at the point that counts. The worst
path after the probe's repair is lane 0's reciprocal lookup (``s3_recip``),
whose launch clock arrives 0.54 ns after the capture clock, ahead of 0.31 ns
of reconvergence credit.

A screen over the grant unit
----------------------------

The frozen RTL's route through iteration 10 left most of its markers in one
tile of the grant unit (runs/route-iterations.rst). The changed RTL's
router probe shows the same place first: after iteration 1, the tiles
x 500 to 700 µm, y 1,700 to 1,900 µm hold the most markers, and the grant
unit's nets are named in 3,507 of them. The cells there are the grant maps'
range decoders and one-hot reads: nets of ten loads buffered from a few
drivers, over 50 to 100 µm.

Global placement honours a partial placement blockage: the placer fills it
with fixed area in proportion to the blocked share. A first probe with a
blockage of 35% maximum density over x 400 to 800 µm, y 1,600 to 1,930 µm
emptied that area to 9 to 20% cell cover and moved the grant unit beside it,
so it was stopped after placement. A second probe set 75% over x 300 to
800 µm, y 1,500 to 1,930 µm, which spreads the grant unit instead: cell
cover (taps included) in the 100 µm tiles of that area fell from 41 to 52%
to 30 to 37%. The blockage is removed after global placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Whole build
     - Screen at 75%
   * - global route after repair
     - -0.68 ns, 33 overflows
     - -1.15 ns, 38 overflows
   * - guides stage
     - -1.36 ns, 929,106 guides, none congested
     - -1.73 ns, 954,092 guides, none congested
   * - router, iteration 0
     - 146,292
     - 155,712
   * - router, iteration 1
     - 108,380
     - 121,740

The screen made the router's start worse, by 6% and 12%, and cost setup at
both routes, so it was not taken into the flow. Spreading the grant unit's
cells lengthened its nets without giving its crowded nets the tracks that
they lack; that unit's routing needs another cure (its logic, or more
metal over it).

The clock tree
--------------

The clock tree stage's report gives the core clock 4.03 to 5.10 ns of
latency at ss after its repair. A probe read the arrival at each of the
13,003 core clock pins right after the tree was built and legalized, with
wires estimated from the placement: 1% of them arrive before 4.47 ns and 1%
after 5.09 ns, and the spread follows the die. The tree has eight clock
buffers on every path, but its west half drives 7,756 sinks against 5,247
in the east, and the mean arrival of its eight third-level subtrees ranges
from 4.54 ns (x 1,937 µm, y 631 µm) to 4.95 ns (x 472 µm, y 576 µm).

Three variants of the tree builder were tried on the same database:

.. list-table::
   :header-rows: 1

   * - Tree builder options (beside the flow's)
     - Buffers
     - Buffers on a path
     - Core clock latency at ss (ns)
   * - none (the flow's tree)
     - 1,357
     - 8
     - 4.03 to 5.10
   * - ``-distance_between_buffers 150``
     - 1,473
     - 17
     - 5.54 to 6.87
   * - ``-balance_levels``
     - 1,357
     - 8
     - 4.03 to 5.10, the same tree
   * - ``-sink_clustering_size 25 -sink_clustering_max_diameter 80``
     - 759
     - 6 to 7
     - 3.32 to 4.52

None narrows the spread below about 1.1 ns. The larger clusters cut the
latency by 0.6 to 0.7 ns, which a later flow change can weigh against its
effect on hold and on the registers at the ports (within 0.5 ns of their
mean, as the limits ask).
