Revision 4: the valid check with late announcements
===================================================

Revision 4 repairs the valid check for bursts that the tracker announces too late for the aligner, and
is laid out anew in the three configurations that are delivered: the release ``rda``, the speed grade
``rda_9600`` and the area derivative ``rda_compact`` (specification, Revision 4). This record covers the
fault, the repair, the bench run that shows both, the cost, the three layouts and their sign-off, and
the derivative's layout again with its spare cover planned at 14.0 um.

.. image:: revision4.png
   :width: 600
   :alt: routed layout of rda, revision 4, run record-r4 (rda_9600 shares its wires)

.. image:: revision4-compact.png
   :width: 600
   :alt: routed layout of rda_compact, revision 4, run record-r4b

Fault
-----

Two groups of four commands on subchannel 0, one command a cycle at edges a to a+3 on ranks 0 to 3 and
slots 10 to 13, with every phase of the group valid and clean:

- LAT0 = 149, 145, 133, 136 gives first phases C1 = C2 = 4a+149, A = 4a+141, B = 4a+148. All four
  overlap and must return missing, but slot 12 (A) returned its data with status 0.
- LAT0 = 149, 145, 132, 136 gives Z1 = Z2 = 4a+149, X = 4a+140, Y = 4a+148. X overlaps nothing and its
  phase t0+8 belongs to Y, so it must pass, but it returned missing.

In both groups B (Y) starts in the same cycle as C1 and C2 and was accepted after them. The tracker
picks a critical entry first, otherwise the ready entry with the lowest order FIFO index, so C1 and C2
took the two picks in time and B was announced with offset 0 and retired as late. The aligner marked a
burst's phases in its cover map only at its announcement, and it checks A's half 1 (X's half 1) in the
cycle of B's late announcement. Phase 4a+148 read as covered by A alone, so A passed rule 4, and as
valid and uncovered for X, so X failed rule 3. Over every order of acceptance and start phase the same
held for 36 of 240 groups of the first kind and 44 of 336 of the second, on both subchannels and at
DEPTH 64 and 40, and for groups that straddle the order FIFO's index wrap.

Repair
------

Picking in due order within a cycle would have closed these two groups but not the general case. With
one pick a cycle, two bursts starting in each of two consecutive cycles already leave one of the later
pair late, and which burst a late one touches depends on the traffic after it. The repair therefore
gives the aligner every late burst in time instead of trying to avoid lateness (specification, Tracker
and Valid check). The tracker registers the entries that miss their critical pick, each once, counts
them by phase in the next cycle and sends the four counts to the aligner during cycle k0-1. The aligner
marks those bursts' phases and starts from the counts as an announcement with offset 1 would, and no
longer from a late announcement. Cover and start counts saturate at 7 instead of wrapping.

A review of the plan's account (design review, Findings on the valid-check repair) asked for the
one-cycle critical window and the mask after a pick to be stated (V1), showed that the chain rule
behind a late burst rests on the burst of the same start cycle that was picked in time (V2), and asked
for the overlap count's rate at the ports (V3). All three are in the documents, and V1 and V2 have
directed cases in the bench run below.

Bench
-----

The bench patch of revision 4 adds the run ``+test=late_overlap``, written from the interface
specification's Valid check and Counters and error log with a rule function of its own (rules 1 to 5
over every due burst, and the overlap count by its wording). The sign-off runs at most twelve bench
runs, so it takes the place of the released bench's second random seed. The run holds the two groups
above, eight sets of first phases in every order of acceptance and at every start phase on both
subchannels, the same sets placed across the order FIFO's index wrap, directed groups (among them the
reviews' V1 and V2 cases), and dense overlapping traffic accepted out of due order with up to six bursts
starting in one cycle. The depth that the command port shows is checked against the bench's DEPTH, so
the run serves at 40 as at 64.

In the simulator, with the patch on revision 3's RTL and on revision 4's:

===================  ==========  =====================  =====================
set of first phases  groups on   revision 3, failed     revision 4, failed
                     each sub    (sub 0 / sub 1)
===================  ==========  =====================  =====================
{0,7,8,8}            48          12 / 12                0 / 0
{0,7,8,9}            96          16 / 16                0 / 0
{0,7,9,9}            48          0 / 0                  0 / 0
{0,6,8,8}            48          8 / 8                  0 / 0
{0,8,9,9}            48          12 / 12                0 / 0
{0,8,9,10}           96          16 / 16                0 / 0
{0,8,10,11}          96          8 / 8                  0 / 0
{0,8,9,11}           96          8 / 8                  0 / 0
===================  ==========  =====================  =====================

Across the index wrap revision 3 failed 82 and 79 groups of the same 576 on the two subchannels. The
failed groups are the same at DEPTH 40, where the run ended ``BENCH FAIL`` with 1,302 errors (1,296 at
DEPTH 64); its dense part also read CNT_PROTO wrong. On revision 4's RTL all thirteen runs of the patched
bench end ``BENCH PASS`` in the simulator, ``late_overlap`` also at DEPTH 40 and with seeds 3 and 4, in
about five seconds each. The sign-off's own bench run of the twelve design runs is in Sign-off below.

Cost
----

Synthesis of revision 3 and revision 4 with the same script, constraints and tool:

==========================  ===========  ===========
figure                      revision 3   revision 4
==========================  ===========  ===========
cells                       40,201       42,093
registers                   12,519       12,703
area by synthesis           9,179.6 um2  9,419.1 um2
slack by its estimate       +10 ps       +3 ps
==========================  ===========  ===========

The 1,892 cells are the late counts of both subchannels (64 registered misses, the four phase counts
and their registers in each tracker) and the wider cover and start counts of each aligner. The
outlines are frozen with the RTL, so the cells fill them further: the release's 359 rows hold 55.35%
at floorplan (53.97% with revision 1), and the derivative's 340 rows hold 61.71% (60.21% with
revision 3). Both stay within their locked die area and at or above their starting utilization.

Layouts
-------

The three layouts were first built in the working folder, and run record-r4 rebuilt them in a clean
clone of commit 4785757 (Sign-off below).

``rda`` takes the whole flow in release 1.0's outline at 55.35%. At the first placement, on estimated
wires with ideal clocks, its worst setup path at SS was the late count itself (+95.5 ps, a registered
miss into its phase count), beside the decode class (+101.0 ps, a macro's read data into the return
queue); release 1.0's first placement read +125.4 ps. The bands came out at 54.1% south, 39.0% in the
channels and 55.1% north (release 1.0: 52.9%, 37.6%, 52.9%). Global routing ended with no overflow,
detailed routing with no violation, and the flow's own ECO stage found nothing to fix (setup +82.4 ps,
hold +6.0 ps on its extraction). The hold repair placed 3,553 hold cells, against 3,129 on release 1.0's
layout by the same count.

``rda_9600`` is the threshold ECO of that layout. Before it the layout read -21.6 ps at SS in the
grade's constraints (a macro's read data into a return queue entry). The swap put 200 cells on their
SLVT twins, up to the +25 ps margin, and the repair stage then found one clock net over the grade's
clock slew limit in ``func``::

    eco func: routed layout: setup +25.0 ps (SS), +185.3 ps (FF), hold +19.3 ps (SS), +6.0 ps (FF), 3 slew, ...
    clkbuf_leaf_0__13574_/A   60.00   60.24   -0.24 (VIOLATED)

The lane 2 gate of subchannel 0's aligner input (an ``ICGx1``) drives two ``BUFx12`` leaf buffers at (61, 18)
and (65, 8) um. The repair takes no clock cell, so the threshold stage now also gives such a gate its SLVT twin
in place, and its ECO stage then had nothing to fix.

``rda_compact`` takes the whole flow in its 340-row outline at 61.71%, with a target density of 0.6741
from the free rows' 0.6141, 975 spare cells in 65 clusters and bands of 63.9%, 41.9% and 64.2% at its
first placement (60.21% with revision 3: 61.9%, 41.9%, 61.8%). Its floorplan check refuses a floorplan
five rows larger (59.94%). The flow's ECO stage read setup +91.1 ps and hold +5.1 ps, with 1,735 hold
cells.

Sign-off
--------

Run record-r4: a clean clone of commit 4785757, with an empty build folder, ran ``make signoff JOBS=3
THREADS=8``, which rebuilt the three layouts, signed them off side by side with ``--record`` and then
ran their check groups. The final DEFs came out byte for byte as in the working folder (6bf76b3a...,
8e0e32c3... and 84bb7d84...).

::

    SIGNOFF PASS rda: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rda_9600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rda_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bench passed its twelve runs in each (``bench_channel_gbps`` 68.29, 76.81 and 68.29 GB/s, idle
latency 7 cycles), with 99.8% of lines and 98.8% of branches covered and 27 of 30 and 19 of 20 mutants
caught. The lines and branches left uncovered are the saturations of the late counts, of the cover and
start counts above 7 and of the overlap carry, which no run reaches. The frozen check held the grade's
ports, pins, pin order and outline (4 of 4) and the derivative's ports and pin order (2 of 2) against
``rda``. The check groups ran after the sign-offs:

- ``rda``: every own check, hand-off check and faulty twin passed as planned, BIST through the TAP on
  the final netlist passed with the stuck bit found in macro 8 alone, and the chain trace passed.
- ``rda_9600``: the same checks passed, with the equivalence to ``rda``'s netlist and its swapped-pin
  copy refused, but ``make grade-views`` failed: the LEF comparison's make variable was set only by
  eco.mk, which the build no longer includes. Commit 03ca977 sets it in grade.mk, and the comparison then
  passed on the same layout in the working folder (size and every pin shape equal, metal obstructions
  equal on every layer, 13.1 um2 of implant layers moved by the SLVT swaps).
- ``rda_compact``: every check passed, the cluster check at 20 um with no list among them (worst 19.30
  um, u_sub1.u_release.raddr[13]), the equivalence to the synthesized netlist and the bench's thirteen
  runs on the final netlist, but ``make compact-moves``::

    register-moves: 9360 control registers, 9360 moved, largest 5.73 um, median of the moved 0.42 um
    FAIL compact-moves: planned reach 15.00 um and displacement 5.73 um exceed 20 um

  The cover was planned at 15.0 um from revision 3's largest move of 4.65 um, and revision 4's cells
  move the registers further. ``make signoff`` therefore ended with exit 2 after 11,500 s. The cover
  planned at 14.0 um, with a new layout and sign-off of the derivative, is in Derivative with the
  cover at 14.0 um below.

================================  ==================  ==================  ==================
figure                            ``rda``             ``rda_9600``        ``rda_compact``
================================  ==================  ==================  ==================
setup, SS / FF                    +92.2 / +285.4 ps   +28.0 / +186.1 ps   +104.4 / +289.9 ps
hold, SS / FF                     +18.5 / +6.0 ps     +18.6 / +6.0 ps     +12.2 / +4.3 ps
functional power                  78.42 mW            87.79 mW            78.28 mW
static drop VDD / VSS, 1x         1.75% / 1.92%       1.96% / 2.15%       1.62% / 1.90%
MBIST drop VDD / VSS, 1.25x       1.31% / 1.22%       1.47% / 1.37%       1.07% / 1.14%
largest ``clk`` skew, own check   41.6 ps             41.6 ps             35.5 ps
placed standard cells             49,845              49,845              48,930
wire length                       336,410 um          336,410 um          322,740 um
================================  ==================  ==================  ==================

Against the layouts of release 1.4 (README of commit c8c3da6): ``rda`` loses 16.8 ps of setup at SS to
release 1.0's +109.0 ps and keeps its hold (+6.0 against +6.1 ps at FF); the grade keeps its margin
(+28.0 against +28.6 ps); the derivative loses 10.9 ps of setup to +115.3 ps and gains 1.5 ps of hold
at FF (+4.3 against +2.8 ps).

Derivative with the cover at 14.0 um
------------------------------------

Commit 7b4470f plans the derivative's spare clusters at 14.0 um from the control registers, 20 um less
a margin of 6.0 um over the largest move of 5.73 um that run record-r4 measured. Nothing else of the
derivative's flow changed, and ``rda`` and ``rda_9600`` take none of it. The spare plan then takes 72
clusters (1,080 spare cells) for 65: 19 at the pin channels' mouths, as before, and 53 in the rows for
46. The one channel at x 39.40 um has control registers in its south half alone, so it has one mouth
cluster. After global placement every control register outside the channels lies within 14.00 um of a
cluster, and the 105 inside them within 18.96 um::

    spare plan: 72 clusters for 9360 registers, worst 14.00 um at u_sub0.u_tracker.valid_q\[50\]$_SDFF_PP0_; 105 registers beyond the reach, worst 18.96 um
    spare place: 1080 cells in 72 clusters, 4430 kept cells found by function and net, none changed

The layout routed with no violation, and the flow's ECO stage found nothing to fix (setup +86.9 ps, hold
+5.4 ps on its extraction). The hold repair placed 2,018 hold cells for 1,735, 1,051 of them in front of
macro inputs for 843. On the final DEF the margin and the distance rule hold::

    register-moves: 9360 control registers, 9360 moved, largest 5.73 um, median of the moved 0.42 um
    compact-moves: planned reach 14.00 um and largest displacement 5.73 um stay within 20 um
    PASS spares: 72 clusters, 1080 cells, 0 used; every register of the 11 units within 20 um, worst 19.52 um (u_sub1.u_release.raddr[29]$_DFF_P_, spare_44)

The worst register lies 0.22 um further from its cluster than in record-r4 (19.30 um): the plan bounds
the registers outside the channels, and this one is a read address register of a release inside one.

Run record-r4b: a clean clone of commit 7b4470f, with an empty build folder, ran ``make signoff JOBS=3
THREADS=8`` as record-r4 did, and ended with exit 0 after 12,021 s. The final DEFs came out byte for
byte as in the working folder: ``rda`` and ``rda_9600`` as in record-r4 (6bf76b3a... and 8e0e32c3...),
``rda_compact`` new (ccd851ae...).

::

    SIGNOFF PASS rda: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rda_9600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rda_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure of ``rda`` and ``rda_9600`` in the sign-off reports equals record-r4's. Every check group
passed: the grade's LEF comparison with ``rda`` (``PASS lef-compare: size 193.86 x 96.93 um and 1318
pins with the same shapes on every layer``, obstructions apart on the four implant layers alone) and
its refusal of a copy with a pin moved, and in the derivative's group the margin and cluster checks
above, the equivalence to the synthesized netlist with the swapped-pin copy refused, the hand-off
views and their checks, BIST through the TAP on the final netlist and the bench's thirteen runs on
it. The derivative against its record-r4 layout:

================================  ======================  ======================
figure                            record-r4 (15.0 um)     record-r4b (14.0 um)
================================  ======================  ======================
spare clusters, cells             65, 975                 72, 1,080
worst control register distance   19.30 um                19.52 um
displacement margin check         failed (20.73 um)       passed (19.73 um)
setup, SS / FF                    +104.4 / +289.9 ps      +99.2 / +298.5 ps
hold, SS / FF                     +12.2 / +4.3 ps         +15.7 / +3.2 ps
placed standard cells             48,930                  49,361
hold cells                        1,735                   2,018
functional power                  78.28 mW                78.26 mW
static drop VDD / VSS, 1x         1.62% / 1.90%           1.74% / 1.85%
MBIST drop VDD / VSS, 1.25x       1.07% / 1.14%           1.20% / 1.21%
largest ``clk`` skew, own check   35.5 ps                 40.9 ps
wire length                       322,740 um              322,509 um
================================  ======================  ======================

Setup at SS now runs from a macro's read data register into a return queue's head tag, and hold at FF
from an aligner lane's data register into a macro's write data pin (+3.2 ps in ``func``, ``shift``,
``capture`` and ``tap``).

.. image:: revision4-compact-clusters.png
   :width: 600
   :alt: rda_compact's 72 spare clusters in yellow over its placed cells, run record-r4b

Not run here: the protocol models, which the repair leaves as they were (the message model keeps the
valid check in abstract form); the proofs behind the mutant survivors of the run record Mutant
survivors, which were made on revision 3's RTL (the four survivors here are the same mutations); a
release run with ``RELEASE=1``.
