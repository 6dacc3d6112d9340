Repair after routing on sign-off's corner rules
===============================================

Sign-off of 7db3406 read -0.287 ns of setup at ss (TNS -1.023 ns), 17 SRAM
address pins of lane 1 over the 1.5 ns slew limit at ss and two nets over
an antenna rule, where the second repair pass after routing had read
+0.25 ns by its own timing and the finishing stage -0.08 ns on the
platform's nominal extraction. This record covers the probes that traced
that gap and the trial of the changed repair passes (2bd9bfd) on the routed
database of 7db3406, in the build folder of that layout. It is not a
sign-off run.

Method
------

``scripts/corner_timing.tcl`` extracts a stage's database as sign-off does,
the slow corner with the kit's max rules and the fast corner with its min
rules and the cut resistances of the kit's nominal technology LEF
(``flow/tcl/extract_corner.tcl``), and times both corners with the flow's
views and SDC in ``func``. Read on the two repair passes' databases of
7db3406 it gave:

.. list-table::
   :header-rows: 1

   * - Database of 7db3406
     - Setup at ss
     - TNS
     - Hold at ff
     - Slew misses at ss
   * - first pass (``postroute``)
     - -0.29 ns
     - -1.76 ns
     - +0.04 ns
     - 18
   * - second pass (``postroute2``)
     - -0.29 ns
     - -1.02 ns
     - +0.06 ns
     - 17
   * - sign-off of the final database, for comparison
     - -0.287 ns
     - -1.023 ns
     - +0.059 ns
     - 17

The script reproduces sign-off's figures, so the nominal model was the
gap: the passes repaired against wires that read less at ss than sign-off's
extraction of the same wires.

Trial of 2bd9bfd and 74e2f93
----------------------------

Both passes of the work tree at 2bd9bfd were run by hand on the detailed
route of 7db3406 (``build/flow/droute``), 4 threads, into a folder of their
own (``FLOW_BUILD_DIR``), with the commands of ``flow/flow.mk``. The
second pass's diode legalization within 400 sites ran in the second pass
only, since it was written while the first pass ran. Each output was then
read with ``scripts/corner_timing.tcl``.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at ss
     - TNS
     - Slew misses at ss
     - Antenna nets (flow's check)
   * - first pass, routed input, by the pass's own timing
     - -0.54 ns
     - -4.76 ns
     - 26 (and 8 capacitance)
     - 61 before its rounds
   * - first pass, after its repair, by its own timing
     - +0.14 ns
     - 0
     - 1 (and 6 capacitance)
     -
   * - first pass output, extracted
     - -0.38 ns
     - -8.37 ns
     - 21 (and 2 capacitance)
     - 2 after three rounds
   * - second pass, after its repair, by its own timing
     - +0.21 ns
     - 0
     - 0
     -
   * - second pass output, extracted
     - +0.01 ns
     - 0
     - 50
     - 0 after three rounds
   * - third pass (74e2f93), after its repair, by its own timing
     - +0.12 ns
     - 0
     - 0
     -
   * - third pass output, extracted
     - +0.06 ns
     - 0
     - 2
     - 0 after three rounds

Hold at ff read +0.04, +0.05 and +0.05 ns on the three outputs. The third
pass ran the same scripts by hand on the second pass's output, as the
postroute3 stage of 74e2f93 does; its two slew misses are ``addr1[5]`` of
lane 1's ``u_bank1_lo`` and ``u_bank0_hi`` (1.71 ns).

The first pass added 107 cells and buffered 39 SRAM outputs (the slow
corner's extraction reads more on them than the nominal one), and its
output read worse than that of 7db3406: its worst endpoint,
``u_report/u_fifo/word[6][11]``, has an ``o211ai_2`` slewing 1.42 ns into
0.111 pF after routing, on a path launched 0.46 ns later than it is
captured (clock network 5.091 against 4.632 ns at ss). The second pass,
whose repair changed 17 cells, brought setup to +0.01 ns at ss.

The 50 slew misses of the second pass lie on two nets of lane 1's SRAM
read addresses: ``net4766``, from ``wire4776`` (buf_16) to ``addr1[5]`` of
``u_bank1_lo`` and ``u_bank0_hi`` and to ``u_bank1_hi/wire2895``, with 44
antenna diodes, and the net of ``addr1[2]`` with ``wire2911``, with 24:
1.50 to 1.57 ns at the diodes and 1.66 to 1.78 ns at the SRAM pins. The
diodes are the same in both outputs (numbered from 3925, the detailed-route
stage's round, to 8594, the first pass's rounds); the second pass's repair
gave the nets new buffers and names and read no slew miss by its own
timing, and their new route reads more. The layout of 7db3406 had 46
diodes on its ``addr1[2]`` net.

Antenna rounds: in the first pass, 53 new diodes joined the capture
corridor's group in round 1 and 15 in round 2, and 11 still found no room
in each round and were removed (22 and 28 in the rounds of 7db3406). In
the second pass the 11 were legalized within 400 sites, and its rounds
ended with no net over the rule by the flow's check.

Not done
--------

No output was signed off: the figures are the script's. The new layout
of main uses the passes as committed.
