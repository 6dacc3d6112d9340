Grant unit map decodes
======================

The grant unit keeps two minislot maps of 256 bits each, one for granted
minislots and one for probe minislots, so 1,024 flops in all. A grant left
the FIFO into ``write_first`` and ``write_end``, and in the next cycle one
decode of those 17 flops (``at_least`` over 256 positions) set the grant's
range in the map. A lookup read each map through one-hot forms of
``decode_minislot``. Every decode net therefore reached across the whole map.
Synthesis buffered the nets to about ten loads each, but the loads of one
buffer lay anywhere in the map.

Markers
-------

``scripts/marker_map.py`` (``openroad -python``) reads the router's marker
report and the routed database, keeps the markers of a window, and groups the
nets that they touch by the registers that feed them and the registers that
they feed. Each net is listed with its driver, fanout and bounding box in a
table beside the summary. On run 2 of route-changed.rst (routed 36% outline,
window x 500 to 700 um, y 1,700 to 1,900 um), with that run's databases in
``build/flow``::

    MER_MARKER_DB=build/flow/droute/droute.odb MER_MARKER_REPORT=build/flow/droute/drc.rpt \
      MER_MARKER_WINDOW=500,1700,700,1900 MER_MARKER_TABLE=build/markers.csv \
      openroad -python -no_splash -exit scripts/marker_map.py

    marker-map: 11571 markers, 4690 in x 500 to 700 um, y 1700 to 1900 um
    marker-map:     2746 Short on met1
    marker-map:      899 Short on met2
    marker-map:     8952 u_grant
    marker-map:   markers  nets  fanout  span um  unit: registers in -> registers out
    marker-map:      3323   183      11      144  u_grant: write_first -> map_granted,map_probe
    marker-map:      3144   183      10      197  u_grant: write_end -> map_granted,map_probe
    marker-map:       564   108      10      287  u_grant: write_end,write_first -> map_granted,map_probe
    marker-map:       495    75      20      518  u_grant: decode_minislot -> cand_granted,cand_probe
    marker-map:       432    13      11      240  u_grant: write_first -> cand_granted,cand_probe,map_granted,map_probe
    marker-map:       140    27       2      221  u_grant: decode_minislot,map_probe -> cand_probe
    marker-map:        56     7      10      222  u_grant: write_copy,write_probe,write_valid -> map_probe
    marker-map:        43     7      10      268  u_grant: clear_copy,clear_pending,state -> map_granted
    marker-map:     150 u_grant/_1570_ from u_grant/_5389_ (clkbuf_1), fanout 10, box 557,1748 to 643,1794 um, span 106 um

A marker counts once for each net that it touches. The window's markers
touch 730 nets 9,181 times, and 716 of those nets (8,952 counts) belong to
the grant unit:

.. list-table::
   :header-rows: 1

   * - Source of the net
     - Nets
     - Marker counts
   * - range decode, ``write_first`` and ``write_end``
     - 522
     - 7,808
   * - lookup, ``decode_minislot``
     - 134
     - 848
   * - write and clear enables
     - 36
     - 202
   * - other grant unit nets
     - 24
     - 94

The span is the longest distance from a net's driver to one of its loads.

Fix
---

The maps are now 16 slices of 16 minislots (``rtl/mer_grant_slice.sv``,
``u_grant.gen_slice[i].u_slice``, listed in ``design.json``). In the cycle in
which a grant leaves the FIFO, every slice registers its own copy of the
grant's span, clamped to its 16 minislots (5 bits each for the start and the
end), of the write enable of each copy, of the probe bit and of the clear
enable of each copy. The lookup registers its own copy of the minislot in
every slice when the decode stage loads. Each slice then decodes from its
own flops into its own 64 map flops, and the unit ORs the 16 slices' lookup
bits. ``write_first`` and ``write_end`` stay in the unit for the lookup of a
grant that is still in the write stage. Every cycle's behaviour is unchanged,
and the clear enables are set in reset as the walk that they copy is.

The clamp of a grant's end to each slice follows the adder that forms the
end, in the cycle of the FIFO read. ``make grant-synth``, once it kept the
slices apart as the flow does, put that path at 6.295 ns against its limit
of 6.0 ns (5.138 ns before the slices)::

    path_report: FAIL write_end arrives at 6.295 ns, over 6.0 ns

The FIFO now sums the end of each of its four entries ahead of the read
select, and the worst register path is 5.421 ns::

    path_report: PASS worst register path 5.421 ns (gen_slice[5].u_slice.write_to )

The flow keeps every module's hierarchy, so synthesis cannot merge the copies
of different slices. The netlist of ``make flow-synth`` holds all 16 slices
with their copies: 80 bits of the start (79, because slice 15 can never start
past its own minislots, so that bit is constant), 80 of the end, 32 write
enables, 32 clear enables, 16 probe bits, 16 lookup hits and 64 lookup bits.

Fanout before and after
-----------------------

``scripts/decode_fanout.py`` counts, for each register that writes the maps or
selects their read, the loads of its own net, the nets of its logic cone up
to the next registers and their largest fanout, the map flops that the cone
writes and, for a lookup select, the map flops whose read it gates. On a
placed database it also gives the longest span of the register's own net and
of a net of its cone (``MER_FANOUT_DB=build/flow/place/place.odb openroad
-python -no_splash -exit scripts/decode_fanout.py``). The run 2 figures come
from its synthesis and placement databases, the new ones from this change's
``make flow-synth`` and ``make flow-place``.

.. list-table::
   :header-rows: 1

   * - Registers, run 2
     - Flops
     - Map flops written
     - Cone nets, largest fanout
     - Longest span, mean (um)
     - Registers, this change
     - Flops
     - Map flops written
     - Cone nets, largest fanout
     - Longest span, mean (um)
   * - ``write_first``
     - 8
     - 1,020
     - 2,675, 11
     - 293, 25
     - ``write_from`` of a slice
     - 79
     - 64
     - 2,534, 10
     - 190, 17
   * - ``write_end``
     - 9
     - 1,024
     - 2,666, 11
     - 293, 26
     - ``write_to`` of a slice
     - 80
     - 64
     - 2,669, 10
     - 220, 16
   * - ``write_valid``, ``write_copy``
     - 2
     - 1,024
     - 2,288 and 2,211, 10
     - 1,004 and 320, 11
     - ``write_enable`` of a slice
     - 32
     - 32
     - 2,222, 10
     - 210, 11
   * - ``clear_pending``, ``clear_copy``
     - 2
     - 1,024
     - 1,147 each, 10
     - 400, 15
     - ``clear_enable`` of a slice
     - 32
     - 32
     - 1,174, 10
     - 140, 14
   * - ``write_probe``
     - 1
     - 512
     - 1,106, 10
     - 341, 11
     - ``write_probe`` of a slice
     - 16
     - 32
     - 1,126, 10
     - 123, 10
   * - ``decode_minislot`` (lookup)
     - 8
     - reads at least 700
     - 1,214, 11
     - 1,303, 79
     - ``select_low``, ``select_hit`` of a slice
     - 64, 16
     - reads 64
     - 927 and 288, 10
     - 668, 41 and 69

The cone counts add up the nets of all registers of a row. Synthesis had
already buffered the old decode to about ten loads a net, so the largest
fanout hardly changes. What changes is the reach of each driver: a register
of a slice writes 32 or 64 map flops and selects the read of 64, where one of
the unit's registers wrote all 1,024 and selected the read of at least 700.
The spans come from the placement of each netlist on the 36% outline (run 2's
placement database, and ``make flow-place`` on 4 threads of the slices'
first netlist, whose slices equal the final ones; the final netlist does not
place with the flow as it stands, see below).

Cells
-----

Every synthesis ran ``make flow-synth`` on this machine. The netlist without
the unread logic was synthesized a second time from its commit in a build
folder of its own and gave the same 91,737 cells and area. Cell areas leave
out the ten SRAMs, and the grant unit's figures include its slices and the
profile SRAM wrappers' own cells.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Cell area (um²)
     - Grant unit cells
     - Grant unit area (um²)
   * - changed RTL, run 2
     - 92,634
     - 13,329
     - 889,503
     - 6,764
     - not split out
   * - unread logic removed
     - 91,737
     - 12,750
     - 877,836
     - 6,763
     - 65,667
   * - map slices, FIFO ends summed ahead
     - 91,309
     - 13,069
     - 886,207
     - 7,264
     - 79,070

The slices add 319 registers and grow the grant unit by 501 cells and
13,403 um² (20%). The total grows by far less, because synthesis maps
untouched units differently from one netlist to the next: lane 1's
derotation CORDIC, with the same RTL, came out at 5,539 cells in one run and
5,191 in another. Totals therefore vary by some hundreds of cells between
runs of this flow, and only the grant unit's figures measure this change.
The unread output probe passes on the new netlist (91,401 cells after
flattening). Two syntheses of this final RTL gave the same cells, registers
and grant unit, but cell areas of 878,520 and 886,207 um², so the flow's
synthesis does not repeat its cell sizes outside the unit here. The table
gives the later one, from which the build folder's netlist comes.

Global placement
----------------

The first pass of global placement diverges on the final netlist (GPL-0307
at iteration 420 on 3 and on 4 threads, with equal figures), and also on the
netlist without the unread logic, while run 2's netlist converges with the
same flow at iteration 446 (overflow 0.0997)::

         420 |   0.1529 |  4.145245e+06 |   +3.34% |  1.28e-07 |
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The slices' first netlist (before the FIFO change) converged. The pass sits
at its edge for these netlists, so any RTL change may tip it either way. In
a copy of the flow whose first pass adds ``-max_phi_coef 1.0`` to
``global_placement`` (the default is 1.04), both the netlist without the
unread logic and the final netlist converge (iterations 2,050 and 2,056,
overflow 0.0999, 3.63 m and 3.44 m of wire against run 2's 4.17 m) and
``make flow-place`` completes. On that placement the final netlist's range
decode nets reach at most 151 um (mean 15 um) and the lookup's at most
268 um. The flow was not changed here.

These placements ran on the 36% three-row floorplan. On the 45% two-row
floorplan, whose global placement holds the capture corridor with fixed
cells in place of its region, the final netlist converges without the
option: the CI rehearsal of commit 19ba37d (``make ci`` in a clean clone,
8 threads) placed it and passed ``flow-check`` (runs/floorplan-rows.rst).

Verification
------------

``make unit`` passes, the grant bench with both lane widths among it. Its
model of the maps is independent of the RTL's structure, and it catches an
inverted start compare in one slice (tried by hand on minislot 57).

``signoff run signoff/mer.toml -j 4 --only lock,design,bench,coverage,mutants``
at first left one mutant alive: ``'5'(i) >= write_from' inverted`` in slice
3, bit 9. The workload's grants run back to back, so the next grant of a
frame sets any minislot that this mutant drops. A second segment of the
``grants`` run (``tests/cases/grants/seg1``, written by
``model/gen_cases.py``) now sweeps the map: all 256 minislots in three
one-symbol frames, the first two granting alternate runs of four minislots,
so that every minislot is the lowest or highest granted one of a frame or
lies in a gap between grants, and the third with grants of 16 across the
slice edges. The mutant is caught by that run, and the RTL is unchanged by
it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass, ``bench_subcarrier_msps`` 164
   * - coverage
     - lines 98.6% (1,508 of 1,529), branches 97.7% (733 of 750)
   * - mutants
     - 30 of 30 caught, 19 of 20 in control logic (the known
       ``u_regs.symbols[21]`` survivor)

The table gives the run on the final RTL. The new segment raises the RTL
simulation time of the twelve runs from 24.2 s to between 29.6 and 35.5 s
over three such runs (the figure follows the machine's load), close to the
40 s that the sign-off command asks for all runs together.

Not checked
-----------

The layout was not routed on this netlist, so whether the markers in the
grant unit fall is not known. Only placement was run, for the spans above,
and timing was checked only without wires, in ``make grant-synth``. The
flow's global placement fails on the final netlist, as described above,
and ``flow-ci`` will fail with it until the first pass is changed. The
slices cost 13,403 um² in the grant unit, which the outline's utilization
must absorb.
