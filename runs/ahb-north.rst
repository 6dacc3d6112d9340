AHB-Lite pins on the north edge
===============================

The requirements place the AHB-Lite pins on the north edge, and the plan's
north row leaves them one way into the band: the row's west end gap. The
pins had been on the west edge since commit bd74d5d, because on the north
edge their 97 wires crossed the profile SRAMs to reach the register slave
south of them (699 overflows on the placed global route of 19ba37d,
runs/route-45.rst). These runs put them back on the north edge, with the
grant unit's repair of commit 029140d in the RTL.

Each placed database below was routed globally by ``scripts/groute_placed.tcl``
on 4 or 8 threads, at the global-route stage's derating (0.45, 0.35, 0.1 and
0.1 on met1 to met4). The overflow is the router's total, and the nets that
pass a gap are counted by ``scripts/guide_crossings.py`` on the route guides,
across the line y = 1,550 µm, in the middle of the north row::

    MER_PLACED_DB=build/flow/place/place.odb MER_ROUTE_OUT=build/groute_placed \
      openroad -no_init -no_splash -exit -threads 8 scripts/groute_placed.tcl
    python3 scripts/guide_crossings.py build/groute_placed/route.guide 0 52.9 1550

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Placed database
     - Change
     - West end gap (µm)
     - Nets through it
     - Overflow
   * - 26fc859
     - slave's bus side (``u_ahb``) held in an inclusive region in the band's
       north-west corner
     - 30.82
     - not placed
     - global placement diverged (GPL-0305): the region's own pass over 156
       cells stalled at an overflow of 0.37
   * - probe on 26fc859, not committed
     - first placement pass without pins, then the slave's cells moved to the
       band's north-west corner before legalization
     - 30.82
     - not counted
     - 81, 56 of them in the column west of the profile SRAMs on the way to
       the register file, which stayed south of them
   * - ea68956
     - first placement pass with the pins that the floorplan placed
     - 30.82
     - 80
     - 52, 50 of them one track over in the west end gap and at its mouth
   * - c00e169
     - write gaps 60 µm (66), west end gap wider
     - 42.78
     - 96
     - 190, from three nets routed across the north row's west SRAM
       (capacity 0); the legalizer had put slave cells into the gap's rows
   * - a83b2b5
     - grant pins over the north row's west write gap, no rows in the west
       end gap
     - 42.78
     - 88
     - 1 (one gcell at x 1,800, y 1,700 µm)

In ea68956 the pins pull their cells in the first global placement pass, so
the slave's bus side moved to the corner above the west end gap, where the
pins are, and the register file (``u_regs``) moved from the south-west of the
band to its north-west (mean position 332, 1,271 µm, against 128, 612 µm
with the pins left out). The north row's west write gap passed 55 nets and
its read gap 24 at the same line, so each write gap gives 6 µm to the west
end gap, and the 34 grant wires go down the west write gap (42 nets then),
which leads them to the grant unit's FIFO near x 650 µm. No row is left in
the west end gap, so no cell is legalized into it.

The README's picture (``doc/placed.png``) shows the placed database of a83b2b5,
coloured by unit as in the README, with the register slave (brown) in the
band's north-west corner and in the corner of the north channel above the
west end gap.

Not judged here: the timing of the changed placement, the global route after
the clock tree and repair, and the detailed route. Those come from the
``make signoff`` run of the same commit.

The route of a83b2b5
--------------------

``make signoff`` of the same commit (runs/signoff-a83b2b5.rst) routed this
placement. Its global-route stage overflowed 9 times after repair, its
guides stage's route had none, and every detailed route ended with no
marker, so the AHB-Lite pins' wires reach the register slave on the north
edge. The floorplan check passes with ``ahb_* top``. The slave's new place
lengthens one path: the word counter ``u_regs/report_words`` is fed from
``rpt_tready`` on the east edge, across the band, and misses setup at ss
by 0.32 ns at sign-off.
