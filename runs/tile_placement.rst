Tile placement
==============

The tile netlist of 22:47 on 23 December (15,974 cells) was taken through
floorplan, global placement, resizing and detailed placement with ``make
place-tile`` at 4 threads. The die is 54 by 96.39 um, sized from the netlist
for 58% at the final layout with 12% growth assumed after the scan swap.
Timing is at SS with scan flops, clock gates, 5% OCV and 28 ps of setup
uncertainty, on ideal clocks.

Results
-------

============== =========== ========== ========== =========== =========
stage          setup WNS   setup TNS  hold WNS   instances   area um2
============== =========== ========== ========== =========== =========
floorplan      +49.1 ps    0          -15.2 ps   16,005      2,315
global place   -104.7 ps   -259.7 ps  +2.0 ps    17,937      2,639
resize         +14.8 ps    0          -7.4 ps    17,937      2,639
detail place   +16.5 ps    0          -7.36 ps   17,937      2,639
============== =========== ========== ========== =========== =========

Placed utilization is 53.9% with 1,049 taps, and the global placement
overflow ended at 0.099. The -104.7 ps at global placement came before repair,
on unbuffered steering nets, and resizing removed it. Hold is reported on ideal
clocks and is left to the clock-tree stage. With the derates removed the
slack rose from 26 to 67 ps on an earlier netlist, which shows that OCV is in
effect.

Stage balance
-------------

Worst path into each stage after detailed placement:

====== ============ ========== ============================================
stage  arrival      slack      endpoint
====== ============ ========== ============================================
T1     666.5 ps     214.0 ps   ``rst_n`` to ``t1_interp`` (input path)
T2     834.5 ps     37.7 ps    ``t2_b_sum``
T3     848.7 ps     25.2 ps    ``g_lane[2].u_lane.t3_b_term``
T4     865.1 ps     16.5 ps    ``g_lane[0].u_lane.t4_total``
T5     818.0 ps     60.2 ps    ``u_poly.t5_fraction``
T6     816.6 ps     69.4 ps    ``u_format_shared.t6_magnitude``
T7     800.2 ps     81.9 ps    ``t7_exponent``
T8     803.5 ps     78.3 ps    ``t8_result``
====== ============ ========== ============================================

T2 to T8 lie within 65 ps of each other, inside the 90 ps rule. T1 holds
only the input registers, whose paths start at the ports, and is not a logic
stage. No path was long enough to go back to the RTL.

Checks
------

The post-placement hook fails on an unconstrained endpoint, an SDC line that
matches nothing, an illegal or unfixed macro and an unconnected supply pin.
Each was seen to fail once on a damaged copy of the placed database or SDC.
``make check-floorplan-tile`` passed with two chains of 1,478 flops, and on a
damaged DEF (a pin moved north, ``coef_data[0]`` on M3, one scan link cut, M7
allowed) it printed six failures and exited 1.

Not checked here: clock tree, routing, IR drop and equivalence of the placed
netlist, whose proof ended undecided (exit 2) at this point.
