Unread logic
============

The flow synthesizes ``mer_top`` with its hierarchy kept
(``SYNTH_HIERARCHICAL = 1``), so every output of a submodule keeps the logic
behind it, whether the parent reads that output or not. Lane 1 carried the
beat record through all eleven of its stages for its ``z_info`` and
``out_info`` outputs, which ``mer_top`` never read, and smaller cones of the
same kind sat behind unread bits in most units.

Probe
-----

``scripts/unread_outputs.tcl`` reads the flow's netlist with the cells as
black boxes, flattens it and lists every cell that then reaches no read
output, grouped by instance and register. ``make unread-outputs`` first runs
it on a copy of the netlist with one register output added to ``mer_capture``
(``scripts/make_bad_unread.py``) and requires it to fail there and to name
that register, then runs it on the flow's netlist. CI runs the target after
``flow-ci``. On the netlist of the changed RTL (run 2 of
route-changed.rst) it found::

    unread-outputs: 92709 cells after flattening, 13329 of them registers
    unread-outputs: gen_lane[1].u_lane                         496 cells,  493 registers
    unread-outputs:     in_info                                39 bits
    unread-outputs:     stage_info                            439 bits
    unread-outputs:     stage_valid                             9 bits
    unread-outputs: u_phase.u_vector                             9 cells,    9 registers
    unread-outputs:     tag                                     9 bits
    ERROR: TCL interpreter returned an error: unread-outputs: FAIL, 605 cells (567 registers) drive only unread outputs

The record pipeline of lane 1 accounts for 490 of the registers. The other
cones are listed below with their fixes.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells (registers)
     - Unread output
     - Fix
   * - ``gen_lane[1].u_lane``
     - 496 (493)
     - ``z_info`` and ``out_info``, ``out_sub.pilot_neg``
     - the record leaves the lanes for one delay line, ``u_record``
       (``rtl/mer_lane_record.sv``), at the same stages
   * - ``gen_lane[0].u_lane``
     - 26 (25)
     - the offset in ``z_info`` and ``out_info``, ``out_sub.pilot_neg``
     - the grant unit sends the state address apart from the record
       (``gp_address``, ``pt_address``), and stages 8 to 10 carry only the
       update flag and class that the report unit reads
   * - both lanes' ``u_square``, ``u_sample_ci``, ``u_sample_cq``
     - 48 (22)
     - carry-save row bits above the bits that the lane adds
     - multipliers 26 and 28 bits wide in place of 27 and 30, which leaves
       every used bit as it was
   * - ``u_phase``
     - 11 (9)
     - offset bit 0 of ``pt_info``, which the lanes do not address by
     - as for lane 0
   * - ``u_phase.u_vector``
     - 9 (9)
     - ``out_tag``, left open
     - the tag leaves the vectoring CORDIC, and the report unit carries its
       slot beside it for ``VECTOR_LATENCY`` (9) cycles
   * - ``u_ahb``
     - 5 (5)
     - ``hs_wdata[23:19]``, reserved in every register
     - the handshake carries 27 bits
   * - ``u_regs``
     - 5 (0)
     - ``cfg_window_start[3:0]``, tied to 0
     - ``cfg_window`` holds bits 11:4 only
   * - ``u_grant.u_profile_even`` and ``_odd``
     - 2 (2)
     - ``lookup_data[7]``, reserved in the profile byte
     - the lookup captures bits 6:0
   * - ``u_ingress``
     - 3 (2)
     - ``beat_data[61]``, ``sc_tuser[13]`` (burst start, no effect)
     - the skid buffer does not store that bit

A first synthesis after these fixes left 8 buffers on ``z_sub.loading`` of
both lanes, which the phase loop does not read. The lanes now hand the phase
loop a pilot flag and its sign (``z_pilot``, ``z_pilot_neg``) in place of
the subcarrier fields.

Results
-------

Both netlists come from ``make flow-synth`` (ORFS synthesis, the flow's
``flow/config.mk``) on this machine. Areas are standard cells without the ten
SRAMs (2,682,854 um²).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Cell area (um²)
     - Cells behind unread outputs
   * - changed RTL, run 2
     - 92,634
     - 13,329
     - 889,503
     - 605
   * - unread logic removed
     - 91,737
     - 12,750
     - 877,836
     - 0

The probe on the new netlist::

    unread-outputs: 91813 cells after flattening, 12750 of them registers
    unread-outputs: PASS, every cell reaches a read output

The no-wire timing of the new netlist (``make top-timing``) is unchanged at a
worst slack of +1.152 ns. Every latency and every top-level port is as
before.

Verification
------------

``make unit`` passes: the model tests, both lane widths of the lane bench,
the CORDIC, phase tracker and report benches, both widths of the grant bench
and the fabric benches. The lane bench now drives the record through
``u_record`` as ``mer_top`` does and checks the address, flag and class
outputs, the phase bench checks ``pt_address``, and the CORDIC bench checks
that every angle leaves exactly ``VECTOR_LATENCY`` cycles after its input,
which the report unit's slot delay relies on. The grant bench sets
``sc_tuser[13]`` at random to show that it has no effect.

``signoff run signoff/mer.toml -j 3 --only lock,design,bench,coverage,mutants``
(the ``function`` target with the core count pinned):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass, ``bench_subcarrier_msps`` 164
   * - coverage
     - lines 98.6% (1,504 of 1,525), branches 97.7% (731 of 748), no
       exclusions
   * - mutants
     - 30 of 30 caught, 19 of 20 in control logic

The control survivor is the one known before this change, ``u_regs.symbols[21]``
stuck at 0, which shows only after 2^21 symbols. No bench run reaches it, and
a test that preloads the counter would need a bench of its own beside
``tb/mer_tb.sv``, which was not written.

Not checked
-----------

The layout was not rebuilt on this RTL, so routing and sign-off timing are
not known for it. A later trial (runs/grant-decode.rst) found that the
flow's first global placement pass diverges on this netlist (GPL-0307 at
iteration 420 on 4 threads), where run 2's netlist converges, and that it
converges with ``-max_phi_coef 1.0``. ``flow-ci`` fails with it until the
flow takes that or another remedy. The ``structure`` check of the whole sign-off
will find ``sc_tuser[13]`` and ``ahb_hwdata[23:19]`` unread, which the
interface allows. Those bits need ``[[allow]]`` rows in
``signoff/mer.toml`` beside the reserved grant bits, and the final netlist's
``rtl`` and ``equiv`` checks were not run. The probe sees only logic that
reaches no read output. A cone that is read but computes a constant is not
found.

This record is interim until a layout of this RTL has been built.
