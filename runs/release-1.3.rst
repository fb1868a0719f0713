Release 1.3 attempt
===================

Release 1.3 is to add the spare cell base ``rda_spare`` and revision 3 ``rda_metal`` to releases 1.0,
1.1 and 1.2. It is not released yet: no clean clone's ``make signoff RELEASE=1`` has ended with exit 0
on all five configurations.

First run, commit c7f564d
-------------------------

A clean clone beside the checkout, with an empty build folder, ran ``make signoff RELEASE=1 JOBS=3
THREADS=8``. Every layout was rebuilt byte for byte as the working folder holds it:

==============  ======================
layout          final DEF sha256
==============  ======================
release 1.0     ``0320d252...``
revision 2      ``27e162f0...``
speed grade     ``5075485a...``
spare base      ``249b0f07...``
revision 3      ``bfc9b75d...``
==============  ======================

The sign-off of ``rda_metal`` then stopped at once, because revision 3's patched sources and synthesis
were missing: the layout target did not build them, and the working folder held them from earlier runs.
The run was stopped. Commit cf870a8 has ``make metal-gds`` build them.

Second run, commit cf870a8 (run release-1.3)
--------------------------------------------

A new clean clone ran the same command from 10:42. The layouts and views were built again, and the five
sign-offs went side by side. At 11:10 the kernel ran out of memory and ended the sign-off of
``rda_9600`` (OOM kill of its process, after its frozen check had passed); the five runs, each at
``-j 3``, with their timing sessions, needed more than the machine's 47 GB. Commit 7168ad2 runs at most
three sign-offs or check groups at once (``SIGNOFF_PARALLEL``), which makes the release run longer.

The grade's sign-off was run again with ``--release`` in the same clone (``signoff run
signoff/rda_9600.toml -j 2 --release --out build/signoff-9600-rerun``). That is a rerun of one
configuration, not part of the clean run, and cannot release.

Verdicts of run release-1.3 with ``--release``::

    SIGNOFF PASS rda: 29 passed; lock 3 of 3, goals 5 of 5, record 19 of 19
    SIGNOFF PASS rda_eco: 30 passed; lock 2 of 2, frozen 7 of 7, goals 9 of 9, record 19 of 19
    SIGNOFF PASS rda_spare: 30 passed; lock 2 of 2, frozen 6 of 6, goals 9 of 9, record 19 of 19
    SIGNOFF PASS rda_metal: 30 passed; lock 2 of 2, frozen 14 of 14, goals 10 of 10, record 19 of 19
    rda_9600: ended by the kernel after design 14 of 14 and frozen 4 of 4

The base's listed miss in signoff/pending (the 12 pin-channel registers) is a row of the project's own
and did not stop the release bars of ``rda_spare``.

The project's checks of the five layouts then ran side by side, and make ended with exit 2 after
9,975 s. Every own check, hand-off check, LEF comparison, mask list, equivalence and BIST run through the
TAP passed, each with its faulty twin refused, but one: the base's floorplan check looked for release
1.0's floorplan DEF in the base's own folder and could not run. Commit 750c48b points it at release 1.0's,
and on the working folder's base it passes::

    release 1.0, revision 2, grade, base, revision 3: own-checks: all passed; check-handoff: all passed
    PASS spares: 43 clusters, 645 cells, 0 used (base) and 2 used (revision 3)
    metal-masks: a GDS with one cell moved refused
    metal-registers: 32 registers
    metal-equiv: revision 3's layout netlist equals its synthesized RTL
    spare-equiv: the base's netlist equals revision 2's
    FAIL check_floorplan: cannot run: [Errno 2] No such file or directory: 'build/spare/flow/2_swap.def'


A release run of commit 7168ad2 or later, with at most three runs at once, is the next step.
