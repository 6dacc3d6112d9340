HARMONICA-MER interface
=======================

``mer_top`` takes post-FFT subcarriers and minislot grants on ``core_clk``,
sends MER and group delay reports on ``core_clk``, passes the capture bus
through on ``sample_clk``, and serves the host on an AHB-Lite slave on
``fabric_clk``. Every output comes from a flop, and every input reaches a flop
in the cycle in which it arrives, the handshake and bus control inputs (such
as ``sc_tvalid``, ``rpt_tready`` and ``ahb_hsel``) through logic. The
arithmetic behind the report words is given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 12.195 ns
   * - ``sample_clk``
     - in
     - 1
     -
     - capture bus clock, 9.7656 ns
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB clock, 20 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``sample_rst_n``
     - in
     - 1
     - async
     - capture bus reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - AHB bus reset, active low, asserted asynchronously, released
       synchronously
   * - ``sc_tvalid``
     - in
     - 1
     - core
     - subcarrier beat valid
   * - ``sc_tready``
     - out
     - 1
     - core
     - subcarrier beat accepted
   * - ``sc_tdata``
     - in
     - 48
     - core
     - two subcarriers
   * - ``sc_tuser``
     - in
     - 16
     - core
     - index and flags
   * - ``sc_tlast``
     - in
     - 1
     - core
     - last beat of a symbol
   * - ``gnt_valid``
     - in
     - 1
     - core
     - grant valid
   * - ``gnt_ready``
     - out
     - 1
     - core
     - grant accepted
   * - ``gnt_data``
     - in
     - 32
     - core
     - grant descriptor
   * - ``rpt_tvalid``
     - out
     - 1
     - core
     - report word valid
   * - ``rpt_tready``
     - in
     - 1
     - core
     - report word accepted
   * - ``rpt_tdata``
     - out
     - 32
     - core
     - report word
   * - ``rpt_tlast``
     - out
     - 1
     - core
     - last word of a packet
   * - ``cap_in_valid``
     - in
     - 1
     - sample
     - capture word valid
   * - ``cap_in_data``
     - in
     - 128
     - sample
     - capture word
   * - ``cap_out_valid``
     - out
     - 1
     - sample
     - capture word valid, two cycles later
   * - ``cap_out_data``
     - out
     - 128
     - sample
     - capture word, two cycles later
   * - ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``
     - in
     - 1 each
     - fabric
     - AHB-Lite
   * - ``ahb_haddr``
     - in
     - 16
     - fabric
     - AHB-Lite
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - AHB-Lite
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - AHB-Lite, only 2 (word) is accepted
   * - ``ahb_hburst``
     - in
     - 3
     - fabric
     - not used
   * - ``ahb_hprot``
     - in
     - 4
     - fabric
     - not used
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - AHB-Lite
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - fabric
     - AHB-Lite
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - AHB-Lite
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in operation. 1 opens the clock gates and bypasses the reset
       synchronizers.
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in operation, 1 to shift
   * - ``scan_in``
     - in
     - 10
     -
     - chain inputs (chains 0 to 7 on ``core_clk``, 8 on ``sample_clk``, 9 on
       ``fabric_clk``)
   * - ``scan_out``
     - out
     - 10
     -
     - chain outputs, tied to 0 in the RTL

Every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every output drives
20 fF. The budget left inside the block is the clock period minus the external
delay and the setup uncertainty.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - External delay, in / out
     - Inside the block, in / out
   * - ``sc_*``
     - 4.9 / 4.9 ns
     - 6.93 / 6.93 ns
   * - ``gnt_*``
     - 6.1 / 6.1 ns
     - 5.73 / 5.73 ns
   * - ``rpt_*``
     - 5.5 / 5.5 ns
     - 6.33 / 6.33 ns
   * - ``cap_in_*``
     - 5.3 ns
     - 4.17 ns
   * - ``cap_out_*``
     - 4.9 ns
     - 4.57 ns
   * - ``ahb_*``, ``fabric_rst_n``
     - 9 / 9 ns
     - 10.4 / 10.4 ns
   * - ``core_rst_n``, ``sample_rst_n``
     - asynchronous, bounded delay to the reset synchronizer
     -
   * - test ports in ``shift`` (every clock 40 ns)
     - 10 / 10 ns
     -

A stream's budget also applies to its handshake signal in the other
direction. ``scan_out`` is constrained in ``func`` as well.

Resets
------

A reset of one domain leaves the ports of the other domains running. The only
exception is that core-side AHB accesses end with ERROR while the core is in
reset. Below, *release* is the rising edge of the reset input, and the edges
are counted in the port's own clock from the first one after the release.

.. list-table::
   :header-rows: 1

   * - Ports
     - During the reset
     - After the release
   * - ``sc_tready``
     - 0
     - 0 until the clearing walk of 512 cycles has ended. It rises at edge
       514.
   * - ``sc_tvalid``, ``sc_tdata``, ``sc_tuser``, ``sc_tlast``
     - ignored
     - ignored while ``sc_tready`` is 0. A beat held valid is accepted at
       edge 515.
   * - ``gnt_ready``
     - 0
     - 0 until the clearing walk has ended, then 1 from edge 514 while the
       grant FIFO has room
   * - ``gnt_valid``, ``gnt_data``
     - ignored
     - ignored while ``gnt_ready`` is 0
   * - ``rpt_tvalid``
     - 0. A word waiting for ``rpt_tready`` is dropped at once.
     - 0 until the header word of the next marked symbol
   * - ``rpt_tdata``, ``rpt_tlast``
     - not defined
     - defined only while ``rpt_tvalid`` is 1
   * - ``rpt_tready``
     - ignored
     - used from the first cycle
   * - ``cap_in_valid``, ``cap_in_data``
     - dropped
     - dropped at edges 1 and 2, passed from edge 3
   * - ``cap_out_valid``
     - 0
     - 0 until edge 4. A word passed at edge 3 appears after edge 4.
   * - ``cap_out_data``
     - not defined
     - defined only while ``cap_out_valid`` is 1
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 1 and OKAY
     - an address phase at edge 1 is sampled and answered normally
   * - ``ahb_hrdata``
     - not defined
     - defined only in the last cycle of a read that ends with OKAY

The AHB rows apply to ``fabric_rst_n``, the capture rows to ``sample_rst_n``
and the others to ``core_rst_n``. You must hold each reset for at least the
minimum length that the specification derives.

A core reset clears the register file, the counters, the grant FIFO and both
maps. The profile table keeps its contents. A report packet cut by a core
reset has no word with ``rpt_tlast``, and the next packet starts with its
header word.

After a fabric reset, the copy of the core reset on the fabric side reads as
asserted until edge 2. ``CORE_STATUS`` then reads 1 (for address phases at
edges 1 and 2), and a core-side access waits until edge 3 before its request
is raised, so it completes normally.

Subcarrier stream
-----------------

A beat carries two adjacent subcarriers, the even one first. Beats of a symbol
carry rising indices, the first beat has ``sc_tuser[12]`` set and the last has
``sc_tlast`` set. A symbol may carry any part of the spectrum, and beats outside
the window or in ungranted minislots are accepted and dropped. A processed
minislot must arrive whole and in order (4 beats with ``MSIZE`` = 0, 8 with
``MSIZE`` = 1), otherwise its report words are not defined.

.. list-table:: ``sc_tdata``
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - I of the even subcarrier, signed
   * - 23:12
     - Q of the even subcarrier, signed
   * - 35:24
     - I of the odd subcarrier, signed
   * - 47:36
     - Q of the odd subcarrier, signed

.. list-table:: ``sc_tuser``
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 11:0
     - index of the even subcarrier (even)
     - window, minislot, profile address, header word
   * - 12
     - symbol start
     - counts the symbol, steps the phase loop, decides report marking
   * - 13
     - burst start
     - no effect
   * - 14
     - burst end
     - marks the symbol for report when ``REPORT_BURST_END`` is 1
   * - 15
     - frame start
     - toggles ``cur_parity`` and swaps the minislot maps

Bits 15:12 are read only on the first beat of a symbol (the beat with bit 12
set).

``sc_tready`` is low while the ingress is held: in reset, during a restart
and the clearing walk, when the report FIFO asks it to stop, for the state
interlock, for the symbol start rule of the phase loop and while a frame
start beat waits for the grants of its frame to reach the map. The
specification gives the rules and the stall count of the interlock. None of
these holds changes a report word or a register other than ``STALLS``.

The ingress can hold up to four beats that it has accepted, and a beat leaves
it at the earliest at the third edge after the one that accepted it. A hold
can therefore show at ``sc_tready`` up to four beats after the beat that
causes it, which for the interlock and the symbol start rule is the start beat
of a symbol. ``SYMBOLS``, ``PHASE`` and ``FREQ`` change two edges after the
start beat of a symbol leaves the ingress, not when it is accepted.

Grant descriptor
----------------

.. list-table:: ``gnt_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - SID
   * - 21:14
     - first minislot
   * - 27:22
     - number of minislots minus 1 (1 to 64 minislots)
   * - 28
     - probe: the minislots carry known values (1024, 0) on every subcarrier
   * - 29
     - frame parity
   * - 31:30
     - reserved, ignored

The grant FIFO holds 4 grants, and ``gnt_ready`` is low while it is full.
The specification gives the rules by SID and frame parity. In short, a grant
whose parity differs from ``STATUS.cur_parity`` is for the next frame, and
one whose parity equals it waits for the frame after next.

A grant for the next frame is applied to that frame when it is accepted at an
earlier ``core_clk`` edge than the frame's start beat and no grant for the
frame after next is waiting in the FIFO ahead of it. If it is accepted at the
same edge as the start beat or later, it is applied to the following frame of
the same parity. This holds whatever the length of the frames, however many
grants wait and whatever the pattern of ``rpt_tready``, because the start beat
of a frame waits in the grant unit until the grants accepted before it have
reached the map or been discarded. The beat waits one cycle for each of these
grants and one more after the last one written, and such waits can show in
``STALLS``.

The first frame after a reset or a restart uses the grants of parity 0, and
no beat is processed before its start beat.

Profile byte
------------

The profile table holds one byte for each of the 2048 window offsets. The host
writes it at ``PROFILE[n]``, where *n* is the offset (index minus
``WINDOW_START``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - bit loading *b* (1 = BPSK to 12 = 4096-QAM)
   * - 4
     - pilot: the known value is used in place of the decision
   * - 5
     - pilot negative: the known value is (-1024, 0) in place of (1024, 0)
   * - 6
     - excluded: the subcarrier is never updated
   * - 7
     - reserved, stored

A data subcarrier with a loading of 0 or 13 to 15 is treated as excluded, and
a probe minislot overrides the pilot fields.

Report stream
-------------

A packet reports one marked symbol. It holds a header word, then the MER words
and group delay words of the symbol's processed beats in arrival order. A
marked symbol without a processed beat sends no packet.

.. list-table:: Report words
   :header-rows: 1

   * - Word
     - 31:24
     - 23:16
     - 15:8
     - 7:0
   * - header
     - 0xFF
     - ``sym_count[11:4]``
     - ``sym_count[3:0]``, ``index[11:8]``
     - ``index[7:0]``
   * - MER
     - code 3
     - code 2
     - code 1
     - code 0
   * - group delay
     - 0xFE
     - minislot
     - ``gd[15:8]``
     - ``gd[7:0]``

- The header carries the symbol count since the last reset or restart
  (modulo 4096) and the absolute index of the first reported subcarrier.
- A MER word carries the four subcarriers of two consecutive processed beats,
  code 0 for the lowest index (first beat even, first beat odd, second beat
  even, second beat odd).
- A group delay word follows the last MER word of each processed minislot. Its
  minislot field is the window offset shifted right by 3 (``MSIZE`` = 0) or 4
  (``MSIZE`` = 1).
- ``rpt_tlast`` is set on the last word of the packet. That word is held until
  the symbol's last beat, or the next symbol's start beat, has passed the
  lanes.

.. list-table:: MER codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0 to 250
     - MER = code / 4 dB, clamped at 0
   * - 251
     - MER of 62.75 dB or more, or zero error power
   * - 252
     - excluded, or fewer than ``NTRAIN`` updates

Codes never exceed 252, so a first byte of 0xFF or 0xFE always marks a header
or group delay word. For example, with ``WINDOW_START`` = 0 and ``MSIZE`` = 0,
a marked symbol 5 whose only processed minislot is 3 (indices 24 to 31) gives
four words: 0xFF005018, {c27, c26, c25, c24}, {c31, c30, c29, c28} and
{0xFE, 0x03, gd}, the last with ``rpt_tlast``.

The report FIFO stops the ingress early enough that no word is lost, however
long ``rpt_tready`` stays low. The words are the same, in the same order, with
any pattern of ``rpt_tready``.

Capture bus
-----------

A word sampled with ``cap_in_valid`` = 1 at a ``sample_clk`` edge appears on
``cap_out_data`` with ``cap_out_valid`` = 1 after the next edge.
The bus has no ready and no flow control, and it has no connection with the
other domains. The data stages load only when a valid word enters them.

Registers
---------

The slave accepts word accesses (``ahb_hsize`` = 2) at word-aligned addresses.
A transfer of another size, at an unaligned or at an unmapped address ends
with the two-cycle ERROR response. IDLE and BUSY transfers get a zero-wait
OKAY. ``ahb_hburst`` and ``ahb_hprot`` are not used. A write to a read-only
register is ignored and ends with OKAY. Bits not listed read as 0.

``ID`` and ``CORE_STATUS`` are answered on the fabric side with no wait state,
also while the core is in reset. Every other register is reached through the
handshake with the core and adds wait states. A write ends with OKAY only
after it has been made. A core-side access, a write to a read-only register
included, ends with ERROR when the fabric copy of the core reset is asserted.
This also applies to an access that is already waiting.

At the rated clocks (``core_clk`` 82 MHz, ``fabric_clk`` 50 MHz) a core-side
access has the wait states below, whatever the phase of the two clocks. An
access is back-to-back when its address phase is sampled in the last cycle of
a core-side access before it.

.. list-table:: Wait states of a core-side access
   :header-rows: 1

   * - Access
     - After an idle cycle
     - Back-to-back
   * - register
     - 5 or 6
     - 7
   * - ``PROFILE[n]``
     - 7 to 9
     - 9 or 10

A handshake synchronizer that resolves a change a cycle late adds one wait
state to a register access and one or two to a profile access.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D455201
     - block identifier
   * - 0x0004
     - ``CORE_STATUS``
     - RO
     - 1
     - [0] core in reset, as seen on the fabric side
   * - 0x0100
     - ``CONTROL``
     - RW
     - 0
     - [0] ``RESTART``: writing 1 starts a restart. Reads 0.
   * - 0x0104
     - ``SID``
     - RW
     - 0
     - [13:0] SID of the selected modem. A write starts a restart.
   * - 0x0108
     - ``WINDOW``
     - RW
     - 0
     - [11:4] ``WINDOW_START`` / 16. A write starts a restart.
   * - 0x010C
     - ``CONFIG``
     - RW
     - 0x00066340
     - see below
   * - 0x0110
     - ``STATUS``
     - RO
     - 0x3, then 0x2 after the walk
     - [0] restart or clearing walk running, [1] ``cur_parity`` as set by
       the last frame start beat accepted at ``sc_*``, [2] grant FIFO full
   * - 0x0114
     - ``FREQ``
     - RO
     - 0
     - frequency register ``F``, sign-extended
   * - 0x0118
     - ``PHASE``
     - RO
     - 0
     - [23:0] phase register ``P``
   * - 0x011C
     - ``SYMBOLS``
     - RO
     - 0
     - symbols accepted since the last reset or restart
   * - 0x0120
     - ``SUBCARRIERS``
     - RO
     - 0
     - subcarriers updated
   * - 0x0124
     - ``STALLS``
     - RO
     - 0
     - ``core_clk`` cycles with ``sc_tvalid`` = 1 and ``sc_tready`` = 0
   * - 0x0128
     - ``GRANTS``
     - RO
     - 0
     - grants written into a map
   * - 0x012C
     - ``REPORT_WORDS``
     - RO
     - 0
     - report words sent
   * - 0x1000 + 4n
     - ``PROFILE[n]``, n = 0 to 2047
     - RW
     - kept
     - [7:0] profile byte of window offset *n*

The counters are 32 bits wide and wrap. A core reset clears them all, and a
restart clears ``SYMBOLS`` only. ``REPORT_WORDS`` counts a word at the edge
after the one that transfers it with ``rpt_tvalid`` and ``rpt_tready`` both 1.
``STATUS[0]`` reads 1 during the clearing walk that follows a core reset.
``CONFIG``, ``SID`` and ``WINDOW`` keep their values over a restart.

.. list-table:: ``CONFIG``
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``MSIZE``
     - 0
     - minislot of 8 (0) or 16 (1) subcarriers
   * - 7:4
     - ``WSHIFT``
     - 4
     - weighting shift *k*. 0 acts as 1 and values above 8 act as 8.
   * - 11:8
     - ``KP``
     - 3
     - proportional shift of the phase loop
   * - 15:12
     - ``KI``
     - 6
     - integral shift of the phase loop
   * - 17:16
     - ``NTRAIN``
     - 2
     - updates before a MER is reported. 0 acts as 1.
   * - 18
     - ``REPORT_BURST_END``
     - 1
     - report the symbol that carries the burst end flag
   * - 31:24
     - ``REPORT_EVERY``
     - 0
     - report every Nth symbol (symbols 0, N, 2N and so on, after a change
       only from the next restart). 0 turns it off.

Start-up
~~~~~~~~

After a core or fabric reset, read ``CORE_STATUS`` until it reads 0. Write the profile
table and ``CONFIG``, then ``WINDOW`` and ``SID``. Wait until ``STATUS[0]``
reads 0 before you count on ``sc_tready``, and send the grants of the first
frame with parity 0 before its frame start beat. To change ``CONFIG`` while
traffic runs, write ``CONFIG`` and then ``CONTROL.RESTART``. Otherwise a unit
picks up the new value at a record that depends on the pipeline timing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host write to a profile entry while the lookup reads the same SRAM
       (even or odd) at the same address
     - The write is held while the lookup reads that address and is made in
       the next cycle without such a read, normally the next cycle. The
       colliding lookup gets the old entry, and the write ends with OKAY only
       after it has been made, so every lookup after the OKAY gets the new
       entry. Lookups in between may get either.
   * - Host read of a profile entry while the lookup reads it
     - Both read the stored byte. The order is free.
   * - ``rpt_tready`` low while the stream is running
     - The report FIFO fills to its threshold and ``sc_tready`` falls. No
       word is lost, and the words do not change.
   * - Interlock, symbol start hold and FIFO stop at the same time
     - ``sc_tready`` is low while any of them holds. The results do not
       depend on which one.
   * - Grant at the FIFO head when a frame start beat is due to issue
     - A grant accepted before the beat that is written or discarded goes
       first, and the beat waits for it. Any other grant waits for the swap
       and is written a cycle later at the earliest, into the map chosen by
       its parity after the swap.
   * - Core-side AHB access when the fabric copy of the core reset asserts
     - Before the request is raised: ERROR, the core never sees it. Request
       raised, not yet acknowledged: ERROR, and the core never executes it,
       because it acts only on a request that it has seen low since its reset
       ended. A profile write may then have been made or not, and the entry
       holds either the old or the new byte. Acknowledge seen before the copy
       asserts: OKAY with valid data.
   * - Core-side AHB access in the first cycle after the core reset release
     - ERROR while the copy still reads asserted (up to 3 edges of
       ``fabric_clk``), then normal. No access is executed twice.
   * - AHB transfer in the first cycle after the fabric reset release
     - Sampled normally. A core-side access waits for the copy of the core
       reset and for a low acknowledge, then completes.
   * - Fabric reset during a core-side access
     - The access is lost with the bus reset. The core may have made it. The
       next request is raised only after the core has dropped its
       acknowledge.
   * - Write to ``SID`` or ``WINDOW`` while accepted beats are still in the
       pipeline
     - They are processed and reported with the values from before the
       write. The new values apply from the first beat accepted after the
       restart.
   * - Write to ``SID``, ``WINDOW`` or ``CONTROL.RESTART`` while a restart
       runs
     - Taken into the running restart or followed by another one. Either
       way the ingress opens with the datapath cleared and the last written
       values in force.
   * - Restart while a marked symbol is being reported
     - The packet ends at the restart, and its last word carries
       ``rpt_tlast``.
   * - Counter event while the host reads the counter
     - The read returns the value before or after the event. The order is
       free.
