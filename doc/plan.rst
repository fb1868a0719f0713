==========================
Rathenow-RDA specification
==========================

Rathenow-RDA is the read data return aligner of one DDR5 channel. It takes
the read data of the channel's two 40-bit subchannels from the PHY's DFI read
port at a 1:4 ratio, matches every burst to the read command that asked for
it, rotates the beats into burst alignment and stores the aligned half-bursts
in a capture buffer indexed by command slot. A release stage reads the buffer
in request order, corrects every beat with a (40,32) SEC-DED code and returns
256 data bits, the slot and an error status per cycle and subchannel to the
fabric. A register port holds the trained latencies, the enables and the error
counters, and a TAP runs a March C- memory BIST over the ten buffer macros.
The block is placed twelve times in the socket, once beside each PHY.

The two subchannels (0 and 1) are identical and independent. They share the
command port, the register port, the TAP and the BIST. Each returns one
64-byte burst every two cycles, which is 68.3 GB/s for the channel. What is
seen at the ports and registers is specified in the interface specification.

Levels and names
================

The block is implemented flat, as one level named ``rda`` with the top module
``rda``. A flat run suits about 50,000 placed instances and ten macros on
ASAP7 and keeps the placement of lanes over their macros in one floorplan.
The per-subchannel units sit in the instances ``u_sub0`` and ``u_sub1``. In
names, ``<s>`` stands for the subchannel (``ret<s>_valid`` is ``ret0_valid``
and ``ret1_valid``). Macro j (0 to 4) of subchannel s is macro m = 5s + j over
the whole block, and it holds lanes 8j to 8j+7.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reset (active low)
     - logic
   * - ``clk``
     - 0.937 ns (1.067 GHz)
     - ``rst_n``
     - everything but the two rows below
   * - ``reg_clk``
     - 5.0 ns
     - ``reg_rst_n``
     - register port front end
   * - ``tck``
     - 20.0 ns
     - ``trst_n``
     - TAP controller and its data registers

The three clocks are mutually asynchronous in every mode but ``shift``. Every
clock has a setup uncertainty of 28 ps and a hold uncertainty of 8 ps. Timing
holds at SS, 0.63 V and 100 C with 5% OCV, and hold is also checked at FF.
LVT cells are unrestricted and SLVT cells are at most 35% of the cells. Every
crossing between clocks and every asynchronous input is bounded by a maximum
delay of one core period.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``reg_clk``
     - ``tck``
     - case analysis
   * - ``func``
     - 0.937
     - 5.0
     - 20.0
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 0
   * - ``shift``
     - 10.0
     - 10.0
     - 10.0
     - ``test_mode`` 1, ``scan_en`` 1, the three clocks from one tester clock
       and timed as synchronous
   * - ``capture``
     - 0.937
     - 5.0
     - 20.0
     - ``test_mode`` 1, ``scan_en`` 0
   * - ``mbist``
     - 0.937
     - 5.0
     - 20.0
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 1
   * - ``tap``
     - 0.937
     - 5.0
     - 20.0
     - ``test_mode`` 0, ``scan_en`` 0, BIST select free, so that both legs of
       every BIST multiplexer are timed while the TAP starts and reads the
       BIST

Periods are in ns. BIST select is the output of the register ``bist_sel_q``
in each subchannel's BIST stage, and the case analysis names that register's
output pin.

Ports
=====

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - ports
     - budget
   * - south
     - DFI read data, subchannel s
     - ``dfi<s>_rddata[319:0]``, ``dfi<s>_rddata_valid[3:0]``
     - input 375 ps
   * - south
     - core clock and reset
     - ``clk``, ``rst_n``
     - reset bounded by the maximum delay
   * - north
     - return, subchannel s
     - ``ret<s>_valid``, ``ret<s>_data[255:0]``, ``ret<s>_slot[5:0]``,
       ``ret<s>_last``, ``ret<s>_status[1:0]``, ``ret<s>_ready``
     - output 470 ps, ready input 420 ps
   * - west
     - command
     - ``cmd_valid``, ``cmd_slot[5:0]``, ``cmd_rank[2:0]``, ``cmd_bg[2:0]``,
       ``cmd_sub``, ``cmd_ready``
     - input 470 ps, output 470 ps
   * - east
     - register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - 2.25 ns each way
   * - east
     - TAP
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - 8 ns each way
   * - east
     - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 4 ns each way in ``shift``

Every budget counts from the mean clock arrival at the block's registers.
Every input is driven by ``BUFx4f_ASAP7_75t_L`` and every output carries
4 fF. Pins on the south and north edges are on M5, and pins on the west and
east edges are on M4.

The DFI bit order follows DFI. Phase p (0 to 3) carries beats 2p and 2p+1, so
beat b of lane l (0 to 39, lanes 32 to 39 being check bits) is
``dfi<s>_rddata[80*(b/2) + 40*(b%2) + l]``. The south pins are placed lane by
lane from the west, which is how a PHY's deserializers deliver them. Lane l
takes bits l, 40+l, 80+l and so on up to 280+l, in beat order. Subchannel 0
starts at x = 25 um with lanes 0 to 19, its four valids, and lanes 20 to 39.
Then come ``clk`` and ``rst_n``, then subchannel 1 in the same order. Each
group of eight lanes (64 pins) lies under its own macro and channel, 14.4 um
wide, so the valids sit in the middle of lane group 2 and ``clk`` sits at the
boundary between the two subchannels (x = 97 um).

The north pins follow the same lane order. Return data is beat-major
(``ret<s>_data[32*b + i]`` is data bit i of beat b), and data bit i of beats 0
to 7 are placed together, lane by lane, above macros 0 to 3 of subchannel s.
The return controls (``ret<s>_valid``, ``ret<s>_slot``, ``ret<s>_last``,
``ret<s>_status`` and ``ret<s>_ready``) lie above macro 4, whose check lanes
have no output. The command port is on the west edge above the keep-out. The
register port, the TAP and the test ports are on the east edge above the
macro row.

Units
=====

.. list-table::
   :header-rows: 1

   * - module
     - copies
     - function
   * - ``rda``
     - 1
     - top, instances and wiring only
   * - ``rda_cmd_intake``
     - 1
     - registers the command port, steers a command to its subchannel,
       drives the registered ``cmd_ready``
   * - ``rda_arrival_tracker``
     - 2
     - ``DEPTH`` in-flight entries indexed like the order FIFO, each with
       slot, due time and busy flag, and announces each burst's start cycle
       and phase two cycles ahead
   * - ``rda_beat_aligner``
     - 2
     - DFI input register, window register, phase rotator and valid check,
       at most one aligned half-burst (320 bits) per cycle
   * - ``rda_capture_buffer``
     - 2
     - five macro wrappers, row address ``{slot, half}``
   * - ``rda_sram_2p_128x64``
     - 10
     - wrapper of ``fakeregfile_128x64`` with the BIST multiplexer on the
       inputs, the test-mode capture on the read data and the read register
       at the pins
   * - ``rda_release``
     - 2
     - order FIFO (``DEPTH`` slots in request order), slot table (64
       entries), head advance, read issue and output credits
   * - ``rda_secded_decoder``
     - 16
     - one (40,32) beat: syndrome, correction and status
   * - ``rda_return_queue``
     - 2
     - ``QUEUE`` entries, whose head register drives the return port
   * - ``rda_subchannel``
     - 2
     - groups the per-subchannel units
   * - ``rda_regfile``
     - 1
     - ``clk`` domain registers: latencies, enables, error counters and
       error logs
   * - ``rda_reg_port``
     - 1
     - ``reg_clk`` front end and the four-phase crossing into
       ``rda_regfile``
   * - ``rda_mbist``
     - 1
     - March C- controller broadcast to the ten macros, with a compare and a
       pass or fail per macro
   * - ``rda_tap``
     - 1
     - IEEE 1149.1 TAP with a 4-bit IR, BYPASS, IDCODE and the BIST control
       and status registers
   * - ``rda_sync``, ``rda_reset_sync``, ``rda_clock_gate``
     - many
     - wrappers of the two-flop synchronizer, the reset synchronizer and the
       ``ICGx1_ASAP7_75t_L`` clock gate

``DEPTH`` is the one sizing parameter, the in-flight bursts per subchannel
(40 to 64). It sizes the order FIFO and the tracker, whose entries are indexed
by the order FIFO index. The slot table has 64 entries and the capture buffer
128 rows for every ``DEPTH``. ``QUEUE``, the depth of the return queue,
follows from the credit loop (Release).

A command's order FIFO entry is taken at the edge after its acceptance and
freed when the release issues the read of its half 1. At the maximum latency
a command accepted at edge a has its half 1 starting at phase 3 of DFI cycle
a+64. That half is aligned at edge a+66, its read is issued in cycle a+66
(Pipeline), and the entry is free after edge a+67, where the subchannel's
credit flag sees it. ``cmd_ready`` follows at a+68. The lifetime is therefore
68 cycles, and at one burst every two cycles 34 entries are in use. The credit
flag keeps three entries in reserve (interface specification, Commands), so
full rate needs 37 entries, and every ``DEPTH`` in the range holds full rate.

``DEPTH`` is set within its range to come nearest to 50,000 placed instances
(placed standard cells with taps and fill excluded, plus the ten macros). It
is 64. The first placement at 64 has 42,804 such instances, 1.05 times the
synthesized count, so every smaller value lies further from 50,000.

Pipeline
========

A burst is 16 beats, two half-bursts of 8 beats. A half-burst that starts at
phase p spans four phases and is complete in the window formed by the
previous and the current input cycles. Bursts never overlap on the bus, so at
most one half-burst completes in any cycle, even at a rank or bank-group
switch, and one rotator per subchannel is enough. The rotator selects four
consecutive phases of the eight-phase window, a 4:1 multiplexer for each of
the 320 output bits, and every multiplexer mixes only beats of its own lane.
Its select and the write address are registered and replicated for each lane
group to limit their fanout.

The table follows half 0 of a burst from an idle channel. Its first beat is
at phase t0 (Latency register) of DFI cycle k0, and edges are counted from
E0, the edge that samples DFI cycle k0. Cycle E1 is the cycle between edges
E1 and E2, and so on. Half 1 follows every stage one cycle later.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - E0
     - the input register captures DFI cycle k0. Its data flops are
       clock-gated by any valid of the cycle, and the valids are registered at
       every edge.
   * - E1
     - the window register holds cycle k0 and the input register cycle k0+1.
       The rotator aligns half 0, and its valid check of phases t0-1 to t0+3,
       with the chain rule, runs in cycle E1.
   * - E2
     - the aligned register is loaded, with a copy of ``wen``, ``waddr`` and
       the rotator select for each macro. In cycle E2 the release's head
       check, with the write bypass, issues the read.
   * - E3
     - half 0 is written to the macros, and the read address is registered at
       the macro pins. The check over the whole burst has finished.
   * - E4
     - the macros read the row, and the check sets the entry's missing flag
       if the burst failed
   * - E5
     - the read register at the macro pins is loaded. In cycle E5 the beats
       pass SEC-DED into the return queue.
   * - E6
     - the queue's head register loads, and ``ret<s>_valid`` rises
   * - E7
     - the first transfer is sampled

A half-burst that starts at phase 0 is complete in the input register at E0,
but it waits one cycle and is rotated from the window like every other
phase, so that every start phase takes the same path to E7. The spare cycle
of the latency limit is unused.

Tracker
=======

The tracker of a subchannel has one entry for each order FIFO entry and uses
the FIFO index as its own, so it allocates nothing. The entry of a command
accepted at edge a is written at a+1 with the due phase t0 = 4a + L. Its
search starts five cycles before DFI cycle k0 and has three registered
stages: compare, pick and field select. The compare takes every entry whose
search cycle has come, never on equality alone, so an entry whose time has
passed is still found. The announcement carries the burst's phase and its
start cycle as an offset from the announcement's own cycle.

The pick takes one entry per cycle. The latency minimum of 24 tCK writes
every entry by cycle k0-5, so every entry becomes ready in cycle k0-4, where
it competes with the other ready entries by the lowest FIFO index. In cycle
k0-3, and only then, it is critical and goes ahead of every entry that is
only ready, the lowest FIFO index first among the critical ones. The pick of
a cycle masks its entry in the next cycle, while the compare still shows it.
An entry picked in either cycle is announced during cycle k0-2 (offset 2) or
k0-1 (offset 1), in time for the aligner. An entry that misses both is late.
It then ranks with the ready entries by FIFO index, is picked later,
announced with an offset of 0 or less, and its burst is retired without a
write (interface specification, Valid check). Entries that start in
different cycles never share a first ready cycle, and a lone critical entry
is always picked, so only a burst that starts in the same cycle as another
due burst can be late. Entries of one start cycle are taken in FIFO index
order, whatever their phases within the cycle.

A late burst always fails, since it overlaps the burst of its own start
cycle that was picked in time. Its phases are still due, and the checks of
its neighbours need them by the cycle in which it starts. The tracker
therefore registers the entries that miss their critical pick, each once,
counts them by phase in the next cycle (saturating at 7), and sends the four
late counts to the aligner during cycle k0-1. The aligner marks the phases and the start of those
bursts in its cover map from the counts, as an announcement with offset 1
would, and never from their late announcement. Every due burst is thus in
the cover map by its start cycle, however many bursts start in one cycle and
in whatever order they were accepted.

The aligner places the two halves of an announced burst in a schedule of the
following cycles. When two half-bursts start in one cycle, the one announced
first is written. The other gets no write and is retired at once, with its
done and missing flags set. Every announced half is thus written or retired
whether or not its valids were present, so a lost or colliding burst never
blocks the release.

A busy-slot burst keeps its order FIFO entry until its due time has passed,
because the release returns it only after it has been announced and retired
without a write, like any other burst. The tracker therefore never holds more
entries than the order FIFO, and the subchannel's credit flag counts both.
This closes the protocol model's finding that a busy-slot command returned as
soon as it reached the FIFO head could overflow the tracker.

Release
=======

The release reads rows in request order. Every order FIFO entry keeps a done
flag for each half and a missing flag, and the release reads them at its
registered head pointer. The capture's write of the current cycle (FIFO index
and half) bypasses into this head check, so a row is read in the cycle after
its write at the earliest and never in the same cycle. After the read of
half 1 the next entry's half 0 can be issued in the next cycle, so the head
advances in one cycle. Without the bypass the second burst of every stream
loses a cycle and the idle latency grows to 8. A busy-slot half is not read
from the macros, and every half with the missing flag returns status missing
and data 0.

The slot table marks a slot pending when a command to it that is not busy
is accepted, and frees it one cycle after the read of that command's half 1. That lies inside the
order-free window of a command to that slot (interface specification,
Commands).

The release issues a read only when the return queue has a credit. The credit
loop holds four registers (the read address, the macro, the read register and
the queue's head entry), so a credit used at an issue in cycle I can be used
again in cycle I+5, and ``QUEUE`` is 5. Any register added inside the loop
(in the decoder or on ``ret<s>_ready``) adds one entry, so that the return
port keeps one transfer per cycle while ``ret<s>_ready`` stays high.

Capture buffer
==============

The capture buffer of a subchannel is five ``fakeregfile_128x64`` macros
(8.36 um by 33.6 um, 128 rows of 64 bits, one write port and one read port).
The row address is ``{slot, half}``, and macro j takes lanes 8j to 8j+7 of
the eight beats of a half-burst. The kit has a typical-only Liberty and no
GDS for the macro, so figures that rest on it are estimates and the macros
carry a 10% timing derate. The kit's Verilog model has the wrong ports, so
the project has its own model, with the write mask, a synchronous read of one
cycle whose output holds while ``ren_in`` is low, and X on a read of the row
written in the same cycle. The design never reads and writes one row in the
same cycle, and the write mask is tied to all ones. The wrapper's read
register captures ``rdata_out`` in the cycle after a read.

Latency register
================

Each subchannel has one latency register per rank, 8 bits in tCK (one DFI
phase). A command accepted at edge a on a rank whose latency is L has its
first beat at phase t0 = 4a + L, counting phases as t = 4k + p for phase p of
DFI cycle k. The largest value, 255 tCK, is 63.75 cycles. A latency write
applies to commands accepted after it, never to a command in flight.

The minimum, LAT_MIN, is 24 tCK. The command is in the intake register after
edge a, and its tracker entry is written at a+1. The three search stages
register at a+2, a+3 and a+4, so the burst is announced during cycle a+4 at
the earliest. The announcement comes during cycle k0-2, so the burst's first
DFI cycle k0 is a+6 at the earliest, whose phase 0 is 4(a+6) = 4a + 24. A
write below LAT_MIN stores LAT_MIN and counts a protocol error.

Error correction
================

Every beat is one codeword of 40 bits, in which lanes 0 to 31 carry the data
bits d0 to d31 and lanes 32 to 39 the check bits c0 to c7. The H matrix has 8
rows and odd-weight columns (Hsiao). Check bit k (lane 32+k) has the column
1<<k, and data bit i has the column in the table, where bit k of the value is
row k. Every data column has weight 3 and every row has weight 12 over the
data columns.

==  ====  ==  ====  ==  ====  ==  ====
i   col   i   col   i   col   i   col
==  ====  ==  ====  ==  ====  ==  ====
0   0x07  8   0x25  16  0x62  24  0x98
1   0x0b  9   0x45  17  0xc2  25  0x68
2   0x13  10  0x85  18  0x94  26  0xa8
3   0x23  11  0x19  19  0x64  27  0xc8
4   0x43  12  0x0e  20  0xa4  28  0x70
5   0x83  13  0x16  21  0xc4  29  0xb0
6   0x0d  14  0x1a  22  0x38  30  0xd0
7   0x15  15  0x2a  23  0x58  31  0xe0
==  ====  ==  ====  ==  ====  ==  ====

Syndrome bit k is c_k combined by XOR with every data bit whose column has
bit k set. A zero syndrome is clean. A syndrome equal to a data column flips
that data bit, and a syndrome of weight 1 marks a check-bit error that leaves
the data unchanged, both reported as corrected. Every other syndrome is
uncorrectable, and the data are returned uncorrected. The status of a
transfer is its worst beat, coded 0 clean, 1 corrected, 2 uncorrectable and
3 missing, in rising order of precedence.

Valid check
===========

The aligner checks the DFI valids over the whole burst. A burst passes when
its eight phase valids are high, the phases just before and after it are low
unless another due burst owns them, it overlaps no other due burst, and the
due burst that owns the phase just before it has itself passed. The last rule
makes a failure run along a gapless chain of bursts, so a whole stream
delivered one tCK early or late fails, not only its first or last burst. A
burst that fails is returned with status missing on both halves. A burst
shifted by one phase has intact codewords, so only this check catches it. A
valid with no burst due is counted as unexpected and its data are dropped. The
exact rules are in the interface specification, Valid check.

The aligner checks a half in the cycle after the half starts, against a
cover map that counts, for each phase from four cycles back to three ahead, the
due bursts that cover it and those that start at it, each saturating at 7.
The map holds every due burst that starts up to the cycle of the check,
announced or counted late (Tracker), so every rule is decided over every due
burst. The chain rule reads the result of the half 1 that was scheduled in
the cycle before, and a late burst's half 1 shares that cycle with the half 1
of a burst that overlaps it, which fails or is not scheduled, so a burst
behind a late one fails as rule 5 asks. The unexpected and overlap counts
read the map four cycles later.

Memory BIST
===========

BIST is entered in steps, so that no burst is written behind the BIST
multiplexer and no BIST background is returned as data. A start from the TAP
sets BIST-requested, which drops ``cmd_ready`` at the next edge. One cycle
later the controller waits until the intake, trackers, order FIFOs, slot
tables and return queues are empty, and only then sets BIST-active. The
return queues drain only as ``ret<s>_ready`` allows. The TAP can read the
waiting state. The core acts only on a start qualified by a synchronized "TAP
out of reset", so a TAP in reset never starts the BIST.

The controller sits at the centre of the north band and reaches the macros
through one register stage per subchannel. All ten macros run in lock step
with one address generator and a compare per macro. The algorithm is March
C- over the 128 rows (up is row 0 to 127)::

    any(w D); up(r D, w ~D); up(r ~D, w D);
    down(r D, w ~D); down(r ~D, w D); any(r D)

It runs seven times, once for each background D. Background 0 is all zeros,
and for background k (1 to 6) bit i of D is (i >> (k-1)) & 1, which gives
stripes of 1, 2, 4, 8, 16 and 32 bits. Any two bits of a word differ in at
least one background, so a short between neighbouring bits is seen, which
solid backgrounds alone miss.

Entry takes 9 cycles on an idle channel: the request, a cycle of wait and 7
consecutive registered samples of idle. The March run takes
7 x 1,280 = 8,960 cycles, because an element with a read and a write takes 2
cycles per row (the read, then the write) and the other elements one. A tail
of 16 cycles lets the compares in flight finish. The controller then clears
requested and active and sets done with the per-macro fail bits, and
``cmd_ready`` returns. Done is thus set about 8,985 ``clk`` cycles after the
start reaches the core, which its synchronizer delays by 2 to 3 cycles after
the TAP's update. A macro wrapper reports a mismatch on its ``bist_fail`` 3
cycles after the read, and the fail bits are sticky in the controller.

Scan
====

Every flop is a scan flop, or an asynchronous-reset flop behind a scan
multiplexer (the TAP's state, instruction and BIST control flops). Sixteen
chains, a count set by the tester channels, are stitched in placement order
after a first global placement, with lengths within 2% of one another, and
stitched again once the clock trees stand, so that the flops of one leaf of a
tree follow one another in the order of the placement. With the 12,629 flops
of the first synthesis a chain holds about 790 flops, so the tolerance is
about 16 flops.

In shift the three clocks come from one tester clock and share their edges.
The small domains head the last chain, and a change of edge or clock along it
follows three rules. A falling-edge flop behind a rising one takes its data
in the same cycle, so the two would hold one bit, and a lockup latch
(``DLLx1_ASAP7_75t_L``) of the launching clock, open while it is low, holds
the bit until the falling edge. A rising flop behind a falling one of the
same clock takes the bit half a period after its launch and needs no latch.
At a change of clock after a rising launch, a latch of the launching clock,
open while it is low, holds the capturing flop for half a period. A change
of clock from or to a falling edge is not allowed.

The test enable of every clock gate is ``scan_en``. In ``test_mode`` each
macro's read register captures the macro's write data combined by XOR with
its address and enable pins instead of its read data, so that no X from a
macro enters the chains and every macro input, functional leg included, is
observed. ``scan_out`` is gated by ``scan_en`` and switches only in shift.
The chain ports are declared in the RTL and tied off until stitching.

Resets
======

``rst_n`` and ``reg_rst_n`` pass a two-flop synchronizer of their own clock
on both edges. The handshake outputs of the domain (``cmd_ready`` and
``ret<s>_valid`` for ``rst_n``, ``reg_ack`` for ``reg_rst_n``) are flops.
The reset synchronizer of the domain gives ``port_en``, which enables the
handshake outputs, and ``rst``, the synchronous reset of the logic behind
them. The timeline is the same for ``clk`` and ``reg_clk``, with its edges
named from the synchronized reset.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - e0
     - the synchronized reset falls, at the second clock edge after the reset
       input falls, and ``port_en`` is low after e0
   * - e1
     - the handshake flops fall, and ``rst`` is high after e1
   * - e2
     - the logic is reset, and stays in reset up to r1
   * - r0
     - the synchronized reset rises
   * - r1
     - ``rst`` is low after r1
   * - r2
     - ``port_en`` is high after r2
   * - r3
     - the handshake outputs can rise

No handshake output changes except just after a rising edge of its own clock.
``trst_n`` is a true asynchronous reset of the TAP's state, IR and BIST
control, and acts with ``tck`` stopped. Flops behind a clock gate have no
reset, except the return queue's head tags, whose gate the reset opens so that
no return port output is unknown after reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - the other domains see
   * - ``rst_n``
     - 8 ``clk`` cycles
     - intake, trackers, aligners, order FIFOs, slot tables, releases,
       return queues, register file (defaults, counters and logs 0) and BIST
       state
     - ``reg_ack`` stays low while an access waits for the core, which
       performs it after the reset. The TAP runs, and BIST status reads 0.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - register front end
     - the core and the TAP run on, and the register contents are kept
   * - ``trst_n``
     - 20 ns, no clock needed
     - TAP state machine, IR, BIST control register
     - the core runs on, and a requested or running BIST completes

A low time of two edges is enough for a synchronizer to catch a reset. When
its first flop resolves late, e0 moves to the third edge, so the handshake
outputs fall at the third or fourth edge and the logic is reset from the
fourth or fifth. The ``rst_n`` minimum of 8 cycles holds the handshake outputs
low for at least nine cycles and resets the logic at seven edges or more. The
``reg_rst_n`` minimum of 4 cycles holds ``reg_ack`` low for at least five
cycles and resets the front end at three edges or more. The ``trst_n`` minimum
is one ``tck`` period, far above the pulse width that the asynchronous-reset
flops need.

Floorplan
=========

The die is a 2:1 rectangle whose core holds the synthesized cells, with scan
flops, plus the macros at 54% utilization. The core fills the die, and the
keep-out counts as core area. With A_m the macro area and A_c the cell area::

    A_core = (A_c + A_m) / 0.54
    W = sqrt(2 * A_core),  H = W / 2

The macros are 10 x 8.36 x 33.6 = 2,809 um2. The planning estimate counts
flops at the area of ``SDFHx1_ASAP7_75t_L`` (0.3645 um2) and the other cells
at a mean of 0.15 um2, the logic being mostly the XOR and AO22 cells of the
decoders and the rotator at the drive that the clock needs. The first
synthesis replaces A_c with the measured area and fixes the outline.

.. list-table::
   :header-rows: 1

   * - group (both subchannels)
     - band
     - flops
     - other cells
     - area (um2)
   * - DFI input and window registers
     - south
     - 1,296
     - 0
     - 472
   * - rotators, aligned registers, valid check
     - south
     - 752
     - 2,200
     - 604
   * - trackers (``DEPTH`` 64)
     - south
     - 3,072
     - 4,300
     - 1,765
   * - command intake
     - south
     - 40
     - 100
     - 30
   * - order FIFOs and slot tables
     - north
     - 2,048
     - 1,600
     - 987
   * - releases
     - north
     - 200
     - 800
     - 193
   * - SEC-DED decoders
     - north
     - 0
     - 4,000
     - 600
   * - return queues and output registers
     - north
     - 2,650
     - 1,600
     - 1,206
   * - BIST controller and stages
     - north
     - 210
     - 500
     - 152
   * - register port, register file, TAP
     - north
     - 555
     - 1,500
     - 427
   * - macro wrappers
     - channels
     - 650
     - 1,800
     - 507
   * - total
     -
     - 11,473
     - 18,400
     - 6,942

By the planning estimate A_core = (6,942 + 2,809) / 0.54 = 18,057 um2, so
W = 190 um and H = 95 um before snapping to the site width (0.054 um) and the row
height (0.27 um). The first synthesis at ``DEPTH`` = 64 gave 6,482.1 um2 of
standard cells and a core of 194.40 um by 97.20 um. The RTL as frozen gives
7,333.2 um2 of cells once its flops count as scan flops (0.0729 um2 more each),
and with the macros' 2,809.0 um2 the core must hold 18,788 um2. The nearest
2:1 core of whole rows and sites is 359 rows of 3,590 sites, 193.86 um by
96.93 um, at 53.97% utilization at the floorplan, and the
die is the core. A 25 um by 25 um keep-out at the south-west corner has a hard
placement blockage and routing blockages on M1 to M5, and it holds the PHY's
process and voltage monitor. Signals route on M1 to M7, and M8 and M9 carry
only power.

The ten macros stand in one row above the keep-out, subchannel 0's five to
the west and subchannel 1's to the east. Each macro sits above the DFI pins
of its own eight lanes, so its write data come from the rotator outputs
directly below it. The macros are flipped in y (orientation FS) with their
pins on the west edge, which puts the read-data pins at the north end of the
pin edge and the write pins at the south end. Write data thus arrive from the
south and read data leave to the north. Each pin edge faces a channel of
14.4 - 8.36 = 6.04 um, which holds the wrapper's read register, BIST
multiplexers and test-mode capture (about 51 um2 per macro, 25% of the
channel). Macro m has its lower left corner at x = 31.04 + 14.4m um and is
asked for at y = 25.92 um (row 96). Macro placement puts the flipped macros'
pins on their M4 tracks, so the row's bottom is at y = 25.944 um. The row
spans x from 25 um to 25 + 10 x 14.4 = 169 um.

The south band lies below the row and in the two strips beside it. It holds
the DFI input, window and rotator registers of each lane group directly below
its macro, and each subchannel's tracker, which drives the rotator selects
and write addresses there. Subchannel 0's tracker reaches into the strip
above the keep-out, beside the command intake, and subchannel 1's into the
strip east of the row. The north band holds the slot tables, order FIFOs and
releases, the decoders, the return queues and the output registers along the
north edge, the BIST controller at its centre and the register port,
register file and TAP at its east end. The band budgets below are those of
the planning estimate, on a die of 190 um by 95 um.

.. list-table::
   :header-rows: 1

   * - region
     - extent (um)
     - area (um2)
     - cell area (um2)
     - density
   * - south band
     - y 0 to 59.52 outside the keep-out, the macros and the channels
     - 5,845
     - 2,871
     - 49%
   * - macro channels
     - ten of 6.04 by 33.6
     - 2,030
     - 507
     - 25%
   * - north band
     - y 59.52 to 95
     - 6,741
     - 3,564
     - 53%

Macro placement, pins, the keep-out and the power grid are written as
scripts that find objects by query. The floorplan check holds the placed
design to this section: utilization, keep-out, pin sides and order, macro
orientation and position over the lane groups, chains and routing layers.

Power grid
==========

M1 and M2 carry the cell rails. Straps on M5, M6 and M7 tie them to a mesh
on M8 and M9. Each macro has a grid of its own: M5 pairs land on each of its
44 M4 stripes per rail, and M6 and M7 pairs over the macro carry its current,
about 9 mA per rail, up to the M8 straps. The lower layers' straps stop at the
keep-out.

.. list-table::
   :header-rows: 1

   * - layer
     - supply
     - width (um)
     - pitch (um)
   * - M1, M2
     - cell rails
     - 0.018
     - row height
   * - M5
     - strap pairs, one pair centred in each 6.04 um macro channel
     - 0.12
     - 3.6
   * - M6
     - straps
     - 0.544
     - 5.4
   * - M7
     - straps
     - 0.544
     - 5.4
   * - M8, M9
     - mesh
     - 2.0
     - 6.4
   * - M5 over a macro
     - strap pairs
     - 0.216
     - 1.44
   * - M6 over a macro
     - strap pairs
     - 0.544
     - 2.88
   * - M7 over a macro
     - strap pairs, joined to M8
     - 0.544
     - 4.18

M6 and M7 straps are at the widest entry of their layers' width table, and
the M8 and M9 straps at the technology's maximum width of 2.0 um with the
1.0 um spacing that this width needs, so a rail holds at most a third of
either mesh layer. The via arrays between M6 and M7 and between M7 and M8
have a cut pitch of 0.078 um, and those between M8 and M9 one of 0.114 um.
Both are wider than the technology's default, which the DRC deck refuses.

The bump array has a 50 um pitch, with VDD and VSS alternating in a
checkerboard. The block is designed for bumps at (25 + 50i, 25 + 50j) um in
its own coordinates, with VDD where i + j is even, so that a VDD bump is
nearest the origin. The die then carries eight bumps, four per rail.
Each bump feeds the M9 straps inside a 16 um square centred on it, and these
squares are the grid's sources in sign-off. Another alignment can leave a
rail with a single bump over the block, which this sign-off does not cover.

The limit is 3% per rail (18.9 mV at 0.63 V) at 1.25 times the heavier of two
loads, full-rate return on both subchannels or BIST on all ten macros, with
3 mW for each active macro. Static drop is linear in the load, so sign-off
holds the drop of the functional workload at the slow corner to
3% / 1.25 = 2.4% (15.1 mV), and the block keeps a tenth of that as margin
(2.16%). The functional load counts each macro at its own Liberty power on
the workload (5.89 mW), which already exceeds the 3 mW per active macro. The
MBIST load (10 x 3 mW for the macros, plus
the cells at their ``mbist`` activity) is scaled by 1.25 and checked against
3% by the project's own script.

Clocking
========

``clk`` enters at the south edge between the two DFI groups and feeds one
tree whose root is at the die centre. Clock gates (``rda_clock_gate``) sit on
each register group: the input stage, the window, the aligned register, the
tracker and order FIFO entries, the return queue entries and the error log.
The macros' ``wclk`` and ``rclk`` hang on the register tree, so that they
arrive with their neighbouring flops. The port registers arrive
within 5% of the period of the mean arrival. ``reg_clk`` and ``tck`` have
small trees near the east edge, beside their logic. Skew and insertion delay
are measured by the project's own script on the final layout.

Revision 4
==========

The RTL holds revision 4: revision 2's STATUS and ID change, revision 3's
error log read, and the late counts of the tracker (Tracker), with ID
0x52444104. Revisions 2 and 3 were made as changes of release 1.0's routed
layout, and their patches in eco/ and metal/ now serve only the bench, whose
released files are locked: the bench of revision 4 is the released bench
with the bench patches of eco/, metal/ and revision4/ applied in that order.

Revision 4 is laid out anew in three configurations, each by the scripts
that built it before:

- ``rda`` takes the whole flow in release 1.0's outline, which is frozen
  with the RTL at 359 rows (193.86 um by 96.93 um). The late counts and
  revisions 2 and 3 fill it to 55.35% at floorplan, where 54% of revision 1
  set it.
- ``rda_9600`` is the threshold ECO of that layout at 0.833 ns (Speed grade
  rda_9600). A clock gate whose clock pins miss the grade's clock slew limit
  of 60 ps also takes its SLVT twin in place.
- ``rda_compact`` takes the whole flow in its own outline, frozen at 340
  rows (183.6 um by 91.8 um) by revision 3's cells, which revision 4 fills
  to 61.71% (Area derivative).

The ECO of revision 2, the spare cell base and revision 3's metal change
(the three sections that follow) describe the configurations ``rda_eco``,
``rda_spare`` and ``rda_metal`` of releases 1.1 to 1.4. Their scripts,
patches and sign-off configurations stay in the tree outside the build, and
they run as the tree stands at commit c8c3da6. Where the sections below
speak of revision 2's or 3's layout, the configurations of revision 4 use
the layout of ``rda`` and the RTL of revision 4.

ECO of revision 2
=================

Revision 2 adds the error logs' valid bits to STATUS (bits 5 and 4) and
reads 0x52444102 from ID (interface specification, Registers). It is made
as a functional ECO on the routed layout of release 1.0, so that the base of
the design moves as little as possible. The RTL, constraints and layout
scripts of release 1.0 stay as they are and still rebuild its layout. The
change to the register file and to the testbench is a pair of patches in
eco/, which make applies to a copy of rtl/ and tb/ in build/eco/src.

Both changed fields feed word 0 of the register file's read mux, whose
register ``word_q`` holds the selected word of each group for one cycle
before ``rdata_q`` takes it. Only the bits of ``word_q`` that hold STATUS
bits 5 and 4 and the two changed ID bits (1 and 0) get a new next state. The
ECO stages are these:

#. The patched RTL is synthesized with the script and constraints of
   release 1.0.
#. The registers whose next state differs are found by comparing that
   netlist with the final netlist of release 1.0, register by register, in
   an equivalence run. For this patch they are ``u_regfile.word_q[0]``,
   ``[1]``, ``[4]`` and ``[5]``.
#. The fan-in cone of each such register is taken from the patched
   netlist, back to registers, macros and ports. Its cells are copied into
   the routed database under new names, its leaves join the nets of the
   registers of the same name there, and the register's D pin moves to the
   new cone. Logic cells left without a load are swept.
#. Fill is removed, the new cells start at the mean position of the cells
   they connect to, and detailed placement legalizes them with every start
   cell locked. Global routing runs incrementally, the nets whose pins
   changed lose their wires, and the router routes them and the new nets.
#. The repair sessions of the release's own ECO stage run on the result in
   the functional and shift modes, and the final stage fills the rows and
   writes the DEF and netlist, from which the GDS is streamed.

No register is added, so the scan chains, their definitions and the clock
trees stay as they are.

The ECO has its own sign-off configuration with the same limits. Its frozen
table takes the final layout of release 1.0 as the start and keeps the
ports, pin shapes and order, the outline, the clock trees and the placement.
The cells that the sweep removes are listed there with their reason. Its
targets bound the frozen figures and were set from the synthesized cone
before the layout ran.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - cells added
     - 27
     - 19 cells of the four cones, and 2 repair cells for each changed
       register
   * - cells removed
     - 5
     - the old cones' cells that feed nothing else (three gates and the two
       tie cells of bits 5 and 4)
   * - cells moved
     - 0
     - every start cell is locked
   * - nets rerouted
     - 68
     - 15 start nets whose pins change (9 leaves, 4 old D nets, 2 inputs of
       swept cells), 19 new nets and the 5 output nets of the swept cells,
       39 in all, with the rest left for neighbouring wires that the router
       may move

The ECO netlist is then compared with the final netlist of release 1.0 by
an equivalence run that passes only where the points that differ are read
data registers of the register file.

Speed grade rda_9600
====================

The speed grade ``rda_9600`` is the block for the DDR5-9600 data rate. At
9,600 MT/s and a 1:4 ratio the controller clock is 1.2 GHz, so ``clk`` has a
period of 0.833 ns. The function is that of revision 2, and ID reads
0x52444102. The grade keeps release 1.0's outline (193.86 um by 96.93 um),
ports, pin shapes and pin order, keep-out, power grid on M8 and M9 and bump
alignment, and a frozen check against release 1.0's final layout holds the
ports, pins, pin order and outline. Releases 1.0 and 1.1 must still rebuild
byte for byte beside it.

In the chip floorplan the grade replaces release 1.1 for placement, pins and
power only. Its wiring is revision 2's, so its abstract's obstructions equal
revision 2's wherever no wire changed. The LEF comparison in the grade's
hand-off lists each area that the grade obstructs and release 1.0's abstract
leaves free, and a chip top routed over the block through gaps of release
1.0's abstract must be checked again against the grade's abstract.

Clocks and goals
----------------

Only the period of ``clk`` changes. The case analysis of each mode, the
uncertainty of 28 ps for setup and 8 ps for hold, the 5% OCV, setup and hold
at SS, hold at FF and the SLVT ceiling of 35% are as in Clocks and modes.
Periods are in ns.

==========================================  =======  ===========  =======
mode                                        ``clk``  ``reg_clk``  ``tck``
==========================================  =======  ===========  =======
``func``, ``capture``, ``mbist``, ``tap``   0.833    5.0          20.0
``shift``                                   10.0     10.0         10.0
==========================================  =======  ===========  =======

Each crossing between clocks and each reset input is bounded by a maximum
delay of one core period, 833 ps. The grade's constraints take new clocks,
crossings and resets and reuse the release's margins, loads, port budgets
and BIST select. They also hold every pin of the three clock trees to a
slew of 60 ps at every corner (``set_max_transition -clock_path``), the
kit's limit at the clock pins, which the project's clock check measures on
the final layout.

One 64-byte burst every two cycles on each of two subchannels is 76.8 GB/s
at 1.2 GHz. The goal is ``bench_channel_gbps`` of at least 76.5, from the
workload's ``FIGURE channel_gbps`` line over the same steady-state window
as in release 1.0. Idle latency stays at most 8 cycles, because the scheduler
counts it in cycles. The sign-off runs the bench at the grade's ``clk``
period, and a run at 0.937 ns reads 68.3 GB/s and fails the goal.

Port budgets
------------

The port budgets are the PHY's and the fabric's own delays and do not shrink
with the clock, so the budgets of release 1.0 are kept. The 104 ps cut from
the period comes out of the time left inside the block, which is the period
less the budget and the 28 ps setup uncertainty, counted from the mean clock
arrival at the registers. The 5% OCV is then taken from the path inside,
about 17 ps of a 335 ps path. Times are in ps.

===================================  ===========  ======  ==================  ==================
port class                           clock        budget  inside at 0.937 ns  inside at 0.833 ns
===================================  ===========  ======  ==================  ==================
DFI read data and valids, input      ``clk``      375     534                 430
``ret<s>_ready``, input              ``clk``      420     489                 385
command inputs, ``cmd_ready``        ``clk``      470     439                 335
return outputs                       ``clk``      470     439                 335
register port, each way              ``reg_clk``  2,250   2,722               2,722
``tms``, ``tdi``                     ``tck``      8,000   11,972              11,972
``tdo``, ``tdo_en`` (falling edge)   ``tck``      8,000   1,972               1,972
===================================  ===========  ======  ==================  ==================

Port registers must arrive within 5% of the period of the mean, 41.7 ps. A
return queue clock gate captures its enable at the gate, which the tree
clocks ahead of the queue's registers, so ``ret<s>_ready`` has less than
385 ps to reach it.

Timing classes
--------------

Revision 2's routed layout (release 1.1), timed by the sign-off in the
grade's constraints, passes slack in every mode at SS and FF (105 of 105
items) and the electrical checks (31 of 31). Its worst setup slack is
+4.9 ps at SS, from ``ret1_ready`` into
``u_sub1.u_queue.g_entry[3].u_gate.u_icg/ENA``. Every ``clk`` path and every
port path with a fixed budget loses slack one for one with the period, so
that layout closes down to about 0.828 ns.

The project's extraction reads 3 to 6 ps more optimistic than the
sign-off's, so the grade asks for +25 ps on it at SS in each class. The
table gives revision 2's layout at 0.833 ns on that extraction, in ps. The
first four classes are timed in ``func``, ``capture``, ``mbist`` and
``tap``, the BIST write in ``capture``, ``mbist`` and ``tap``, and the BIST
compare in ``mbist`` and ``tap``.

============  ======  ===========  ========  ==============================================
class         slack   ends under   short of  paths
                      +20          +25
============  ======  ===========  ========  ==============================================
decode        +7.7    12           17.3      macro read register, syndrome and correction
                                             into ``u_queue.head_tag_q`` and the entries
head          +24.6   0            0.4       release head into its count
ready gates   +10.5   6            14.5      ``ret<s>_ready`` into the queue clock gates'
                                             enables
command       +93.6   0                      ``cmd_*`` into the intake
BIST write    +8.4    1            16.6      background and address registers into the
                                             macros' write pins (+9.6 in ``mbist``)
BIST compare  +411.0  0                      macro outputs into the read registers and the
                                             compare
============  ======  ===========  ========  ==============================================

The head must advance in one cycle, so that class can take no register. The
four classes short of the margin are closed by threshold swaps on their
cones, and the other two need nothing.

Threshold ECO
-------------

No class fails at 0.833 ns, so the grade is a timing ECO of revision 2's
routed layout. A new implementation would move nearly every wire and give
the abstract new obstructions (design review, G4), and it would redo the
clock trees and the hold repair. The stages are these:

#. LVT cells on paths under the margin are replaced by their SLVT twins,
   which have the same footprint, in the same place and orientation, so no
   wire changes. Hold cells and port buffers are kept. The swap stops when
   every path at SS has +25 ps on the project's extraction, and the stage
   fails on any change beyond a threshold swap.
#. The release's ECO repair stage runs in the grade's constraints, in the
   union of the modes, then in ``shift`` and ``capture``.
#. The release's final stage fills the rows and writes the DEF and netlist.

The stages read the kit's sequential cells through a copy made at run time
in which the rising clock arc of each clock gate has no condition, as the
sign-off and the project's clock check read it, so the flow times the gated
registers in ``shift`` and ``capture``. The swap adds, moves and removes no
cell, so the scan chains and clock trees stay revision 2's.

SLVT cells go only on the cones that need them. On short paths they could
call for hold repair at FF, but the swapped cells lie on setup-critical
paths and none was needed.

=======================================  ===========================  ==========
figure                                   result                       bound
=======================================  ===========================  ==========
cells swapped from LVT to SLVT           152
SLVT share of 47,190 standard cells      0.66%                        35%
worst setup at SS, project's extraction  +24.9 ps                     +25 ps
worst hold at FF, project's extraction   +6.1 ps, as before the swap  0
=======================================  ===========================  ==========

The bound on setup is the swap's target, which it missed by 0.1 ps. The
sign-off's bound is 0.

Fallback
--------

Had the decode class failed after the swaps, a register would go between
the syndrome and the correction. The credit loop then holds five registers,
so ``QUEUE`` becomes 6 and the return keeps full rate. The first return beat
moves from E7 to E8 (Pipeline), which spends the spare cycle and meets the
limit of 8 cycles. The fallback would be a patch for the grade alone, on
which the locked bench must pass unchanged. It was not needed and was not
built. On revision 2's RTL at 0.833 ns the bench read 76.81 GB/s with no
return bubble and an idle latency of 7 cycles.

Power and IR drop
-----------------

Functional power scales with the clock, the macros' Liberty power included,
and static drop is linear in the load. The grade's figures below are derived
from revision 2's measured ones by the ratio 0.937 / 0.833.

==================================  ==========  ==============  ==============  ========
figure                              revision 2  grade, derived  grade, run      limit
                                                                record-9600
==================================  ==========  ==============  ==============  ========
functional power                    78.0 mW     about 87.7 mW   87.34 mW        reported
static drop, functional load, VSS   1.87%       about 2.1%      2.09%           2.4%
static drop, functional load, VDD   1.54%       about 1.7%      1.72%           2.4%
==================================  ==========  ==============  ==============  ========

Leakage does not scale with the clock, so the measured power rose by 12.0%
against the clock's 12.5%.

The requirements count 3 mW for each active macro at 1.067 GHz. Dynamic
power scales with the clock, so the grade's MBIST load counts
3 x 1.2 / 1.067 = 3.37 mW for each active macro, and the project's MBIST
check takes 1.25 times that load against 3%.

Spare cells and a metal-only change
===================================

A fix found after the masks are made must be done in metal alone, with the
same cells in the same places, taps and fill included, and only wires and
vias changed. Release 1.1 has no spare cells, so no such fix is possible on
it. Two layouts provide for one, both with ``clk`` at 0.937 ns and under the
limits of ``rda``:

- ``rda_spare``, the spare cell base, has revision 2's function and adds
  clusters of spare cells to revision 2's routed layout (release 1.1).
- ``rda_metal``, revision 3, is a metal-only change of the base. ERRLOG[s]
  reads 0 while its valid bit is 0, and ID reads 0x52444103 (interface
  specification, Registers).

The base is built as a scripted stage on release 1.1's final DEF, so that
nothing of the start changes. No start cell moves, is resized or is
removed, no start wire changes, and only the spare and tie cells, their tie
nets and the fill around them are new. The fill is removed before the stage
and placed again at its end. The speed grade stays on revision 2 without
spare cells.

Cluster mix
-----------

A cluster holds 13 spare gates with 26 inputs, a tie-high cell and a tie-low
cell, 15 cells in all. Every cell is LVT (``_ASAP7_75t_L``). A cell is named
``spare_<NN>_<kind>`` after its cluster, and the cluster's tie net is
``spare_<NN>_low``.

=============  ========  =====================
cell           count     kind
=============  ========  =====================
``INVx1``      2         ``inv_0``, ``inv_1``
``BUFx2``      2         ``buf_0``, ``buf_1``
``NAND2x1``    1         ``nand_0``
``NAND2x2``    1         ``nand_1``
``NOR2x1``     1         ``nor_0``
``NOR2x2``     1         ``nor_1``
``AND2x2``     1         ``and``
``OR2x2``      1         ``or``
``AOI22x1``    1         ``aoi``
``OAI22x1``    1         ``oai``
``XOR2x1``     1         ``xor``
``TIEHIx1``    1         ``tiehi``
``TIELOx1``    1         ``tielo``
=============  ========  =====================

Revision 3 was derived on revision 2's final netlist before the mix was
fixed (Revision 3 below). It needs two OR2 gates at two points, and the
nearest cluster to each point is a different one. One OR2 in each cluster
therefore holds the fix, and the starting mix was kept.

Every input of the 13 gates is on the cluster's ``TIELOx1`` output, so that
no input floats. The ``TIEHIx1`` output and every gate output are open. The
tie-high cell is kept for a fix that needs a constant 1. A fix cuts each
spare input that it uses from the tie net.

Placement
---------

The base has 43 clusters and 645 cells, 1.37% of revision 2's 47,190
standard cells. The cells of a cluster lie in one row, within a window of
10 um.

Free sites are found from the database's rows and placed cells, with the
fill removed. These sites are taken out:

- the hard placement blockage of the keep-out,
- the macros' halos of 1 um,
- the macro row's pin channels, x 25.0 to 170.0 um and y 24.94 to 60.54 um
  with the halo,
- every site under a signal wire on M1 and one site beyond each side,
  because a spare's pins there would short to the wire.

The clusters are chosen among the free windows by a greedy cover of the
9,208 registers of the eleven control units. A register that few windows
reach is weighted higher.

Distance rule
-------------

Every register of the control units must lie within 20 um of the centre of
a cluster, measured Manhattan from the register's centre. The base's own
check measures the rule on the final DEF and refuses a copy with one cluster
taken out. The table gives the worst register of each unit on the base's
final DEF.

.. list-table::
   :header-rows: 1

   * - instance
     - unit
     - registers
     - worst (um)
     - worst register
     - nearest cluster
   * - ``u_regfile``
     - register file
     - 796
     - 19.76
     - ``word_q[128]``
     - ``spare_28``
   * - ``u_reg_port``
     - register port
     - 57
     - 18.47
     - ``addr_q[5]``
     - ``spare_37``
   * - ``u_tap``
     - TAP
     - 73
     - 17.04
     - ``state_q[1]``
     - ``spare_21``
   * - ``u_mbist``
     - BIST controller
     - 83
     - 19.63
     - ``g_stage[0].bist_rinv_q``
     - ``spare_20``
   * - ``u_sub0.u_release``
     - release, order FIFO and slot table, subchannel 0
     - 1,323
     - 22.11
     - ``raddr[23]``, in a pin channel
     - ``spare_14``
   * - ``u_sub1.u_release``
     - release, order FIFO and slot table, subchannel 1
     - 1,323
     - 20.90
     - ``raddr[22]``, in a pin channel
     - ``spare_22``
   * - ``u_sub0.u_queue``
     - return queue, subchannel 0
     - 1,334
     - 19.98
     - ``head_data_q[245]``
     - ``spare_40``
   * - ``u_sub1.u_queue``
     - return queue, subchannel 1
     - 1,334
     - 19.60
     - ``g_entry[1].entry_q[264]``
     - ``spare_39``
   * - ``u_sub0.u_tracker``
     - tracker, subchannel 0
     - 1,435
     - 19.76
     - ``g_entry[14].phase_q[0]``
     - ``spare_17``
   * - ``u_sub1.u_tracker``
     - tracker, subchannel 1
     - 1,435
     - 19.36
     - ``g_entry[52].search_q[2]``
     - ``spare_15``
   * - ``u_intake``
     - command intake
     - 15
     - 24.60
     - ``push0``, in a pin channel
     - ``spare_14``

Every register outside the pin channels meets the rule, and the worst lies
at 19.98 um. The 12 registers inside the channels lie 20.20 to 24.60 um from
the nearest cluster and are a listed miss of the check:

- ``u_sub0.u_release``: ``raddr[15]``, ``raddr[18]``, ``raddr[23]``,
  ``raddr[25]``, ``ren[2]`` and ``ren[3]``,
- ``u_sub1.u_release``: ``raddr[22]``, ``raddr[27]``, ``raddr[29]``,
  ``raddr[31]`` and ``ren[3]``,
- ``u_intake``: ``push0``.

They sit 40 to 49 um high in channels whose free sites the wrapper logic and
its wires take. No free window outside the channels lies within 20 um of
them, the nearest being 20.06 to 22.11 um away. Windows inside the channels
were tried as a fallback and gained nothing. In a run with stricter track
rules, 46 registers lay beyond the limit both with and without them. A fix
at one of these registers reaches up to 24.60 um to its cluster.

Tie nets
--------

The router's incremental mode on a routed layout also moves untouched
neighbours and clock trunks (design review, M2), so the stage does not route
that way. A session read from the patched DEF makes every other signal net
(49,390 nets, 966,800 shapes) special wiring of its own net and routes only
the 43 tie nets. Their wires are then spliced into the patched DEF as text,
so no other net's wiring changes.

The tie nets were planned on M1 and M2. They route on M1 to M3, because
neither plan on M1 and M2 alone routed clean:

.. list-table::
   :header-rows: 1

   * - plan
     - cluster rows
     - tie layers
     - result
   * - 1
     - two
     - M1, M2
     - 217 router violations, from M1 wires across the rails and shorts to
       held wires
   * - 2
     - one, with a free M2 track required over each cluster
     - M1, M2
     - 95 violations on 45 clusters, and 42 registers out of reach (worst
       23.1 um), since the track rule left too few windows
   * - 3
     - one
     - M1 to M3
     - 4 of 44 clusters failed the first route. Their windows were left out
       and the other clusters kept, and the second plan routed clean with 43.

Plan 3 is built. In an earlier build of it, 39 of the 44 tie nets used M3.

Sign-off of the base
--------------------

The base has its own sign-off configuration with revision 2's RTL and
bench. Its frozen table keeps the ports, pins, pin order, outline, clock tree
and placement of revision 2's final DEF. The spare and tie cells are added
cells, which neither the placement nor the clock tree item counts as a
change, so the table lists no exception. The sign-off refuses an exception
that is not used. The goals allow no cell removed, moved or resized, and no
net rerouted but the 43 new tie nets. The spares drive nothing, so the base's final netlist must be
equal to revision 2's with the registers paired by name, and a copy with two
gate inputs swapped must be refused.

========================================================  ==============================
figure                                                    result
========================================================  ==============================
frozen check, early sign-off                              6 of 6 items
equivalence with revision 2's synthesized netlist, early  passed
final netlist against revision 2's final netlist          equal, faulty twin refused
setup at SS and hold at FF, record-spare                  +110.1 ps and +6.1 ps (release
                                                          1.1: +108.9 ps and +6.1 ps)
functional power at SS, record-spare                      78.01 mW (release 1.1: 78.0)
static drop, VDD and VSS, record-spare                    1.54% and 1.87%
========================================================  ==============================

Reach of a metal fix
--------------------

A metal fix on the base can change the combinational next state of
existing registers, or an output, with up to 13 gates of one cluster, or
more from neighbouring clusters, within about 20 um of the registers of the
control units. The tie cells of a cluster give constants, and its buffers
can repair slew or timing.

It cannot add a register or any other state, change a clock tree or a clock
gate, add or move a port, change the scan chains or a macro, or change the
wide data paths (return data, decoders, rotators), near which no cluster
lies.

No spare registers are placed. Full scan puts every register on a chain,
and the base keeps revision 2's chains, clock trees and hold repair
unchanged, so a spare register would be untested and without a clock. A fix
that needs a new register is therefore outside the reach of a metal change
on this base.

Revision 3
----------

Revision 3 changes two reads of the register file in the ``clk`` domain.
ERRLOG[s] reads 0 in every bit while its valid bit is 0, with its fields
stored and loaded as before, and ID reads 0x52444103. Its RTL and bench
patches are kept in metal/, which make applies after the patches of eco/ to
a copy of its own, so the ECO of revision 2 never reads them.

The patch is written where revision 2's final netlist has one net that
serves the whole change. Masking the 24 field bits where the register file
selects them would change the cones of 24 registers (design review, M1).
The read stage instead returns 0 also when ``addr_q[5:3]`` is 6, the error
log group, and the registered valid bit ``word_q[6][31]`` is 0. That is
equal at the port, since bit 31 is the valid bit. ID bit 0 takes the decode
of ``addr_q[2:0] == 0`` that ID's other set bits use.

The two points were found by hand in revision 2's final netlist:

- The read multiplexer has no single zero net. It selects each group by an
  active-low select and reads 0 with every select off, which ``write_q`` or
  a nonzero ``addr_q[7:6]`` causes. The select of the error log group is net
  ``_29777_``, the output of ``_57147_`` (``OR3x1``) over the QN outputs of
  ``addr_q[4]`` and ``addr_q[5]`` and a decode of ``addr_q[3]`` with
  ``write_q`` and ``addr_q[7:6]``. The buffer ``rebuffer998`` (``BUFx4``)
  drives it to the 32 read bits. ``word_q[223]`` is ``word_q[6][31]``, and
  its QN is the inverted valid bit. An OR2 between ``_57147_/Y`` and
  ``rebuffer998/A``, with ``word_q[223]/QN`` as its second input, holds the
  select off while the valid bit is 0.
- The D input of ``word_q[0]`` is ``eco2__30022_``, driven by the ``AO32x1``
  ``eco2__57514_`` of revision 2's ECO. The decode of ``addr_q[2:0] == 0`` is
  net ``_29958_`` from ``_57328_`` (``INVx2``), which drives ``word_q[30]``,
  ``[28]``, ``[25]`` and ID's other set bits (17 loads). An OR2 of the two
  nets into ``word_q[0]/D`` sets ID bit 0.

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - input A
     - input B
     - output net, load
     - distance to its pins
   * - ERRLOG mask
     - ``spare_37_or`` (``OR2x2``)
     - ``_29777_``, error log select
     - ``_07247_``, ``word_q[223]`` QN
     - ``metal_errlog``, ``rebuffer998/A``
     - 16.74 um
   * - ID bit 0
     - ``spare_28_or`` (``OR2x2``)
     - ``eco2__30022_``, former D of ``word_q[0]``
     - ``_29958_``, decode of ``addr_q[2:0] == 0``
     - ``metal_id0``, ``word_q[0]/D``
     - 8.61 um

The distance runs from the spare to the centre of the pins that it
connects. The stages of the metal change are these:

#. The patched RTL is synthesized with the script and constraints of
   release 1.0.
#. The ECO cone is found by an equivalence run of the base's final netlist
   against that netlist, registers paired by name. 32 registers differ,
   ``u_regfile.rdata_q[30:0]`` and ``u_regfile.word_q[0]``, and with their
   data inputs cut the rest is equivalent. ``rdata_q[31]`` does not differ,
   because the valid bit reads 0 in both revisions.
#. Each gate of the fix is mapped onto the nearest free spare of its kind.
   Its inputs are cut from the tie net, and the start pins
   ``rebuffer998/A`` and ``u_regfile.word_q[0]/D`` move onto the new nets.
#. Only the changed nets are routed, with every other wire held as in the
   base, on M2 and M3 with vias into the M1 pins. M2 to M4 is the fallback.
   Eight nets are routed: ``_07247_``, ``_29777_``, ``_29958_``,
   ``eco2__30022_``, ``spare_28_low``, ``spare_37_low``, ``metal_errlog``
   and ``metal_id0``. Each tie net loses the two inputs that the fix uses.
   M2 and M3 closed at the first try. So that revision 3's abstract
   obstructs nothing that the base's leaves free, the areas that the base's
   abstract leaves free on M2 to M4 within 5 um of the changed nets' cells,
   grown by 0.1 um, are routing blockages of that session. Its violations
   between held wires and those blockages are not in the layout and are not
   counted, while any violation on a routed net fails the stage. A route
   without the blockages obstructed 4.6 um2 of M3 that the base leaves free.
#. The release's ECO stage times the result in check mode alone, in
   ``func``, ``shift`` and ``capture`` at SS and FF. No cell may be sized,
   added, moved or removed, so the stage does not size or insert, and a miss
   is mended with another spare in the fix (design review, M3).
#. The netlist is written with the fill and every cell as the base has
   them, and the base's chain definitions are kept.

Revision 3's sign-off keeps the base layers, ports, pins, pin order, outline
and the wires of M5 to M9 against the base's final DEF, with no exception.
Its goals allow no cell added, removed, moved or resized.

==========================================================  ================================
figure                                                      result
==========================================================  ================================
worst setup and hold, ECO stage in check mode               +94.0 ps and +6.1 ps
slew, capacitance, fanout and antenna misses                none
frozen check against the base, early sign-off               14 of 14 items
final netlist against revision 3's synthesized netlist      equal, faulty twin refused
equivalence in the early sign-off                           passed
setup at SS and hold at FF, record-metal                    +108.9 ps and +6.1 ps
==========================================================  ================================

The mask list comes from a layer-by-layer comparison of the base's and
revision 3's GDS. Seven layers from M1 to M4 differ, and every layer below
M1 and every layer from V4 to M9 is equal (integration notes, Spare cell
base and revision 3). M4 and V3 differ only where three rerouted nets
(``_07247_``, ``_29958_`` and ``eco2__30022_``) lost their old M4 segments.
The comparison refuses a copy of the base's GDS with one tap cell moved by
one site (0.054 um), in which 12 base layers differ.

Area derivative
===============

The block is placed twelve times in the socket, so area saved in the block
is saved twelve times over. The area derivative ``rda_compact`` has
revision 3's function (release 1.0's RTL with the patches of revisions 2
and 3, ID 0x52444103) and its bench, and no RTL change of its own. Its
layout is built by the whole flow from revision 3's synthesized netlist
into a smaller 2:1 outline, with spare clusters from the start. It runs
``clk`` at 0.937 ns under the limits of ``rda``, with the outline goal
lowered to 17,000 um2. The ports, their edges and their order along each
edge are release 1.0's.

Outline
-------

A 2:1 core of whole rows and sites has n rows of 0.27 um and 10n sites of
0.054 um, 0.1458 n^2 um2. The floorplan script takes the largest such core
at or above the starting utilization, so it rounds the row count down.
Release 1.0 keeps its own rule (54%, nearest row), and both run from the
same script with the utilization and the rounding as settings.

=====================================  =================  =================
figure                                 release 1.0        derivative
=====================================  =================  =================
cells, flops as scan flops             7,333.2 um2        7,339.6 um2
macros                                 2,809.0 um2        2,809.0 um2
starting utilization, rule             54%, nearest row   60%, rows down
rows                                   359                340
die and core                           193.86 x 96.93 um  183.6 x 91.8 um
area                                   18,790.8 um2       16,854.5 um2
utilization at floorplan               53.97%             60.21%
=====================================  =================  =================

The derivative is 10.3% smaller than release 1.0. At 60% the locked goal of
17,000 um2 admits 340 or 341 rows, so it holds for cell areas up to about
7,420 um2. The floorplan check holds the derivative at or above 60.0% and
refuses the next 2:1 core, one row and ten sites more (59.86%).

Macro row and bands
-------------------

The macro row keeps release 1.0's place: x 25.0 to 169.0 um with the first
pin channel, bottom edges at 25.92 um, top edges at 59.52 um. The DFI pins
of each lane group keep their x positions and pitch under their macro, and
the 10.26 um of width come off the east strip, which is 14.6 um wide. Only
the north band is lower, 32.3 um against 37.4 um.

Scaled from release 1.0's band cell areas, the north band would have planned
at about 68% and the south band at about 57%. The first placement measured
the bands at 61.8% and 61.9%, because global placement spread the return
logic over both bands (table). Lowering the row would only have moved cells
into the south band, whose edge carries the 650 DFI pins and is the
block's congestion risk, so the row stays and no unit is moved. The free
area of each band is its area outside the keep-out, macros and channels.

=====================  ===========  ===========  ===========  ===========  ===========
band                   free area,   free area,   cells at     cells at     final,
                       release 1.0  derivative   placement,   placement,   derivative
                                                 release 1.0  derivative
=====================  ===========  ===========  ===========  ===========  ===========
south (y < 59.54 um)   6,080 um2    5,469 um2    52.9%        61.9%        64.5%
channels (10)          2,029 um2    2,029 um2    37.6%        41.9%        44.6%
north                  7,248 um2    5,922 um2    52.9%        61.8%        63.1%
=====================  ===========  ===========  ===========  ===========  ===========

The final column counts the cells before the fill. The density budget of
each band is 66% of its free area at the last stage before the fill, the
placer's target density (below) plus one point, and 50% for the channels.
The south band's budget also holds its global-route congestion at
placement: the 99th percentile of its gcells at most 80% used and none over
100%. The first placement measured 73.5% and none, against 73.0% and none
on release 1.0's placement.

Placement density
-----------------

The placer's target density is derived from the free rows. The rows hold
12,484.1 um2 after the keep-out and the macros with their halos, the taps
take 119.5 um2, and the 7,339.6 um2 of cells give a uniform density of
0.5936. The target is that plus a margin of 0.06, 0.6536. The margin is the
growth of the cells from global placement to the final layout (port
buffers, repair, clock trees, hold cells and spares), which release 1.0
measured at 9.9% and the derivative at 9.7%, so the final cells just fill
the target. Release 1.0's fixed 0.60 would lie below the derivative's
uniform density of the free rows.

Detailed placement is followed by an annealing step that improves wire
length. In the derivative no cell may move farther than 10 rows (2.7 um)
in it. Unbounded, it let control registers move up to 8.88 um from the spare
stage to the final DEF, against 4.65 um bounded, for the same 4.8% of wire
length.

Pins on the short edges
-----------------------

The 117 pins of the register port, the TAP and the test ports stand on the
east edge from 1 um above the macro row's top edge to 1 um below the die's
top edge, 60.52 to 90.80 um, in release 1.0's order. They stand 0.258 um
apart on average against 0.303 um in release 1.0, and a pin that would lie
on a rail's track steps two tracks aside, so the closest two are one M4
track (0.048 um) apart. The 15 command pins stay on the west edge at 30.40
to 44.41 um above the keep-out. The first markers of the detailed route
were read for M4 at that edge (run record Area derivative rda_compact).

Power grid
----------

The grid is built by the same script and its straps count from the core's
origin, so the M9 straps stand where release 1.0 has them, VDD at x = 4.2 +
6.4n and VSS at x = 1.0 + 6.4n up to 180.2 um. The bumps of the (25, 25) um
alignment on the 50 um pitch fall at x = 25, 75, 125 and 175 um and y = 25
and 75 um. Each one's 16 um square lies inside the die (the last ends at
183.0 um and 83.0 um), so the sign-off's feed points are release 1.0's: every
2 um along each M9 strap under a bump, 72 points for VDD and 64 for VSS.
The MBIST drop check derives its bumps from the die and finds the same
eight.

Hold repair
-----------

Release 1.0 carries hold cells on ends that already met the 5 ps margin,
padded by the global-route session's repair (run record Hold cells on the
aligners' data pins). In the derivative every hold repair fixes the ends
that miss the margin and pads none that meets it. The repair on the routed
layout keeps the 5 ps margin of the earlier stages, where the releases
use 2 ps. Hold at FF stays at or above 0 in every mode.

Spare cells
-----------

The derivative carries the cluster mix of the spare cell base, with its own
tie cells, names and ``dont_touch``, and the same distance rule: every
register of the eleven control units within 20 um of a cluster's centre on
the final DEF, with no list of exceptions. The clusters are placed after
global placement and fixed before the scan stitch and detailed placement,
which legalizes the other cells around them.

Registers move after the spare stage, in legalization, the clock tree
stage and repair, so the cover is planned at 20 um less the largest move
of a control register from the spare stage to the final DEF. That move is
5.73 um with revision 4's cells (run record-r4), so the margin is 6.0 um
and the cover is planned at 14.0 um.

A cluster (about 5.3 um of one row) does not fit a pin channel's free rows
(about 4 um), and no cluster is placed in a channel. Each channel that
holds control registers gets a cluster at each mouth that serves them, in
the first free row beyond the macros' halo (y 24.57 um south, 60.75 um
north), centred on the mean x of the registers in that half. With revision 4's
cells nine of the ten channels hold control registers in both halves and
the one at x 39.40 um in its south half alone, so there are 19 mouth
clusters. Registers near the middle of a channel lie about 18 um from
either mouth, beyond the planned reach, and the final DEF must still hold
them within 20 um.

The derivative's sign-off keeps the ports and the pin order against
release 1.0's final DEF and has no goal on cells added, moved or rerouted.
It proves the final netlist equal to the synthesized netlist of the RTL
that it carries, revision 4's. The
figures are in the run record Area derivative rda_compact.
