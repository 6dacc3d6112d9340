# HARMONICA-MER

HARMONICA-MER is the modulation-error analyzer of a DOCSIS upstream OFDMA
channel, one flat block (`mer`, top module `mer_top`) in sky130hd at 82 MHz.
It derotates, equalizes and slices two subcarriers a cycle, keeps a one-tap
least-squares state per subcarrier in eight 512x32 SRAMs, and reports MER per
subcarrier and group delay per minislot on an AXI4-Stream port. Two 1024x8
SRAMs hold the profile, an AHB-Lite slave on its own clock gives the host the
registers, and a 128-bit capture bus crosses the outline on a third clock.

![Layout on the 45% two-row floorplan before detailed routing](doc/placed.png)

The picture shows the cells of the guides-stage database of `make signoff`
at commit 6fab9f0 ([runs/route-45.rst](runs/route-45.rst)), coloured by unit
(lane 0 red, lane 1 blue, phase tracker green, report unit orange, grant
unit purple, register slave brown, capture bus cyan), with lane 0's four
state SRAMs in the north row, lane 1's in the south row, the profile SRAMs at
the band's west end and the capture bus's stages and repeater columns in the
corridor along the south edge. It was drawn by `scripts/layout_picture.py`.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration guide for the chip
team is [doc/integration.rst](doc/integration.rst), and the review findings
with the run that covers each are in [doc/design_review.rst](doc/design_review.rst).
Runs that decided something are recorded in [runs/](runs/README.rst).

## Status

The design is not signed off. The figures below come from `make signoff` of
commit eeed202 in a clean clone on 8 threads (10 for the detailed router).
Its build folder kept, by their stamps, synthesis to placement repair from
the run of 6fab9f0 and the clock tree to the detailed route from a `make
flow-droute` of 5c74c5b in that clone, whose inputs to those stages are the
same; it redid the repair after routing and everything after it
([runs/route-repair.rst](runs/route-repair.rst)). Its sign-off gave:

    SIGNOFF FAIL mer-base (not signed off): 17 passed; failed: gatesim, equiv, structure, crossings, power, ir, parasitics, clocks; open: rtl, antenna, slack, electrical

The eight failed checks failed only on pending rows that named the faults
of the run before (6fab9f0), which are gone: the netlist reads, every net
has parasitics, and the clock tree passes. Routing, DRC, LVS, the outline
goal and the drop pass, and hold is met at every corner. Setup at ss and
the slew and capacitance misses come from gate clones and split-load
buffers that the new repair after routing placed far from their nets.

Since that run ([runs/route-repair.rst](runs/route-repair.rst), last two
sections): the repair after routing now sizes and swaps pins only, and in
`make signoff` of a1d5fb2, d4ae4ed and ab763cc it reached the same
nominal slack (+0.035 ns) with 212 upsized cells and no clone, and routed
clean; but its first antenna round's route stalled at 59 to 72 markers
inside both lanes' reciprocal ROMs, whatever was rerouted around them, so
no run reached sign-off. The rtl check's
register matching is mended by `[[retimed]]` entries (1191e97), shown by
the rtl check alone on eeed202's final netlist, not by a whole sign-off.
The ECO's scripts ran end to end on eeed202's routed base
([runs/eco.rst](runs/eco.rst), last section).

RTL freeze is declared at commit 32de729: from there on an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit. Three such changes have landed: the timing change of the lanes,
report unit and derotation CORDIC
([runs/timing-change.rst](runs/timing-change.rst)), the removal of logic
behind unread outputs ([runs/unread-logic.rst](runs/unread-logic.rst)) and
the grant unit's map slices ([runs/grant-decode.rst](runs/grant-decode.rst)).

The floorplan has two macro rows and a central band
([runs/floorplan-rows.rst](runs/floorplan-rows.rst)). Four changes took its
global route from thousands of overflows to none
([runs/route-45.rst](runs/route-45.rst)): the AHB-Lite pins moved to the
west edge beside the register slave, the capture bus got four repeaters a
bit in its own rows, the scan stitching stopped pairing flops that stand far
apart (which had sent the chain back across the corridor for every bus
bit), and the write gaps grew from 50 to 66 µm. With the bus crossing the
corridor once, the corridor went back to 89.76 µm, which brings the die
within the outline goal.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate (`bench_subcarrier_msps`) | at least 96 | 164 | `make function` |
| Bench runs | all pass | 12 of 12, every report word equal to the model's | `make function` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make function` |
| Coverage, lines and branches | 90% | 98.6% and 97.7%, no exclusions | `make function` |
| Unread logic | every cell serves the function | none after the removal (605 cells before) | `make unread-outputs` |
| Cells at synthesis | at most 111,000 (1.5 times the 74,000 of the limits) | 91,135 (planned about 37,000) | `make flow-synth` |
| Starting utilization | 45% | 44.5% | eeed202, `make utilization` |
| Outline | die at most 5,442,000 µm² (goal) | 2,946.30 x 1,841.44 µm, 5,425,435 µm², goal met | eeed202, sign-off |
| Global route overflow at the router's derating | none | 21 after the stage's repair, 0 on the guides stage's route | eeed202 |
| Setup WNS at ss_100C_1v60 | not negative | -3.234 ns extracted in func (180 of 28,884 endpoints), through a gate clone of the repair after routing; +2.344 ns at tt, +2.954 ns at ff, met in shift; +0.04 ns at the global route after repair; +0.035 ns at the nominal extraction after the sizing-only repair of d4ae4ed, not signed off | eeed202, sign-off; d4ae4ed, postroute log |
| Hold, 40 ps uncertainty | not negative | +0.056 ns at ff, +0.140 ns at tt, +0.334 ns at ss, both modes | eeed202, sign-off |
| Clock skew | 0.37 ns on `core_clk`, 0.29 on `sample_clk`, 0.50 on `fabric_clk` (plan) | 0.362, 0.194 and 0.032 ns at ss; 0.210, 0.098 and 0.021 ns at tt; sign-off's port skew and clock-pin slew pass | eeed202, `make clock-skew`, sign-off |
| Transition and capacitance | 1.5 ns and Liberty limits | 78 pins over slew and 7 over capacitance at ss, 12 at tt, 4 at ff, all on the repair's clones and split-load buffers | eeed202, sign-off |
| Power, IR drop | 3% drop | 194.6 mW in the workload, drop 0.469% (8.4 mV) | eeed202, sign-off |
| Routing, DRC, LVS, antennas | clean | routing, DRC and LVS pass; 7 nets over an antenna rule | eeed202, sign-off |
| Netlist against RTL | equal | outputs, clocks, resets and macro inputs proved equal; 481 of 13,138 registers not proved, where synthesis widened, merged and renamed registers (rtl check); with the `[[retimed]]` entries of 1191e97 the rtl check alone passed on the same netlist, 45 of 40,979 points resting on 20,000 random cycles | eeed202, sign-off; `signoff run --only rtl` |
| Scan shift, four-state | pass | both pass on the final netlist | eeed202, `make scan-shift`, `make four-state` |
| Hand-off views of the base | every view checked against its database | 91 of 91 checks pass | eeed202, `make handoff-check-mer` |
| ECO (60 ps hold, 1.0 ns transition) | at most 3% of cells touched, setup not negative at ss, hold met at ss and ff, hold buffers under 8% | not signed off: on eeed202's base its repair touched 0.60%, met hold at 60 ps and left setup TNS -1.95 ns and 352 slew misses by its own timing; its route ended clean in one round, its first antenna round left 7 nets, and its second round's route stalled in lane 1's reciprocal ROM (rerun with the window rip-up of 1fb0ccb: 332 markers after its first window, stopped) | [route-repair](runs/route-repair.rst), [eco](runs/eco.rst) |

Closed: the specification and interface, the reference model, the RTL at
full size with no unread logic, the testbench with its twelve runs, coverage
and mutants, the constraints of both modes, the floorplan at 45% within the
outline goal, its global and detailed route with DRC and LVS clean, the
clock trees against their skew targets, hold at every corner, the drop, the
scan chains, the stamped flow stages, and the clock skew, scan shift,
four-state and utilization scripts, and the base database's hand-off
views, whose 91 checks pass (the abstract's obstructions now cover the
die). Open: every row of [signoff/pending](signoff/pending): setup at ss, slew
and capacitance and seven antenna nets on the base; a whole sign-off with
the `[[retimed]]` entries of 1191e97; a run of the repair stage whose
antenna rounds end clean (the window rip-up of 1fb0ccb gave 68 markers
where rerouting the named nets gave 72, on the run of ab763cc, stopped
after that round); the ECO on a signed-off base. The integration guide's layout
tables come from eeed202's views. Release 1.0 is not cut, since neither
database is signed off.

Known weaknesses: the surviving control mutant (`u_regs.symbols[21]` stuck
at 0) needs 2^21 symbols to show, which no bench run reaches; the grant
unit's reset of `p1_sym_start` is caught only by its unit bench; the global
router does not repeat exactly (130 and 112 gcells listed on two routes of
one database); the layer derating of 0.45, 0.35, 0.1 and 0.1 was calibrated
on the 36% layout only; global placement goes back to a snapshot near its
end, and no routability-driven pass changes a placement at this density
(GPL-0156); the global placer's target density (0.50) lies below the
smallest it can reach (0.55, GPL-0302); setup at the global route has 40 ps
of margin; the repair after routing times a buffered net with its old wire
and a new net with none until the finishing stage extracts them, and it
legalizes new cells up to 2,000 µm away (179.5 µm at most on eeed202, and
599.6 µm in the ECO's repair on that base); the router's stall on kept
wires is met by rerouting every net that a marker names and, since
1fb0ccb, every net within 10 µm of a marker; neither ended the stall in
the reciprocal ROMs that the antenna rounds' reroutes meet; `flow/tcl/routed_repair.tcl` keeps a superseded,
uncalled retry procedure so that the detailed-route stage's inputs stay
the same.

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
routing, repair on the extracted detailed route, fill, extraction, the
hand-off views), writes the supply feed points
of the drop analysis from the final database, runs the whole sign-off
(`signoff run signoff/mer.toml --record`, which writes its figures to
`runs/signoff.csv`) and then the project's own scripts. It takes hours and
runs outside CI. The detailed router stops by itself at zero markers.
`FLOW_ROUTE_ITERATIONS` (40) and `FLOW_ANTENNA_ITERATIONS` (20, its pass
after antenna repair) only end a route that stalls, and
`FLOW_ROUTE_THREADS` (10) pins its thread count. The `postroute` stage
(`make flow-postroute`) extracts the detailed route in a session of its
own, buffers SRAM outputs near their capacitance limit, repairs slew,
capacitance, setup (250 ps of margin) and hold (50 ps) with the clock tree
held, and routes the changed nets in rounds of at most
`FLOW_POSTROUTE_ITERATIONS` (15) iterations; after a round that leaves
markers, the nets that they name are routed again, up to
`FLOW_POSTROUTE_ROUNDS` (5) rounds, and `FLOW_POSTROUTE_ANTENNA_ROUNDS` (2)
antenna rounds follow ([runs/route-repair.rst](runs/route-repair.rst)). The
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
