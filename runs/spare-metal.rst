Spare cell base and revision 3
==============================

The spare cell base ``rda_spare`` adds 43 clusters of spare cells to revision 2's routed layout
(release 1.1), and revision 3 ``rda_metal`` is a metal-only change of the base (specification, Spare
cells and a metal-only change). Both were built in the working folder by ``make spare-gds`` and ``make
metal-gds`` from the scripts of commit f23ca7d, and rebuilt byte for byte from the same inputs (base
final DEF 249b0f07..., revision 3 bfc9b75d...).

.. image:: spare-clusters.png
   :width: 600
   :alt: cells of rda_spare with the 43 clusters highlighted, run record-spare

The clusters (highlighted) stand in the free sites of both bands and along the mouths of the macro
row's pin channels, which hold the releases' read address registers.

Clusters
--------

43 clusters of 15 cells each (13 LVT spare gates, ``TIEHIx1`` and ``TIELOx1``), 645 cells in all,
1.37% of revision 2's 47,190 standard cells. Each cluster lies in one row within 10 um. The plan came
out of three attempts:

=======  ==================================================  ================================================
attempt  plan and route                                      result
=======  ==================================================  ================================================
1        two-row clusters, tie nets on M1 and M2             217 router violations, M1 across the row rails
2        one row, a free M2 track over each cluster,         95 violations on 45 clusters; 42 registers out
         tie nets on M1 and M2                               of reach, worst 23.1 um
3        one row, M1 wires kept clear, tie nets on M1 to M3  first round: spare_01, 03, 27 and 28 failed;
                                                             their windows were left out with the rest kept,
                                                             and the next plan routed clean
=======  ==================================================  ================================================

From the base's own check (``make spare-checks``, flow/check_spares.py on the final DEF), worst register
to its nearest cluster centre::

    u_regfile         796   19.76  word_q[128]            spare_28
    u_reg_port         57   18.47  addr_q[5]              spare_37
    u_tap              73   17.04  state_q[1]             spare_21
    u_mbist            83   19.63  g_stage[0].bist_rinv_q spare_20
    u_sub0.u_release 1323   22.11  raddr[23]              spare_14
    u_sub1.u_release 1323   20.90  raddr[22]              spare_22
    u_sub0.u_queue   1334   19.98  head_data_q[245]       spare_40
    u_sub1.u_queue   1334   19.60  g_entry[1].entry_q[264] spare_39
    u_sub0.u_tracker 1435   19.76  g_entry[14].phase_q[0] spare_17
    u_sub1.u_tracker 1435   19.36  g_entry[52].search_q[2] spare_15
    u_intake           15   24.60  push0                  spare_14
    PASS spares: 43 clusters, 645 cells, 0 used; every register of the 11 units within 20 um but the
    12 listed in the pin channels, worst 19.98 um (u_sub0.u_queue.head_data_q[245]$_DFF_P_, spare_40)
    check-spares-bad: refused: FAIL spares: distance: 380 of 1334 registers of u_sub0.u_queue lie
    beyond 20 um of every cluster centre

The 12 registers inside the pin channels (eleven read address and enable registers of the two releases
and ``u_intake.push0``) lie 20.20 to 24.60 um from the nearest cluster. This miss stands in the open
items with its cause: the channels' free sites are taken by the wrapper logic and its wires, and no free
window outside them lies within 20 um.

The tie nets were routed in a session that held the other 49,390 signal nets (966,800 shapes) as special
wiring, and spliced into the DEF. The sign-off's frozen figures: 602 cells added (the tie-high cells,
which connect to nothing, are not counted), 0 removed, moved or resized, 43 nets rerouted, all of them
new tie nets.

Revision 3
----------

.. image:: metal-fix.png
   :width: 600
   :alt: north-east corner of rda_metal with the clusters and the fix's nets highlighted, run record-metal

=======  ===============  ==========================================  ===============================  =======
label    spare            inputs                                      output                           reach
=======  ===============  ==========================================  ===============================  =======
errlog   ``spare_37_or``  ``_29777_`` (group 6 select),               ``metal_errlog`` into            16.74 um
                          ``_07247_`` (``word_q[223]`` QN)            ``rebuffer998/A``
id0      ``spare_28_or``  ``eco2__30022_`` (old D of ``word_q[0]``),  ``metal_id0`` into               8.61 um
                          ``_29958_`` (``addr_q[2:0] == 0``)          ``u_regfile.word_q[0]/D``
=======  ===============  ==========================================  ===============================  =======

The ECO cone (``make metal-registers``) is 32 registers, ``u_regfile.rdata_q[30:0]`` and
``word_q[0]``. Eight nets were routed on M2 and M3: ``_07247_``, ``_29777_``, ``_29958_``,
``eco2__30022_``, ``spare_28_low``, ``spare_37_low``, ``metal_errlog`` and ``metal_id0``. The first
route obstructed 4.6 um2 of M3 in eight areas that the base's abstract leaves free, so the session now
blocks those areas on M2 to M4, and the second route obstructs nothing new. The ECO stage in check mode
found nothing to fix::

    eco: nothing to fix: setup +94.0 ps, hold +6.1 ps, 0 slew, 0 cap, 0 fanout, 0 antenna at SS and FF
    in func and shift and capture

Mask list (``make metal-masks``), every other layer equal::

    M1 drawing  19/0  0.0069 um2      V2 drawing  25/0  0.0386 um2
    V1 drawing  21/0  0.0243 um2      M3 drawing  30/0  1.3742 um2
    M2 drawing  20/0  1.2959 um2      V3 drawing  35/0  0.0082 um2
                                      M4 drawing  40/0  0.5736 um2
    PASS mask-list: every layer below M1 equal
    metal-masks: a GDS with one cell moved refused: FAIL mask-list: well drawing (1/0, base, not in the
    stack) differs

Equivalence: the base's netlist equals revision 2's, and revision 3's equals its synthesized RTL, each
with its faulty twin refused (``make spare-equiv metal-equiv``).

Timing
------

Worst slack of the sign-off, all modes, ps:

==================  ========  =======  ========  =======
layout              SS setup  SS hold  FF setup  FF hold
==================  ========  =======  ========  =======
release 1.1         +108.9    (n/a)    (n/a)     +6.1
rda_spare           +110.1    +25.1    +281.6    +6.1
rda_metal           +108.9    +25.1    +281.6    +6.1
==================  ========  =======  ========  =======

The base's slack lies within noise of release 1.1's, since no start wire moved. Its power is 78.01 mW
and its static drop 1.54% on VDD and 1.87% on VSS (record-spare); the MBIST drop at 1.25 times is 1.05%
and 1.14% (``make spare-checks``).

Sign-off of the base, run record-spare (``signoff run signoff/rda_spare.toml -j 4 --record``)::

    PASS  frozen       6 of 6 items passed, 142 s
    PASS  slack        105 of 105 items passed, 1252 s
    PASS  ir           2 of 2 items passed, 1949 s
    PASS  drc          3 of 3 items passed, 2458 s
    SIGNOFF PASS rda_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off of revision 3, run record-metal (``signoff run signoff/rda_metal.toml -j 4 --record``), with
revision 3's bench (68.29 GB/s, latency 7), coverage 99.76% of lines and 99.69% of branches, and mutants
27/30 and 19/20 with revision 2's survivors::

    PASS  frozen       14 of 14 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 626 s
    PASS  slack        105 of 105 items passed, 2302 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS rda_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision 3's worst setup at SS is 1.2 ps below the base's on the same path (``ret1_ready`` into a return
queue clock gate), which the fix does not touch; it equals release 1.1's +108.9 ps.

Revision 3's bench on its final netlist
---------------------------------------

``make metal-netlist-bench`` (commit 547fef4, run metal-netlist-bench in the working folder, on the final
netlist that runs release-1.3b and release-1.3c also built, sha256 ``d725f74f...``) ran the bench's twelve runs on
revision 3's final netlist with the kit's cell models at zero delay, and ``make metal-netlist-bench-bad``
ran the registers run on the base's final netlist, which has revision 2's function::

    metal-netlist-bench: test=registers: BENCH PASS
    metal-netlist-bench: test=bist_fault+sram_fault=7:20: BENCH PASS
    PASS metal-netlist-bench: 12 runs of revision 3's bench pass on its final netlist (zero delay)
    metal-netlist-bench-bad: the base's netlist refused: BENCH FAIL (67 errors), first: ERROR edge 105,
      98.800 ns: register 0x00 reads 0x52444102, expected 0x52444103 (mask 0xffffffff)

The target was added after run release-1.3b, so that release run did not run it; ``make signoff`` runs it
among revision 3's checks from commit 28b153c, and release run release-1.3c (commit 4d62101) ran it with
the same two results (run record Release 1.3).

What failed or went unchecked
-----------------------------

- The distance rule is missed by 12 registers in the pin channels (above).
- The tie nets use M3 as well as M1 and M2, against the plan's M1 and M2, because no route on M1 and M2
  alone closed.
- The check-mode timing session sources the release's load script, which marks port buffers
  ``dont_touch`` by name; it edits nothing.
- Revision 3's bench on its final netlist runs at zero delay; it was not part of run release-1.3b and
  ran in run release-1.3c (above).
- The floorplan check runs on the base's placement before fill (``make spare-floorplan``); on revision
  3, whose cells and places are the base's (frozen ``base_layers``), it was not run again.

Check-mode timing against the sign-off
--------------------------------------

The ECO stage in check mode (``make metal-check``) reports +94.0 ps of setup on revision 3, and the
sign-off of run release-1.3c reports +108.9 ps on the same layout (``1_metal.def`` and ``final.def`` are
both ``bfc9b75d...``). Both figures were repeated on that DEF in sessions outside make, and each
difference between the two setups was then timed alone. From ``logs/2_check.log`` and the sign-off's
``timing/func/SS/setup.rpt``::

    eco func: worst setup at SS +94.0 ps at u_sub0.u_buffer.g_macro[2].u_sram.u_macro/wdata_in[55]
    eco capture: worst setup at SS +94.0 ps at u_sub0.u_buffer.g_macro[2].u_sram.u_macro/wdata_in[55]
    Startpoint: ret1_ready (input port clocked by clk)
    Endpoint: u_sub1.u_queue.g_entry[3].u_gate.u_icg
                                            0.1089   slack (MET)

=============  ==============================================  ==============================================
               ECO stage in check mode                         sign-off
=============  ==============================================  ==============================================
run            ``make metal-check`` (flow/eco.tcl with         run release-1.3c (``signoff run
               ``ECO_CHECK=1``)                                signoff/rda_metal.toml``)
parasitics     the flow's own extraction with the kit's        OpenRCX in openroad with the same rules file,
               ``rcx_patterns.rules``, written to a SPEF and   its first model and the kit's via resistances,
               read back                                       one SPEF for every corner
corners        SS and FF in one session                        SS, FF and TT, one session each
derate         5% early and late, 10% on the macros, OCV       the same
clocks         propagated                                      propagated
constraints    flow/rda_flow.sdc (test mode, scan enable and   one SDC per mode (func, shift, capture, mbist
               BIST select free), shift and capture            and tap)
worst at SS    +94.0 ps, ``u_mbist.g_stage[0].bist_bg_q[1]``   +108.9 ps, ``ret1_ready`` to the enable of
               to ``wdata_in[55]`` of                          ``u_sub1.u_queue.g_entry[3].u_gate.u_icg``,
               ``u_sub0.u_buffer.g_macro[2]``, in func and     in func, capture, mbist and tap
               capture
other's worst  +107.3 ps on the sign-off's worst path          +114.7 ps on the check's worst path, in
                                                               capture, mbist and tap
=============  ==============================================  ==============================================

The derates and the clock propagation are the same in both, so on one SPEF the BIST register's launch
clock reads 292.2 ps in each. The sign-off's own copy of the sequential Liberty drops a condition on
the clock gate's arc, and on one SPEF the gate's setup time reads 48.15 ps in both. The constraints
move no figure either. The check's worst path, a BIST background register into a macro's write data, is
timed by the sign-off too, in capture, mbist and tap. The check's union constraints only add it to the
func session, and its capture session, which reads the sign-off's own constraints/rda_capture.sdc,
finds the same +94.0 ps. With constraints/rda_func.sdc in place of the union, the check's func session
gives +95.8 ps (``u_sub1.u_queue.head_tag_q[7]``), and in openroad on the sign-off's SPEF both SDC
files give +108.9 ps.

The gap comes from the timer and the parasitics. Worst setup at SS of sessions on the same DEF, the
second and third each changing one thing from the row above:

=======================================================  ========  ====================================
session                                                  worst     path
=======================================================  ========  ====================================
ECO stage in check mode                                  +93.97    BIST write data
the same, with inputs of one gate timed one at a time    +100.06   BIST write data
the same, reading the sign-off's SS SPEF                 +109.16   ``ret1_ready`` to the clock gate
sign-off (openroad, one corner per session)              +108.93   ``ret1_ready`` to the clock gate
=======================================================  ========  ====================================

The flow's timer counts two inputs of a gate on one net as switching together, which the sign-off's
timer does not. On the BIST write path ``_43078_`` (AO32x1) has A2 and A3 on ``_14380_``, and this alone
adds 5.3 ps, 6.1 ps over the whole path. Timed in openroad, the check's own SPEF gives the same
+100.1 ps.

The parasitics count most. Over the 49,435 nets in both SPEF files the flow's extraction gives 54.4 pF,
11% more than the sign-off's 48.9 pF, with less of it as coupling, and 1.9% less resistance. On the BIST
path this costs 14.6 ps (10.5 ps of data, 2.4 ps later launch, 1.7 ps earlier capture), so with the
sign-off's SPEF that path reads +114.7 ps and the port path into the return queue clock gate becomes the
worst, at +109.2 ps against +107.3 ps on the flow's SPEF. The last 0.2 ps is the port budget's reference
register. ``at_mean_arrival`` searches with other commands in the flow's tool than in openroad, and on
the sign-off's SPEF it picks ``u_sub1.u_queue.g_entry[2].entry_q[189]`` (294.5 ps at SS) there and
``u_sub0.u_release.g_entry[42].rank_q[1]`` (294.7 ps) in the sign-off. Of the 14.96 ps, 9.10 ps are
thus parasitics, 6.09 ps the timer's joint inputs and -0.23 ps the reference register. On each of the
check's twenty worst endpoints at SS the check reads less slack than the sign-off.

The sign-off's extraction itself was not repeated, and its SS SPEF of run release-1.3c was read as
written. The cause of the 11% higher capacitance inside the flow's extraction, which reads the same
rules file, was not traced. The FF setup (+280.6 ps against +281.6 ps on the same clock gate path) and
the shift figures (+722.8 ps at ``tdo_en`` against +741.3 ps) also differ and were not broken down. The
sessions behind the second table are not make targets.
