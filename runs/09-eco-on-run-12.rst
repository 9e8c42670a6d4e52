Runs 13 and 14: the ECO again on run 12's routed database
=========================================================

Run 13 repeats run 12's ECO and everything after it on a copy of run 12's
build folder, with three changes to the ECO and one to the sign-off
configuration (commit 1a60c82, ``make signoff SIGNOFF_ARGS="--record -j
12"``). Synthesis to detailed routing were taken over unchanged from run 12,
since the stages' inputs had not changed, so run 13 is not a run from an
empty build.

* Inputs that meet a cell other than a buffer get a BUFx2 at their pin. In
  run 12 these were ``scan_in[3]`` and ``scan_in[15]``.
* Every net with a load over its slew limit on the extracted wires gets a
  BUFx4 for each group of up to 16 loads, because ``repair_design`` reads
  wire load models once the extracted parasitics are in.
* Setup repair keeps 20 ps of margin in place of 5, for the wires that the
  router lays again.
* Sign-off gives every tool six times its usual time in place of four.

The ECO ran on 12 threads beside run 12's sign-off and took 2,754 s::

    before the ECO: setup WNS -34.3 ps, hold WNS 0.7 ps
    [INFO FLW-0928] 2 inputs buffered at their pins
    [INFO FLW-0927] 1 nets over the slew limit, 8 buffers splitting their loads
    ...
    after the ECO: setup WNS -15.0 ps, hold WNS 5.2 ps

Setup repair took 92 endpoints to +20.4 ps (37 resized cells, 8 buffers, 14
pin swaps), and hold repair put in the same 3 buffers as in run 12. The
reroute of every signal net went from 26,229 markers in iteration 0 to none
after iteration 6, in 34 minutes. It then took the worst setup slack from
+20.4 ps to -15.0 ps, 35 ps, where run 12 lost 19 ps from +5.7 ps. A larger
margin therefore does not carry through a route of every net: the new wires
of the critical nets differ by more than any margin that repair can reach.

The worst path is the same in runs 12 and 13, cell for cell: from
``u_ifft.stage_pair[0].lane_second.lane_ii[1].u_butterfly.out_re[15]``
through a split buffer to the twiddle multiplier's ``sum_re[30]``. That
buffer is an ``HB1xp67`` delay cell (99 ps at SS, 8.2 fF) that the ECO's
setup repair put in to split the flop's loads. Run 12's routed database has
no such cell, its final database has one, and run 13's has six. The ECO
frees the HB cells for hold repair at its start, so setup repair could pick
them too, and their new output nets had no wire during the repair (the
timer fell back to wire load models, EST-0027), so the repair took the
split for a gain. The ECO now frees the HB cells only after setup repair
(commit b7d4ba0).

Sign-off
--------

Run 13's sign-off ran with the pending list of run 10, which the checkout
of commit 1a60c82 still held. It gave ``SIGNOFF FAIL`` with 25 checks
passing. ir and electrical failed only because nothing failed under their
pending rows any more, and slack is open.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - run 12
     - run 13
   * - setup, SS, func and capture
     - -13.3 ps, 8 endpoints
     - -15.0 ps, 5 endpoints (-42.8 ps in all)
   * - hold, worst of all modes and corners
     - -2.3 ps at SS in shift (``scan_in[15]``)
     - +4.8 ps at FF in capture
   * - electrical
     - port buffers missing on ``scan_in[3]`` and ``scan_in[15]``
     - passes
   * - gatesim
     - 21 of 24, two reset tests past 20 minutes
     - 24 of 24 (2,498 s in all)
   * - rtl in the whole run
     - 1,214 registers differ or have no partner
     - 7 of 7 items pass (2,144 s)
   * - ir
     - VDD 1.52%, VSS 1.82%
     - VDD 1.52%, VSS 1.82%
   * - other checks
     - pass
     - pass

The project's own checks pass on run 13's database as on run 12's, with
clk_core at 254.3 to 290.1 ps at SS and no clock pin over 60 ps at TT.

The register comparison passed in the whole run for the first time. Runs 10
and 12 ran it with four times the usual tool time and run 13 with six, and
it passed alone on both earlier databases, so the earlier failures look like
work cut short by the time limit that the command reported as differing
registers. That is not shown, but the row of the fault is removed from the
pending list, since nothing fails under it now.

Run 14: the ECO with the HB cells kept for hold
-------------------------------------------------

Run 14 ran ``make eco`` once more on a copy of run 12's build through
detailed routing, from commit 1a60c82 with b7d4ba0 on top (branch of the
ECO alone, so that no earlier stage was redone). Setup repair again
reached +20.4 ps on 92 endpoints, now with BUFx2 split buffers (no HB cell
on a split), and the reroute ended with no marker (34 minutes of routing,
3,354 s in all). The ECO's own timing after its extraction, which gave
sign-off's worst setup figure exactly in runs 12 and 13, reads::

    after the ECO: setup WNS -10.2 ps, hold WNS 5.0 ps

One endpoint misses. The next are +2.5 and +4.1 ps, and every other one has
+20 ps or more, the IFFT's ``sum_re[15]`` among them at +20.5 ps.

.. code-block:: text

    u_correlator.in_re[30]$_SDFFCE_PN0P_/D   required 1099.20   actual 1109.41   -10.21 (VIOLATED)
    u_correlator.in_re[31]$_SDFFCE_PN0P_/D   required 1094.14   actual 1091.69     2.45 (MET)
    u_correlator.in_re[29]$_SDFFCE_PN0P_/D   required 1094.00   actual 1089.89     4.11 (MET)

The path starts at ``u_correlator.g_lane[1].u_multiply.real_words[70]``,
whose SDFHx1 drives 11.4 fF with a 118 ps slew (114 ps to QN), and runs
through 21 SLVT gates of the multiplier's carry chain. Its capture flop is
clocked 48.6 ps before its launch flop (223.7 against 272.2 ps). The repair
could not buffer the launch flop's output (RSZ-0075 on that QN in every run)
and had the path at +20.4 ps before the reroute. Run 16 later showed that
this +20.4 ps was the repair's estimate on the nets it had changed: timed on
an extraction of run 14's routed database, the path was at -12.4 ps before
the ECO, and the reroute left both clock arrivals within 0.5 ps
(``10-whole-run-15.rst``). Run 14 has no sign-off run, no GDS and no own
checks.

What failed or was not checked
------------------------------

* Setup misses by 15.0 ps in run 13's sign-off, on the HB1xp67 split above.
  With the HB cells kept for hold (run 14), the ECO's own timing leaves one
  endpoint at -10.2 ps, which has not been through sign-off.
* ``--release`` was not run.
