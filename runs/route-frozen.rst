Routing the frozen RTL
======================

This run took the frozen RTL's netlist from global placement through the
clock tree and the global route, and was meant to go on to detailed routing,
the GDS and a whole sign-off run. It restarted from the global placement of
the previous build (synthesis, scan replacement, floorplan, power grid and
taps unchanged), with the stages run as make targets in one build folder. It
ended at the detailed router, which refused the global route's guides.

Congestion over the north row
-----------------------------

The first global route of the frozen RTL after the clock tree had 9,106
overflows. Binned by position, 5,542 of them lay over the north row's macros,
which block met1 to met4, and 2,159 in the north channel above them::

    {'<1121': 513, '1121-1338 (upper lane ch)': 719, '1338-1755 (north macros)': 5542, '>1755 (north channel)': 2159}
    nets with the most overflowing cells: gen_lane[].u_lane/u_coef_q/tree[] (560), gen_lane[].u_lane/s7_y_i[] (417), out_state[] (268)

Those are lane 0 nets. The placer had put part of lane 0 in the north
channel and the rest in channel A, and the router wired the nets between them
vertically across the SRAMs, at zero capacity. The global placement stage now
fills the north channel over the row with fixed decap cells, as it does the
row gaps, and removes them after placement so that repair buffers can use the
channel.

A probe of the global route on the new placed database (before repair and
the clock tree, ten congestion iterations) compared three sets of layer
adjustments:

.. list-table::
   :header-rows: 1

   * - Adjustment met1 / met2 / met3 / met4
     - Overflow
     - Usage met1 / met2 / met3 / met4
   * - 0.25 / 0.2 / 0.1 / 0.1 (the stage's)
     - 312
     - 56% / 50% / 53% / 28%
   * - 0.5 / 0.35 / 0.15 / 0.1
     - 21,760
     - 73% / 66% / 69% / 41%

The third set (0.6 / 0.45 / 0.2 / 0.15) was stopped before it ended. The
lane channels run east to west, so their horizontal layers bind, and the
stage keeps its adjustments.

Clock tree
----------

The tree builder had given the 20 SRAM clock pins a macro tree of their own.
On the previous build the latency at ss spanned 4.59 to 6.07 ns, the
latest sink being an SRAM ``clk1`` pin, and the registers alone 4.59 to
6.06 ns. The clock-tree stage
now takes the SRAM clock pins off the net before the tree is built and hangs
each one on the nearest register leaf afterwards (20 to 85 µm from the leaf
driver, 412 µm for two ``clk0`` pins of the north row). The core tree's
latency at ss is now 3.53 to 4.71 ns (1.18 ns of spread, 0.58 ns at ff). The
spread comes from the tree itself: some sinks hang directly on level-7
buffers, and some level-7 buffers drive 19 to 23 leaves (0.4 pF, 0.6 to
0.7 ns) where most drive 2 to 8.

Stage results
-------------

Thread counts: 8 for global placement to the clock tree, 12 for the global
route stage. Timing is setup at ss_100C_1v60 in ``func`` and hold at both
corners, from the stages' own reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
   * - repair after placement (ideal clocks)
     - -1.47
     - -579
     - -0.24 before hold repair
     - not routed
   * - clock tree, after its repair
     - -1.37
     - -250
     - met with 50 ps margin
     - not routed
   * - first global route
     - -4.13
     - -4,239
     - -0.09
     - 1,696
   * - global route after repair and a new route
     - -2.20
     - -1,675
     - met with 50 ps margin
     - 1,746

The stage's own report stopped after the database was saved, because the
stopped antenna repair had left no global route in the session::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The stage now falls back to placement wires there. The last row's timing
comes from a separate session that read the saved database, routed it
globally again with the stage's settings (one thread) and estimated wires
from that route. The database itself is the stage's.

The worst paths at the global route are the lanes' power sums and the report
unit's group-delay products, both long adder chains::

    gen_lane[1].u_lane/u_power/sum[15]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   17.53   19.73   -2.20 (VIOLATED)
    u_report/ac_low[0][47]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)   17.64   19.74   -2.10 (VIOLATED)

The same placement at a density of 0.47 in place of 0.55 gave 2,120
overflows and -4.79 ns at the first global route, so the density stays. Of
the 1,746 overflows left after repair, 888 lie in channel B, mostly around
x = 1,800 to 1,950 µm and 2,250 to 2,400 µm, and 399 in channel A near its
west end. About 400 lie in cells of zero capacity at the macro edges. The
nets that cross the most overflowing cells are the equalizers' multiplier
trees (``u_equalize_i/tree``, ``gen_group[].a/b/c``), the lanes' state words
and the report FIFO's words, so most of the overflow follows dense
multiplier logic.

Antennas
--------

The antenna repair found 2,374 violations, inserted 766 jumpers, and then
stopped (DPL-0036) when its own legalization found no site for 92 diodes::

    [INFO GRT-0012] Found 1787 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [ERROR DPL-0036] Detailed placement failed.

The stage now catches the stop, and detailed placement with the wide search
placed all 92. 984 pin violations are left for the antenna round after
detailed routing.

Detailed routing refused
------------------------

The detailed router stopped at once on the global route's guides::

    [INFO DRT-0166] Complete pin access.
    [ERROR DRT-0352] Input route guides are congested.

This OpenROAD marks guides that cross overflowing cells and does not route
them, so the layout goes no further until the global route has no overflow.
No routed database, GDS or whole sign-off run of the frozen RTL exists from
this run. A global route with 50 congestion iterations on the saved database
was started as a probe and stopped before it ended, so it has no figure.

Not run
-------

- detailed routing, fill, extraction, the GDS and the whole sign-off run on
  the frozen RTL's layout, and the project's scripts on a routed database
- the shift-mode miss from ``core_rst_n`` into the fabric side's reset
  synchronizer stays: a false path there failed the early run's
  ``constrained`` check (no bound on a core-to-fabric crossing), and a 20 ns
  bound failed ``sdc`` (``set_max_delay`` at most 10 ns), so the change was
  reverted
- the ``rtl`` check passed with the ``[[retimed]]`` entries on the netlist of
  the frozen RTL's earlier final database (``--only rtl``, 924 s), not on this
  layout's netlist
