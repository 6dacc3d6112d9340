# HARMONICA-MER

HARMONICA-MER is the modulation-error analyzer of a DOCSIS upstream OFDMA
channel, one flat block (`mer`, top module `mer_top`) in sky130hd at 82 MHz.
It derotates, equalizes and slices two subcarriers a cycle, keeps a one-tap
least-squares state per subcarrier in eight 512x32 SRAMs, and reports MER per
subcarrier and group delay per minislot on an AXI4-Stream port. Two 1024x8
SRAMs hold the profile, an AHB-Lite slave on its own clock gives the host the
registers, and a 128-bit capture bus crosses the outline on a third clock.

![Routed layout of the frozen RTL on the 36% outline](doc/routed.png)

The picture shows met2 to met4 of the frozen RTL on the 36% outline after
one detailed routing iteration and the antenna round (269,528 router markers
left), drawn by `make routed-picture` from the GDS of
[runs/route-outline.rst](runs/route-outline.rst).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with the
run that covers each are in [doc/design_review.rst](doc/design_review.rst).
Runs that decided something are recorded in [runs/](runs/README.rst).

## Status

The design is not signed off. RTL freeze is declared at commit 32de729: from
there on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. One such change has landed since. The
no-wire timing of the flow's netlist (`make top-timing`, -0.727 ns at ss)
gave the reason for the timing change of the lanes' multipliers, the report
unit's group delay products and FIFO count, and the derotation CORDIC, with
every latency kept ([runs/timing-change.rst](runs/timing-change.rst)). The
RTL figures below (bench, coverage, mutants, cells) come from that changed
RTL, as CI runs it. The changed RTL has been built through the guides stage
but not routed in detail, so every layout and sign-off figure below still
comes from the flow of commit 5531f40 on the frozen RTL, run with
`FLOW_ROUTE_ITERATIONS=0`, and from the whole sign-off run on its final
database ([runs/route-outline.rst](runs/route-outline.rst)). A later route
of the frozen RTL through iteration 10, on the flow of commit 00058ad, left
5,395 router markers, most of them in one crowded tile of the grant unit,
and its database was lost before the GDS, so no sign-off figure comes from
it ([runs/route-iterations.rst](runs/route-iterations.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate (`bench_subcarrier_msps`) | at least 96 | 164 | `make function` on the changed RTL |
| Bench runs | all pass | 12 of 12, every report word equal to the model's | `make function` on the changed RTL |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make function` on the changed RTL |
| Coverage, lines and branches | 90% | 98.6% and 97.7%, no exclusions | `make function` on the changed RTL |
| Equivalence, gate-level simulation, crossings | pass | pass on the frozen RTL; not run on the changed RTL, which has no final database | whole sign-off run |
| Cells at synthesis | at most 111,000 (1.5 times the 74,000 of the limits) | 92,634 on the changed RTL (87,863 frozen, planned about 37,000) | ORFS synthesis |
| Starting utilization | 45% | 35.7% on the changed RTL (die 3,098.56 x 1,936.64 um, sized at 36%, see the specification); 35.6% frozen | floorplan check in CI |
| Lane channel density after placement | under 65% | 55.5% and 54.3% on the changed RTL; 54.3% and 50.8% frozen | `make flow-check` in CI |
| Global route overflow | none | none after the guides stage on both RTLs (before it 33 on the changed RTL, 182 on the frozen) | [timing change](runs/timing-change.rst) |
| Setup WNS at ss_100C_1v60 | not negative | changed RTL: -0.68 ns at the global route after repair ([timing change](runs/timing-change.rst)); frozen RTL: -1.81 ns there and -8.90 ns extracted on the iteration-0 route | [route outline](runs/route-outline.rst) |
| Hold at ff_n40C_1v95, 40 ps uncertainty | not negative | met with 60 ps margin at the global route on both RTLs; -1.54 ns at ss extracted on the frozen RTL's iteration-0 route | [route outline](runs/route-outline.rst) |
| Core clock port skew | at most 0.5 ns | 1.30 ns at ss | whole sign-off run |
| Transition and capacitance | 1.5 ns | 13,035 pins over the slew limit at ss, 519 over capacitance | whole sign-off run |
| Power, IR drop | 3% drop | pass (214.5 mW, an estimate on the SRAMs' Liberty and 5 mW each) | whole sign-off run |
| Routing, DRC, LVS, antennas | clean | 269,528 router markers, 21 DRC rules, 1,550 opens and 2,694 shorts, 859 antenna nets; 5,395 router markers and 753 antenna nets on the route through iteration 10 | whole sign-off run, [route iterations](runs/route-iterations.rst) |
| Own scripts: scan shift, four-state, utilization | pass | pass on the routed final database | `make scan-shift four-state utilization` |

Closed: the specification and interface, the reference model, the RTL at
full size, the testbench with its twelve runs, coverage (in CI) and mutants,
the constraints of both modes, and the flow from synthesis to GDS. The
changed RTL reaches the guides stage with no congested guide and -1.36 ns on
that stage's route. Open: the sign-off misses in
[signoff/pending](signoff/pending) come from the frozen RTL's route of one
iteration, whose shorts, opens and detours set the DRC, LVS, antenna,
parasitics, timing and electrical misses. The route through iteration 10
shows what a full route leaves: markers that crowd in the grant unit, where
the placer uses 90% of the free area at its target density. The changed RTL
has not been routed in detail, and its equivalence, gate-level and size
checks wait for that route. The ECO is not started.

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
global-route stage's route did not (-1.36 against -0.68 ns on the changed
RTL).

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
stops if any route guide is congested, because the detailed router refuses
such guides.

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
