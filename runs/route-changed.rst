Route of the changed RTL and its whole sign-off
=============================================

The changed RTL (runs/timing-change.rst) built with ``make signoff`` from a
clean clone of commit 69d2195 in an empty build folder, then twice more from
the detailed-route stage's first pass after two flow fixes. Probes that ran
beside it are in runs/route-probes.rst.

Build
-----

Command, in the clone::

    make signoff FLOW_THREADS=8 FLOW_ROUTE_THREADS=12 FLOW_ROUTE_ITERATIONS=7 \
      FLOW_ANTENNA_ITERATIONS=2 THREADS=12

Synthesis to the guides stage took 46 minutes and gave the same figures as an
earlier build of the same RTL and flow on 4 threads. Timing is from the
stages' own reports in ``func``, setup at ss_100C_1v60, hold at ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold
     - Overflow
   * - repair after placement
     - -0.39 / -15.5
     - -0.11 before hold repair
     - not routed
   * - clock tree, after its repair
     - -0.38 / -3.4
     - met with 50 ps margin
     - not routed
   * - global route after repair
     - -0.68 / -97.3
     - met with 60 ps margin
     - 33 in the layer totals
   * - guides stage route
     - -1.36 / -616
     - met with 70 ps margin
     - none in the layer totals, 30 gcells listed one track over; no
       congested guide of 929,106

The core clock's latency after the tree was 4.03 to 5.10 ns at ss.

Detailed route
--------------

Iterations 0 to 7 on 12 threads, 90 minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 146,292
     - 108,380
     - 105,000
     - 40,533
     - 20,133
     - 13,533
     - 10,387
     - 8,520

The first two counts equal those of a probe on 7 threads, so the router's
result did not depend on its thread count here.

The antenna round then stopped the stage: a repair diode overlapped a
capture clock buffer, the placement check's marker named both cells, and
the stage took the buffer for a diode that it could not remove. make
deleted the stage's database, but the first pass was kept in
``droute/routed.odb``. Commit ad57ebf removes the diodes that any marker
names and lets the stage resume from that pass (``FLOW_ROUTE_RESUME=1``).

Run 1: antenna round without a new route (flow of ad57ebf)
----------------------------------------------------------

The resumed stage found 784 nets over their antenna ratio, inserted diodes
for 1,351 violations, removed 134 that its legalization could not place, and
routed two iterations more (8,544 and 8,547 violations). The antenna check
after it was identical to the one before it. The whole sign-off run read the
final database and GDS (44 minutes)::

    SIGNOFF OPEN mer-base (not signed off): 21 passed; open: routing, antenna, drc, lvs, parasitics, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Run 1
   * - routing, LVS
     - 1,342 signal nets open, each at a diode of the antenna round; 200 LVS
       shorts
   * - antenna
     - 784 nets
   * - setup in ``func``
     - -2.89 ns at ss (1,538 of 29,328 endpoints, worst
       ``u_grant/decode_minislot[0]`` to ``u_grant/cand_granted``)
   * - hold
     - met in ``func``; removal -0.26 ns at ss in ``shift`` from
       ``sample_rst_n``
   * - clocks
     - port skew passes; clock pin slew 163 ps at tt on 2 pins
   * - electrical
     - 4,995 pins over the slew limit and 579 over capacitance at ss
   * - size, equivalence, gate-level simulation, crossings, IR drop, power
     - pass (216.0 mW)

The router keeps a routed net's wires and only repairs markers, so it never
reached the new diodes. Commit b886f96 runs the round inside an incremental
global route and destroys the wires of each net that got a new diode, so
that those nets are routed again.

Run 2: antenna round with a new route (flow of b886f96)
-------------------------------------------------------

The same first pass, resumed in a build folder of its own with the stages
before it copied (commit 09bbd35 also changed the global-route and guides
stages, on paths that this build did not take: its guides route raised no
congestion warning and its global-route stage removed no diode). The round
destroyed the wires of 1,305 nets, and the second pass went 41,319, 12,456,
11,571 violations; 205 nets were left over their antenna ratio. The
finishing stage's own report on the extracted layout gave setup -8.10 ns and
hold -0.06 ns. The whole sign-off run (40 minutes)::

    SIGNOFF FAIL mer-base (not signed off): 21 passed; failed: parasitics; open: routing, antenna, drc, lvs, slack, clocks, electrical

Parasitics failed only because its pending row named a miss that no longer
exists: every net is now annotated, and the row was removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 2
   * - routing
     - no open net; 5,464 met1 shorts and other spacing and short markers
   * - LVS
     - 560 shorts, no open
   * - DRC
     - 15 of 18 items fail, m1.2 (1,434 shapes) the largest
   * - antenna
     - 205 nets
   * - setup in ``func``
     - -9.30 ns at ss (2,297 endpoints, worst lane 0's
       ``u_equalize_i/rows[4]`` to ``z_value[2]``), -0.57 ns at tt
   * - hold
     - -0.03 ns at ff and -0.02 ns at tt on lane 1 ``stage_info``; removal
       -0.25 ns at ss in ``shift`` from ``sample_rst_n``
   * - clocks
     - port skew passes; clock pin slew 229 ps at tt on 2 pins
   * - electrical
     - 7,494 pins over the slew limit (worst 20.3 ns at a diode of the
       round), 747 over capacitance (worst 1,425 fF) at ss
   * - size, equivalence, gate-level simulation, crossings, IR drop, power,
       parasitics
     - pass (217.5 mW)

On the final database of run 2, ``make scan-shift`` (ten chains), ``make
four-state`` and ``make utilization`` (35.7%) passed, and so they did on
run 1. ``runs/signoff.csv`` and ``signoff/mer.sources.toml`` come from run 2.

The new route of the 1,305 nets closed every open, but the two iterations
left to it routed some of them with long detours, which set the slew,
capacitance and setup misses of run 2. Run 1 shows what the layout gives
without them: -2.89 ns of setup, most of it in the grant unit and the
lanes. The router's markers, 11,571 left, crowd in the grant unit as on the
frozen RTL.

Not done
--------

- A route with more antenna-round iterations, or with diodes placed before
  detailed routing, to keep the rerouted nets short.
- The grant unit's crowding (runs/route-probes.rst: a placement screen made
  it worse).
- Setup at ss, the hold and removal misses, and the ECO.
