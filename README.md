# HARMONICA-MER

HARMONICA-MER is the modulation-error analyzer of a DOCSIS upstream OFDMA
channel, one flat block (`mer`, top module `mer_top`) in sky130hd at 82 MHz.
It derotates, equalizes and slices two subcarriers a cycle, keeps a one-tap
least-squares state per subcarrier in eight 512x32 SRAMs, and reports MER per
subcarrier and group delay per minislot on an AXI4-Stream port. Two 1024x8
SRAMs hold the profile, an AHB-Lite slave on its own clock gives the host the
registers, and a 128-bit capture bus crosses the outline on a third clock.

![Routed layout of the trial placement](doc/routed.png)

The picture shows met2 to met4 of the trial placement after three detailed
routing iterations (about 101,000 markers left), drawn by `make
routed-picture` from its GDS.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with the
run that covers each are in [doc/design_review.rst](doc/design_review.rst).
Runs that decided something are recorded in [runs/](runs/README.rst).

## Status

The design is not signed off. RTL freeze is declared at commit 32de729: from
there on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. The RTL figures below come from that
commit; the layout figures come from the runs named in the table. The
frozen RTL's latest layout figures come from the flow of commit b2b395e
([runs/route-frozen.rst](runs/route-frozen.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate (`bench_subcarrier_msps`) | at least 96 | 164 | `signoff --only design,bench`, workload run |
| Bench runs | all pass | 12 of 12, every report word equal to the model's | `signoff --only design,bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `signoff --only mutants` |
| Coverage, lines and branches | 90% | 98.5% and 97.8%, no exclusions | `signoff --only coverage` |
| Cells at synthesis | at most 111,000 (1.5 times the 74,000 of the limits) | 87,863 (planned about 37,000) | [freeze placement](runs/freeze-placement.rst) |
| Starting utilization | 45% | 42.6% (die 2,967.92 x 1,855.04 um, derived in the specification) | [freeze placement](runs/freeze-placement.rst) |
| Lane channel density after placement | under 65% | 60.9% and 55.7% | [freeze placement](runs/freeze-placement.rst) |
| Setup WNS at ss_100C_1v60 | not negative | -1.47 ns after placement repair (ideal clocks), -1.37 ns after the clock tree, -2.20 ns at the global route after repair; not yet on extracted parasitics | [route frozen](runs/route-frozen.rst) |
| Hold at ff_n40C_1v95, 40 ps uncertainty | not negative | met with the 50 ps margin after the clock tree and at the global route; not yet on extracted parasitics | [route frozen](runs/route-frozen.rst) |
| Global route overflow | none | 1,746 after repair (9,106 before the north channel was kept free) | [route frozen](runs/route-frozen.rst) |
| Detailed route markers | none | frozen RTL not detail-routed: the router refuses congested guides (DRT-0352); trial placement 101,085 after three iterations (setup -7.10 ns with OpenRCX parasitics) | [route frozen](runs/route-frozen.rst), [trial route](runs/trial-route.rst) |
| Transition, IR drop, DRC, LVS | 1.5 ns, 3%, clean | DRC clean on the frozen RTL's GDS without signal wiring; LVS shows only its opens; IR drop not measured (no extraction); the routed trial has 18,606 pins over the slew limit at ss | [first sign-off](runs/first-signoff.rst) |
| Own scripts: scan shift, four-state, utilization | pass | pass on the trial's stitched and repaired databases; not yet on a routed one | `make scan-shift four-state utilization` |

Closed: the specification and interface, the reference model, the RTL at
full size, the testbench with its twelve runs, coverage (now in CI) and
mutants, the constraints of both modes, and the flow's stages from synthesis
to GDS with the floorplan, power grid, scan, clock tree, routing and
finishing scripts. A whole sign-off run has been made on the frozen RTL's
layout after the clock tree: function and logic pass except `rtl`, and
placement, macros, grid and DRC pass. `rtl` has since passed alone
(`--only rtl`, 7 of 7 items) with the two `[[retimed]]` entries for
registers that synthesis recodes. Open: a routed database of the frozen RTL.
Keeping logic out of the north channel cut the global route's overflow from
9,106 to 1,746, but the rest, around the lanes' multiplier trees, still stops
the detailed router, which refuses congested guides. Timing at the global
route misses by 2.20 ns, the core clock tree has 1.18 ns of latency spread
at ss (the SRAMs now hang on its leaves), and the extraction, timing,
electrical, power, drop, DRC and LVS figures of a routed layout do not exist
yet. Every open item stands in
[signoff/pending](signoff/pending) with its figure. The ECO is not started.

Known weaknesses: the surviving control mutant (`u_regs.symbols[21]` stuck
at 0) needs 2^21 symbols to show, which no bench run reaches; the grant
unit's reset of `p1_sym_start` is caught only by its unit bench, not by the
top bench; a probe of a netlist found that lane 1 keeps the record pipeline
behind its `z_info` and `out_info` outputs (about 480 flops), which `mer_top`
does not read (not yet confirmed on the frozen netlist); the clock tree puts
every sink on `clkbuf_16`, and some of its level-7 buffers drive 19 to 23
leaves where most drive 2 to 8.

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
a cache folder.

`make signoff` rebuilds everything from a clean checkout to GDS (synthesis,
scan, floorplan, power grid, placement, clock tree, global and detailed
routing, fill, extraction, the hand-off views), writes the supply feed points
of the drop analysis from the final database, runs the whole sign-off
(`signoff run signoff/mer.toml`) and then the project's own scripts. It
takes hours and runs outside CI. `FLOW_ROUTE_ITERATIONS` bounds the detailed
router (iterations 0 to 7 by default), so that a congested layout still ends
with its markers, and `FLOW_ROUTE_THREADS` (14) pins its thread count. On the
frozen RTL it does not yet reach the GDS: the detailed router stops on the
global route's overflow.

The project's own scripts cover what the sign-off command does not check:

| Target | What it checks | Fails on |
|---|---|---|
| `make scan-shift` | traces the ten scan chains in the database, then shifts a walking one and random bits through each in Verilator (`test_mode` and `scan_en` at 1) and checks every `scan_out` exactly one chain length later | `make scan-shift-fails`: a flop with its scan enable cut |
| `make four-state` | simulates the netlist in Icarus with the PDK's cell and SRAM models, idle inputs and all three resets, and checks that no control output is unknown in the 1,000 core cycles after reset (`rpt_tlast` only while `rpt_tvalid` is 1, as the interface defines it) | `make four-state-fails`: `ahb_hresp` from a flop without reset |
| `make utilization` | prints the starting utilization that the floorplan check computes on the floorplan database and fails it above 45% | `make utilization-fails`: a placed database, which has no starting figure |
| `make grant-synth` | the grant unit's register paths stay under 6.0 ns at ss with no wires | the old RTL (7.42 ns) |

Weaknesses of these scripts: the scan shift simulation is two-state and does
not exercise capture or the scan enable's timing; the four-state run has idle
inputs only and releases all resets together; the utilization target's bad
input shows a missing figure, not one above the limit.
