# HARMONICA-MER

HARMONICA-MER is the modulation-error analyzer of a DOCSIS upstream OFDMA
channel, one flat block (`mer`, top module `mer_top`) in sky130hd at 82 MHz.
It derotates, equalizes and slices two subcarriers a cycle, keeps a one-tap
least-squares state per subcarrier in eight 512x32 SRAMs, and reports MER per
subcarrier and group delay per minislot on an AXI4-Stream port. Two 1024x8
SRAMs hold the profile, an AHB-Lite slave on its own clock gives the host the
registers, and a 128-bit capture bus crosses the outline on a third clock.

![Layout of the 45% two-row floorplan after placement](doc/placed.png)

The picture shows the cells of the placed database of `make signoff` at
commit a83b2b5 ([runs/ahb-north.rst](runs/ahb-north.rst)), coloured by unit
(lane 0 red, lane 1 blue, phase tracker green, report unit orange, grant
unit purple, register slave brown, capture bus cyan), with lane 0's four
state SRAMs in the north row, lane 1's in the south row, the profile SRAMs at
the band's west end, the register slave under the north row's west end gap
and the capture bus's stages and repeater columns in the corridor along the
south edge. It was drawn by `scripts/layout_picture.py` (`make
flow-picture`). The routed layout of 30ffc0c (met2 to met4) is in
[runs/route-repair-30ffc0c.png](runs/route-repair-30ffc0c.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration guide for the chip
team is [doc/integration.rst](doc/integration.rst), and the review findings
with the run that covers each are in [doc/design_review.rst](doc/design_review.rst).
Runs that decided something are recorded in [runs/](runs/README.rst).

## Status

The design is not signed off. Its last whole sign-off ran at commit 30ffc0c,
and three changes have landed since, all of which the next layout carries:

- The grant unit counts a frame start for the grants from the edge that
  accepts its beat at `sc_*`, so a grant accepted while a frame start beat
  waits in the ingress goes to the frame after next, and a restart drains the
  beats and grants already accepted with the `SID` and `WINDOW` of their own
  run (029140d). Both defects fail the grant unit bench (`make grant-test`)
  and the bench runs `frame_hold` and `window_write` on the earlier RTL.
- The AHB-Lite pins are on the north edge, as the requirements place them,
  over the north row's west end gap, with the grant pins over its west write
  gap and the register slave below them (a83b2b5,
  [runs/ahb-north.rst](runs/ahb-north.rst)). The placed global route
  overflows once.
- The constraint check counts an unconstrained output port, and CI shows it
  failing on an SDC without the output delays of `gnt_ready` (171ec2a).

`make signoff` of commit a83b2b5 started in a clean clone on 8 threads (10
for the detailed router) and had reached the second repair pass after
routing when this commit landed. Its figures so far:

| Stage | Result |
|---|---|
| Synthesis | 91,572 cells |
| Floorplan | die 2,946.30 x 1,841.44 µm (the same as 30ffc0c), starting utilization 44.6%, west end gap 42.78 µm, write gaps 60 µm |
| Placement and its repair | setup -0.27 ns on placement estimates |
| Clock tree | setup -0.14 ns, hold +0.05 ns; `core_clk` skew 0.266 ns at ss on the tree's routed wires (plan 0.37) |
| Global route | overflow 9 before and after the stage's repair; setup -2.80 ns before repair, -0.474 ns in its last row |
| Guides | overflow 0; setup -0.49 ns on its route |
| Detailed route | 0 markers at the end of the first route (59:53 on 10 threads) and of the antenna round's route (41:47); 57 nets over an antenna ratio left for the repair passes |
| First repair pass, on the extracted route | setup -0.72 ns, 26 slew and 19 capacitance misses before it; -0.17 ns, no slew and 18 capacitance misses by its own timing after it; its changed nets routed to 0 markers in every round, 3 nets over an antenna ratio after its three antenna rounds |

Setup is at ss in `func`, hold at ff, both as the stage logs print them
(`build/flow/*.log`).

The rest of the run (the repair passes after routing, finishing, sign-off,
the project's scripts, the ECO and its sign-off) goes on from its stamps.
The figures below, and the rows of [signoff/pending](signoff/pending), come
from `make signoff` of commit 30ffc0c, which had the earlier grant unit and
the AHB-Lite pins on the west edge. It ran in a clone on 8 threads (10 for
the detailed router), whose build folder kept synthesis to the detailed
route from earlier runs in that clone ([runs/stamps.rst](runs/stamps.rst)),
and its checkout moved from ee0b1e6 to 30ffc0c, which changes only the
ECO's repair script, before the ECO began
([runs/route-repair.rst](runs/route-repair.rst), section "Both passes in one
run"). Its sign-off gave:

    SIGNOFF FAIL mer-base (not signed off): 26 passed; failed: antenna; open: slack, electrical

The antenna check failed only on its pending row, which is removed: no net
breaks an antenna rule. Routing, DRC, LVS, the rtl check, gate simulation,
the drop, the clock checks and the outline goal pass, and hold is met at
every corner. The second pass of the repair took setup at ss from -0.980
to -0.162 ns (34 endpoints, through a report-unit flop that drives its
channel wire itself). 83 pins are over the slew limit at ss, all in lane 1
(antenna diodes, input pins of its SRAMs, the repeaters before them and one
net of its power unit). The core clock's skew is 0.376 ns at ss against the
plan's 0.37 (`make clock-skew`, the only project script that failed).

The ECO steps of that `make signoff` ran after the base's sign-off on its
final database ([runs/eco.rst](runs/eco.rst), last section), with the
repair of 30ffc0c, which times the nets that it changes on placement
estimates (before, they had no wire in its timing) and repairs each net
still over a limit on its own. Its sign-off gave:

    SIGNOFF OPEN mer-eco (not signed off): 27 passed; open: antenna, slack, electrical

The ECO touched 0.54% of the cells (204 added, 231 resized, 144 moved) and
added no hold buffer; hold at 60 ps is met at every corner, the database
routes clean, DRC, LVS, the frozen check and the goals pass, and the ECO's
own checks (hold-buffer share, frozen macros, its SDC) pass. Setup at ss
(-1.027 ns, -2.955 on b2797ca), 604 pins over the 1.0 ns transition limit
at ss (906 on b2797ca), the worst on a long lane 1 write-data net that it
buffered and rerouted, and one antenna net are open.

Since 30ffc0c, commit 3c05ad8 times the nets that the postroute repair
changes on placement estimates, where they had had no wire in its timing,
repairs each net still over a limit on its own, and buffers in setup
repair. On b2797ca's routed database its repair read +0.01 ns of setup and
no slew miss by its own timing, against -0.16 ns with the estimates alone
(runs/route-repair.rst, "Parasitics of the changed nets"). The run of
a83b2b5 is the first to route with it. A buffer beside each SRAM input pin,
placed before global placement, is on the branch `sram-inputs` (record in
its `runs/sram-inputs.rst`), not in main. Judged at the global route against
b2797ca: 24 nets over an antenna ratio (596), none at an SRAM pin (79); the
longest routed net into an SRAM input 214 µm (2,429 µm); overflow 16 after
repair (21); but on a fresh global route of its database setup -0.48 ns
(-0.44), hold -0.07 ns on a lane 0 scan path (+0.07) and 28 slew misses
(11), not traced. It has not been routed in detail.

RTL freeze is declared at commit 32de729: from there on an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit. Four such changes have landed: the timing change of the lanes,
report unit and derotation CORDIC
([runs/timing-change.rst](runs/timing-change.rst)), the removal of logic
behind unread outputs ([runs/unread-logic.rst](runs/unread-logic.rst)), the
grant unit's map slices ([runs/grant-decode.rst](runs/grant-decode.rst)) and
the grant unit's frame counting and restart values (029140d, from two
failing tests).

The floorplan has two macro rows and a central band
([runs/floorplan-rows.rst](runs/floorplan-rows.rst)). The capture bus has
four repeaters a bit in its own rows and crosses the 89.76 µm corridor once,
the scan stitching does not pair flops that stand far apart
([runs/route-45.rst](runs/route-45.rst)), and the write gaps are 60 µm. The
north row's west end gap, 42.78 µm wide and without rows, carries the
AHB-Lite pins' wires to the register slave, and the grant pins' wires go
down the row's west write gap ([runs/ahb-north.rst](runs/ahb-north.rst)).
The die is within the outline goal.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate (`bench_subcarrier_msps`) | at least 96 | 164 | f43f62d, `make function` (CI rehearsal) |
| Bench runs | all pass | 14 of 14 in the sign-off's 12 entries (`frame_hold` follows `grants`, `window_write` follows `restart`), every report word equal to the model's | fix-grants with the two runs, `make function` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | fix-grants with the two runs, `make function` |
| Coverage, lines and branches | 90% | 98.8% and 97.9%, no exclusions | fix-grants with the two runs, `make function` |
| Unread logic | every cell serves the function | none after the removal (605 cells before) | `make unread-outputs` |
| Cells at synthesis | at most 111,000 (1.5 times the 74,000 of the limits) | 91,572 (planned about 37,000) | a83b2b5, `make flow-synth` |
| Starting utilization | 45% | 44.6% | a83b2b5, floorplan stage log |
| Outline | die at most 5,442,000 µm² (goal) | 2,946.30 x 1,841.44 µm, 5,425,435 µm², goal met (the same die on a83b2b5's floorplan) | 30ffc0c, sign-off |
| Global route overflow at the router's derating | none | 9 after the stage's repair, 0 on the guides stage's route (21 and 0 on 30ffc0c) | a83b2b5, `build/flow/groute.log`, `guides.log` |
| Setup WNS at ss_100C_1v60 | not negative | -0.162 ns extracted in func (34 of 28,884 endpoints, 1.73 ns in all), from a report-unit flop that drives 132 fF; +2.345 ns at tt, +2.948 ns at ff, met in shift; +0.04 ns at the global route after repair, -0.71 ns on the first pass's extracted wires, -0.14 ns at the finishing stage's extraction | 30ffc0c, sign-off and flow logs |
| Hold, 40 ps uncertainty | not negative | +0.055 ns at ff, +0.139 ns at tt, +0.334 ns at ss, both modes | 30ffc0c, sign-off |
| Clock skew | 0.37 ns on `core_clk`, 0.29 on `sample_clk`, 0.50 on `fabric_clk` (plan) | 0.376 (over), 0.209 and 0.032 ns at ss; 0.218, 0.109 and 0.021 ns at tt; sign-off's port skew and clock-pin slew pass | 30ffc0c, `make clock-skew`, sign-off |
| Transition and capacitance | 1.5 ns and Liberty limits | 83 pins over slew at ss in each mode, all in lane 1 (62 antenna diode pins, 5 SRAM input pins up to 2.084 ns, 5 repeaters before them, one net of `u_power`); no capacitance miss; none at tt or ff | 30ffc0c, sign-off |
| Power, IR drop | 3% drop | 194.6 mW in the workload, drop 0.469% (8.4 mV) | 30ffc0c, sign-off |
| Routing, DRC, LVS, antennas | clean | all pass, no antenna net | 30ffc0c, sign-off |
| Netlist against RTL | equal | the rtl check passes with the `[[retimed]]` entries of 1191e97 (481 registers unmatched without them on eeed202); equivalence and gate simulation pass | 30ffc0c, sign-off |
| Scan shift, four-state | pass | both pass on the final netlist | 30ffc0c, `make scan-shift`, `make four-state` |
| Hand-off views of the base | every view checked against its database | 91 of 91 checks pass | 30ffc0c, `make handoff-check-mer` |
| ECO (60 ps hold, 1.0 ns transition) | at most 3% of cells touched, setup not negative at ss, hold met at ss and ff, hold buffers under 8% | `SIGNOFF OPEN mer-eco`: 0.54% of the cells touched (204 added, 231 resized, 144 moved); hold met at 60 ps (+0.039 ns at ff, +0.326 ns at ss); hold buffers 0.124% of the cell area, none added; routing, DRC, LVS, frozen check and goals pass; hand-off views 91 of 91 checks and the frozen pin checks pass; setup -1.027 ns at ss (122 endpoints), 604 pins over 1.0 ns at ss, 1 antenna net | 30ffc0c, `make eco-signoff`, `make hold-share`; [eco](runs/eco.rst) |

Closed: the specification and interface, the reference model, the RTL at
full size with no unread logic, the testbench with its fourteen runs,
coverage and mutants, the constraints of both modes and the constraint
check, the floorplan at 45% within the outline goal with every pin on the
side that the requirements give, and its placed global route; on 30ffc0c
also the global and detailed route with DRC, LVS and the antenna rule clean
and every route round ending with no marker, the rtl check, hold at every
corner, the drop, the scan chains, the stamped flow stages, the scan shift,
four-state and utilization scripts, and the base database's hand-off views,
whose 91 checks pass. Open: the layout of the current design, whose `make
signoff` of a83b2b5 has not reached sign-off, and every row of
[signoff/pending](signoff/pending), which come from 30ffc0c: on the base,
setup at ss (-0.162 ns), 83 slew misses at ss in lane 1 and the core
clock's skew (0.376 ns against 0.37); on the ECO, setup at ss, transitions
at 1.0 ns and one antenna net. The integration guide's generated tables
come from 30ffc0c. Release 1.0 is not cut, since neither database is signed
off.

Known weaknesses: a grant that waits at the FIFO head for the start beat of
the frame before its own can miss the start beat of its frame, or the whole
frame, when that frame before has fewer than 3 beats (interface, "Grant
descriptor"); the placement of a83b2b5 reads setup -0.474 ns after the
global-route stage's repair, where 30ffc0c read +0.04 ns, not yet traced;
the surviving control mutant (`u_regs.symbols[21]` stuck
at 0) needs 2^21 symbols to show, which no bench run reaches; the grant
unit's reset of `p1_sym_start` is caught only by its unit bench; the global
router does not repeat exactly (130 and 112 gcells listed on two routes of
one database); the layer derating of 0.45, 0.35, 0.1 and 0.1 was calibrated
on the 36% layout only; global placement goes back to a snapshot near its
end, and no routability-driven pass changes a placement at this density
(GPL-0156); the global placer's target density (0.50) lies below the
smallest it can reach (0.55, GPL-0302); setup at the global route has 40 ps
of margin; the repair after routing in 30ffc0c times a changed net without its wire
(3c05ad8 gives it a placement estimate, which is shorter than its route), and it
legalizes new cells up to 2,000 µm away (179.5 µm at most on eeed202, and
599.6 µm in the ECO's repair on that base); the ECO's reroute of a buffered
net can be more than twice as long as the base route (0.870 against
0.355 pF on one lane 1 write-data net in the ECO probe on b2797ca); after a route round that ends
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
| `make flow-ci` | ORFS synthesis, the own stages through placement, the constraint check (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies) and its failing case, `signoff run --early` on the placed database, and the floorplan and scan check |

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
own, buffers SRAM outputs near their capacitance limit, times the nets
that it changes on placement estimates, repairs slew and capacitance, then
each net still over a limit on its own, setup (250 ps of margin, without
clones) and hold (50 ps) with the clock tree held, and routes the changed nets in rounds of at most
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
| `make flow-constraints` (in CI) | no unconstrained endpoint in either mode, pin or output port, other than those reached only from the bounded reset ports, and no other warning of OpenSTA's `check_setup` | `make flow-constraints-fails`: the SDC without the output delays of `gnt_ready` |
| `make top-timing` | the flow's netlist of `mer_top` keeps 0.3 ns of slack at ss with no wires and fanout buffered to 16, with the flow's constraints | the frozen RTL (-0.727 ns) |

Weaknesses of these scripts: the scan shift simulation is two-state and does
not exercise capture or the scan enable's timing; the four-state run has idle
inputs only and releases all resets together; the utilization target's bad
input shows a missing figure, not one above the limit.
