Area derivative rda_compact
===========================

The area derivative ``rda_compact`` is revision 3 laid out anew in a 2:1 outline of 183.6 um by 91.8 um
(specification, Area derivative). Its layout was built in the working folder by ``make compact-gds``
from the scripts of commit 562d60f, and a clean clone of that commit rebuilt it byte for byte (final DEF
b69f606e..., netlist 52037b30...) along with the five final DEFs of releases 1.0 to 1.3 (0320d252...,
27e162f0..., 5075485a..., 249b0f07..., bfc9b75d...). Run record-compact is the whole sign-off of that
layout with ``--record``. The project's own checks, hand-off views and their checks, the equivalence and
revision 3's bench on the final netlist ran on the same layout. ``rda_metal`` figures are those of run
release-1.3c.

.. image:: compact.png
   :width: 600
   :alt: routed layout of rda_compact, signal wires on M2 to M7, run record-compact

Outline and cells
-----------------

=========================================  ========================  ========================
figure                                     ``rda_metal``             ``rda_compact``
=========================================  ========================  ========================
die                                        193.86 x 96.93 um         183.6 x 91.8 um
die area                                   18,790.8 um2              16,854.5 um2 (-10.3%)
utilization at floorplan                   53.97% (release 1.0)      60.21%
placed utilization, before fill            58.8%                     65.1%
standard cells without taps                47,835                    46,870
cell area (sign-off)                       8,119.3 um2               8,050.7 um2
flops and lockup latches                   12,519 and 3              12,519 and 3
logic cells                                28,367                    28,560
clock gates and clock tree buffers         310 and 749               310 and 850
port buffers                               1,289                     1,288
tie cells of the logic                     824                       824
hold cells                                 3,129                     1,571
spare cells, clusters                      645, 43                   945, 63
taps                                       4,203                     4,099
wire length (sign-off)                     316,310 um                309,237 um
=========================================  ========================  ========================

Cells by kind are counted in the final DEFs by master, and the clock tree buffers, port buffers and
spares by their names. ``rda_metal``'s cells and places are revision 2's with the spare clusters added,
so its hold cells are release 1.0's.

First placement
---------------

The placer's target density came out of the free rows as ``place.tcl`` printed it::

    place: 7339.6 um2 of cells over 12364.6 um2 of free rows (12484.1 um2 of rows, 119.5 um2 fixed),
    uniform 0.5936, target 0.6536

The bands, by the floorplan check on the placed DEFs (``5_place.def``) and on the layouts before fill
(``8_eco.def`` of the derivative, ``1_spare.def`` of the spare cell base for ``rda_metal``):

==============  ===============  ===============  ===============  ===============
band            release 1.0,     derivative,      ``rda_metal``,   derivative,
                placement        placement        final            final
==============  ===============  ===============  ===============  ===============
south           52.9%            61.9%            56.4%            64.5%
channels        37.6%            41.9%            41.3%            44.6%
north           52.9%            61.8%            54.9%            63.1%
==============  ===============  ===============  ===============  ===============

The plan had expected the north band at about 68% and the south band at about 57% with the macro row
in place. Global placement instead spread the return logic over both bands (north 3,659 um2 of cells
against 3,831 um2 in release 1.0, south 3,383 um2 against 3,216 um2), and the two bands came out within
0.1 point of each other. Lowering the row would have moved area from the south band, which has the DFI
edge, to the north band, which did not need it, so the row stayed at release 1.0's height and no unit
was moved.

Global-route congestion of the placed design, from openroad's routing congestion map (``make
compact-congestion``), in gcells of 0.57 um:

.. image:: compact-congestion.png
   :width: 600
   :alt: routing congestion map of the derivative's placement, run record-compact

==============  =============================  =============================
band            release 1.0, placement         derivative, placement
==============  =============================  =============================
south           mean 36.6%, 99th pct 73.0%,    mean 39.0%, 99th pct 73.5%,
                11 gcells over 90%, none over  10 gcells over 90%, none over
                100%                           100%
channels        mean 42.6%, 99th pct 88.2%     mean 44.2%, 99th pct 86.5%
north           mean 37.3%, 99th pct 71.4%     mean 40.7%, 99th pct 73.5%
==============  =============================  =============================

The south band stays within its budget (99th percentile at most 80%, no gcell over 100%).

The speed grade's path classes at SS in ``func``, on estimated wires with ideal clocks (``make
compact-place-classes``), against release 1.0's placement, whose logic revision 3 keeps:

======================================================  ==============  ==============
class                                                   release 1.0     derivative
======================================================  ==============  ==============
``ret<s>_ready`` into a return queue clock gate         +257.3 ps       +257.9 ps
macro read data through SEC-DED into the queue          +94.2 ps        +94.0 ps
release head into its count                             +108.4 ps       +85.8 ps
command port into the intake                            +246.1 ps       +260.4 ps
======================================================  ==============  ==============

Both north band classes placed as in release 1.0. The worst class of the derivative's placement was the
release head's count, 22.6 ps behind release 1.0's, all of it still ahead of ``rda_metal``'s signed-off
+108.9 ps once the clock tree stood (below), so routing went ahead.

Spare stage and displacement
----------------------------

The clusters are planned after global placement and fixed before the stitch. The largest move of a
control register from the spare stage to the final DEF decides the reach of the plan. It was measured
by ``flow/register_moves.py`` on each run:

=====  =============  =====================  ========  ==================================================
run    planned reach  annealing bound        clusters  largest move, register
=====  =============  =====================  ========  ==================================================
1      17.0 um        none                   59        8.88 um, ``u_sub1.u_release.s1_slot_q[3]``
2      17.0 um        10 rows                59        4.65 um, ``u_sub0.u_tracker.now_q[4]``
3      15.3 um        10 rows                62        4.74 um, ``u_sub1.u_tracker.g_entry[61].search_q[7]``
4      15.0 um        10 rows                63        4.65 um, ``u_sub0.u_tracker.now_q[4]``
=====  =============  =====================  ========  ==================================================

In run 1 the annealing after detailed placement (``improve_placement``) moved 22 control registers more
than 3 um. Legalization alone had moved none farther than 4.65 um, and bounded to 10 rows the annealing
gained the same 4.8% of wire length. Run 3 planned at 20 um less run 2's 4.65 um and its largest move
then reached 4.74 um, so the margin is 5.0 um and run 4, the layout of record, plans at 15.0 um. ``make
compact-moves`` fails when the reach and the measured move exceed 20 um::

    register-moves: 9208 control registers, 9208 moved, largest 4.65 um, median of the moved 0.42 um
    compact-moves: planned reach 15.00 um and largest displacement 4.65 um stay within 20 um

The plan put 20 clusters at the mouths of the ten pin channels, one at each mouth, since every channel
holds control registers in both halves, and 43 more by the cover. Its output for the channel with the
farthest registers::

    spare plan: north mouth of the channel at x 140.20 to 146.24 um: 10 registers, cluster centre (142.40, 60.88) um, farthest 18.59 um
    spare plan: 63 clusters for 9208 registers, worst 15.00 um at u_sub0.u_queue.head_data_q\[54\]$_DFF_P_; 99 registers beyond the reach, worst 18.91 um

The 99 registers beyond the reach are registers in the channels, near the macros' read address pins at
mid-height, about 18 um from either mouth. The spare check on the final DEF at 20 um, with no list::

    u_mbist           83        18.71       u_mbist.g_stage[0].bist_ren_q$_SDFF_PP0_        spare_35
    u_sub0.u_release  1323      18.77       u_sub0.u_release.raddr[9]$_DFF_P_               spare_14
    u_sub1.u_release  1323      19.04       u_sub1.u_release.raddr[30]$_DFF_P_              spare_21
    u_sub0.u_tracker  1435      17.60       u_sub0.u_tracker.ann_valid$_SDFF_PP0_           spare_14
    u_intake          15        16.79       u_intake.cmd_ready$_SDFF_PP0_                   spare_35
    PASS spares: 63 clusters, 945 cells, 0 used; every register of the 11 units within 20 um, worst 19.04 um (u_sub1.u_release.raddr[30]$_DFF_P_, spare_21)
    check-spares-bad: refused: FAIL spares: distance: 93 of 1435 registers of u_sub0.u_tracker lie beyond 20 um of every cluster centre, worst u_sub0.u_tracker.g_entry[63].slot_q[3]$_DFF_P_ at 28.38 um from spare_07

.. image:: compact-clusters.png
   :width: 600
   :alt: cells of rda_compact with the 63 spare clusters highlighted, run record-compact

The 945 spare cells are 2.0% of the derivative's 46,870 standard cells, against about 1% asked and
``rda_spare``'s 1.37%. A reach of 15 um needs about (20 / 15)^2 times the clusters of a 20 um cover, and
the channels need 20 of them at their mouths.

Hold cells
----------

Hold cells by stage and by the pins that they serve, from ``flow/hold_cells.py`` on each stage's DEF.
A cell counts once, for the first kind of pin beyond its chain of hold cells:

=========================================  ===========  ===========
stage                                      release 1.0  derivative
=========================================  ===========  ===========
clock tree stage (both sessions)           1,991        1,497
global-route stage                         +1,138       +63
detailed-route stage                       0            +11
ECO stage and fill                         0            0
final                                      3,129        1,571
of which scan inputs                       346          129
of which other data pins                   1,814        744
of which macro inputs                      923          672
of which other pins                        46           26
=========================================  ===========  ===========

Release 1.0's run record Hold cells on the aligners' data pins counted 3,093 of these cells by another
rule. The derivative's global-route stage added 63 cells where release 1.0's added 1,138, because its
repair fixes only the ends that miss the 5 ps margin. On the routed layout the router's own repair,
which had added 626 cells for one end under 2 ps in a trial run that padded, added 9 cells in the
functional session and 2 in the shift session at the 5 ps margin.

Routing
-------

Global routing ended with no overflow, and detailed routing with no violation. The first repair
iteration of the detailed route, read by ``make compact-first-route`` for M4 at the east edge, where the
117 register port, TAP and test pins now stand 0.258 um apart on average:

================================  ==================================  ==================================
figure                            release 1.0                         derivative
================================  ==================================  ==================================
violations after iteration 0      4,428                               4,851
markers after iteration 1         1,125, M4 206                       1,152, M4 193
M4 markers within 5 um of the     none                                none
east edge
================================  ==================================  ==================================

These sessions reroute the stage's global routes on their own and are not the flow's route, which
started from 4,829 violations on the derivative and 4,548 on release 1.0 and ended with none on both.

Timing
------

Worst slack of the sign-off per mode and corner, from its reports:

========  ======  ======  ================================================  ================================================
mode      corner  check   ``rda_metal``                                     ``rda_compact``
========  ======  ======  ================================================  ================================================
func      SS      setup   +108.9 ps, ``ret1_ready`` to a queue clock gate   +115.3 ps, release head to its count
                  hold    +25.1 ps, ``reg_wdata[0]`` to its port register   +19.6 ps, register file scan link
func      FF      setup   +281.6 ps, ``ret1_ready`` to a queue clock gate   +293.3 ps, ``ret1_ready`` to a queue clock gate
                  hold    +6.1 ps, ``reg_wdata[0]`` to its port register    +2.8 ps, aligner to macro write data
shift     SS      setup   +741.3 ps, ``tdo_en``                             +826.5 ps, ``tdo``
                  hold    +15.0 ps, ``scan_in[0]`` to a queue entry         +13.5 ps, ``scan_in[11]`` to a release entry
shift     FF      setup   +861.9 ps, ``tdo_en``                             +900.1 ps, ``trst_n`` synchronizer
                  hold    +6.1 ps, ``reg_wdata[0]`` to its port register    +2.8 ps, aligner to macro write data
capture   SS      setup   +108.9 ps, ``ret1_ready`` to a queue clock gate   +115.3 ps, release head to its count
                  hold    +25.1 ps, ``reg_wdata[0]`` to its port register   +19.6 ps, register file scan link
capture   FF      setup   +281.6 ps, ``ret1_ready`` to a queue clock gate   +293.3 ps, ``ret1_ready`` to a queue clock gate
                  hold    +6.1 ps, ``reg_wdata[0]`` to its port register    +2.8 ps, aligner to macro write data
mbist     SS      setup   +108.9 ps, ``ret1_ready`` to a queue clock gate   +115.3 ps, release head to its count
                  hold    +25.1 ps, ``reg_wdata[0]`` to its port register   +19.6 ps, register file scan link
mbist     FF      setup   +281.6 ps, ``ret1_ready`` to a queue clock gate   +293.3 ps, ``ret1_ready`` to a queue clock gate
                  hold    +6.1 ps, ``reg_wdata[0]`` to its port register    +4.8 ps, aligner input to previous beat
tap       SS      setup   +108.9 ps, ``ret1_ready`` to a queue clock gate   +115.3 ps, release head to its count
                  hold    +25.1 ps, ``reg_wdata[0]`` to its port register   +19.6 ps, register file scan link
tap       FF      setup   +281.6 ps, ``ret1_ready`` to a queue clock gate   +293.3 ps, ``ret1_ready`` to a queue clock gate
                  hold    +6.1 ps, ``reg_wdata[0]`` to its port register    +2.8 ps, aligner to macro write data
========  ======  ======  ================================================  ================================================

The derivative's worst setup at SS is the release head into its count, +6.4 ps ahead of ``rda_metal``'s
worst, which is the ``ret1_ready`` path into a return queue clock gate. At SS the derivative's sign-off
report does not list that path, and the flow's timer puts it at +141.4 ps (below). Hold at FF
is thinnest at the aligners' output registers into a macro's write data, +2.8 ps, since the repair adds
nothing to ends that meet the margin and the sign-off times the worst end 2.4 ps tighter than the flow
(+5.2 ps in the ECO stage).

After routing, on extracted wires at SS in ``func`` (``make compact-classes``, the flow's timer on
openroad's parasitics), the classes read:

======================================================  ==============  ==============
class                                                   ``rda_metal``   derivative
======================================================  ==============  ==============
``ret<s>_ready`` into a return queue clock gate         +114.5 ps       +141.4 ps
macro read data through SEC-DED into the queue          +111.7 ps       +116.2 ps
release head into its count                             +128.6 ps       +116.7 ps
command port into the intake                            +197.3 ps       +251.3 ps
======================================================  ==============  ==============

Clocks, power and IR drop
-------------------------

=========================================  ==============================  ==============================
figure                                     ``rda_metal``                   ``rda_compact``
=========================================  ==============================  ==============================
``clk`` insertion at SS, own check         272.6 to 304.3 ps               232.9 to 265.1 ps
largest ``clk`` skew, own check            31.7 ps                         32.2 ps
port registers from the mean arrival       16.0 ps                         18.3 ps
worst tree slew at SS                      48.5 ps                         52.0 ps
functional power at SS (sign-off)          78.01 mW                        77.81 mW
static IR drop at 1x (sign-off)            VDD 1.54%, VSS 1.87%            VDD 1.87%, VSS 1.96%
MBIST drop at 1.25x, own check             VDD 1.05%, VSS 1.14%            VDD 1.37%, VSS 1.27%
=========================================  ==============================  ==============================

The derivative draws 0.21 mW less on the functional workload: combinational power 5.60 mW against
5.74 mW, clock power 3.76 mW against 3.81 mW, and the macros' 58.81 mW unchanged. Both static drops
rise, VDD from 1.54% to 1.87% at ``u_sub0.u_buffer.g_macro[3]``'s read clock buffer and VSS from 1.87%
to 1.96% at ``u_sub1.u_buffer.g_macro[3]``'s write clock buffer, within the 2.4% limit. The bumps and
the straps under them are release 1.0's, and the cause of the rise was not traced. The MBIST load at 1.25 times gives 1.37% and 1.27% in the project's check, with its own bumps
from the outline.

Checks
------

Run record-compact ended with SIGNOFF PASS, 29 checks passed (antenna, rebuilt, levels, faults and record not applicable). The project's own checks on the same layout all passed and each
faulty twin was refused: chain trace, scan shift, four-state, SLVT share (0.61%), clocks, MBIST IR,
chain rules, keep-out, spares, the floorplan check at or above 60.0% with its six faulty cases and the
next 2:1 core (59.86%) refused, and BIST through the TAP on the final netlist (every macro passes, a
stuck bit in macro 8 found alone). The hand-off views passed their checks with every faulty copy
refused. eqcheck proved the final netlist equal to revision 3's synthesized netlist and refused the copy
with two pins swapped. Revision 3's bench passed its twelve runs on the final netlist at zero delay, and
its registers run on the base's netlist ended BENCH FAIL (ID 0x52444102 first).

What failed or went unchecked
-----------------------------

- The spare cells are 2.0% of the cells, not about 1%, for the reasons above.
- Hold at FF is +2.8 ps at the macros' write data, against +6.1 ps on ``rda_metal``.
- The bands' budgets and the congestion map were measured on the placement of record, not at each
  stage; the first route was read in sessions of its own.
- The release run of six configurations from one clean clone has not been made, so the derivative is
  signed off by run record-compact alone.
