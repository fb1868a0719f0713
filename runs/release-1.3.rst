Release 1.3
===========

Release 1.3 adds the spare cell base ``rda_spare`` and revision 3 ``rda_metal`` to releases 1.0, 1.1
and 1.2. It is commit 4d62101, released by run release-1.3c below. The three runs before it did not
release, and are kept here with what stopped them: the third passed everything that its commit ran, but
that commit did not yet run revision 3's bench on revision 3's final netlist.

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


Third run, commit a0bf26f (run release-1.3b)
--------------------------------------------

A new clean clone beside the checkout, with an empty build folder, ran ``make signoff RELEASE=1 JOBS=3
THREADS=8`` from 14:06, with at most three sign-offs or check groups at once. It ended with exit
0 after 15,863 s (at 18:30). The five final DEFs were rebuilt byte for byte as above (``0320d252...``,
``27e162f0...``, ``5075485a...``, ``249b0f07...``, ``bfc9b75d...``). The sign-offs of ``rda``,
``rda_eco`` and ``rda_9600`` ran first, side by side, and those of ``rda_spare`` and ``rda_metal`` after
them. Memory in use read 22 to 26 GB of 47 GB at the four times it was sampled during the sign-offs.

=============  =======================  ==================================================
configuration  verdict of release-1.3b  lock, frozen, goals and record items
=============  =======================  ==================================================
``rda``        SIGNOFF PASS, 29 passed  lock 3 of 3, goals 5 of 5, record 19 of 19
``rda_eco``    SIGNOFF PASS, 30 passed  lock 2 of 2, frozen 7 of 7, goals 9 of 9, record 19 of 19
``rda_9600``   SIGNOFF PASS, 30 passed  lock 3 of 3, frozen 4 of 4, goals 5 of 5, record 19 of 19
``rda_spare``  SIGNOFF PASS, 30 passed  lock 2 of 2, frozen 6 of 6, goals 9 of 9, record 19 of 19
``rda_metal``  SIGNOFF PASS, 30 passed  lock 2 of 2, frozen 14 of 14, goals 10 of 10, record 19 of 19
=============  =======================  ==================================================

The sign-off's figures of the run (worst setup and hold slack over every mode and corner, and
power)::

    rda        setup_slack_ns=0.109    hold_slack_ns=0.006105  power_mw=78.071
    rda_eco    setup_slack_ns=0.10892  hold_slack_ns=0.006105  power_mw=78.005
    rda_9600   setup_slack_ns=0.028554 hold_slack_ns=0.006105  power_mw=87.339
    rda_spare  setup_slack_ns=0.1101   hold_slack_ns=0.006105  power_mw=78.011
    rda_metal  setup_slack_ns=0.10893  hold_slack_ns=0.006105  power_mw=78.011

The project's checks of the five layouts then ran, three groups at once. Excerpts of their logs::

    release 1.0, revision 2, grade: own checks, hand-off checks, BIST netlist: exit 0 each
    PASS check_floorplan (base): utilization 53.97% at floorplan over the 18790.8 um2 core
    PASS spares: 43 clusters, 645 cells, 0 used; every register of the 11 units within 20 um but the
      12 listed in the pin channels, worst 19.98 um (u_sub0.u_queue.head_data_q[245]$_DFF_P_, spare_40)
    check-spares-bad: refused: FAIL spares: distance: 380 of 1334 registers of u_sub0.u_queue lie
      beyond 20 um of every cluster centre
    PASS spares (revision 3): 43 clusters, 645 cells, 2 used
    PASS bist-netlist (base and revision 3): the fault-free run passed and the stuck bit failed
      u_sub1.u_buffer.g_macro[3].u_sram.u_macro alone
    PASS lef-compare (base against release 1.1): obstructions differ on 2 of 13 layers
    PASS lef-compare (revision 3 against the base): obstructions differ on 1 of 13 layers, none new
    PASS mask-list: every layer below M1 equal; differing at M1 and above: M1, M2, V1, V2, M3, V3, M4
    metal-masks: a GDS with one cell moved refused
    metal-registers: 32 registers
    spare-equiv: the base's netlist equals revision 2's
    metal-equiv: revision 3's layout netlist equals its synthesized RTL

Every own check, hand-off check, LEF comparison, mask list, equivalence and BIST run through the TAP
passed, each with its faulty twin refused. The check groups' exit status was 0 for all five.

Revision 3's bench on its final netlist was not among these checks: its target came after the release
commit (547fef4) and ran in the working folder on the same final netlist (run record Spare cell base and
revision 3, Revision 3's bench on its final netlist).


Fourth run, commit 4d62101 (run release-1.3c)
---------------------------------------------

Commit 4d62101 adds to a0bf26f only the netlist bench of revision 3 (``make metal-netlist-bench`` and
its faulty twin, among revision 3's checks in ``make signoff``) and run records. A new clean clone beside
the checkout, with an empty build folder, ran ``make signoff RELEASE=1 JOBS=3 THREADS=8`` from 19:23,
with at most three sign-offs or check groups at once. It ended with exit 0 after 14,558 s (at 23:25).
The five final DEFs were rebuilt byte for byte as above (``0320d252...``, ``27e162f0...``,
``5075485a...``, ``249b0f07...``, ``bfc9b75d...``), and revision 3's final netlist equals the one of run
metal-netlist-bench (sha256 ``d725f74f...``). Memory in use read 15 to 23 GB of 47 GB at the five
times it was sampled during the sign-offs.

=============  =======================  ==================================================
configuration  verdict of release-1.3c  lock, frozen, goals and record items
=============  =======================  ==================================================
``rda``        SIGNOFF PASS, 29 passed  lock 3 of 3, goals 5 of 5, record 19 of 19
``rda_eco``    SIGNOFF PASS, 30 passed  lock 2 of 2, frozen 7 of 7, goals 9 of 9, record 19 of 19
``rda_9600``   SIGNOFF PASS, 30 passed  lock 3 of 3, frozen 4 of 4, goals 5 of 5, record 19 of 19
``rda_spare``  SIGNOFF PASS, 30 passed  lock 2 of 2, frozen 6 of 6, goals 9 of 9, record 19 of 19
``rda_metal``  SIGNOFF PASS, 30 passed  lock 2 of 2, frozen 14 of 14, goals 10 of 10, record 19 of 19
=============  =======================  ==================================================

The sign-off's figures equal those of run release-1.3b::

    rda        setup_slack_ns=0.109    hold_slack_ns=0.006105  power_mw=78.071
    rda_eco    setup_slack_ns=0.10892  hold_slack_ns=0.006105  power_mw=78.005
    rda_9600   setup_slack_ns=0.028554 hold_slack_ns=0.006105  power_mw=87.339
    rda_spare  setup_slack_ns=0.1101   hold_slack_ns=0.006105  power_mw=78.011
    rda_metal  setup_slack_ns=0.10893  hold_slack_ns=0.006105  power_mw=78.011

The project's checks of the five layouts then ran, three groups at once, and each group's exit status
was 0. Excerpts of their logs::

    PASS check_floorplan (base): utilization 53.97% at floorplan over the 18790.8 um2 core
    PASS spares: 43 clusters, 645 cells, 0 used; every register of the 11 units within 20 um but the
      12 listed in the pin channels, worst 19.98 um (u_sub0.u_queue.head_data_q[245]$_DFF_P_, spare_40)
    check-spares-bad: refused: FAIL spares: distance: 380 of 1334 registers of u_sub0.u_queue lie
      beyond 20 um of every cluster centre
    PASS spares (revision 3): 43 clusters, 645 cells, 2 used
    PASS bist-netlist (base and revision 3): the fault-free run passed and the stuck bit failed
      u_sub1.u_buffer.g_macro[3].u_sram.u_macro alone
    PASS lef-compare (base against release 1.1): obstructions differ on 2 of 13 layers
    PASS lef-compare (revision 3 against the base): obstructions differ on 1 of 13 layers, none new
    PASS mask-list: every layer below M1 equal; differing at M1 and above: M1 drawing (19/0), M2 drawing
      (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0)
    metal-masks: a GDS with one cell moved refused
    metal-registers: 32 registers
    spare-equiv: the base's netlist equals revision 2's
    metal-equiv: revision 3's layout netlist equals its synthesized RTL
    PASS metal-netlist-bench: 12 runs of revision 3's bench pass on its final netlist (zero delay)
    metal-netlist-bench-bad: the base's netlist refused: BENCH FAIL (67 errors), first: ERROR edge 105,
      98.800 ns: register 0x00 reads 0x52444102, expected 0x52444103 (mask 0xffffffff)

Every own check, hand-off check, LEF comparison, mask list, equivalence, BIST run through the TAP and
netlist bench that the Makefile runs passed, each with its faulty twin refused.
