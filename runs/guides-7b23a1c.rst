Guides stage of 7b23a1c
=======================

``make signoff`` of 7b23a1c (8 threads) ran from an empty build folder and
stopped at the guides stage::

    Total          1634682        803889           49.18%             4 /  3 / 165
    [ERROR GRT-0116] Global routing finished with congestion.
    Error: guides.tcl, 25 GRT-0116

The global-route stage before it had routed with an overflow of 313 and,
after its repair, 303, where a83b2b5 had 9 after the repair and 0 on the
guides stage's route. Timing was better than on a83b2b5 at every stage
before: setup -0.22 ns after the placement repair (-0.27), -0.02 ns after
the clock tree (-0.14) and -0.07 ns at the global route after its repair
(-0.474), with hold at +0.06 ns, and the clock-tree stage read 0.240 ns of
core_clk skew on its routed wires.

Cause
-----

A global route of each layout's database at the guides' derating
(``scripts/groute_placed.tcl``, 10 congestion iterations) locates the
overflow:

.. list-table::
   :header-rows: 1

   * - Database
     - a83b2b5
     - 7b23a1c
   * - placed (``place.odb``)
     - 1
     - 109
   * - after the placement repair (``repair.odb``)
     - 3
     - 199

On the repaired database of 7b23a1c, 180 of the 199 lay at x 0 to 200 µm,
y 1000 to 1200 µm, where the 80 µm column west of the profile SRAMs meets the
band above them, on the ingress's beat wires (``beat_data[50]`` in 24 gcells),
the SRAMs' host read data and the AHB-Lite handshake nets. The column's
rows held cells on both layouts (12,049 µm² of cells with x < 100 µm and
y between 950 and 1200 µm on 7b23a1c, 11,675 µm² on a83b2b5, about 60% of
those rows), so the column was near its limit on both, and the changed
netlist tipped it over.

Fix
---

From 7db3406 the floorplan removes the column's rows from the profile SRAMs'
lower halo to their upper halo (170 row segments), as it does for the north
row's west end gap. The placed database of that commit routes with an
overflow of 2 (one pair of gcells at x 1700, y 1700 µm), and ``make
flow-check`` passes on it. The outline and the floorplan's own count of the
starting utilization do not change, but the column's 37,400 µm² no longer
take cells.

Not checked
-----------

The fix was judged on the placed database only. Its route, timing and the
layout figures are those of ``make signoff`` of 7db3406.
