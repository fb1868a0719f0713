Release 1.1
===========

Release 1.1 is revision 2 at commit b5833f9. A clean clone of that commit, with an empty build folder,
ran ``make signoff RELEASE=1`` (run release-1.1b: eight layout threads, ``-j 4`` for each sign-off run)
and ended with exit 0 after 6,943 s: synthesis and every layout stage of release 1.0, its hand-off
views, the ECO of revision 2 with its hand-off views, then the whole sign-off of both configurations
side by side with ``--release``, which applies the release bars and compares the figures with
runs/signoff.csv, then the project's checks of both layouts side by side. The clone rebuilt release
1.0's final DEF byte for byte, and the ECO's final DEF equals the one built in the working folder
(SHA-256 27e162f0...). The layout picture of revision 2 is runs/eco-revision2.png, drawn from that same
final DEF.

Verdicts of run release-1.1b::

    SIGNOFF PASS rda: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rda_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 164 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

Excerpt of rda_eco's report (frozen, goals, mutants, coverage)::

    frozen ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
    frozen listed: 0 frozen.except names that match no change
    goals cells_added 19 (at most 27)     goals cells_removed 5 (at most 5)
    goals cells_moved 0 (at most 0)       goals nets_rerouted 41 (at most 68)
    mutants all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    coverage lines 99.762 % (at least 90), 837 of 839 covered
    coverage branches 99.694 % (at least 90), 326 of 327 covered

Worst slack of run release-1.1b in ps (register paths; shift's worst setup is the output tdo_en, at
+741.3 SS and +861.9 FF in both configurations):

====  ======  ==================  ==================  ==================  ==================
mode  corner  setup, release 1.0  setup, revision 2   hold, release 1.0   hold, revision 2
====  ======  ==================  ==================  ==================  ==================
func  SS      +109.0              +108.9              +25.1               +25.1
func  FF      +281.3              +281.3              +6.1                +6.1
shift SS      +836.8              +836.8              +15.0               +15.0
shift FF      +881.6              +881.6              +6.1                +6.1
====  ======  ==================  ==================  ==================  ==================

Capture, mbist and tap read as func in both configurations.

The project's checks passed on both layouts in run release-1.1b, each faulty twin refused: the chain
trace with its open scan input refused, scan shift (16 chains, 2,057 bits out of scan_out, none wrong
or unknown), four-state, SLVT share (0.33% and 0.34%), clocks (largest skew 31.7 ps, clk, tap, SS),
MBIST drop (VDD 1.05%, VSS 1.14% at 1.25 times), chain rules, keep-out, every hand-off check, and the
BIST run on the final netlist with its stuck bit found in macro 8 alone. For revision 2, eco-views
found the chain definitions, chain tables and capture constraints equal to release 1.0's, the LEF
equal in size and in all 1,318 pin shapes with its obstructions different on 8 of 13 layers (M5
16.061 um2 the largest), and a LEF with a pin moved refused; eco-equiv found only the registers
u_regfile.word_q[0], [1], [4] and [5] different from release 1.0's netlist, and the copy with two
pins swapped was refused.

Earlier run: release-1.1 of commit 534e157
------------------------------------------

A clean clone of commit 534e157 ran ``make signoff RELEASE=1`` (run release-1.1), and beside it a clean
clone of commit b2ef5cc ran ``make signoff`` with ``--record`` (run record-1.1), whose figures are the
ones in runs/signoff.csv. Both clones rebuilt release 1.0's final DEF byte for byte.

Verdicts of the release run of 534e157::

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

Neither run ended with exit 0. The fix is commit 6925f36, and run release-1.1b above is the clean
run of a commit that holds it.
