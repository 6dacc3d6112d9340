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
The routed layout of b2797ca (met2 to met4) is in
[runs/route-repair-b2797ca.png](runs/route-repair-b2797ca.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration guide for the chip
team is [doc/integration.rst](doc/integration.rst), and the review findings
with the run that covers each are in [doc/design_review.rst](doc/design_review.rst).
Runs that decided something are recorded in [runs/](runs/README.rst).

## Status

The design is not signed off. The figures below come from `make signoff` of
commit b2797ca in a clone on 8 threads (10 for the detailed router). Its
build folder kept, by their stamps, synthesis to the detailed route from
earlier runs in that clone, whose inputs to those stages are the same
([runs/stamps.rst](runs/stamps.rst)); it redid the repair after routing and
everything after it ([runs/route-repair.rst](runs/route-repair.rst), section
"Route rounds of 40 iterations"). Its sign-off gave:

    SIGNOFF OPEN mer-base (not signed off): 26 passed; open: antenna, slack, electrical

Routing, DRC, LVS, the rtl check, gate simulation, the drop, the clock
checks and the outline goal pass, and hold is met at every corner. The
repair after routing (sizing and pin swaps only) reached +0.035 ns at the
nominal extraction, and every route ended with no marker, the first antenna
round's in its 27th iteration. The three antenna rounds after the repair
left what is open: 6 antenna nets, all at input pins of lane 1's SRAMs,
where 112 diodes a round found no room; setup -0.980 ns at ss through lane
1's reciprocal ROM, whose nets got diodes and new routes; 60 slew misses at
ss on lane 1's SRAM read addresses and the repeaters before them; and the
core clock's skew, 0.380 ns at ss against the plan's 0.37 (`make
clock-skew`, the only project script that failed).

The ECO steps of that `make signoff` ran after the base's sign-off on its
final database ([runs/eco.rst](runs/eco.rst), last section). Its sign-off
gave:

    SIGNOFF FAIL mer-eco (not signed off): 22 passed; failed: routing, drc, lvs, clocks, goals; open: antenna, slack, electrical

The five failed checks failed only on pending rows that named the missing
routed ECO database, which are removed: the ECO database routes clean, DRC
and LVS pass, its tree is as frozen, and 0.52% of its cells are touched.
Hold at 60 ps is met at every corner, and the ECO's own checks (hold-buffer
share, frozen macros, its SDC) pass. Setup at ss (-2.955 ns, through a cell
of the report unit's FIFO that the ECO upsized and whose rerouted output net
carries 279 fF), 906 pins over the 1.0 ns transition limit at ss, and four
antenna nets at lane 1's SRAM pins are open.

Since that run, commit 48a080e moves a diode that finds no room onto the
nearest standard cell of its net (on b2797ca's postroute database two
rounds so left 2 antenna nets of 6, in a probe) and runs the postroute
stage a second time (`postroute2`) on the extracted wires of the first, so
that the antenna rounds' damage is repaired. Its `make signoff` stopped in
the first pass's first antenna round, on moving a diode that the repair had
left FIRM (ODB-0359); the commit after it mends that, shown by a probe
only. No run of the second pass has been made.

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
| Starting utilization | 45% | 44.5% | b2797ca, `make utilization` |
| Outline | die at most 5,442,000 µm² (goal) | 2,946.30 x 1,841.44 µm, 5,425,435 µm², goal met | b2797ca, sign-off |
| Global route overflow at the router's derating | none | 21 after the stage's repair, 0 on the guides stage's route | b2797ca (stamped stages), `build/flow/groute.log`, `guides.log` |
| Setup WNS at ss_100C_1v60 | not negative | -0.980 ns extracted in func (86 of 28,884 endpoints, 16 ns in all), through lane 1's reciprocal ROM after the antenna rounds; +2.344 ns at tt, +2.950 ns at ff, met in shift; +0.04 ns at the global route after repair, +0.035 ns at the nominal extraction after the repair on routed wires, -0.74 ns at the finishing stage's extraction | b2797ca, sign-off and flow logs |
| Hold, 40 ps uncertainty | not negative | +0.049 ns at ff, +0.130 ns at tt, +0.319 ns at ss, both modes | b2797ca, sign-off |
| Clock skew | 0.37 ns on `core_clk`, 0.29 on `sample_clk`, 0.50 on `fabric_clk` (plan) | 0.380 (over), 0.195 and 0.032 ns at ss; 0.209, 0.098 and 0.021 ns at tt; sign-off's port skew and clock-pin slew pass | b2797ca, `make clock-skew`, sign-off |
| Transition and capacitance | 1.5 ns and Liberty limits | 60 pins over slew and 3 over capacitance at ss in each mode, on lane 1's SRAM read addresses, the repeaters before them and lane 1's reciprocal ROM; none at tt or ff | b2797ca, sign-off |
| Power, IR drop | 3% drop | 194.6 mW in the workload, drop 0.469% (8.4 mV) | b2797ca, sign-off |
| Routing, DRC, LVS, antennas | clean | routing, DRC and LVS pass; 6 nets over an antenna rule, all at input pins of lane 1's SRAMs | b2797ca, sign-off |
| Netlist against RTL | equal | the rtl check passes with the `[[retimed]]` entries of 1191e97 (481 registers unmatched without them on eeed202); equivalence and gate simulation pass | b2797ca, sign-off |
| Scan shift, four-state | pass | both pass on the final netlist | b2797ca, `make scan-shift`, `make four-state` |
| Hand-off views of the base | every view checked against its database | 91 of 91 checks pass | b2797ca, `make handoff-check-mer` |
| ECO (60 ps hold, 1.0 ns transition) | at most 3% of cells touched, setup not negative at ss, hold met at ss and ff, hold buffers under 8% | `SIGNOFF FAIL mer-eco`: 0.52% of the cells touched (161 added, 245 resized, 149 moved); hold met at 60 ps (+0.033 ns at ff, +0.310 ns at ss); hold buffers 0.124% of the cell area, none added; hand-off views 91 of 91 checks and the frozen pin checks pass; routing, DRC, LVS, clocks and goals pass (failed only on stale pending rows); setup -2.955 ns at ss (191 endpoints), 906 pins over 1.0 ns at ss, 4 antenna nets | b2797ca, `make eco-signoff`, `make hold-share`; [eco](runs/eco.rst) |

Closed: the specification and interface, the reference model, the RTL at
full size with no unread logic, the testbench with its twelve runs, coverage
and mutants, the constraints of both modes, the floorplan at 45% within the
outline goal, its global and detailed route with DRC and LVS clean and
every route round ending with no marker, the rtl check, hold at every
corner, the drop, the scan chains, the stamped flow stages, the scan shift,
four-state and utilization scripts, and the base database's hand-off
views, whose 91 checks pass. Open: every row of
[signoff/pending](signoff/pending): on the base, setup at ss, slew and
capacitance at ss and six antenna nets, all from the antenna rounds after
the repair on routed wires, and the core clock's skew (0.380 ns against
0.37); the ECO, whose figures are in its rows. The fix at the cause of the
antenna nets, diodes or buffers beside the SRAMs' input pins placed before
routing with room kept for them, was not run. The integration guide's
figures come from b2797ca. Release 1.0 is not cut, since neither database
is signed off.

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
599.6 µm in the ECO's repair on that base); after a route round that ends
with markers, the nets that they name lose their wires and are routed
again, which did not end a stall when it was tried (runs/route-repair.rst);
the antenna rounds put diodes on clock-tree nets, and the diodes are not
kept off the nets of the reciprocal ROMs; `flow/tcl/routed_repair.tcl`
keeps a superseded, uncalled retry procedure so that the detailed-route
stage's inputs stay the same.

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
routing, two passes of repair on the extracted detailed route, fill, extraction, the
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
`FLOW_POSTROUTE_ITERATIONS` (40) iterations; after a round that leaves
markers, the nets that they name are routed again, up to
`FLOW_POSTROUTE_ROUNDS` (2) rounds, and `FLOW_POSTROUTE_ANTENNA_ROUNDS` (3)
antenna rounds follow, in which a diode that finds no room moves beside a
cell of its net. The `postroute2` stage (`make flow-postroute2`) runs the
same steps again on the extracted wires of the first pass
([runs/route-repair.rst](runs/route-repair.rst)). The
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
