Synchronizers found by module in the scan stitch
================================================

Both stitches keep three rules for the first stage of a synchronizer: it never leads the last chain as
the rising ``tck`` flop, it never feeds a lockup latch as the last flop of a small domain, and no chain
ends on it. The stitch found these flops by the register name ``meta_q``. It now finds them by the
module of the synchronizer wrappers, ``rda_sync`` and ``rda_reset_sync``, and the release 1.0 layout
comes out of it unchanged, byte for byte.

Module information
------------------

The layout database keeps no modules. Every stage reads the DEF of the stage before, and the
synthesized netlist is flat, with one module in ``build/synth/rda.v`` and in every stage file of the
synthesis. Read from ``6_tree.def``, the database holds one module (``rda``), no module instances and
48,530 instances. The floorplan scripts find the macros by their master and take each macro's place in
the row from the subchannel and index in its instance name, so they too read the hierarchy from names.
The modules therefore come from the RTL. The make include elaborates it with its hierarchy kept
(``hierarchy.sv`` beside the DEF, stamped by the RTL files and the tool version), and both stitches read
it.

The stitch walks the elaborated hierarchy from the top and collects every instance of the two wrappers
(a parameterized copy carries a suffix after two underscores). Instance paths join the elaborated
design to the flat netlist, since the flat names keep the hierarchy. A scan flop under such an instance
is a first stage when no startpoint of its data input lies inside that same instance, which the timer
answers with ``get_fanin -startpoints_only``. The stitch stops when a wrapper instance has no first
stage among the scan elements, so a stale elaboration cannot pass unseen::

    scan stitch: 20 synchronizer first stages in 10 instances of rda_sync and rda_reset_sync
    scan stitch: 16 chains of 782 to 783 flops (spread 0.13%), 3 lockup latches, 11 scan multiplexers, 0 chain ends moved off a synchronizer

The 20 flops are the 20 ``meta_q`` flops of the name search: one in each of seven ``rda_sync``
instances and 13 in the TAP's status synchronizer. The two ``rda_reset_sync`` instances add none of
their own, because their first stage is that of the ``rda_sync`` inside them.

Runs
----

The release 1.0 layout in build/flow was copied to a folder of its own, and the stages ran there with
``make FLOW_BUILD=... THREADS=4`` on the release netlist. The script as released was run first, with the
restitch and every later stage forced, and gave ``final.def`` byte for byte, so the stages repeat at four
threads. With the change, both stitches ran, and ``6_cts``, ``7_grt``, ``8_route``, ``8_eco`` and
``final`` were forced to run again. ``5_place`` and ``6_tree`` did not run, because ``4_stitch.def``
came out unchanged and their stamps stood.

=====================================  ======================  ======================
figure                                 release 1.0             by module
=====================================  ======================  ======================
synchronizer first stages              20, by name             20, in 10 instances
chains, flops each                     16, 782 to 783          16, 782 to 783
lockup latches                         3                       3
``4_stitch.def``, ``6_restitch.def``   build/flow              identical
``6_cts.def`` to ``8_eco.def``         build/flow              identical
``final.def`` sha256                   ``0320d252...``         ``0320d252...``
``scan_chains.tsv`` sha256             ``6fe83ceb...``         ``6fe83ceb...``
``final.v``                            build/flow              identical
=====================================  ======================  ======================

Two faulty copies of ``hierarchy.sv`` were given to the restitch. With ``u_reg_port.u_req_sync`` made an
instance of another module, it found 19 first stages in 9 instances and passed over that instance's
``meta_q`` flop, so the name plays no part. With a wrapper instance added that has no flops in the
layout, it stopped::

    scan stitch: synchronizer u_spare_sync has no first stage among the scan elements

Other finds by name
-------------------

The stitch also finds four kinds of cell by name: the lockup latches (``scan_chain*_lockup*``), the
scan multiplexers in front of the asynchronous-reset flops (``scan_mux*``), the port buffers
(``port_buffer*``) and the gates on scan out (``scan_chain<n>_out``). The flow makes these cells itself,
so no module of the RTL holds them, but a query by kind or by connection finds each set. In
``6_tree.def`` of the release the timer's level-sensitive registers are the same 3 latches, the cells
driving the data input of the 11 flops without a scan input are the same 11 ``AO22x1`` multiplexers,
and the buffers with a pin on a port's net are the same 1,289 port buffers. The gate on each scan out is
the cell behind that port's buffer. These finds were left by name, and no layout was built with them
replaced. The chain rules check (``flow/check_chain_rules.tcl``), the shift constraints and the loader's
``set_dont_touch`` on the port buffers also still find their cells by name.

Not checked
-----------

The landing checks, the floorplan check, the chain rules check, the chain trace and the scan shift
simulation were not run again, and no GDS was streamed, since every DEF and chain table came out
identical to release 1.0's. The elaboration and the netlist agree only while both come from the same
RTL, which make keeps by synthesizing again after a change. A netlist held back from an RTL change is
refused only where a wrapper instance has no flops in the layout.
