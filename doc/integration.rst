==============================
Rathenow-RDA integration notes
==============================

Rathenow-RDA is a hard block of 193.86 um by 96.93 um that is placed twelve
times in the socket, once beside each channel's PHY. It has one supply pair,
three clocks and three resets, and it is delivered with the views below. Its
behaviour at the ports and registers is given in the interface
specification, and its structure, floorplan and clocking in the
specification.

The RTL is revision 4, which is laid out anew as ``rda``, the speed grade
``rda_9600`` and the area derivative ``rda_compact`` (section Revision 4).
Their figures are in the README and in the run record Revision 4, from run
record-r4b, in which a clean clone ran ``make signoff`` on the three. The
sections that follow it describe releases 1.0 to 1.4, and every figure there
names the run and the layout of those releases that made it. The section
Runs behind the figures lists those runs.

Revision 4
==========

Revision 4 changes nothing at the ports, in the register map or in the
hand-off views' form. ID reads 0x52444104. It holds revision 2's STATUS bits
and revision 3's error log read, and its valid check sees bursts that the
tracker announces too late (interface specification, Valid check).

For chip integration the three layouts keep the outlines, ports, pin shapes
and order, keep-out, power grid, bump alignment and clocks of the
configurations of the same name in release 1.4: the sign-off's frozen check
holds the grade's ports, pins, pin order and outline and the derivative's
ports and pin order against ``rda``, and ``make grade-views`` compares the
grade's abstract with ``rda``'s. Every wire, the placement, the scan chains
and the clock trees are new, so every view must be taken again from its own
hand-off folder (build/handoff, build/handoff-9600, build/handoff-compact)
and a top that routes over the block is checked again against the new
abstracts. The grade is a threshold ECO of ``rda``'s layout, so it shares
``rda``'s wires and chains. ``rda_compact`` holds 72 spare clusters for a
later metal change; ``rda`` and the grade hold none.

Hand-off views
==============

``make handoff`` builds the views from one copy of the final layout into
build/handoff, and builds them again only when the layout, the chain
definitions, the scripts, the constraints or the tools differ.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - view
     - files
     - content and use
   * - layout
     - ``rda.gds``
     - routed layout with top cell ``rda`` and the kit's cells merged. The
       ten macros are references to ``fakeregfile_128x64`` without layout,
       because the kit has none, and must be merged with the memory's own
       layout at chip level.
   * - netlist
     - ``rda.v``
     - final Verilog netlist with the scan chains stitched, for chip
       simulation and for flat timing with the parasitics and constraints
   * - netlist with supplies
     - ``rda_pg.v``
     - the same netlist with ``VDD`` and ``VSS`` on every cell and the taps
       and fill left out, for chip LVS and supply checks
   * - abstract
     - ``rda.lef``
     - a block of the die's size. Signal pins lie at their layout shapes, on
       M5 on the south and north edges and on M4 on the west and east
       edges. ``VDD`` and ``VSS`` are the M9 straps under the bumps'
       feed squares. The obstructions follow the block's own shapes layer
       by layer, and none lies on M1 to M5 over the keep-out. Of the
       block's area they cover 91.7% of M1, 93.4% of M2, 88.1% of M3,
       86.1% of M4, 75.7% of M5, 78.4% of M6, 50.7% of M7, 97.8% of M8 and
       98.4% of M9 (views of run release-1.1b, both revisions). The gaps
       are free in the abstract, but a top that routes through them
       depends on the block's revision (Revision 2 below).
   * - timing models
     - ``rda_SS.lib``, ``rda_TT.lib``, ``rda_FF.lib``
     - the block as one cell in the functional mode, at the slow corner
       (SS, 0.63 V, 100 C), the typical and the fast corner. Each clock pin
       carries the block's insertion delay as its minimum and maximum clock
       tree path.
   * - parasitics
     - ``rda_SS.spef``, ``rda_TT.spef``, ``rda_FF.spef``
     - wires of the routed block for flat timing with ``rda.v``. The kit has
       one set of extraction rules, so the three files hold one extraction.
   * - constraints
     - ``rda_func.sdc``, ``rda_shift.sdc``, ``rda_capture.sdc``,
       ``rda_mbist.sdc``, ``rda_tap.sdc``
     - one file for each mode, written by the timer from the block's
       constraints on the routed layout, with the port budgets, the
       exceptions and the derates of sign-off
   * - chain definitions
     - ``rda.scandef``
     - scan DEF with chain c from ``scan_in[c]`` to ``scan_out[c]``, its
       cells in order with their scan pins, and the lockup latches
   * - chain tables
     - ``rda_scan_chains.tsv``, ``rda_scan_chains_summary.tsv``
     - every chain element with its clock, edge, scan pins and inversion,
       and for each chain its ports, length, lockup latches, clock domains
       and ``scan_out`` polarity

The chain definitions and tables are kept in the repository and copied into
build/handoff with the other views. The simulation of the final netlist in
which the TAP runs the BIST to a pass on every macro is made by
``make bist-netlist`` (section Tester view).

``make check-handoff`` checks every view as it stands and builds none, so a
missing view fails its check. Each check also runs on a damaged copy of its
view, which it must refuse.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - check
     - holds the view to
     - damaged copy refused
   * - gds
     - the layout: die outline, every cell in place with its own layout
       (macros as black boxes), wires on M1 to M9, every pin labelled
     - the scan flop's layout emptied
   * - netlist
     - every cell and connection of the layout, and in ``rda_pg.v`` every
       supply pin on ``VDD`` or ``VSS``
     - a data pin moved to another net, a ground pin tied to ``VDD``
   * - lef
     - die size, every signal pin at its layout shape and layer, supply
       straps that carry every feed point, M1 to M5 open over the keep-out
     - a pin moved by one track, an M3 obstruction over the keep-out
   * - liberty
     - setup and hold slack at every port, model against the netlist with
       its parasitics, at each corner. The model may be 2 ps more optimistic
       and 2% of the ``clk`` period (18.7 ps) more pessimistic than the
       layout.
     - ``cmd_ready`` 30 ps faster, a setup arc from ``rst_n``
   * - spef
     - read against the netlist without a warning, every driver with a load
       annotated
     - a net renamed
   * - sdc
     - every mode at each corner read against the netlist without a warning,
       every port budget counted from a clocked reference register, three
       clocks and three bounded resets as in the project's constraints
     - a port renamed, ``rst_n`` left out of the reset bound
   * - chains
     - definitions, tables, netlist and layout agree on every chain
     - a cell of chain 0 renamed

The hand-off build on the layout of commit 84f062d passed every check, and
every damaged copy was refused (run signoff-record).

Placement
=========

Each instance abuts its PHY with its south edge against the PHY's DFI read
edge, so that the DFI pins meet the PHY's deserializer outputs lane by lane
with no routing channel between them. The pin order along that edge is given
in the specification, Ports, and the LEF holds the exact positions. The
return port on the north edge faces the fabric, the command port on the west
edge faces the scheduler, and the register port, TAP and test ports are on
the east edge.

The PHY's process and voltage monitor goes into the block's keep-out, the
25 um by 25 um square at the south-west corner. The block has no cells there
and no routing on M1 to M5, but its wiring on M6 to M9 passes over it. The
monitor must therefore keep to M1 to M5 and tolerate that wiring above it.
Outside the keep-out the abstract obstructs M1 to M5 wherever the block has
shapes (75.7% to 93.4% of each layer). The monitor's connections should leave
the keep-out through the west or the south edge rather than through the gaps,
which follow the block's wiring and can change with any revision, as they do
in revision 2.

An instance may be mirrored or rotated as its PHY requires, provided that the
bump rule below holds in the block's own coordinates.

Bumps and supply
================

In the block's own coordinates, the chip's bumps must lie at
(25 + 50i, 25 + 50j) um, with ``VDD`` where i + j is even and ``VSS``
elsewhere. For an unrotated instance this puts the block's origin 25 um west
and 25 um south of a ``VDD`` bump. The die then carries eight bumps, four of
each rail, with ``VDD`` at (25, 25), (75, 75), (125, 25) and (175, 75) um.
Each bump feeds the block's M9 straps inside a 16 um square centred on it,
and the block's static IR analysis starts at these squares. Every other
alignment is outside what was judged, the same grid with the rails swapped
included, because some alignments leave a rail with a single bump over the
block. The rule applies to all twelve instances.

The specification's limit is 3% per rail (18.9 mV at 0.63 V) at 1.25 times
the heavier of two loads, full-rate return on both subchannels or BIST on all
ten macros. Static drop is linear in the load, so the two loads were judged
in two ways.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 16 16 12

   * - load
     - scale
     - limit
     - ``VDD``
     - ``VSS``
     - run
   * - functional workload at SS, each macro at its Liberty power of
       5.89 mW (78.1 mW in all), judged by sign-off
     - 1
     - 2.4%
     - 1.54% (9.69 mV)
     - 1.87% (11.8 mV)
     - signoff-record
   * - BIST on ten macros at 3 mW each, cells at a toggle rate of 0.1 in the
       ``mbist`` mode (57.3 mW in all), judged by the project's own check
     - 1.25
     - 3%
     - 1.29% (8.12 mV)
     - 1.51% (9.50 mV)
     - signoff-record

Scaled by 1.25, the functional figures are 1.92% on ``VDD`` and 2.33% on
``VSS``.

These figures start at ideal sources in the feed squares. The drop from the
bumps through the package and the chip's own metal to those squares is the
chip's, and it adds to the block's. The chip's supply budget must therefore
hold the sum at every instance, and the chip's share of it is what remains
after the block's figures.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - function, capture, MBIST, TAP
     - shift
   * - ``clk``
     - south edge, between the two DFI groups
     - 1.067 GHz (0.937 ns)
     - 100 MHz
   * - ``reg_clk``
     - east edge
     - 200 MHz (5.0 ns)
     - 100 MHz
   * - ``tck``
     - east edge
     - 50 MHz (20.0 ns)
     - 100 MHz

``clk`` is the channel's DFI controller clock, 1.067 GHz for DDR5-8533 at a
1:4 ratio. The PHY's read data, the scheduler's command port and the
fabric's return port are all synchronous to it, and the block crosses none
of them. The chip's clock tree must balance the arrival at the block's
``clk`` pin plus the block's insertion delay, which the Liberty gives,
against the PHY, scheduler and fabric registers. Inside the block the port
registers arrive within 5% of the period (46.9 ps) of the mean. The
port registers of ``clk`` arrive within 16.2 ps of the mean at SS, and the
project's clock check read at most 329.0 ps of insertion delay and 53.1 ps
of skew on ``clk`` (run signoff-record).

``reg_clk`` and ``tck`` are asynchronous to ``clk`` and to each other, with
any phase. Every crossing is synchronized inside the block, so either may run
slower than its stated rate, and ``tck`` may stop while the TAP is unused.
In shift the three clocks come from one tester clock at 100 MHz and must be
in phase. In the capture, MBIST and TAP modes they run at their functional
rates.

Resets
======

The block has no power-on reset of its own. Each reset input is active low
and acts on its own domain alone. The resets may be asserted at any time and
in any order, and released in any order. ``rst_n`` and ``reg_rst_n`` may be
released at any time, and ``trst_n`` only as its row below states.

.. list-table::
   :header-rows: 1

   * - reset
     - requirement
   * - ``rst_n``
     - low for at least 8 ``clk`` cycles with ``clk`` running. A reset with
       ``clk`` stopped acts only once the clock runs.
   * - ``reg_rst_n``
     - low for at least 4 ``reg_clk`` cycles with ``reg_clk`` running
   * - ``trst_n``
     - low for at least 20 ns, with or without ``tck``. It must be asserted
       at power-up, as IEEE 1149.1 requires. ``trst_n`` rises only while
       ``tms`` is 1 or ``tck`` is stopped.

A core reset loses every command in flight. The scheduler must drop them
without expecting their returns, and DFI valids of their bursts that arrive
after the reset are counted as unexpected. The latency registers return to
64 tCK and must be written before traffic resumes on ranks with other
latencies. After a register port reset the master starts its access again,
because a write in progress may or may not have taken effect.

Port timing
===========

.. list-table::
   :header-rows: 1

   * - interface
     - edge and layer
     - clock
     - input budget
     - output budget
   * - DFI read data
     - south, M5
     - ``clk``
     - 375 ps
     -
   * - command
     - west, M4
     - ``clk``
     - 470 ps
     - 470 ps
   * - return
     - north, M5
     - ``clk``
     - 420 ps (``ret<s>_ready``)
     - 470 ps
   * - register port
     - east, M4
     - ``reg_clk``
     - 2.25 ns
     - 2.25 ns
   * - TAP
     - east, M4
     - ``tck``
     - 8 ns
     - 8 ns
   * - test
     - east, M4
     - shift clock
     - 4 ns in shift
     - 4 ns in shift

A budget is the part of the cycle that the chip's side of the path may take.
An input must reach its pin within the budget after the clock reaches the
block's reference register, and the chip's path from an output pin to its
own register, setup included, may take the output budget. In shift every
port has 4 ns each way. Every minimum delay is 0, so an input must stay
stable until the clock reaches the reference register. The budget of ``tdo``
and ``tdo_en`` counts from the rising edge of ``tck``, at which the next
device samples them, although they change on the falling edge.

The specification counts every budget from the mean clock arrival at the
block's registers. The constraints stand for that mean with one reference
register per clock, the register whose clock pin lies nearest the mean
arrival of its tree at both SS and FF, and the hand-off constraints name it
with ``-reference_pin``. Flat chip timing with the netlist, the parasitics
and these constraints therefore counts each budget from that register. The
Liberty model counts from the block's clock pins and carries the insertion
delay in its arcs. The budgets were met with a ``BUFx4f_ASAP7_75t_L``
driving every input and 4 fF on every output, and the chip must check its
own drivers and loads against the pin capacitances and limits of the model.

The model's arcs carry no derate. The block was signed off with 5% OCV on
every cell and wire and 10% on the macros, and the chip must apply its own
OCV to the model's arcs as it does to its own cells. In flat timing the
hand-off constraints bring the block's derates with them, and the macros'
10% must be kept.

The three resets are asynchronous, and the Liberty model is not a timing
view of them. The hand-off constraints bound each reset to one core period
(0.937 ns) from its port, without the clock's latency and with no hold or
removal check. The model is written with the resets as false paths, so it
carries no arc to or from a reset, and the liberty check refuses one. A setup
arc would have promised up to 229 ps (``rst_n``) more slack than the layout
has, since the model adds the clock's insertion delay to it. The bound starts
at the block's pin, so the chip must bound its own reset nets up to the block
and time the block's share with the hand-off constraints or flat timing.

Power
=====

The power on the sustained functional workload (full-rate return on both
subchannels, 5,289 ns) was read by sign-off at SS in the functional mode
(run signoff-record).

.. list-table::
   :header-rows: 1

   * - group
     - power (mW)
   * - ten macros, Liberty power
     - 58.81
   * - registers
     - 9.69
   * - combinational cells
     - 5.76
   * - clock trees
     - 3.81
   * - total, of which 1.95 mW leakage
     - 78.07

The activity comes from a simulation without cell delays, so glitch power
is left out. Power at the typical and fast corners and in the MBIST mode was
not measured.

Tester view
===========

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - function
     - 0
     - 0
     - functional rates
   * - shift
     - 1
     - 1
     - ``clk``, ``reg_clk`` and ``tck`` from one tester clock at 100 MHz
   * - capture
     - 1
     - 0
     - functional rates, one domain pulsed in each pattern
   * - BIST through the TAP
     - 0
     - 0
     - functional rates

The block has sixteen scan chains, from ``scan_in[c]`` to ``scan_out[c]``,
stitched in the order of the placement, the flops of each leaf of the clock trees
together. ``scan_out`` is 0 while ``scan_en`` is 0.
``test_mode`` and ``scan_en`` must be static in function, and ``scan_in``
must be static outside shift, since the constraints of the other modes hold
it at 0. All three resets must stay high in shift and capture. The TAP's
asynchronous-reset flops are in the chains, and sign-off assumed that the
tester holds every reset inactive while scan loads the synchronizer flops
directly.

The chain definitions in the repository give these figures (layout of commit
84f062d, run signoff-record).

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - lockup latches
     - clock domains in order
     - ``scan_out``
   * - 0 to 6
     - 783 each
     - 0
     - ``clk`` rising
     - inverted
   * - 7 to 14
     - 782 each
     - 0
     - ``clk`` rising
     - true
   * - 15
     - 782
     - 3
     - ``tck`` rising (1 flop), ``tck`` falling (7), ``tck`` rising (65),
       ``reg_clk`` rising (57), ``clk`` rising (652)
     - true

The chains hold 12,519 flops, and their lengths differ by 0.13%. Each lockup
latch (``DLLx1_ASAP7_75t_L``) is clocked by the launching domain and is
transparent while that clock is low. The first latch of chain 15 holds the
bit of the leading ``tck`` flop until the falling edge, so that each falling
flop keeps a bit of its own, and the other two hold the first ``reg_clk``
flop and the first ``clk`` flop for half a period of the shift clock. Every flop drives the chain from
``QN``, so a value at ``scan_in[c]`` appears at ``scan_out[c]`` inverted on
chains 0 to 6 and true on the others. The scan flops take their scan data at
``SI``, and the eleven TAP flops with an asynchronous clear at ``D`` through
a multiplexer selected by ``scan_en``. The scan DEF names each cell's scan
pins, and the tables give the inversion of every element.

Capture runs ``clk`` at 1.067 GHz and ``reg_clk`` and ``tck`` at their
functional rates. The paths between the domains carry only the bound of one
core period and no hold check in capture, so every pattern pulses one
capture clock only. In ``test_mode`` the macros' read registers observe the
macros' input pins instead of their contents, so no macro output enters the
chains, and the macros themselves are tested by the BIST.

Memory BIST
-----------

The memory test runs through the TAP at the functional clocks, with
``test_mode`` and ``scan_en`` at 0, ``rst_n`` high and ``clk`` running.
Registers shift least significant bit first. ``tdi`` and ``tms`` are
sampled on the rising edge of ``tck``, and ``tdo`` changes on the falling
edge.

.. list-table::
   :header-rows: 1

   * - IR
     - register
     - length
     - content
   * - 4'b0001
     - IDCODE
     - 32
     - 0x0DA50001, selected after Test-Logic-Reset
   * - 4'b1000
     - BIST_CTRL
     - 1
     - [0] start
   * - 4'b1001
     - BIST_STATUS
     - 13
     - [0] waiting, [1] active, [2] done, [12:3] fail[9:0]
   * - every other code
     - BYPASS
     - 1
     - captures 0

.. list-table::
   :header-rows: 1

   * - step
     - action
     - result
   * - 1
     - load IR 4'b1000, shift 0 into BIST_CTRL and update it, then shift 1
       and update it
     - the rise of start requests the BIST, and ``cmd_ready`` falls
   * - 2
     - load IR 4'b1001 and read BIST_STATUS until done (bit 2) is 1
     - the BIST has finished
   * - 3
     - read BIST_STATUS once more
     - fail[9:0] in bits 12 to 3

The run passes when every fail bit is 0. Fail bit m names macro m = 5s + j,
the instance ``u_sub<s>.u_buffer.g_macro[j].u_sram.u_macro`` that holds lanes
8j to 8j+7 of subchannel s. If traffic is in flight the block drains it
first, which needs ``ret0_ready`` and ``ret1_ready`` to be high. A start
while the BIST is requested or running is ignored, and done and fail stay
until the next start or ``rst_n``.

Done is set about 8,985 ``clk`` cycles (8.4 us) after the start reaches the
core, which its synchronizer delays by 2 to 3 cycles after the Update-DR.
On the final netlist of the layout of commit 84f062d, ``cmd_ready`` was low
for 8,985 cycles, and done was seen at the 24th status read, 8.840 us after
the start (run signoff-record).

Revision 2
==========

Revision 2 (release 1.1) is an ECO on the layout of release 1.0. STATUS bits 5
and 4 show the valid bits of ERRLOG[1] and ERRLOG[0], so that one read gives
the state of both error logs, and ID reads 0x52444102, against 0x52444101 in
revision 1. Nothing else changes at the ports or registers (interface
specification, Registers). ``make handoff-eco`` builds the views of revision 2
into build/handoff-eco with the same checks as release 1.0's, and
``make eco-views`` compares each with release 1.0's.

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.0
   * - chain definitions and tables
     - equal, byte for byte
   * - LEF abstract
     - size and every pin shape equal, obstructions not. They follow the
       block's wires, and the rerouted nets newly obstruct eight areas that
       release 1.0's abstract leaves free: 13.59 um2 in five on M5, 4.22 um2
       in two on M6 and 0.72 um2 in one on M7 (listed below), beside 0.05 um2
       of each SLVT implant. They free 2.47 um2 on M5, 0.70 um2 on M3,
       0.35 um2 on M7 and 0.05 um2 of each LVT implant.
   * - SDC of the five modes
     - equal but for the reference register of the port budgets
       (``u_sub1.u_queue.g_entry[2].entry_q[69]`` in place of ``[9]``), which
       lies nearest the mean arrival of ``clk``
   * - timing models
     - area 10,809.8 um2 against 10,808.8 um2, and every table within 5.6 ps (the ``tms`` constraints at SS) of release 1.0's
   * - GDS, netlists and parasitics
     - differ by the ECO's cells and wires

The chip can therefore keep its floorplan, pin connections and power grid
for revision 2, and must take the new netlist, parasitics, timing models,
LEF and GDS. A top that routes over the block through the gaps of release
1.0's abstract must be checked again with revision 2's, since its wires may
now meet the block's in these areas (x and y of the lower left and upper
right corner in um, block coordinates; ``make eco-views`` prints them):

.. list-table::
   :header-rows: 1

   * - layer
     - areas that revision 2 obstructs and release 1.0 does not
   * - M5
     - (162.168, 64.405) (163.680, 64.453); (163.176, 80.771) (163.368,
       81.132); (164.976, 64.355) (165.096, 64.547); (166.392, 67.427)
       (167.904, 73.667); (166.440, 63.779) (168.096, 67.252)
   * - M6
     - (156.651, 74.208) (159.013, 75.841); (163.333, 81.088) (165.779,
       81.241)
   * - M7
     - (133.408, 66.549) (134.080, 69.237)

A top that keeps its wires off the block, or takes the abstract's
obstructions as covering whole layers, needs no such check.

Speed grade rda_9600
====================

The speed grade ``rda_9600`` runs ``clk`` at 0.833 ns (1.2 GHz) with revision
2's function. It is revision 2's routed layout with 152 cells exchanged for
their SLVT twins in place, so its outline, pins, pin order, keep-out, power
grid, bump alignment, scan chains, clock trees and wires are revision 2's
(specification, Speed grade rda_9600). ``make handoff-9600`` builds its views
into build/handoff-9600 with the same checks as the releases', from the
grade's constraints in constraints/rda_9600.

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.1
   * - chain definitions and tables
     - equal
   * - LEF abstract
     - size, every pin shape and every metal obstruction equal. Against
       release 1.0 it newly obstructs the same eight areas on M5 to M7 as
       revision 2 (Revision 2 above). Only the threshold implant layers
       differ, by 13.06 um2 of SLVTN and SLVTP in place of LVTN and LVTP.
   * - SDC of the five modes
     - ``clk`` at 833 ps, and the crossings and resets bounded to 833 ps;
       every port budget as in release 1.1
   * - timing models
     - new, at 0.833 ns, with the derate statement ``rda_derate.sdc`` beside
       them (below)
   * - GDS, netlists and parasitics
     - differ by the threshold of the 152 cells alone. The parasitics equal
       revision 2's but for the cell names of those cells' pins.

The chip can keep its floorplan, pin connections, power grid and routes over
the block from release 1.1, and must take the new netlist, timing models,
constraints and GDS. A top that routes over the block through the gaps of
release 1.0's abstract checks the eight areas listed for revision 2.

The timing models carry the 5% on-chip variation of the sign-off in their
setup, hold, pulse width and period checks, but their clock to output and
clock tree arcs are written at nominal delay, because the model writer
applies derates to checks alone. ``rda_derate.sdc`` gives the derate that a
top must apply to the model's cell (delay 0.95 early and 1.05 late, checks
1.0), and must be read after the chip's own derates so that the checks are
not derated twice. With it, the slow model's ``cmd_ready`` clock to output
reads 524.94 ps against 524.02 ps on the layout's derated path, and its
``dfi0_rddata[0]`` setup arc -69.13 ps against -68.87 ps. Without it the
clock to output reads 500.25 ps.

On the functional workload at 1.2 GHz the grade draws 87.34 mW at SS, and
the static drop is 1.72% on VDD and 2.09% on VSS against 2.4% (run
record-9600). The MBIST load counts 3.37 mW for each active macro at 1.2 GHz
(3 mW scaled by the clock), and its drop at 1.25 times is 1.17% on VDD and
1.28% on VSS against 3% (``make grade-checks``, on the same layout).

Spare cell base and revision 3
==============================

The spare cell base ``rda_spare`` is revision 2 with 43 clusters of spare
cells (645 cells) in free sites of release 1.1's routed layout, with their
inputs tied low. No cell or wire of release 1.1 moves or changes, so the
function, outline, pins, pin order, keep-out, power grid, scan chains and
clock trees are those of revision 2 (specification, Spare cells and a
metal-only change). Revision 3 ``rda_metal`` is a metal-only change of the
base. ERRLOG[s] reads 0 while its valid bit is 0 and ID reads 0x52444103,
and nothing else changes at the ports or registers (interface
specification, Registers). Both run ``clk`` at 0.937 ns under the limits of
``rda``.

The figures below were measured on the two layouts built in the working
folder, whose sign-off runs of record are record-spare and record-metal. ``make handoff-spare`` and
``make handoff-metal`` build their views into build/handoff-spare and
build/handoff-metal with the same checks as the releases'. ``make
spare-views`` compares the base's LEF with release 1.1's, ``make
metal-views`` compares revision 3's with the base's, and ``make
metal-masks`` writes the mask list.

.. list-table::
   :header-rows: 1

   * - view
     - ``rda_spare`` against release 1.1
     - ``rda_metal`` against release 1.1
   * - chain definitions and tables
     - equal
     - equal
   * - LEF abstract
     - outline, pins and pin order frozen (6 of 6 items of the frozen
       check). Newly obstructed: 0.041 um2 of M2 in one area and 3.620 um2 of
       M3 in eight areas, where tie nets run; nothing on M4 and above.
     - outline and pins as the base's. It obstructs nothing that the base
       leaves free, and 0.451 um2 of M3 less.
   * - SDC of the five modes
     - equal
     - equal but the shift mode's reference register of the ``clk`` port
       budgets (``u_regfile.wr_lat_q[6]`` in place of
       ``u_regfile.word_q[65]``), two registers of the same arrival; every
       budget value equal
   * - timing models
     - differ in the last digits of their tables, from the tie nets'
       coupling; every arc and check is present
     - differ from the base's in the same way
   * - GDS
     - adds the spare and tie cells, the 43 tie nets on M1 to M3 and the
       fill around the clusters
     - the base's, with the changes of the mask list below
   * - netlists
     - add the spare and tie cells and their tie nets, and are equivalent to
       revision 2's register for register
     - the base's, with two spares connected and 32 registers of a new next
       state (below)
   * - parasitics
     - add the 43 tie nets, and every other net keeps its wires
     - the base's, with the eight nets below rerouted

For the base the chip can keep its floorplan, pin connections, power grid
and chain definitions, and must take the new netlist, parasitics and GDS.
The spare gates have open outputs and inputs on their cluster's tie-low
cell. A chip flow must keep them as they are and must not remove them as
unloaded cells, since a later metal fix depends on them. The constraints equal
release 1.1's, and the chip takes the base's timing models. A top that routes over the block through gaps of
release 1.1's abstract must be checked again with the base's abstract.

Revision 3 differs from the base only in the wires and vias of seven
layers. A chip made with the base takes new masks for these layers and
keeps every other mask. The areas are those of a layer-by-layer comparison
of the two GDS files.

.. list-table::
   :header-rows: 1

   * - layer
     - revision 3 against the base
   * - M1
     - differs, 0.0069 um2
   * - V1
     - differs, 0.0243 um2
   * - M2
     - differs, 1.2959 um2
   * - V2
     - differs, 0.0386 um2
   * - M3
     - differs, 1.3742 um2
   * - V3
     - differs, 0.0082 um2
   * - M4
     - differs, 0.5736 um2
   * - V4 to M9
     - equal
   * - every layer below M1 (wells, fin, gate, gate cut, active, selects,
       LIG, LISD, V0, SDT)
     - equal

M4 and V3 differ only where three rerouted nets lost their old M4
segments. Revision 3 changes no port, pin shape or pin order. Two OR2 spares
are connected, two start pins (``rebuffer998/A`` and
``u_regfile.word_q[0]/D``) move onto new nets, and eight nets are
routed again:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - change
   * - ``_29777_``
     - ``_57147_/Y``, the error log group's read select
     - loses ``rebuffer998/A`` and drives ``spare_37_or/A``
   * - ``_07247_``
     - QN of ``u_regfile.word_q[223]``, the inverted valid bit
     - also drives ``spare_37_or/B``
   * - ``metal_errlog``
     - ``spare_37_or/Y``
     - new, drives ``rebuffer998/A``
   * - ``eco2__30022_``
     - ``eco2__57514_/Y``
     - loses ``u_regfile.word_q[0]/D`` and drives ``spare_28_or/A``
   * - ``_29958_``
     - ``_57328_/Y``, the decode of ``addr_q[2:0] == 0``
     - also drives ``spare_28_or/B``
   * - ``metal_id0``
     - ``spare_28_or/Y``
     - new, drives ``u_regfile.word_q[0]/D``
   * - ``spare_37_low``, ``spare_28_low``
     - the tie-low cells of the two clusters
     - each loses the two inputs of its cluster's OR2

Registers ``u_regfile.rdata_q[30:0]`` and ``u_regfile.word_q[0]`` get a new
next state, and every other register is equivalent to the base's. For
revision 3 the chip keeps everything of the base but the seven masks, and
must take the new netlist, parasitics and GDS. The chain definitions are
equal, but scan patterns generated on the base's netlist must be generated
again on revision 3's, because the logic into those 32 registers changed.
The LEF comparison with the base finds nothing that revision 3 obstructs
and the base leaves free, because the held-wire session blocks the areas
that the base's abstract leaves free on M2 to M4 around the fix. The first
route, without those blockages, obstructed 4.6 um2 of M3 in eight such
areas. The chip takes revision 3's constraints and timing models.

A later metal fix on the base can change the combinational next state of
existing registers, or an output, with the spare gates that lie within
about 20 um of the registers of the control units, and it can repair slew
or timing with the spare buffers. The 12 registers in the macro row's pin
channels lie up to 24.60 um from a cluster (specification, Spare cells and
a metal-only change). Revision 3 uses two of the 559 spare gates. A fix
cannot add a register or any other state, because no spare register is
placed, and it cannot change a clock tree, a clock gate, a port, a scan
chain or a macro, or reach the wide data paths (return data, decoders,
rotators), near which no cluster lies. A change that needs any of these
needs new cells, and so new masks below M1.

Area derivative rda_compact
===========================

The area derivative ``rda_compact`` has revision 3's function in a smaller
outline, 183.6 um by 91.8 um (16,854.5 um2 against 18,790.8 um2), laid out
anew from revision 3's synthesized netlist (specification, Area
derivative). Its ports, their edges and their order along each edge are
release 1.0's, and it runs ``clk`` at 0.937 ns under the limits of ``rda``.
ID reads 0x52444103, as on ``rda_metal``, because the ID names the function
revision and not the layout. A chip that needs to tell the two layouts apart
must do so from its own records, not from the register.

``make handoff-compact`` builds its views into build/handoff-compact with
the same checks as the releases'. The figures below compare them with
``rda_metal``'s views, both built in the working folder.

.. list-table::
   :header-rows: 1

   * - view
     - ``rda_compact`` against ``rda_metal``
   * - LEF abstract
     - new outline, 183.6 by 91.8 um. The same 1,316 signal pins on the same
       layers and edges, in the same order. The 650 south pins and the 534
       north pins keep their x positions, and the 15 west pins their y
       positions. The 117 east pins stand at 60.64 to 90.59 um, at 0.258 um
       on average (``rda_metal`` 60.59 to 95.77 um, 0.303 um). Obstructions
       follow the derivative's own wiring.
   * - SDC of the five modes
     - equal but the reference registers of the ``clk`` port budgets, which
       are registers of the derivative's own tree; every budget value is
       equal
   * - timing models
     - new, from the derivative's layout
   * - netlists
     - new, and equal to revision 3's synthesized netlist register for
       register, as ``rda_metal``'s is
   * - chain definitions and tables
     - new, stitched in the derivative's placement order: 16 chains of 782 to
       783 flops with three lockup latches, as before
   * - parasitics and GDS
     - new
   * - spare cells
     - 63 clusters (945 cells) placed with the layout, against
       ``rda_metal``'s 43 (645). Every register of the control units lies
       within 20 um of a cluster's centre, the pin channels' registers
       included, and none of the spares is used.

The chip must take every view of the derivative and keep none of
``rda_metal``'s but the constraints, whose budgets are the same. The
power grid has the same M9 straps under the same bumps of the (25, 25) um
alignment, since the outline still holds all eight bumps. A chip that
places both layouts must keep them apart in its netlist and abstracts, not
by the ID register.

Limits of what was judged
=========================

The capture buffer macro ``fakeregfile_128x64`` has a typical-only Liberty,
no GDS, and a Verilog model of the project's own, because the kit's model
has the wrong ports. Every figure through the macros is therefore an
estimate. That holds for the timing of the paths into and out of them, which
sign-off derates by 10%, and for the timing models. It holds for the power,
of which the macros draw 58.8 mW of 78.1 mW, and so for three quarters of the
functional load of the IR drop. It also holds for the BIST simulation, which
shows the function of the netlist with a behavioural memory.

Only the static drop was judged. The sign-off's DRC ran the ASAP7 flow's
deck on a fifth of the die's 10 um windows, and rules that stock blocks of
the kit break are not counted. LVS traced metal and vias to every pin with
the macros as black boxes and extracted no devices. The BIST simulation of
the netlist is zero-delay, so the timing of the BIST paths rests on static
timing alone, and it planted only a stuck bit. A short between neighbouring
bits was tested on the RTL only.

Runs behind the figures
=======================

Every figure above comes from one run on one layout.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - what it judged
   * - signoff-record
     - commit 84f062d, built from a clean clone
     - ``make signoff``: the whole sign-off with ``--record``, the project's
       own checks with the MBIST IR drop, the hand-off views and their
       checks, and BIST through the TAP on the final netlist
   * - record-9600
     - the speed grade's layout in the working folder, from the scripts of
       commit 4ae8a60
     - the whole sign-off of ``rda_9600`` with ``--record``; the project's
       own checks, hand-off views and their checks by ``make grade-checks``
       and ``make check-handoff-9600`` on the same layout
   * - record-compact
     - the area derivative's layout in the working folder, from the scripts
       of commit 562d60f, which a clean clone rebuilt byte for byte
     - the whole sign-off of ``rda_compact`` with ``--record``; the
       project's own checks, hand-off views and their checks by ``make
       compact-checks`` and ``make check-handoff-compact`` on the same
       layout
   * - record-r4
     - revision 4's three layouts, built from a clean clone of commit
       4785757
     - ``make signoff``: the whole sign-off of ``rda``, ``rda_9600`` and
       ``rda_compact`` with ``--record``, the project's own checks, the
       hand-off views and their checks, the equivalence runs, BIST through
       the TAP on each final netlist and the bench on the derivative's
       final netlist (section Revision 4, README)
   * - record-r4b
     - revision 4's three layouts, built from a clean clone of commit
       7b4470f, with the derivative's spare clusters planned at 14.0 um
     - ``make signoff`` with the same targets as record-r4 (run record
       Revision 4, README)
