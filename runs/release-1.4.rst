Release 1.4
===========

Release 1.4 adds the area derivative ``rda_compact`` to releases 1.0 to 1.3. It is commit c8c3da6,
released by run release-1.4 below.

Run release-1.4, commit c8c3da6
-------------------------------

A clean clone beside the checkout, with an empty build folder, ran ``make signoff RELEASE=1 JOBS=3
THREADS=8`` from 02:04, with at most three sign-offs or check groups at once. It ended with exit 0
after 14,975 s (at 06:14). Revision 3's layout and views were built in the recipe by 02:23, and the
derivative's beside the first three sign-offs by 02:27. The six final DEFs were rebuilt byte for byte as
the working folder holds them:

==============  ======================
layout          final DEF sha256
==============  ======================
release 1.0     ``0320d252...``
revision 2      ``27e162f0...``
speed grade     ``5075485a...``
spare base      ``249b0f07...``
revision 3      ``bfc9b75d...``
derivative      ``b69f606e...``
==============  ======================

The derivative's sign-off took the free slot of the second group, from 04:01 when the grade's ended, to
05:34.

===============  =======================  ==================================================
configuration    verdict of release-1.4   lock, frozen, goals and record items
===============  =======================  ==================================================
``rda``          SIGNOFF PASS, 29 passed  lock 3 of 3, goals 5 of 5, record 19 of 19
``rda_eco``      SIGNOFF PASS, 30 passed  lock 2 of 2, frozen 7 of 7, goals 9 of 9, record 19 of 19
``rda_9600``     SIGNOFF PASS, 30 passed  lock 3 of 3, frozen 4 of 4, goals 5 of 5, record 19 of 19
``rda_spare``    SIGNOFF PASS, 30 passed  lock 2 of 2, frozen 6 of 6, goals 9 of 9, record 19 of 19
``rda_metal``    SIGNOFF PASS, 30 passed  lock 2 of 2, frozen 14 of 14, goals 10 of 10, record 19 of 19
``rda_compact``  SIGNOFF PASS, 30 passed  lock 3 of 3, frozen 2 of 2, goals 5 of 5, record 19 of 19
===============  =======================  ==================================================

The sign-off's figures equal those of the runs of record::

    rda          setup_slack_ns=0.109    hold_slack_ns=0.006105  power_mw=78.071
    rda_eco      setup_slack_ns=0.10892  hold_slack_ns=0.006105  power_mw=78.005
    rda_9600     setup_slack_ns=0.028554 hold_slack_ns=0.006105  power_mw=87.339
    rda_spare    setup_slack_ns=0.1101   hold_slack_ns=0.006105  power_mw=78.011
    rda_metal    setup_slack_ns=0.10893  hold_slack_ns=0.006105  power_mw=78.011
    rda_compact  setup_slack_ns=0.11528  hold_slack_ns=0.00281   power_mw=77.806

The project's checks of the six layouts then ran, three groups at once. Each of the six groups ended with exit status 0. Excerpts of
the derivative's group::

    PASS spares: 63 clusters, 945 cells, 0 used; every register of the 11 units within 20 um, worst
      19.04 um (u_sub1.u_release.raddr[30]$_DFF_P_, spare_21)
    check-spares-bad: refused: FAIL spares: distance: 93 of 1435 registers of u_sub0.u_tracker lie
      beyond 20 um of every cluster centre
    compact-floorplan-check: the floorplan of one row more refused: FAIL utilization: 59.86% at
      floorplan with scan flops and macros over the 16953.8 um2 core (at or above 60.0%)
    compact-moves: planned reach 15.00 um and largest displacement 4.65 um stay within 20 um
    PASS bist-netlist: the fault-free run passed and the stuck bit failed
      u_sub1.u_buffer.g_macro[3].u_sram.u_macro alone
    PASS handoff-lef: 183.60 by 91.80 um as the die; 1316 signal pins at their layout shapes and layers
    check-handoff: all passed
    compact-equiv: the derivative's netlist equals revision 3's synthesized netlist
    compact-equiv-bad: the copy with swapped pins is refused
    PASS metal-netlist-bench: 12 runs of revision 3's bench pass on its final netlist (zero delay)
    metal-netlist-bench-bad: the base's netlist refused: BENCH FAIL (67 errors), first: ERROR edge 105,
      98.800 ns: register 0x00 reads 0x52444102, expected 0x52444103 (mask 0xffffffff)

The bench lines name revision 3 because the derivative's group runs revision 3's bench target on the
derivative's final netlist (sha256 ``52037b30...``, as in the working folder). Every own check, hand-off
check, equivalence, BIST run through the TAP and netlist bench of the six groups passed, each with its
faulty twin refused.
