Trial placement on the designed floorplan
=========================================

The ORFS netlist (87,923 cells with the ten SRAMs) went through the own
stages: scan replace (12,763 flops), floorplan, power grid, taps (32,658),
global placement in two passes, scan stitching into ten chains, port buffers,
``repair_design`` and detailed placement (``make flow-place``, 8 threads).
A global route followed for congestion.

Floorplan
---------

The outline is the macro stack from the south corridor up: corridor
89.76 um, south row 416.54 um, channel B, middle row 446.46 um, channel A,
north row 416.54 um and north channel 43.52 um. Each lane channel started at
its lane's area at 45% over the channel length (about 185 um) and both grew
to 204 um until the whole design fitted at 45%. The width is 1.6 times the
height.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2950.44 x 1844.16 um (5.44 mm²)
   * - Core
     - 2930.20 x 1822.40 um
   * - Starting utilization (cells with scan flops, before taps, over the core less macros, halos and corridor)
     - 43.7% of 2,207,417 um²
   * - Utilization after placement
     - 44.0%
   * - Local density, channel A / channel B
     - 61.5% / 55.5% (limit 65%)
   * - Scan chains
     - 1,542 to 1,563 flops on each of chains 0 to 7 (core), 260 on chain 8 (sample), 86 on chain 9 (fabric)

``scripts/check_floorplan.tcl`` finds no failure on the floorplan and the
placed database, and fails on a copy with one SRAM turned R90
(``make flow-check-fails``). ``signoff run --early`` on the placed database
passes lock, exceptions, constrained, sdc and placement (SIGNOFF PARTIAL)
after ``fabric_rst_n`` and the scan chain ends got their functional budgets
in ``signoff/mer.toml``.

Timing
------

``repair_design`` in ``flow/tcl/place_detail.tcl`` ran on wire-load models,
because no parasitics had been estimated, and reported -3.05 ns. With
placement parasitics the placed design is far worse::

    worst slack max -20.24
    tns max -42358.78

      8 0.025 0.354 0.895  0.895 ^ u_grant/state[0]$_DFF_PN0_/Q (sdfrbp_1)
      1 0.064 7.569 6.723 11.906 ^ u_grant/_05525_/Y (a2111oi_0)
     10 0.150 2.748 2.399 19.365 ^ u_grant/_05785_/X (clkbuf_1)
      1 0.027 3.364 2.797 30.366 ^ u_grant/_09930_/Y (a2111oi_0)
      1 0.009 0.575 0.819 31.185 v u_grant/_09933_/Y (a311oi_1)
                              -20.241   slack (VIOLATED)

Most of it is weak gates on long wires (an ``a2111oi_0`` with a 7.6 ns
slew), which the repair stage addresses (`trial-repair <trial-repair.rst>`_).
The grant unit's path from its state to the map lookup flags
(``cand_granted``, ``cand_probe``) is also about 24 logic levels deep, which
no repair can hide.

Congestion
----------

The global route (met1 to met4, adjustment 0.2) ends with overflow::

    Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    met1        600009   378155      63.02%        7 /  1 / 1321
    met2        568399   333516      58.68%        1 /  7 / 1313
    met3        423437   194619      45.96%       10 /  1 / 424
    met4        265362    54169      20.41%        1 /  4 / 123
    Total      1857207   960459      51.72%       19 / 13 / 3181

met4 carries a fifth of its capacity while met1 and met2 overflow, so the
overflow is layer assignment as much as area. The congestion map itself has
not been read yet.

The picture (``doc/placed.png``, cells coloured by unit: lane 0 red, lane 1
blue, phase tracker green, report orange, grant purple, registers brown,
capture cyan) shows the lanes in their channels, but the report unit split
between the east end of channel A and the south-west, and the capture bus in
the middle of the corridor, not within 300 um of the west and east pins as
the plan asks.

Open after this run
-------------------

- placed WNS far from -0.61 ns: timing repair and the grant unit's lookup depth
- global route overflow of 3,181
- capture stages not held near their pins
- one cell moved 1,634 um in legalization; not yet identified
- the global-route stage stopped at its timing report on a flag this
  OpenROAD does not take (``report_worst_slack -corner``); the script now saves
  the database first and has not been run again
