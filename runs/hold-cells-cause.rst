Hold cells on the aligners' data pins
=====================================

The run recorded under Hold buffers stitched the chains again by leaf of the clock trees and cut the
hold cells from 7,146 to 3,031, but left 331 more on functional data pins than in its baseline, built
from the scripts of commit f7238a6 in build/hold-flow/base. Nearly all sat on the aligners' DFI input,
window and aligned registers, and the record gave no cause. These cells are padding that the router's
hold repair adds at the global-route stage to ends that already meet the hold margin. The restitch
left fewer scan links for that padding, so more of it went to the aligners' data paths. These paths
did not get worse, and nothing was changed.

Method
------

The hold cells of the baseline (build/hold-flow/base), of the layout after the restitch
(build/hold-flow) and of release 1.0 (build/flow) were counted in every stage's DEF by the pins that
they serve, each pin with the hold cells on its path from its driver. By the first pin that each cell
reaches, as the earlier record sorted them, the other data pins carry 1,402 and 1,733, the 331 of that
record.
Each session of the global-route stage was then run again in laypnr, at four threads, on the DEF that
it read in the stage, once as the flow runs it and once with ``repair_timing -hold_missed_only``. Every
run as the flow runs it wrote the stage's own DEF again, byte for byte (the sha256 that the router
prints matches the stage log), so nothing had to be rebuilt.

Cause
-----

All the extra cells are on paths of ``clk``: from the DFI input ports into ``in_data_q``, whose input
delay counts from the ``clk`` register nearest the mean arrival, from ``in_data_q`` into
``prev_data_q``, and from the rotator into ``aligned_q``. The clock tree stage left fewer cells on data
pins after the restitch than in the baseline. The functional session of the global-route stage added
665 against 138, and its shift session 56 against 218. Detailed routing and the later stages added
none.

The ends that took them did not miss hold. Read on the global routes just before that session, no data
pin of the aligners is under 9.4 ps of hold slack in the baseline or under 9.7 ps after, against the
margin of 5 ps. Pin for pin, the layout after the restitch has as much slack on average (-0.01 ps at
``in_data_q``, +0.60 ps at ``prev_data_q``, +0.44 ps at ``aligned_q``). One of them, after the restitch
(clock path lines left out)::

    Startpoint: dfi1_rddata[305] (input port clocked by clk)
    Endpoint: u_sub1.u_aligner.in_data_q[305]$_DFF_P_
    Corner: FF
                 144.7 ^ u_sub0.u_queue.g_entry[1].entry_q[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                 167.3 ^ u_sub1.u_aligner.in_data_q[305]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  13.6   slack (MET)

The session still gave this pin a hold cell. Its repair pads ends that meet the margin, to keep slack in
hand, and only four ends missed it. The table of the session after the restitch shows the worst slack
met after five passes and the cells climbing for ten more (passes left out)::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            5 |       2 |      61 |            0 |    +0.0% |   6.286 |   0.000 | u_reg_port.wdata_q\[0\]$_DFFE_PP_/D
           10 |       2 |     490 |            0 |    +0.3% |   6.286 |   0.000 | u_reg_port.wdata_q\[0\]$_DFFE_PP_/D
        final |       2 |     853 |            0 |    +0.5% |   6.286 |   0.000 | u_reg_port.wdata_q\[0\]$_DFFE_PP_/D

Of the ends with 5 to 20 ps of slack before the session, no scan link between two flops of one leaf
got a cell in any of the three layouts. The padded ends are links across leaves, paths from ports,
which are timed against another register's clock pin, and data pins fed from logic. In the baseline
6,985 scan links across leaves had that slack, and the padding went mostly to them. The restitch kept
the flops of each leaf together and left 544 such links, so the padding went to the aligners' data
paths instead.

Results
-------

Hold cells by the pins that they serve, in the final DEF:

=====================================  ============  ============  ============
pins                                   baseline      after         release 1.0
=====================================  ============  ============  ============
scan inputs                            4,774         411           354
crossing data pins                     60            0             0
other data pins                        1,430         1,757         1,817
macro inputs                           895           884           912
other pins                             22            3             13
hold cells                             7,146         3,031         3,093
=====================================  ============  ============  ============

Hold cells on the other data pins, by the stage that added them:

=====================================  ============  ============  ============
stage                                  baseline      after         release 1.0
=====================================  ============  ============  ============
clock tree, both sessions              1,074         1,036         905
global route, functional session       +138          +665          +764
global route, shift session            +218          +56           +148
detailed route and later stages        0             0             0
=====================================  ============  ============  ============

The aligners' registers, in the final DEF and as added by the functional session of the global route:

==================  ============  ============  ==================  ==================
register            baseline      after         session, baseline   session, after
==================  ============  ============  ==================  ==================
``in_data_q``       1,098         1,245         +62                 +356
``prev_data_q``     124           219           +3                  +141
``aligned_q``       36            94            +22                 +78
==================  ============  ============  ==================  ==================

Hold cells that each session of the global-route stage inserts:

=====================================  ============  ============  ============
session                                baseline      after         release 1.0
=====================================  ============  ============  ============
functional, as in the flow             1,177         853           939
functional, ``-hold_missed_only``      40            4             6
shift, as in the flow                  1,154         95            198
shift, ``-hold_missed_only``           4             1             1
=====================================  ============  ============  ============

Ends with 5 to 20 ps of hold slack before the functional session, padded of all:

==================================  ==============  ============  ============
ends                                baseline        after         release 1.0
==================================  ==============  ============  ============
scan inputs, launched on one leaf   0 of 3,611      0 of 8,839    0 of 8,961
scan inputs, across leaves          1,004 of 6,985  181 of 544    157 of 441
data pins fed from an input port    66 of 417       335 of 417    75 of 387
data pins fed from logic            69 of 634       268 of 568    444 of 874
==================================  ==============  ============  ============

Release 1.0 shows the same padding. There it went mostly to the return queues' ``head_data_q``, which
took 385 cells in the functional session of the global route.

Not checked
-----------

The router's help names the padding (``-hold_margin``, and ``-hold_missed_only`` to leave it out) but
not how it chooses the ends or how much it adds, so the rule above, that no scan link within one leaf
is padded, is what was seen, not what is stated. The launching leaves of data pins fed
from logic were not sorted. The clock tree stage was not run with ``-hold_missed_only``. No layout was
built without the padding, so whether detailed routing and the extracted repair would then need cells
at these ends is not known.
