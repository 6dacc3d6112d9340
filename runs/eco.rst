ECO of the production stepping on the run-2 database
====================================================

The production stepping holds every clock to 60 ps of hold uncertainty and
every pin to a 1.0 ns transition, where the engineering shuttle keeps the
base's 40 ps and 1.5 ns. The ECO (``make eco``, scripts in ``eco/``) reads
the routed base database with the base sign-off's extracted parasitics,
repairs transitions and hold against ``eco/mer_eco.sdc``, legalizes only the
new and resized cells, routes the changed nets again and writes
``build/eco/final/mer_eco.odb`` and its GDS. The clock tree, the SRAMs, the
pins and the outline stay as in the base.

The base was the final database of run 2 in runs/route-changed.rst: the
changed RTL on the 36% outline, which is not signed off (setup -9.30 ns at
ss_100C_1v60, 7,494 pins over the slew limit, 10,943 router markers). That
database and its sign-off SPEF were copied into an empty build folder, so
the figures below judge the scripts on a layout that was already failing,
not an ECO of a closed design.

Build
-----

The steps ran one at a time with the scripts of commit 2815cff, the antenna
step with the fix of commit be30567 (its first run crashed, see below).
``-o`` keeps make from rebuilding the base flow, whose database was copied
rather than built::

    make -o build/flow/final/mer.odb eco-repair
    make -o build/flow/final/mer.odb -o build/eco/repair/repair.odb eco-route
    make -o build/flow/final/mer.odb -o build/eco/repair/repair.odb \
      -o build/eco/route/route.odb eco-antenna
    make -o build/flow/final/mer.odb -o build/eco/repair/repair.odb \
      -o build/eco/route/route.odb -o build/eco/antenna/antenna.odb eco

The defaults that ``eco/eco.mk`` had then were used: ``ECO_THREADS=2`` for repair and
finishing, ``ECO_ROUTE_THREADS=3``, ``ECO_ROUTE_ITERATIONS=3`` (iterations 0
to 3), one antenna round with ``ECO_ANTENNA_ITERATIONS=1``. Repair took
about 35 minutes, the route 2 hours 11 minutes, the antenna round 41
minutes, and fill and GDS 7 minutes.

Sign-off ran on the eco variant, without ``--record``, in 61 minutes::

    signoff run signoff/mer.toml -D variant=eco -j 3 --out build/signoff/mer-eco

followed by ``make hold-share eco-macros eco-sdc`` and the three ``-fails``
targets. ``make eco-signoff`` and ``make signoff`` as a whole were not run.

Cells touched
-------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Source
   * - buffers added by transition repair
     - 1,202
     - ``repair_design`` (RSZ-0038, in 4,316 nets)
   * - hold buffers added
     - 5
     - ``repair_timing -hold`` (RSZ-0032)
   * - resized
     - 3,403
     - sign-off ``cells_resized``
   * - moved
     - 2,030
     - sign-off ``cells_moved``, all of them resized cells
   * - removed
     - 0
     - sign-off ``cells_removed``
   * - antenna diodes added
     - 2,666
     - antenna round, on 616 nets; not in ``cells_added``

Sign-off counts 1,207 cells added, 3,403 resized and 2,030 moved: 6,640
cells, 5.92% of the base's 112,239 standard cells, and 5.78% as the eco
goal computes it, whose base count keeps the new diodes. With the diodes
the ECO touched 9,306 cells (8.29%, from ``eco/final.tcl``). The goal's 3%
fails. Transition repair alone went past it: at 1.0 ns the base has 32,999
slew violations at the slow and fast corners, and ``repair_design`` resized
3,404 drivers and buffered 4,316 nets.

Hold-buffer share
-----------------

``make hold-share`` counts as a hold buffer every buffer or delay cell whose
name is ``hold`` with a number, the name that ``repair_timing -hold`` gives
it. The 156 delay cells that synthesis mapped (``_NNNN_`` names) are logic,
and the script lists them apart. Areas are the standard cells without fill,
decap or taps, as in sign-off's ``cell_area_um2``.

.. list-table::
   :header-rows: 1

   * - Database
     - Hold buffers
     - Area (µm²)
     - Share of standard-cell area
   * - base
     - 90
     - 900.9
     - 0.079% of 1,140,766.6 µm²
   * - added by the ECO
     - 5
     - 50.0
     - 0.004% of 1,168,290.5 µm²
   * - ECO, total
     - 95
     - 950.9
     - 0.081% (under 8%, passes)

Timing
------

The base columns are the sign-off of run 2 (40 ps, 1.5 ns) and the ECO
repair step's own report on the base before any change (60 ps, 1.0 ns,
OpenROAD with sign-off's SPEF, slow and fast corners only, test controls
free). The last column is the eco variant's sign-off. Slack in ns, in
``func`` unless named.

.. list-table::
   :header-rows: 1

   * - Check
     - Base, 40 ps
     - Base, 60 ps (repair step)
     - ECO, sign-off
   * - setup, ss
     - -9.296 (2,297 endpoints)
     - -9.30
     - -24.131 (2,486 endpoints)
   * - setup, tt
     - -0.566
     - not timed
     - -7.445
   * - setup, ff
     - +1.894
     - +1.89
     - -0.154
   * - hold, ss
     - +0.111
     - +0.09
     - +0.217
   * - hold, tt
     - -0.021
     - not timed
     - +0.030
   * - hold, ff
     - -0.030
     - -0.05
     - -0.009 (2 endpoints)
   * - removal in ``shift``, ss
     - -0.248
     - not timed
     - -0.375
   * - removal in ``shift``, ff
     - -0.066
     - not timed
     - -0.136

Transitions and layout
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - pins over the slew limit, ss / tt / ff
     - 7,494 / 1,665 / 986 at 1.5 ns
     - 7,768 / 2,776 / 1,359 at 1.0 ns
   * - pins over their capacitance limit, ss
     - 747
     - 354
   * - clock pin slew at tt
     - 229 ps on 2 pins
     - 235 ps on 2 pins
   * - router markers
     - 10,943
     - 24,069
   * - antenna nets
     - 205
     - 62
   * - DRC items failing, shapes
     - 15 of 18, 2,425
     - 18 of 21, 11,856
   * - LVS shorts
     - 560
     - 743
   * - LVS faults at the SRAM edges (2 KB / 1 KB macros)
     - 1,181 / 0
     - 34,977 / 6,479
   * - signal wire length
     - 7.36 m
     - 7.75 m

At the base, 32,999 pins broke the 1.0 ns limit at the slow and fast corners
of the repair session. After ``repair_design`` that session counted 4,957,
on its own estimates for the changed nets.

The route step routed the 10,058 nets without wires (8,851 whose pins
changed, 1,207 new), on the guides of the incremental global route for
5,260 of them and the base's guides for the rest:

.. list-table::
   :header-rows: 1

   * - Router iteration
     - 0
     - 1
     - 2
     - 3
   * - Violations, route step
     - 115,448
     - 53,221
     - 46,658
     - 25,474
   * - Violations, antenna round
     - 41,887
     - 24,967
     -
     -

``check_antennas`` in the antenna step found 364 nets before the round and
62 after it, as sign-off's antenna check did.

What failed and why
-------------------

The verdict was ``SIGNOFF FAIL mer-eco``: goals and record failed, and
routing, antenna, drc, lvs, slack, clocks and electrical failed under the
base's ``mer:`` pending rows, whose key covers every variant. Every other
check passed, frozen among them (clock tree, pins, pin order and outline
unchanged), as did equiv, rtl and gatesim on the ECO netlist.

Setup at ss fell from -9.30 to -24.13 ns because the router, stopped after
iteration 3 with 25,474 markers, left some rerouted nets with long detours.
The worst path runs through ``gen_lane[1].u_lane/wire5993``, a
``clkbuf_1`` that transition repair added: its net's pins lie within
206 x 5 µm, and its route is 7,576 µm long (1,290 fF, 23.5 ns slew). The
resized ``u_grant/_5576_`` drives a net that grew from 276 to 9,496 µm of
wire. Such detours also give the worst slews left at 1.0 ns (27.1 ns at
ss, behind ``wire5993``).

Hold at ff misses by 9 ps on two scan data pins, the worst at
``u_report/u_fifo/word[39][25]``, which hold repair had brought to
+0.001 ns on its own estimates, with no margin. Removal in
``shift`` from ``sample_rst_n`` into its reset synchronizer misses by
0.375 ns at ss: like the base flow, the ECO repairs with the functional
constraints and the test controls free, where ``sample_rst_n`` has a false
hold path, so it never sees that arc.

The first antenna step crashed in ``repair_antennas`` (a null cell in
``setDiodeLoc``). It names its diodes by a count, and the base flow had
removed 135 diodes, so the count reached names that were taken. The step
now holds each free name with an unplaced placeholder during the repair.

The record check failed because ``runs/signoff.csv`` has no ``mer-eco``
row. ``make eco-signoff`` records one. The goal ``die_area_um2`` fails as
on the base, since the outline is the 36% one.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Result on the ECO database
     - Bad input, its ``-fails`` target
   * - ``hold-share``
     - passes, 0.081%
     - fails at 9.598% with 12,000 added hold buffers
   * - ``eco-macros``
     - passes, 10 SRAMs as in the base
     - fails on one SRAM moved a site east
   * - ``eco-sdc``
     - passes, 60 ps on 3 clocks and 1.0 ns, both modes
     - fails on the base SDC (40 ps, 1.5 ns)

Not checked and open
--------------------

- The repair session timed only the slow and fast corners and only the
  functional constraints with free test controls, so tt and ``shift``
  arcs were not repaired.
- Hold was repaired with no margin, and the extracted route took two
  endpoints 9 ps below zero.
- Three router iterations were not enough on this base, and more were not
  tried.
- Transition repair alone needs more than the 3% budget on this base, and
  the ECO has no bound on its cell count.

ECO on the routed base of eeed202
---------------------------------

The ECO steps of ``make signoff`` at eeed202 ran on that run's final
database with its sign-off SPEF (8 threads for the repair). The repair's
own figures (``build/eco/repair.log``)::

    base: 106,385 standard cells, fill, decap and taps left out
    base database at 60 ps hold and 1.0 ns: 2,603 slew and 7 capacitance misses, setup TNS -41.50 ns at ss
    transition repair: 159 buffers in 435 nets; 353 slew and 1 capacitance misses
    setup repair (sizing and pin swaps): TNS -1.95 ns; 352 and 1
    hold repair: hold TNS 0; 352 and 1
    457 new or resized cells legalized, the farthest 599.6 um from where the repair put it
    ECO: 164 cells added, 293 resized, 183 moved, 0 removed; 640 touched of 106,385, 0.60% (at most 3%)
    1,060 nets with changed pins lost their wires; the incremental global route rerouted 697

That session's route was stopped at the session's end. The route, the
antenna rounds and the finishing step then ran from the repair's saved
database in a scratch folder, with 4 threads for every step where ``make``
gives the router 8, so their figures need not repeat under ``make``. The
route (``eco/route.tcl``) went, by iteration::

    8981 1934 1641 464 241 147 139 112 94 73 61 60 60 2 0

so one round of 15 iterations ended clean, where the ECO route of
6fab9f0's base had stalled at 5,300 markers. The antenna step
(``eco/antenna.tcl``, scripts of 1191e97) found 38 nets over the rule;
its first round added 114 diodes (59 more found no room) and routed 57
nets again to zero markers (1,154, 135, 64, 7, 7, 0), leaving 7 nets. Its
second round gave a diode to ``gen_lane[1].u_lane/u_recip/_0214_`` among
5 nets and stalled at 120 markers for its 10 iterations, all in lane 1's
reciprocal ROM; rerouting the 42 nets that the markers named did no
better, and that step was stopped. This is the stall that commit 1fb0ccb
meets by rerouting every net within 10 µm of a marker
(runs/route-repair.rst). The antenna step then ran again from the route's
database with the scripts of ab763cc: the same first round (7 nets left),
the same 120 markers in the second, then 42 named nets and 476 more within
10 µm lost their wires, and the next round went::

    2493 2031 1618 1612 1366 1309 1002 719 613 533 332

The next window took 91 named nets and 535 more, and the round after went
2,569, 2,173, 1,896, 1,527, 1,338 in its first five iterations, when it
was stopped to free the machine for CI. The third antenna round, the
finishing step and the sign-off of this ECO database have not run. So the ECO's route converges
where it starts from the repair's changes, and its antenna rounds stall
where a diode sends a net of the reciprocal ROM back to the router, as in
the base's repair stage (runs/route-repair.rst). Hold-buffer share, frozen
macros and the ECO's SDC check were not run on this database.

ECO on the routed base of b2797ca
---------------------------------

``make signoff`` of b2797ca (runs/route-repair.rst, section "Route rounds
of 40 iterations") ran the ECO steps after the base's sign-off, on its final
database and sign-off SPEF, with 8 threads for every step, route rounds of
at most 40 iterations and one named-net round after each. Its repair
(``build/eco/repair.log``)::

    base: 106,354 standard cells, fill, decap and taps left out
    base database at 60 ps hold and 1.0 ns: 2,608 slew and 3 capacitance misses, setup TNS -16.87 ns at ss
    transition repair: 384 slew and 0 capacitance misses, setup TNS -11.69 ns
    setup repair (sizing and pin swaps): TNS -1.88 ns
    hold repair: nothing to repair at 60 ps by its own timing
    ECO: 161 cells added, 245 resized, 149 moved, 0 removed; 555 touched of 106,354, 0.52% (at most 3%)
    nets with changed pins, their wires destroyed: 932

The route (``eco/route.tcl``) went, by iteration::

    8099 1840 1456 441 243 189 138 63 62 62 16 0

and the antenna step (``eco/antenna.tcl``) found 30 nets over the rule.
Round 1 added 96 diodes (50 more found no room), routed 47 nets again to
no marker (1,015, 169, 156, 100, 75, 75, 22, 22, 0) and left 4 nets;
round 2 added 8 diodes (52 without room) and routed 4 nets again (319, 23,
10, 0); round 3 added 1 diode and routed none (163, 0). 4 nets were left,
all at input pins of lane 1's SRAMs: three of the base's six
(``u_bank0_hi/net2793``, ``u_bank1_hi/net2943``, ``u_bank1_hi/net2959``)
and ``net4564`` at ``addr1[6]`` of ``u_bank0_hi`` and ``u_bank1_lo``
(met3, 567 against 400). No route stalled.

The eco variant's sign-off::

    SIGNOFF FAIL mer-eco (not signed off): 22 passed; failed: routing, drc, lvs, clocks, goals; open: antenna, slack, electrical

Routing, DRC, LVS, clocks and goals failed only on their pending rows,
which named the missing routed ECO database (``nothing fails under the
pending row``): the ECO database routes clean, DRC and LVS pass, the tree is
as frozen, and the goals pass, with 0.52% of the cells touched. Hold at
60 ps is met at every corner (+0.033 ns at ff, +0.114 ns at tt, +0.310 ns
at ss). Open:

* slack: setup -2.955 ns at ss in func (191 of 28,884 endpoints, 103.8 ns
  in all), from ``u_report/packet_open`` to ``u_report/u_fifo/word[42][14]``
  through ``u_report/u_fifo/_4626_``, which the repair upsized from
  mux2i_1 to mux2i_2 and which drives 279.4 fF with a 5.62 ns slew into
  ``_4629_``, 91 µm away; so that net's route is long, and where it runs
  was not read; +2.345 ns at tt, +2.950 ns at ff, met in shift;
* electrical: 906 pins over the ECO's 1.0 ns transition limit at ss, 193
  at tt and 20 at ff; 43, 2 and 2 over capacitance (worst ``wire4579/X``,
  a buffer of the repair, 760.6 fF against 495.3 at ss);
* antenna: the 4 nets above.

The project's ECO checks on this database: ``make hold-share`` passed (137
hold buffers of the base, 0.124% of the cell area, none added by the ECO),
``make eco-macros`` passed (the ten SRAMs as in the base) and ``make
eco-sdc`` passed (60 ps of hold uncertainty on every clock and a 1.0 ns
transition limit in both modes). ``make handoff-mer_eco`` built the ECO's
hand-off views; their 91 checks passed, and so did the two frozen pin
checks (the pin order files and the abstracts equal the base's).

Parasitics of the changed nets
------------------------------

Every repair step of the ECO on b2797ca's base printed::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The repair reads sign-off's SPEF and sets no parasitics source, so each net
that it changes or creates is timed with the Liberty's wire load, that is
without its wire. The nets that it leaves keep their extracted wires. That
is one cause of the gap between its own figures (setup -0.40 ns, 384 slew
misses) and sign-off's (-2.955 ns, 906 misses at ss).

The repair step was run alone on b2797ca's final database and sign-off
SPEF (``eco/repair.tcl`` with changes, 4 threads, no route), then the whole
ECO with the chosen changes (8 threads, the route settings of
``eco/eco.mk``, no GDS) and the eco variant's antenna, slack, electrical
and frozen checks on its database. The probe's logs are outside the
repository; the settings are those of the commit that adds this section.

.. list-table::
   :header-rows: 1

   * - Repair
     - After transition repair
     - After setup repair (ss, own timing)
     - Cells touched
   * - no source (b2797ca's ECO)
     - 384 slew misses, TNS -11.69 ns
     - -0.40 ns
     - 555
   * - global-route source
     - stopped: ``RSZ-0074`` (no global route, "found route to 1 pins, expected 2")
     - not run
     - not run
   * - placement source
     - 191 slew misses, TNS -5.11 ns
     - -0.26 ns (sizing and pin swaps)
     - not recorded
   * - placement source, buffering in setup repair
     - 191
     - -0.054 ns (5 buffers)
     - 538
   * - placement source, 40% slew and 20% capacitance margin on every net
     - stopped by hand: 8,183 resized and 2,790 buffers (10.3%)
     - not run
     - not run
   * - placement source, buffering, margins on the nets over a limit only
     - 191, then 7 after the first of three rounds on 51 nets
     - -0.09 ns
     - 598

The last row is the change: the placement source, a repair of each net that
still holds a pin over a limit with 40% slew and 20% capacitance margin on
its Steiner estimate (``rsz::repair_net_cmd``, up to three rounds), and
setup repair with buffering but still without clones. The whole ECO with it
on b2797ca's base:

.. list-table::
   :header-rows: 1

   * - Figure (eco variant's checks)
     - ECO of b2797ca
     - With the changed repair
   * - setup at ss, func
     - -2.955 ns, 191 endpoints, 103.8 ns
     - -1.147 ns, 150 endpoints, 84.9 ns
   * - setup at tt and ff
     - +2.345, +2.950 ns
     - +2.342, +2.947 ns
   * - hold at 60 ps (ss, tt, ff)
     - +0.310, +0.114, +0.033 ns
     - +0.307, +0.113, +0.031 ns
   * - pins over 1.0 ns (ss, tt, ff)
     - 906, 193, 20
     - 440, 111, 68
   * - pins over capacitance (ss, tt, ff)
     - 43, 2, 2
     - 11, 1, 1
   * - antenna nets
     - 4
     - 1 (``u_bank1_hi/net2943`` at ``addr1[6]``, met3, 14,725 against 400)
   * - cells touched without diodes (frozen figures)
     - 555 (0.52%)
     - 598 (0.56%)

The antenna step found 43, 4, 1 and 1 nets, and every route ended with no
marker. What is left sits where the base's misses sit. The worst slew,
5.31 ns at ``din0[23]`` of lane 1's ``u_bank1_lo``, is on a net that runs
about 1,480 µm along the capture corridor from ``wire2896`` (x 2,228 µm) to
a repeater at x 745 µm past that SRAM's pin. The ECO put a buf_16 at its
driver end, and the net's new route carries 0.870 pF at ss against the
base route's 0.355 pF, so the new route is more than twice as long as the
old one. Where it runs was not read. The report unit holds 131 of the 440
pins and the worst setup path (``u_report/u_fifo/read_address[0]`` to
``rpt_tdata[22]``). The ff corner's count rose from 20 to 68, which was not
traced. The frozen check (clock tree, pins, pin order, outline) passed.
``make eco-macros``, DRC, LVS and the GDS were not run on the probe's
database.

ECO on the routed base of 30ffc0c
---------------------------------

``make signoff`` of 30ffc0c (runs/route-repair.rst, section "Both passes
in one run") ran the ECO with the changed repair of that commit on its
final database and sign-off SPEF, 8 threads for every step. Its repair
(``build/eco/repair.log``)::

    base: 106,506 standard cells, fill, decap and taps left out
    base database at 60 ps hold and 1.0 ns: 2,612 slew and 0 capacitance misses, setup TNS -2.54 ns at ss
    transition repair: 192 slew misses, setup TNS -1.87 ns
    limit round 1: 52 nets with a pin over a limit; 7 slew misses left, and 4 nets in rounds 2 and 3
    setup repair (5 buffers, 3 resized): TNS -0.69 ns, worst u_regs/report_words[22] -0.23 ns
    hold repair: no hold violations found
    ECO: 204 cells added, 231 resized, 144 moved, 0 removed; 579 touched of 106,506, 0.54% (at most 3%)

The route went 10,011, 1,702, 1,320, 246, 77, 39, 39 and 0 markers. The
antenna step found 36 nets, then 1, 1 and 1 (189, 11 and 3 diodes; each
round's route ended with no marker), and left one net in lane 0
(``net3224`` at ``out_state[7]`` SCD, met3, 4,837 against 4,513). With the
diodes, the ECO touched 782 cells (0.73%). The eco variant's sign-off::

    SIGNOFF OPEN mer-eco (not signed off): 27 passed; open: antenna, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure (eco variant's sign-off)
     - ECO of b2797ca
     - ECO of 30ffc0c
   * - setup at ss, func
     - -2.955 ns, 191 endpoints, 103.8 ns
     - -1.027 ns, 122 endpoints, 55.05 ns
   * - setup at tt and ff
     - +2.345, +2.950 ns
     - +2.345, +2.949 ns
   * - hold at 60 ps (ss, tt, ff)
     - +0.310, +0.114, +0.033 ns
     - +0.326, +0.122, +0.039 ns
   * - pins over 1.0 ns (ss, tt, ff)
     - 906, 193, 20
     - 604, 180, 69
   * - pins over capacitance (ss, tt, ff)
     - 43, 2, 2
     - 10, 1, 1
   * - antenna nets
     - 4
     - 1
   * - cells touched (goal's figure)
     - 0.52%
     - 0.54%

Routing, DRC, LVS, the frozen check and the goals pass. The worst setup
path runs from ``u_report/u_fifo/read_address[0]`` to the enable of
``rpt_tdata[22]``, as in the probe on b2797ca's base, and the worst slew,
5.565 ns at ss, is again a write-data pin of lane 1's ``u_bank1_lo``
(``din0[16]``), on a net in the capture corridor that the ECO buffered and
rerouted. The ECO therefore meets its cell budget and hold at 60 ps, and
misses setup at ss, the 1.0 ns limit on long rerouted nets and one antenna
net.

The project's ECO checks on this database: ``make hold-share`` passed (137
hold buffers of the base, 0.124% of the cell area, none added by the ECO),
``make eco-macros`` passed (the ten SRAMs as in the base) and ``make
eco-sdc`` passed (60 ps of hold uncertainty on every clock and a 1.0 ns
transition limit in both modes). ``make handoff-mer_eco`` built the ECO's
hand-off views; their 91 checks passed, and so did the two frozen pin
checks.

ECO on the routed base of a83b2b5
---------------------------------

The ECO read the final database of ``make signoff`` of a83b2b5
(runs/signoff-a83b2b5.rst) and that run's sign-off SPEF, in a clone at the
commits named below, over a copy of that run's build folder, 8 threads for
every step.

With the repair of a83b2b5 the setup repair stopped at its first inserted
buffers, in the ``make eco`` of that clone and in a probe with ``-verbose``::

    0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -0.322 | -166.3 | -2.9 | 15 | u_regs/report_words\[22\]$_DFFE_PN0P_/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Probes of the same session on this database (4 threads, not committed):

.. list-table::
   :header-rows: 1

   * - Probe
     - Result
   * - setup repair alone, without the transition repair before it, with
       the incremental global route started before or after the placement
       estimate
     - ran through; -0.635 to -0.32 ns
   * - the same, without the incremental global route
     - OpenROAD stopped with a segmentation fault
   * - the whole first step (transition repair, nets over a limit, setup,
       hold), setup repair with ``-skip_buffer_removal``
     - ran through: setup -0.23 ns, hold met
   * - the same with ``-verbose`` and buffer removal
     - GRT-0703 after the 21st move

A whole global route before the incremental one (``route_globally_for_repair``
of the postroute stage) did not help: on a routed database it routes no net
(GRT-0014, ``Routed nets: 0``, as in the postroute stages' logs of a83b2b5).
Commit d18f752 therefore repairs setup without buffer removal. Removing a
buffer joins two nets, which is the likely cause, not traced in OpenROAD's
source.

First pass (d18f752)
~~~~~~~~~~~~~~~~~~~~

``make eco``, then ``make eco-signoff``, ``hold-share``, ``eco-macros``,
``eco-sdc`` and ``handoff-mer_eco`` in the clone at d18f752. The repair
(``build/eco/repair.log``)::

    base database, 60 ps hold uncertainty, 1.0 ns transition: 2201 slew and 0 capacitance violations
    after transition repair: 238 slew and 0 capacitance violations
    limit round 1: 41 nets with a pin over a limit, 0 more driven by a macro
    setup repair (3 buffers, 4 resized, 3 pin swaps): -0.322 to -0.234 ns, worst u_regs/report_words[25]
    [INFO RSZ-0033] No hold violations found.
    ECO: 121 cells added, 232 resized, 145 moved, 0 removed; 498 touched of 106248, 0.47% (at most 3%)

The route went 6,133, 1,248, 1,087, 169, 68, 44, 39, 39 and 0 markers
(18 minutes). The three antenna rounds found 28, 4, 1 and 1 nets (177, 47
and 11 diodes, every round's route ending with no marker); in each round
20 to 42 diodes found no room, and the net left is the base's, at the
capture clock gate's ``SCE``. With the diodes the ECO touched 733 cells
(0.69%). The eco variant's sign-off::

    SIGNOFF FAIL mer-eco (not signed off): 26 passed; failed: clocks; open: antenna, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure (eco variant's sign-off)
     - ECO of 30ffc0c
     - first pass on a83b2b5
   * - setup at ss, func
     - -1.027 ns, 122 endpoints, 55.05 ns
     - -1.290 ns, 62 endpoints, 20.79 ns
   * - pins over 1.0 ns at ss (tt)
     - 604 (180)
     - 379 (13)
   * - pins over capacitance at ss
     - 10
     - 3
   * - antenna nets
     - 1
     - 1
   * - cells touched (goal's figure)
     - 0.54%
     - 0.47%

The worst setup path is lane 0's reciprocal ROM (``_10166_`` to
``s3_recip[4]``), and the worst slew 2.113 ns at ss, on the output of
``gen_lane[1].u_lane/u_square/_1507_``: the ECO resized that a221oi_1 to
an a221oi_2 and moved it one row, and its net of two pins, 42 µm apart, had
23 route guides against 6 in the base, so its new route is much longer than
the old one. The clock-pin slew at tt fails as in the base (the tree is
frozen). ``hold-share`` (243 hold buffers of the base, 0.220% of the cell
area, none added), ``eco-macros``, ``eco-sdc`` and ``handoff-mer_eco``
(91 checks and the frozen pin checks, no failure) passed.

The first pass's own timing had read -0.234 ns and no slew miss, because it
times the nets that it changes on placement estimates, and the routes of
those nets came out longer. Commit 53589f8 adds a second pass on the first
pass's extracted route, as the base flow's second postroute pass does.

Second pass (53589f8)
~~~~~~~~~~~~~~~~~~~~~

``make eco`` of 53589f8 in another clone, over a copy of the first pass's
repair, route and antenna databases, ran the new steps: an OpenRCX
extraction of the first pass's route in a session of its own, then
``eco/postroute.tcl``. Its repair (``build/eco/postroute.log``, nominal
extraction for both corners)::

    first pass, routed: 283 slew and 3 capacitance violations     (setup -0.98 ns, TNS -10.57 ns)
    first pass, routed, at 0.9 ns: 4320 slew and 3 capacitance violations
    transition repair: 445 resized, 177 buffers in 628 nets; 69 slew misses left, TNS -2.64 ns
    nets over a limit: 0 left
    setup repair (6 buffers, 33 resized, 19 pin swaps): -0.311 to -0.203 ns, worst u_regs/report_words[22]
    hold repair: 2 hold buffers

The route went 9,839, 2,458, 2,012, 303, 93, 34, 34 and 0 markers, and
the three antenna rounds found 30, 3, 2 and 1 nets (141, 14 and 15
diodes), each round's route ending with no marker. The ECO then touched
1,847 cells with the diodes (1.74%). The eco variant's sign-off::

    SIGNOFF FAIL mer-eco (not signed off): 26 passed; failed: clocks; open: antenna, slack, electrical; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (eco variant's sign-off)
     - first pass
     - both passes
   * - setup at ss, func
     - -1.290 ns, 62 endpoints, 20.79 ns
     - -1.043 ns, 29 endpoints, 7.25 ns
   * - pins over 1.0 ns at ss
     - 379
     - 282
   * - pins over 1.0 ns at tt
     - 13
     - 146
   * - pins over capacitance at ss
     - 3
     - 4
   * - antenna nets
     - 1
     - 1
   * - hold at ff, 60 ps
     - +0.048 ns
     - +0.049 ns
   * - cells touched (goal's figure)
     - 0.47%
     - 1.35%

The second pass took setup and most slew misses at ss down, and raised the
misses at tt. Its changed nets are again routed far longer than their
pins' spread. The output net of ``_1359_`` in lane 1's reciprocal ROM,
which now drives the new buffer ``wire5172`` 50 µm away, has 452 µm of
wire on 56 route guides, where after the first pass it reached its loads
103 µm away on 142 µm and 13 guides, and it has the worst slew at ss
(1.93 ns, read with a probe script on both databases, not committed). The
incremental global route gives the changed nets such detours, where the
route of the base had none. That is the cause that a further repair pass
would meet again, and it is not mended. ``hold-share`` (2 hold buffers
added, 0.221% of the cell area in all), ``eco-macros``, ``eco-sdc`` and
``handoff-mer_eco`` (91 checks and the frozen pin checks, no failure) passed.

Probe: the base's guides read before the incremental route
----------------------------------------------------------

The incremental global route of a later session starts from no usage. A
probe on the final database of a83b2b5 wrote every net's guides from the
database to a guide file, read it with ``read_guides`` before
``global_route -start_incremental``, moved 40 cells of lane 1's reciprocal
ROM by two sites and ended the incremental route. It compared the guides
of the 47 nets of those cells, by the sum of each guide box's long side,
with the same steps without the file:

.. list-table::
   :header-rows: 1

   * - Guides of the 47 nets
     - Sum of long sides
   * - base route (guides stage of a83b2b5)
     - 12,172 µm
   * - incremental route, no guides read
     - 11,696 µm
   * - incremental route, base guides read first
     - 12,103 µm

Their pins span 3,387 µm (half perimeters). The incremental route gave these
nets no longer guides than the base route had, with or without the base's
guides, so reading them is no mend for the detours above. The measure counts
each layer of a pin's guide stack, so it is larger than any wire length, and
it was not compared with routed wires. The probe's script was not committed.
