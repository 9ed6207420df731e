Top clock tree with hardened slices
===================================

The top's registers and the eight slices share ``core_clk``. A slice's timing view carries the slice's own clock tree in its arcs (its clock-tree paths run from 274 to 486 ps at SS in the view used here), so the clock must reach a slice's pin that much ahead of the top's registers, and the top's tree has to leave room for it.

What went wrong
---------------

The trial of the previous pass (run top-cts-trial) gave the slices to the tree builder as macros. It built them a tree of their own together with the 64 crossbar clock gates, balanced it against the register tree, and chained 4,292 delay buffers (about 22 ns) into the register tree:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 72 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3209 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 4292 delay buffers

That chain was also behind the trial's −23.4 ns at the core reset's forwarding flops. The reset port's input delay was taken from the tree's mean arrival, as every other port's is, while its bound (``set_max_delay -ignore_clock_latency``) counts from the clock edge. The bound therefore started 22 ns late. After the fix below the same path started 919 ps late and read −693 ps. The reset's input delay is now taken from the clock edge itself, and the path meets its bound by about 244 ps.

Clock plan
----------

``flow/cts.tcl`` now takes the slices' clock pins off before the tree is built, and after it:

1. follows the root chain from the port through buffers of one load each, up to the tree builder's root buffer, and branches there;
2. builds the slices a binary tree of clock buffers of their own (sinks' centre, halves, pairs, one buffer at each pin), with a repeater in every 80 um of wire;
3. reads the slices' insertion from their slow view (the mean of the shortest and longest clock-tree paths, 380.3 ps) and adds delay buffers at the root of whichever tree is early, until the slices' registers and the top's meet within one buffer.

The first try put the branch's first buffer at the sinks' centre, 310 um from the port, with no repeater. The port net then carried 500 ps of slew and the branch alone took 520 ps. With the branch taken off the end of the root chain and repeated, one run gave:

.. code-block:: text

   block branch: from net net34935, ahead of wire34947
   block branch: registers 656.8 ps, slice registers 894.5 ps (insertion 380.3 ps), 0 delay buffers
   ...
   block branch: registers 898.8 ps, slice registers 894.5 ps (insertion 380.3 ps), 10 delay buffers

The slices' pins then arrive at 513 to 515 ps with 28 ps of slew, and the top's registers at 856 to 951 ps (mean 891 ps away from the crossbar, 901 ps in it).

One idea was tried and dropped. To place the top with the slices' insertion in mind, their clock pins were given −380 ps of ideal latency before the tree. OpenSTA already takes a macro's clock-tree path out of its arcs when clocks are ideal, so this counted the insertion twice, and the pixel inputs of every slice read −480 ps after global placement. The placement stages read the views as they are again.

Open
----

The insertion is read from the slice's view of the routed slice. In this pass the top's tree was built with the timing view of an earlier routed slice, because the slice of this pass was still being routed, so the two may sit some tens of ps apart. The tree is balanced on placement parasitics at SS only.
