First flat timing and routed layout checks
==========================================

We brought up flat timing of the top with its four partitions and the
layout checks of the routed levels (flow/check/README.rst) on what existed:
the partition's final database, and the top at its clock tree, not yet
routed. The top's figures therefore rest on placement estimates of its wires
and are for development only. The scripts themselves read extracted
parasitics alone, and ``make flat-timing`` and ``make check-final`` stop at
the missing routed top (``No rule to make target .../6_final.odb``).

Inputs:

- the partition's 6_final.odb of 18:16, extracted by ``make
  extract-rotate_cell`` with the kit's maximum, minimum and nominal rules,
  in 6 s;
- a copy of the top's 4_cts.odb of 18:00, its wires estimated from the
  placement and written as a SPEF, which stood in for the top's slow and fast
  SPEF files (``make flat-timing FINAL_DB_celadon_abf=...`` with that netlist
  and SPEF put in place of the extracted ones);
- the SRAMs' typical view at both corners, derated by the constraints.

Each flat session (one mode, one corner) took 8 to 9 s; the four took 36 s.

Flat timing
-----------

Setup and hold by mode and corner (ns):

=======  ============  ======================  ==================  ===========  =====================
mode     corner        setup WNS               setup TNS           hold WNS     hold TNS
=======  ============  ======================  ==================  ===========  =====================
func     ss_100C_1v60  -0.114 (asynchronous)   -4.248 (60 ends)    +0.467       0
                       +0.056 (core_clk)       0
func     ff_n40C_1v95  +3.349 (core_clk)       0                   +0.040       0
shift    ss_100C_1v60  +3.826                  0                   -0.152       -0.152 (1 end)
shift    ff_n40C_1v95  +7.937                  0                   -0.124       -0.199 (3 ends)
=======  ============  ======================  ==================  ===========  =====================

The 60 setup misses at ss are recovery checks in u_rotate0, u_rotate2 and
u_rotate3, on the reset from the top's core synchronizer. The worst ends at
u_rotate3/u_control.fifo_tag[0][6]/RESET_B: 4.7 ns of clock to the
synchronizer, then 4.0 ns through eleven buffers in the top and 5.0 ns through
the partition's own reset buffers, against a clock 0.5 ns earlier at the end.
With the partition's final database of 17:52 the same paths met by 0.58 ns;
the partition's share of the reset took 0.65 ns more in the later one.

The shift hold misses are scan paths inside the top (at ff the worst ends at
u_ring_xfer.status_snapshot[13]/SCD), in the tree step's database. No hold
path into or out of a partition misses.

Partition budgets in func at ss, worst instance of each group. The shares
count from the mean clock arrival at that instance's registers (4.42 to
4.43 ns):

==========  ===  ==========  ==========  ===========  ===============  ===========
group       dir  top share   top used    partition    partition used   worst slack
                 (ns)        (ns)        share (ns)   (ns)             (ns)
==========  ===  ==========  ==========  ===========  ===============  ===========
angle       in   5.0         3.433       4.7          1.499            5.611
pivot       out  5.5         2.997       4.2          1.824            4.938
feed        in   5.5         2.078       4.2          1.510            6.538
report      out  5.5         5.302       4.2          2.729            2.649
sram_read   out  4.5         2.093       5.2          2.172            6.285
sram_data   in   5.0         2.757       4.7          1.456            5.706
sram_write  out  5.5         2.329       4.2          2.173            5.771
reset       in   4.0         4.934       5.7          4.918            -0.114
==========  ===  ==========  ==========  ===========  ===============  ===========

Only rst_n misses: the top uses 4.85 to 4.93 ns of its 4.0 at u_rotate0, 2
and 3 (3.50 at u_rotate1), where the specification estimated 1.6 ns, while the
partition stays within its 5.7 ns. The fix belongs to the top's reset
distribution. The report outputs of u_rotate1 come within 0.2 ns of the top's
share.

At ff every group is within its shares, and the earliest arrival at any edge
is 0.17 ns after the mean clock arrival, against the minimum delays of 0.

Each session also reported 70 loaded nets without parasitics. They are tie
cells' nets, which the top's placement estimate leaves out; the partition's
extraction left no loaded net out. The extracted top must show none.

Routed partition
----------------

``make check-final-rotate_cell`` on the final database of 18:16: the
floorplan and scan checks pass on the final DEF, and utilization fails at
63.7% of the free core against the specification's 60% (60.2% at placement,
listed in signoff/pending; 64.4% in the final database of 17:52). Static drop
with the feed points where the top's met5 reaches the partition's met4 pins
(437 to 460 vias for each instance and net), at 58.9 mW, typical corner, 10%
activity:

=====  =============  =========  ==================
net    worst (mV)     drop       limit (share)
=====  =============  =========  ==================
vccd1  0.38           0.021%     1.0%
vssd1  0.35           0.020%     1.0%
=====  =============  =========  ==================

Top at its clock tree
---------------------

The routed-level checks ran on a DEF written from the same copy of the top's
4_cts.odb. All pass, among them utilization at 41.1% of the free core (limit
55%), the north order (683 pins), no cell, row, supply shape or signal wire
on met1 to met3 in the PLL keep-out, and vdda and vssa traced through the
layout's shapes to the PLL's pins alone. The static drop with the partitions
at 58.9 mW each and the top's own cells at 173 mW:

=====  =============  =========  ==================
net    worst (mV)     drop       limit (share)
=====  =============  =========  ==================
vccd1  13.61          0.756%     2.0%
vssd1  13.91          0.773%     2.0%
vdda   0.08           0.005%     2.0%
vssa   0.08           0.005%     2.0%
=====  =============  =========  ==================

Both levels together drop 0.79% of the core rail, against the
specification's 3%.

Not checked
-----------

- Flat timing and the top's checks on the routed top, which does not exist
  yet; the figures above for the top will move once its wires are extracted.
- The drop with the workload's activity, and current density.
- LVS of the merged GDS by Magic; the supply separation was traced in the DEF.
