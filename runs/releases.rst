Releases
========

Each release is a commit whose clean clone, with an empty build folder, ran ``make signoff RELEASE=1``
to exit 0. That run rebuilds every layout of the release, applies the release bars and compares its
figures with runs/signoff.csv, whose rows come from a separate run with ``--record``. The figures that
the README gives for a configuration are those of its run of record, on the same final DEF that the
release run rebuilt byte for byte.

Release 1.4
-----------

Release 1.4 is commit c8c3da6. It adds the area derivative ``rda_compact`` beside releases 1.0 to 1.3:
revision 3's function laid out anew by the whole flow in an outline of 183.6 um by 91.8 um, 10.3% less
than release 1.0's, at 60.21% starting utilization, with ``clk`` at 0.937 ns under its own limits
(specification, Area derivative). From this release ``make signoff`` builds the six layouts, revision 3
and the derivative inside its recipe, and signs off the six configurations, at most three runs at once.

Run release-1.4 released it, ending with exit 0 after 14,975 s, with all six final DEFs equal to
those of the working folder and every project check of the six layouts passing with its faulty twin
refused (run record Release 1.4).

===============  ========================  ==================================================
configuration    verdict of release-1.4    lock, frozen, goals and record items
===============  ========================  ==================================================
``rda``          SIGNOFF PASS, 29 passed   lock 3 of 3, goals 5 of 5, record 19 of 19
``rda_eco``      SIGNOFF PASS, 30 passed   lock 2 of 2, frozen 7 of 7, goals 9 of 9, record 19 of 19
``rda_9600``     SIGNOFF PASS, 30 passed   lock 3 of 3, frozen 4 of 4, goals 5 of 5, record 19 of 19
``rda_spare``    SIGNOFF PASS, 30 passed   lock 2 of 2, frozen 6 of 6, goals 9 of 9, record 19 of 19
``rda_metal``    SIGNOFF PASS, 30 passed   lock 2 of 2, frozen 14 of 14, goals 10 of 10, record 19 of 19
``rda_compact``  SIGNOFF PASS, 30 passed   lock 3 of 3, frozen 2 of 2, goals 5 of 5, record 19 of 19
===============  ========================  ==================================================

The derivative's figures are from run record-compact, a sign-off with ``--record`` in the working folder
on the layout that the scripts of commit 562d60f build, and from its own checks on that layout (run
record Area derivative rda_compact).

Release 1.3
-----------

Release 1.3 is commit 4d62101. It adds the spare cell base ``rda_spare`` and revision 3 ``rda_metal``
beside releases 1.0 to 1.2, both with ``clk`` at 0.937 ns under the limits of ``rda`` (specification,
Spare cells and a metal-only change). The base is revision 2's routed layout (release 1.1) with 43
clusters of 645 spare and tie cells on free sites and only their tie nets routed. Revision 3 changes
ERRLOG's read while its valid bit is 0 and reads 0x52444103 from ID (interface specification,
Registers), as a metal-only change of the base on two spare OR gates with eight nets rerouted on M2 and
M3. From this release ``make signoff`` builds the five layouts and signs off the five configurations,
at most three runs at once, and goes on past a failure of revision 3's build.

Run release-1.3c released it, ending with exit 0 after 14,558 s, with all five final DEFs equal to those
of the working folder and every project check of the five layouts passing with its faulty twin refused,
revision 3's bench on its final netlist among them.

=============  ========================  ==================================================
configuration  verdict of release-1.3c   lock, frozen, goals and record items
=============  ========================  ==================================================
``rda``        SIGNOFF PASS, 29 passed   lock 3 of 3, goals 5 of 5, record 19 of 19
``rda_eco``    SIGNOFF PASS, 30 passed   lock 2 of 2, frozen 7 of 7, goals 9 of 9, record 19 of 19
``rda_9600``   SIGNOFF PASS, 30 passed   lock 3 of 3, frozen 4 of 4, goals 5 of 5, record 19 of 19
``rda_spare``  SIGNOFF PASS, 30 passed   lock 2 of 2, frozen 6 of 6, goals 9 of 9, record 19 of 19
``rda_metal``  SIGNOFF PASS, 30 passed   lock 2 of 2, frozen 14 of 14, goals 10 of 10, record 19 of 19
=============  ========================  ==================================================

The figures of the base and revision 3 are from runs record-spare and record-metal, sign-offs with
``--record`` in the working folder on the layouts that the scripts of commit f23ca7d build, and from
their own checks on those layouts (run record Spare cell base and revision 3). Worst slack against
release 1.1:

===================  ===========  ===========  ===========
figure               release 1.1  base         revision 3
===================  ===========  ===========  ===========
setup, SS            +108.9 ps    +110.1 ps    +108.9 ps
hold, SS             +25.1 ps     +25.1 ps     +25.1 ps
setup, FF            +281.3 ps    +281.6 ps    +281.6 ps
hold, FF             +6.1 ps      +6.1 ps      +6.1 ps
===================  ===========  ===========  ===========

The base misses its distance rule at 12 registers inside the macro row's pin channels (20.20 to 24.60
um against 20 um), which stands in signoff/pending with its cause. Three clean runs before release-1.3c
did not release: the first found revision 3's sources missing from its layout target; the second (run
release-1.3) ran five sign-offs side by side, and the kernel ended the grade's for want of memory; the
third (run release-1.3b, commit a0bf26f) passed all that its commit ran, but that commit did not yet run
revision 3's bench on its final netlist. The run record Release 1.3 gives the four runs.

Release 1.2
-----------

Release 1.2 is commit 3034613. It adds the speed grade ``rda_9600`` beside releases 1.0 and 1.1. The
grade runs ``clk`` at 0.833 ns (1.2 GHz, DDR5-9600) with revision 2's function, on the same outline,
pins and power grid. It is revision 2's routed layout with 152 cells swapped from LVT to SLVT in place,
and no wire moved (specification, Speed grade rda_9600). From this release ``make signoff`` builds
release 1.0, then the ECO of revision 2, then the grade, and signs off the three with
``signoff/rda.toml``, ``signoff/rda_eco.toml`` and ``signoff/rda_9600.toml``.

Run release-1.2 released it, ending with exit 0 after 6,271 s, with all three final DEFs equal to
those of the working folder and every project check of the three layouts passing with its faulty twin
refused.

=============  =======================  ==================================================
configuration  verdict of release-1.2   lock, frozen, goals and record items
=============  =======================  ==================================================
``rda``        SIGNOFF PASS, 29 passed  lock 3 of 3, goals 5 of 5, record 19 of 19
``rda_eco``    SIGNOFF PASS, 30 passed  lock 2 of 2, frozen 7 of 7, goals 9 of 9, record 19 of 19
``rda_9600``   SIGNOFF PASS, 30 passed  lock 3 of 3, frozen 4 of 4, goals 5 of 5, record 19 of 19
=============  =======================  ==================================================

The grade's figures are from run record-9600, a sign-off with ``--record`` in the working folder on the
layout that the scripts of commit 4ae8a60 build (SIGNOFF PASS, 29 passed), and from ``make
grade-checks`` on that layout. The grade's baseline, the swaps, its path classes and its checks are in
the run record Speed grade rda_9600. The release run's checks, and a rehearsal clone of the same commit
(run release-1.2a) whose lock check had nothing to compare, are in the run record Release 1.2.

The release flow's own timing reads the kit's clock gate models. With them openroad leaves the gated
registers untimed in shift, but the router's timer keeps their rising edge and times every one, as the
grade's class reports showed. The grade's layout sessions read the clock check's view of the gates all
the same (run record Speed grade rda_9600, Clock gates in the flow's timing).

Release 1.1
-----------

Release 1.1 is revision 2 at commit b5833f9. Revision 2 shows the valid bits of both error logs in
STATUS bits 5 and 4 and reads 0x52444102 from ID (interface specification, Registers). It is an ECO on
release 1.0's routed layout, made as the specification's section ECO of revision 2 describes.

=================  =======  ======
ECO figure         target   result
=================  =======  ======
cells added        <= 27    19
cells removed      <= 5     5
cells moved        0        0
nets rerouted      <= 68    41
=================  =======  ======

The frozen check against release 1.0 passed 7 of 7 items, with no change to ports, pins, pin order,
outline, clock tree or placement, and the ECO's final netlist differs from release 1.0's at
``u_regfile.word_q[0]``, ``[1]``, ``[4]`` and ``[5]`` alone. The cone, the slack before and after and
the view comparison are in the run record Revision 2 as an ECO on release 1.0.

Run release-1.1b released it, ending with exit 0 after 6,943 s, with SIGNOFF PASS for ``rda`` (29
passed) and ``rda_eco`` (30 passed, frozen 7 of 7, goals 9 of 9, record 19 of 19). It rebuilt both
final DEFs byte for byte and passed every project check of both layouts with each faulty twin
refused.

Revision 2's figures are from run record-1.1, a clean clone of b2ef5cc with ``--record`` (SIGNOFF PASS,
28 passed for ``rda`` and 29 for ``rda_eco``), whose rows are in runs/signoff.csv. Before release-1.1b,
a clean release run of 534e157 (run release-1.1) and record-1.1 gave the same verdicts, but both exited
1 because the Makefile's two check runs walked the layout stamps together and one stopped on the
other's half-written stamp. The ECO's own checks passed when run alone in each clone, and commit
6925f36 holds both final DEFs during the checks. The run record Release 1.1 gives the logs.

Release 1.0's bench already has the twelve runs that the sign-off allows, so revision 2's STATUS test
runs inside the registers run. The survivors of the mutant draw (12, 23, 26 and 98) are release
1.0's, in modules that the patch leaves alone, and their proofs stand.

Release 1.0
-----------

Release 1.0 is revision 1 at commit c60d26d, with ``clk`` at 0.937 ns. Run release, a clean clone of
that commit, ended in SIGNOFF PASS with 29 passed and record 19 of 19 under the release bars, every
project check passing and nothing in signoff/pending. Its final DEF equals that of the run of record
byte for byte (run record Release 1.0).

The figures of release 1.0 are from run signoff-record, a clean clone of commit 84f062d that ran ``make
signoff`` to SIGNOFF PASS with 28 passed, with every own check, every hand-off check and the BIST run on
the final netlist passing. Its timing is extracted in all five modes at the slow (SS, 0.63 V, 100 C),
typical and fast corners with 5% OCV. The functional, capture, MBIST and TAP modes share their worst
paths (run record Run of record).
