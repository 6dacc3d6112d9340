Timing repair after placement
=============================

``flow/tcl/repair.tcl`` (``make flow-repair``, 6 threads) ran on the placed
database of the trial. The placement stage's own ``repair_design`` had worked
on wire-load models, because no parasitics were estimated there, so weak
gates still drove channel-long wires.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
   * - placed, placement parasitics
     - -15.70
     - -27,066
   * - ``repair_design -max_wire_length 800`` (2,555 buffers, 1,900 resized)
     - -6.01
     - -4,259
   * - ``repair_timing`` on a fifth of the endpoints, then legalized
     - -3.42
     - -962

Setup is at ss_100C_1v60 in the ``func`` mode with ideal clocks, 5% OCV and
0.37 ns of uncertainty. Hold at that point reads -0.30 ns, before any hold
repair. Cell area is 3,755,478 um² with macros (70% of the core, macros
counted as used), 1,518 endpoints still violate. A first try failed in
legalization (DPL-0036) on long-wire buffers over macros and on capture bus
buffers outside their exclusive corridor region; the stage now adds those
buffers to the capture group and widens the legalizer's search.

The worst endpoints::

    u_grant/cand_probe$_DFF_PN0_/D           11.06   14.47   -3.42 (VIOLATED)
    u_grant/cand_granted$_DFF_PN0_/D         11.38   14.08   -2.70 (VIOLATED)
    u_phase/u_vector/u[5][15]$_DFF_P_/D      11.28   13.89   -2.60 (VIOLATED)
    u_phase/u_vector/z[1][46]$_DFF_P_/D      11.32   13.73   -2.42 (VIOLATED)
    u_report/u_gd_vector/u[2][15]$_DFF_P_/D  11.53   13.87   -2.34 (VIOLATED)

The capture bus now meets its budgets (``cap_out_valid`` +2.02 ns), and the
core-to-fabric and reset bounds hold with 3.5 ns or more.

Cause and next fix
------------------

The grant unit decodes its state, the window offset and the minislot index and
looks the minislot up in the 256-entry map in one cycle, about 24 logic
levels. The vectoring CORDICs of the phase loop and of the group delay carry
a normalization and two iterations a cycle with 16-bit carry chains, and the
report unit is placed in two parts of the die (east end of channel A and the
south-west), so its paths cross the die. The next RTL changes are a register
between the minislot index and the map lookup in the grant unit, one
iteration a cycle in the vectoring CORDICs' first stages (their latency
budget has no spare cycle, so the loop's symbol-start rule is re-derived with
it), and a region for the report unit at the east end of channel A.

Not run: clock tree, hold repair, routing. The global route of this database
has not been run; the trial's overflow figure is from the placed database
before repair.
