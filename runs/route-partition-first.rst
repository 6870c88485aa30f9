First route of the partition
============================

We brought the partition's placement back towards its 60% target and then
took it through the clock tree and global and detailed routing on met1 to
met4, with antenna repair. The top was not routed. The partition routes
clean.

.. code-block:: sh

   make place-rotate_cell views-rotate_cell
   make route-check-rotate_cell

route-check-rotate_cell runs the clock tree, routing and fill stages on 4
threads and then reports timing behind the tree
(flow/scripts/report_cts.tcl) and the router's violation count. It is not in
CI yet. On this machine the four stages took 15 s.

Utilization at placement
------------------------

The partition was 61.0% full at placement (place-first.rst). Synthesis gives
244,114 um2, the scan flops and taps bring it to about 292,000 (58.4%), so
repair has 8,000 um2 before the target. The placer's own timing-driven
sizing and buffering took 9,640 to 10,960 um2 and left slack that the setup
repair after legalization then gave back. Each row is one run at placement,
utilization as the floorplan check measures it:

======  ==========================================  ===========  ========
run     settings                                    utilization  WNS (ns)
======  ==========================================  ===========  ========
first   place-first.rst                             61.0%        +0.576
r1      no timing-driven global placement           61.6%        +0.809
r2      port buffers left out                       60.3%        +0.510
r3      r1 and r2                                   60.9%        +0.507
r4      timing weights kept, placer's repair not,   60.2%        +0.626
        port buffers left out (committed)
r5      r4, setup repair told to stop at 0 slack    60.6%        +0.596
======  ==========================================  ===========  ========

In r1 the setup repair after legalization had 1.85 ns to close and spent
3.3% of area on it. The ports need no buffers, since every port is a
register at the boundary. r5 gave a negative setup margin to the repair
after legalization, which still aimed beyond zero and spent more; it was
taken back. flow/rotate_cell/config.mk now sets GPL_KEEP_OVERFLOW = 0 and
DONT_BUFFER_PORTS = 1.

The partition stays 0.2 points over its target at placement, and the tree
and hold buffers take it to 64.4% after routing (321,632 um2). The netlist
is 22,470 cells against 20,000 planned, and the outline is the plan's, so
the miss stays listed in signoff/pending with this figure.

Clock tree
----------

The tree step builds the tree only. Behind it flow/scripts/post_cts.tcl
reads the constraints again, so that the port budgets count from the tree's
mean arrival, and repairs setup and hold (hold margin 0.15 ns at the fast
corner).

- 6,304 sinks, 771 clock buffers, 8 levels, 159 mm of tree wire.
- Latency 2.31 to 2.43 ns, skew 119 ps, largest slew at a register 167 ps.
- 873 hold buffers behind the tree, 235 more on the global routes.

Timing behind the tree, placement parasitics, propagated clocks, constraints
as committed (flow/scripts/report_cts.tcl):

==============  ======  ========  ========  =======
corner          check   WNS (ns)  TNS (ns)  failing
==============  ======  ========  ========  =======
ss_100C_1v60    setup   +0.415    0         0
ss_100C_1v60    hold    +0.414    0         0
ff_n40C_1v95    setup   +3.545    0         0
ff_n40C_1v95    hold    +0.149    0         0
==============  ======  ========  ========  =======

Routing
-------

=====================================  ==========
figure                                 value
=====================================  ==========
global route overflow                  19
global route usage                     51.5%
antenna faults on the global routes    134, repaired by 19 repeaters
antenna faults after detailed route    219, then 0 after 22 diodes and 12 repeaters
router violations at the end           0
=====================================  ==========

A first run with the global-route layer adjustments that the closing notes
give for a tile (0.6, 0.45, 0.2 and 0.15 on met1 to met4, set in the
global-route hook) overflowed by 3,892 at global route, though the detailed
route still ended clean. We kept the platform's 0.2, whose global route is
nearly clean, since detailed routing took seconds either way.

Not checked
-----------

Setup and hold on the routed database with extracted parasitics, the
partition's views from the routed database, and DRC or LVS of its GDS. The
top still reads the views of the placed partition.
