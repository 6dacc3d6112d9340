Trial clock tree and route
==========================

The trial netlist went through the new stages after timing repair: clock
tree (``flow/tcl/cts.tcl``), global route (``groute.tcl``), detailed route
(``droute.tcl``) and finishing (``final.tcl``), 8 threads each, on a machine
shared with other runs. Two placements were taken through them. The first is
the database of `trial-repair <trial-repair.rst>`_, which holds an earlier
netlist than ``1_2_yosys.v``. The second is placed again from the taps stage
of the current netlist with the channel keep-outs and the tie split described
below, and is the one routed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
   * - trial placement, clock tree
     - 8 min
     - -2.41
     - -526
     - +0.05
     -
     -
   * - trial placement, global route (0.45, 0.35, 0.1, 0.1)
     - 64 min, stopped after it
     - -13.15
     - -8,811
     - -0.54
     - 54,671
     -
   * - keep-outs, global placement
     - 100 s
     - not timed
     - not timed
     - not timed
     -
     -
   * - keep-outs, detailed placement with tie split
     - 113 s
     - -28.70
     - -58,274
     - not timed
     -
     -
   * - keep-outs, timing repair
     - 37 min
     - -3.53
     - -869
     - -0.16
     -
     -
   * - keep-outs, clock tree
     - 8 min
     - -3.03
     - -521
     - +0.05
     -
     -
   * - keep-outs, global route (0.25, 0.2, 0.1, 0.1), 10 congestion iterations
     - 6 min
     - -5.97
     - -6,830
     - -0.22
     - 3,688
     -

Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, in the ``func`` mode with
propagated clocks from the clock tree on. Hold is repaired with 50 ps to
spare, so +0.05 is the margin itself.

Congestion
----------

The global route of the trial placement put most of its overflow on cells
over the SRAMs, where no track is free, not in the channels::

    violation type: Horizontal congestion
        srcs: net:gen_lane\[0\].u_lane/s3_ci_aligned\[15\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (1214.4000, 1593.9000) - (1221.3000, 1600.8000) on Layer -

Of the 3,181 overflow of the first route, 2,281 entries had a capacity of 0,
and about 2,100 lay inside the outlines of four SRAMs. The layout picture
with the congestion grid drawn on it (``scripts/layout_picture.py
--congestion``) shows why: the placer had filled the 40 um gaps between the
SRAMs of the north and south rows and the 130 um gaps of the middle row with
logic, and the nets from there to the open areas beside the rows were routed
straight across the macros.

The placement stage now fills each gap between two SRAMs of a row with
fixed decap cells during global placement and removes them before
legalization, so the gaps stay free of logic but repair buffers can still
use them. A soft placement blockage, as ``signoff help closing`` advises,
stopped the placer at once: it counted the blockage area against the capture
corridor region and diverged::

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    Automatically adjusting to uniform density -3.3900.
    [ERROR GPL-0307] RePlAce divergence detected

The layer adjustments that the stage first used (0.45, 0.35, 0.1 and 0.1)
made things far worse on the trial placement (54,671 against 3,181 with
0.2 on every layer), because they take too many met1 and met2 tracks from
the lane channels. With 0.25, 0.2, 0.1 and 0.1 and the keep-outs, the
overflow is 3,688 after ten congestion iterations, in small spots (at most 5
tracks on a cell), where the first route had long runs across the macros::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            562067        337219           60.00%             5 /  1 / 1328
    met2            568399        296126           52.10%             1 /  5 / 1184
    met3            480252        253589           52.80%             4 /  1 / 954
    met4            307113         81155           26.43%             1 /  2 / 222
    Total          1917831        968089           50.48%            11 /  9 / 3688

Ties
----

One ``conb_1`` drove 347 constant inputs with a 4.6 ns slew, which the
repair commands leave alone. The placement stage now runs
``repair_tie_fanout`` for both tie outputs (827 and 115 new tie cells).

Detailed route and finishing
----------------------------

Detailed routing of the keep-out placement started from the global route
before its repair step, with 13,282 decap cells inserted ahead of it and at
most 8 iterations (``FLOW_ROUTE_ITERATIONS=8``). Pin access took 14
minutes and the first iteration 36 minutes on the shared machine. It ended
with 144,492 markers, most of them met1 shorts::

    [INFO DRT-0199]   Number of violations = 144492.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0    194      0      4      0     17      0     39      0
    Metal Spacing        0      0  15409      0   5506      0   5802      0    739
    Recheck            130      0   6179      0   3454      0   2103      0    864
    Short                0      4  72971    132  14329    223  15179     80   1104
    Total wire length on LAYER met1 = 2483020 um.
    Total wire length on LAYER met4 = 545777 um.

A third of the wire is on met1 and only 8% on met4, which the adjustment of
0.25 on met1 allowed. The later iterations did not end within this run, so
there is no routed database, extraction, timing view or GDS of a routed
layout yet.

The repair step of the global-route stage ran separately on the same
database. ``repair_design`` with global-route parasitics found 1,089 slew
and 178 capacitance violations and inserted 599 buffers in 10 minutes. Its
first version repaired inside incremental routing and had not passed its
first ``repair_design`` iteration after 27 minutes; the stage now repairs
outside it and opens incremental routing only around legalization, as ORFS
does.

``final.tcl`` and the GDS rule ran on an unrouted copy of the clock tree
database: fill (211,415 cells), the database, DEF, both netlists, SDC and
LEF abstract were written, and the merged GDS streamed with every cell
found. Extraction found nothing to extract there, as expected. The GDS rule
stops when KLayout reports a cell without a LEF, which it does for a
technology file written for another folder (502 warnings, make fails, no
GDS is written).

Three iterations to a routed database
-------------------------------------

The same global route was then detail-routed with at most three iterations
(``-droute_end_iter 2``), 8 threads, in 1 h 58 min: pin access, then
144,492, 104,541 and 101,085 markers. Met1 shorts stay the largest class,
which confirms that the lane channels are too dense for four layers::

    [INFO DRT-0199]   Number of violations = 101085.
    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing        264      0      5      0      6      0      0      0
    Metal Spacing        0  13391      0   3383      0   2741      0    270
    Short                0  66781     21  10350      5   3488      5    365
    Total wire length = 6848936 um.

The antenna round that follows in ``droute.tcl`` was stopped, and
``final.tcl`` ran on the database saved before it: fill, the database, DEF,
netlists, SDC, LEF abstract and an OpenRCX extraction (one nominal model for
both corners), then the GDS, which streamed with every cell found
(``doc/routed.png``). With those parasitics the ``func`` mode reads setup
WNS -7.10 ns (TNS -9,067 ns) at ss_100C_1v60 and hold WNS -0.35 ns at
ff_n40C_1v95, and the clock skew 1.42 ns on core_clk. The detours around
the shorts and the clock tree's skew both count in these figures.

Next
----

The lane channels are too dense for four routing layers: a met1 adjustment
high enough to keep the detailed router off met1 overflows the global route,
and a low one leaves the met1 shorts above. Lower placement density in the
channels (or wider channels) is needed before more router iterations. The
overflow left sits at the mouths of the open areas beside the SRAM rows
(the west ends of channels A and B), in the 43 um north channel where the
north SRAMs' port 0 pins face, and where the capture bus leaves the
corridor between the south SRAMs.

Not run or not checked
----------------------

- detailed route to the end, antenna repair after it, extraction, the
  timing views and the GDS of a routed database
- the global-route stage's repair after legalization, its antenna repair
  and its timing figures: its incremental route after legalization (one
  repair buffer moved 1,749 um) had not ended after 20 minutes
- sign-off on any of these databases
