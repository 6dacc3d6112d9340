# HARMONICA-MER

HARMONICA-MER is the modulation-error analyzer of a DOCSIS upstream OFDMA
channel, one flat block (`mer`, top module `mer_top`) in sky130hd at 82 MHz.
It derotates, equalizes and slices two subcarriers a cycle, keeps a one-tap
least-squares state per subcarrier in eight 512x32 SRAMs, and reports MER per
subcarrier and group delay per minislot on an AXI4-Stream port. Two 1024x8
SRAMs hold the profile, an AHB-Lite slave on its own clock gives the host the
registers, and a 128-bit capture bus crosses the outline on a third clock.

![Placed layout on the 45% two-row floorplan](doc/placed.png)

The picture shows the placed cells of build fp6 in
[runs/floorplan-rows.rst](runs/floorplan-rows.rst), coloured by unit (lane 0
red, lane 1 blue, phase tracker green, report unit orange, grant unit
purple, register slave brown, capture bus cyan), with lane 0's four state
SRAMs in the north row, lane 1's in the south row and the profile SRAMs at
the band's west end. It was drawn by `make flow-picture`.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration guide for the chip
team is [doc/integration.rst](doc/integration.rst), and the review findings
with the run that covers each are in [doc/design_review.rst](doc/design_review.rst).
Runs that decided something are recorded in [runs/](runs/README.rst).

## Status

The design is not signed off, and no layout of the current RTL and
floorplan has been routed. RTL freeze is declared at commit 32de729: from
there on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. Three such changes have landed: the
timing change of the lanes, report unit and derotation CORDIC
([runs/timing-change.rst](runs/timing-change.rst)), the removal of logic
behind unread outputs ([runs/unread-logic.rst](runs/unread-logic.rst)) and
the grant unit's map slices, which give each group of map flops its own
decode registers ([runs/grant-decode.rst](runs/grant-decode.rst)).

The floorplan now follows the specification's 45% starting utilization, on
two macro rows and a central band. Its builds reached the global route
([runs/floorplan-rows.rst](runs/floorplan-rows.rst)), and the global route
now runs at the layer derating at which its overflow lies where the detailed
router leaves its markers. At that derating the last build still overflows
7,698 times after the clock tree and repair, most of it at the grant unit's
corner, so the guides stage stops and the layout is not routed in detail.
That build ran before the grant unit's map slices landed. With the slices
the placed database overflows 699 times at that derating against 3,236
without them; the route after the clock tree has not been run on it.

Figures below name their run and come from commits up to the one that
landed with this README. "CI rehearsal of 19ba37d" is `make ci` in a clean
clone of that commit, whose placement was then routed globally. "Build fp6" is the last build of
[runs/floorplan-rows.rst](runs/floorplan-rows.rst) (flow of commit edf31df,
netlist without unread logic, before the map slices). "Run 2" is the
whole sign-off run of the 36% three-row layout of the changed RTL in
[runs/route-changed.rst](runs/route-changed.rst), which is no longer the
design's floorplan. Function figures come from `make function` on the RTL
of the map slices.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate (`bench_subcarrier_msps`) | at least 96 | 164 | `make function` |
| Bench runs | all pass | 12 of 12, every report word equal to the model's | `make function` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make function` |
| Coverage, lines and branches | 90% | 98.6% and 97.7%, no exclusions | `make function` |
| Unread logic | every cell serves the function | none after the removal (605 cells before) | `make unread-outputs` |
| Cells at synthesis | at most 111,000 (1.5 times the 74,000 of the limits) | 91,135 (planned about 37,000) | `make flow-synth`, map slices |
| Starting utilization | 45% | 44.9% | CI rehearsal of 19ba37d, floorplan check |
| Outline | die at most 5,442,000 µm² (goal) | 5,489,869 µm², 0.9% over, from the taller capture corridor and the map slices | CI rehearsal of 19ba37d |
| Lane density after placement | under 65% | 59.4% and 61.4% | CI rehearsal of 19ba37d, `flow-check` |
| Global route overflow at the router's derating | none | 699 placed with the map slices (3,236 without); 7,698 after the clock tree and repair without them | CI rehearsal of 19ba37d, build fp6 |
| Setup WNS at ss_100C_1v60 | not negative | -0.14 ns after the clock tree, -0.63 ns at the global route after repair; -9.30 ns extracted on run 2 | build fp6, run 2 |
| Hold at ff_n40C_1v95, 40 ps uncertainty | not negative | +0.06 ns at the global route after repair; -0.03 ns extracted on run 2 | build fp6, run 2 |
| Clock skew | 0.37 ns on `core_clk`, 0.29 on `sample_clk`, 0.50 on `fabric_clk` (plan) | not measured on the 45% floorplan. The tree built by load gave 0.637 ns at ss and 0.212 ns at tt on routed wires of the 36% layout (the old tree 0.676 and 0.340); `make clock-skew` runs in `make signoff` | [clock-tree](runs/clock-tree.rst) |
| Transition and capacitance | 1.5 ns | not run on the 45% floorplan; 7,494 and 747 pins over on run 2 | run 2 |
| Power, IR drop | 3% drop | not run on the 45% floorplan; 217.5 mW and a pass on run 2, an estimate on the SRAMs' typical Liberty | run 2 |
| Routing, DRC, LVS, antennas | clean | not routed on the 45% floorplan; 11,571 router markers, 15 of 18 DRC items, 560 LVS shorts and 205 antenna nets on run 2 | run 2 |
| ECO (60 ps hold, 1.0 ns transition) | at most 3% of cells touched, setup not negative at ss, hold met at ss and ff, hold buffers under 8% | not run on the current design; on run 2's database: 5.78% touched (1,207 added, 3,403 resized, 2,030 moved; 2,666 diodes besides), setup -24.13 ns at ss, hold -0.009 ns at ff, shift removal -0.375 ns, hold buffers 0.081%, `SIGNOFF FAIL mer-eco` | [eco](runs/eco.rst) |

Closed: the specification and interface, the reference model, the RTL at
full size with no unread logic, the testbench with its twelve runs, coverage
and mutants, the constraints of both modes (every reset held inactive in
shift, as the tester does), the floorplan at 45%, the stamped flow stages,
the hand-off views and their checks (built on run 2's database), the ECO's
scripts and sign-off variant, which run end to end on run 2's database but
fail there (its route left 24,069 markers and detours that took setup at ss
to -24.13 ns, and transition repair alone needs more than the 3% cell budget,
[runs/eco.rst](runs/eco.rst)),
the clock skew script and its targets, and the integration guide, whose
layout tables still come from run 2's database. The core clock tree is now
built by load ([runs/clock-tree.rst](runs/clock-tree.rst)), but it was
developed on the 36% layout and has not run on the 45% floorplan. There it
reached a core clock skew of 0.637 ns at ss on routed wires, against the
plan's 0.37 ns, and made 13 register clock pins slower than 150 ps at tt. Open: every
row of [signoff/pending](signoff/pending), first the global route's
overflow at the grant unit's corner, then detailed routing, sign-off of the
routed base and the ECO on it.

Known weaknesses: the surviving control mutant (`u_regs.symbols[21]` stuck
at 0) needs 2^21 symbols to show, which no bench run reaches; the grant
unit's reset of `p1_sym_start` is caught only by its unit bench; the global
router does not repeat exactly (130 and 112 gcells listed on two routes of
one database); the layer derating of 0.45, 0.35, 0.1 and 0.1 was calibrated
on the 36% layout only and overflowed in the lane gaps where the router left
few markers, so it is somewhat pessimistic there; global placement goes back
to a snapshot near its end, and no routability-driven pass changes a
placement at this density (GPL-0156).

This block is flat, so flat timing across a hierarchy does not apply to it:
there is no partition whose timing views a level above would have to match.

## Using the repository

The tools are the ones installed on the build machine: Yosys with its slang
front end, Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Python 3 with NumPy, and the sky130A PDK in `$PDK_ROOT` with
its sky130_fd_sc_hd cells and sky130_sram_macros. Sign-off is the installed
`signoff` command (version 1.6d), configured in `signoff/mer.toml` with the
locked limits of the specification in `signoff/mer.limits.toml`. Only a
`SIGNOFF PASS` of that command counts as signed off.

The test command, which CI runs on every landing, is:

    make ci

It runs, in this order:

| Target | What it runs |
|---|---|
| `make unit` | the model's self-tests and the unit benches of the lane, phase tracker, report, grant and register units |
| `make function` | `signoff run signoff/mer.toml --only lock,design,bench,coverage,mutants` |
| `make flow-ci` | ORFS synthesis, the own stages through placement, the constraint check (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies), `signoff run --early` on the placed database, and the floorplan and scan check |

Other targets: `make cases` regenerates the bench vectors and the table ROMs
from the model, `make flow-place` builds the placed database, `make
flow-picture` draws the placed picture and `make routed-picture` the routed
one from the final GDS. Results go to `build/`, which you can make a link to
a cache folder. `LANE_THREADS` (4), `GRANT_THREADS` (3) and `PHASE_THREADS`
(4) set the threads with which Verilator builds the unit benches, so that
`make unit` can share a machine with a layout run.

`make signoff` rebuilds everything from a clean checkout to GDS (synthesis,
scan, floorplan, power grid, placement, clock tree, global and detailed
routing, fill, extraction, the hand-off views), writes the supply feed points
of the drop analysis from the final database, runs the whole sign-off
(`signoff run signoff/mer.toml --record`, which writes its figures to
`runs/signoff.csv`) and then the project's own scripts. It takes hours and
runs outside CI. The detailed router stops by itself at zero markers.
`FLOW_ROUTE_ITERATIONS` (40) and `FLOW_ANTENNA_ITERATIONS` (20, its pass
after antenna repair) only end a route that stalls, and
`FLOW_ROUTE_THREADS` (10) pins its thread count. The
guides stage (`make flow-guides`) routes the repaired global route again and
stops on any overflow in the router's layer totals (GRT-0116) and on any
congested route guide, which the detailed router refuses. A probe with
heavier layer adjustments (50,823 overflows) stops there with GRT-0116
([runs/route-probes.rst](runs/route-probes.rst)). `FLOW_ROUTE_RESUME=1`
restarts the detailed-route stage from the first pass that a stopped run of
it saved, for a run whose antenna round stopped. Each stage depends on a
stamp in `build/flow/stamps` that lists the digest of every file it reads,
the settings that change its result and the tool's version, so a new
checkout over a kept build folder reruns only the stages whose inputs
changed ([runs/stamps.rst](runs/stamps.rst)). `make handoff` writes the
hand-off views of the base and the ECO database (GDS, LEF, Liberty at ss,
tt and ff, netlists, SPEF per corner, SDC per mode, pin order), and `make
eco` builds the ECO database from the routed base.

The project's own scripts cover what the sign-off command does not check:

| Target | What it checks | Fails on |
|---|---|---|
| `make scan-shift` | traces the ten scan chains in the database, then shifts a walking one and random bits through each in Verilator (`test_mode` and `scan_en` at 1) and checks every `scan_out` exactly one chain length later | `make scan-shift-fails`: a flop with its scan enable cut |
| `make four-state` | simulates the netlist in Icarus with the PDK's cell and SRAM models, idle inputs and all three resets, and checks that no control output is unknown in the 1,000 core cycles after reset (`rpt_tlast` only while `rpt_tvalid` is 1, as the interface defines it) | `make four-state-fails`: `ahb_hresp` from a flop without reset |
| `make utilization` | prints the starting utilization that the floorplan check computes on the floorplan database and fails it above 45% | `make utilization-fails`: a placed database, which has no starting figure |
| `make grant-synth` | the grant unit's register paths stay under 6.0 ns at ss with no wires | the old RTL (7.42 ns) |
| `make unread-outputs` (in CI) | no cell of the flow's netlist drives only outputs that nothing reads | a netlist with one unread register output added |
| `make clock-skew` | skew of each clock at ss and tt against the plan's targets, with the sign-off SPEF where there is one | `make clock-skew-fails`: a flop clocked four delay cells late |
| `make hold-share` | hold buffering under 8% of the ECO database's cell area, the ECO's own share and the total | a database with hold buffers above 8% (eco/eco.mk) |
| `make handoff-check-mer` | every hand-off view against its database | `make handoff-check-fails`: ten planted faults |
| `make stamps-test` (in CI) | a flow stage reruns exactly when the content of its inputs changes | `make stamps-test-fails`: three broken stamp rules |
| `make top-timing` | the flow's netlist of `mer_top` keeps 0.3 ns of slack at ss with no wires and fanout buffered to 16, with the flow's constraints | the frozen RTL (-0.727 ns) |

Weaknesses of these scripts: the scan shift simulation is two-state and does
not exercise capture or the scan enable's timing; the four-state run has idle
inputs only and releases all resets together; the utilization target's bad
input shows a missing figure, not one above the limit.
