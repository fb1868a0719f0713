Mutant survivors
================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and a mutant
is caught when some bench run fails. The check of the second whole sign-off caught 27 of 30 and 16 of
20, above the bars of 26 and 14, and left seven survivors. Each was traced to what it changes at the
ports and registers. One was visible under the specification and now has a directed test. Four change
nothing that any legal input sequence can show, which proofs of the mutated RTL against the original
now establish. Two changed only what the specification left open. The interface specification now
states both properties, and a bench check of each catches its mutant.

=====  =======  ==========================  ===============================  =======================================  ==================================  ==========
no.    draw     module and line             mutation                         what it changes                          settled by                          result
=====  =======  ==========================  ===============================  =======================================  ==================================  ==========
12     all      ``rda_reset_sync`` 27,      ``rst_n_sync`` stuck at 1 in     ``enable_q`` falls one ``reg_clk``       miter of the synchronizer with      proved
                ``u_reg_rst_sync``          the port enable                  edge later. ``port_en`` hides it         the original, from any power-up
                                                                             unless ``reg_rst_n`` is sampled low at   state, resets sampled low at two
                                                                             one edge alone, far below the 4-cycle    edges or more
                                                                             minimum
23     all      ``rda_arrival_tracker``     ``ann_valid`` left out of the    tracker empty one cycle early after an   shadow proof on the channel with    proved
                208, ``u_sub1``             tracker's empty flag             announcement, seen only through idle     the entry invariants
                                                                             (STATUS bit 1, BIST drain), while the
                                                                             announced entry keeps the release busy
26     all      ``rda_release`` 212,        a half-1 write also sets the     nothing reachable, since half 0 is       shadow proof on the channel with    proved
                ``u_sub1``                  half-0 done flag                 always written or retired first          the entry invariants
92     control  ``rda_return_queue`` 53,    head register loads whenever     ``ret0_slot``, ``ret0_last``,            field hold check in every run       caught
                ``u_sub0``                  it is free                       ``ret0_status`` and ``ret0_data``
                                                                             change while ``ret0_valid`` is low
94     control  ``rda_reg_port`` 74         held address loads at every      a write still waiting for the core       directed case in the crossings run  caught
                                            ``reg_clk`` edge                 lands on the address that the master
                                                                             set after it gave the access up
98     control  ``rda_sram_2p_128x64`` 96,  read gate always open            read register follows the macro          proof on the channel with the BIST  proved
                ``u_sub1`` macro 3                                           between reads, but every use comes at    controller
                                                                             the cycle after a read
100    control  ``rda_regfile`` 323         read data register loads in      read data taken at the last ``clk``      directed reads in the errors run    caught
                                            every cycle but step 1           edge before the front end samples it,
                                                                             10 to 15 ns after the access is
                                                                             performed
=====  =======  ==========================  ===============================  =======================================  ==================================  ==========

Directed test
-------------

Mutant 94 lets the front end's held address follow ``reg_addr``. The core takes the address once, when
it starts the access, and the master holds ``reg_addr`` while ``reg_req`` is high, so the only window is
an access that waits for the core and is then given up. The crossings run now writes 90 to LAT1[6]
while ``rst_n`` holds the core in reset, releases ``rst_n`` so that ``port_en`` rises at the first
``clk`` edge after ``reg_rst_n`` falls, lowers ``reg_req`` with ``reg_rst_n`` and moves ``reg_addr`` to
LAT0[6] 0.1 ns later, 0.2 ns before the next ``reg_clk`` edge. The core's abort arrives two ``clk``
edges after ``reg_rst_n`` falls, so the core still starts the access at the second edge. The write may
reach LAT1[6] (order free, interface specification, Coinciding requests), and no other register may
change (Resets, ``reg_rst_n`` row), which the test checks on every latency register and CTRL. The
original writes LAT1[6]. The mutant writes LAT0[6]::

    ERROR edge 19748, 18503.800 ns: register 0x16 reads 0x0000005a, expected 0x00000040 (mask 0xffffffff)

Mutants 92 and 100 are caught by two checks that follow statements now in the interface
specification. Section Transfers and timing says that every return field holds its value from the last
transfer while ``ret<s>_valid`` is low, with slot, last and status 0 after ``rst_n``, and that only a
core reset changes them without a transfer, from the third ``clk`` edge after ``rst_n`` falls to the
fourth after it rises. The return monitor checks this at every edge of every run from the fifth edge
after ``rst_n`` rises. In the RTL the head register loads only when an entry moves into it, which
raises ``ret<s>_valid`` at the same edge unless the port is closed, and the port is closed only around
a core reset. Section Register port says that a read samples the register at the third ``clk`` edge
after the ``reg_clk`` edge that takes the access (the fourth where a synchronizer resolves late), and
section Counters that the unexpected counter holds a DFI cycle from the seventh edge after it is
sampled. The errors run now makes four reads of CNT_UNEXP, alternating between the subchannels, while
every phase is valid with nothing due, so each counter climbs by 4 a cycle. The expected value is the
reference model's count at the DFI cycle seven edges before the sampling edge. A read whose taking
``reg_clk`` edge falls within 2 ps of a ``clk`` edge is left unchecked, and none of the four did. The
first errors from the two mutants::

    ERROR edge 31, 28.579 ns: return port 0: slot, last or status not 0 after rst_n
    ERROR edge 132, 123.216 ns: return port 0 changed a field while valid was low
    ERROR edge 40826, 38253.800 ns: CNT_UNEXP[0] reads 178 while counting, expected 134

Proofs
------

``make mutant-equiv`` builds each mutated copy under build/mut-equiv with tools/mutant_equiv.py and
proves it with SBY. The harnesses are in tests/cases/mutant_equiv. Every flop behind a clock gate and
every macro output becomes a free input, which can only widen what a proof covers. ``make
mutant-equiv-bad`` runs the same proofs on a twin of each mutant that changes the ports and passes only
when each is refused.

* 12 is a miter of ``rda_reset_sync`` and its mutated copy, each from its own arbitrary power-up state,
  with a power-up reset of four edges and ``reg_rst_n`` low at two edges or more whenever it falls. The
  outputs agree from the third edge on (pdr, under a second). Without the minimum-length assumption the
  miter fails at step 8 on a reset sampled low at one edge.
* 23 and 26 run on the mutated copy of a channel: command intake, reset synchronizer, subchannel 1 and
  the BIST controller, with subchannel 0's credit, idle and fail inputs free. The harness rebuilds the
  original line (idle, or the half-0 done flags) from the copy's signals and asserts that the copy
  matches it. Invariants on the order FIFO entries make this inductive: an entry is held from push to
  pop, a tracker entry, a picked entry, an announcement, a schedule cell that is not busy and a write or
  retire event each name a held entry whose flags fit, and a half-1 cell has its half 0 done, in the
  cell before it, or retired in that cycle. Induction of depth 6 closes both (3.8 and 5.1 minutes).
* 98 runs on the same channel. The read register of macro 3 is used by the decoders only in the cycle
  of a transfer that is not missing and by the BIST compare two cycles after a BIST read. The proof
  asserts that the original gate and the mutated one were both open at the edge before every such use,
  so both registers hold the same capture then (pdr, 18.8 minutes). The error log's stage registers
  also load at a missing transfer, which the proof does not cover. A log is passed on only from a
  transfer that raised the uncorrectable event, and that transfer's cycle is a use.

=======  ========  ======================================
twin     verdict   change
=======  ========  ======================================
12-bad   FAIL      ``rst_q[0]`` stuck at 0 in the enable
23-bad   FAIL      tracker empty stuck at 0
26-bad   FAIL      retire term of the half-0 flag lost
98-bad   FAIL      read gate closed outside test mode
=======  ========  ======================================

The equivalence checker was tried first. On ``rda_reset_sync`` it finds the two unequal at
``port_en`` (``make mutant-equiv-eqcheck``), since it takes no assumption on the length of a reset. On
``rda_subchannel`` for mutant 26 it also reports a difference after 14 frames, with an incomplete
witness. At that level nothing stops a push into a full order FIFO, because the intake's credit is
outside the unit. Neither can carry the environment that the harnesses state, so the proofs run in SBY.

The mutant check itself still lists 12, 23, 26 and 98 as survivors, because its own proof gives up after
eight frames, and the bars count them as missed.

Mutant run
----------

``signoff run signoff/rda.toml --only mutants -j 3 --out build/m2-signoff-mutants``, 408 s. The summary,
the two items of its report and the rows of mutants 92 and 100::

    PASS  mutants      2 of 2 items passed, 408 s
    SIGNOFF PARTIAL rda (not signed off): 1 passed; not run: lock, design, bench, ...
    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    92,control,caught,test=latency,"rtl/rda_return_queue.sv:53: u_sub0.u_queue.in_valid stuck at 1 ..."
    100,control,caught,test=errors,"rtl/rda_regfile.sv:323: u_regfile.step_q[1] inverted ..."

The four survivors noted are 12, 23, 26 and 98, which the proofs above cover. Mutant 94 is still caught
by the crossings run.

``signoff run signoff/rda.toml --only lock,design,bench -j 3 --out build/m2-signoff-bench`` passed lock,
design and bench (2, 14 and 17 items), with ``bench_channel_gbps`` 68.29, an idle latency of 7 cycles
and 13.8 s of simulation over the twelve runs. The changed bench was not run in the four-state
simulator.

==========================  ==================  ==================  ==================
figure                      second sign-off     mutant 94 killed    now
==========================  ==================  ==================  ==================
caught, all                 27 of 30            27 of 30            27 of 30
caught, control             16 of 20            17 of 20            19 of 20
survivors proved equal      none                12, 23, 26, 98      12, 23, 26, 98
bench, sum of run times     13.1 s              16.2 s              13.8 s
==========================  ==================  ==================  ==================

The errors run gains about 250 cycles for its four reads, and the field check adds a comparison per
edge in every run. The sums of the run times come from sign-off runs on a shared machine and differ by
noise.

Write acknowledged during a core reset
--------------------------------------

The one-line fault ``if (!(access_abort))`` in place of ``if (access_abort)`` at line 92 of
``rda_regfile`` passed every run of the bench. The line guards ``held_q``, which remembers a write that
was still requested when the core reset began. The fault clears ``held_q`` in every cycle outside a
register port reset. A write that the core performed just before ``rst_n`` fell, and that the reset
then returned to its default, is then not performed again once the front end has withdrawn its
request during the reset. The register keeps its default although ``reg_ack`` rose after ``rst_n``
fell. Section Register port of the interface specification says that a write interrupted by a core
reset is performed again after the reset. Section Coinciding requests leaves the written value or the
default open only for a write whose ``reg_ack`` rose up to three ``clk`` cycles before ``rst_n`` fell, and a
write acknowledged after ``rst_n`` fell is not among them.

The crossings run already lowered ``rst_n`` at each ``clk`` cycle of a write to LAT1[7]. Where it had
not seen the write acknowledged before ``rst_n`` fell, it took the written value, the previous one or the
default. It now reads LAT1[7] back after every write whose ``reg_ack`` rose after ``rst_n`` fell and
requires the written value. ``reg_ack`` changes just after a ``reg_clk`` edge and the bench first sees
it at the next edge, so the check dates the rise one ``reg_clk`` period before the edge at which it saw
the acknowledge. A write acknowledged within that period of the fall keeps the old three-way check.
The change is in the bench patch of revision 4 (revision4/bench.patch). At 0.937 ns the run's 41 reset
offsets give 23 writes under the new check, 5 under the three-way check and 13 acknowledged before
``rst_n`` fell, which must read the default. At 0.833 ns the figures are 21, 6 and 13 of 40.

Crossings run of the patched bench in the simulator, ``+test=crossings``:

============  ===========================================  ==========================
RTL           runs                                         result
============  ===========================================  ==========================
original      ``+period_ns`` 0.937 and 0.833, simulator    BENCH PASS in each
              seeds 1 to 3; bench ``+seed`` 2 to 4
with fault    the same nine runs                           BENCH FAIL in each, 8 to
                                                           12 errors
============  ===========================================  ==========================

The first errors with the fault at 0.937 ns::

    ERROR edge 1856, 1738.800 ns: write acknowledged after rst_n fell, LAT1[7] reads 64 after the reset, expected 107
    ERROR edge 1994, 1868.800 ns: write acknowledged after rst_n fell, LAT1[7] reads 64 after the reset, expected 114

The sign-off's bench on a copy of the project with the fault, ``signoff run signoff/rda.toml --only
design,bench -j 4``, fails the crossings run alone and passes the other eleven::

    FAIL  bench        16 of 17 items passed, 409 s
            fail run/test=crossings: BENCH FAIL (11 errors), after: ERROR edge 1856, 1738.800 ns: write acknowledged after rst_n fell, LAT1[7] reads 64 after the reset, expected 107; ...

``make function`` with the patched bench and the original RTL (``signoff run signoff/rda.toml --only
lock,design,bench,coverage,mutants -j 8``, SIGNOFF PARTIAL since the other groups were left out)
passed lock, design, bench (17 of 17 items, 32.4 s of simulation over the twelve runs), coverage
(99.77% of lines, 98.82% of branches) and mutants (27 of 30 and 19 of 20, the survivors 12, 23, 27
and 98 as before). The bench figures are unchanged: 68.29 Gbit/s, no return bubbles and an idle
latency of 7 cycles. The drawn mutants do not include this fault. The whole sign-offs of run
record-r4b ran the bench before this check was added, and no layout, netlist or constraint changed.

Still open
----------

The proofs of 23, 26 and 98 cover subchannel 1 with the other subchannel's outputs free, as the mutants
sit in subchannel 1. They leave out the scan chains, which the RTL does not yet hold.
