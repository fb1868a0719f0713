==========================
Rathenow-RDA design review
==========================

Before design work the plan was checked against the requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Every finding below comes with its failing case. The
fixes are part of the specification, and the last column names the test run
or check that covers each of them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The return queue had four credits for a four-cycle credit loop. One
       register inside the loop (in the decoder, as the reserve cycle allows,
       or on ``ret<s>_ready``) makes the loop five cycles, so the release
       issues 4 reads every 5 cycles, 54.6 GB/s against 68.0.
     - serious
     - ``QUEUE`` is one more than the four registers of the credit loop (5),
       and every register added inside the loop adds an entry.
     - ``test=workload``, with no return bubble while ready is high and
       ``FIGURE channel_gbps`` at least 68.0
   * - R2
     - Two back-to-back bursts from idle. B's half 0 is written at the edge
       that ends the cycle in which the look-ahead still sees it unwritten,
       so B is read one cycle late and the head takes two cycles to advance.
       With the head check registered the same way the idle latency is 8,
       and 9 with the reserve cycle spent.
     - serious
     - The capture's write of the current cycle bypasses into the head
       check, so a row is readable in the cycle after its write. The release
       keeps its done flags in the order FIFO entries and reads them at the
       registered head pointer, so it needs no look-ahead.
     - ``test=latency``, with no gap between A's half 1 and B's half 0 and
       ``FIGURE idle_latency_cycles`` at most 8. The release pipeline model
       includes the bypass.
   * - R3
     - A BIST start from the TAP at full rate. Bursts due after the start
       are written behind the BIST multiplexer, or the release returns the
       March background (all zeros, syndrome 0) as clean data. If the BIST
       instead waits for an idle channel while ``cmd_ready`` stays high, it
       never starts.
     - serious
     - BIST-requested drops ``cmd_ready``, and after one cycle the core
       drains the intake, trackers, order FIFOs, slot tables and queues
       before it sets BIST-active. The TAP can read the waiting state.
     - ``test=bist``, in which a start in mid-traffic returns every
       accepted burst with its data and status and then passes on all ten
       macros
   * - R4
     - ``rst_n`` falls 0.1 ns after edge k while ``cmd_valid`` and
       ``cmd_ready`` are high. The synchronously reset ``cmd_ready`` stays
       high, the scheduler completes a transfer at edge k+1, and the intake,
       already in reset, drops the command.
     - serious
     - The plan first gated ``cmd_ready``, ``reg_ack`` and
       ``ret<s>_valid`` with the asynchronously asserted reset, which S3
       showed to be unsafe. The handshake outputs are now flops that fall one
       cycle before the logic behind them is reset.
     - ``test=resets`` (each reset alone and in mid-traffic, no transfer
       while the logic behind the port is in reset, an access in the first
       cycle after each reset) and ``test=reset_min``
   * - R5
     - ``trst_n`` held low with ``tck`` stopped at power-up. Synchronously
       reset TAP flops keep random values, and a set BIST start bit runs the
       BIST at boot and holds ``cmd_ready`` low, against IEEE 1149.1.
     - serious
     - The TAP's state, IR and BIST control flops are asynchronous-reset
       flops cleared by ``trst_n``, behind scan multiplexers. The core acts
       only on a start qualified by a synchronized "TAP out of reset".
     - ``test=tap`` (``trst_n`` with ``tck`` stopped, then IDCODE as the
       first instruction) and the four-state check after reset with ``tck``
       stopped
   * - R6
     - The latency of a rank is lowered by 4 tCK between two commands 2
       cycles apart, so A's half 1 and B's half 0 fall due in one cycle. One
       of them is never written, the release waits for it forever, the order
       FIFO fills and ``cmd_ready`` stays low for both subchannels. A latency
       below the pipeline minimum leaves an entry past its announcement
       point.
     - serious
     - The tracker's search takes every entry whose time has come, never on
       equality alone, so a late entry is still announced. On a collision the
       half-burst announced first is written and the other is retired as
       missing, without a macro write, and counted. A latency below the
       minimum is raised to it and counted.
     - The message model (collision, late entry), ``test=latency`` (a
       decrease in mid-traffic) and ``test=protocol`` (a write below the
       minimum)
   * - R7
     - Slot 9 is reused while pending. B overwrites A's rows, the release
       serves A's entry with B's data and frees slot 9, and B's entry waits
       forever.
     - serious
     - The intake checks the pending bit. A busy-slot command enters the
       order FIFO marked as an error, writes nothing and returns in order as
       two missing transfers.
     - The message model (slot ownership) and ``test=protocol``, with A's
       data intact, B missing in order and the counter incremented
   * - R8
     - With the macro row centred, the north band (trackers, FIFOs, slot
       tables, queues, decoders, BIST) plans at 77 to 81% local density and
       the south band at 18 to 26%.
     - serious
     - The row's bottom sits just above the keep-out, the trackers move to
       the south band beside the aligners that they drive, and the
       specification states each band's budget (49% south, 53% north).
     - First placement run record, with density and congestion per band and
       global route overflow 0
   * - R9
     - The row was 25 + 10 x (8.36 + 8) = 188.6 um wide against a core
       width of 177 to 184 um from the cell estimate at 54%, so the macros
       leave their lanes or the utilization falls.
     - serious
     - Each channel is sized from its contents (6.04 um), so the row is
       169 um wide. The core of the frozen RTL is 193.86 um wide and
       holds it.
     - Floorplan check (macros over their lane groups, utilization 54% at
       floorplan)
   * - R10
     - In ``test_mode`` the read register observed only the write data. A
       stuck-at-1 on the functional leg of ``waddr_in[0]`` sends every half 0
       to the half-1 row, and neither scan nor BIST sees it.
     - serious
     - In ``test_mode`` the read register captures the write data combined
       by XOR with the address and enable pins.
     - ``test=testmode`` (the capture function) and the scan shift
       simulation through every chain
   * - R11
     - A burst one phase early. The four expected phases of half 0 all have
       their valids high, so the burst returns shifted with status clean.
       Its codewords are intact, so SEC-DED cannot catch it.
     - minor
     - The valid check covers the whole burst, eight phases high and the
       neighbours low unless another burst is due, and a failing burst
       returns both halves missing.
     - ``test=errors``, in which bursts early and late by one phase return
       both halves missing
   * - R12
     - At other alignments of the 50 um checkerboard, 25% leave a rail with
       fewer than 4 bumps over the block and 1.4% with a single one.
     - serious
     - The (25, 25) um alignment with VDD nearest the origin is a placement
       rule in the integration notes, and other alignments are stated as not
       covered.
     - IR sign-off with its sources at that alignment, and the integration
       notes
   * - R13
     - Peak is 68.30 GB/s against the goal of 68.0, and a 1,000-burst run
       timed from the first command to the last return reads 65.9.
     - minor
     - The figure is measured over a steady-state window from the first to
       the last return transfer, with at least 2,000 bursts per subchannel
       and 10^9 bytes to the GB.
     - ``test=workload``
   * - R14
     - ``clk`` at the centre of the south edge fell among subchannel 0's
       lanes 32 to 39, and subchannel 0's fifth macro crossed the die
       centre.
     - minor
     - The subchannels split at the boundary between the DFI pin groups, and
       ``clk`` and ``rst_n`` sit between the two groups.
     - Floorplan check (pin sides and order)
   * - R15
     - ``DEPTH`` was to be chosen to approach 50,000 instances rather than
       from the traffic, which needs about 37 entries.
     - minor
     - Not adopted. The requirements set the range 40 to 64 and the choice
       at trial synthesis. Every value in range holds full rate, which the
       specification now derives.
     - ``test=workload`` at the maximum latency

Findings on the revised plan
============================

These four cases were found by a review of the plan after the fixes above.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - 
     - failing case
     - severity
     - change
     - covered by
   * - S1
     - A gapless stream of bursts arrives one tCK late. Every burst after the
       first has its eight phases high, because its first phase carries the
       previous burst's last beats, and both neighbours belong to due
       bursts. Only the first and the last burst fail, and the rest return
       shifted data as clean. Overlapping bursts likewise exempted each
       other's phases.
     - serious
     - A burst whose preceding phase belongs to a due burst passes only if
       that burst passed, so a failure runs along the chain. Overlapping
       bursts both fail.
     - ``test=errors``, in which gapless streams early and late by one tCK
       return every burst missing and an overlap returns both bursts
       missing
   * - S2
     - March C- with solid backgrounds. A wired-AND short between
       neighbouring bits b and b+1 of a word is never seen, because the two
       bits always hold the same value.
     - serious
     - March C- runs seven times, with the solid background and stripes of
       1, 2, 4, 8, 16 and 32 bits, so any two bits of a word differ in at
       least one background.
     - ``test=bist``, in which a short injected between two neighbouring
       bits of one macro fails exactly that macro
   * - S3
     - The asynchronous reset gating of R4. ``rst_n`` falls 0.45 ns after
       an edge, and the gated ``cmd_ready`` falls inside the scheduler's
       setup window for the next edge, so the scheduler and the block can
       disagree on a transfer. ``ret<s>_valid`` and ``reg_ack`` fail the same
       way at their receivers.
     - serious
     - ``rst_n`` and ``reg_rst_n`` are synchronized on both edges. The
       handshake outputs are flops that fall just after a clock edge, one
       cycle before the logic behind them is reset.
     - ``test=resets`` and ``test=reset_min``, with resets asserted in each
       cycle of a transfer and outputs that change only just after their own
       clock's rising edge
   * - S4
     - A core reset alone. The core performs and acknowledges a write to
       LAT0[2], and ``rst_n`` then clears its acknowledge before the front
       end withdraws the request. ``reg_ack`` falls while ``reg_req`` is
       still high, and after the reset the core sees the request and
       performs the completed write again over the reset defaults.
     - serious
     - The front end holds ``reg_ack`` until ``reg_req`` falls, withdraws
       its request to the core as soon as the core's acknowledge arrives,
       and forwards the next access only after ``reg_req`` has been low and
       the core's acknowledge has fallen. A write whose ``reg_ack`` rises up
       to three ``clk`` cycles before the core reset falls can still be
       performed again after it, and the interface specification lists that
       window as order free.
     - ``test=regport`` and ``test=resets``, with ``rst_n`` in each cycle of
       a register transfer and no access repeated outside that window

Findings on the speed grade
===========================

These five cases were found when the speed grade ``rda_9600`` was worked
through at 0.833 ns against the requirements, the specification and the run
records of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Port budgets cut with the period (DFI 333 ps, ready 373 ps, return
       418 ps) ask the PHY and the fabric for 42 to 52 ps that their own
       clock-to-output and wire delays cannot give. The worst path,
       ``ret1_ready`` into a return queue clock gate, showed +50 ps only
       because of that cut, and it stands at about +5 ps with the ready
       budget at 420 ps.
     - serious
     - Every port budget stays as in release 1.0 (375 ps, 470 ps, 470 ps,
       420 ps, 2.25 ns and 8 ns), and ``ret<s>_ready`` into the queue clock
       gates is one of the timing classes that the grade closes.
     - Sign-off of ``rda_9600`` in every mode at SS and FF, with the worst
       port paths in the grade's run record
   * - G2
     - The core paths were counted at +20 ps from the placement figure,
       which already holds OCV and uncertainty. The worst core path of
       release 1.0's first routed layout (macro 0 ``rdata[52]`` to
       ``head_tag_q[7]``, +84.9 ps) falls to -19.1 ps at 0.833 ns. The clock
       tree cost about 80 ps on such paths in that layout.
     - serious
     - No class fails on revision 2's layout, so the grade is a threshold
       ECO of that layout, with SLVT swaps up to +25 ps at SS. The fallback
       (a register between syndrome and correction and a sixth queue
       entry, latency 8 at full rate) stays specified but is not built.
     - Path reports of each class at SS before and after the ECO, in the
       grade's run record, and the bench of ``rda_9600``
   * - G3
     - The BIST write path (background and address registers into the
       macros' write pins) had +69 ps in ``capture``, ``mbist`` and ``tap``
       in an earlier layout at 0.937 ns, so about -35 ps at 0.833 ns. The
       plan listed only functional paths and the BIST compare.
     - serious
     - The BIST write class is timed in ``capture``, ``mbist`` and ``tap``
       and closed with the other classes (+8.4 ps and +9.6 ps on revision
       2's layout before the swaps).
     - Sign-off timing of ``rda_9600`` in ``capture``, ``mbist`` and
       ``tap``, and the BIST write class in the grade's run record
   * - G4
     - A drop-in held only by the frozen check of ports, pins, pin order and
       outline. A new implementation moves nearly every wire, so its
       abstract obstructs areas that release 1.0's leaves free (revision 2's
       19-cell ECO already obstructed 18.5 um2 more on M5 to M7), and a top
       routed over the block through those gaps shorts to it.
     - serious
     - The grade is a drop-in for placement, pins and power only. It keeps
       revision 2's wiring, and a top routed over the block is checked again
       against the grade's abstract.
     - The LEF comparison with release 1.0 in the grade's hand-off (pins
       equal, new obstructions listed by layer) and the frozen check of
       ports, pins, pin order and outline
   * - G5
     - The locked bench runs at a default period of 0.937 ns. A bench of the
       grade at that period reads 68.3 GB/s, and the power check would take
       the activity at 1.067 GHz.
     - minor
     - None needed. The sign-off takes the bench's period from the grade's
       first clock, 0.833 ns, and a run at 0.937 ns fails the 76.5 GB/s
       goal.
     - Sign-off bench of ``rda_9600`` at 0.833 ns, with
       ``bench_channel_gbps`` at 76.81

Findings on the spare cell base and revision 3
==============================================

These five cases were found when the spare cell base ``rda_spare`` and the
metal-only revision 3 ``rda_metal`` were worked through against the
requirements, the specification and the project as released in 1.2. The
fix column gives the disposition as built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Masking the ERRLOG fields where the RTL sets them (``word[6]`` under
       ``addr_q[2:1] == 0``) changes the next state of 24 ``word_q``
       registers. Copied as cones from the resynthesized netlist, as
       revision 2's 19 cells for 4 registers were, that is about 100 cells,
       and even by hand 24 AND functions and a buffer for 25 loads, where
       one cluster gives about five.
     - serious
     - The RTL patch acts at the read stage's zero condition. A read returns
       0 also when ``addr_q[5:3]`` selects the error log group and
       ``word_q[6][31]`` is 0, which is equal at the port, and ID bit 0 takes
       the existing decode of ``addr_q[2:0] == 0``. Derived by hand on
       revision 2's final netlist before the mix was fixed, the change is
       two OR2 gates, on ``spare_37_or`` and ``spare_28_or``, 16.74 um and
       8.61 um from the pins that they connect.
     - The ECO cone (32 registers differ, ``u_regfile.rdata_q[30:0]`` and
       ``word_q[0]``), the equivalence of ``rda_metal``'s final netlist with
       its synthesized netlist and its faulty twin, the spare check of
       revision 3 with the two spares used, and the bench of revision 3
       (passes on revision 3, and fails on revision 2's RTL in the registers,
       errors, resets and random runs), and the same bench on
       ``rda_metal``'s final netlist at zero delay (12 runs pass, the
       registers run fails on the base's netlist; runs metal-netlist-bench
       and release-1.3c)
   * - M2
     - The router's incremental mode on a routed layout also moves untouched
       neighbours and clock trunks whatever their wire type (revision 2
       moved two untouched nets and newly obstructed 18.5 um2 on M5 to M7).
       About 40 tie nets in the base and the fix nets of revision 3 would
       then change up to twelve masks, block gaps that a top uses over the
       base, and shift hold at FF (+6.1 ps) with no repair allowed.
     - serious
     - Both stages hold every existing wire. A session from the DEF makes
       every other signal net special wiring (49,390 in the base), routes only
       the new or changed nets, and their wires are spliced into the DEF.
       Unlike the fix as reviewed, the base's 43 tie nets route on M1 to M3,
       because plans on M1 and M2 alone left 217 and 95 router violations.
       Revision 3's eight nets route on M2 and M3 at the first try, with the
       areas that the base's abstract leaves free on M2 to M4 blocked in
       the session. Its M4 and V3 differ only where three rerouted nets lost
       old M4 segments, and V4 to M9 are equal.
     - Frozen checks of both stages in the early sign-off (6 of 6 and 14 of
       14, M5 to M9 frozen in revision 3), the goals on nets rerouted (the
       base's 43 new tie nets alone, revision 3's eight), the mask list, the
       LEF comparisons (the base newly obstructs 0.041 um2 of M2 and 3.620
       um2 of M3 against release 1.1, revision 3 nothing against the base),
       and the sign-off slack of both (base +110.1 ps at SS and +6.1 ps at
       FF in record-spare, revision 3 +108.9 ps and +6.1 ps in record-metal)
   * - M3
     - "Left open and listed" cannot happen. The ECO stage's check mode ends
       in an error on any miss, so ``make signoff`` stops before every
       configuration's sign-off, and a miss that remained would fail slack
       or electrical checks, while the job is done only when sign-off is
       clean.
     - serious
     - The change is accepted only if it signs off with spares alone. The
       ECO stage in check mode, with no sizing or insertion, passed in
       ``func``, ``shift`` and ``capture`` at SS and FF (setup +94.0 ps, hold
       +6.1 ps, no slew, capacitance, fanout or antenna miss), so no spare
       buffer was needed. A miss that spares cannot fix would stand in the
       pending list with its cause. A failure of revision 3's build or checks
       leaves the sign-off of the other four configurations running.
     - ``make signoff`` with all five configurations, and SIGNOFF PASS of
       ``rda_metal`` (record-metal, 29 passed, and the release run)
   * - M4
     - The 20 um rule put into the floorplan check would never see a spare
       cell, since that check runs in CI on release 1.0's placement. Either
       CI fails on every landing or the rule is never measured.
     - minor
     - The rule is a check of the base's own on its final DEF. Unlike the
       fix as reviewed, the check lists the 12 registers inside the macro
       row's pin channels (20.20 to 24.60 um) as a miss, since no free
       window lies within 20 um of them. Every other register of the eleven
       units lies within 20 um, the worst at 19.98 um.
     - The spare check on the final DEF of the base and of revision 3, and
       its faulty twin with one cluster taken out, which is refused
   * - M5
     - Revision 3's patches placed beside revision 2's would be applied by
       the ECO's wildcard to release 1.1's copy too, so ``rda_eco`` would
       build revision 3, fail its own targets, and neither release 1.1 nor
       the grade built on it would rebuild byte for byte.
     - minor
     - Revision 3's RTL and bench patches are kept in metal/, which make
       applies after the patches of eco/ to a copy of its own. The ECO reads
       eco/ alone.
     - Release 1.1's and the grade's final DEFs byte for byte in the release
       run

Findings on the area derivative
===============================

These four cases were found when the plan of the area derivative
``rda_compact`` was read against the requirements and the project as
released in 1.3. The fix column gives the disposition as built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The placer's fixed target density of 0.60 lies below the uniform
       density of the smaller outline's free rows (about 0.59 at 60%), so
       global placement would stop. With the macro row kept at y 25.9 to
       59.5 um the north band, which holds the worst setup classes, loses
       24% of its area against 13% for the south band and would plan at
       about 68% against 57%.
     - serious
     - The target density is the free rows' uniform density (0.5936) plus a
       margin of 0.06, the cells' growth to the final layout. The first
       placement measured the bands at 61.9% south and 61.8% north, so the
       row stays where release 1.0 has it and no unit moves. The north
       band's classes were timed on that placement and after routing.
     - The derivative's placement, floorplan check and early sign-off in
       CI; band densities, the south band's congestion map and the path
       classes against release 1.0's placement and ``rda_metal`` in the run
       record
   * - C2
     - A 2:1 core of whole rows has 0.1458 n^2 um2. Rounding the row count
       to the nearest row passes both the locked area and the utilization
       check only for a 30 um2 window of cell area.
     - serious
     - The floorplan script takes the largest 2:1 core at or above the
       starting utilization, rows rounded down: 340 rows, 16,854.5 um2 at
       60.21%. The locked goal of 17,000 um2 admits 340 or 341 rows.
     - The derivative's floorplan check at or above 60.0%, which refuses a
       floorplan of the next 2:1 core (59.86%), and the ``die_area_um2``
       goal of its sign-off
   * - C3
     - Clusters planned at exactly 20 um after global placement fail on the
       final DEF when registers move later, and a cluster (about 5.3 um)
       does not fit a pin channel's free rows (about 4 um).
     - serious
     - The cover is planned at 14.0 um, 20 um less a margin of 6.0 um over
       the largest move of a control register from the spare stage to the
       final DEF (5.73 um with revision 4's cells, with the annealing of
       detailed placement bounded to 10 rows). Clusters stay out of the
       channels, and each
       channel gets one at each mouth that serves its control registers.
       The check stays at 20 um with no list.
     - The spare check on the derivative's final DEF and its faulty twins;
       ``make compact-moves``, which fails when the plan and the move
       exceed 20 um
   * - C4
     - ``make signoff`` builds every layout but revision 3's as a
       prerequisite, so a failing derivative stage would stop all six
       sign-offs, the five released ones included.
     - serious
     - The derivative is built inside the sign-off recipe, beside the first
       sign-off runs, and its sign-off is listed last. A failed build marks
       its sign-off failed and leaves the other five running.
     - The release run of six configurations from one clean clone

Findings on the valid-check repair
==================================

These three cases were found when the plan's account of the tracker's late
counts (specification, Tracker and Valid check) was read against the
requirements and the interface specification, before the layout of
revision 4. The fix column gives the disposition as built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - 
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - The plan did not say that an entry is critical in one cycle alone or
       that a pick masks its entry in the next cycle. Four bursts due at
       phase 40 and a lone one at phase 49: if late entries stayed critical,
       or an entry missing its pick were counted in every cycle, the lone
       burst would be made late or meet a phantom burst and return missing,
       and a lone burst picked in its critical cycle could be counted
       against itself.
     - serious
     - The plan states that every entry is ready from cycle k0-4, critical
       in cycle k0-3 alone, masked in the cycle after its pick, ranked with
       the ready entries by FIFO index once late, and counted late once.
     - The bench's late-announcement run, its dense traffic with counts
   * - V2
     - A burst N whose phase t0-1 belongs to a late burst alone (bursts at
       phases 40, 41 and 42, N at 50, every phase valid): the late burst has
       no check result of its own, so rule 5 has no input for N.
     - serious
     - None needed in the design. A late burst always overlaps the burst of
       its start cycle that was picked in time, whose half 1 shares the late
       burst's half-1 cycle and fails or is not scheduled, so the chain rule
       fails N as rule 5 asks. The plan now says so.
     - The bench's late-announcement run
   * - V3
     - The overlap count's limit ("more than 17 overlaps wait") cannot be
       read at the ports, and the text gave no rate at which overlaps reach
       the counter, so a read a few cycles after a group of overlaps could
       not be predicted.
     - minor
     - The interface specification states that the count takes at most two
       overlaps at each edge, the rest at the following edges.
     - The bench's late-announcement run reads the count after the group
       has drained
