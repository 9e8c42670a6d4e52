Runs 36 and 37: release 1.2's register comparison again, and release 1.3 from an empty build
============================================================================================

Run 34 signed off release 1.3 on run 30's routed build with the ECO stages
redone, and its ECO session had read a script that was edited while it ran.
Run 37 builds the same commit's release 1.3 from an empty build folder with
the committed scripts alone and signs it off with ``--release``. Run 36 tries
release 1.2's register comparison again.

Run 36: release 1.2's register comparison
-----------------------------------------

Release 1.2 was rebuilt at commit aab6278 in a clean clone, with ``make
eco-finish`` on a copy of release 1.1's build, and its register comparison
ran alone (``signoff run signoff/prach_counters.toml --only rtl``), with the
same sign-off command as runs 22 and 24a (signoff 1.6d). It ends with the
same error, in 865 s:

.. code-block:: text

   OPEN  rtl          0 of 1 items passed, 865 s
           error run: nothing behind [[retimed]] changed in the random cycles
           (u_detector.emit_aborted[0], u_detector.emit_aborted[1],
           u_detector.level_high_part[0] and 235 more); check the design's
           clocks and each reset's level

The ``tool:`` row of release 1.2 stays in ``signoff/pending``, now naming run
36 too. Nothing new was learned about its cause.

Run 37: release 1.3 from an empty build
---------------------------------------

Commit d259743 was cloned into a new folder, with ``build/`` linked to an
empty one, and built with ``make fixes-finish``. Release 1.2's rebuild of run
36 ran beside it for the first 48 minutes. The stages took:

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - Stage
     - Time (s)
   * - synthesis
     - 364
   * - floorplan
     - 96
   * - placement
     - 577
   * - clock tree
     - 1,390
   * - global route
     - 1,689
   * - detailed route
     - 2,124
   * - ECO
     - 2,944
   * - SLVT stage
     - 354
   * - final report and GDS
     - 411

That is 2 h 46 min in all. Against the build of runs 30 and 34:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Run 37 against runs 30 and 34
   * - ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``
     - same MD5 sums
   * - ``1_2_yosys.v``
     - differs only in the ``src`` attributes, which name the copy's folder
   * - ``5_1_grt.odb``
     - sums differ; the stage logs are the same line for line apart from
       folder names and times, and the cause was not traced further
   * - ``5_route.odb``
     - same MD5 sum
   * - ``5_eco.spef``
     - differs only in its ``*DATE`` line
   * - ``6_final.odb``, ``6_final.v``, ``6_final.def``
     - same MD5 sums as run 34's

The ECO log is run 34's line for line, without the Tcl error that ended run
34's session (``invalid command name "_summary"``, from the script edited
while it ran). So run 34's final database is what the committed scripts
build.

The sign-off then ran alone, ``make fixes-signoff-run SIGNOFF_ARGS="--release
-j 12"``, in 47 minutes:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 512 s
   PASS  rtl          7 of 7 items passed, 2622 s
           note: not a full proof: 5 of 48014 compare points rest on 20000
           random cycles
   PASS  gatesim      24 of 24 items passed, 2768 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.005348 hold_slack_ns=0.001701 ...
   SIGNOFF PASS prach_fixes: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

Of the report's 123 figures, all but the register comparison's simulation time
(17.2 s against 17.0) equal run 34's: setup +5.3 ps and hold +1.7 ps, IR drop
1.50% on VDD and 1.82% on VSS, 98.2 mW. The register comparison counted 48,014
compare points where run 34's counted 47,925, with 5 resting on random cycles
in both. The record check held the figures to ``runs/signoff.csv``, which run
34 wrote, and the report excerpts of the integration notes were generated
again from run 37's reports with the same content.

``make fixes-own-checks`` ran on the same database and every check passed:
the three proofs, the four-state checks on the RTL (4 seeds) and on the final
netlist (6 seeds), the scan shift through 16 chains in 1,113 cycles, the OCC
simulation without delays and with SDF at SS and FF, the scan-enable check,
the clock, cell and floorplan checks. ``make fixes-views`` then wrote release
1.3's hand-off views from this database.

What was not done
-----------------

Release 1.1 was not rebuilt in this run. Its last rebuild (run 35) gave the
same final database and netlist as run 29's, and its sign-off stands on runs
17 and 27. The first sign-off attempt of run 37 was given ``--release`` and
``--record`` together, which the command refuses (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``),
so the record was not written again.
