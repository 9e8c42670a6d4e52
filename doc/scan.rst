Scan description
================

``prach`` has full scan on 16 chains. Every flop of the design is a scan flop
except the OCC control flops and the reset synchronizer flops. Every chain
stays inside one clock tree, so shift needs no lockup latches. In shift the
tester runs all three trees from scan_clk at 100 MHz, and in capture each
chain is clocked by its own domain (one OCC pulse pair per pattern, or a
scan_clk pulse for the clk_cfg chain). How the OCCs and the
clk_cfg switch behave in each mode, and the tester rules around every change
of ``test_mode`` and ``scan_en``, are in the OCC pulse description.

Structure
---------

After the floorplan, the flow rebuilds every plain flop as an ASAP7
``SDFHx*`` cell of the same drive and threshold voltage, with SE on
``scan_en``, and ties the SE pin of every clock gate that synthesis inferred to
``scan_en`` as well, so the gates pass scan_clk in shift whatever their
enable. The ICGs inside the OCCs keep SE tied low.

After global placement the chains are stitched by location. The flops of each
clock tree are ordered in bands 5.4 um high from the south edge up, and in a
serpentine across each band, and cut into chains of equal length. Each tree
gets one chain, and each further chain goes to the tree whose chains are
longest at that point. Both
stages of a synchronizer stay next to each other on a chain, in order. Each
``scan_out`` pin is driven from its last flop through a buffer, so that the
tester's load stays off the flop's functional net, and each ``scan_in`` pin
feeds its chain through a buffer that the stitch places at the pin.

Once the clock tree is built, each chain is stitched again with the same
flops, leaf cell by leaf cell: it visits all flops of one clock gate or leaf
buffer before it moves to the next, in the order in which the first stitch
reached them. A link between two leaf cells sees their clock skew, and a
short link with skew against it needs hold buffers. In run 15 this took the
links between leaf cells from 9,375 to 2,160, and the tree step then added
1,388 hold buffers (counted in its database, since its log gives only the
repair's second pass). In run 12 the same stitch left 2,193 links and the
tree step added 1,294 hold buffers, against 2,779 in run 10, whose chains were
stitched by location only. Buffers and hold cells that later repair puts on
a chain link do not change the order or the length.

Inversion
~~~~~~~~~

The ASAP7 scan flop has only a QN output, and the stitch connects QN straight
to the next flop's SI. Counting the flops of a chain from ``scan_in`` (the
first is flop 1), flop k holds the bit shifted in inverted k - 1 times, and
``scan_out`` carries the QN of the last flop. A chain of n flops therefore
delivers the complement of its input when n is odd and the input itself when
n is even. The table gives this as "Inverts" for each chain, and the test
program must apply it both to the load and to the expected unload. For
example, chain 15 has 123 flops. A 1 shifted into ``scan_in[15]`` is held as 1
by flop 1, as 0 by flop 2, as 1 by flop 123, and comes out of
``scan_out[15]`` as 0 after 123 shift cycles.

Chains
------

.. include:: scan_chains.inc

In shift every chain runs on scan_clk through the scan branch of its own
tree. The chain ports are on the south edge, at the positions given in the
integration notes.

Shift length
~~~~~~~~~~~~

A pattern shifts as many cycles as the longest chain has flops, and the load
of the next pattern overlaps the unload of the last. A shorter chain receives
its pattern after as many leading filler bits as it is shorter than the
longest, and its response comes out first. The capture between two shifts
takes the quiet windows and the pulse pair of the OCC pulse description, well
under one microsecond, so the shift dominates the test time.

Flops left out
~~~~~~~~~~~~~~

The flops in the last table are on no chain, for two reasons.

* The OCC control flops (the ``scan_en`` edge detector and pulse flags, and the
  mode synchronizers of both OCCs and the clk_cfg switch) make the clocks that
  shift and capture run on. They are clocked from the clock pin ahead of the
  OCC, not through it, and shifting them would change the pulse logic while it
  is in use.
* The reset synchronizer flops (three per domain, and three more in each OCC
  for its own control logic) must leave the resets under the tester's control.
  In test mode each reset pin drives its domain directly through the
  synchronizer's bypass, and the tester holds the reset pins high in shift and
  capture.

The nine SRAM macros are not on the chains either, and have no test logic of
their own.

Checks
------

``make scan-final`` shifts through every chain of the final netlist in a gate
simulation (Icarus, with the kit's cell models). It traces the chains in the
netlist itself, shifts random data through all of them for the longest chain
plus 64 cycles while the functional inputs change every cycle, and checks
every bit at ``scan_out`` with the polarity of its chain. On run 15 it passed:
16 chains with 15,429 flops, 1,113 shift cycles, no wrong bit.

The sign-off command's static timing of run 15 meets hold in shift at every
corner. The tightest link is from ``scan_in[2]`` through its pin buffer to the
first flop of chain 2 (``u_detector.floor_sum[10]``), with 4.3 ps at SS and
0.4 ps at FF.

The chain table is generated by ``scripts/scan_chain_table.py``, which runs in
OpenROAD through the flow's ``make run``. It traces each chain back from its
``scan_out`` port through SI pins, buffers, hold cells and inverters to a
``scan_in`` port, finds each flop's clock tree by following its clock pin up
to the OR cell of an OCC or of the clk_cfg switch, and lists every flop that is
on no chain. ``make scan-doc`` runs it on the flow's final database and fails
when the result differs from the committed table. The generator fails when it
cannot read the database, when a chain cannot be traced, when a chain leaves
its clock tree, and when a flop other than OCC control or a reset synchronizer
is on no chain. Run on the final SDC of run 9 in place of a database, it
stopped with ``FAIL cannot read ...: not an OpenDB database``, and run on a
copy of run 9's database with one SI pin of chain 5 disconnected, with ``FAIL
chain 5 is cut at an unconnected pin after 29 flops``. Both runs exited with
an error and wrote no table. These two checks were made on run 9 and not
repeated on run 12 or run 15, whose chain tables the generator wrote without
a failure.
