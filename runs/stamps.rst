Stage stamps
============

The flow's stages depended on file dates. A new checkout over a kept build
folder dates every script after the databases, so make ran the whole flow
again, and a checkout whose dates fell the other way could keep a database
made from older scripts. Each stage now depends on a stamp in
``build/flow/stamps``. The stamp lists the SHA-256 digest of every file that
the stage reads (its scripts, ``setup.tcl``, the constraints, the libraries,
the SRAM views and the previous stage's database), the make settings that
change its result and the tool's version. ``scripts/stamp.sh`` checks the
stamp on every make and rewrites it only when the list changes, so its date
moves only then. A stage removes its output before it runs and again when it
fails.

``FLOW_ROUTE_RESUME`` is not in the detailed-route stamp, so a later make
without it keeps the database of a resumed run, as it did with dates.
``FLOW_THREADS`` is in the stamp of every own stage except the detailed
route, which has ``FLOW_ROUTE_THREADS``, because whether placement and global
routing depend on the thread count was not measured.

Test
----

``make stamps-test`` copies the checkout to ``build/stamps-test`` and runs
``flow-gds flow-views-handoff`` there with stand-ins for OpenROAD, KLayout,
Yosys and ORFS, each of which writes a digest of what it reads. It passed all
36 cases on commit 5e6c86e, in 57 s:

.. list-table::
   :header-rows: 1

   * - Change
     - Stages that ran
   * - none (first build)
     - all 17
   * - every file of the copy touched
     - none
   * - one stage's script changed, for each of the 14 scripts
     - that stage and every later one
   * - ``setup.tcl`` or ``mer.sdc`` changed
     - scan and every later stage
   * - ``flow/config.mk`` or an RTL file changed
     - all 17
   * - ``FLOW_ROUTE_ITERATIONS=5``, ``FLOW_ROUTE_THREADS=4``, ``FLOW_ANTENNA_ITERATIONS=1``
     - droute, final, gds and both views
   * - ``FLOW_THREADS=3``
     - scan and every later stage
   * - ``pdn.odb`` removed
     - pdn only, because the new database equals the old one
   * - taps fails after saving its database, then make again
     - taps, then taps and every later stage
   * - synthesis fails after writing its netlist, then make again
     - synthesis, then all 17
   * - droute fails after its first pass, then ``FLOW_ROUTE_RESUME=1``, then make again
     - droute, then droute and every later stage, then none

``make stamps-test-fails`` runs the same test on three broken copies and
requires each to fail its own case. All three were caught:

.. list-table::
   :header-rows: 1

   * - Mutation
     - Cases passed
     - Case that must fail
   * - ``pdn.tcl`` left out of its stamp
     - 35 of 36
     - ``flow/tcl/pdn.tcl changed`` (nothing ran)
   * - output of a failed stage or synthesis kept
     - 33 of 36
     - ``make after the failed taps`` (taps did not run again)
   * - stamp rewritten on every make
     - 5 of 36
     - ``every file touched`` (all 17 ran)

The date-based ``flow/flow.mk`` of commit 218a61c, run through the same test
with ``STAMPS_FLOW``, passed 24 of 36 cases. Touching every file reran all 17
stages, no make setting reran anything, a rebuilt pdn database reran every
later stage, and after a failed taps, synthesis or droute the output that the
failed run had written was taken as done.

Real flow
---------

A build folder was seeded with the synthesized netlist, the ORFS work tree
and the SRAM views of the latest routed build, and ``make flow-floorplan
FLOW_THREADS=2`` ran from commit ef8691f:

.. list-table::
   :header-rows: 1

   * - Run
     - Change before the run
     - Stages that ran
     - Time
   * - 1
     - none, no stamps yet
     - synthesis, scan, floorplan, pdn, taps
     - 6 min 57 s
   * - 2
     - every tracked file touched
     - none
     - 0.8 s
   * - 3
     - comment appended to ``flow/tcl/pdn.tcl``
     - pdn
     - 9.6 s
   * - 4
     - comment removed again
     - pdn
     - 11.1 s
   * - 5
     - ``FLOW_THREADS=3``
     - scan, floorplan, pdn, taps
     - 19.5 s
   * - 6
     - ``FLOW_THREADS=2`` again
     - scan, floorplan, pdn, taps
     - 23.6 s
   * - 7
     - fresh clone of the branch over the same build folder
     - none
     - 0.7 s

Synthesis ran in run 1 because the seeded folder had no stamps. It gave the
same netlist as the routed build, and scan, floorplan, pdn and taps gave
databases byte for byte equal to that build's. In runs 3 and 4 the pdn
database came out unchanged, so taps did not run. In run 7 the clone's
``setup.tcl`` was newer than ``taps.odb``, and ``make -n`` with the
date-based ``flow/flow.mk`` in the same clone listed synthesis and all four
stages. A make run that found nothing to do took under a second, and the
same held after commit 5e6c86e (0.7 s after every tracked file was touched).
``make -n flow-floorplan`` left the netlist in place.

Not checked
-----------

The real flow ran to the taps stage only. Placement through the GDS and the
views, ``FLOW_ROUTE_RESUME`` and a failed stage were run with the stand-ins
only. The synthesis stamp holds the RTL, ``flow/config.mk``, the SRAM views and
the Yosys version, but not the ORFS scripts and platform files, so an ORFS
update without a new Yosys does not rerun synthesis. The SRAM views are still
made by date from the PDK files, and a change of their ``sed`` or ``awk`` line
in ``flow/flow.mk`` does not remake them. ``make -n`` lists every stamp and
every stage, and ``make -q`` always reports the flow as out of date, because a
stamp is only checked when its recipe runs. A folder built before stamps has
none, so its first make runs the whole flow again. A stamp and its output are
both dated in the build folder, so a copy of the folder that does not keep
dates can rerun stages, though it cannot keep a stale one.

Every make hashes the databases of the stages that it checks. For the whole
flow that is about 1.75 GB of databases, DEF and SPEF, or about 2 s at the
1 GB/s that ``sha256sum`` reached on ``mer.odb``. This was estimated, not
timed on a routed build. Scan, floorplan, pdn and taps gave equal databases
on 2 and 3 threads, so ``FLOW_THREADS`` could leave their stamps; whether the
later stages depend on it is still open.
