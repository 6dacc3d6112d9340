Trial synthesis and the choice of LANES
=======================================

The whole RTL was synthesized at full size, first flat with Yosys and the
ORFS speed script for both values of ``LANES``, then in ORFS with the project
configuration (``flow/config.mk``, hierarchical, ``SYNTH_ARGS = -noabc``,
ABC clock period 6.25 ns against the typical library).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Cell area (mm²)
   * - Yosys flat, ``LANES`` = 2
     - 95,408
     - 0.813
   * - Yosys flat, ``LANES`` = 1
     - 60,101
     - 0.557
   * - ORFS, ``LANES`` = 2 (``1_2_yosys.v``, macros included)
     - 87,923
     - 0.877

Units alone, each synthesized with the same libraries and ``LANES`` = 2:
report 28,140 cells, each lane 24,240, phase tracker 15,247, grant and
profile unit 6,717, register file 1,098, capture bus 260, ingress 208, AHB
slave 160.

``LANES`` = 1 comes nearer the planned 37,000 cells, but one lane takes one
subcarrier per cycle, 82 M subcarriers/s, below the 96 M/s of a fully loaded
96 MHz channel at 50 kHz, which the specification's goal
``bench_subcarrier_msps`` >= 96 holds. A simulation of the LANES=1 build ran
the workload at 82.01 M/s. ``LANES`` therefore stays at 2, and the design is
2.4 times the planned size.

Cause and next fix
------------------

The planned size rested on about 0.1 mm² a lane. The lane holds fourteen
multipliers split over two cycles with their sum and carry registered
(about 2,600 flops a lane), a 40-bit error-power datapath, and record
pipelines of about 50 bits over twelve stages. The report unit holds eight
16x16 half products for the group delay, a 36-bit vectoring CORDIC and a
48-word flop FIFO. The phase tracker has two rotation CORDICs and a vectoring
CORDIC at two iterations a cycle, each pipelined with full-width registers.

The RTL changes that follow, in order of size: narrower group-delay products
(the angle needs far fewer than 32 product bits), the decision products of
cycle 8 as 13x7 shift-and-add (a decision is an odd number up to 63 times a
power of two), record pipelines that carry only the fields each stage needs,
and three multipliers per complex product. Each changes the specification's
arithmetic only where the model changes with it.
