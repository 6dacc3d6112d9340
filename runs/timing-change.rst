Timing change of the frozen RTL
===============================

The frozen RTL missed setup at ss by 1.55 ns after placement repair and by
1.81 ns at the global route after repair. The worst paths were adder and
full-adder chains inside the units, not wires: the report unit's group delay
products (``u_report/ac_low``, four ``fa_1`` cells of about 1.1 ns each and a
carry chain after them), the lanes' error power and equalizer sums, and the
derotation CORDIC. Placement repair could not mend them::

    final |  32 | 1600 | 60 | 0 | 125 | +0.1% | -1.529 | -337.2 | -419.6 | 958 | u_report/ac_low\[0\]\[23\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The flow's netlist timed without wires (``make top-timing``: ss, fanout
buffered to 16, the flow's constraints in ``func``) gave the reason for an RTL
change after the freeze. Its worst slack was -0.727 ns on 67 endpoints.

Change
------

The square, equalizer and error power multipliers of the lanes stop their
carry-save trees at three or four rows, and the next cycle reduces the rest
ahead of its add. The error power's leading one is found by a prefix OR. The
report unit forms each group delay product as carry-save rows finished in the
next cycle, and the report FIFO adds its pushes before the late ``take``
selects the count. The derotation CORDIC adds both outcomes of each step and
lets the sign of *z* select one. No latency changed. The unit benches, the
twelve bench runs, coverage and the mutants pass (``make unit``, ``signoff run
--only lock,design,bench,coverage,mutants``). The ``rtl`` and ``equiv`` checks
need the final database of this RTL and were not run.

Builds
------

Three builds judged the change and two flow changes at the global route, all
from this machine's empty build folders. The first is the flow of commit
00058ad on the frozen RTL, 8 threads. The second restarted that build's
repaired database at the clock tree with a buffer beside each clock port and
resistance-aware layer assignment in the global-route stage, 3 threads; it
also kept delay cells out of setup repair, a rule that a probe of placement
repair showed to gain nothing (-1.62 ns against -1.55 ns) and that was not
kept. The third built the changed RTL from synthesis with both flow changes,
4 threads. Timing is setup at ss in ``func``, except at the clock tree, whose
stage report leaves ``test_mode`` and ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - Stage
     - Frozen RTL
     - Frozen RTL, port buffers and resistance-aware route
     - Changed RTL, both flow changes
   * - Cells at synthesis
     - 87,863
     - 87,863
     - 92,634
   * - No-wire worst slack (ns)
     - -0.727
     - -0.727
     - +1.152
   * - Placement repair WNS / TNS (ns)
     - -1.55 / -429
     - same database
     - -0.39 / -15.5
   * - Clock tree, after its repair
     - -1.40 / -297
     - -1.40 / -285
     - -0.38 / -3.4
   * - core_clk latency at ss after the tree (ns)
     - 4.35 to 5.66
     - 3.52 to 4.74
     - 4.03 to 5.10
   * - First global route, overflow
     - 170
     - 91
     - 33
   * - Global route after repair
     - -1.81 / -550
     - -1.85 / -491
     - -0.68 / -97
   * - Guides stage route, congested guides
     - -2.38 / -1,642, none of 921,228
     - -2.21 / -1,557, none of 921,209
     - -1.36 / -616, none of 929,106

The port buffers remove the core_clk port's slew miss (1.75 ns on
``clkbuf_0_core_clk/A`` against 1.5) and about 0.9 ns of latency. The
resistance-aware route halves the first route's overflow and leaves setup
after repair within noise. The RTL change gains more than 1 ns at every
stage.

The guides stage routes the repaired database again with lower layer
adjustments, and its route costs setup that the global-route stage's own
route did not (-1.36 ns against -0.68 ns on the changed RTL). That loss is
open.

Global placement of the changed RTL
-----------------------------------

The first global placement of the changed netlist diverged without going
back to a snapshot. The placer sized its bin grid from the smaller average
cell (11.1 um² against 11.5) at 512 x 512 bins of 6.0 x 3.7 um, and the
wirelength rose from 4.8 m to 32 m with the overflow near 0.3 for over 2,000
iterations::

      470 |   0.2856 |  2.202195e+07 |  +28.31% |  5.68e-08 |
     2440 |   0.4166 |  3.619547e+07 |   -0.69% |  2.37e-08 |

Target densities of 0.55 and 0.60 diverged the same way. With the grid held
at 256 x 256, the grid that the frozen netlist got, the first pass converged
at iteration 446 with an overflow of 0.0997 and 4.17 m of wire. The flow now
holds the grid at that size.

First router iterations
-----------------------

The changed RTL's guides database was routed for iterations 0 and 1 only, as
a probe on 7 threads, to compare its start with the frozen RTL's route
(runs/route-iterations.rst). The changed RTL starts a little worse, in line
with its 5% more cells:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Frozen RTL (10 threads)
     - Changed RTL (7 threads)
   * - 0
     - 135,476
     - 146,292 (21 minutes)
   * - 1
     - 98,693
     - 108,380 (21 minutes)

A second probe padded the grant unit's 6,764 cells by one site on each side.
The global placer did not take the padding (its iterations, overflow and
wirelength equalled the unpadded run's), and legalization moved cells only a
little more (213,308 um in all against 209,651 um), so the probe was stopped
at the global route and not routed.

Not run
-------

The changed RTL was not routed in detail, so no sign-off figure comes from it.
Its equivalence with the final netlist, the gate-level bench and the size check
on the final database wait for that run.
