HARMONICA-MER design review
===========================

The architecture was reviewed before any design work by reviewers who had no
part in it and worked only from the requirements and the plan. Each of the
three readings looked for one kind of fault (ordinary operation, limits and
mode changes, budgets) and reported only faults shown by a concrete case.
Findings DR-1 to DR-21 come from that review. Cases L-1 to L-5 come from a
second reading of the revised plan. Every fix is now part of the
specification and the interface document.

Bench runs are those of ``tb/mer_tb.sv`` (``+test=NAME``). Model tests are in
``model/test_model.py``, unit tests are the ``*-test`` targets, and the
floorplan check runs in ``flow-ci``. Status is ``open`` until the covering run
has passed on the current design. A ``passed`` status rests on the unit tests
and on ``signoff run signoff/mer.toml --only design,bench``, all fourteen runs
passing with every report word equal to the model's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Three 683.1 µm state SRAMs abut in a 2,050 µm row. The write port
       pins on the west edge and the read address pins on the east edge of
       each macro face a neighbour, so four macros cannot be wired.
     - serious
     - Pin map by edge. A gap on both sides of every macro, neighbours
       mirrored left to right so that read and write gaps alternate.
     - floorplan check (gaps, orientations, pin access), first global route
       without overflow at the macro edges
     - floorplan check passed; the frozen RTL's global route after repair
       still overflows (1,746, about 400 of them in cells at the macro edges,
       runs/route-frozen.rst)
   * - DR-2
     - The middle row holds 2,276.8 µm of macros in a 2,330 µm row, leaving
       53 µm for three gaps that 134 vertical wires must cross. With 60 µm
       gaps it no longer fits the core.
     - serious
     - Core width taken from the widest row with all its gaps.
     - floorplan run at the derived width, congestion map at global route
     - floorplan run passed with 60.26 µm gaps in the north and south rows and
       134.18 µm in the middle row; global route still overflows (1,746,
       runs/route-frozen.rst)
   * - DR-3
     - 1,550 µm of height leaves 270 µm for the north channel, both lane
       channels, the corridor and six halos, while the corridor alone needs
       88 µm and the lanes about 195 µm. The corridor was also counted as
       free core area.
     - serious
     - Outline derived as a stack of rows and channels, then widened to
       1.6:1. Utilization defined over the core less macros, halos and the
       corridor blockage.
     - floorplan run, utilization in the floorplan check, die area goal at
       RTL freeze
     - outline derived from the measured cell area in the specification,
       sized at 36% because the 45% outline (die 2,967.92 x 1,855.04 µm)
       did not route: die 3,089.82 x 1,931.20 µm, starting utilization
       35.6% in the floorplan check of ``flow-ci``; die area goal proposed,
       not yet among the limits
   * - DR-4
     - ``core_rst_n`` asserts while an AHB write waits for its acknowledge.
       The bus stalls for the whole reset, and the write is made after the
       reset, or twice if the acknowledge was lost.
     - serious
     - Fabric copy of the core reset. Every core-side access ends with ERROR
       while it is asserted, a waiting one included. Four-phase handshake,
       request raised only with the acknowledge low, core acts only on a
       request seen low since its reset ended.
     - ``reset_core``, ``reset_all`` (reset in each cycle of a transfer,
       access in the first cycle after), ``fabric-test``
     - passed
   * - DR-5
     - A marked symbol produces 1.25 words per cycle, and the FIFO stops the
       ingress only when full, with at least 14 words still in the pipeline.
       Words are lost and the rate drops to 1.6 subcarriers per cycle.
     - serious
     - Four MER codes per word, group delay word with its minislot index,
       header word per packet. The FIFO stops the ingress at a threshold
       equal to the words still in flight.
     - ``backpressure``, ``workload`` (``subcarrier_msps``)
     - passed
   * - DR-6
     - The host rewrites the profile entry that a lookup reads in the same
       cycle. The macro returns an undefined byte (a loading of 13 to 15 or
       a false exclusion).
     - serious
     - The host write is held for the cycle in which the lookup reads the
       same address, and the lookup gets the old entry.
     - ``profile_race``, ``grant-test``
     - passed
   * - DR-7
     - The loop compared each symbol's equalized pilot sum with the previous
       one. The coefficients absorb a steady rotation, so the sums match and
       a 35 Hz offset leaves every subcarrier at about 22 dB. It also
       compared pilots across gaps between bursts and took the angle of a
       zero sum.
     - serious
     - Second-order loop on the angle of the equalized pilot sum of symbol
       *n* - 3, no correction from a symbol without pilots, angle 0 for a zero
       sum.
     - model loop test (MER within 1 dB of the offset-free run), ``phase``
     - passed
   * - DR-8
     - After the clear a 16-QAM subcarrier starts from a zero coefficient.
       Its first decision is a fixed point of the update, the state locks to
       a false gain of 2/5 and the report shows about 7 dB whatever the
       channel.
     - serious
     - Coefficient of one while the received power is zero, probe symbols
       train with known values, untrained subcarriers reported as code 252.
       The error power is seeded by the second update, so the error of the
       untrained first decision never enters it.
     - model acquisition test, ``phase`` (acquisition with and without a
       probe)
     - passed
   * - DR-9
     - A frame carries two grants (minislots 10 to 11 and 40 to 43). A FIFO
       shows only its head, so one grant is lost for the frame, and grants
       for the next frame cannot be kept apart.
     - serious
     - Grant FIFO into a map of 256 minislots in two copies, swapped at the
       frame start.
     - ``grants``, ``grant-test``
     - passed
   * - DR-10
     - At 25 kHz spacing indices reach about 3,800, beyond the 2,048 states.
     - minor
     - Window start register, subcarriers outside the window dropped.
     - ``grants`` (indices outside the window at 25 kHz)
     - passed
   * - DR-11
     - A core reset while ``rpt_tvalid`` waits drops ``rpt_tlast``, and the
       DMA merges two packets.
     - minor
     - Header word at the start of every packet. The behaviour is stated in
       the interface document.
     - ``reset_core`` (reset in the middle of a packet)
     - passed
   * - DR-12
     - AHB-Lite needs ``ahb_hreadyout`` high in reset, and ``cap_in`` has no
       ready.
     - minor
     - ``fabric_rst_n`` is the bus reset with ``ahb_hreadyout`` high.
       Capture words during the sample reset and the two cycles after it are
       dropped.
     - ``reset_fabric``, ``reset_sample``, ``fabric-test``
     - passed
   * - DR-13
     - ``scan_out`` is driven by functional flops but unconstrained in
       ``func``.
     - minor
     - ``scan_out`` constrained in ``func`` as well.
     - early sign-off run in CI
     - passed (early run on the placed database)
   * - DR-14
     - A base design repaired only to 40 ps of hold uncertainty fails again at
       60 ps on many paths.
     - minor
     - The base flow keeps a hold margin at the fast corner, so the ECO stays
       within 3% of the cells.
     - ECO run record (cells added)
     - open: the ECO of 53589f8 on the base of a83b2b5 meets hold at 60 ps
       at every corner (+0.049 ns at ff) with 1.35% of the cells touched and
       2 hold buffers added, and routes clean; its sign-off is open on setup
       at ss (-1.043 ns), transitions at 1.0 ns (282 pins at ss, 146 at tt),
       capacitance and one antenna net, and fails the base's clock-pin slew
       (runs/eco.rst, "ECO on the routed base of a83b2b5")
   * - DR-15
     - A full-scale input rotated by 45 degrees needs 14 bits before gain
       compensation.
     - minor
     - CORDIC datapath 14 bits wide.
     - ``phase`` (full-scale corner inputs), ``phase-test``
     - passed
   * - DR-16
     - The SRAM address and mask pins carry a 40 ps transition limit that no
       cell can meet.
     - minor
     - Listed as macro pins with that reason. The flow uses a run-time copy
       of the Liberty view without the limit.
     - sign-off electrical check
     - open: the pins are listed under ``[[timing.macro_pin]]`` and the
       routed run's electrical check holds 218 macro pins to the SDC's
       limits; that check is open on other pins (runs/route-changed.rst)
   * - DR-17
     - Error power in 16-bit fixed point cannot span 5 to 50 dB of MER in
       0.25 dB steps.
     - minor
     - Floating format with a 5-bit exponent, aligned in the weighting stage.
     - ``lane-test`` against model vectors at both ends of the MER range,
       model float test
     - passed
   * - DR-18
     - The capture budgets were rounded up by 27 ps.
     - minor
     - 4.17 ns and 4.57 ns inside the block.
     - SDC as written, sign-off timing
     - open: the routed run misses setup at ss (runs/route-changed.rst)
   * - DR-19
     - The products of cycle 8 (12x7 operands, summed) are as deep as a
       multiplier stage.
     - minor
     - Booth coding, or the spare cycle of the read-modify-write budget.
     - placed timing at the slow corner
     - open (after placement repair -1.55 ns on the frozen RTL and -0.39 ns on
       the timing change of the lanes and report unit, runs/timing-change.rst)
   * - DR-20
     - A local density of 70% in the lane channels is above the 68% that
       routed clean in sky130hd.
     - minor
     - Lane channels kept under 65% after placement.
     - floorplan check (local density)
     - passed (60.9% and 55.7% on the frozen RTL's placement)
   * - DR-21
     - Test pins on the south edge would sit behind the corridor blockage.
     - minor
     - Clocks, resets and test pins on the west edge.
     - floorplan check (pin sides)
     - passed
   * - L-1
     - The fabric copy of the core reset came from a reset synchronizer,
       which asserts asynchronously. The assertion reached the AHB state
       machine between ``fabric_clk`` edges and could corrupt a response in
       mid-transfer.
     - serious
     - Two-flop data synchronizer copy on ``fabric_clk``, used as data. The
       minimum length of ``core_rst_n`` (4 fabric periods) includes its
       delay.
     - ``reset_core``, ``reset_all`` (minimum length, each cycle of a
       transfer), ``fabric-test``, sign-off clock-domain crossing check
     - bench passed, crossing check not run
   * - L-2
     - With ``fabric_rst_n`` released through a synchronizer, the first AHB
       transfer after the reset met port registers still in reset and was
       lost.
     - serious
     - ``fabric_rst_n`` released synchronously (AHB-Lite) and applied
       directly to the port registers.
     - ``reset_fabric`` (transfer in the first cycle after the release),
       ``fabric-test``
     - passed
   * - L-3
     - During a long report stall the scheduler sends grants for two frames
       ahead, and both land in the same spare map.
     - serious
     - Frame start flag in ``sc_tuser[15]``, frame parity in each grant.
       Grants for the frame after next wait at the FIFO head. A frame start
       counts for the grants from the edge that accepts its beat at the
       port, also while the beat waits in the ingress, and the beat waits at
       issue until the grants accepted before it for its frame are in the
       map.
     - ``grants`` (grants for the frame after next), ``backpressure``,
       ``frame_hold`` (a grant for the frame after next accepted while a
       frame start beat waits behind a full report FIFO, ``STATUS`` parity),
       ``grant-test`` (grants accepted while a frame start waits, grants
       behind short frames), ``short_frames`` (grants written at the edges
       before the start beat of their frame, behind frames of one to four
       beats and behind a start beat held by the report FIFO, and a grant
       accepted at the same edge as a start beat, which counts as later)
     - passed; ``frame_hold`` and the ``grant-test`` section fail on the
       grant unit before 029140d, which counted a frame start when its beat
       left the ingress. The ``grant-test`` section "grants behind short
       frames" and ``short_frames`` fail on the unit before 152c358 (a grant
       behind a frame of one or two beats missed its frame's start beat or
       went to the frame after, and one behind a start beat held by the
       FIFO stop went to the frame after next), and both pass since the grant
       unit holds a frame start beat until the grants of its frame have
       reached the map. ``short_frames`` segment 5 fails on the unit before
       da4fb68 (the grant accepted at the same edge as the start beat of
       frame 1 reached frame 1 instead of frame 3) and passes since each
       FIFO entry counts the start beat accepted at the edge of its push
   * - L-4
     - Clearing the phase at a burst start leaves the retained coefficients
       trained at another phase, so every burst starts with wrong decisions.
     - serious
     - The phase is never cleared at a burst start. It advances by the
       frequency register on every symbol, granted or not.
     - ``phase`` (back-to-back bursts), model loop test
     - passed
   * - L-5
     - After another modem is selected, its subcarriers are equalized and
       reported with the previous modem's coefficients.
     - serious
     - A write to ``SID`` or ``WINDOW`` starts a restart: drain, clearing
       walk, untrained state. The beats and grants already accepted are
       drained with the values from before the write, which the grant unit
       takes only during the clearing walk.
     - ``restart``, ``window_write`` (a ``WINDOW`` write executed while
       accepted beats wait, and a ``SID`` write while a grant for the old
       ``SID`` waits for a held frame start), ``grant-test`` (``SID`` and
       ``WINDOW`` written while four beats wait)
     - passed; ``window_write`` and the ``grant-test`` section fail on the
       grant unit before 029140d, which decoded the held beats with the new
       window and filtered the held grant with the new ``SID``

Corrections after the first full pass
-------------------------------------

The first full pass from RTL to GDS (runs/route-changed.rst) showed that the
cell area, not the macro stack, sets the outline, and that the three-row
stack starves the lanes at 45%. Cases CR-1 to CR-5 come from a reading of the
corrected floorplan and clock plan against the budgets and that pass's
records. Cases P-1 to P-12 come from a reading of the first full pass itself.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - CR-1
     - Lane channels sized at 45% over the whole core width, but bounded by
       the rows over only 2,230 µm, so a lane fills about 59% of its channel
       while the whole core starts at 42.6%.
     - serious
     - Outline sized at 45% over the whole free core. Two macro rows and a
       central band replace the three-row stack, so no thin lane channel
       remains.
     - floorplan stage log (outline derivation), ``flow-check`` utilization
       line on the floorplan database: 44.5%, die 5,425,435 µm² on ``make
       signoff`` of 6fab9f0 (runs/route-45.rst)
     - passed
   * - CR-2
     - At 45% the three-row stack leaves each lane channel about 280 met3 and
       560 met1 horizontal tracks, and the frozen RTL overflowed 1,746 times
       there.
     - serious
     - Two rows of four state SRAMs and a band about 800 µm tall for both
       lanes. Congestion is judged on a global route whose capacity agrees
       with the detailed router.
     - global route of the two-row floorplan, congestion map against the
       router's marker map (runs/floorplan-rows.rst); no overflow on the
       guides route of 6fab9f0 and no marker left by its detailed route
       (runs/route-45.rst)
     - passed
   * - CR-3
     - The grant unit holds most router markers, on nets of wide decodes that
       run 50 to 100 µm from a few drivers.
     - serious
     - Grant unit beside the profile SRAMs at the band's west end. Map range
       decoding and one-hot reads restructured so that each group of about
       ten loads has its own driver.
     - marker map of the grant unit before and after (runs/grant-decode.rst);
       the detailed route of 6fab9f0 ends with no marker (runs/route-45.rst)
     - passed
   * - CR-4
     - The core tree's insertion delay spread from 4.0 to 5.1 ns at ss,
       from unequal subtree loads (about 7,800 sinks west, 5,200 east) and
       leaf drivers of 19 to 23 leaves.
     - serious
     - Tree balanced by load, each leaf driver's load limited, SRAM clock
       pins in the cluster of their capture flops. Skew targets stated in
       the plan and measured by a project script.
     - clock tree stage report and ``clock-skew`` (runs/clock-tree.rst);
       ``make clock-skew`` on the final database of eeed202: ``core_clk``
       0.362 ns at ss and 0.210 ns at tt against 0.37; on that of b2797ca
       0.380 ns at ss and 0.209 ns at tt; on that of 30ffc0c 0.376 ns at ss
       and 0.218 ns at tt (runs/route-repair.rst); on that of a83b2b5
       0.488 ns at ss and 0.319 ns at tt (runs/signoff-a83b2b5.rst); on
       that of 7db3406 0.391 ns at ss and 0.264 ns at tt
       (runs/signoff-7db3406.rst)
     - open: 0.391 ns at ss on 7db3406, over the plan's 0.37 (earliest
       ``stage_bank[2]`` of lane 0, latest ``u_bank0_hi/read_data[0]`` of
       lane 1), where the clock-tree stage read 0.247 ns on its own routed
       wires; on a83b2b5 the first detailed route's coupling and the
       antenna round's rerouting of 16 tree nets on met1 and met2 made the
       difference (runs/clock-tree-a83b2b5.rst)
   * - CR-5
     - A die goal at the derivation's exact figure fails when a timing fix
       adds a row of cells.
     - minor
     - The goal holds the 45% outline for up to about 993,000 µm² of
       cells, and the floorplan stage sizes the die for the netlist that it
       reads.
     - sign-off goal on ``die_area_um2``: 5,425,435 µm² in the sign-off
       runs of 6fab9f0, eeed202, b2797ca, 30ffc0c, a83b2b5 and 7db3406
     - passed

First full pass
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P-1
     - The outline was sized at 36%, below the specified 45%, on a three-row
       stack that leaves each lane channel about 190 µm at 45%.
     - serious
     - Outline sized at 45% of the free core for the netlist that the
       floorplan stage reads, two macro rows and a central band, row gaps
       sized for the wires that cross them.
     - floorplan stage log, ``flow-check`` (runs/floorplan-rows.rst,
       runs/route-45.rst)
     - passed
   * - P-2
     - The guides stage routed again at lower layer derating than the
       global-route stage, so the detailed router met congestion that the
       global route had not shown: 2% of its final markers lay near an
       overflowing gcell.
     - serious
     - Both stages route at one derating (0.45, 0.35, 0.1, 0.1), at which
       73% of those markers lie near an overflowing gcell. Overflow is
       removed at its cause.
     - ``scripts/route_maps.py`` on one database (runs/floorplan-rows.rst)
     - open
   * - P-3
     - A padding probe on the grant unit used ``set_placement_padding``,
       which the global placer ignores.
     - minor
     - The grant unit's congestion is met by the structure of its decodes
       (CR-3) and by the floorplan. Global padding (``-pad_left``,
       ``-pad_right``) diverged at the band's density (GPL-0305).
     - runs/floorplan-rows.rst, runs/grant-decode.rst
     - open
   * - P-4
     - The antenna round rerouted 1,305 nets and left long detours, slew
       and capacitance misses and 205 antenna nets on long met3 wires at the
       capture flops.
     - serious
     - The capture stages are held within 300 µm of their pins, so their
       port wires stay short. Diodes are placed at the global route.
     - ``flow-check`` capture reach, sign-off antenna check
     - open: on 7db3406 two nets break the rule, the east capture gate's
       ``SCE`` (met3, ratio 3,782 against 2,956) between the scan-enable
       repeater of 7b23a1c and the gate, and ``din0[27]`` of lane 1's
       ``u_bank0_hi`` (runs/signoff-7db3406.rst); on a83b2b5 one net at the
       same ``SCE`` (ratio 7,213 against 5,582), on 30ffc0c none, on b2797ca
       6 at lane 1's SRAM input pins
   * - P-5
     - Detailed routing was stopped at 7 to 10 iterations while the marker
       count still fell.
     - serious
     - Detailed routing starts only from an overflow-free global route at
       the router's capacity, and runs until no marker is left.
     - detailed-route stage log: zero markers at iteration 13 on 6fab9f0
       (runs/route-45.rst)
     - passed
   * - P-6
     - The core tree's insertion delay spread over about 1.07 ns at ss.
     - serious
     - See CR-4.
     - runs/clock-tree.rst, ``make clock-skew`` of eeed202, b2797ca and
       30ffc0c (runs/route-repair.rst), a83b2b5 (runs/signoff-a83b2b5.rst)
       and 7db3406 (runs/signoff-7db3406.rst)
     - open: the spread is 0.391 ns at ss on 7db3406 with the leaves for
       far sinks of 7b23a1c (0.488 ns on a83b2b5), against CR-4's target of
       0.37 ns
   * - P-7
     - Setup was -0.68 ns at the global route after repair and -9.30 ns
       extracted.
     - serious
     - Setup closed with margin before detailed routing, at or above zero
       extracted, in both modes. The ``postroute`` stage repairs setup on
       the extracted detailed route with 250 ps of margin, without clones
       (sizing and pin swaps only from d729988, buffering again from
       3c05ad8, with the changed nets timed on placement estimates), and
       hold with 50 ps.
     - sign-off slack check
     - open: -3.234 ns at ss on eeed202 through a clone; -0.980 ns on
       b2797ca after the antenna rounds; -0.162 ns on 30ffc0c (34
       endpoints) with the second repair pass, through a report-unit flop
       that drives 132 fF itself. The repair timed its changed nets without
       wires; 3c05ad8 times them on placement estimates and buffers in
       setup repair, +0.01 ns by its own timing on b2797ca's routed
       database; routed on a83b2b5, -0.635 ns (15 endpoints) through lane
       1's reciprocal ROM and the word counter that ``rpt_tready`` feeds
       across the band (runs/signoff-a83b2b5.rst); on 7db3406, with the
       word counter fed from a held handshake, -0.287 ns (6 endpoints)
       through lane 1's power accumulator (runs/signoff-7db3406.rst)
   * - P-8
     - Hold -0.03 ns at ff; removal -0.25 ns at ss in ``shift`` from
       ``sample_rst_n``, which was timed while ``core_rst_n`` was held by
       case analysis, with no stated reason.
     - serious
     - The tester holds every reset inactive during shift, as the plan now
       states, and the constraints hold all three by case analysis.
     - sign-off slack check in ``shift``: every ``shift`` item passed on
       eeed202, b2797ca, 30ffc0c, a83b2b5 and 7db3406, hold +0.059 ns at
       ff on 7db3406 (runs/signoff-7db3406.rst)
     - passed
   * - P-9
     - Slew and capacitance misses, and SRAM ``dout1`` pins driving long
       channel wires at ff.
     - serious
     - Read data faces the band, beside the logic that captures it. After
       detailed routing, the ``postroute`` stage puts a ``buf_4`` beside each
       SRAM output whose extracted net carries more than 80% of its 27.56 fF
       limit (40 pins on the routed database of 6fab9f0), and repairs slew
       and capacitance on the extracted wires.
     - sign-off electrical check
     - open: on 7db3406 17 slew misses at ss on lane 1's SRAM address
       pins (worst ``addr1[4]``, 1.645 ns), and no capacitance miss
       (runs/signoff-7db3406.rst); 2 on a83b2b5, 83 on 30ffc0c
   * - P-10
     - Lane 1 kept about 490 registers behind unread outputs, and smaller
       cones sat behind unread bits in most units.
     - serious
     - Unread logic removed, and ``make unread-outputs`` in CI fails on any
       cell that reaches no read output.
     - ``unread-outputs`` (runs/unread-logic.rst), bench, coverage, mutants
     - passed
   * - P-11
     - The recorded layout came from a resumed detailed-route stage.
     - serious
     - Figures that close the design come from one ``make signoff`` from a
       clean checkout.
     - the closing sign-off run
     - open: ``make signoff`` of 7db3406 ran from an empty build folder
       and went on from its stamps after one stop; its sign-off failed and
       its ECO has not run (runs/signoff-7db3406.rst)
   * - P-12
     - Flow stages depended on file dates, so a new checkout over a kept
       build folder redid every stage or reused a stale one.
     - minor
     - Each stage depends on a stamp of its inputs' content.
     - ``stamps-test`` (runs/stamps.rst)
     - passed
   * - P-13
     - The AHB-Lite pins stood on the west edge, against the requirements'
       north edge, and the floorplan check had been changed to accept it.
     - serious
     - The pins are on the north edge over the north row's west end gap,
       which has no rows, and the grant pins over its west write gap. The
       floorplan check wants ``ahb_* top`` again.
     - ``flow-check`` pin sides; the routes of a83b2b5 and 7db3406
       (runs/ahb-north.rst, runs/signoff-a83b2b5.rst,
       runs/signoff-7db3406.rst)
     - passed: every detailed route of a83b2b5 and 7db3406 ended with no
       marker
   * - P-14
     - The constraint check skipped an unconstrained output port, which
       OpenSTA lists by its port name.
     - minor
     - The check counts a listed port as open, fails on a name that it
       cannot read and on any other warning of ``check_setup``.
     - ``flow-constraints``, ``flow-constraints-fails`` (an SDC without the
       output delays of ``gnt_ready``), both in CI
     - passed
