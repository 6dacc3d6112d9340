Global route on the 45% outline
===============================

These runs took the two-row floorplan with the grant unit's map slices
(runs/grant-decode.rst) from placement through the clock tree to the global
route, at the global-route stage's derating of 0.45, 0.35, 0.1 and 0.1 on
met1 to met4 (runs/floorplan-rows.rst). All ran on 8 threads. The overflow
is the router's own total (GRT-0018 summary), and its place is read from the
stage's congestion report, binned by ``scripts/route_maps.py``'s method onto
100 µm squares. "Capacity 0" counts gcells over a macro, which blocks met1 to
met4, where the router had no legal way round.

AHB-Lite pins
-------------

The placed database of the CI rehearsal of commit 19ba37d overflowed 699
times, all in the band's west end. 379 of them lay on gcells over the west
profile SRAM (capacity 0), on a few nets only::

    net24: input24/X@232,1836 u_ahb/hs_wdata\[10\]$_DFFE_PP_/D@241,671
    net25: input25/X@221,1838 u_ahb/hs_wdata\[11\]$_DFFE_PP_/D@220,663
    net317: output317/A@206,1836 u_ahb/ahb_hrdata\[4\]$_SDFFCE_PP0P_/SCD@192,690 ...

The AHB-Lite pins sat on the north edge, and the register slave south of the
profile SRAMs, which it writes from their south side. Its 97 wires came down
the north row's west end gap and had to cross the profile SRAMs or squeeze
through the 90 µm column west of them, where the other 211 overflows lay.
Commit bd74d5d puts the AHB-Lite pins on the west edge below the profile
SRAMs, beside the stream pins. Global placement runs without pins, and the
routability pass moved no cell, so the placement is the same cell for cell,
and only the pins differ:

.. list-table::
   :header-rows: 1

   * - Placed database, global route
     - Overflow
     - Over a macro
     - Band's west end
   * - AHB-Lite pins on the north edge (CI rehearsal of 19ba37d)
     - 699
     - 379
     - 683
   * - AHB-Lite pins on the west edge (make signoff of bd74d5d)
     - 18
     - 1
     - 0

``route-45-placed.png`` shows the second placement, coloured by unit, with
its 18 overflowing gcells.

After the clock tree
--------------------

Both databases went on through placement repair, the clock tree and the
global-route stage. The first ran from the CI rehearsal's placement with
the flow scripts of commit dde6fa1, the second in ``make signoff`` of commit
bd74d5d in a clean clone.

.. list-table::
   :header-rows: 1

   * - Database
     - core_clk arrivals at ss, routed tree wires (ns)
     - Setup after the tree (ns)
     - Overflow at the global route
     - Setup at the global route, before and after repair (ns)
     - Overflow after repair
   * - AHB-Lite pins north
     - 5.056 to 5.384 (skew 0.328)
     - -0.21 (hold +0.04)
     - 1,690
     - -3.84, -0.72
     - 1,571
   * - AHB-Lite pins west
     - 4.605 to 4.883 (skew 0.278)
     - -0.20 (hold +0.06)
     - 557
     - -3.28, not read
     - 629

Moving the pins removed the west end's overflow after the tree as well. What
remained lay in the capture corridor at x 1,500 to 2,300 µm (about 350) and
over lane 1's bank 1 low SRAM next to it (about 250, capacity 0), with 71
single-track overflows spread over the band's lane logic.

The corridor carries the 128-bit capture bus from its first register stage
at the west end to its second at the east end, and the south row's write
wiring where it leaves the write gaps. Every gcell row of the corridor was
full at x 2,050 to 2,250 µm (usage 17 of 16 horizontal tracks), and a count
of the global-route guides that cross the line x = 2,150 µm within the
corridor gave::

    total nets crossing x=2150 in corridor: 304
    256 u_capture/net#
    28 gen_lane\[#\].u_lane/net#
    14 gen_lane\[#\].u_lane/u_bank#_hi/net#
    ...

Each bus bit crossed that line twice. Repair had buffered the 2.7 mm bus
nets in columns at the same x for every bit (``wire2333`` at x 2,157 µm, for
one), legalization spread each column over about 60 µm, and the next buffer
of a chain often landed west of the one before, so the wire stepped back::

    u_capture/net2323: u_capture/wire2333(buf_12)/A@2157,81 u_capture/wire2334(buf_12)/X@1396,81
    u_capture/net2310: ... u_capture/cap_out_data\[9\]$_DFF_P_/D@2883,19 u_capture/wire2321(buf_12)/X@2127,19

Capture bus repeaters
---------------------

Commit 7f9e4f3 repeats the bus before repair: four ``buf_8`` on each bit,
in the bit's own row at fixed fifths of the corridor (x 599, 1,188, 1,777 and
2,365 µm, eight bits a row 8 µm apart), with the repeaters and their nets
held from repair (dont_touch), so that every bus wire runs straight and
crosses each line once. Segments are at most about 590 µm. The same commit
makes the global-route stage repair every violating endpoint with 50 ps of
margin (the repair of the worst tenth had left -0.72 ns) and repair slew to
35% below the 1.5 ns limit.

Scan chain across the corridor
------------------------------

The global route of commit 93368b0 (``make signoff`` in the same clone,
stages up to stitching kept by their stamps) still overflowed 692 times, 390
of them in the corridor. The same count at x = 2,150 µm gave 306 nets: 127
repeated bus segments as planned, and 130 other ``u_capture`` nets. Traced
through their buffers, these ran from each second-stage flop back west to a
first-stage flop's scan input::

    <- u_capture/wire2323(buf_16)/X@2194,32 net u_capture/net2312
    <- u_capture/cap_out_data\[9\]$_DFF_P_(sdfxtp_4)/Q@2883,19 net net453
    -> net u_capture/net2310: u_capture/stage1_data\[106\]$_DFF_P_(sdfxtp_1)/SCD@90,81

The stitching step pairs a flop that feeds only one flop's D pin with that
flop, so that a synchronizer's first stage never ends a chain and never
drives a third register. It paired each first capture stage with its second,
2.7 mm away, and the serpentine then went back west for the next pair, once
for every bit. Commit 25337f6 pairs only flops within 100 µm of each other.
2,555 pairs remain of 3,011, every synchronizer among them, and the
``sample_clk`` chain now crosses the corridor once.

Write gaps
----------

The global route of commit 25337f6 overflowed 175 times before repair. Most
of it lay at the south row's east write gap (x 2,190 to 2,260 µm) and at its
mouth in the corridor, where every gcell row was one track over. Counting
guides again:

- 244 repeated bus nets still crossed x = 2,150 µm. The repeater step had
  moved every load of a first stage's net to the last repeater, and the
  first stages' nets now also fed the next flop's scan input beside them,
  so that input was wired from the last repeater, back across the corridor.
  Commit 11546df moves only the loads in the corridor's east half and
  leaves the first stage's own net free for hold repair.
- 80 nets crossed the 50 µm write gap at y = 300 µm, and 10 more went over
  the macro beside it. The router found 9 to 14 vertical tracks in each
  gcell column of the gap, 60 to 70 in all, because the grid's met4 straps
  take part of met4. The same commit widens both write gaps of each row to
  70 µm and takes the 40 µm from the west end gaps, which need only carry
  the 34 grant wires now.

Corridor height
---------------

The corridor had been raised from 89.76 to 116.96 µm after the fp5 build
overflowed at the write gaps' mouths (runs/floorplan-rows.rst), which put
the die 0.9% over the outline goal. With the bus crossing the corridor once,
the narrow corridor was routed again as a probe, each from the same netlist
through the flow's stages on 6 threads:

.. list-table::
   :header-rows: 1

   * - Corridor, write gaps, flow
     - Die (µm²)
     - Overflow at the global route, before repair
   * - 89.76 µm, 50 µm, commit 25337f6 (bus loads not yet split)
     - 5,425,435
     - 2,098
   * - 116.96 µm, 70 µm, commit 11546df (``make signoff``, 8 threads)
     - 5,489,869
     - 41
   * - 89.76 µm, 70 µm, commit 11546df
     - 5,489,869 (the rows bind the width)
     - 6

At 70 µm write gaps the rows no longer fit the width of the 45% outline, so
the die stays at 5,489,869 µm². Commit fa6ca12 returns the corridor to 89.76
µm and sizes the write gaps at 66 µm, the most that the width of the 45%
outline leaves with west end gaps of at least 30 µm, which now carry the 34
grant wires and six side pins. The die is 2,946.30 x 1,841.44 µm (5,425,435
µm²) at a starting utilization of 44.5%.

Global route of the closing floorplan
-------------------------------------

``make signoff`` of commit 6fab9f0 ran in a clean clone over the build
folder of the runs above on 8 threads. Its stamps kept synthesis and scan
replacement from earlier runs in that clone and the floorplan to scan
stitching from a run of fa6ca12 that was stopped in the clock tree stage,
with the same inputs to those stages, and it redid every stage from
placement on. A variant with 70 µm
write gaps (die 5,489,869 µm², otherwise equal, on a branch that did not
land) ran beside it in a clone of its own, up to the guides stage, as a
fallback.

.. list-table::
   :header-rows: 1

   * - Stage
     - 6fab9f0 (66 µm gaps, 89.76 µm corridor)
     - variant with 70 µm gaps
   * - placement repair, setup / hold (ns)
     - -0.30 / -0.18 (before hold repair)
     - not read
   * - clock tree: ``core_clk`` arrivals at ss on routed tree wires
     - 4.684 to 4.924 ns (skew 0.240)
     - 4.890 to 5.145 ns (skew 0.255)
   * - clock tree: setup / hold (ns)
     - -0.10 / +0.05
     - -0.18 / +0.04
   * - global route: overflow, setup before repair
     - 14, -4.03 ns
     - 6, -3.64 ns
   * - global route after repair: overflow, setup / hold
     - 15, +0.01 / +0.06 ns
     - 6, +0.23 / +0.03 ns
   * - guides stage (30 iterations, no congestion allowed)
     - 0 overflow, no congested guide of 941,583; setup -0.34 ns, hold
       +0.08 ns on its own route
     - 0 overflow, no congested guide of 933,813; setup -0.34 ns

Both reached detailed routing, and the second was stopped there, so that the
first had the machine. The global-route stage's repair fixed 4,518 slew
violations at the 35% margin (4,437 cells resized, 707 buffers) and 1,566
setup endpoints; the worst path after it runs from the register slave's
``report_words`` to the report unit. Its own report after repair names the
worst ``core_clk`` endpoint ``u_regs/report_words[25]`` at +0.01 ns. The
guides stage routes again from the start and reads -0.34 ns on its route.

The antenna repair of the global-route stage stopped early::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_capture/bus_104_4
    antenna repair stopped: ODB-0373

so 695 nets were left over their antenna ratio for the detailed-route
stage's own round. Commit 72d9c21 releases the held bus nets before antenna
repair. The detailed route of 6fab9f0 was not restarted for it.

Detailed route
--------------

The detailed route of 6fab9f0 started from the guides stage's database on 10
threads, after decap insertion, and reached zero markers at its fourteenth
iteration, in 53:53 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - Markers
     - 79,565
     - 43,923
     - 42,110
     - 11,359
     - 3,332
     - 1,467
     - 734
     - 333
     - 139
     - 118
     - 54
     - 1
     - 1
     - 0

The first pass of the run on the 36% layout had started at 146,292 markers
and still held 8,520 after its eighth iteration. The antenna check on the
routed database found 718 nets and 910 pins over their ratios. The stage's
antenna round stopped for the same reason as the global route's::

    [INFO GRT-0012] Found 1174 antenna violations.
    antenna repair stopped: ODB-0373
    nets with a new diode, their wires destroyed for a new route: 1

so the run goes on to sign-off with those nets open. The release of the
held nets in commit 72d9c21 comes before both rounds.

Sign-off of the routed database
-------------------------------

The same ``make signoff`` went on through the finishing stage, the GDS, the
hand-off views and the whole sign-off run (30 minutes)::

    SIGNOFF FAIL mer-base (not signed off): 13 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, power, ir, drc, lvs, parasitics, goals; open: antenna, slack, clocks, electrical

Routing, DRC, LVS and the outline goal passed, and failed only because
their pending rows named misses that no longer exist. The finishing stage's
own report, on its OpenRCX extraction, gave setup -0.27 ns at ss and hold
-0.08 ns at ff.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - routing, DRC, LVS
     - pass (the SRAMs are black boxes to DRC and LVS)
   * - goals
     - die 5,425,435 µm², within 5,442,000
   * - antenna
     - 717 nets over a rule (both repairs stopped at a held bus net)
   * - setup at ss
     - -0.470 ns, 139 of 28,880 endpoints, ``u_report/packet_open`` to
       ``u_report/u_fifo/word[47][6]``
   * - hold
     - -0.077 ns at ff on 16 endpoints and -0.058 ns at tt, in lane 0's
       ``s5_p_new`` to ``s6_p_new``
   * - clocks
     - ``sample_clk`` port skew 0.765 ns at ss (at most 0.5), clock pin slew
       744 ps at tt on 4 pins of the sample reset synchronizer
   * - electrical
     - 62 pins over the slew limit at ss, 20 over capacitance at ss,
       SRAM ``dout`` pins over capacitance at tt (9) and ff (3)
   * - rtl, structure, crossings, equiv, gatesim, power, ir, parasitics
     - could not run: Yosys refused the final netlist, in which the clock
       tree stage had given 928 buffers and their output nets one name
       each (``core_clk_tree``), and those nets had no parasitics

Of the project's scripts, the scan shift and four-state runs could not read
the netlist either, the clock skew script read the core tree without its
nets' parasitics (0.853 ns) and the ``sample_clk`` tree at 1.221 ns at ss,
latest at the sample reset synchronizer, and the hand-off check found the
LEF abstract's obstructions short of the outline on met1 to met4 besides the
SPEF names. Commit 9ef1d6a names the tree's nets apart; a clock tree stage
run with it on this run's repaired database gives no clash, and no sign-off
has run on it yet. The ECO of that ``make signoff`` started after these
scripts, on the routed base and sign-off's parasitics. Its repair step
found 2,426 slew and 20 capacitance misses at the 1.0 ns limit, resized 253
cells and added 155 buffers, which left 397 and 15, and added 9 hold buffers
for 16 endpoints at 60 ps, which met hold on its own timing (setup TNS
-10.99 ns after it). That is 417 cells touched of 99,635, 0.42%. Its route
had not ended when this was written, and the ECO's own sign-off has not run
on this base.

``runs/signoff.csv`` and ``signoff/mer.sources.toml`` are this run's, written
by ``signoff run --record`` and ``scripts/power_sources.tcl``.
