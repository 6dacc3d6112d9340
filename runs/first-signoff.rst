First whole sign-off run
========================

``signoff run`` ran every check on the frozen RTL's layout after the clock
tree, made into a final database by ``flow/tcl/final.tcl`` (fill, database,
DEF, netlists, GDS) without routing. Detailed routing of the frozen RTL had
not started when the run began, and no earlier layout of it survived the
global-route stage (see below), so the routing, extraction and timing classes
have nothing to judge in this run. The configuration was
``signoff/mer.toml`` with ``files.odb`` and ``files.gds`` pointed at that
database and the supply feed points written from it. 8 jobs, 51 minutes on a
shared machine, of which DRC took 40.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench (12 runs, 164 M subcarriers/s), coverage (98.5% lines,
       97.8% branches), mutants (30 of 30, 19 of 20), gatesim (24 of 24 on the
       synthesized and final netlists), size, structure, crossings (7 of 7),
       equiv (final netlist against the synthesized one), placement, macros,
       grid, drc (3 of 3 on the GDS without signal wiring: cells, power grid
       and fill; SRAMs as black boxes, density not checked), goals
   * - fail, nothing routed
     - routing (105,345 of 105,945 signal nets open), lvs (the same opens; the
       other 10 items pass), antenna, parasitics, slack, clocks, electrical,
       sdc, exceptions, constrained, corners, power, ir (each stops at the
       extraction, which finds no routed net)
   * - fail
     - rtl: 801 of 12,604 registers' next states differ from the RTL, with 98
       RTL registers and 74 netlist registers that have no partner
   * - error
     - record: ``runs/signoff.csv`` has no row yet
   * - not applicable
     - frozen, rebuilt, faults (nothing listed), levels (no hardened block)

The ``rtl`` failure comes from registers that synthesis restructured, for
example the lanes' ``s3_ci_aligned`` and the group-delay CORDIC's ``z``
registers::

    unmatched registers gen_lane[0].u_lane.s3_ci_aligned[0]
    differs registers gen_lane[0].u_lane.s2_length[0]

The same netlist passes ``equiv`` against the synthesized netlist and every
bench run in ``gatesim``, so the difference is in the matching, not in the
function. Listing the moved registers under ``[[retimed]]``, so that their
fan-out rests on the random runs, is the next step.

Sign-off of the routed trial placement
--------------------------------------

The timing, routing and antenna groups also ran on the trial placement after
three detailed-route iterations (runs/trial-route.rst), an older netlist
than the frozen RTL, so that the extraction-based checks had something to
read. parasitics, corners (12 of 12), sdc, constrained and exceptions pass.
The rest fail as the layout leads one to expect::

    FAIL  slack        38 of 48 items passed
          fail setup/func/ss_100C_1v60: -8.0356 ns, u_grant/state[0]$_DFF_PN0_/Q to u_grant/cand_probe$_DFF_PN0_/D; 6285 of 28280 endpoints miss
          fail hold/func/ff_n40C_1v95: -0.079104 ns, gen_lane[1].u_lane/out_state[63]$_SDFF_PP0_/Q to gen_lane[1].u_lane/u_bank1_hi/u_ram/din0[31]; 28 of 28255 endpoints miss
          fail setup/shift/ss_100C_1v60: -8.5323 ns, core_rst_n to u_ahb/u_core_reset_sync/sync_meta$_DFF_PN0_/D
    FAIL  electrical   7 of 19 items passed
          fail slew/func/ss_100C_1v60: 18606 pins over; worst gen_lane[0].u_lane/u_bank0_hi/u_ram/din0[26] 7.711 ns (at most 1.5)
          fail capacitance/func/ss_100C_1v60: 1646 pins over
    FAIL  clocks       20 of 22 items passed
          fail slew/func/tt_025C_1v80: 225.08 ps (at most 150), 4 of 12763 pins over
    FAIL  antenna      1419 nets break an antenna rule (the antenna round was not run)

The worst setup path is the trial's grant lookup, which the frozen RTL
replaced. The hold misses sit on lane 1's SRAM write data pins, and the
shift-mode miss is the path from ``core_rst_n`` into the fabric side's copy
of the core reset, which the shift mode times against ``core_clk`` with an
input delay where the functional mode bounds it with a maximum delay. The
paths of both have not been read yet.

Global route of the frozen RTL
------------------------------

The global route of the frozen RTL's clock tree database (adjustments 0.25,
0.2, 0.1, 0.1, ten congestion iterations) overflowed by 9,106, and by 8,881
after timing repair, against 3,688 for the trial placement with the old
north channel. Repair with routed wires took setup from -4.32 to -3.55 ns
(TNS -1,742 ns), inserted 104 buffers and 70 hold buffers, and met hold with
the 50 ps margin. The stage then failed: the antenna repair left 77 diodes
unplaced in full channels and ``check_placement`` stopped it (DPL-0036), and
the database saved before repair was deleted when that make target was
stopped. The stage now legalizes the diodes with the wide search.

::

    Total          1966756       1005983           51.15%            15 / 10 / 8881
    final |      18 |     823 |      104 |      2 |   119 |    +0.1% |   -3.548 |    -1372.3 |    -1742.2 |   2091 | gen_lane\[0\].u_lane/u_coef_q/sum\[24\]$_DFF_P_/D

Not run or not finished
-----------------------

- detailed routing, extraction and timing of the frozen RTL's layout
- ``drc``: see the table above for its state when this record was written
- ``make signoff`` to the end from a clean checkout; the stages ran as make
  targets in one build folder, restarted after the fixes above
