HARMONICA-MER specification
===========================

HARMONICA-MER measures the modulation error of a DOCSIS upstream OFDMA
channel. Subcarriers arrive from the FFT block two at a time. Each one is
derotated for the frequency offset, equalized with its own one-tap
coefficient, sliced to the constellation that the profile gives, and the error
updates a least-squares state kept per subcarrier in SRAM. A report unit turns
that state into MER per subcarrier in 0.25 dB steps and group delay per
minislot, and sends it on an AXI4-Stream port. A 128-bit capture bus from the
ADC front end crosses the outline on its own clock with two register stages.
The host reaches the registers and the profile table through an AHB-Lite slave.

The block is one flat level in sky130hd named ``mer`` with top module
``mer_top``. Ports, registers and the order of events at the ports are
specified in the interface document.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup / hold)
     - Logic
   * - ``core_clk``
     - 12.195 ns (82 MHz)
     - 0.37 / 0.04 ns
     - everything except the two rows below
   * - ``sample_clk``
     - 9.7656 ns (102.4 MHz)
     - 0.293 / 0.04 ns
     - the two capture bus stages
   * - ``fabric_clk``
     - 20 ns (50 MHz)
     - 0.60 / 0.04 ns
     - AHB-Lite slave and its side of the register handshake

The three clocks are asynchronous. Core and fabric exchange data only through
the four-phase register handshake, with a two-flop synchronizer on the request
and on the acknowledge. The sample domain has no path to another domain.

Each domain has its own active-low reset. ``core_rst_n`` and ``sample_rst_n``
are asserted asynchronously and released through a two-flop reset
synchronizer in their domain. ``fabric_rst_n`` is the AHB bus reset. It must be
released synchronously to ``fabric_clk``, as AHB-Lite requires, and it resets
the AHB port registers directly. Control registers have a reset and datapath
registers have none.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
     - Minimum length
   * - ``core_rst_n``
     - Core control registers, counters and the register file go to their
       reset values. ``sc_tready``, ``gnt_ready`` and ``rpt_tvalid`` are low.
       A report packet in progress is dropped. Once the fabric copy has seen
       the reset, every core-side AHB access ends with ERROR.
     - The core, its counters included, runs from the third ``core_clk``
       edge after the release, so ``STALLS`` first counts the cycle that ends
       at that edge. The clearing walk then writes zero to the 512 addresses
       of every state SRAM, and the ingress opens when it ends. The profile
       table keeps its contents.
     - 4 ``fabric_clk`` periods (80 ns), which covers 3 ``core_clk``
       periods (36.6 ns)
   * - ``sample_rst_n``
     - Both capture valid bits are cleared.
     - Words at the first two ``sample_clk`` edges after release are
       dropped.
     - 3 ``sample_clk`` periods (29.3 ns)
   * - ``fabric_rst_n``
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. The request to
       the core is low and the copy of the core reset reads as asserted.
     - The first transfer is sampled normally. A core-side access waits
       two edges for the copy of the core reset to settle.
     - 2 ``fabric_clk`` periods (40 ns)

You must hold each reset for at least its minimum length. The lengths follow
from the synchronizers that each reset must pass.

``core_rst_n``
   The fabric side copies ``core_rst_n`` through two data flops on
   ``fabric_clk`` and uses the copy as data in its state machine, never as a
   reset. An assertion may land in the setup window of the first fabric edge
   and be lost to metastability. The second edge captures it, the third
   passes it through the second flop, and at the fourth the state machine
   has answered a waiting access with ERROR and dropped its request. Holding
   the reset for 4 fabric periods (80 ns) makes that happen before the
   release, whatever the phase of the two clocks. The core synchronizer then
   adds its own 2 core cycles before the core runs, and the core acts only on
   a request that it has seen low since its reset ended, so a request raised
   before the reset is never executed. The core alone needs its
   synchronizer's two stages plus one period for an assertion that falls in
   the recovery window of an edge, 3 core periods (36.6 ns). The fabric figure
   is the larger and sets the minimum.

``sample_rst_n``
   The same rule as for the core gives the synchronizer's two stages plus one
   period, 3 sample periods (29.3 ns).

``fabric_rst_n``
   The acknowledge synchronizer on the fabric side has no reset, so that a
   fabric reset never hides an acknowledge that the core still holds high.
   It must be clocked twice inside the reset to show the true acknowledge
   when the slave leaves reset, which gives 2 fabric periods (40 ns).

Two timing modes are analyzed. In ``func`` the inputs ``test_mode`` and
``scan_en`` are 0. In ``shift`` every clock runs at 40 ns (25 MHz) and both
inputs are held at 1 by case analysis. ``test_mode`` opens every clock gate and
bypasses the reset synchronizers (each synchronized reset then follows its
input). The tester holds ``core_rst_n``, ``sample_rst_n`` and ``fabric_rst_n``
high for the whole of shift, because a reset would clear the chains, so all
three are held at 1 by case analysis in ``shift``. Full scan uses ten chains: chains 0 to 7 on ``core_clk``, chain 8 on
``sample_clk`` and chain 9 on ``fabric_clk``. No chain mixes clocks, and no
chain ends on the first stage of a synchronizer. ``scan_out`` is tied to 0 in
the RTL, and the flow stitches the chains after global placement.

Data flow and pipeline
----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Contents
   * - Ingress
     - ``u_ingress``
     - skid buffer on the ``sc_*`` ports with ``sc_tready`` from a flop
   * - Grant and profile unit
     - ``u_grant``
     - grant FIFO, two minislot maps, SID filter, window, symbol and frame
       counting, report marking, profile lookup in two 1024x8 SRAMs,
       interlock, restart and clearing walk
   * - Phase tracker
     - ``u_phase``
     - one derotation CORDIC per lane, one vectoring CORDIC for the pilot
       angle, the phase loop
   * - Lanes
     - ``gen_lane[i].u_lane``
     - four 512x32 state SRAMs, reciprocal table, coefficient, equalizer,
       slicer, update and write-back
   * - Lane record
     - ``u_record``
     - the beat record, delayed beside the lanes to their equalizer output
       (for the phase loop) and to their state write (for the report unit)
   * - Report unit
     - ``u_report``
     - MER and group delay, word packing, report FIFO, AXI4-Stream output
   * - Register file
     - ``u_regs``
     - core side of the handshake, registers, counters, host profile port
   * - AHB-Lite slave
     - ``u_ahb``
     - fabric side of the handshake, ``ID`` and ``CORE_STATUS``
   * - Capture bus
     - ``u_capture``
     - two register stages on ``sample_clk``, data clocks gated by valid

The sizing parameter ``LANES`` is 2. Lane 0 takes the even subcarrier of a
beat and lane 1 the odd one, and both address the state at ``offset >> 1`` in
the same cycle (bit 9 selects the bank, bits 8:0 address the SRAM). One lane
processes one subcarrier per cycle, so two lanes give 164 M subcarriers/s,
against the 96 M/s of a fully loaded 96 MHz channel at 50 kHz spacing. With
``LANES`` = 1 the grant unit issues every beat as two records in consecutive
cycles, the single lane holds four banks at address ``offset``, and
``sc_tready`` allows one beat every two cycles. ``LANES`` = 1 must synthesize
and pass a short smoke test. ``LANES`` = 2 is the design that is built and
fully verified.

The ingress is the only point where the pipeline can stop. Every unit after it
has a fixed latency, so a record's results never depend on stalls, on gaps in
``sc_tvalid`` or on ``rpt_tready``. The ingress is held while any of these is
true:

- the core is in reset, a restart is draining the pipeline, or the clearing
  walk runs,
- the report FIFO has asked it to stop,
- the next beat would read a state address that is still in flight (the
  interlock below),
- the next beat starts symbol *n* and the pilot angle of symbol *n* - 3 is not
  yet known (see the phase loop).

.. list-table:: Pipeline latencies
   :header-rows: 1

   * - Path
     - Cycles of ``core_clk``
   * - ingress to the derotator input
     - 5, from the edge that accepts the beat, without a hold
   * - derotation, quadrant to gain compensation
     - 8
   * - lane, read address to equalizer output
     - 7
   * - lane, read address to SRAM write
     - 11
   * - lane output to ``rpt_tdata``, FIFO empty
     - 5 for a header or MER word, 15 for a group delay word

A word can reach ``rpt_tdata`` later than the last row gives, because the
newest word of an open packet stays in the report FIFO until another word is
written or the packet closes.

Read-modify-write of the state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The state is read on port 1 and written on port 0 of the 1rw1r macros, so one
read and one write happen in each cycle. The macro's read data leaves it after
the falling clock edge (0.38 to 0.53 ns in its typical-only Liberty, plus the
10% derate, an estimate), so it is captured in flops beside the macro pins and
goes no further in that half cycle. Cycle 0 below is the cycle after the edge
that latches the read address.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - macro read, data valid after the falling edge
   * - 1
     - capture beside the macro, transport to the lane, bank select
   * - 2
     - normalize the received power, reciprocal table
   * - 3 and 4
     - coefficient (correlation times reciprocal), two-stage multiplier
   * - 5 and 6
     - equalizer, two-stage complex multiplier
   * - 7
     - slicer and error
   * - 8
     - received times conjugate decision, error power
   * - 9
     - exponential weighting, write register
   * - 10
     - write data reaches port 0 and is written at the edge that ends the
       cycle

The write of a subcarrier lands at the edge that ends its cycle 10. A read of
the same address latched at that edge would meet the write, and the macro's
result is then undefined. A second read of an address must therefore be
latched at least D = 12 cycles after the first. The received power of the new
sample is computed from the subcarrier before the state arrives, off the loop.
The requirement allows 12 cycles from read to write, one more than this
budget. If placement shows a stage to be too long, you can give it the spare
cycle. The likely one is cycle 8, whose products (12x7 operands, summed) are as
deep as a multiplier stage and use Booth coding until then. D and the stall
below then grow by one.

The lanes carry only what is read from them. The beat record, which every
lane would carry alike, goes through one delay line beside them, and each
lane hands the report unit only the update flag and the class of its
subcarrier (the bit loading, or 0 for a pilot or probe). The grant unit
passes the state address to the lanes apart from the record, so the record
holds no offset.

The lane keeps the budget of 11 cycles without the spare one. The multipliers
of the square, the equalizer and the error power stop their carry-save trees
at three or four rows, and the cycle after each reduces the rest ahead of its
final add. The leading one of the new error power is found by a
prefix OR of the bits above each position, so that no priority chain precedes
the write register.

The grant unit keeps the state addresses of the last D - 1 = 11 processed
beats it has issued and holds the ingress while the next processed beat
matches one of them. Subcarrier indices rise within a symbol, so a revisit only
happens across a symbol boundary. When every symbol contains the same *n*
processed beats, the stall at each symbol boundary is::

    stall = max(0, D - n) = max(0, 12 - n) cycles

The formula holds for *n* up to 8 and from 14 up. For *n* = 9 to 13, in
symbols without other beats, the symbol start hold of the phase loop sets the
rate instead, and three symbols take *n* + 28 cycles (stalls of 3, 3 and 4
cycles for *n* = 9).

A two-minislot grant at 25 kHz spacing (``MSIZE`` = 1, 16 beats) runs without
a stall, and a one-minislot grant (8 beats) stalls 4 cycles at each symbol
boundary after the first. With ``LANES`` = 1 the records of a beat use
different addresses and *n* counts records (2 per beat).

Number formats
--------------

All shifts ``>>`` of signed values are arithmetic (they round toward minus
infinity). ``sat_n(v)`` clamps *v* to the *n*-bit two's-complement range, and
``clamp(v, lo, hi)`` to [lo, hi]. Angles use 65536 units per turn.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Scale
   * - input sample *x* (``xi``, ``xq``)
     - 12-bit signed
     - raw FFT output
   * - derotated sample *y*
     - 13-bit signed
     - as *x*
   * - CORDIC internal *u*, *v*
     - 14-bit signed (rotation), 16-bit signed (vectoring)
     - as *x*, times the CORDIC gain
   * - coefficient *w*
     - 16-bit signed
     - Q3.12 (4096 = 1.0)
   * - reciprocal *R*
     - 16-bit unsigned
     - 2^24 / mantissa
   * - equalized sample *z*
     - 14-bit signed
     - pilot amplitude 1024
   * - decision *d*
     - 12-bit signed
     - as *z*
   * - error *e*
     - 15-bit signed
     - as *z*
   * - phase register ``P``
     - 24-bit unsigned, modulo 2^24
     - 2^24 = one turn
   * - frequency register ``F``
     - 24-bit signed, saturating
     - phase step per symbol
   * - pilot angle *theta*, group delay *gd*
     - 16-bit signed
     - 65536 = one turn
   * - MER code
     - 8-bit unsigned
     - 0.25 dB

The state of one subcarrier is 64 bits in two SRAM words at the same address:
the low word holds ``{CQ, CI}`` and the high word ``{E, P}``. An all-zero state
is the cleared state.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Format
     - Meaning
   * - ``CI``, ``CQ``
     - 16 each
     - signed
     - weighted average of *y* times conj(*d*), shifted right by 9
   * - ``P``
     - 16
     - unsigned
     - weighted average of \|y\|^2, shifted right by 9
   * - ``E[15:14]``
     - 2
     - unsigned
     - update count, saturating at 3
   * - ``E[13:9]``
     - 5
     - unsigned
     - exponent *x*
   * - ``E[8:0]``
     - 9
     - unsigned
     - fraction *f*

Error power spans about 45 dB under exponential weighting, which 16-bit fixed
point cannot hold in 0.25 dB steps, so it is kept as a float. Its value *v* is
16 times the weighted average of \|e\|^2 (units of 1/16 LSB^2)::

    v(E)        = f                        if x = 0
                = (512 + f) << (x - 1)     otherwise

    to_float(v) = (x = 0, f = v)           if v < 512
                = (x = nb - 9, f = (v >> (x - 1)) - 512)
                                           otherwise, nb = bit length of v

*v* stays below 2^40, so *x* never exceeds 31.

Arithmetic
----------

The results at the ports are defined bit for bit by the steps below. The
reference model implements the same steps, and the testbench compares the RTL
with it word for word.

Derotation
~~~~~~~~~~

Each lane rotates its sample *x* by -p, where p = ``P[23:8]`` is the phase of
the record's symbol. A quadrant step takes out multiples of 90 degrees exactly
and a 12-step CORDIC takes out the residual within ±45 degrees::

    a = (p + 8192) mod 65536
    q = a >> 14
    r = (a mod 16384) - 8192
    (u, v) = (xi, xq), (xq, -xi), (-xi, -xq), (-xq, xi)   for q = 0, 1, 2, 3
    z = -r
    for i = 0 .. 11:
        d = +1 if z >= 0 else -1
        (u, v, z) = (u - d*(v >> i), v + d*(u >> i), z - d*A[i])
    yi = sat_13((311*u) >> 9)
    yq = sat_13((311*v) >> 9)

    A[i] = round(atan(2^-i) * 65536 / (2*pi))
         = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1
           for i = 0 .. 13

A full-scale input at 45 degrees grows to about 4770 inside the CORDIC, so *u*
and *v* are 14 bits wide. The CORDIC gain of 1.64676 is compensated without a
multiplier by 311/512 (sum of shifted copies, overall gain 1.00028), as
described in *Multiplier-Less 3D Rotation and Orthographic Projection
Architecture Using Cascaded CORDIC on Artix-7 FPGA*, section III.B
(DSP-Free Three-Axis CORDIC Rotation).

The rotation runs two iterations a cycle after the quadrant step. As in the
vectoring CORDIC below, both outcomes of an iteration are added with prefix
adders before its direction is known, and the sign of *z* only selects one of
them.

Vectoring
~~~~~~~~~

The vectoring CORDIC returns the angle of a complex value *g* of up to 40
bits. The phase tracker has one for the pilot sum and the report unit has
another for group delay::

    if gi = 0 and gq = 0: angle = 0
    s = smallest s >= 0 with both gi >> s and gq >> s in [-4096, 4095]
    (u, v) = (gi >> s, gq >> s)
    if u < 0: (u, v, z) = (-u, -v, 32768) else z = 0
    for i = 0 .. 13:
        d = +1 if v >= 0 else -1
        (u, v, z) = (u + d*(v >> i), v - d*(u >> i), (z + d*A[i]) mod 65536)
    angle = z read as a 16-bit signed value

The angle leaves the CORDIC nine cycles after its input. The first cycle finds
the shift s, the second shifts and folds, and each of the other seven runs two
iterations. Both outcomes of an iteration are added before its direction is
known, and the sign of *v* only selects one of them. The adds are written out
as prefix adders, because the synthesis flow maps a plain ``+`` to a ripple of
full adder cells that does not fit two iterations into a cycle. The phase
tracker counts an angle two cycles before it leaves the CORDIC and takes it
straight from the output in that cycle, so the phase loop keeps the timing
given below.

Coefficient
~~~~~~~~~~~

The coefficient is 4096·conj(C)/P, close to 1/h in Q3.12 for a channel
gain h. A divider
is replaced by a table of reciprocals and a multiply, following the table that
replaces a divider in *Animation Graphic Engine*, section 8.2.5 (Slopes
Calculation). The table is indexed by the 8 bits below the leading one of
``P``::

    if P = 0:
        (wI, wQ) = (4096, 0)
    else:
        n  = bit length of P                      (1 .. 16)
        i  = ((P << (16 - n)) >> 7) mod 256
        R  = RECIP[i] = round(2^24 / (256 + i + 1/2))   (32800 .. 65408)
        wI = sat_16((CI * R) >> (n + 3))
        wQ = sat_16((-(CQ * R)) >> (n + 3))

Equalizer and slicer
~~~~~~~~~~~~~~~~~~~~

::

    zI = sat_14((wI*yI - wQ*yQ) >> 12)
    zQ = sat_14((wI*yQ + wQ*yI) >> 12)

The decision is the known value on a probe symbol or a pilot, and the nearest
constellation point otherwise::

    probe:            d = (1024, 0)
    pilot:            d = (-1024, 0) if pilot_neg else (1024, 0)
    data, loading b:  aI = (b + 1) >> 1,  aQ = b >> 1
                      per axis with a bits, from zc = zI or zQ:
                          a = 0:  decision 0
                          a > 0:  k = clamp(zc >> (12 - a), -2^(a-1), 2^(a-1) - 1)
                                  decision = (2k + 1) << (11 - a)

Data constellations are rectangular grids of 2^aI by 2^aQ points. The outer
points of every loading lie just inside ±2048, and the average energy per axis
is Eax(a) = (4^a - 1) / 3 * 4^(11 - a), with Eax(0) = 0.

.. list-table::
   :header-rows: 1

   * - Loading *b*
     - Constellation
     - aI
     - aQ
     - Point spacing I / Q
     - Es = Eax(aI) + Eax(aQ)
   * - pilot, probe
     - BPSK, known value
     - 1
     - 0
     - 2048 / -
     - 1048576
   * - 1
     - BPSK
     - 1
     - 0
     - 2048 / -
     - 1048576
   * - 2
     - QPSK
     - 1
     - 1
     - 2048 / 2048
     - 2097152
   * - 3
     - 8-QAM
     - 2
     - 1
     - 1024 / 2048
     - 2359296
   * - 4
     - 16-QAM
     - 2
     - 2
     - 1024 / 1024
     - 2621440
   * - 5
     - 32-QAM
     - 3
     - 2
     - 512 / 1024
     - 2686976
   * - 6
     - 64-QAM
     - 3
     - 3
     - 512 / 512
     - 2752512
   * - 7
     - 128-QAM
     - 4
     - 3
     - 256 / 512
     - 2768896
   * - 8
     - 256-QAM
     - 4
     - 4
     - 256 / 256
     - 2785280
   * - 9
     - 512-QAM
     - 5
     - 4
     - 128 / 256
     - 2789376
   * - 10
     - 1024-QAM
     - 5
     - 5
     - 128 / 128
     - 2793472
   * - 11
     - 2048-QAM
     - 6
     - 5
     - 64 / 128
     - 2794496
   * - 12
     - 4096-QAM
     - 6
     - 6
     - 64 / 64
     - 2795520

Update
~~~~~~

Only subcarriers with ``upd`` = 1 are updated and written::

    eI  = zI - dI
    eQ  = zQ - dQ
    sCI = (yI*dI + yQ*dQ) >> 9
    sCQ = (yQ*dI - yI*dQ) >> 9
    sP  = (yI^2 + yQ^2) >> 9
    sE  = 16 * (eI^2 + eQ^2)

    k = clamp(WSHIFT, 1, 8)
    if count = 0:
        (CI', CQ', P', v') = (sCI, sCQ, sP, 0)
    else if count = 1:
        X' = X - (X >> k) + (s >> k)     for (X, s) = (CI, sCI), (CQ, sCQ), (P, sP)
        v' = sE
    else:
        X' = X - (X >> k) + (s >> k)     for (X, s) = (CI, sCI), (CQ, sCQ),
                                                     (P, sP), (v(E), sE)
    E' = {min(count + 1, 3), to_float(v')}

``{CQ', CI'}`` and ``{E', P'}`` are written to the address that was read.
The sums fit their fields, so no saturation is needed.

The error power is seeded by the second update, not the first. The first
decision is made with the coefficient of one, and its error can be far larger
than the noise. Weighted in from the first update, that error kept the MER
reading low for about 160 symbols after a restart. With ``NTRAIN`` at its reset
value of 2, the first MER that you see rests on an error measured with a
trained coefficient. With ``NTRAIN`` set to 1 the first report shows code 251,
because the error power is still zero.

Training
~~~~~~~~

After the clearing walk every state is zero. A subcarrier whose received power
``P`` is still zero uses a coefficient of one, and its first update replaces
the averages with the sample. A zero coefficient would make the first decision a
fixed point of the update and lock the state to a false gain. A probe symbol
(flagged in the grant) uses the known value (1024, 0) on every subcarrier, so
it trains every coefficient whatever the channel. When the channel gain may
be far from one, schedule a probe symbol first after a reset or a restart. The
report shows a subcarrier as untrained (code 252) until its update count
reaches ``NTRAIN``.

Phase loop
~~~~~~~~~~

The coefficients absorb a steady rotation, so the equalized pilots of a symbol
show only the phase gained since the coefficients were last updated. That
angle stays away from zero while a frequency offset remains, and it drives a
second-order loop whose integral path is the frequency register ``F``.

The pilot sum of symbol *n* is taken over the subcarriers of its records with
``upd`` = 1, ``pilot`` = 1 and ``probe`` = 0, in both lanes::

    S_n     = sum of (-z if pilot_neg else z)
    theta_n = angle(S_n), 0 if S_n = 0

Beats accepted after a reset or a restart ahead of the first start beat
belong to no symbol, so they give the loop no angle, even when they end with
``sc_tlast``.

At the accepted start beat of symbol *n* >= 1 the loop steps once. Symbol 0
uses ``P`` = 0, and ``P`` and ``F`` are 0 after a reset or a restart::

    t   = theta_(n-3) if n >= 3 else 0
    F_n = sat_24(F_(n-1) + ((t << 8) >> KI))
    P_n = (P_(n-1) + F_n + ((t << 8) >> KP)) mod 2^24

where t << 8 is a 24-bit signed value.

Symbol *n* is derotated with p = ``P_n[23:8]``. You can read ``P`` and ``F``
in the ``PHASE`` and ``FREQ`` registers. A symbol without pilots gives
t = 0, so ``F`` holds and ``P`` advances by ``F``. ``P`` advances on every
symbol, granted or not, and is never cleared at a burst start, because the
retained coefficients hold the phase that ``P`` had when they were trained.

The pilot sum of a symbol is complete only when its last beat leaves the
equalizer, and its angle then needs the vectoring CORDIC. Taking the angle of
symbol *n* - 3 leaves two whole symbols for that. The grant unit counts
symbols at the ingress (*n*) and the phase tracker counts finished pilot sums
(``theta_count``, 3 bits). The start beat of symbol *n* is issued only when
(n - ``theta_count``) mod 8 <= 2, which is no earlier than 29 cycles after the
last beat of symbol *n* - 3 was issued (its last record with ``LANES`` = 1).
This holds the ingress only for symbols shorter than 14 cycles.

The reset values are ``KP`` = 3 and ``KI`` = 6. The loop test of the
reference model (``make model-test``) runs a grant of 32 subcarriers on a
channel of 42 dB MER with a constant offset of 0.0025 turn a symbol, and
counts the loop as settled when ``F`` is within 10% of the offset and the
magnitude of the pilot angle averages below 200 units over the last 20 of 120
symbols. The gains below settle. The loop is unstable for ``KP`` = 0 and for
``KI`` below 4 (below 5 for ``KP`` of 5 or more). The other tested gains stay
bounded but settle more slowly, and ``KP`` above 9 and ``KI`` above 12 are not
tested.

.. list-table:: Gains that settle within 120 symbols
   :header-rows: 1

   * - ``KP``
     - ``KI``
   * - 1
     - 4 to 6
   * - 2
     - 4 to 7
   * - 3
     - 4 to 8
   * - 4
     - 5 to 8
   * - 5 to 7
     - 6 to 9
   * - 8 and 9
     - 7 to 9

With the reset gains and the same offset on 64 subcarriers, the median MER
after 200 symbols is 42.00 dB, against 42.25 dB without an offset, a loss of
one code step (0.25 dB).

MER and group delay
~~~~~~~~~~~~~~~~~~~

The report unit computes one MER code per subcarrier of a reported record from
the state after its update. ``NTRAIN`` = 0 acts as 1::

    if upd = 0 or count' < NTRAIN:  code = 252
    elif v(E') = 0:                 code = 251
    else:
        nb   = bit length of v
        j    = ((v << 7) >> nb) mod 64
        L    = 771*(nb - 1) + T[j],   T[j] = round(2560*log10(1 + (j + 1/2)/64))
        K    = KB[c],                 KB[c] = round(2560*log10(16*Es(c)))
        code = clamp((K - L + 32) >> 6, 0, 251)

The class *c* is 0 for a pilot or a probe and the loading *b* otherwise, with
Es as in the slicer table. L approximates 2560·log10(v) and K is
2560·log10(16·Es), so the code is the MER in quarter dB (0 to 62.75 dB).

Group delay of a minislot is the angle of the summed products of adjacent
correlations, using the states after the update. Only pairs (k, k+1) inside
the minislot with ``upd`` = 1 on both count::

    G  = sum of C'_k * conj(C'_(k+1)),   C' = CI' + j*CQ'
    gd = angle(G), 0 if G = 0 or there is no pair

Grants, frames and window
-------------------------

A grant descriptor names a SID, a range of minislots, a probe flag and a frame
parity. Grants pass through a FIFO of 4 entries into a map of 256 entries of
{granted, probe}. The map has two copies. One is active and decides which
beats are processed, and the other (the spare) collects the next frame's
grants. One grant leaves the FIFO head per cycle:

- A grant whose SID differs from the ``SID`` register is discarded.
- A grant whose parity differs from ``cur_parity`` is ORed into the spare map
  (minislots from *first* to *first* + *count* - 1, those above 255 ignored,
  probe set for them when its probe bit is 1), once every frame start beat
  accepted at the port before the grant, or at the same edge, has been
  issued.
- Any other grant waits at the head.

``cur_parity`` is 1 after a reset or a restart. A frame start beat toggles it
and swaps the maps when the grant unit issues the beat. The spare becomes
active, and the old active map is cleared and becomes the spare. Up to four
accepted beats wait in the ingress before they are issued, so each FIFO entry
counts the frame start beats accepted at the port at or before the edge of its
push and not yet issued, and a grant never reaches the map of a frame whose start beat was
accepted before it. A frame start beat waits at issue while the map write
stage holds a grant and while the FIFO head holds a grant accepted before the
beat that is written or discarded in that cycle. The lookup of the beat
therefore sees every grant of its frame, unless that grant waits in the FIFO
behind a grant for the frame after next, and no grant is written in the cycle
of a swap.
``STATUS.cur_parity`` reads ``cur_parity`` toggled once more for every frame
start beat accepted and not yet issued, which is the parity of the last frame
start beat accepted at the port. A grant for the frame after next waits at the
head until the start beat of the next frame is issued, and a long stall of the
ingress can never mix two frames' grants in one map.

Both maps are built as 16 slices of 16 minislots (``u_grant.gen_slice[i]``).
A grant leaves the FIFO in one cycle and is ORed into the map in the next.
In between, each slice registers its own copy of the grant's span, reduced to
its 16 minislots, and of the write and clear enables, and the decode stage's
lookup registers its own copy of the minislot in each slice. Every decode of
the map then starts from flops next to the slice that it drives, and the
slices stay separate modules so that synthesis cannot merge the copies.

The window selects 2048 subcarrier indices from ``WINDOW_START`` (a multiple of
16). A beat's offset is its index minus ``WINDOW_START``, and it is in the
window when the index is at least ``WINDOW_START`` and the offset is below
2048. Its minislot is ``offset >> 3`` (``MSIZE`` = 0, 8 subcarriers) or
``offset >> 4`` (``MSIZE`` = 1, 16 subcarriers). A beat is processed when it is
in the window and its minislot is granted in the active map, looked up after
any swap that the same beat causes. Its two profile entries are read from the
even and odd profile SRAMs at ``offset >> 1``. A subcarrier of a processed beat
is updated (``upd`` = 1) when it is not excluded and it is a probe, a pilot or
a data subcarrier with a loading of 1 to 12.

The symbol counter counts accepted symbol start beats from 0 after a reset or
a restart. A symbol is marked for report at its start beat when
``REPORT_EVERY`` is not 0 and a down-counter is 0, or when
``REPORT_BURST_END`` is 1 and the beat carries the burst end flag. The
down-counter is 8 bits wide and 0 after a reset or a restart. At each symbol
start it reloads ``REPORT_EVERY`` - 1 when 0 and otherwise decrements, and it
also runs while ``REPORT_EVERY`` is 0, reloading 255. With ``REPORT_EVERY`` = 4
symbols 0, 4, 8 and so on are marked, and after a change of ``REPORT_EVERY``
this pattern starts only at the next restart.

A write to ``SID``, ``WINDOW`` or ``CONTROL.RESTART`` starts a restart, so a new
modem or window never inherits the coefficients of the previous one. The
ingress and ``gnt_ready`` are held low until the pipeline has drained. The
drain passes every beat that the ingress has already accepted, so while the
report FIFO stops the ingress it waits for ``rpt_tready``, and ``STATUS[0]``
stays 1. It ends 128 cycles after the last of those beats has left the grant
unit. Then the maps and the grant FIFO are cleared, ``cur_parity`` is set to 1,
the symbol and report counters, ``P`` and ``F`` are cleared, and the clearing
walk writes zero to every state address (512 cycles). The same walk runs after
a core reset. The ingress opens when the walk ends, and with no accepted beat
waiting ``sc_tready`` rises 641 ``core_clk`` cycles after the edge at which the
core makes the write. The grant unit takes ``SID`` and ``WINDOW`` from the
registers only during the walk, so the beats and grants that a restart drains
keep the values from before the write. ``CONFIG``, ``SID`` and ``WINDOW`` keep
their values over a restart.

Report packets
--------------

Every processed record of a marked symbol is reported in arrival order. A
packet holds a header word, MER words of four codes each and a group delay
word after every minislot. The word formats and their order are given in the
interface document. With two lanes a minislot of 4 beats needs 3 words, fewer
than its cycles, so reporting alone never slows the lanes. A packet cut by a
core reset has no ``rpt_tlast``, but the next one starts with a header word
(first byte 0xFF) that no other word carries, so the receiver can re-frame.

The report FIFO holds 48 words. It stops the ingress when its free entries
fall to 30, the number of words that can still arrive from the pipeline
(group delay words included) after ``sc_tready`` falls, so no word is lost
while ``rpt_tready`` is low.

Floorplan
---------

The ten SRAMs cover 2.683 mm² and block met1 to met4 over their whole area, so
all logic and signal wiring lies in the channels between them. Met5 carries
only the chip grid. Signals use met1 to met4. The macros keep to R0, MX, MY and
R180, because their supply pins are vertical met4 bars at the left and right
edges, which horizontal met5 straps cross anywhere.

A state SRAM (683.1 x 416.54 µm) has pins on all four edges. In R0:

.. list-table::
   :header-rows: 1

   * - Edge
     - Read port (port 1)
     - Write port (port 0)
   * - top
     - ``dout1``, ``clk1``, ``addr1[1:0]``
     -
   * - bottom
     - ``addr1[8:7]`` (x = 616 µm)
     - ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``
   * - west
     -
     - ``clk0``, ``csb0``, ``web0``, ``addr0[8:2]`` (y = 40 to 185 µm)
   * - east
     - ``addr1[6:2]`` (y = 68 to 97 µm), ``csb1`` (y = 396 µm)
     -

The profile SRAMs (455.3 x 446.46 µm) have the same arrangement. Every macro
therefore needs wiring room above and below and a gap on each side.
Neighbours in a row are mirrored left to right, so each gap faces the side pins
of the same port on both macros, and read gaps alternate with write gaps.

.. list-table:: Macro rows, north to south
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientations
     - Read data faces
     - Write data faces
   * - north
     - lane 0 ``u_bank0_lo``, ``u_bank0_hi``, ``u_bank1_lo``, ``u_bank1_hi``
     - R180, MX, R180, MX
     - the band
     - north channel
   * - band, west end
     - profile even, profile odd
     - R0, MY
     - the band
     - the band
   * - south
     - lane 1 ``u_bank0_lo``, ``u_bank0_hi``, ``u_bank1_lo``, ``u_bank1_hi``
     - MY, R0, MY, R0
     - the band
     - south corridor

The band between the two rows holds both lanes, lane 0 in its north half and
lane 1 in its south half, so that each lane's read data arrives at the edge
of the band beside it. The phase tracker, the report unit, the register slave
and the control units share the band. The two profile SRAMs sit at the band's
west end, centred in its height, beside the grant unit and the west pins, and
the register slave sits in the band's north-west corner, below the north row's
west end gap. The capture bus runs in the south corridor, with its first stage within 300 µm of
the west pins and its second within 300 µm of the east pins. An exclusive
region keeps all other logic out of the corridor. Only the bus, its buffers
and the south row's write wiring use it.

Row gaps
~~~~~~~~

Each row holds 2,732.4 µm of macros across a core 2,926.06 µm wide, so the
five gaps of a row share 193.66 µm. Each is sized for the wires that cross it
from the band. The grid's met4 straps take part of met4 in every gap. A write
gap's wires leave it along the macro sides, so fewer nets pass its middle
than enter its mouth (about 40 of 96 on the placed global route,
runs/ahb-north.rst).

.. list-table::
   :header-rows: 1

   * - Gap
     - Width (µm)
     - Wires that cross it
   * - west end
     - the rest (42.78), at least 40
     - the port 1 side pins of one macro (6) and, in the north row, the
       wires of the ``ahb_*`` pins (about 88 nets on the placed global
       route). The north row's west end gap holds no rows.
   * - write gap (two per row)
     - 60
     - the port 0 side pins (10 a macro) and write buses (38 a macro) of two
       macros, 96 wires, over about 130 met2 and 65 met4 tracks, and in the
       north row's west write gap the 34 ``gnt_*`` wires from the north pins
   * - read gap
     - 20 (two halos, no rows)
     - the port 1 side pins of two macros (12)
   * - east end
     - 10 (one halo, no rows)
     - the port 1 side pins of one macro (6)

A macro at a core edge either stands one halo off it, so that no row remains,
or leaves a row at least 14 µm wide beyond its halo, which holds taps. The
two profile SRAMs face their port 1 side pins across a 20 µm read gap, and the
west one stands 90 µm off the west core edge. The column between them holds
no rows beside the SRAMs and their halos, and it carries the wires of the
north pins to the register slave and the SRAMs' host port and the
ingress's beat wires to the grant unit.

Outline
~~~~~~~

The outline is sized at the specified starting utilization of 45%. Starting
utilization is the standard-cell area at the floorplan (the synthesized netlist
with scan flops, before taps) over the free core, which is the core less the
macros with their 10 µm halos and less the capture corridor. The floorplan
stage (``flow/tcl/floorplan.tcl``) derives the outline from the netlist that
it reads:

#. The core height starts from the smallest stack: the corridor (89.76 µm),
   both state rows (416.54 µm each), the profile SRAMs with their halos and
   the north channel (59.84 µm).
#. The die is widened to 1.6:1 and the core grows a row (2.72 µm) at a time
   until the cells fill no more than 45% of the free core and the rows, with
   their least gaps (2,922.4 µm), fit the core width.

The corridor carries the capture bus from end to end (129 wires) and, at
each write gap of the south row, that row's write wiring (76 wires), which
meet at the gaps' mouths. Its 89.76 µm hold the 129 east pins at one met3
pitch. Each bus bit runs straight in its own row through four repeaters, and
the scan chain crosses the corridor once, so the bus takes 128 horizontal
tracks of about 234 (runs/route-45.rst). The north channel carries the north
row's write wiring and, at its west end, the AHB-Lite and grant wires from the
north pins to the gaps below them.

The netlist with the grant unit's map slices (976,354 µm² of cells at the
floorplan) gives a die of 2,946.30 x 1,841.44 µm (5.425 mm², 1.6:1) and a
core of 2,926.06 x 1,819.68 µm, with 2,192,243 µm² free and a starting
utilization of 44.5%. A netlist that shrinks gets a smaller die, until the
rows' width binds. The outline's goal, ``die_area_um2`` at most 5,442,000
µm², holds the 45% outline for up to about 993,000 µm² of cells.

The earlier three-row stack, with lane channels between the rows, overflowed
at 45% (its lane channels were about 190 µm tall) and was routed only at 36%
and 33%. Those builds are probes, recorded in runs/.

Pins
~~~~

Pins are placed on met2 (north and south edges) and met3 (west and east
edges).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Position
   * - west
     - ``cap_in_*``
     - at the south end, beside the corridor
   * - west
     - ``sc_*``
     - in the band, below the profile SRAMs
   * - west
     - clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in the band, above the profile SRAMs
   * - north
     - ``ahb_*``
     - x = 0 to 72.9 µm, over the north row's west end gap, which leads them
       to the register slave
   * - north
     - ``gnt_*``
     - x = 741 to 791 µm, over the north row's west write gap, which leads
       them to the grant unit's FIFO
   * - east
     - ``rpt_*``
     - along the band
   * - east
     - ``cap_out_*``
     - within the corridor

No pin is placed on the south edge, where the corridor blockage would keep its
buffers away. The first global placement pass sees the pins, so the AHB-Lite
pins pull the register slave into the band's north-west corner and the corner
of the north channel above the west end gap. Placed south of the profile
SRAMs, it drew the 97 AHB-Lite wires across them (runs/route-45.rst,
runs/ahb-north.rst).

Clock tree
----------

Each clock gets one tree from its port, built after placement repair, with a
``clkbuf_16`` beside each port. The tree builder makes the ``sample_clk`` and
``fabric_clk`` trees. The ``core_clk`` tree is built by the stage itself and
is balanced by load, not by distance:

* The core clock pins are split top down into parts of equal load, counting
  each pin's capacitance and an estimate of its wire. Each level splits
  into three or four parts, so every pin sits behind the same number of
  branches, and each part is cut across x or y, whichever gives the smaller
  boxes.
* A leaf ``clkbuf_16`` drives about 0.09 pF. A leaf whose routed net comes
  to more than 0.10 pF is split in two on the same branch, so that the clock
  pins stay under 150 ps at tt.
* Each SRAM's clock pins and the flops within 100 µm of the macro that
  capture its read data stay together down to the last branch, from the
  start of the tree, so that they hang on one branch buffer. A clock pin
  with none of those flops within 100 µm of it gets a leaf of its own on
  that branch, because its wire on a shared leaf would slow the clock at
  the flops. The write clock ``clk0`` of a state SRAM lies on the far side
  of the macro, about 1 mm from ``clk1``.
* The tree is routed globally, because the SRAMs block met1 to met4 and a
  branch that reaches across a macro row runs around it. On those wires, a
  branch buffer that is early is swapped for a ``clkbuf_8`` where it drives
  at most 0.06 pF, and a branch still 0.22 ns or more early at ss gets a
  ``clkbuf_4`` in front of it, until no branch is that early.

The ``sample_clk`` tree clocks the capture bus's two clock gates and four
registers that no gate drives: the two valid flags at the bus's ends and the
two stages of the sample reset synchronizer. The builder put those four on a
tree of their own and clustered the west flag with the synchronizer 2 mm
away, which made them 0.6 to 1.2 ns later than the gated capture flops at
ss. The stage therefore gives each of them a ``clkbuf_4`` leaf beside it, fed
from the input net of the nearest capture gate, and puts ``clkbuf_4`` pads
ahead of that leaf until it lies within 0.22 ns of the latest gated register.

After the tree, the constraints are read again, so that the port delays count
from the mean arrival at the registers. Setup is then repaired at the slow
corner and hold at both corners with 50 ps to spare, because the ECO raises
the hold uncertainty from 40 to 60 ps.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The global route's wire estimate misses the detailed route: on the 6fab9f0
layout, setup at ss went from +0.01 ns after the global-route repair to
-0.470 ns at sign-off, and 62 slew and 20 capacitance misses appeared. The
``postroute`` stage (``flow/tcl/postroute.tcl``) extracts the detailed route
for each corner in a session of its own, with the kit's max rules at the
slow corner and its min rules at the fast corner, as sign-off extracts ss
and ff, and repairs on those parasitics, with the clock tree and the clock
sinks' sizes held:

* each SRAM read-data pin whose net carries more than 80% of its 27.56 fF
  limit gets a ``buf_4`` beside it, which then drives the channel's wire;
* slew is repaired 20% below the 1.5 ns limit and capacitance 10% below the
  pins' limits;
* setup with 250 ps of margin, because the repair times the nets that it
  changes on placement estimates and their route and antenna rounds come
  after it, and hold with 50 ps, as in the stages before.

Only new and resized cells move in legalization. Every net whose pins
changed loses its wires and is routed again, incrementally, followed by
antenna rounds on the new wires. The ``postroute2`` and ``postroute3``
stages run the same steps on the extracted route of the pass before. The ECO uses the same procedures
(``flow/tcl/routed_repair.tcl``) in two passes: the first on the base's
sign-off parasitics at the ECO's own limits, the second on the first pass's
extracted route with transitions repaired at 0.9 ns and setup with 250 ps of
margin. Neither removes a buffer in setup repair.

Skew targets
~~~~~~~~~~~~

Skew is the spread of the late rising arrival over every register and SRAM
clock pin of a clock, at one corner, with the constraints' derates. It is
measured on the final database by ``scripts/clock_skew.tcl`` (``make
clock-skew``, part of ``make signoff``), with the extracted SPEF of the
sign-off run where there is one.

Each target is the smaller of two bounds, and it holds at ss_100C_1v60 and
tt_025C_1v80 alike:

#. Sign-off holds every register on a port path within 0.5 ns of the mean
   arrival of its clock. A spread of at most 0.5 ns meets that whichever
   registers are on port paths.
#. Setup loses the skew on a path whose capture register is clocked early.
   The block gives skew as much as the setup uncertainty of the clock, 3%
   of its period: 0.37 ns on ``core_clk``, 0.29 ns on ``sample_clk`` and
   0.60 ns on ``fabric_clk``.

Hold sets no global figure. A register that feeds another directly (scan
shift, synchronizers) has about 0.22 ns of clock-to-output at ff, of which
the hold uncertainty after the ECO and the repair margin take 0.11 ns, so
registers that share a leaf or a branch close to it must stay within about
0.1 ns of each other at ff. Hold repair covers the few paths between
distant branches, within the limit on hold buffers.

.. list-table:: Clock skew targets
   :header-rows: 1

   * - Clock
     - Skew target (ns)
   * - ``core_clk``
     - 0.37
   * - ``sample_clk``
     - 0.29
   * - ``fabric_clk``
     - 0.50

Power
-----

Met1 follow-pin rails feed the standard cells. Vertical met4 straps run in the
gaps and the free regions, and horizontal met5 straps at the pitch of the chip
grid cross the whole block, including every macro, where they connect to the
macro's met4 ``vccd1`` and ``vssd1`` bars. The block's supply pins are the met5
straps. Static IR drop is analyzed with 5 mW for each SRAM and the standard
cells at the activity of the workload run, with every met5 strap fed at both
ends (the west and east edges), where the chip grid continues. The limit is 3%
on each rail, counted from the strap ends to the cell and macro pins.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - setup at ss, 1.60 V, 100 °C with 5% OCV
     - WNS not negative, uncertainty 3% of each period
   * - hold at ss and ff
     - 40 ps uncertainty (60 ps after the ECO)
   * - maximum transition
     - 1.5 ns (1.0 ns after the ECO)
   * - static IR drop
     - 3% per rail
   * - starting utilization
     - 45% at most
   * - local density of the lane channels after placement
     - under 65%
   * - hold buffers after the ECO
     - under 8% of the cell area
   * - ECO changes
     - at most 3% of the standard cells, clock tree and macros frozen
   * - sustained rate in the workload run
     - at least 96 M subcarriers/s
   * - cell count
     - at most 74,000
   * - cells behind unread submodule outputs in the flow's netlist
     - none (``make unread-outputs``)

The port budgets and the budgets left inside the block are part of the port
table in the interface document.
