Restitch by cell function
=========================

The second stitch, after the clock trees, takes the chains apart and stitches them again by leaf. It
found the cells that it keeps by their instance names: the lockup latches (``scan_chain*_lockup*``),
the scan multiplexers of the flops without a scan twin (``scan_mux*``), the gates on scan out
(``scan_chain*_out``) and the ports' own buffers (``port_buffer*``), which it must not take for repair
buffers. A renamed cell would have been missed, or taken for something else, without an error.

It now finds them by what they are and where they sit:

============================  =====================================================================
cell                          found as
============================  =====================================================================
lockup latch                  a cell of the kit's latch kinds (``DLL``, ``DHL``)
scan multiplexer              the and-or gate (``AO22``) that drives, behind repair buffers, the data
                              input of a scan element without a scan input
gate on scan out              the and gate that drives the ``scan_out`` port, behind its buffers
port buffer                   a buffer with a pin on the net of a port
============================  =====================================================================

A scan element without such a multiplexer, or a scan out without such a gate, stops the stitch.

Runs
----

Release 1.0's layout stages ran again in a folder of their own (``make FLOW_BUILD=... final`` at eight
threads, from ``2_swap`` on, since the stamps name the folder). Both stitches ran with the change, and
every stage after them came out as before:

======================================  ======================  ======================
file                                    release 1.0             with the change
======================================  ======================  ======================
``4_stitch.def`` to ``8_route.def``     build/flow              identical
``final.def`` sha256                    ``0320d252...``         ``0320d252...``
``final.v`` sha256                      ``2e21f847...``         ``2e21f847...``
``scan_chains.tsv`` sha256              ``6fe83ceb...``         ``6fe83ceb...``
======================================  ======================  ======================

To show that names no longer matter, the restitch ran on a copy of ``6_tree.def`` in which every
``scan_mux`` was renamed ``selmux``, every ``_lockup`` ``_hold`` and every ``port_buffer`` ``pbuf``::

    scan stitch: 16 chains of 782 to 783 flops (spread 0.13%), 3 lockup latches, 11 scan multiplexers, 0 chain ends moved off a synchronizer

Its DEF holds the same lines as release 1.0's ``6_restitch.def`` with the same renaming; only the order
of the eleven renamed multiplexer nets differs, since the DEF lists nets by name. Its chain table equals
release 1.0's with the renaming, byte for byte.

Not changed: the layout load script still marks the port buffers ``dont_touch`` by name, since on the
synthesized netlist a match by net would also take the buffers that synthesis put on ports, and the
chain trace of the own checks still names the scan multiplexers. The speed grade keeps revision 2's
chains and runs no stitch.
