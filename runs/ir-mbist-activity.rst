MBIST load from the BIST run
============================

The project's MBIST drop check (``make check-ir-mbist``, ``flow/check_ir_mbist.tcl``) loads the final
grid with every macro at 3 mW and the cells at their power in the mbist mode, and holds each rail to 3%
at 1.25 times that load. Until now the cells ran at an assumed toggle rate of 0.10 per ``clk`` cycle on
every pin that is not a clock. The check now takes the cells' activity from the BIST run through the TAP
on the final netlist, and shows that 0.10 bounded it.

Activity of the BIST window
---------------------------

The BIST testbench (tests/bist_netlist_tb.sv) dumps every net of the netlist when it is given
``+vcd=FILE``, from the fall of ``cmd_ready`` that starts the BIST to its return. That window holds
the request, the drain of the idle channel and the whole march, 8,985 ``clk`` cycles from 1.210 us to
9.631 us. The simulator writes the switched-off dump's last time at the end of the run (10.434 us),
which would spread the window's transitions over 9.5% more time, so make cuts the dump where it was
switched off. ``make check-ir-activity`` runs the testbench on the held layout copy whenever the netlist
or the testbench is newer than the dump, and fails unless the run passes. The run takes under a minute
on two threads and writes a dump of about 710 MB.

The power session reads the dump with ``read_vcd`` under the scope ``bist_netlist_tb/dut``, and every
pin that the power needs takes its activity from it::

    Annotated 197096 pin activities.
    vcd         197096
    unannotated     0

The check fails when a pin is left without the run's activity. The run is zero-delay, so it has no
glitches.

Results
-------

Power of the cells in the mbist mode at the slow corner, from ``report_power`` of the same session,
in mW:

===============  =============  ===============
group            activity 0.10  BIST run
===============  =============  ===============
sequential       15.4           4.30
combinational    3.95           0.86
clock            7.98           2.86
all cells        27.3           8.0
===============  =============  ===============

The assumed rate kept every clock pin behind a clock gate at full rate and gave 0.10 to the data pins
of the functional path, which the BIST leaves still. In the run the scan flops take 4.3 mW, the
buffers 2.9 mW (most of it in the clock trees) and the rest of the cells 0.8 mW. The assumed rate
bounded the run's cell power 3.4 times over, so the drop that the check read until now bounds the
measured one. Glitches that raised the cells to the assumed 27.3 mW would give the drop of the left
column below, 1.29% and 1.51%.

The drop of the release layout (build/flow, ``final.def`` sha256 starting 0320d252), with the 1.25
times and the limit as they were:

========================  ==============  ==============
figure                    activity 0.10   BIST run
========================  ==============  ==============
cells                     27.3 mW         8.0 mW
load (macros 10 x 3 mW)   57.3 mW         38.0 mW
VDD at the load           6.50 mV         5.27 mV
VDD at 1.25 times         8.12 mV, 1.29%  6.59 mV, 1.05%
VSS at the load           7.60 mV         5.74 mV
VSS at 1.25 times         9.50 mV, 1.51%  7.18 mV, 1.14%
========================  ==============  ==============

::

    PASS ir-mbist: VDD 5.27 mV at the load, 6.59 mV (1.05%) at 1.25 times; VSS 5.74 mV at the load, 7.18 mV (1.14%) at 1.25 times; limit 3.0% of 0.63 V (18.9 mV); load 38.0 mW: 10 macros at 3.0 mW, cells 8.0 mW at the BIST run's activity on 197096 pins in the mbist mode, SS corner

The faulty twin, with 30 mW in every macro, was refused on the same activity::

    check-ir-mbist-bad: refused: FAIL ir-mbist: VDD 41.04 mV at the load, 51.30 mV (8.14%) at 1.25 times; VSS 41.50 mV at the load, 51.87 mV (8.23%) at 1.25 times; limit 3.0% of 0.63 V (18.9 mV); load 308.0 mW: 10 macros at 30.0 mW, cells 8.0 mW at the BIST run's activity on 197096 pins in the mbist mode, SS corner

The grid solver's own report line ``Total power`` reads -20.9 mW after and -1.44 mW before, because it
counts only the power that the check sets on each macro (3 mW less the macro's Liberty power) and not
the timer's power beside it. Its currents take both. With a set power of 0 on every macro the solver
read the same worst VDD drop as with none set (9.61 mV at activity 0.10), while its total line fell
from 86.1 mW to 27.3 mW. The check's own ``ir-mbist: load`` line gives the load.

The whole set of own checks (``make own-checks``) ran on the release layout with this change and
passed, with every faulty twin refused. The simulation adds about a minute to the check whenever the
netlist changes.

Not checked
-----------

The run is zero-delay, with the kit's typical functional models, so glitches and the slow corner's
timing are not in the activity. The macros stay at the 3 mW of the requirements, and their own
Liberty power in the run (58.9 mW for the ten) is replaced as before.
