Repair after routing, and the sample clock's registers
=====================================================

The sign-off of 6fab9f0's routed database (runs/route-45.rst) left setup,
hold, slew, capacitance, the sample clock's skew and the antenna rule open,
and seven checks could not read its netlist. This record gives the changes
made against those misses, the probes that shaped them, and the ``make
signoff`` run of commit COMMIT that judged them.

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

The run of COMMIT
-----------------

RUNRESULTS
