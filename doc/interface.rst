====================================
Rathenow-RDA interface specification
====================================

Rathenow-RDA is seen through the DFI read data of two subchannels from the
PHY, the command port from the scheduler, one return port per subchannel to
the fabric, the register port, the TAP and the test ports. Its structure,
floorplan and clocking are in the specification.

Ports
=====

Directions are I for input and O for output. Widths are in bits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - I
     - 1
     -
     - core clock, 0.937 ns
   * - ``rst_n``
     - I
     - 1
     - asynchronous
     - core reset, active low
   * - ``dfi0_rddata``, ``dfi1_rddata``
     - I
     - 320
     - ``clk``
     - beat b of lane l at bit 80*(b/2) + 40*(b%2) + l
   * - ``dfi0_rddata_valid``, ``dfi1_rddata_valid``
     - I
     - 4
     - ``clk``
     - bit p is the valid of phase p (beats 2p and 2p+1)
   * - ``cmd_valid``
     - I
     - 1
     - ``clk``
     - command valid
   * - ``cmd_slot``
     - I
     - 6
     - ``clk``
     - command slot
   * - ``cmd_rank``
     - I
     - 3
     - ``clk``
     - rank, selects the latency
   * - ``cmd_bg``
     - I
     - 3
     - ``clk``
     - bank group, recorded for the error log
   * - ``cmd_sub``
     - I
     - 1
     - ``clk``
     - subchannel
   * - ``cmd_ready``
     - O
     - 1
     - ``clk``
     - flop output
   * - ``ret0_valid``, ``ret1_valid``
     - O
     - 1
     - ``clk``
     - flop output
   * - ``ret0_data``, ``ret1_data``
     - O
     - 256
     - ``clk``
     - data bit i of beat b at bit 32*b + i
   * - ``ret0_slot``, ``ret1_slot``
     - O
     - 6
     - ``clk``
     - slot of the command
   * - ``ret0_last``, ``ret1_last``
     - O
     - 1
     - ``clk``
     - 1 on the second half-burst
   * - ``ret0_status``, ``ret1_status``
     - O
     - 2
     - ``clk``
     - transfer status
   * - ``ret0_ready``, ``ret1_ready``
     - I
     - 1
     - ``clk``
     - fabric ready
   * - ``reg_clk``
     - I
     - 1
     -
     - register port clock, 5.0 ns
   * - ``reg_rst_n``
     - I
     - 1
     - asynchronous
     - register port reset, active low
   * - ``reg_req``
     - I
     - 1
     - ``reg_clk``
     - four-phase request
   * - ``reg_write``
     - I
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - I
     - 8
     - ``reg_clk``
     - word address of a 32-bit register
   * - ``reg_wdata``
     - I
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - O
     - 1
     - ``reg_clk``
     - flop output
   * - ``reg_rdata``
     - O
     - 32
     - ``reg_clk``
     - flop output, stable while ``reg_ack`` is high
   * - ``tck``
     - I
     - 1
     -
     - TAP clock, 20.0 ns
   * - ``trst_n``
     - I
     - 1
     - asynchronous
     - TAP reset, active low
   * - ``tms``
     - I
     - 1
     - ``tck`` rising
     - test mode select
   * - ``tdi``
     - I
     - 1
     - ``tck`` rising
     - test data in
   * - ``tdo``
     - O
     - 1
     - ``tck`` falling
     - test data out
   * - ``tdo_en``
     - O
     - 1
     - ``tck`` falling
     - high in Shift-IR and Shift-DR
   * - ``test_mode``
     - I
     - 1
     - static
     - test mode
   * - ``scan_en``
     - I
     - 1
     - static in function
     - scan shift enable
   * - ``scan_in``
     - I
     - 16
     - shift clock
     - chain inputs, unused in the RTL before stitching
   * - ``scan_out``
     - O
     - 16
     - shift clock
     - chain outputs, 0 in the RTL before stitching

Transfers and timing
====================

A transfer on the command port or on a return port happens at a rising edge
of ``clk`` at which valid and ready are both high. ``cmd_ready`` is a
register output and never depends on the current command. On a return port
the block holds ``ret<s>_valid`` and every field stable until the transfer.
A reset is the only exception, in which ``ret<s>_valid`` falls without a
transfer. ``ret<s>_ready`` may change at any edge. While ``ret<s>_valid`` is
low, every return field holds its value from the last transfer on that port.
After a core reset ``ret<s>_slot``, ``ret<s>_last`` and ``ret<s>_status`` are
0, and ``ret<s>_data`` holds an undefined value that does not change until the
first transfer. The fields can change without a transfer only from the third
``clk`` edge after ``rst_n`` falls to the fourth edge after it rises. The DFI
port has no handshake, and the block samples its data and valids at every
edge.

Edge k is the k-th rising edge of ``clk``. DFI cycle k is the DFI data and
valids that the block samples at edge k. Phases are counted in tCK as
t = 4k + p for phase p of DFI cycle k. A command accepted at edge a is due at
phases t0 to t0+7, with t0 = 4a + L, where L is the latency register
``LAT<s>[r]`` in force for that command's subchannel s and rank r. Beat j
(0 to 15) of the burst is on phase t0 + j/2 (integer division), as DFI beat
2p + (j%2) of that phase's cycle, with p = (t0 + j/2) mod 4. Half 0 is beats
0 to 7 (phases t0 to t0+3), and half 1 is beats 8 to 15 (phases t0+4 to
t0+7).

The idle latency is the edge at which the first return transfer of a burst
is sampled, minus the edge that samples the DFI cycle holding the burst's
first beat, with the channel otherwise idle and ``ret<s>_ready`` high. It is
7 cycles for every start phase, against the limit of 8. The testbench prints
``FIGURE idle_latency_cycles N`` with the worst over start phases 0 to 3.

Each subchannel sustains one burst every two cycles with ``ret<s>_ready``
high, and its return port then carries a transfer in every cycle. The figure
``FIGURE channel_gbps X`` counts 64 bytes (data bits only) per burst over both
subchannels, divided by the window from the first to the last return
transfer of a steady-state run (last transfer edge minus first transfer edge
plus one period), in units of 10^9 bytes per second. The run holds at least
2,000 bursts per subchannel, and the goal is at least 68.0.

Commands
========

``cmd_ready`` is a flop, loaded at every edge with the AND of the core's port
enable (``port_en``, see the specification, Resets), the inverse of BIST
requested or active, and the credit flags of both subchannels. A subchannel's
credit flag is itself a flop, high when its order FIFO has at least 3 of its
``DEPTH`` (64) entries free after the current edge. A command takes an entry
at the edge after its acceptance and frees it when the release issues the read
of its half 1, which for a busy-slot burst comes no earlier than its due time.
Full rate at the maximum latency never drops ``cmd_ready``. Because
``cmd_ready`` cannot depend on ``cmd_sub``, a subchannel short of free entries
holds it low for commands to both. ``cmd_sub`` selects the subchannel,
``cmd_rank`` the latency and ``cmd_slot`` the slot under which the burst is
returned. Each subchannel returns its bursts in the order in which their
commands were accepted, and otherwise the two subchannels are independent.
Slots are per subchannel, so slot 5 of subchannel 0 and slot 5 of subchannel 1
are unrelated.

A slot is pending from the acceptance of a command to it that is not busy
until the release reads that command's half 1. A command to a pending slot (a
busy slot) is accepted and its burst is still due, so its phases are not
unexpected. Nothing of it is written, and it returns in order as two transfers
(``ret<s>_last`` 0 then 1) with its slot, status 3 and data 0. It counts one
protocol error, and the pending burst of that slot is returned unaffected. A
command accepted after the return port has transferred the slot's last
transfer is never busy. One accepted between the release's read of half 1 and
that transfer may be either (order free).

Return data and status
======================

Each burst returns as two transfers, half 0 (``ret<s>_last`` 0) and then
half 1 (``ret<s>_last`` 1), with ``ret<s>_slot`` equal to the command's slot.
``ret<s>_data[32*b + i]`` is the corrected data bit i of beat b of the half,
which is beat 8h + b of the burst for half h. ``ret<s>_ready`` may stay low
for any time. Bursts keep arriving and are buffered, and ``cmd_ready`` falls
once the subchannel has no free entry, so no data are lost.

Every beat is a 40-bit codeword, with lanes 0 to 31 carrying the data bits
and lanes 32 to 39 the check bits c0 to c7. The check bits are those of the H
matrix in the specification, Error correction. The syndrome is the XOR of
the received check bits with the check bits recomputed from the received
data.

.. list-table::
   :header-rows: 1

   * - ``ret<s>_status``
     - name
     - per beat
   * - 0
     - clean
     - zero syndrome
   * - 1
     - corrected
     - syndrome equal to data column i, data bit i flipped, or a syndrome of
       weight 1 (a check-bit error), data unchanged
   * - 2
     - uncorrectable
     - any other syndrome, data returned uncorrected
   * - 3
     - missing
     - the burst failed the valid check or was a busy slot, data 0

The status of a transfer is the worst over its 8 beats, in the order missing,
uncorrectable, corrected, clean. With ``CTRL.ecc_en[s]`` at 0, subchannel s
returns the data raw with status 0 or 3 only, and the corrected and
uncorrectable counters and the error log of that subchannel are not updated.

Valid check
===========

A burst passes the valid check only if all of the following hold. Otherwise
both of its transfers return status 3.

#. The valids of all eight of its phases t0 to t0+7 are high.
#. The valid of phase t0-1 is low, unless phase t0-1 belongs to another due
   burst.
#. The valid of phase t0+8 is low, unless phase t0+8 belongs to another due
   burst.
#. Its phases overlap no other due burst's phases. Both bursts of an
   overlapping pair fail.
#. If phase t0-1 belongs to another due burst, that burst passed its check.
   A failure therefore spreads forward along a gapless chain of bursts and
   stops at the next burst whose phase t0-1 is not due, which rule 2 checks
   directly.

Busy-slot bursts and overlapping bursts are due bursts. A busy-slot burst
takes part in the check like any other, and it can pass although it returns
missing. The unexpected counter of a subchannel increments once for every
phase whose valid is high while no burst is due at that phase (up to 4 per
cycle), and the data of that phase are dropped.

Two half-bursts start in one cycle only when bursts overlap. The one announced
first is written and the other is not, and both bursts are missing by rule 4.
An overlap counts one protocol error for each burst that overlaps an
earlier-due burst, or one due at the same phase and accepted earlier. Only a
burst that starts in the same cycle as another due burst can be announced too
late for the aligner. It is not written and both of its halves return missing,
and it takes part in the check of every other burst as a due burst. No
overlap, busy slot or lost burst ever blocks the release or holds
``cmd_ready`` low for good.

Counters and error log
======================

Each subchannel has five 16-bit saturating counters, listed in the register
map: corrected transfers (status 1), uncorrectable transfers (status 2),
missing transfers (status 3, two for a missing burst), unexpected phases and
protocol errors (a busy slot, an overlap, a latency write below the minimum).
A transfer counts when it enters the return queue at an edge of ``clk``. Seen
from the register port, a read sampled at that edge or the next does not count
it yet, and the counter holds it from the second edge after it. A busy slot
counts from the third edge after its acceptance, and a latency write below the
minimum from the edge after the one at which it applies. Unexpected phases and
overlaps are judged 4 cycles after the edge that samples their DFI cycle. The
unexpected count is exact. The overlap count takes at most two overlaps at
each edge, and the rest at the following edges, so a read a few cycles after
a group of overlapping bursts may not hold all of them yet. It is exact
unless more than seven due bursts cover one phase or more than 17 overlaps
wait to be counted, and it can then come out short while every status stays
right. The unexpected
counter includes the phases of the DFI cycle sampled at edge k from edge k+7
on. A write of any data to a counter clears it.

The error log of a subchannel captures the first uncorrectable transfer after
the log was cleared, at its lowest uncorrectable beat. It holds the slot, the
rank and bank group of the command, the beat (0 to 15 within the burst) and
the syndrome of that beat. The log is loaded one cycle after the transfer's
uncorrectable event, so a read sees it from the edge after the one at which
the counter takes that event. A write of any data to the log clears only its valid
bit, and the other fields keep their values.

Registers
=========

``reg_addr`` is a word address. Unmapped addresses read 0 and ignore writes,
bits outside the listed fields read 0, and a write to a read-only register
is ignored unless the table says that it clears. Subchannel s's counters are
at 0x20 + 8s to 0x24 + 8s.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x52444104
     - constant
   * - 0x01
     - CTRL
     - RW
     - 0x00000003
     - [1:0] ``ecc_en[s]``
   * - 0x02
     - STATUS
     - RO
     - 0x00000003
     - [0] subchannel 0 idle, [1] subchannel 1 idle, [2] BIST requested or
       active, [3] BIST done, [4] ERRLOG[0] valid, [5] ERRLOG[1] valid
   * - 0x10 + r
     - LAT0[r], rank r 0 to 7
     - RW
     - 64
     - [7:0] latency of subchannel 0, rank r, in tCK
   * - 0x18 + r
     - LAT1[r]
     - RW
     - 64
     - [7:0] latency of subchannel 1, rank r, in tCK
   * - 0x20 + 8s
     - CNT_CORR[s]
     - RO, write clears
     - 0
     - [15:0]
   * - 0x21 + 8s
     - CNT_UNCORR[s]
     - RO, write clears
     - 0
     - [15:0]
   * - 0x22 + 8s
     - CNT_MISSING[s]
     - RO, write clears
     - 0
     - [15:0]
   * - 0x23 + 8s
     - CNT_UNEXP[s]
     - RO, write clears
     - 0
     - [15:0]
   * - 0x24 + 8s
     - CNT_PROTO[s]
     - RO, write clears
     - 0
     - [15:0]
   * - 0x30 + s
     - ERRLOG[s]
     - RO, write clears valid
     - 0
     - [31] valid, [29:24] slot, [22:20] rank, [18:16] bank group, [11:8]
       beat, [7:0] syndrome

The table gives revision 4, which the ID register names. Revision 4 reads as
revision 3 except for its ID. Revisions 1 to 3 differ from it in the reads
below, and they can misjudge bursts that the tracker announces too late (Valid
check).

.. list-table::
   :header-rows: 1

   * - read
     - revision 1
     - revision 2
     - revision 3
     - revision 4
   * - ID
     - 0x52444101
     - 0x52444102
     - 0x52444103
     - 0x52444104
   * - STATUS bits 5 and 4
     - 0
     - valid bits of ERRLOG[1] and ERRLOG[0]
     - valid bits of ERRLOG[1] and ERRLOG[0]
     - valid bits of ERRLOG[1] and ERRLOG[0]
   * - ERRLOG[s] while its valid bit is 0
     - bit 31 is 0, the other fields as stored
     - bit 31 is 0, the other fields as stored
     - 0 in every bit
     - 0 in every bit

In revisions 3 and 4 the error log stores its fields, loads them at a
capture and keeps them through a clear as in revision 2, and only the read is
masked. A read of ERRLOG[s] returns 0 before the first capture, the captured fields
with bit 31 set from the edge at which a read first sees the valid bit set,
and 0 again after a clear, although the log still holds the fields of that
capture.

STATUS bit 4+s is the valid bit of ERRLOG[s], read-only and set and cleared
exactly as ERRLOG[s] bit 31 is, so that one read shows the error logs of both
subchannels. A write to STATUS clears nothing.

A subchannel is idle when its tracker, order FIFO, slot table and return queue
are empty. The minimum latency is 24 tCK. A write whose bits [7:0] are below
24 stores 24, which reads back, and increments that subchannel's
protocol-error counter once. The latency of a command is taken at its
acceptance, so a write never changes a burst in flight.

Register port
=============

Every access is a four-phase handshake.

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them stable while ``reg_req`` is high.
#. The block performs the access once and raises ``reg_ack`` with
   ``reg_rdata`` stable (the read data, 0 for a write). It holds ``reg_ack``
   high until ``reg_req`` falls.
#. The master lowers ``reg_req``, and the block lowers ``reg_ack`` at the
   first ``reg_clk`` edge that sees ``reg_req`` low.
#. The master starts the next access only after it has seen ``reg_ack``
   low.

Outside resets, ``reg_ack`` rises within 8 ``reg_clk`` cycles of ``reg_req``,
and Resets gives the bound for an access that starts as the front end leaves
reset. An access is performed once, except that a write interrupted by a core
reset is performed again after the reset (Coinciding requests). A latency or
control write applies from the edge at which the register file performs it,
which lies between the rise of ``reg_req`` and the rise of ``reg_ack``.

The front end takes an access at the first ``reg_clk`` edge that sees
``reg_req`` high. Where that edge directly follows the one at which ``reg_ack``
fell, it may take the access one ``reg_clk`` cycle later. A read samples the
register at the third ``clk`` edge after the ``reg_clk`` edge that takes the
access, or at the fourth where the request's synchronizer resolves late, and
returns the value that the register holds just after that edge.

Resets
======

Every reset input is active low and may be asserted at any time, alone or with
the others. ``rst_n`` and ``reg_rst_n`` may also be released at any time, and
``trst_n`` is released as its row in the table below requires. ``rst_n`` and
``reg_rst_n`` are synchronized in their own clock. Their handshake outputs
fall at the third or fourth edge of that clock after the reset falls, and the
logic behind them is reset one edge later. A command accepted up to the edge
at which ``cmd_ready`` falls is lost with the other commands in flight, and a
return transfer completed at that edge is valid. No handshake output changes
except just after a rising edge of its own clock. ``trst_n`` resets the TAP
asynchronously, with or without ``tck``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - seen during the reset
     - seen after it
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``cmd_ready`` and ``ret<s>_valid`` low, DFI valids ignored and not
       counted. A register access forwarded to the core waits with
       ``reg_ack`` low. The TAP runs, and BIST_STATUS reads 0.
     - Every command accepted before the reset is lost and never returned,
       and valids of its burst count as unexpected. Registers hold their
       reset values, counters and logs 0. A waiting register access is
       performed after the defaults and then acknowledged. ``cmd_ready`` may
       rise from the fifth edge after ``rst_n`` rises and rises by the
       sixth, unless BIST or a full subchannel holds it low.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - ``reg_ack`` low. The access in progress is abandoned, and a write may
       or may not have taken effect (order free). Traffic, registers and TAP
       are unaffected.
     - An access whose ``reg_req`` rises after ``reg_rst_n`` has risen is
       served, including one in the first ``reg_clk`` cycle after, and so is
       one whose ``reg_req`` is still high when the front end leaves reset,
       as a new access. Such an access is taken from the fifth ``reg_clk``
       edge after ``reg_rst_n`` rises, or the sixth where the reset
       synchronizer resolves late, and ``reg_ack`` rises within 8
       ``reg_clk`` cycles of the later of the rise of ``reg_req`` and the
       fourth edge after ``reg_rst_n`` rises.
   * - ``trst_n``
     - 20 ns, no clock needed
     - TAP in Test-Logic-Reset, IR holding IDCODE, BIST_CTRL.start 0,
       ``tdo_en`` and ``tdo`` low, with or without ``tck``. Traffic and
       registers are unaffected, and a requested or running BIST completes.
     - ``trst_n`` rises only while ``tms`` is 1 or ``tck`` is stopped. The
       TAP then leaves Test-Logic-Reset at the first rising ``tck`` edge with
       ``tms`` low. BIST status, done and fail included, is readable.

A BIST start bit that is still set when ``rst_n`` ends does not start the
BIST again. The core acts only on a 0-to-1 change of the start bit that it
sees while both it and the TAP are out of reset.

Memory BIST
===========

The TAP starts the BIST by loading 1 into BIST_CTRL.start when it was 0. The
core then sets BIST-requested, and ``cmd_ready`` falls at the next edge. One
cycle later the core waits until its intake, trackers, order FIFOs, slot
tables and return queues are empty. The return queues drain only as
``ret<s>_ready`` allows, and every accepted burst is returned with its data
and status as usual. The core then sets BIST-active and runs March C- with
seven backgrounds on all ten macros at once. The specification, Memory BIST,
gives the algorithm and the time from the start to done. The core then clears
requested and active, sets done with one fail bit per macro, and
``cmd_ready`` returns if nothing else holds it low. Done and fail stay until
the next start or ``rst_n``.

Fail bit m belongs to macro m = 5s + j, which is macro j (0 to 4) of
subchannel s and holds lanes 8j to 8j+7. While the BIST is requested or
active, the register port works, STATUS bit 2 is set and a further start is
ignored. While it is active, DFI valids count as unexpected.

TAP
===

The TAP follows IEEE 1149.1 for its state machine. ``tdi`` and ``tms`` are
sampled on the rising edge of ``tck``, and ``tdo`` and ``tdo_en`` change on
the falling edge. ``tdo_en`` is high in Shift-IR and Shift-DR only, and
``tdo`` is 0 while ``tdo_en`` is low. Registers shift least significant bit
first. The IR is 4 bits and captures 4'b0001. It is loaded on the falling
edge of ``tck`` in Update-IR, and after Test-Logic-Reset it holds IDCODE.
BIST_CTRL is loaded on the falling edge in Update-DR, and Test-Logic-Reset
clears its start bit. The block has no boundary-scan register, since its
ports are inside the chip, so the instructions that need one select BYPASS.

.. list-table::
   :header-rows: 1

   * - IR
     - register
     - length
     - content
   * - 4'b0001
     - IDCODE
     - 32
     - 0x0DA50001 (version 0, part 0xDA50, manufacturer 0, bit 0 = 1)
   * - 4'b1000
     - BIST_CTRL
     - 1
     - [0] start. Capture-DR loads the current value and Update-DR loads the
       shifted value.
   * - 4'b1001
     - BIST_STATUS
     - 13
     - [0] waiting (requested and draining), [1] active, [2] done,
       [12:3] fail[9:0]
   * - 4'b1111 and every other code
     - BYPASS
     - 1
     - captures 0

Capture-DR loads the status bits as the core held them two or three ``tck``
cycles earlier. A test reads fail after done is seen.

Test mode
=========

``test_mode`` and ``scan_en`` are 0 in function. In shift (``test_mode`` 1,
``scan_en`` 1) the sixteen chains run from ``scan_in[c]`` to ``scan_out[c]``
with ``clk``, ``reg_clk`` and ``tck`` driven from one tester clock, and
``trst_n`` must stay high. ``scan_out`` is 0 while ``scan_en`` is 0. With
``test_mode`` 1 the read register of every macro wrapper captures, instead of
the read data, the macro's write data pins combined by XOR with the 16-bit
value {``ren``, ``wen``, ``raddr[6:0]``, ``waddr[6:0]``} in bits 15 to 0,
all taken at the macro's pins after the BIST multiplexer.

Coinciding requests
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - latency write and a command to that rank
     - A command accepted after ``reg_ack`` rises uses the new value, one
       accepted before ``reg_req`` rises the old. One accepted in between
       may use either (order free).
   * - CTRL write and traffic
     - Bursts whose first beat is sampled after ``reg_ack`` rises use the
       new ``ecc_en``. Bursts in flight when the write is performed may use
       either, chosen for each transfer (order free).
   * - counter event and clear in one ``clk`` cycle
     - The clear comes first, and the counter then holds the event (1, or
       up to 4 for unexpected phases).
   * - counter event and read in one ``clk`` cycle
     - The read returns the value before the event. Seen from the register
       port, every event is counted exactly once, before or after a clear.
   * - log load and log clear in one ``clk`` cycle
     - The clear comes first, and the log then holds that transfer.
   * - log load and a read of STATUS or ERRLOG[s] in one ``clk`` cycle
     - The read returns the valid bit as the log holds it just after the
       read's sampling edge, so a load at that edge reads 1. STATUS bit 4+s
       and ERRLOG[s] bit 31 sampled at one edge are always equal.
   * - log clear and a read of STATUS or ERRLOG[s]
     - Cannot meet. The clear is a register write, and the register port
       performs one access at a time, so a read samples the log either
       before the clear or after it.
   * - counter at 0xFFFF and a further event
     - The counter stays at 0xFFFF.
   * - command to a busy slot
     - Accepted, returned in order as two missing transfers with data 0,
       one protocol error. The pending burst is unaffected.
   * - two half-bursts starting in one cycle
     - The first announced is written, the other is not. Both bursts return
       missing and count protocol errors as given in Valid check.
   * - BIST start with traffic in flight
     - ``cmd_ready`` falls. Every accepted burst returns with its data and
       status, and the BIST then runs.
   * - BIST start while BIST is requested or active
     - Ignored.
   * - ``rst_n`` during a register access
     - A forwarded access waits and is performed after the reset, then
       acknowledged. A write whose ``reg_ack`` rose up to three ``clk``
       cycles before ``rst_n`` fell may be performed again after the reset,
       so that the register holds the written value or its default (order
       free). A read acknowledged up to three ``reg_clk`` cycles and four
       ``clk`` cycles after ``rst_n`` falls may return data from before the
       reset (order free).
   * - ``reg_rst_n`` during a register access
     - Abandoned, ``reg_ack`` low. A write may or may not have taken effect
       (order free).
   * - ``rst_n`` during a BIST start from the TAP
     - A start bit set while ``rst_n`` is low is ignored. One set within 8
       ``clk`` cycles after ``rst_n`` rises may or may not start the BIST
       (order free), and a later one does.
   * - ``rst_n`` during a BIST status read
     - BIST status reads 0 once the core is in reset. A read captured
       within 4 ``tck`` cycles of the core's reset edge may see either value
       for each bit (order free).
   * - ``trst_n`` during a BIST start from the TAP
     - If ``trst_n`` falls less than 4 ``clk`` cycles after the Update-DR
       that set start, the BIST may or may not start (order free). A BIST
       that has started completes.
   * - ``trst_n`` during a BIST status read
     - The read is abandoned and the core is unaffected.
   * - ``trst_n`` during any TAP scan
     - The TAP enters Test-Logic-Reset at once, and ``tdo_en`` falls.
   * - ``reg_rst_n`` during a TAP transfer, ``trst_n`` during a register
       access
     - No effect.
   * - ``rst_n`` in mid-traffic
     - ``cmd_ready`` falls, ``ret<s>_valid`` falls without a transfer, DFI
       valids are ignored, and every command accepted before is lost.
   * - ``reg_rst_n`` or ``trst_n`` in mid-traffic
     - No effect on the DFI, command and return ports.
   * - command and BIST start in one cycle
     - A command accepted at the edge at which the start is seen is drained
       and returned like every other accepted command.
