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

FIGURES_TABLE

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
