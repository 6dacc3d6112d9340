Repair after routing, and the sample clock's registers
=====================================================

The sign-off of 6fab9f0's routed database (runs/route-45.rst) left setup,
hold, slew, capacitance, the sample clock's skew and the antenna rule open,
and seven checks could not read its netlist. This record gives the changes
made against those misses, the probes that shaped them, and the ``make
signoff`` run of commit eeed202 that judged them.

The sample clock's ungated registers
------------------------------------

Read on the final database of 6fab9f0 with sign-off's SPEF at ss
(a probe script, not committed), the ``sample_clk`` tree was::

    u_capture/u_stage1_gate/u_cell/CLK           arr 2.368 slew 0.350
    u_capture/stage1_data[83]$_DFF_P_/CLK        arr 3.599 slew 0.076
    clkbuf_0_sample_clk_regs/A                   arr 2.873 slew 0.068
    clkbuf_1_0_0_sample_clk_regs/A               arr 3.614 slew 0.700
    u_capture/stage1_valid$_DFF_PN0_/CLK         arr 4.430 slew 0.504
    u_capture/cap_out_valid$_DFF_PN0_/CLK        arr 4.252 slew 0.383
    u_sample_reset_sync/sync_meta$_DFF_PN0_/CLK  arr 4.820 slew 1.067
    u_sample_reset_sync/sync_out$_DFF_PN0_/CLK   arr 4.229 slew 0.379

The tree builder gives the four registers that no capture gate drives a
tree of their own, rooted beside the reset synchronizer at x = 2,197 µm,
and it put the west valid flag (x = 162 µm) and the synchronizer's first
stage (x = 2,187 µm) on one leaf at x = 756 µm. That leaf's 2 mm of wire
made the port skew (0.765 ns) and the clock-pin slew (744 ps at tt) that
sign-off reported. Commit 5c53d8f gives each such register a ``clkbuf_4``
leaf beside it, fed from the input net of the nearest capture gate, and
pads it to the latest gated register (doc/plan.rst, Clock tree). On the
repair database of 6fab9f0 (clock tree stage alone, 8 threads) the four
pins came to 3.375 to 3.412 ns at ss against the gated registers' latest
3.434 ns, with 16 pads; seven builder buffers were left without a load and
removed.

Repair after routing
--------------------

The ``postroute`` stage (commits 5c74c5b, 54ad440, b9c0828) repairs on the
extracted detailed route. It was tried on the routed database of 6fab9f0
(the final database with its fill removed, 4 to 6 threads) before the run
below. Three faults came up, each fixed in the stage and in the ECO, which
shares its procedures:

#. OpenRCX changes the wires of the session's database: the detailed router
   then stopped on non-orthogonal wires (DRT-1010), as the finishing
   stage's comment had already noted for its patches. Extraction runs in a
   session of its own (``flow/tcl/postroute_extract.tcl``).
#. The router stopped with DRT-1231 on ``u_regs/stalls[16]`` ``RESET_B``,
   a pin that the repair had not touched, in the ECO's route as well as in
   this stage. The error's own message holds only its code, so the retry
   reads the pin from the router's log, destroys the wires of that cell's
   signal nets and routes again; the second attempt passed the pin access
   step in both.
#. The router kept the loaded wires and stalled on the rerouted nets: the
   ECO route of 6fab9f0 at 4,884 markers and this stage at 2,046, 4,853 of
   the ECO's markers on nets that the repair had changed. A whole global
   route before the incremental one, so that the changed nets' guides count
   the other nets' demand, did not end that stall on its own. After a round
   that leaves markers, every net that a marker names now loses its wires
   and is routed again. On the ECO route of 6fab9f0 that gave::

       route round 1: 4884 markers
       route round 1: 2727 nets named by markers lose their wires
       17228. 3838. 2804. 913. 412. 241. 128. 103. 68.   (round 2)
       route round 2: 68 markers
       630. 366. 299. 200. 185. 148. 146. 144. 144.     (round 3)

   Round 2 was still falling after its eighth iteration, so a round now
   has up to 15 (b9c0828).

On the first trial the repair of 6fab9f0's route gave, by the stage's own
nominal extraction::

    routed database        setup -0.27 ns, hold -0.08 ns, 25 slew and 21 capacitance misses
    40 SRAM outputs over 80% of 27.56 fF buffered
    after setup repair     setup +0.17 ns (138 resized, 3 buffers, 6 clones, 33 pin swaps)
    after hold repair      hold +0.05 ns (13 buffers)

The timing after each repair keeps the extracted parasitics of a net that
the repair buffered, so the misses that it still lists on those nets (the
40 SRAM outputs among them) are stale until the finishing stage extracts the
new route.

The run of eeed202
------------------

``make signoff`` of eeed202 ran in a clean clone on 8 threads (10 for the
detailed router). Its build folder kept, by their stamps, synthesis to
placement repair from the run of 6fab9f0 and the clock tree to the detailed
route from a ``make flow-droute`` of 5c74c5b in that clone, whose inputs to
those stages are the same; a first ``make signoff`` of b9c0828 stopped in
the postroute stage (below), and this one redid that stage and everything
after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree
     - ``core_clk`` 4.707 to 4.941 ns at ss on a global route of the tree,
       skew 0.234; the four ungated ``sample_clk`` registers at 3.375 to
       3.412 ns against 3.434 (16 pads)
   * - global route
     - overflow 15 before repair, 21 after; WNS +0.04 ns, hold +0.06 ns
   * - guides
     - no overflow, 945,604 guides, none congested
   * - detailed route
     - 80,840 markers at iteration 0, none at iteration 21; its antenna
       round gave 891 nets new diodes and ended its 20 iterations at 6
       markers, with 46 nets over the rule by its own check
   * - postroute, repair
     - nominal extraction: setup -0.23 ns, hold +0.04 ns; 45 SRAM outputs
       buffered; setup +0.035 ns after repair (199 resized, 8 split-load
       buffers, 7 clones, 66 pin swaps); hold +0.05 ns; 256 cells
       legalized, the farthest 179.5 µm from where the repair put it; 753
       nets lost their wires
   * - postroute, route
     - 4,325 markers at iteration 0, none at iteration 11 of the first
       round; antenna rounds: 405 diodes on 127 nets (112 removed for want
       of room) and 71 on 22, each rerouted to zero markers; 55, 12 and 7
       nets over the rule by its own check
   * - finishing
     - the flow's nominal extraction read -2.91 ns of setup

The first ``make signoff`` of b9c0828 stopped there with a crash of
repair_antennas in setDiodeLoc, where the detailed-route stage had removed
diodes and left gaps below the highest name; eeed202 holds the free names,
as the ECO's rounds did.

Sign-off::

    SIGNOFF FAIL mer-base (not signed off): 17 passed; failed: gatesim, equiv,
    structure, crossings, power, ir, parasitics, clocks; open: rtl, antenna,
    slack, electrical

The eight failed checks failed only on their pending rows, which named the
faults of 6fab9f0 and which no longer fail: the netlist reads, every net has
parasitics, and the clock tree passes. Routing, DRC, LVS, the outline goal
and the drop (0.469%, 8.4 mV) pass. What is left:

* setup -3.234 ns at ss in func, 180 of 28,884 endpoints. The worst path
  runs through ``clone4571``, which the postroute repair cloned from
  ``u_phase/u_vector/_8171_`` and the legalizer placed 270 µm away, so that
  ``_8168_`` (an ``a21oi_1``) drives 0.125 pF; the next paths run through
  ``clone4568`` and ``clone4569`` (-1.17 ns), copies of the inverter
  ``u_report/u_fifo/_4341_`` placed about 100 µm from it, which lengthen
  its input net, driven by ``_4340_``, to 0.2 pF. ``clone4571`` and
  ``split4565`` drive nothing but antenna diodes, read from the final
  database. Setup is met at tt (+2.344 ns) and ff
  (+2.954 ns) and in shift.
* 78 slew pins at ss (worst ``clone4571/A`` 3.989 ns) and 7 capacitance
  pins (``split4565/X``, a split-load buffer, 194.3 fF against 81.49),
  all from the same repair moves;
* 7 nets over an antenna rule;
* the rtl check: 481 of 13,138 registers not proved equal, where 313 RTL
  registers and 197 netlist registers have no partner after synthesis
  merged and renamed registers. Outputs, clocks, resets and macro inputs
  are proved equal.

Hold is met at every corner and in both modes (+0.056 ns at ff). The
project's scripts on the same database: ``make clock-skew`` passed
(``core_clk`` 0.362 ns at ss and 0.210 at tt against 0.37, ``sample_clk``
0.194 and 0.098 against 0.29, ``fabric_clk`` 0.032 and 0.021), ``make
scan-shift`` passed on all ten chains, ``make four-state`` and ``make
utilization`` (44.5%) passed, and ``make handoff-check-mer`` passed all
91 checks of the base's views, the abstract's obstructions over the whole
die among them (commit 73751ee).

The ECO stage of the same ``make signoff`` then repaired that database at
60 ps of hold uncertainty and 1.0 ns of transition, on sign-off's SPEF, by
its own timing::

    base database          setup TNS -41.50 ns at ss, hold TNS 0, 2,603 slew and 7 capacitance misses
    after transition repair        TNS -28.09, 353 slew and 1 capacitance misses
    after setup repair             TNS -1.95, 352 and 1
    after hold repair              TNS -1.95, hold TNS 0, 352 and 1
    ECO: 164 cells added, 293 resized, 183 moved, 0 removed; 640 touched of 106385, 0.60% (at most 3%)

1,060 nets lost their wires for the ECO's route, which was stopped by the
end of that session; its later route and antenna rounds, from the saved
repair database, are in runs/eco.rst, last section.

Commit d729988 repairs setup on routed wires by sizing and pin swaps only
(``-skip_gate_cloning -skip_buffering``), in the postroute stage and in the
ECO; its runs follow below. A probe of the postroute stage with cloning
alone left out, on the same detailed route, was stopped by the end of that
session in its antenna rounds, and its figures were not read.

Setup repair by sizing alone, and the stalled antenna route (a1d5fb2, d4ae4ed)
------------------------------------------------------------------------------

``make signoff`` ran again in the clone of eeed202 (8 threads, 10 for the
router), at commit a1d5fb2 and then d4ae4ed. By their stamps it kept every
stage up to the detailed route and redid the ``postroute`` stage, whose
setup repair now sizes and swaps pins only (d729988) and which now has
three antenna rounds (a1d5fb2). Both runs repeated each other exactly up to
the point where they differ, as the pinned thread counts should make them.

The repair, from ``build/flow/postroute.log`` (nominal extraction)::

    routed database         setup -0.23 ns, TNS -5.72, hold +0.04 ns
    45 SRAM outputs buffered
    setup repair            212 cells upsized, 68 pin swaps, no buffer and no clone
                            WNS +0.035 ns (10 endpoints inside the 250 ps margin)
    hold repair             1 buffer, hold +0.051 ns
    252 new or resized cells legalized, the farthest 179.5 um
    151,834 cells before the repair, 151,884 after; 772 nets lost their wires

So sizing and pin swaps alone reached the same nominal slack as the run of
eeed202 with its clones and split-load buffers (+0.035 ns), without a cell
that the legalizer could carry away from its net. The route of the changed
nets then went, by iteration::

    4131 1290 1158 287 186 85 81 81 53 53 53 2 2 0

and 52 nets were over an antenna rule by the stage's own check. The first
antenna round put 384 diodes on the database (112 more found no room and
were removed) and routed 116 nets again::

    10912 2620 2051 849 626 583 547 485 431 329 241 168 129 129 101 59

The 59 markers after the round's 15 iterations were met1 and met2 shorts
and spacing misses in two spots, both inside the reciprocal ROM
(``u_recip``) of a lane: lane 0's at about x 716, y 1196 µm and lane 1's
at about x 1375, y 575 µm, all between the ROM's own nets (28 nets named).
Rerouting those nets gave 72 markers in the next round, and the round
after that started from 879. The run of a1d5fb2 was stopped there.

The cell density around the first spot, read on the detailed-route
database, is 0.56 within 8 µm, and 0.32 around the second, so the spots
are not crowded by cells. Since only the round's diodes had changed the
placement, d4ae4ed removes a new diode that lies within 2 µm of a marker,
with a blockage over its sites for the later rounds. On the run of d4ae4ed
the first rip-up round found no new diode within 2 µm of any marker
(``route round 1: 0 new diodes at markers removed``): the diodes are not
the cause. Its next round gave 680 to 254 markers in five iterations,
the same as the run of a1d5fb2, and it was stopped there.

The antenna check before the round names ``gen_lane[0].u_lane/u_recip/_0062_``,
a net of lane 0's ROM, which therefore got a diode and lost its wires. The
ECO's second antenna round on eeed202's base (runs/eco.rst, last section)
stalled the same way: it gave a diode to ``gen_lane[1].u_lane/u_recip/_0214_``,
routed 5 nets again, and stopped at 120 markers for 10 iterations, all in
lane 1's ROM (about x 1,300 to 1,400, y 550 to 600 µm). So a net of the
ROM's dense local wiring that is routed again alone does not fit back among
the kept wires, and rerouting the nets that the markers name gives as many
markers again. The first route, with every net free, had solved that
wiring. Commit 1fb0ccb replaces d4ae4ed's diode procedure: after a
round with markers, the signal nets of every cell within 10 µm of a marker
lose their wires as well (640 nets for the 59 markers of a1d5fb2's round,
found in 0.8 s on the detailed-route database), so the router solves the
neighbourhood anew. It fails on a marker report whose bboxes it cannot
read.

``make signoff`` of ab763cc (the same clone and stamps) repeated the repair
and the first antenna round's route to the same 59 markers. The window
then took 28 named nets and 615 more, and the next round went::

    3878 2526 2007 1759 1205 925 697 549 488 464 326 306 251 172 135 68

that is 68 markers against the 72 of rerouting the named nets alone. The
next window took 32 named nets and 771 more; that round was stopped
before its first iteration ended, to free the machine for CI. So the window rip-up has not been seen to end the stall
either: the ROM's wiring, which the first route solved with every net
free, is not solved again with 650 to 800 of its neighbourhood's nets
free within 15 iterations. The ECO's rerun in runs/eco.rst, last section,
shows the same.

Not tried: leaving a ROM net's wires in place when it gets a diode (each
antenna round destroys the whole wire of every net with a new diode, and
the router cannot fit it back), or keeping diodes off the ROMs' nets, so
that those nets need no reroute; and padding the ROMs' cells at placement.

The pre-antenna route of both runs was clean, so a ``postroute`` stage
without antenna rounds would route clean, with the 52 antenna nets open.
That was not run. Padding the ROMs' cells at placement, which redoes every
stage from placement, was not tried.

Register matching of the rtl check
----------------------------------

The rtl check of eeed202's layout failed 481 of 13,138 registers. Its
``points.txt`` lists 313 RTL registers and 197 final-netlist registers
without a partner, in these groups: the phase tracker's angle pipeline
``u_phase.u_vector.z`` (the netlist holds ``z[0][27]`` to ``z[1][40]``,
where each RTL stage has 16 bits: the memory was widened before mapping,
as the existing entry for ``u_report.u_gd_vector.z`` already says); each
lane's record pipeline arrays ``stage_sub``, ``stage_upd`` and
``stage_class`` (``stage_sub[0]`` holds 24 flops more than its word, and
``stage_class[2]`` is an index that the RTL's ``[8:LAST]`` array lacks);
the axis and bias registers decoded from ``stage_sub[5]`` (11 and 15 bits
in the RTL, 6 and 10 flops under those names in the netlist); the unread
low bits 0 to 8 of ``s2_square``; and grant-unit registers that load the
same value as another register (``hist_addr``'s newest entry and
``p1_offset[10:1]`` both take ``cand_addr``). The 11 registers that
compared unequal (``s6_axis_i`` and the rest) are fed by the widened
``stage_sub``. Commit 1191e97 lists these under ``[[retimed]]`` in
``signoff/mer.toml``. The rtl check alone (``signoff run --only rtl``, 4
threads, 716 s) on the final netlist of eeed202 then passed 7 of 8 items;
the eighth was the stale pending row, which the commit removes. 45 of
40,979 compare points rest on 20,000 random cycles. The whole sign-off
has not run with these entries.

Route rounds of 40 iterations (b2797ca)
---------------------------------------

The first antenna round's route of ab763cc was not stalled: its markers
fell 129, 101, 59 in its last three iterations when the bound of 15 ended
it, while the first route of the same stage had passed from the router's
optimization iterations to its guides and stubborn tiles iterations at 85
markers and ended clean in its thirteenth. Commit b2797ca bounds each route
round on a routed database at 40 iterations (``FLOW_POSTROUTE_ITERATIONS``,
``ECO_ROUTE_ITERATIONS``, ``ECO_ANTENNA_ITERATIONS``), with one round of
rerouting the named nets after it (``FLOW_POSTROUTE_ROUNDS``,
``ECO_ROUTE_ROUNDS`` 2), and removes the window rip-up of 1fb0ccb.

``make signoff`` of b2797ca in the clone of the earlier runs (the stamps
kept synthesis to the detailed route; 10 router threads, 8 for sign-off)
redid the postroute stage from 18:11 to 19:41 UTC. Its log
(``build/flow/postroute.log``):

* repair: 45 SRAM outputs buffered, 11 cells resized and 4 buffers for
  transitions, 212 cells upsized and 68 pin swaps for setup (+0.035 ns at
  the nominal extraction), 1 hold buffer (+0.051 ns);
* route of the changed nets: 4,131 markers at iteration 0, none at
  iteration 13;
* antenna round 1: 52 nets over the rule before it; 384 diodes added, 112
  removed for want of room, 116 nets routed again; route 10,912 markers at
  iteration 0, 59 at iteration 15 (where ab763cc was cut off), then guides
  tiles iterations 23, 18, 16, 10 and none at iteration 27; 8 nets left;
* antenna round 2: 75 diodes added, 112 removed, 17 nets routed again;
  route 2,733 to none in 8 iterations; 6 nets left;
* antenna round 3: 1 diode added, 112 removed, no net routed again; 6 nets
  left.

Its sign-off::

    SIGNOFF OPEN mer-base (not signed off): 26 passed; open: antenna, slack, electrical

Routing, DRC, LVS, the rtl check (with the ``[[retimed]]`` entries of
1191e97), gate simulation, power and drop, parasitics, clocks and the
outline goal pass. Open, each listed in ``signoff/pending``:

* antenna: 6 nets, every one into an input pin of lane 1's SRAMs
  (``u_bank0_hi``, ``u_bank1_hi``, ``u_bank1_lo``): read-address nets on
  met3 with side-area ratios of 11,613 to 18,566 against 400 to 6,960, and
  one write-data net on met4 (4,687 against 3,669). The 112 diodes that each
  round removed stood outside the rows beside those pins.
* slack: setup -0.980 ns at ss in func (86 of 28,884 endpoints, 16 ns in
  all), from ``gen_lane[1].u_lane/_9988_`` to ``s3_recip[4]`` through lane
  1's reciprocal ROM, where ``u_recip/_0967_`` (a clkdlybuf4s15_2) drives
  197.5 fF with a 1.666 ns slew; setup +2.344 ns at tt and +2.950 ns at ff,
  met in shift; hold +0.319, +0.130 and +0.049 ns at ss, tt and ff.
* electrical: 60 pins over the 1.5 ns slew limit at ss in each mode (worst
  lane 1's read-address pins ``addr1[5]`` of ``u_bank0_hi`` and
  ``u_bank1_lo``, 2.191 ns, and the repeaters ``wire2954``, ``wire2905``,
  ``wire2783`` on the way to them), 3 pins over capacitance at ss
  (``u_recip/_0967_/X`` 197.5 fF against 177.6, ``u_report/u_fifo/_4362_/Y``
  61.8 against 50.4, ``wire4557/X``); none at tt or ff.

.. image:: route-repair-b2797ca.png
   :alt: met2 to met4 of the final GDS of b2797ca

met2 (red), met3 (green) and met4 (blue) of the final GDS of b2797ca,
drawn by ``scripts/routed_picture.py`` (``make routed-picture`` draws the
same from ``build/flow/final/mer.gds``): lane 0's SRAMs in the north row,
lane 1's in the south row, the profile SRAMs at the band's west end.

The stage's own timing read +0.03 ns after its repair and the finishing
stage's extraction read -0.74 ns (``build/flow/final.log``): the antenna
rounds, which come after the repair, cost the difference, through the
diodes on the reciprocal ROM's and the SRAM address nets and their new
routes.

Moving roomless diodes, a probe
-------------------------------

The diodes that each round removed were placed by the repair beside SRAM
pins, outside the rows. A diode protects a gate at a layer through any
part of its net that joins the gate below that layer, so commit 48a080e
moves such a diode onto the standard cell of its net nearest to it and
legalizes the new diodes again with every other cell locked; one that still
finds no room is removed. A probe ran two antenna rounds with it on the
postroute database of b2797ca (6 threads, so its routes are not the flow's):

* round 1: 112 diodes without room, 112 moved, legalization stopped with
  DPL-0036 and left 3 without room, which were removed; 110 diodes added,
  11 nets routed again, route 505 markers to none in 4 iterations; 2 nets
  left of 6 (``u_bank1_hi/net2949`` on met4, 4,289 against 3,843;
  ``u_bank1_hi/net2954`` on met3, 18,752 against 4,513);
* round 2: 23 without room, 23 moved, 1 removed; 2 nets routed again, route
  355 to none in 4 iterations; 2 nets left (``u_bank1_hi/net2943`` on met3,
  559 against 400, and ``net2949`` on met3, 4,783 against 400).

So moving the diodes fixed most nets, and the last ones are met3 pieces at
an SRAM pin that join the moved diodes only through met4: the rule then
gives them no diode credit (400). Diodes or a buffer beside each SRAM input
pin, placed before routing with room kept for them, is the fix at the cause
and was not run.

Second pass of the repair (48a080e)
-----------------------------------

Since the antenna rounds cost 0.77 ns of setup at the nominal extraction and
left the slew misses, commit 48a080e runs the postroute stage a second time
(``postroute2``): it extracts the first pass's wires in a session of its
own, and repairs, routes and repairs antennas on them again, now with the
moved diodes in both passes. ``make signoff`` of 48a080e was started in a
second clone from the same stamps (only the postroute stage and what
follows it ran again). Its first pass repaired and routed as b2797ca did
(4,131 markers to none in 13 iterations), and its first antenna round
stopped the stage: the repair's own legalization stopped (DPL-0036) and left
its diodes FIRM, and moving one of them failed (``ODB-0359 Attempt to
change the origin of FIRM instance ANTENNA_8982``), an error that the probe
above had not met. The commit after it makes such a diode PLACED before it
moves; a probe on b2797ca's postroute database with five diodes set FIRM on
an occupied site moved and legalized them and passed the placement check.
No ``make signoff`` with the second pass has run.

Parasitics of the changed nets
------------------------------

The repair of the postroute stage prints, at each step::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

It reads the extracted SPEF and sets no parasitics source, so every net
that it changes or creates is timed with the Liberty's wire load, that is
without its wire, and its transition repair does not see a net that breaks
a limit only on its extracted wire. That is one cause of the gap between
the repair's +0.03 ns and the finishing stage's -0.74 ns on b2797ca, next
to the antenna rounds (the ECO showed the same gap, runs/eco.rst).

The repair steps of the stage (up to hold repair, no legalization or route)
were run on b2797ca's routed database and its SPEF, 4 threads:

.. list-table::
   :header-rows: 1

   * - Repair
     - After transition repair (ss, nominal)
     - After setup repair
     - After hold repair
   * - no source (b2797ca's run)
     - -0.23 ns, TNS -5.70, 3 slew and 11 capacitance misses
     - +0.03 ns (sizing and pin swaps)
     - +0.03 ns, hold +0.05
   * - global-route source, after the stage's whole global route
     - stopped: ``RSZ-0074`` on ``gen_lane[1].u_lane/_3541_`` ("found route to 1 pins, expected 2")
     - not run
     - not run
   * - placement source
     - -0.23 ns, TNS -2.97, 3 slew and 11 capacitance misses
     - -0.16 ns, TNS -0.55 (164 resized)
     - -0.16 ns, hold +0.05
   * - placement source, nets over a limit, buffering in setup repair
     - -0.23 ns, TNS -2.97, then 0 slew misses after one net's repair
     - +0.01 ns (123 resized, 40 buffers)
     - +0.01 ns, hold +0.05

The 11 capacitance misses are SRAM read-data pins whose nets the stage has
just buffered, which keep their old wire in the session's timing. Setting
the source before that buffering stopped ``insert_buffer`` in the
legalizer (a floating point exception in ``dpl::Opendp::pointOffMacro``),
so the source is set after it. The last row is the stage's script since
the commit that adds this section, and its figures come from that script
cut after hold repair. Whether the route and sign-off agree with +0.01 ns
was not run.

Both passes in one run (make signoff of 30ffc0c)
------------------------------------------------

``make signoff`` ran in the clone of the failed run above, whose stamps
kept synthesis to the detailed route, on 8 threads (10 for the detailed
router). It was started at ee0b1e6. Before the ECO part began, the checkout
moved to 30ffc0c, which changes only the ECO's repair script, the
``eco_*`` rows of signoff/pending and runs/. No input of a base stage
differs between the two commits, so every stage read the content of
30ffc0c. The postroute and postroute2 stages ran again from the detailed
route, and everything after them.

The first pass repaired as b2797ca did (+0.03 ns at the nominal
extraction, 45 SRAM outputs buffered), routed from 4,131 markers to none in
14 iterations, and then ran its three antenna rounds with the roomless
diodes moved beside a cell of their net::

    antenna round 1: 112 diodes without room, 112 moved beside a cell of their net
    antenna round 1: 5 diodes without room removed
    antenna round 1: 491 diodes added, 127 nets to route again
    antenna round 2: 78 diodes added, 16 nets to route again
    antenna round 3: 12 diodes added, 1 nets to route again

The check before each round found 52, 4 and 1 nets. Each route ended with
no marker (the first round's from 11,596 in 17 iterations).

The second pass read the first pass's extracted wires::

    timing routed database
    worst slack max -0.71
    routed database: 60 slew and 2 capacitance violations

and its repair took them to -0.03 ns and 3 slew misses by its own timing
(1 SRAM output buffered, 2 cells added). Its route ended with no marker in
12 iterations, and its antenna rounds found 2, 0 and 0 nets (26, 2 and 1
diodes). The finishing stage's extraction read -0.14 ns (-0.74 ns on
b2797ca). Sign-off:

    SIGNOFF FAIL mer-base (not signed off): 26 passed; failed: antenna; open: slack, electrical

The antenna check failed only on its pending row (``nothing fails under the
pending row mer-base:antenna: remove the row``): no net breaks an antenna
rule. Routing, DRC and LVS pass.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - b2797ca (one pass)
     - 30ffc0c (two passes)
   * - setup at ss, func
     - -0.980 ns, 86 endpoints, 16 ns
     - -0.162 ns, 34 endpoints, 1.73 ns
   * - setup at tt, ff
     - +2.344, +2.950 ns
     - +2.345, +2.948 ns
   * - hold at ff, tt, ss
     - +0.049, +0.130, +0.319 ns
     - +0.055, +0.139, +0.334 ns
   * - pins over 1.5 ns at ss (each mode)
     - 60
     - 83
   * - pins over capacitance at ss
     - 3
     - 0
   * - antenna nets
     - 6
     - 0
   * - core_clk skew at ss (``make clock-skew``)
     - 0.380 ns
     - 0.376 ns
   * - cell area, placed cells
     - 1.103 mm²
     - 1.104 mm², 106,506

The worst setup path runs from ``u_report/c_i[0][6]`` (sdfxtp_2, 132 fF on
its output, 1.03 ns slew) through ``max_length2364`` and a chain of five
full adders to ``u_report/gen_pair[0].u_real/rows[11]``. The flop drives
the channel's wire itself: the repair keeps clock sinks from sizing, and
it did not buffer in setup repair. All 83 slew misses are in lane 1: 62
are pins of antenna diodes on the nets concerned, 5 are input pins of lane
1's state SRAMs (``addr1[5]`` and ``addr1[6]`` of ``u_bank1_lo`` and
``u_bank0_hi``, worst 2.084 ns, and ``din0[18]`` of ``u_bank0_hi``), 5 are
the repeaters before those SRAMs (``wire2954`` 1.994 ns, ``wire2905``,
``wire2783``, ``wire2780``, ``wire2960``), and 11 are the driver and loads
of one net in lane 1's ``u_power`` (1.558 ns, driven by ``_1509_``). Both
passes hold the clock tree in their repair; whether their antenna rounds
put diodes on its nets, as on b2797ca, was not read.
