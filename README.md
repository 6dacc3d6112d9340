# HARMONICA-MER

HARMONICA-MER is the modulation-error analyzer of a DOCSIS upstream OFDMA
channel, one flat block (`mer`, top module `mer_top`) in sky130hd at 82 MHz.
It derotates, equalizes and slices two subcarriers a cycle, keeps a one-tap
least-squares state per subcarrier in eight 512x32 SRAMs, and reports MER per
subcarrier and group delay per minislot on an AXI4-Stream port. Two 1024x8
SRAMs hold the profile, an AHB-Lite slave on its own clock gives the host the
registers, and a 128-bit capture bus crosses the outline on a third clock.

![Routed layout of make signoff at commit 7db3406, met2 to met4](runs/signoff-7db3406.png)

The picture shows met2 (red), met3 (green) and met4 (blue) of the final GDS
of `make signoff` at commit 7db3406
([runs/signoff-7db3406.rst](runs/signoff-7db3406.rst)), drawn by
`scripts/routed_picture.py`, the script of `make routed-picture`: lane 0's four state
SRAMs in the north row, lane 1's in the south row, the two profile SRAMs at
the band's west end, and the capture corridor along the south edge. The
placed database of the layout of a83b2b5, coloured by unit, is in
[doc/placed.png](doc/placed.png) (`make flow-picture`).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration guide for the chip
team is [doc/integration.rst](doc/integration.rst), and the review findings
with the run that covers each are in [doc/design_review.rst](doc/design_review.rst).
Runs that decided something are recorded in [runs/](runs/README.rst).

## Status

The design is not signed off. No layout of main has been signed off: the
layout of the current main is being built (below), and the signed-off
figures in this README and in [signoff/pending](signoff/pending) come from
two older layouts:

- the base: `make signoff` of commit 7db3406, in a clean clone from an
  empty build folder ([runs/signoff-7db3406.rst](runs/signoff-7db3406.rst));
- the ECO of the production stepping (60 ps of hold uncertainty, 1.0 ns
  transitions, `make eco`): the ECO of 53589f8 on the routed base of
  a83b2b5 ([runs/eco.rst](runs/eco.rst), "ECO on the routed base of
  a83b2b5"). The ECO has not run on any later base.

Main holds these changes that neither layout carries: each grant FIFO
entry counts a frame start beat accepted at the edge of its push (RTL,
da4fb68), conb_1 is padded in the global-route stage's legalization
(be4ec3e), the clock-tree stage splits the fabric clock's heavy leaves
(9128828), the repair passes after routing read parasitics extracted with
the kit's rules for each corner, and the antenna rounds give diodes the
group of their gates and a wider legalization (2bd9bfd), the repair after
routing runs three times (74e2f93), the repair passes move antenna diodes
that stand far from their nets beside a cell of their net (f3198f0), and
the clock-tree stage balances `core_clk` on clock wire capacitance scaled
by 1.28 (8e42e71).

The layout of main is under way again ([runs/layout-8e42e71.rst](runs/layout-8e42e71.rst)):
the build folder of the layout begun at d89da81
([runs/layout-d89da81.rst](runs/layout-d89da81.rst)) was lost before its
base sign-off, a clean run of ebde230 repeated its figures up to the
detailed route and was stopped there, and `make signoff THREADS=8
FLOW_ROUTE_THREADS=12` of 8e42e71 took ebde230's stages up to the
placement repair and runs from the clock tree on. It has passed its first
repair pass and is in its second; its third pass, finishing stage, base
sign-off and ECO have not run. Read on its stages, not signed off: setup
-0.20 ns at the guides stage (-0.33 ns at d89da81), -0.29 ns at ss on the
extracted detailed route (-0.38 ns) and -0.52 ns on the first pass's
extracted output (-0.70 ns), on the report FIFO's words both times, with
25 slew misses on one SRAM address net of lane 1 there; `core_clk` skew 0.421 ns at ss on the extracted
detailed route against the plan's 0.37 ns (0.448 ns at d89da81), most of
it made at the tree's first level (cause in the record).

The base's sign-off of 7db3406 gave:

    SIGNOFF FAIL mer-base (not signed off): 24 passed; failed: drc; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

DRC failed because [signoff/pending](signoff/pending) did not list its
marker then; it is listed now, with every other miss:

- Setup at ss is -0.287 ns (6 endpoints), on lane 1's power accumulator,
  whose path has an a221oi_4 slewing 1.36 ns into a long net (-0.162 ns on
  30ffc0c). Setup is met at tt and ff and in `shift`, and hold at every
  corner (+0.059 ns at ff).
- 17 SRAM address pins of lane 1 slew up to 1.645 ns at ss against 1.5 ns.
- Two nets break an antenna rule, at the east capture gate's `SCE` behind
  its scan-enable repeater and at `din0[27]` of lane 1's `u_bank0_hi`.
- Six clock pins slew over 150 ps at tt, the worst 155.89 ps on an AHB-Lite
  read data flop.
- One npc.2 marker, where the global-route stage's legalization set an
  o21ai_0 against a conb_1 (main pads conb_1 in that stage).
- `make clock-skew` reads 0.391 ns on `core_clk` at ss against the plan's
  0.37 ns (0.376 on 30ffc0c); `sample_clk` is within its target at
  0.063 ns.

Routing (no router marker), LVS, the rtl and equivalence checks, gate
simulation, the drop, the outline goal, the scan shift, the four-state run
and the utilization script pass.

The ECO of 53589f8 on the base of a83b2b5 gave:

    SIGNOFF FAIL mer-eco (not signed off): 26 passed; failed: clocks; open: antenna, slack, electrical; not applicable: rebuilt, levels, faults, record

It touched 1.35% of the cells as the goal counts them (1.74% with its
antenna diodes, at most 3%), added 2 hold buffers and met hold at 60 ps at
every corner (+0.049 ns at ff). Routing, DRC, LVS, the frozen check, the
goals, `hold-share`, `eco-macros`, `eco-sdc` and its hand-off views
passed. Setup at ss (-1.043 ns, 29 endpoints; -1.027 ns on 30ffc0c), 282
pins over 1.0 ns at ss and 146 at tt, 4 over capacitance and the base's
antenna net stayed open, and the clock-pin slew at tt failed as in its
base.

Probes kept outside the flow and CI:

- `scripts/upper_clock_route.tcl` routes the upper clock nets again on
  met3 and met4 after the second repair pass. It runs with the flow of
  d09992f on the second pass's database (`postroute2`) of that flow's
  layout; on a83b2b5's it raised the core skew from 0.490 to 0.547 ns
  ([runs/clock-tree-a83b2b5.rst](runs/clock-tree-a83b2b5.rst)).
- A buffer beside each SRAM input pin, placed before global placement, is
  on the branch `sram-inputs` (record in its `runs/sram-inputs.rst`), run
  against b2797ca at the global route and not routed in detail: 24 nets
  over an antenna ratio (596 without it), none at an SRAM pin, but setup
  -0.48 ns (-0.44), hold -0.07 ns on a lane 0 scan path and 28 slew
  misses (11), not traced.

RTL freeze is declared at commit 32de729: from there on an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit. Seven such changes have landed: the timing change of the lanes,
report unit and derotation CORDIC
([runs/timing-change.rst](runs/timing-change.rst)), the removal of logic
behind unread outputs ([runs/unread-logic.rst](runs/unread-logic.rst)), the
grant unit's map slices ([runs/grant-decode.rst](runs/grant-decode.rst)) and
the grant unit's frame counting and restart values (029140d, from two
failing tests), the grant unit's frame-start hold (152c358, from the
failing cases of the grant unit bench and the `short_frames` run) and the
word counter fed from a held copy of the handshake (129ba56, from the
setup report of a83b2b5) and the grant FIFO entries' count of the frame
start beat accepted at the edge of their push (da4fb68, from the failing
`short_frames` segment 5).

The floorplan has two macro rows and a central band
([runs/floorplan-rows.rst](runs/floorplan-rows.rst)). The capture bus has
four repeaters a bit in its own rows and crosses the 89.76 µm corridor once,
the scan stitching does not pair flops that stand far apart
([runs/route-45.rst](runs/route-45.rst)), and the write gaps are 60 µm. The
north row's west end gap, 42.78 µm wide and without rows, carries the
AHB-Lite pins' wires to the register slave, and the grant pins' wires go
down the row's west write gap ([runs/ahb-north.rst](runs/ahb-north.rst)).
The 80 µm column west of the profile SRAMs also holds no rows beside them,
because its cells left the global route of 7b23a1c's layout overflowing
where the column meets the band above the SRAMs (109 on the placed
database, 165 on the guides stage's route, which stopped that layout); the
layout of 7db3406 routed globally with no overflow. The die is within the
outline goal.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate (`bench_subcarrier_msps`) | at least 96 | 164 | e8bdf98, `make function` in CI |
| Bench runs | all pass | 15 of 15 in the sign-off's 12 entries (`frame_hold` and `short_frames` follow `grants`, `window_write` follows `restart`), every report word equal to the model's | e8bdf98, `make function` in CI |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | e8bdf98, `make function` in CI |
| Coverage, lines and branches | 90% | 98.8% and 97.9%, no exclusions | e8bdf98, `make function` in CI |
| Unread logic | every cell serves the function | none after the removal (605 cells before) | `make unread-outputs` |
| Cells at synthesis | at most 111,000 (1.5 times the 74,000 of the limits) | 91,135 (83,709 logic cells; planned about 37,000) | 7db3406, `make flow-synth`, sign-off |
| Starting utilization | 45% | 44.6% | 7db3406, `make utilization` |
| Outline | die at most 5,442,000 µm² (goal) | 2,946.30 x 1,841.44 µm, 5,425,435 µm², goal met | 7db3406, sign-off |
| AHB-Lite and grant pins | north edge | both on the north edge, routed | 7db3406, floorplan check, detailed route |
| Global route overflow at the router's derating | none | 0 after the stage's repair and on the guides stage's route | 7db3406, `build/flow/groute.log`, `guides.log` |
| Setup WNS at ss_100C_1v60 | not negative | -0.287 ns extracted in func (6 of 28,830 endpoints, 1.02 ns in all), on lane 1's power accumulator; +2.362 ns at tt, +2.975 ns at ff, met in shift; -0.52 ns at the global route after repair, -0.08 ns at the finishing stage's extraction | 7db3406, sign-off and flow logs |
| Hold, 40 ps uncertainty | not negative | +0.059 ns at ff, +0.141 ns at tt, +0.419 ns at ss, both modes | 7db3406, sign-off |
| Clock skew | 0.37 ns on `core_clk`, 0.29 on `sample_clk`, 0.50 on `fabric_clk` (plan) | 0.391 (over), 0.063 and 0.128 ns at ss; 0.264, 0.048 and 0.083 ns at tt; sign-off's port skew passes | 7db3406, `make clock-skew`, sign-off |
| Clock-pin slew | 150 ps at tt (limits) | 6 of 13,063 pins over, worst 155.89 ps on `u_ahb/ahb_hrdata[21]` | 7db3406, sign-off |
| Transition and capacitance | 1.5 ns and Liberty limits | 17 SRAM address pins of lane 1 up to 1.645 ns at ss in each mode; no capacitance miss; none at tt or ff | 7db3406, sign-off |
| Power, IR drop | 3% drop | 193.8 mW in the workload, drop 0.497% (8.95 mV) | 7db3406, sign-off |
| Routing, DRC, LVS, antennas | clean | routing and LVS pass; 1 DRC marker (npc.2 at a conb_1); 2 antenna nets | 7db3406, sign-off |
| Netlist against RTL | equal | the rtl check passes (41 of 40,961 points on random cycles); equivalence and gate simulation pass | 7db3406, sign-off |
| Scan shift, four-state | pass | both pass on the final netlist | 7db3406, `make scan-shift`, `make four-state` |
| Hand-off views of the base | every view checked against its database | 91 of 91 checks pass | 7db3406, `make handoff-check-mer` |
| ECO (60 ps hold, 1.0 ns transition) | at most 3% of cells touched, setup not negative at ss, hold met at ss and ff, hold buffers under 8% | not run on the base of 7db3406; on the base of a83b2b5: `SIGNOFF FAIL mer-eco`, 1.35% of the cells touched, hold met at 60 ps (+0.049 ns at ff), hold buffers 0.221% of the cell area, setup -1.043 ns at ss (29 endpoints), 282 pins over 1.0 ns at ss and 146 at tt, 4 over capacitance, 1 antenna net, clock-pin slew at tt | 53589f8 on a83b2b5, `make eco-signoff`, `make hold-share`; [eco](runs/eco.rst) |

Closed: the specification and interface, the reference model, the RTL at
full size with no unread logic, the testbench with its fifteen runs,
coverage and mutants, the constraints of both modes and the constraint
check, the floorplan at 45% within the outline goal with every pin on the
side that the requirements give; on 7db3406 the global route without
overflow, the detailed route with no router marker, LVS, the rtl and
equivalence checks, gate simulation, hold at every corner, the drop, the
scan chains, the stamped flow stages, the scan shift, four-state and
utilization scripts and the `sample_clk` and `fabric_clk` skew; in the ECO
on a83b2b5 the cell budget, hold at 60 ps, the frozen clock tree, pins, pin
order, outline and SRAMs, its SDC, its hold-buffer share and its hand-off
views. Open: every row of [signoff/pending](signoff/pending). On the base
these are setup at ss, 17 SRAM address slews, two antenna nets, the
clock-pin slew at tt, one DRC marker and the `core_clk` skew at ss; the
ECO has to run again on this base, and on a83b2b5 it left setup at ss,
transitions at 1.0 ns, capacitance, the antenna net and the clock-pin slew
open. Release 1.0 is not cut, since neither database is signed off.

Known weaknesses:

- Function: a grant for the next frame that waits in the grant FIFO
  behind a grant for the frame after next misses its frame (interface,
  "Grant descriptor"). The top bench runs the two-lane build only: built
  by hand with `LANES` = 1, the `short_frames` run gives every report word
  right, but its segments 2 and 4 miss their planned edges, which are made
  for two lanes. The surviving control mutant (`u_regs.symbols[21]` stuck
  at 0) needs 2^21 symbols to show, which no bench run reaches. The grant
  unit's reset of `p1_sym_start` is caught only by its unit bench. A stale
  `sym_start` with `rec` low in the phase tracker's unreset info pipes
  after a short core reset has no test of its own, and the unit bench has
  no test of a record opening a symbol without its start beat (the top
  bench's `phase` segment 4 has).
- Clock tree: the clock arrivals rise after routing unevenly by branch. On
  a83b2b5 the first detailed route's extra coupling capacitance on some
  branches and the detailed-route stage's antenna round, whose incremental
  global route gave 16 tree nets new guides on met1 and met2, together
  added 0.32 to 0.50 ns by branch (runs/clock-tree-a83b2b5.rst), and
  routing the upper clock nets again on met3 and met4 after the repairs
  raised the skew there, since a few pins at each end set it. The global
  router ignores `-clock met3-met4` on a routed database's unrouted clock
  nets. The antenna rounds put diodes on clock-tree nets. The tree's
  level-1 branches are unequal, so that the balance puts chains of three
  and four pad buffers ahead of two of them, and on the layout of 8e42e71
  those branches came out 0.11 ns further apart on the extracted route
  than on the scaled model that balanced them; balancing on a
  capacitance scale alone took the skew at the detailed route from
  0.448 to 0.421 ns and the insertion delay up by about 0.4 ns
  (runs/layout-8e42e71.rst).
- Repair after routing: it times the nets that it changes on placement
  estimates, which are shorter than their routes (in the trial of 2bd9bfd
  on 7db3406 the first pass read +0.14 ns by its own timing and -0.38 ns
  on sign-off's extraction of its output, and the second pass's new
  buffers on two SRAM address nets of lane 1 read no slew miss by its own
  timing and up to 1.78 ns at ss once routed). It legalizes new cells up
  to 2,000 µm away (179.5 µm at most on eeed202, and 599.6 µm in the ECO's
  repair on that base). After a route round that ends with markers, the
  nets that they name lose their wires and are routed again, which did not
  end a stall when it was tried (runs/route-repair.rst).
  `flow/tcl/routed_repair.tcl` keeps a superseded, uncalled retry
  procedure so that the detailed-route stage's inputs stay the same.
- Antenna rounds: they put up to 44 diodes on one long SRAM address net,
  whose capacitance the repair before them does not see, and place a
  diode that found no room near its net up to 400 sites away.
- ECO: its first pass rerouted one net of two pins 42 µm apart on 23 route
  guides against the base's 6, and on a83b2b5 a changed net of two pins
  50 µm apart was routed 452 µm. `route_globally_for_repair` routes no net
  on a routed database (GRT-0014, `Routed nets: 0`), so it does not give
  the changed nets' guides the other nets' demand, and how the incremental
  global route counts the detailed wires, to which the detours point, was
  not traced. The ECO's setup repair keeps every buffer, because buffer
  removal stopped it with GRT-0703, whose cause was not traced in
  OpenROAD's source.
- Placement: the repair stage of 7db3406 legalized a long-wire buffer
  (`gen_lane[1].u_lane/u_bank0_hi/wire2720`) 1.1 mm from the SRAM input
  that it drives, and the flow has no check on such moves. Global
  placement goes back to a snapshot near its end, and no
  routability-driven pass changes a placement at this density (GPL-0156);
  the global placer's target density (0.50) lies below the smallest it can
  reach (0.55, GPL-0302).
- Routing: the global router does not repeat exactly (130 and 112 gcells
  listed on two routes of one database); the layer derating of 0.45, 0.35,
  0.1 and 0.1 was calibrated on the 36% layout only.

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
routing, three passes of repair on the extracted detailed route, fill, extraction, the
hand-off views), writes the supply feed points
of the drop analysis from the final database, runs the whole sign-off
(`signoff run signoff/mer.toml --record`, which writes its figures to
`runs/signoff.csv`) and then the project's own scripts. It takes hours and
runs outside CI. The detailed router stops by itself at zero markers.
`FLOW_ROUTE_ITERATIONS` (40) and `FLOW_ANTENNA_ITERATIONS` (20, its pass
after antenna repair) only end a route that stalls, and
`FLOW_ROUTE_THREADS` (10) pins its thread count. The `postroute` stage
(`make flow-postroute`) extracts the detailed route for each corner in a
session of its own, with the kit's rules that sign-off reads at that corner
(`flow/tcl/extract_corner.tcl`), moves each antenna diode that stands over 50 µm from
every other pin of its net beside the standard cell of its net nearest to
it, buffers SRAM outputs near their capacitance limit, times the nets
that it changes on placement estimates, repairs slew and capacitance, then
each net still over a limit on its own, setup (250 ps of margin, without
clones) and hold (50 ps) with the clock tree held, and routes the changed nets in rounds of at most
`FLOW_POSTROUTE_ITERATIONS` (40) iterations; after a round that leaves
markers, the nets that they name are routed again, up to
`FLOW_POSTROUTE_ROUNDS` (2) rounds, and `FLOW_POSTROUTE_ANTENNA_ROUNDS` (3)
antenna rounds follow, in which a new diode joins the group of the gates
that it guards, one that lands over 50 µm from its net's other pins moves
beside a cell of its net, and one that finds no room moves beside a cell
of its net and is legalized again within 400 sites before it is removed. The
`postroute2` and `postroute3` stages (`make flow-postroute2`, `make
flow-postroute3`) run the same steps again on the extracted wires of the
pass before ([runs/route-repair.rst](runs/route-repair.rst),
[runs/postroute-corners.rst](runs/postroute-corners.rst)). The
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
eco` builds the ECO database from the routed base in two passes: a repair
on the base's sign-off parasitics (transitions, the nets still over a
limit, setup without buffer removal, hold) with the clock tree held, its
route and antenna rounds, then the same on the first pass's own extracted
route at 0.9 ns and with 0.25 ns of setup margin (`eco/postroute.tcl`), and
fill and GDS.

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
