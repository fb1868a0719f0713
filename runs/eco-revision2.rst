Revision 2 as an ECO on release 1.0
===================================

Revision 2 shows the error logs' valid bits in STATUS bits 5 and 4 and reads 0x52444102 from ID. It
was made as an ECO on the final layout of release 1.0 (commit c60d26d, rebuilt byte for byte from
main), with the change to the register file as eco/rtl.patch and the bench change as eco/bench.patch,
both applied by make to a copy in build/eco/src. The layout stages are 9_cone, 9_eco and final in
build/eco/flow; the method is in the specification's ECO section.

.. image:: eco-revision2.png
   :width: 600
   :alt: routed layout of revision 2

Verdicts of run record-1.1 (a clean clone of b2ef5cc, ``make signoff``)::

    SIGNOFF PASS rda: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rda_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check-handoff: all passed
    eco-equiv: the netlist differs from release 1.0 at the allowed registers alone
    eco-equiv-bad: the copy with swapped pins is refused

The release runs (534e157, which exited 1 on the check runs' race, and b5833f9, which ended with
exit 0) and what failed on the way are in runs/release-1.1.rst.

Patch and cone
--------------

Synthesis of the patched RTL with the release's script gave 40,177 cells against 40,065. Two
equivalence runs against the release layout's netlist found the registers whose next state differs,
the second proving the netlists equal once those four registers' data inputs are cut::

    eco_equiv: eqcheck NOT-EQUIVALENT (exit 1) in 3.9 s of a 300 s budget
    eco_equiv: 4 registers differ: u_regfile.word_q[0], u_regfile.word_q[1], u_regfile.word_q[4], u_regfile.word_q[5]
    eco_equiv: eqcheck EQUIVALENT (exit 0) in 4.3 s of a 300 s budget
    eco_cone: 4 registers, 19 cells and 19 nets to copy, 9 leaves, 5 of 23 old cone cells lose every load

The cones read nine registers of the register file (``addr_q[2:0]``, ``ctrl_q[1:0]``,
``status_q[1:0]`` and ``log_valid_q[1:0]``). The swept cells are three gates of the old cone of bits 1
and 0 and the two tie cells that held bits 5 and 4 low. The cone stage ran in 7 s at four threads::

    eco cone: 19 cells added, 5 removed, 0 resized, 0 moved, 15 nets rerouted, 19 new nets routed, 0 router violations
    eco: nothing to fix: setup +94.0 ps, hold +6.1 ps, 0 slew, 0 cap, 0 fanout, 0 antenna at SS and FF in func and shift

The repair sessions of the release's ECO stage found nothing to fix, so the repaired DEF is the cone
stage's, and the final stage filled the rows again. The only router item in both layouts is one
end-of-line keep-out marker between ``VSS`` and the die corner's obstruction, which the router does
not count and which release 1.0 has too.

Frozen figures and targets
--------------------------

The sign-off's frozen check compares the ECO's final layout with release 1.0's::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 5 changes
    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, clock_tree 0 changes, placement 0 changes

=================  ======  ======
figure             target  result
=================  ======  ======
cells_added        <= 27   19
cells_removed      <= 5    5
cells_resized      -       0
cells_moved        0       0
nets_rerouted      <= 68   41
=================  ======  ======

The 41 rerouted nets are the 15 start nets whose pins changed, the 19 new nets, the 5 output nets of
the swept cells and two neighbouring nets (``_06712_``, ``_27860_``) whose wires the router moved. The
fill differs only around the new cells, and the frozen check does not count it.

Slack before and after
----------------------

Worst slack in ps from the sign-off's slack check, release 1.0 (the release run of c60d26d) against revision 2
(run record-1.1). No path through the new cones is the worst of any mode. On the flow's own extraction
in the functional mode, the four changed registers' data inputs have +572.5 to +586.9 ps of setup and
+70.1 to +86.0 ps of hold slack at SS, and +736.1 to +742.9 ps and +30.7 to +36.2 ps at FF.

========  ======  ==============  ==============  ==============  ==============
mode      corner  setup 1.0       setup rev. 2    hold 1.0        hold rev. 2
========  ======  ==============  ==============  ==============  ==============
func      SS      +109.0          +108.9          +25.1           +25.1
func      FF      +281.3          +281.3          +6.1            +6.1
shift     SS      +741.3          +741.3          +15.0           +15.0
shift     FF      +861.9          +861.9          +6.1            +6.1
capture   SS      +109.0          +108.9          +25.1           +25.1
capture   FF      +281.3          +281.3          +6.1            +6.1
mbist     SS      +109.0          +108.9          +25.1           +25.1
mbist     FF      +281.3          +281.3          +6.1            +6.1
tap       SS      +109.0          +108.9          +25.1           +25.1
tap       FF      +281.3          +281.3          +6.1            +6.1
========  ======  ==============  ==============  ==============  ==============

Equivalence and views
---------------------

``make eco-equiv`` compared the ECO's final netlist with release 1.0's: the points that differ are
``u_regfile.word_q[0]``, ``[1]``, ``[4]`` and ``[5]`` alone, and with them cut the two are proved
equivalent. ``make eco-equiv-bad`` swapped two pins of one gate of the capture buffer's write data in a
copy, and the check refused it for the two points that this adds.

``make eco-views`` compared revision 2's hand-off views with release 1.0's. The chain definitions and
tables are equal byte for byte. The SDC of each mode differs only in the reference register of the
port budgets (``u_sub1.u_queue.g_entry[2].entry_q[69]`` in place of ``[9]``), which lies nearest the
mean arrival of ``clk`` on the new parasitics. The timing models differ in area (10,809.8 against
10,808.8 um2) and by at most 5.6 ps in any table (the ``tms`` constraints at SS). The LEF abstract has
the same size and the same shape for each of the 1,318 pins, but its obstructions follow the wires::

    lef-compare: obstructions on M3: 0.702 um2 covered by one abstract alone
    lef-compare: obstructions on M5: 16.061 um2 covered by one abstract alone
    lef-compare: obstructions on M6: 4.217 um2 covered by one abstract alone
    lef-compare: obstructions on M7: 1.066 um2 covered by one abstract alone
    PASS lef-compare: size 193.86 x 96.93 um and 1318 pins with the same shapes on every layer; obstructions differ on 8 of 13 layers

By direction (flow/compare_lef.py, which now reports each area, run on the views of run
release-1.1b), revision 2 obstructs eight areas that release 1.0's abstract leaves free (13.594 um2 in five on
M5, 4.217 um2 in two on M6, 0.719 um2 in one on M7, and 0.051 um2 of each SLVT implant), and frees
2.467 um2 on M5, 0.702 um2 on M3, 0.347 um2 on M7 and 0.051 um2 of each LVT implant. A top routed over
the block through the gaps of release 1.0's abstract must be checked again in those areas, which
doc/integration.rst lists. On the metal layers release 1.0's obstructions cover 50.7% (M7) to 98.4%
(M9) of the block.

A LEF that equals release 1.0's byte for byte would need an abstract whose obstructions do not follow
the wires, which would also close the routing channels that release 1.0's abstract leaves open; that
was not made, and the item stays open.

What failed on the way
----------------------

- eqcheck gave no answer until the flop kind that synthesis appends after ``$`` was stripped on both
  sides, since the patched netlist names two of the changed registers ``$_SDFF_PP0_`` where release 1.0
  has ``$_DFF_P_``, and until the three lockup latches, which only the layout has, were taken as wires.
- With a budget of 2 or 3 s eqcheck exited 1 with a partial list and no diagnosis sweep; the judge now
  refuses such a report.
- The ECO's own checks point the layout folder at build/eco/flow, and the make include then took the
  ECO's own final DEF for the start. The cone stage stopped on "net eco2__17688_ exists already", so no
  layout was written, but the release's stages were rebuilt inside the ECO's folder before the run was
  stopped. The start is now named by the release folder, and the checks hold the ECO's final DEF as
  made.
- The sign-off allows at most 12 bench runs, so the revision 2 test runs inside the registers run
  rather than as a 13th.
- The LEF abstract is not byte-equal to release 1.0's, because its obstructions follow the wires.

What was not checked
--------------------

The netlist simulations are zero-delay, and the macro's model is typical-only, so the figures through
the macros are estimates, as in release 1.0.
