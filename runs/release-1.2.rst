Release 1.2
===========

Release 1.2 adds the speed grade ``rda_9600`` (``clk`` at 0.833 ns) to releases 1.0 and 1.1, at commit
3034613. A clean clone of that commit beside the project's checkout, with an empty build folder, ran
``make signoff RELEASE=1 JOBS=4 THREADS=8`` (run release-1.2): synthesis and every layout stage of
release 1.0 and its hand-off views, the ECO of revision 2 with its views, the grade's stages and views,
then the whole sign-off of the three configurations side by side with ``--release``, which applies the
release bars and compares the figures with runs/signoff.csv, then the project's checks of the three
layouts side by side. It ended with exit 0 after 6,271 s (03:33 to 05:18), with no error from make.

The clone rebuilt each final DEF byte for byte as the working folder holds it:

==============  ======================  ===========================
layout          final DEF sha256        against the working folder
==============  ======================  ===========================
release 1.0     ``0320d252...``         equal
revision 2      ``27e162f0...``         equal
speed grade     ``5075485a...``         equal
==============  ======================  ===========================

Verdicts of run release-1.2::

    SIGNOFF PASS rda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rda_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rda_9600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rda_9600: PASS  lock 3 of 3, frozen 4 of 4, goals 5 of 5, record 19 of 19
    rda_eco:  PASS  lock 2 of 2, frozen 7 of 7, goals 9 of 9, record 19 of 19
    rda:      PASS  lock 3 of 3, goals 5 of 5, record 19 of 19

Every project check of the three layouts passed, each with its faulty twin refused: the chain trace,
scan shift, four-state, SLVT share, clocks, MBIST IR drop, chain rules and keep-out, the BIST run through
the TAP on each final netlist (the stuck bit found in macro 8 alone), every hand-off check of the three
(the grade's with its derate statement and both underated twins refused), the LEF comparisons with
release 1.0, revision 2's equivalence to release 1.0 and the grade's to revision 2::

    release 1.0:  trace: every chain runs from scan_in to scan_out in its stitched order
                  own-checks: all passed
                  check-handoff: all passed
                  PASS bist-netlist: the fault-free run passed and the stuck bit failed u_sub1.u_buffer.g_macro[3].u_sram.u_macro alone
    revision 2:   own-checks: all passed; check-handoff: all passed; bist-netlist as above
                  eco-views: a LEF with a pin moved refused
                  eco-equiv: the netlist differs from release 1.0 at the allowed registers alone
                  eco-equiv-bad: the copy with swapped pins is refused
    speed grade:  own-checks: all passed; check-handoff: all passed; bist-netlist as above
                  PASS lef-compare: size 193.86 x 96.93 um and 1318 pins with the same shapes on every layer
                  grade-views: a LEF with a pin moved refused
                  grade-equiv: the grade's netlist equals revision 2's
                  grade-equiv-bad: the copy with swapped pins is refused

Rehearsal
---------

A first clean clone of the same commit ran in a folder under /var/cache (run release-1.2a) and gave the
same verdicts, layouts and check results in 107 minutes, but its lock check had nothing to compare
(``N/A lock: there is no ../shared/lock``), since no locked files lie beside that folder. The release run
was therefore made from a clone beside the checkout, where ``signoff lock`` finds them. An earlier clone
of 098fa40 was stopped in its sign-off runs once the restitch change (4449482) was to go in.
