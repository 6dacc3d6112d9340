Frozen RTL through placement and timing repair
==============================================

The RTL of commit 32de729 (the grant unit's map lookup a stage ahead, the
vectoring CORDIC's split input stage and precomputed iterations) went through
``make signoff`` from synthesis, 6 threads, on a machine shared with other
runs. The floorplan has the wider north channel (87.04 um) and row gaps
(60.26 um), and the outline loop grows the lane channels a row at a time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial (runs/trial-repair.rst)
     - Frozen RTL
   * - Cells at synthesis (``1_2_yosys.v``, macros included)
     - 87,923
     - 87,863
   * - Scan flops
     - 12,763
     - 13,009
   * - Die (um)
     - 2,950.44 x 1,844.16
     - 2,967.92 x 1,855.04
   * - Starting utilization
     - 43.7%
     - 42.6%
   * - Lane channel density after placement (A, B)
     - 61.5%, 55.5%
     - 60.9%, 55.7%
   * - WNS / TNS after detailed placement (ns)
     - -15.70 / -27,066
     - -14.40 / -31,676
   * - WNS / TNS after ``repair_design`` (ns)
     - -6.01 / -4,259
     - -5.84 / -2,253
   * - WNS / TNS after ``repair_timing`` and legalization (ns)
     - -3.42 / -962
     - -1.39 / -411
   * - Hold WNS before hold repair (ns)
     - -0.30
     - -0.30

Setup is at ss_100C_1v60 in the ``func`` mode with ideal clocks, 5% OCV and
0.37 ns of uncertainty, with placement parasitics. The grant unit's paths,
which set the trial's worst slack, no longer appear. The worst endpoints are
now spread over the lanes' multipliers, the group-delay CORDIC and the
report unit's group-delay products::

    gen_lane[0].u_lane/u_power/sum[16]$_DFF_P_/D          11.31   12.70   -1.39 (VIOLATED)
    u_report/u_gd_vector/v[1][15]$_DFF_P_/D                11.03   12.40   -1.37 (VIOLATED)
    gen_lane[1].u_lane/u_equalize_i/sum[9]$_DFF_P_/D       11.33   12.69   -1.37 (VIOLATED)
    u_report/bc_low[0][47]$_DFF_P_/D                       11.35   12.71   -1.36 (VIOLATED)
    gen_lane[1].u_lane/s3_recip[5]$_DFF_P_/D               11.27   12.61   -1.34 (VIOLATED)

Before the layout, the no-wire timing of the ORFS netlist (ss, buffered
fanout) had improved from -2.84 ns to -0.62 ns; the vectoring CORDICs went
from 14.34 to 11.56 ns (group delay) and from 13.61 to 10.37 ns (phase
loop).

Not run in this record: the clock tree and the stages after it, which the
sign-off run record follows up.
