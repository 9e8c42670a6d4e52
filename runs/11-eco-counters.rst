Runs 18 to 22: the counter ECO of release 1.2
=============================================

Release 1.2 makes the 17 event counters saturate at 0xFFFF and clear on a
write, as a functional ECO on release 1.1's final routed database. The RTL
change is the patch ``eco/counters/rtl.patch``, applied with the bench,
model and case changes to a copy of the sources (``make eco-source``). The
ECO stage (``make eco-counters``) then runs in four steps:

1. ``eco-synth`` synthesizes the patched RTL with release 1.1's own
   synthesis script, into ``build/eco/counters/flow``.
2. ``eco-generic`` writes both designs once more up to technology mapping,
   and ``eco-plan`` (``flow/eco_cones.py``) compares them endpoint by
   endpoint and plans the copy of each changed cone from the patched
   netlist into the database.
3. ``eco-route`` (``flow/eco_functional.tcl``) applies the plan, places the
   new cells with every start cell locked, routes the nets whose pins
   changed, and puts the fill back.
4. ``eco-finish`` writes the final database, netlist, SPEF and GDS with the
   flow's own final report step.

Finding the changed cones
-------------------------

The first plan compared the two synthesized netlists directly and found no
unchanged cone at all: ABC maps the whole flat design for delay, so the
patch moved buffers and threshold-voltage choices everywhere. Before
technology mapping the unchanged logic has the same structure in both
netlists, apart from a few places where Yosys' own passes came out
differently. The plan therefore compares those netlists. Of 16,986
endpoints (register inputs, clock gate enables and macro inputs), 16,073
have the same cone structure. The other 913 were simulated with 65,536
random patterns, which told 41 apart, and ABC's ``cec`` took the rest. Its
counterexamples, simulated on every endpoint still undecided, told 251 more
apart in a few rounds, and it proved the last 621 equal.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Figure of the plan
     - Value
   * - changed endpoints
     - 292
   * - of which counter bits (10 rx and 7 core counters)
     - 272
   * - of which error flags (``u_rx_regs.err``, ``u_core_regs.err``)
     - 2
   * - of which clock gate enables (on 25 gate copies after the tree step)
     - 18
   * - cells of the changed cones in the patched netlist (added)
     - 1,188
   * - old cone cells left without a load (removed)
     - 784
   * - nets whose pins change
     - 1,628

The 136 register inputs of the detector's root record array
(``u_detector.info_entries``) were left out of the comparison, because
synthesis numbered that array's 68 widened registers differently in the two
runs and their cones cannot be paired. Nothing of the patch reaches them,
no changed cone reads them, and the sign-off command's equivalence and
register comparison judge the final netlist against the patched netlist,
these registers included.

Routing only the changed nets
-----------------------------

Every try in the table stopped with DRT-1231 in the router's second
iteration, on a pin of an untouched cell that the router had ripped up:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ifft.stage_pair\[1\].lane_second.twiddle.lane_twiddle\[0\].u_twiddle.sine_two\[2\]$_DFFE_PP_/SE does not have access point

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 24

   * - Try
     - What it routed
     - Markers, iteration 0
     - iteration 1
     - Stopped at
   * - 18a
     - the 1,628 nets whose pins change, new cells at the centre of all
       their pins
     - 2,328
     - 610
     - SE of two IFFT flops
   * - 18b
     - the same and the nets of those two pins
     - 2,347
     - 631
     - SE of ``u_ingress.event_bytes[184]``
   * - 18c
     - and the 993 routed nets that cross a new cell on M1 or M2 (2,621)
     - 5,212
     - 646
     - the same two IFFT SE pins as 18a
   * - 18d
     - and every scan enable net (3,003)
     - 11,515
     - 1,314
     - D of an IFFT twiddle flop
   * - 19a
     - new cells at the centre of their loads, beside the counters; 632
       crossing nets (2,260)
     - 3,682
     - 539
     - the same two IFFT SE pins
   * - 19b to 19d
     - and the nets of each stop before
     - 3,703
     - 538
     - SE of ``u_ingress.event_bytes[184]``, then of
       ``u_report_queue.ring[7][49]``, then SI of a synchronizer flop

The stops moved from pin to pin, and no one change of what was routed
ended them. The report of try 19d's first iteration (``-drc_report_iter_step
1``) showed why the router worked far from the new cells at all: 346 of its
538 markers were M2 spacing markers between clock tree wires and their
neighbours (rails, untouched signal nets), all over the die, at the clock
nets' non-default rule of double spacing. The database passed the sign-off
deck in release 1.1, and ``drt::check_drc`` on it finds 3 spacing markers
at clock wires, not 346. With the rule, the router read its own clock wires
as faulty, ripped up everything around them, and then met pins of untouched
nets without access points.

Run 21 routes the clock nets without their non-default rule and puts the
rule back once routing is done. The clock wires themselves are not touched.
