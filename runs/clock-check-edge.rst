Clock check on the rising edge
==============================

The project's clock check (``make check-clocks``, ``flow/check_clocks.tcl``) reads the insertion
delay of the rising edge at every clock pin of the final layout, in each mode at both corners, and
gives the skew and the spread of the port registers from it. On the release layout (build/flow,
``final.def`` sha256 starting 0320d252) it found no rising arrival at 9,268 ``clk`` pins in shift and
640 in capture. It read those pins on the falling edge instead and took half a period off, so the shift
and capture skew was derived and not measured. The shift hold report of release 1.0's sign-off
times these registers through the rising edge of their clock gate (slow corner, capture clock)::

    Endpoint: u_sub1.u_tracker.g_entry[61].search_q[7]$_DFF_P_
         1    1.4390    0.0218    0.0265    0.2630 ^ u_sub1.u_tracker.g_entry[61].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
        17   11.1313    0.0211    0.0327    0.2956 ^ clkbuf_0__13247_/Y (BUFx12_ASAP7_75t_L)
                        0.0217    0.0019    0.2975 ^ u_sub1.u_tracker.g_entry[61].search_q[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.0266   slack (MET)

Cause
-----

The kit's clock gates (``ICGx1_ASAP7_75t_L`` and the other ``ICG`` cells of the sequential libraries)
have three arcs from CLK to GCLK. Two give the falling edge only, one with the condition
``(ENA) + (!ENA * SE)`` and one with ``(!ENA * !SE)``, and the third gives both edges with no
condition. OpenSTA takes the unconditional arc for the default of the pair, and turns it off as soon as
case analysis makes one of the conditions true, so the gate then passes the falling edge alone. In
shift ``scan_en`` holds SE at 1 on every gate. In capture ``test_mode`` holds ENA at 1 on the read
register gate of each macro wrapper (enable ``read_done_q | test_mode``), which clocks its 64 read
registers. With the kit's libraries the shift session at the slow corner finds only a falling arrival at
the pin above (5,314.4 ps, from the falling source edge at 5 ns) and no hold path into it.

The sign-off's timing session reads a copy of the sequential libraries in which the open gate's
condition ``(ENA) + (!ENA * SE)`` is taken off its falling arc, with every other arc and condition as
the kit has it. No condition of the pair is then true while the gate is open, and the rising arc stays
on. Otherwise its session sets up the clocks and the case analysis as the check does, from the mode's
constraints with every clock propagated, on extracted parasitics.

Fix
---

``make check-clocks`` now writes that copy of the LVT and SLVT sequential libraries at both corners
into the checks folder, and refuses a library in which any clock gate does not lose exactly one
condition. The clock sessions read it through ``SEQ_LIBERTY_DIR`` in ``flow/read_final.tcl``, which
reads the kit's files where that is not set. The falling-edge reading is gone from the check: a clock
pin that no rising edge reaches is now a fault. With the copy, the pin above has a rising arrival of
290.7 ps late and 250.2 ps early at the slow corner, and its hold from ``u_sub1.u_tracker.late_q[59]``
reads +27.1 ps against the sign-off's +26.6 ps. The sign-off extracts its own parasitics, so its capture
clock on this path arrives 6.8 ps later.

Results
-------

The ``clk`` figures of ``make check-clocks`` on the release layout, in ps. Port registers are those
within the cones of the core's ports, and the figure is the largest distance of one from the mean.

=======  ======  ============  ===============  ======  ======  =========  =========
mode     corner  pins on the   insertion after  skew    skew    port       port
                 falling edge                   before  after   registers  registers
                 before                                         before     after
=======  ======  ============  ===============  ======  ======  =========  =========
shift    SS      9,268         272.6 to 304.3   53.1    31.7    28.0       16.0
shift    FF      9,268         154.7 to 177.7   24.7    23.0    12.7       12.5
capture  SS      640           272.6 to 304.3   48.2    31.7    17.3       16.0
capture  FF      640           154.7 to 177.7   23.0    23.0    12.8       12.5
func     SS      0             272.6 to 304.3   31.7    31.7    16.0       16.0
func     FF      0             154.7 to 177.7   23.0    23.0    12.5       12.5
=======  ======  ============  ===============  ======  ======  =========  =========

Before, the latest derived insertion was 329.0 ps in shift and 320.8 ps in capture at the slow corner,
and 182.2 ps in shift at the fast one. The MBIST and TAP modes read as the functional mode before and
after, and ``reg_clk`` and ``tck`` did not change in any mode. Every mode now reads the rising edge
through the same tree, so the test modes give the functional figures, and the sign-off's own skew
figure of release 1.0 (``clock_skew_ns``, 31.5 ps) agrees. The check passed::

    PASS clocks: 10 sessions of 5 modes at SS FF; largest skew 31.7 ps (clk, tap, SS), latest insertion 304.3 ps (clk, tap, SS), worst tree slew 48.5 ps (clk, tap, SS); no clock path slew limit exceeded

Its faulty twin now has two cases, and refused both::

    check-clocks-bad: refused: FAIL clocks func SS: clk: clock path slew 48.5 ps at clkbuf_leaf_0__13390_/A over the limit of 20.0 ps
    check-clocks-bad: refused: FAIL clocks shift SS: clk has 9268 clock pins that no rising edge reaches, such as u_sub0.u_aligner.g_lanes[1].aligned_q[0]$_DFF_P_/CLK, u_sub0.u_aligner.g_lanes[1].aligned_q[48]$_DFF_P_/CLK

The whole set of own checks (``make own-checks``) then ran on the release layout with this change and
the MBIST drop check on the BIST run's activity, and passed, with every faulty twin refused.

Not checked
-----------

The example path was compared with the sign-off at the slow corner alone. The flow's own timing
(``flow/load.tcl``, the stage reports and their repair) still reads the kit's libraries. That it left
these registers untimed in shift and capture was inferred from openroad's sessions; the router's timer
was later seen to keep the clock gates' rising arc under the same case analysis and to reach all 12,399
``clk`` pins of revision 2's layout in shift (runs/speed-grade.rst). The sign-off times them,
and its hold in shift passed (+15.0 ps at SS, +6.1 ps at FF).
