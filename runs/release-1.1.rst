Release 1.1
===========

Release 1.1 is revision 2 at commit 534e157. A clean clone of that commit, with an empty build folder,
ran ``make signoff RELEASE=1`` (eight layout threads, ``-j 4`` for each sign-off run): synthesis and
every layout stage of release 1.0, its hand-off views, the ECO of revision 2 with its hand-off views,
then the whole sign-off of both configurations side by side with ``--release``, which applies the
release bars and compares the figures with runs/signoff.csv. Beside it, a clean clone of commit b2ef5cc
ran ``make signoff`` with ``--record`` (run record-1.1), whose figures are the ones in runs/signoff.csv
now. Both clones rebuilt release 1.0's final DEF byte for byte, and the ECO's final DEF equals the one
built in the working folder.

Verdicts of the release run::

    SIGNOFF PASS rda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rda_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       19 of 19 items passed

The record run gave the same verdicts with ``record`` not applicable (17 figures written for each
configuration).

The project's checks of release 1.0's layout passed in both runs: the chain trace with its open scan
input refused, scan shift, four-state, SLVT share, clocks (largest skew 31.7 ps, clk, SS), MBIST drop
(VDD 1.05%, VSS 1.14% at 1.25 times), chain rules and keep-out, each with its faulty twin refused, the
hand-off checks and the BIST run on the final netlist. For revision 2 the hand-off checks, the
comparison of the views with release 1.0's and the equivalence to release 1.0's netlist passed in both
runs.

What failed: in both runs ``make signoff`` exited 1, because the ECO layout's own checks, chain trace
and BIST run did not start. The two check runs that the Makefile starts side by side both walked the
layout stages' stamps, and one stopped on the other's half-written stamp::

    rm: cannot remove 'build/flow/3_pdn.sha.new': No such file or directory
    make[1]: *** [tools/flow.mk:71: build/flow/3_pdn.sha] Error 1
    make[1]: Target 'eco-checks' not remade because of errors.

The Makefile now holds both final DEFs as made during the checks. ``make eco-checks`` was then run
alone in each clone on the same layouts: the chain trace, every own check
(scan shift, four-state, SLVT, clocks with 31.7 ps of skew, MBIST drop VDD 1.05% and VSS 1.14%, chain
rules, keep-out), each with its faulty twin refused, and the BIST run with its stuck bit passed in both.

Release 1.1 is therefore signed off by the sign-off command for both configurations, but its own
``make signoff RELEASE=1`` did not end with exit 0, and a clean run of the commit that holds the fix has
not been made.
