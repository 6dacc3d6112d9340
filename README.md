# HARMONICA-MER

HARMONICA-MER is the modulation-error analyzer of a DOCSIS upstream OFDMA
channel, one flat block (`mer`, top module `mer_top`) in sky130hd at 82 MHz.
It derotates, equalizes and slices two subcarriers a cycle, keeps a one-tap
least-squares state per subcarrier in eight 512x32 SRAMs, and reports MER per
subcarrier and group delay per minislot on an AXI4-Stream port. Two 1024x8
SRAMs hold the profile, an AHB-Lite slave on its own clock gives the host the
registers, and a 128-bit capture bus crosses the outline on a third clock.

![Routed layout of the changed RTL on the 36% outline](doc/routed.png)

The picture shows met2 to met4 of the changed RTL on the 36% outline after
router iterations 0 to 7 and the antenna round (11,571 router markers
left), drawn by `make routed-picture` from the GDS of run 2 in
[runs/route-changed.rst](runs/route-changed.rst).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with the
run that covers each are in [doc/design_review.rst](doc/design_review.rst).
Runs that decided something are recorded in [runs/](runs/README.rst).

## Status

The design is not signed off. RTL freeze is declared at commit 32de729: from
there on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. One such change has landed since: the
no-wire timing of the flow's netlist (`make top-timing`, -0.727 ns at ss)
gave the reason for the timing change of the lanes' multipliers, the report
unit's group delay products and FIFO count, and the derotation CORDIC, with
every latency kept ([runs/timing-change.rst](runs/timing-change.rst)).

The figures below come from the changed RTL. The layout and sign-off
figures come from `make signoff` in a clean clone of commit 69d2195
(`FLOW_ROUTE_ITERATIONS=7`, `FLOW_ANTENNA_ITERATIONS=2`), whose detailed-route
stage stopped in its antenna round and was resumed from its saved first
pass with the flow of commit b886f96 (run 2 of
[runs/route-changed.rst](runs/route-changed.rst)); the flow of commit ad57ebf
gave run 1 of that record. The commits after b886f96 change documents only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate (`bench_subcarrier_msps`) | at least 96 | 164 | `make function` on the changed RTL |
| Bench runs | all pass | 12 of 12, every report word equal to the model's | `make function` on the changed RTL |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make function` on the changed RTL |
| Coverage, lines and branches | 90% | 98.6% and 97.7%, no exclusions | `make function` on the changed RTL |
| Equivalence, gate-level simulation, crossings | pass | pass | whole sign-off run |
| Cells at synthesis | at most 111,000 (1.5 times the 74,000 of the limits) | 92,624 (planned about 37,000); the size check passes | whole sign-off run |
| Starting utilization | 45% | 35.7% on the changed RTL (die 3,098.56 x 1,936.64 um, sized at 36%, see the specification); 35.6% frozen | floorplan check in CI |
| Lane channel density after placement | under 65% | 55.5% and 54.3% on the changed RTL; 54.3% and 50.8% frozen | `make flow-check` in CI |
| Global route overflow | none | none in the layer totals of the guides stage's route (33 at the global-route stage) | [route changed](runs/route-changed.rst) |
| Setup WNS at ss_100C_1v60 | not negative | -9.30 ns extracted on run 2 (-2.89 ns on run 1, before the antenna round routed 1,305 nets again); -0.68 ns at the global route after repair, -1.36 ns on the guides route | [route changed](runs/route-changed.rst) |
| Hold at ff_n40C_1v95, 40 ps uncertainty | not negative | -0.03 ns on 5 endpoints extracted (met on run 1); removal -0.25 ns at ss in `shift` from `sample_rst_n` | whole sign-off run |
| Core clock port skew | at most 0.5 ns | passes; clock pin slew 229 ps at tt on 2 pins (at most 150) | whole sign-off run |
| Transition and capacitance | 1.5 ns | 7,494 pins over the slew limit at ss, 747 over capacitance (4,995 and 579 on run 1) | whole sign-off run |
| Power, IR drop | 3% drop | pass (217.5 mW, an estimate on the SRAMs' Liberty and 5 mW each) | whole sign-off run |
| Routing, DRC, LVS, antennas | clean | 11,571 router markers, no open net, 15 of 18 DRC items fail, 560 LVS shorts, 205 antenna nets (run 1: 1,342 open nets at unrouted diodes, 784 antenna nets) | whole sign-off run, [route changed](runs/route-changed.rst) |
| Own scripts: scan shift, four-state, utilization | pass | pass on the final database of both runs | `make scan-shift four-state utilization` |

Closed: the specification and interface, the reference model, the RTL at
full size, the testbench with its twelve runs, coverage (in CI) and mutants,
the constraints of both modes, and the flow from synthesis to GDS, which now
ends with every net connected. Open: the misses in
[signoff/pending](signoff/pending). The router leaves markers that crowd in
the grant unit, where the placer uses 90% of the free area at its target
density; heavier layer adjustments and a placement screen over the unit
made it worse ([runs/route-probes.rst](runs/route-probes.rst)). The antenna
round's new route of 1,305 nets, bounded at two iterations, gave some of
them long detours, which set run 2's slew, capacitance and setup misses.
The ECO is not started.

Known weaknesses: the surviving control mutant (`u_regs.symbols[21]` stuck
at 0) needs 2^21 symbols to show, which no bench run reaches; the grant
unit's reset of `p1_sym_start` is caught only by its unit bench, not by the
top bench; a probe of a netlist found that lane 1 keeps the record pipeline
behind its `z_info` and `out_info` outputs (about 480 flops), which `mer_top`
does not read (not yet confirmed on the frozen netlist); global placement
of the frozen netlist goes back to a snapshot near its end, and no
routability-driven pass changes a placement at this density (GPL-0156); the
global router does not repeat exactly (130 and 112 gcells listed on two
routes of one database); the guides stage's new route costs setup that the
global-route stage's route did not (-1.36 against -0.68 ns), and repairing
on a route with the guides stage's settings did not recover it; the core
clock tree's arrivals spread by about 1.1 ns at ss, east against west; the
recorded layout was made with a resumed detailed-route stage, not in one
pass from the clean checkout.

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
runs outside CI. `FLOW_ROUTE_ITERATIONS` bounds the detailed router
(iterations 0 to 10 by default), so that a congested layout still ends with
its markers, `FLOW_ANTENNA_ITERATIONS` (3) bounds its pass after antenna
repair, and `FLOW_ROUTE_THREADS` (10) pins its thread count. The
guides stage (`make flow-guides`) routes the repaired global route again and
stops on any overflow in the router's layer totals (GRT-0116) and on any
congested route guide, which the detailed router refuses. A probe with
heavier layer adjustments (50,823 overflows) stops there with GRT-0116
([runs/route-probes.rst](runs/route-probes.rst)). `FLOW_ROUTE_RESUME=1`
restarts the detailed-route stage from the first pass that a stopped run of
it saved, for a run whose antenna round stopped.

The project's own scripts cover what the sign-off command does not check:

| Target | What it checks | Fails on |
|---|---|---|
| `make scan-shift` | traces the ten scan chains in the database, then shifts a walking one and random bits through each in Verilator (`test_mode` and `scan_en` at 1) and checks every `scan_out` exactly one chain length later | `make scan-shift-fails`: a flop with its scan enable cut |
| `make four-state` | simulates the netlist in Icarus with the PDK's cell and SRAM models, idle inputs and all three resets, and checks that no control output is unknown in the 1,000 core cycles after reset (`rpt_tlast` only while `rpt_tvalid` is 1, as the interface defines it) | `make four-state-fails`: `ahb_hresp` from a flop without reset |
| `make utilization` | prints the starting utilization that the floorplan check computes on the floorplan database and fails it above 45% | `make utilization-fails`: a placed database, which has no starting figure |
| `make grant-synth` | the grant unit's register paths stay under 6.0 ns at ss with no wires | the old RTL (7.42 ns) |
| `make top-timing` | the flow's netlist of `mer_top` keeps 0.3 ns of slack at ss with no wires and fanout buffered to 16, with the flow's constraints | the frozen RTL (-0.727 ns) |

Weaknesses of these scripts: the scan shift simulation is two-state and does
not exercise capture or the scan enable's timing; the four-state run has idle
inputs only and releases all resets together; the utilization target's bad
input shows a missing figure, not one above the limit.
