Core clock tree balanced by load
================================

The clock tree stage (``flow/tcl/cts.tcl``) now builds the ``core_clk`` tree
itself, as the specification's clock tree section describes: 618 leaves of
``clkbuf_16`` (or ``clkbuf_8`` where a leaf carries at most 0.06 pF) under
five levels of branches that split the sinks into parts of equal load, each
SRAM with its capture flops under one branch, and the tree balanced on a
global route of its own wires with pad buffers and smaller branch buffers.
The tree builder still makes the ``sample_clk`` and ``fabric_clk`` trees.

Every run below started from the repaired database and the SRAM views of the
first routed pass of the changed RTL on the 36% outline (run 2 of
route-changed.rst), on 3 threads. Skew is the spread of the late rising
arrival over all register and SRAM clock pins, measured by
``scripts/clock_skew.tcl`` where it says "estimated" (placement wires, as the
stage times) and by a development probe that routes the database globally
with the global-route stage's layers and reads the same spread where it says
"routed" (a development script, not kept in the repository). Clock pin slew counts register pins only, as sign-off does.

The first pass's tree
---------------------

The tree builder gave the core clock 4.03 to 5.10 ns of latency at ss (the
stage's ``report_clock_latency``, early against late arrivals), with eight
buffers on every path, 1,357 buffers and 1,109 dummy loads. Its west half
drove 7,756 sinks against 5,247 in the east, its 1,178 leaves drove 2 to 17
sinks, and their drivers drove 4 to 18 leaf buffers each. The first five
levels of branches arrived within 3.36 to 3.45 ns at ss (estimated), and
the spread came from the last three, whose loads differ. The SRAM clock pins
were hung on the nearest leaf afterwards, up to 417 µm from its driver.
Three builder options did not narrow the spread (runs/route-probes.rst).
The skew script and the routing probe read this tree as follows:

.. list-table::
   :header-rows: 1

   * - Database, wires
     - core_clk at ss (ns)
     - core_clk at tt (ns)
     - sample_clk skew, ss / tt
     - fabric_clk skew, ss / tt
   * - clock tree stage, estimated
     - 4.451 to 5.104, skew 0.653
     - 2.606 to 2.987, skew 0.380
     - 0.063 / 0.032
     - 0.017 / 0.012
   * - clock tree stage, routed
     - 4.382 to 5.058, skew 0.676
     - 2.568 to 2.909, skew 0.340
     - 0.088 at ss
     - 0.014 at ss
   * - final, extracted SPEF of the sign-off run
     - 4.817 to 5.646, skew 0.829
     - 2.711 to 3.167, skew 0.456
     - 0.188 / 0.104
     - 0.020 / 0.013

On the final database the script fails core_clk at both corners and passes
the other clocks::

    ok   .../parasitics/ss_100C_1v60.spef annotates every loaded driver (6191 unloaded ones listed)
    FAIL core_clk skew 0.829 ns at ss_100C_1v60 (at most 0.370)
    ok   sample_clk skew 0.188 ns at ss_100C_1v60 (at most 0.290)
    ok   fabric_clk skew 0.020 ns at ss_100C_1v60 (at most 0.500)

``make clock-skew-fails`` on the chosen tree's database delays one core_clk
flop by four ``clkdlybuf4s50_1`` cells, and the script fails it, naming that
flop as the latest pin at both corners::

    FAIL core_clk skew 3.742 ns at ss_100C_1v60 (at most 0.370)
    FAIL core_clk skew 2.156 ns at tt_025C_1v80 (at most 0.370)
    clock_skew failed on a flop clocked four delay cells late, as it must

Attempts
--------

#. Leaves by pin load alone (384 leaves of 64 fF of pins) under fanouts of
   2, 3, 4, 4 and 4, each SRAM with all 32 of its capture flops on one leaf,
   no balancing. The placement had put many capture flops 200 to 1,200 µm
   from the macro pin that feeds them, so the SRAM leaves reached up to 2,055 µm of
   wire, and the leaf drivers arrived from 4.21 to 5.07 ns at ss. Pin load
   is not the load: wire is most of it.
#. The same with pad buffers on branches 0.30 ns early: estimated skew 0.302
   ns at ss and 0.211 at tt, but 307 clock pins over 150 ps at tt.
#. Leaves by pins and an estimate of their wire (576 leaves), cuts across x
   or y by the smaller boxes, SRAM groups limited to flops within 100 µm and
   a leaf of its own for a clock pin far from them: 0.298 / 0.197 estimated,
   clock pins under 150 ps (147 ps), 77 pads, 847 buffers of 19,847 µm².
#. Early branches trimmed to ``clkbuf_8`` or ``clkbuf_4`` after the pads.
   The first run timed the swapped buffers with their old size's delays and
   left a skew of 1.548 ns; with the parasitics estimated again after each
   swap it gave 0.252 / 0.167, but ``clkbuf_4`` branches slowed 26 leaf
   inputs past 150 ps at the pins.
#. Trims to ``clkbuf_8`` only, a pad step of 0.22 ns and the goal found
   once (a goal that followed the pads crept and grew to 818 pads; that run
   was stopped). Whole stage: 0.271 / 0.136, setup -0.55 ns after repair, 48
   hold buffers.
#. Leaves over 0.10 pF split in two (7), trims before and after the pads:
   0.249 / 0.161 estimated, setup -0.32 ns, hold +0.05 ns with 53 hold
   buffers, clock pins under 139.9 ps at tt. A global route of this
   database read 0.776 ns at ss: the SRAMs block met1 to met4, the branches
   that reach across a macro row run around it, and the placement estimate
   runs straight across.
#. Balanced on the stage's own global route: 42 leaves split on routed
   loads, 259 trims and 134 pads. A new route of the saved database read
   0.423 ns at ss and 0.273 at tt. Repair on the placement estimate saw a
   different tree: setup -0.73 ns, 102 hold buffers.
#. As 7, balanced once more on a new route after repair (88 more pads):
   0.548 / 0.286 on a route of the saved database, hold -0.02 ns. A route
   of the same database repeats (the global-route stage's first route gave
   -4.43 ns, as the probe did on the same database), but a route of a
   database that repair, legalization or pads have changed differs, and the
   tree's long branch nets through the macro gaps change with it.
#. As 7, with trims only where the buffer drives at most 0.06 pF, because
   the latest branches of 8 were ``clkbuf_8`` cells driving 0.21 pF of
   routed wire. This is the chosen tree.

The chosen tree
---------------

The stage log of the chosen run (12.5 minutes) reads::

    core_clk: 12754 items, 51.4 pF of pins and wire, fanouts 3 x 3 x 4 x 4 x 4, 576 leaves
    core_clk: 42 leaves split
    core_clk: 186 pad buffers
    core_clk on routed wires at ss: 5.415 to 5.672 ns, skew 0.257
    core_clk leaves: 618, load 0.009 to 0.116 pF (median 0.064), 1 to 31 sinks (median 23)

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Chosen tree
   * - core_clk at ss, routed (ns)
     - 4.382 to 5.058, skew 0.676
     - 5.198 to 5.835, skew 0.637
   * - core_clk at tt, routed (ns)
     - 2.568 to 2.909, skew 0.340
     - 3.140 to 3.352, skew 0.212
   * - core_clk at ss, estimated (ns)
     - 4.451 to 5.104, skew 0.653
     - 4.977 to 5.748, skew 0.771
   * - core_clk at tt, estimated (ns)
     - 2.606 to 2.987, skew 0.380
     - 2.911 to 3.315, skew 0.404
   * - sample_clk and fabric_clk skew at ss, estimated (ns)
     - 0.063, 0.017
     - 0.063, 0.017 (the same builder trees)
   * - leaves, sinks on a leaf
     - 1,178, 2 to 17
     - 618, 1 to 31 (median 23)
   * - buffers on a path, port buffer included
     - 9
     - 7 to 11, with pads
   * - core tree cells, port buffer included
     - 1,358 of 33,983 µm², and 1,109 dummy loads
     - 998 (618 leaves, 193 branches, 186 pads) of 20,297 µm²
   * - register clock pin slew at tt, estimated
     - 118.8 ps, none over 150 (sign-off, extracted: 229 ps on 2 pins)
     - 139.8 ps, none over 150
   * - register clock pin slew at tt, routed
     - 150.3 ps, 1 pin over 150
     - 269 ps, 13 pins over 150
   * - setup WNS and TNS at ss after the stage (ns)
     - -0.38, -3.40
     - -0.50, -3.85
   * - hold WNS after the stage, hold buffers
     - +0.05, 79
     - +0.05, 70

Setup and hold are the stage's own report on the placement estimate, both
corners loaded. On routed wires the data paths dominate setup (the
global-route stage's first route of the first pass read -4.43 ns). On the
stage's final report (placement estimate) every SRAM clock pin arrives
within 0.28 ns of the mean arrival of its capture flops, and within 0.47 ns
of that of its write port registers (``u_grant/u_profile_odd`` ``clk0``,
the only one over 0.39 ns). 10 of the 20 SRAM clock pins share a leaf with
capture flops, and the other 10 have a leaf of their own on the same
branch.

The chosen tree is only a little better than the first pass on routed wires
at ss (0.637 against 0.676 ns), better at tt (0.212 against 0.340 ns), and
it still misses the 0.37 ns target at ss. Its routed clock pin slew is worse
than the first pass's. Its estimated skew is worse by design: it is
balanced on routed wires, and the placement estimate ignores the detours
around the macros. The sample and fabric trees pass with a wide margin.

Not checked
-----------

* No detailed route, extraction or sign-off run was made with the new tree,
  so the final database's skew, the sign-off port skew and the clock pin
  slew after routing are not known. The routed figures above come from the
  global route alone.
* The chosen tree was balanced to 0.257 ns at ss on the stage's own route
  and reads 0.637 ns on a route of the saved database. Attempts 7 to 9,
  nearly equal trees, read 0.42 to 0.64 ns there. A tree whose branch nets
  keep out of the macro gaps, or a clock route that stays fixed from stage
  to stage, was not tried.
* Repair in the stage still works on the placement estimate and so sees
  core_clk arrivals up to 0.5 ns away from the routed ones.
* The new floorplan with two macro rows was not tried. The script finds
  sinks, SRAMs, capture flops and macros by query and uses no coordinates.
* The stage takes 12.5 minutes where the first pass's took about 2, most of
  it in the global route and the timing updates of the balance.
* The routed clock pin slew (269 ps, 13 register pins over 150 ps at tt) is
  not mended. On a new route the heaviest leaf carries 0.207 pF
  (``core_clk_tree_1_1_2_2_1_split``, one half of a leaf that the stage
  split), and 99% of the leaves carry at most 0.102 pF. A leaf is split only
  once.
* ff was not measured by the skew script, only by the stage's hold repair.
