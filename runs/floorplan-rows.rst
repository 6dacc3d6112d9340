Two-row floorplan at 45%
========================

The first full pass ran on a three-row stack sized at 36%. The floorplan
stage now sizes the outline at 45% of the free core on two rows of state
SRAMs with a central band (doc/plan.rst, Floorplan). These runs took the
new floorplan from the floorplan stage to the global route, each on the
flow's own stage scripts in a build folder of its own, on 8 threads. None
reached detailed routing.

Which global route to believe
-----------------------------

The detailed router of the first full pass left its markers where its
global route had shown no overflow. ``scripts/route_maps.py`` bins both onto
20 µm squares of one database and counts the markers that lie within one
square of an overflowing gcell. On run 2 of route-changed.rst (36% outline):

.. list-table::
   :header-rows: 1

   * - Global route of the run-2 placement
     - Overflow
     - Markers of the final route near an overflowing gcell
   * - after repair, derating 0.25, 0.2, 0.1, 0.1 (the flow's global-route
       stage)
     - 32
     - 237 of 11,571 (2.0%)
   * - after the clock tree, derating 0.45, 0.35, 0.1, 0.1
     - 1,683
     - 8,438 of 11,571 (72.9%)

The heavier derating puts its overflow on the grant unit (x 540 to 620,
y 1,740 to 1,780 µm) where the router left 250 to 324 markers in a square.
The guides stage had routed again at 0.2, 0.15, 0.05 and 0.05, lighter
still. Both stages now route at 0.45, 0.35, 0.1 and 0.1, and the guides
stage stops on any overflow. The lane gaps overflowed at that derating but
left few markers, so the derating is somewhat pessimistic there.

Builds
------

All builds but the last read the changed RTL's netlist (980,978 µm² at the
floorplan), and the last the netlist without unread logic (965,626 µm²,
runs/unread-logic.rst). "Placed" is a global route of the placed database
at 0.25, 0.2, 0.1 and 0.1, before repair and the clock tree; "after the
tree" is the database of the clock-tree stage.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Overflow, placed
     - Overflow after the tree, 0.25 / 0.45 derating
     - Setup WNS after repair, after the tree (ns)
   * - fp
     - two rows, profile SRAMs one halo off the west edge
     - 3,914
     - 11,872 / 19,652
     - -0.34, -0.16
   * - fp3
     - a 90 µm column west of the profile SRAMs, state rows' west end gaps
       kept free of cells in global placement
     - 584
     - not run
     - not run
   * - fp5
     - as fp3, capture stages moved to the corridor's ends
     - 583
     - 2,793 / 22,248
     - -0.15, -0.14
   * - fp6
     - as fp5, corridor 116.96 µm and north channel 59.84 µm, netlist
       without unread logic
     - 197
     - not run / 7,909 (7,698 after the stage's repair)
     - -0.14 after the tree; -6.15 at the global route, -0.63 after the
       stage's repair

On fp the overflow lay in the north-west (12,545 in the band's west end and
6,834 over the north row's west end). The north pins' wires came down the
north row's west end gap, which the placer had filled with grant logic, and
found only the halo beside the west profile SRAM on their way to the
register slave and the profile SRAMs' write ports. The column and the free
gap took the placed overflow from 3,914 to 584, all of it then on the grant
unit's own nets above the west profile SRAM::

    5536 u_grant/_N_ (unnamed nets of the map decode)
      89 u_grant/map_granted[]
      70 u_grant/decode_minislot[]
      66 u_grant/u_profile_even/port1_dout[]

That remainder is the grant unit's decode structure (CR-3,
runs/grant-decode.rst).

On fp3 the placer had pulled both capture stages to the middle of the
corridor (x 207 to 1,608 µm), so that the second stage's port wires ran
about 2 mm to the east pins. ``flow-check`` now fails a capture flop more
than 300 µm from its stage's pin edge (252 flops on fp3), and global
placement places both stages at the corridor's ends. On fp5 the bus then
crossed the corridor in buffered nets that must stay in it, and the route
after the tree overflowed at the corridor and over the south row (13,264 of
22,248 at 0.45), where the south row's write wiring meets the bus at the
write gaps' mouths. The corridor had been sized for the 129 east pins at one
met3 pitch (87.7 µm), which leaves no room for that wiring. On fp6 it takes
ten rows from the north channel, which carries only the north row's write
wiring and the north pins.

On fp6 the corridor and the south row overflowed 724 times at 0.45, and
the grant unit's corner 6,863 times (5,982 in the band's west end and 881
over the north row's west macro), where the grant nets cross the north pins'
wires that come down the west end gap. Counted by the nets that pass the
overflowing gcells, the grant unit has 25,256 entries, the capture bus 4,348
and lane 0 3,522. The die of fp6 is 2,959.18 x 1,849.60 µm (5,473,299 µm²),
0.6% over the outline goal, because the taller corridor is not part of the
free core. The guides stage of this build would stop on its overflow, so the
build was not routed in detail.

Grant unit map slices
---------------------

The map slices of runs/grant-decode.rst give each group of map flops its own
decode registers. The CI rehearsal of commit 19ba37d, a clean clone through
``make ci``, placed that netlist on this floorplan (die 2,963.78 x 1,852.32
µm, 5,489,869 µm², starting utilization 44.9%, lane densities 59.4% and
61.4%). A global route of each placed database at 0.45, 0.35, 0.1 and 0.1,
before repair and the clock tree:

.. list-table::
   :header-rows: 1

   * - Placed database
     - Overflow
     - In the band's west end and over the north row's west macro
     - Grant unit nets at overflowing gcells
   * - build fp6, before the slices
     - 3,236
     - 3,193
     - 16,391
   * - commit 19ba37d, with the slices
     - 699
     - 683
     - 1,607

The slices remove most of the grant unit's congestion at placement. Whether
the route after the clock tree and repair is free of overflow was not run
on this netlist.

Global padding
--------------

A probe with ``-pad_left 1 -pad_right 1`` in both global placement passes and
the same padding for the detailed placer diverged in global placement
(GPL-0305) at the band's density, and was not pursued.

Not checked
-----------

No build of this floorplan was routed in detail, so the marker map of the
new floorplan and the agreement of its global route with it are not known.
A first detailed-route iteration on the fp3 placement ended with 127,057
markers after 26 minutes and was stopped before it wrote its report.

Pictures
--------

``floorplan-fp6-congestion.png`` shows the fp6 clock-tree database, each cell
coloured by its unit (lane 0 red, lane 1 blue, phase tracker green, report
unit orange, grant unit purple, register slave brown, capture bus cyan),
with the gcells that overflowed at 0.45 derating in orange and black. It was
drawn by ``scripts/layout_picture.py --congestion``.

``route-maps-36.png`` shows the 36% layout of run 2, the global route's
overflow at 0.45 derating above and the detailed router's final markers
below, drawn by ``scripts/route_maps.py``.
