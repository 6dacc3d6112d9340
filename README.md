# HARMONICA-MER

HARMONICA-MER is the modulation-error analyzer of a DOCSIS upstream OFDMA
channel, one flat block (`mer`, top module `mer_top`) in sky130hd at 82 MHz.
It derotates, equalizes and slices two subcarriers a cycle, keeps a one-tap
least-squares state per subcarrier in eight 512x32 SRAMs, and reports MER per
subcarrier and group delay per minislot on an AXI4-Stream port. Two 1024x8
SRAMs hold the profile, an AHB-Lite slave on its own clock gives the host the
registers, and a 128-bit capture bus crosses the outline on a third clock.

![Placed layout](doc/placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with the
run that covers each are in [doc/design_review.rst](doc/design_review.rst).
Runs that decided something are recorded in [runs/](runs/).

## Status

The design is not signed off. This is the trial netlist carried through
placement. The RTL figures come from commit 4bff229 (RTL unchanged since
e98c15e), the layout figures from the flow on that RTL, recorded in
[runs/](runs/README.rst). Every open sign-off item stands in
[signoff/pending](signoff/pending) with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate (`bench_subcarrier_msps`) | at least 96 | 164 | `signoff --only design,bench`, workload run |
| Bench runs | all pass | 12 of 12, every report word equal to the model's | `signoff --only design,bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `signoff --only mutants` |
| Coverage, lines and branches | 90% | 98.5% and 97.8%, no exclusions | `signoff --only coverage` |
| Cells | about 37,000 | 87,923 with `LANES` = 2 (60,101 with `LANES` = 1, too slow for the rate) | [trial synthesis](runs/trial-synthesis.rst) |
| Starting utilization | 45% | 43.7% (the macro stack sets the outline) | [trial placement](runs/trial-placement.rst) |
| Lane channel density after placement | under 65% | 61.5% and 55.5% | [trial placement](runs/trial-placement.rst) |
| Setup WNS at ss_100C_1v60 | not negative (trial: -0.61 ns after placement) | -3.42 ns after placement repair, ideal clocks | [trial repair](runs/trial-repair.rst) |
| Global route overflow | none | 3,181 | [trial placement](runs/trial-placement.rst) |
| Hold, transition, IR drop, DRC, LVS | hold uncertainty 40 ps, 1.5 ns, 3% | hold -0.30 ns before any hold repair; the rest not run (no clock tree or route yet) | [trial repair](runs/trial-repair.rst) |

Closed: the specification and interface, the reference model, the full RTL
at full size, the testbench with its twelve runs, mutants and coverage, the
constraints of both modes, and the flow through placement with its floorplan
and scan checks. Open: placed timing (the grant unit's map lookup is too deep,
and the report unit lies in two parts of the die), the global route overflow,
the cell count, the clock tree, routing, GDS and the whole sign-off run. The
project's own scan shift simulation and four-state simulation are not written
yet. This block is flat, so flat timing across a hierarchy does not apply.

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
| `make function` | `signoff run signoff/mer.toml --only lock,design,bench,mutants` |
| `make flow-ci` | ORFS synthesis, the own stages through placement, the constraint check (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies), `signoff run --early` on the placed database, and the floorplan and scan check |

Other targets: `make cases` regenerates the bench vectors and the table ROMs
from the model, `make flow-place` builds the placed database, `make
flow-picture` draws the layout picture. Results go to `build/`, which you can
make a link to a cache folder.
