Speed grade rda_9600
====================

The speed grade runs ``clk`` at 0.833 ns (1.2 GHz) with revision 2's function, on release 1.0's
outline, pins and grid. It was built as a timing ECO of revision 2's routed layout (release 1.1, the
final DEF of build/eco/flow), in build/grade/flow, by the stages ``1_vt`` (threshold swaps), ``2_eco``
(the release's ECO repair in the grade's constraints) and ``final``. The method and its derivation are in
the specification's section Speed grade rda_9600.

.. image:: speed-grade.png
   :width: 600
   :alt: routed layout of the speed grade

The picture equals revision 2's byte for byte, because no wire moved and the picture does not show the
threshold of a cell.

Verdict of run record-9600 (``signoff run signoff/rda_9600.toml -j 6 --record`` in the working folder, on
the layout that the scripts of commit 4ae8a60 build)::

    PASS  frozen       4 of 4 items passed, 139 s
    PASS  slack        105 of 105 items passed, 835 s
    PASS  electrical   31 of 31 items passed, 832 s
    PASS  power        4 of 4 items passed, 1484 s
    PASS  ir           2 of 2 items passed, 1696 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rda_9600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Baseline: revision 2's layout at 0.833 ns
-----------------------------------------

The sign-off's timing, clock and electrical checks ran on revision 2's final DEF under the grade's
constraints (``-D layout=build/eco/flow``, ``--only slack,clocks,electrical,sdc,constrained,exceptions``).
The layout closes as it stands::

    PASS  electrical   31 of 31 items passed, 494 s
    PASS  slack        105 of 105 items passed, 497 s
    0.0049 ret1_ready -> u_sub1.u_queue.g_entry[3].u_gate.u_icg   (func, capture, mbist and tap, SS)

The worst setup path is the ready-to-clock-gate class at +4.9 ps. Every ``clk`` path and every port
path with a fixed budget loses slack one for one with the period, so the fastest ``clk`` at which this
layout closes is 0.833 - 0.0049 = 0.828 ns (1.208 GHz). That figure is derived from the slack and was
not run as a period of its own.

The path classes of the plan, timed on the project's own extraction (``make grade-classes``,
flow/report_classes.tcl), which reads 3 to 6 ps more optimistic than the sign-off's, in ps at SS:

============  ===============  =========  ================  =========  ==============================
class         revision 2       ends       grade             ends       modes
              (worst)          < +20      (worst)           < +20
============  ===============  =========  ================  =========  ==============================
decode        +7.7             12         +37.4             0          func, capture, mbist, tap
head          +24.6            0          +45.6             0          func, capture, mbist, tap
ready gates   +10.5            6          +33.8             0          func, capture, mbist, tap
command       +93.6            0          +93.6              0          func, capture, mbist, tap
BIST write    +8.4 (+9.6       1          +38.2 (+39.7       0          capture, tap (mbist)
              in mbist)                   in mbist)
BIST compare  +411.0           0          +411.0            0          mbist, tap
============  ===============  =========  ================  =========  ==============================

Decode runs from a macro's read register (``u_sram.rdata``) through the syndrome and the correction into
``u_queue.head_tag_q``; its worst end was ``u_sub1.u_queue.head_tag_q[7]`` in both layouts. The ready
class ends on ``u_sub1.u_queue.g_entry[3].u_gate.u_icg/ENA``, and the BIST write on macro
``wdata_in[55]``. None of the classes failed, so the choice fell on a timing ECO of this layout rather
than a new implementation from synthesis at 0.833 ns. A new implementation would have moved nearly
every wire, so its abstract would newly obstruct areas that a chip top may already use, and it would
have rebuilt the clock trees, the chains and the hold repair, for a gain that the swaps give in place.
The fallback of the specification (a register between syndrome and correction) was not needed.

Threshold swaps
---------------

The ``1_vt`` stage extracts the routed layout, reads the grade's union constraints (every mode's paths,
with ``test_mode``, ``scan_en`` and the BIST select free) at SS and FF, and lets the timer's repair
change cells only to their footprint twins, with no cell moves, up to +25 ps of setup at SS. Hold cells
and the 1,292 buffers on port nets are kept, and the stage fails on any change other than an LVT cell
becoming its SLVT twin in place::

    vt swap: 1292 port buffers kept
    vt swap: 3129 hold cells kept
    vt swap: before, worst max at SS -10.0 ps at u_sub0.u_buffer.g_macro[2].u_sram.u_macro/wdata_in[55]
    vt swap: before, worst min at FF +6.1 ps at u_reg_port.wdata_q[0]$_DFFE_PP_/D
    vt swap: 152 cells swapped; SLVT 311 of 47190 standard cells (0.66%)
    vt swap: after, worst max at SS +24.9 ps at u_sub1.u_queue.head_tag_q[7]$_SDFF_PP0_/D
    vt swap: after, worst min at FF +6.1 ps at u_reg_port.wdata_q[0]$_DFFE_PP_/D

The -10.0 ps before the swap was read in the union of the modes alone, which times together what
case analysis separates in the modes; the per-mode class reports of the same layout read +8.4 ps
(capture, tap) and +9.6 ps (mbist) at that pin, and the sign-off +4.9 ps at its worst. The first
attempt stopped on its own check, because the repair took a hold cell (``HB2xp67``) for a buffer
of the same footprint (``hold52`` became ``BUFx2_ASAP7_75t_SL``); hold cells are now kept.

The 152 swapped cells are 31 scan flops (``SDFHx1``, ``x2`` and ``x4``), 29 full adders, 31 inverters,
and AND, OR, NOR and AO gates. The SLVT share went from 159 cells (0.34%) to 311 (0.66%), against the
limit of 35%. No hold cell was added, and hold at FF stayed at +6.1 ps, because the swapped cells lie on
setup-critical paths. The release's ECO repair stage then found nothing to fix in the grade's union,
shift and capture constraints::

    eco: nothing to fix: setup +24.9 ps, hold +6.1 ps, 0 slew, 0 cap, 0 fanout, 0 antenna at SS and FF in func and shift and capture

Clock gates in the flow's timing
--------------------------------

The grade's layout sessions read the platform through a run-time copy (build/grade/platform) whose
sequential cells are the clock check's view of the clock gates, with the condition taken off the open
gate's falling arc so that case analysis leaves the rising arc on. The clock pins of ``clk`` that the
rising edge reaches, on revision 2's layout in the grade's constraints at SS:

===========  ========  ===================  ======================
mode         timer     kit's gate view      grade's gate view
===========  ========  ===================  ======================
shift        openroad  3,131 of 12,399      12,399 of 12,399
shift        router    12,399 of 12,399     12,399 of 12,399
capture      router    12,399 of 12,399     12,399 of 12,399
===========  ========  ===================  ======================

The router's timer, unlike openroad's, keeps the unconditional rising arc under the case analysis, so
the release's flow sessions already timed the gated registers in shift and capture, and the view changes
no figure of the router's sessions. The grade's sessions read the copy all the same, so that the flow,
the clock check and the sign-off take the same view.

Sign-off of the grade
---------------------

Worst slack in ps from the sign-off's timing reports, all paths including ports (shift's setup is the
reset bound of ``trst_n`` into ``u_mbist.u_trst_sync``):

=========================  ===========  ==========  ===========  ==========
mode                       setup SS     hold SS     setup FF     hold FF
=========================  ===========  ==========  ===========  ==========
baseline, func             +4.9         +25.1       +177.3       +6.1
grade, func                +28.6        +18.7       +185.8       +6.1
grade, capture             +28.6        +18.7       +185.8       +6.1
grade, mbist               +28.6        +18.7       +185.8       +6.1
grade, tap                 +28.6        +18.7       +185.8       +6.1
grade, shift               +732.8       +15.3       +777.6       +6.1
=========================  ===========  ==========  ===========  ==========

The worst setup path of the grade is again ``ret1_ready`` into ``u_sub1.u_queue.g_entry[3].u_gate.u_icg``
(+28.6 ps), and the worst hold path at FF is ``reg_wdata[0]`` into ``u_reg_port.wdata_q[0]`` (+6.1 ps),
as in both releases.

The sign-off's other figures of the grade, against revision 2's (run record-1.1):

==================================  ======================  ======================
figure                              revision 2, 0.937 ns    grade, 0.833 ns
==================================  ======================  ======================
bench_channel_gbps                  68.29                   76.81 (goal 76.5)
idle latency                        7 cycles                7 cycles
functional power                    78.01 mW                87.34 mW
static drop, functional load        VDD 1.54%, VSS 1.87%    VDD 1.72%, VSS 2.09%
cell area                           8,057.9 um2             8,057.9 um2
placed cells                        47,190                  47,190
SLVT cells                          159 (0.34%)             311 (0.66%)
hold cells (``HB*``)                3,129                   3,129
mutants, all / control              27/30, 19/20            27/30, 19/20
coverage, lines / branches          99.8% / 99.7%           99.8% / 99.7%
frozen against release 1.0          ports, pins, pin order  ports, pins, pin order
                                    and outline unchanged   and outline unchanged
==================================  ======================  ======================

Power rose by 12.0%, the clock's ratio less a little leakage, and the VSS drop by the same share, to
2.09% against 2.4%. Its worst point lies at a clock buffer on the row of macros (``clkbuf_0__13171_``,
130.2 um, 26.5 um). The survivors of the mutant draw are 12, 23, 26 and 98, as in both releases, and
their proofs stand (runs/mutants.rst).

The project's own checks on the grade's layout (``make grade-checks``), each with its faulty twin
refused::

    PASS scan-shift: 16 chains, 12519 flops and 3 lockup latches, 2057 bits out of scan_out, none wrong or unknown
    PASS four-state (all clocks): no control output unknown in 400 idle cycles after reset
    PASS four-state (tck stopped): no control output unknown in 400 idle cycles after reset
    PASS slvt: SLVT 0.66% of 47190 standard cells (311 SLVT, 46879 LVT, 0 other), limit 35%
    PASS clocks: 10 sessions of 5 modes at SS FF; largest skew 31.7 ps (clk, tap, SS), latest insertion 304.3 ps (clk, tap, SS), worst tree slew 48.5 ps (clk, tap, SS); no clock path slew limit exceeded
    PASS ir-mbist: VDD 7.40 mV (1.17%) at 1.25 times; VSS 8.06 mV (1.28%) at 1.25 times; limit 3.0% of 0.63 V; load 42.7 mW: 10 macros at 3.4 mW, cells 9.0 mW at the BIST run's activity
    PASS chain-rules: 16 chains of 782 to 783 flops (0.13% apart, limit 2%), 3 lockup latches, no chain ending on a synchronizer's first stage
    PASS keepout
    trace: every chain runs from scan_in to scan_out in its stitched order
    PASS bist-netlist: the fault-free run passed and the stuck bit failed u_sub1.u_buffer.g_macro[3].u_sram.u_macro alone
    grade-equiv: the grade's netlist equals revision 2's
    grade-equiv-bad: the copy with swapped pins is refused
    PASS lef-compare: size 193.86 x 96.93 um and 1318 pins with the same shapes on every layer

The BIST run, and the activity of the MBIST drop, were taken at the grade's period of 0.833 ns.

After the record, the grade's constraints took a clock path slew limit of 60 ps on every pin of the three
trees at every corner. The grade's stages then rebuilt the same final DEF byte for byte, and the clock
check, now measuring against the limit, found 48.5 ps at worst (``clk``, SS) and refused a copy of the
constraints with a limit of 20 ps. The sign-off's slack and electrical checks on the same layout with
these constraints passed again (105 of 105 and 31 of 31). The port
registers' spread, held by the clock check to 5% of 0.833 ns (41.7 ps), was 16.0 ps at most (``func``, SS).

What was not done or not checked
--------------------------------

- The grade's flow meets no lockup latch or scan multiplexer, since it keeps revision 2's chains; the
  release's restitch now finds them by cell kind (runs/restitch-function.rst). The swap stage finds
  port buffers by their nets, but the release's load script, which every session sources, still marks
  them by name, because on the synthesized netlist a match by net would also take the buffers that
  synthesis put on ports.
- The fastest period of revision 2's layout (0.828 ns) and of the grade's are derived from the slack,
  not run.
- The grade's timing models are written at nominal delay on their delay arcs; the derate that a top
  must apply is stated beside them (integration notes, Speed grade rda_9600).
- Every limit of the macro's typical-only view holds here as in the releases: the figures through the
  macros are estimates.
