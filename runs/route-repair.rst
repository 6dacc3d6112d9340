Repair after routing, and the sample clock's registers
=====================================================

The sign-off of 6fab9f0's routed database (runs/route-45.rst) left setup,
hold, slew, capacitance, the sample clock's skew and the antenna rule open,
and seven checks could not read its netlist. This record gives the changes
made against those misses, the probes that shaped them, and the ``make
signoff`` run of commit eeed202 that judged them.

The sample clock's ungated registers
------------------------------------

Read on the final database of 6fab9f0 with sign-off's SPEF at ss
(a probe script, not committed), the ``sample_clk`` tree was::

    u_capture/u_stage1_gate/u_cell/CLK           arr 2.368 slew 0.350
    u_capture/stage1_data[83]$_DFF_P_/CLK        arr 3.599 slew 0.076
    clkbuf_0_sample_clk_regs/A                   arr 2.873 slew 0.068
    clkbuf_1_0_0_sample_clk_regs/A               arr 3.614 slew 0.700
    u_capture/stage1_valid$_DFF_PN0_/CLK         arr 4.430 slew 0.504
    u_capture/cap_out_valid$_DFF_PN0_/CLK        arr 4.252 slew 0.383
    u_sample_reset_sync/sync_meta$_DFF_PN0_/CLK  arr 4.820 slew 1.067
    u_sample_reset_sync/sync_out$_DFF_PN0_/CLK   arr 4.229 slew 0.379

The tree builder gives the four registers that no capture gate drives a
tree of their own, rooted beside the reset synchronizer at x = 2,197 µm,
and it put the west valid flag (x = 162 µm) and the synchronizer's first
stage (x = 2,187 µm) on one leaf at x = 756 µm. That leaf's 2 mm of wire
made the port skew (0.765 ns) and the clock-pin slew (744 ps at tt) that
sign-off reported. Commit 5c53d8f gives each such register a ``clkbuf_4``
leaf beside it, fed from the input net of the nearest capture gate, and
pads it to the latest gated register (doc/plan.rst, Clock tree). On the
repair database of 6fab9f0 (clock tree stage alone, 8 threads) the four
pins came to 3.375 to 3.412 ns at ss against the gated registers' latest
3.434 ns, with 16 pads; seven builder buffers were left without a load and
removed.

Repair after routing
--------------------

The ``postroute`` stage (commits 5c74c5b, 54ad440, b9c0828) repairs on the
extracted detailed route. It was tried on the routed database of 6fab9f0
(the final database with its fill removed, 4 to 6 threads) before the run
below. Three faults came up, each fixed in the stage and in the ECO, which
shares its procedures:

#. OpenRCX changes the wires of the session's database: the detailed router
   then stopped on non-orthogonal wires (DRT-1010), as the finishing
   stage's comment had already noted for its patches. Extraction runs in a
   session of its own (``flow/tcl/postroute_extract.tcl``).
#. The router stopped with DRT-1231 on ``u_regs/stalls[16]`` ``RESET_B``,
   a pin that the repair had not touched, in the ECO's route as well as in
   this stage. The error's own message holds only its code, so the retry
   reads the pin from the router's log, destroys the wires of that cell's
   signal nets and routes again; the second attempt passed the pin access
   step in both.
#. The router kept the loaded wires and stalled on the rerouted nets: the
   ECO route of 6fab9f0 at 4,884 markers and this stage at 2,046, 4,853 of
   the ECO's markers on nets that the repair had changed. A whole global
   route before the incremental one, so that the changed nets' guides count
   the other nets' demand, did not end that stall on its own. After a round
   that leaves markers, every net that a marker names now loses its wires
   and is routed again. On the ECO route of 6fab9f0 that gave::

       route round 1: 4884 markers
       route round 1: 2727 nets named by markers lose their wires
       17228. 3838. 2804. 913. 412. 241. 128. 103. 68.   (round 2)
       route round 2: 68 markers
       630. 366. 299. 200. 185. 148. 146. 144. 144.     (round 3)

   Round 2 was still falling after its eighth iteration, so a round now
   has up to 15 (b9c0828).

On the first trial the repair of 6fab9f0's route gave, by the stage's own
nominal extraction::

    routed database        setup -0.27 ns, hold -0.08 ns, 25 slew and 21 capacitance misses
    40 SRAM outputs over 80% of 27.56 fF buffered
    after setup repair     setup +0.17 ns (138 resized, 3 buffers, 6 clones, 33 pin swaps)
    after hold repair      hold +0.05 ns (13 buffers)

The timing after each repair keeps the extracted parasitics of a net that
the repair buffered, so the misses that it still lists on those nets (the
40 SRAM outputs among them) are stale until the finishing stage extracts the
new route.

The run of eeed202
------------------

``make signoff`` of eeed202 ran in a clean clone on 8 threads (10 for the
detailed router). Its build folder kept, by their stamps, synthesis to
placement repair from the run of 6fab9f0 and the clock tree to the detailed
route from a ``make flow-droute`` of 5c74c5b in that clone, whose inputs to
those stages are the same; a first ``make signoff`` of b9c0828 stopped in
the postroute stage (below), and this one redid that stage and everything
after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree
     - ``core_clk`` 4.707 to 4.941 ns at ss on a global route of the tree,
       skew 0.234; the four ungated ``sample_clk`` registers at 3.375 to
       3.412 ns against 3.434 (16 pads)
   * - global route
     - overflow 15 before repair, 21 after; WNS +0.04 ns, hold +0.06 ns
   * - guides
     - no overflow, 945,604 guides, none congested
   * - detailed route
     - 80,840 markers at iteration 0, none at iteration 21; its antenna
       round gave 891 nets new diodes and ended its 20 iterations at 6
       markers, with 46 nets over the rule by its own check
   * - postroute, repair
     - nominal extraction: setup -0.23 ns, hold +0.04 ns; 45 SRAM outputs
       buffered; setup +0.035 ns after repair (199 resized, 8 split-load
       buffers, 7 clones, 66 pin swaps); hold +0.05 ns; 256 cells
       legalized, the farthest 179.5 µm from where the repair put it; 753
       nets lost their wires
   * - postroute, route
     - 4,325 markers at iteration 0, none at iteration 11 of the first
       round; antenna rounds: 405 diodes on 127 nets (112 removed for want
       of room) and 71 on 22, each rerouted to zero markers; 55, 12 and 7
       nets over the rule by its own check
   * - finishing
     - the flow's nominal extraction read -2.91 ns of setup

The first ``make signoff`` of b9c0828 stopped there with a crash of
repair_antennas in setDiodeLoc, where the detailed-route stage had removed
diodes and left gaps below the highest name; eeed202 holds the free names,
as the ECO's rounds did.

Sign-off::

    SIGNOFF FAIL mer-base (not signed off): 17 passed; failed: gatesim, equiv,
    structure, crossings, power, ir, parasitics, clocks; open: rtl, antenna,
    slack, electrical

The eight failed checks failed only on their pending rows, which named the
faults of 6fab9f0 and which no longer fail: the netlist reads, every net has
parasitics, and the clock tree passes. Routing, DRC, LVS, the outline goal
and the drop (0.469%, 8.4 mV) pass. What is left:

* setup -3.234 ns at ss in func, 180 of 28,884 endpoints. The worst path
  runs through ``clone4571``, which the postroute repair cloned from
  ``u_phase/u_vector/_8171_`` and the legalizer placed 270 µm away, so that
  ``_8168_`` (an ``a21oi_1``) drives 0.125 pF; the next paths run through
  ``clone4568`` and ``clone4569`` (-1.17 ns), copies of the inverter
  ``u_report/u_fifo/_4341_`` placed about 100 µm from it, which lengthen
  its input net, driven by ``_4340_``, to 0.2 pF. ``clone4571`` and
  ``split4565`` drive nothing but antenna diodes, read from the final
  database. Setup is met at tt (+2.344 ns) and ff
  (+2.954 ns) and in shift.
* 78 slew pins at ss (worst ``clone4571/A`` 3.989 ns) and 7 capacitance
  pins (``split4565/X``, a split-load buffer, 194.3 fF against 81.49),
  all from the same repair moves;
* 7 nets over an antenna rule;
* the rtl check: 481 of 13,138 registers not proved equal, where 313 RTL
  registers and 197 netlist registers have no partner after synthesis
  merged and renamed registers. Outputs, clocks, resets and macro inputs
  are proved equal.

Hold is met at every corner and in both modes (+0.056 ns at ff). The
project's scripts on the same database: ``make clock-skew`` passed
(``core_clk`` 0.362 ns at ss and 0.210 at tt against 0.37, ``sample_clk``
0.194 and 0.098 against 0.29, ``fabric_clk`` 0.032 and 0.021), ``make
scan-shift`` passed on all ten chains, ``make four-state`` and ``make
utilization`` (44.5%) passed, and ``make handoff-check-mer`` passed all
91 checks of the base's views, the abstract's obstructions over the whole
die among them (commit 73751ee).

The ECO stage of the same ``make signoff`` then repaired that database at
60 ps of hold uncertainty and 1.0 ns of transition, on sign-off's SPEF, by
its own timing::

    base database          setup TNS -41.50 ns at ss, hold TNS 0, 2,603 slew and 7 capacitance misses
    after transition repair        TNS -28.09, 353 slew and 1 capacitance misses
    after setup repair             TNS -1.95, 352 and 1
    after hold repair              TNS -1.95, hold TNS 0, 352 and 1
    ECO: 164 cells added, 293 resized, 183 moved, 0 removed; 640 touched of 106385, 0.60% (at most 3%)

1,060 nets lost their wires for the ECO's route, which was still running
when this record was written; its route, antenna rounds and sign-off are
not in it.

Commit d729988 repairs setup on routed wires by sizing and pin swaps only
(``-skip_gate_cloning -skip_buffering``), in the postroute stage and in the
ECO. It has not been run. A probe of the postroute stage with cloning
alone left out, on the same detailed route, was still running.
