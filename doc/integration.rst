HARMONICA-MER integration guide
===============================

``mer_top`` is a hard macro in sky130hd. It takes post-FFT subcarriers and
minislot grants on ``core_clk`` (82 MHz), sends MER and group delay reports on
``core_clk``, passes a 128-bit capture bus through on ``sample_clk`` (102.4
MHz) and serves the host on an AHB-Lite slave on ``fabric_clk`` (50 MHz).
Every output comes from a flop, and every input reaches a flop in the cycle in
which it arrives, the handshake and bus control inputs (such as ``sc_tvalid``,
``rpt_tready`` and ``ahb_hsel``) through logic, within the port budgets below.
Ten SRAMs block met1 to met4 over their area, and met5 carries only the supply
straps, which are the block's supply pins.

The ports and registers are defined in ``doc/interface.rst`` and the
behaviour in ``doc/plan.rst``. The block is not signed off yet. The views
described here come from the final database of ``make signoff`` at commit
7db3406 (``runs/signoff-7db3406.rst``), the current design, on the
specification's 45% outline. It is routed with LVS clean and meets hold at
every corner, but misses setup at ss (-0.287 ns), has 17 slew misses at ss
on lane 1's SRAM address pins, two antenna nets, six clock pins over the
clock slew limit at tt and one DRC marker (``signoff/pending``). The
``ahb_*`` pins are on the north edge at x = 17 to 72 µm and the ``gnt_*``
pins at x = 762 to 791 µm.

Hand-off views
--------------

``make handoff`` writes the views of the base layout to
``build/handoff/mer/`` and those of the ECO layout to
``build/handoff/mer_eco/``, and checks each set against its database. ``make
signoff`` writes the base views as part of its build. The views are not kept
in the repository.

.. list-table::
   :header-rows: 1

   * - File (base)
     - Contents
   * - ``mer.gds``
     - layout, top cell ``mer_top``
   * - ``mer.lef``
     - abstract with the signal pins on their layers, the whole outline
       obstructed on the wells, li1 and met1 to met4, and the met5 supply
       straps as the ``VDD`` and ``VSS`` pins
   * - ``mer.v``, ``mer_power.v``
     - netlist without supply pins (fill and tap cells left out, for timing)
       and with them (every cell, for LVS)
   * - ``mer_ss.spef``, ``mer_tt.spef``, ``mer_ff.spef``
     - parasitics extracted with the PDK's OpenRCX rules (max at ss, nom at
       tt, min at ff)
   * - ``mer_func.sdc``, ``mer_shift.sdc``
     - constraints of the two modes, with the port delays resolved against
       the extracted layout
   * - ``mer_ss.lib``, ``mer_tt.lib``, ``mer_ff.lib``
     - timing models of ``mer_top`` at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95, libraries ``mer_ss``, ``mer_tt`` and ``mer_ff``
   * - ``mer_pins.txt``
     - pin order file, with the edge, layer and position of every signal pin

The parasitics are extracted by the hand-off rules themselves and are not
copied from the sign-off output, so the views depend only on the database.
The ECO views carry the prefix ``mer_eco`` and the same cell name.

The timing models are written from the ``func`` constraints without their
driving cells, so that no arc contains the delay of a driver that your own
netlist already has. Each corner is written in a session of its own, because
a session with several corners gives the fast model the slow delays. Note the
following when you use them:

- They hold the block's own derates (5% on cells and nets, 10% on the SRAMs),
  so exclude ``mer_top`` from your chip derates.
- The input requirements are scalars taken at an ideal input transition.
  The block was closed with a ``sky130_fd_sc_hd__buf_4`` driver on every
  input, and your drivers should be as strong.
- They cover the ``func`` mode only. Time ``shift`` on ``mer.v`` with the
  SPEF and ``mer_shift.sdc``.
- Inputs that the block does not read (``ahb_hburst``, ``ahb_hprot``,
  ``ahb_htrans[0]``, ``gnt_data[31:30]``) and ``test_mode`` and ``scan_en``
  have no setup arc.
- They carry no power data and the abstract carries no antenna data.

``make handoff-check-mer`` reads every view back and compares it with the
database: the abstract's size, pins, supply straps and obstructions in
OpenROAD, the pin order file, both netlists (port, instance and supply pin
counts), each mode's SDC and each corner's SPEF on the netlist in OpenSTA
(no warning, every driver with a load annotated), the three models (pins,
corner voltages, clock arcs faster at ff than at tt and at tt than at ss) and
the GDS in KLayout. ``make handoff-check-fails`` shows every check failing on
a copy of the views with a fault in each. On 7db3406 all 91 checks passed.
On the earlier run 2 (``runs/route-changed.rst``), the hand-off netlist,
SDC and SPEF gave a setup slack of -9.27 ns at ss and a hold slack of
-0.025 ns at ff in ``func``, against the -9.30 and -0.03 ns of that run's
sign-off; that comparison has not been repeated on a later run.

Outline and pins
----------------

Pins sit on met2 on the north edge and on met3 on the west and east edges.
No pin is placed on the south edge, which the capture corridor takes. The
outline and pins will change with the floorplan at the 45% outline (the
sign-off goal of at most 5,442,000 µm² of die), so this section is generated
from the views. Run ``make integration-layout INTEGRATION_SOURCE="..."`` on a
new layout and commit the result.

.. include:: integration_layout.inc

Clocks
------

The three clocks are asynchronous to each other. Core and fabric exchange
data only through the four-phase register handshake, with two-flop
synchronizers on request and acknowledge, and the sample domain has no path
to another domain.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - Uncertainty, setup / hold
     - ``shift`` period
   * - ``core_clk``
     - 12.195 ns
     - 0.37 / 0.04 ns
     - 40 ns
   * - ``sample_clk``
     - 9.7656 ns
     - 0.293 / 0.04 ns
     - 40 ns
   * - ``fabric_clk``
     - 20 ns
     - 0.60 / 0.04 ns
     - 40 ns

Each clock has one tree from its pin inside the block. The port delays of the
constraints count from the mean arrival of the clock at the block's
registers, so the budgets below hold only when your tree delivers the
neighbours' clock at that insertion delay. Balance your tree to the clock
insertion table of the previous section. On 7db3406 the core tree's
arrivals spread by 0.391 ns at ss, over the plan's 0.37 ns, and 0.264 ns at
tt, and the sample tree's by 0.063 ns at ss against 0.29 ns
(``make clock-skew``). The sign-off's port skew checks passed on every
clock.

Resets
------

Each domain has its own active-low reset, and a reset of one domain leaves
the ports of the other domains running. The only exception is that core-side
AHB accesses end with ERROR while the core is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum length
   * - ``core_rst_n``
     - asynchronous
     - asynchronous, through a two-flop synchronizer on ``core_clk``
     - 80 ns (4 ``fabric_clk`` periods)
   * - ``sample_rst_n``
     - asynchronous
     - asynchronous, through a two-flop synchronizer on ``sample_clk``
     - 29.3 ns (3 ``sample_clk`` periods)
   * - ``fabric_rst_n``
     - asynchronous
     - synchronous to ``fabric_clk``, as AHB-Lite requires
     - 40 ns (2 ``fabric_clk`` periods)

You must release ``fabric_rst_n`` on a ``fabric_clk`` edge, because it resets
the AHB port registers directly, without a synchronizer. It is timed as a bus
input with the AHB budget, recovery and removal included. ``core_rst_n`` and
``sample_rst_n`` reach only their synchronizers (and the fabric side's copy
of the core reset), and their delay is bounded to 10 ns in ``func`` in place
of a timing check against a clock.

The core reset must last 4 fabric periods because the fabric side copies it
through two data flops and must answer a waiting access with ERROR before
the release, whatever the phase of the two clocks. The core alone would need
3 core periods (36.6 ns). The sample reset needs the synchronizer's two
stages plus one period. The fabric reset must clock the fabric side's
acknowledge synchronizer, which has no reset, twice. After a core or fabric
reset, the host reads ``CORE_STATUS`` until it reads 0 before it uses the
core registers.

In ``shift``, ``test_mode`` bypasses the synchronizers, so each reset pin
reaches its registers directly. The tester must hold all three resets high
for the whole of shift, because a reset would clear the chains, and the
``shift`` constraints hold them at 1 by case analysis. The sign-off of
7db3406 passed every ``shift`` timing item.

Port budgets
------------

The block was closed with a ``sky130_fd_sc_hd__buf_4`` driving every input
and 20 fF on every output. The external delay is what your side of the path
may take, measured from the mean clock arrival at the block's registers. The
budget inside the block is the period less the external delay and the setup
uncertainty. The minimum external delay is 0 on every port, so your data
must not change before that clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, in / out
     - Inside the block, in / out
   * - ``sc_*``
     - ``core_clk``
     - 4.9 / 4.9 ns
     - 6.93 / 6.93 ns
   * - ``gnt_*``
     - ``core_clk``
     - 6.1 / 6.1 ns
     - 5.73 / 5.73 ns
   * - ``rpt_*``
     - ``core_clk``
     - 5.5 / 5.5 ns
     - 6.33 / 6.33 ns
   * - ``cap_in_*``
     - ``sample_clk``
     - 5.3 ns
     - 4.17 ns
   * - ``cap_out_*``
     - ``sample_clk``
     - 4.9 ns
     - 4.57 ns
   * - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - 9 / 9 ns
     - 10.4 / 10.4 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - clock of the chain
     - 4.9 ns (chains 0 to 8), 9 ns (chain 9)
     -
   * - every other port in ``shift``
     - 40 ns on every clock
     - 10 / 10 ns
     -

A stream's budget also applies to its handshake signal in the other
direction (``sc_tready``, ``gnt_ready`` and ``rpt_tready``). The port timing
table of the models gives what the layout needs at its pins.

Capture bus
-----------

The capture bus passes a 128-bit word from the ADC front end to its
receiver through two register stages on ``sample_clk``. A word sampled with
``cap_in_valid`` at 1 at an edge appears on ``cap_out_data`` with
``cap_out_valid`` at 1 after the next edge. The bus has no ready and no flow
control, and its data stages load only when a valid word enters them, so
``cap_out_data`` is defined only while ``cap_out_valid`` is 1.

The first stage sits within 300 µm of the ``cap_in_*`` pins at the south end
of the west edge, and the second within 300 µm of the ``cap_out_*`` pins at
the south end of the east edge. Between them the bus runs in the south
corridor, from which an exclusive region keeps all other logic. The
neighbours must meet the following:

- The front end sits by the south end of the west edge and drives
  ``cap_in_*`` from ``sample_clk`` flops, within 5.3 ns of the block's mean
  clock arrival and not before it.
- The receiver sits by the south end of the east edge and captures
  ``cap_out_*`` on ``sample_clk`` with 4.9 ns of its own path.
- Both take ``sample_clk`` from a tree balanced to the block's insertion
  delay, and treat ``sample_clk`` as asynchronous to the other clocks.
- The reset ``sample_rst_n`` lasts at least 29.3 ns. ``cap_out_valid``
  then stays 0 until the fourth edge after the release, and words at the
  first two edges after the release are dropped.

On 7db3406 two nets break an antenna rule inside the block, at the second
capture stage's clock gate and at a data input of one of lane 1's SRAMs
(``signoff/pending``). No port net is affected.

Supply connection
-----------------

Met1 rails feed the standard cells, vertical met4 straps (1.6 µm wide at a
pitch of 27.14 µm) run in the gaps and free regions, and horizontal met5
straps (1.6 µm wide, ``VDD`` and ``VSS`` each at a pitch of 27.2 µm, 13.6 µm
apart) cross the whole block and every SRAM (``flow/tcl/pdn.tcl``). The met5
straps connect to the met4 straps and to the SRAMs' vertical met4
``vccd1`` and ``vssd1`` bars where they cross them. The straps run to the
west and east edges and are the block's supply pins.

Your chip grid joins the block on met5 only. Run your met5 straps at the
same pitch and over the block's strap positions (the outline table gives the
lowest strap of each net), so that they overlap the block's straps, and feed
every strap at both its west and its east end, as the drop analysis
assumes. Met1 to met4 are obstructed over the whole outline. Met5 is left
open between the straps, but the specification reserves it for the chip
grid, so route no chip signal over the block.

IR drop
-------

The sign-off run of 7db3406 found a worst static drop of 8.95 mV, 0.497% of
1.80 V, with every met5 strap fed at both ends and a block power of
193.8 mW in the workload. The limit is 3% on each rail, counted from the
strap ends to the cell and macro pins, so the block takes about 17% of it.
If the 3% is your chip's budget from the supply pads, 2.50% (45.0 mV) is
left for your grid up to the strap ends. The power
and the drop are estimates (see the last section).

Scan and test pins
------------------

Full scan uses ten chains, each on one clock, stitched by the layout flow
after placement. ``scan_out`` is tied to 0 in the RTL, so the chain order
exists only in the netlist. ``make scan-shift`` on the final database of run
2 traced the chains and shifted through them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain (run 2)
   * - 0 to 7
     - ``core_clk``
     - 1,615 to 1,633
   * - 8
     - ``sample_clk``
     - 260
   * - 9
     - ``fabric_clk``
     - 86

.. list-table::
   :header-rows: 1

   * - Pin
     - In operation
     - In shift
   * - ``test_mode``
     - tie to 0
     - 1, which opens every clock gate and bypasses the reset synchronizers
   * - ``scan_en``
     - tie to 0
     - 1, so that every scan flop loads from its chain neighbour
   * - ``core_rst_n``, ``sample_rst_n``, ``fabric_rst_n``
     - as in the reset section
     - held at 1
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ordinary flop inputs and outputs with the budgets above
     - driven and strobed by the tester 10 ns from its clock edge

In ``shift`` every clock runs at 40 ns (25 MHz). No chain mixes clocks and
no chain ends on the first stage of a synchronizer. The scan shift check is
a two-state simulation of shifting only, so capture and the scan enable's
timing are covered only by the ``shift`` constraints.

Base and ECO databases
----------------------

The ECO repairs the base layout in place to the tighter limits below. Its
views are written by the same rules from ``build/eco/final/mer_eco.odb``
with ``eco/mer_eco.sdc``, and ``make handoff-mer_eco`` also checks that the
abstract and the pin order file equal the base's. The ECO has not yet run on
the base of 7db3406, so its views are not written for it. On the base of
a83b2b5 the ECO touched 1.35% of the cells as the sign-off's goal counts
them (1.74% with its antenna diodes) and added 2 hold buffers (the base's
243 and these are 0.221% of the cell area). Its database meets hold at 60 ps
at every corner (+0.049 ns at ff) but misses setup at ss (-1.043 ns), the
1.0 ns transition limit on 282 pins at ss and 146 at tt, the capacitance
limit on 4 pins, the antenna rule on one net and the clock-pin slew at tt,
so its views are not for sign-off yet (``signoff/pending``,
``runs/eco.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO
   * - Hold uncertainty
     - 40 ps
     - 60 ps
   * - Maximum transition
     - 1.5 ns
     - 1.0 ns
   * - Clock tree
     - built by the flow
     - frozen
   * - Macros, outline and pins
     - placed by the flow
     - frozen, so the abstract and pin order file stay the same
   * - Standard cells changed
     -
     - at most 3% of the cells, hold buffers under 8% of the cell area
   * - Views
     - ``build/handoff/mer/mer*``
     - ``build/handoff/mer_eco/mer_eco*``

The flow repairs hold at both corners with 50 ps to spare, so that the
ECO's 60 ps starts close to met. After routing, 7db3406 has a hold slack
of +0.059 ns at ff with the base's 40 ps. You can place the block with the base
abstract, but you must take the timing models, netlists and parasitics from
the ECO views once they exist.

Estimates
---------

The SRAMs have a typical-only Liberty view, which stands in at ss and ff
with a 10% derate. The following figures rest on it and are estimates:

- setup and hold slack on paths into and out of the SRAMs at ss and ff, for
  example the read data that leaves a macro 0.38 to 0.53 ns after the
  falling clock edge,
- the block power of 193.8 mW (7db3406), which rests on the SRAMs' Liberty
  and on 5 mW for each SRAM,
- the IR drop of 0.497%, which rests on that power.

No port path passes an SRAM (an OpenSTA search on the hand-off netlist of
run 2 found no path from an input or to an output through an SRAM pin), so
the timing models' port arcs and the clock insertion delays do not depend on
the SRAM view.
