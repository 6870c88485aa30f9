First placement
===============

We placed both levels at full size on the planned floorplan, the partition
first and the top on the partition's placed views:

.. code-block:: sh

   make place-rotate_cell views-rotate_cell
   make place-celadon_abf check-layout route-trial-rotate_cell route-trial-celadon_abf

The partition ran on 4 threads and the top on 8. Placement took 15 s for the
partition and 77 s for the top, floorplan and grid included. The netlists
were those of the latest synthesis: rotate_cell with 22,470
cells, 6,304 flops and 244,114 um2, and celadon_abf with 49,399 cells (ten
SRAMs, the PLL and four partitions among them) and 12,470 flops. Every flop
became its scan twin after the floorplan, and the chains were stitched by
location after a first global placement.

Timing is at ss_100C_1v60 with the committed constraints (5% derates, the
specification's uncertainty), ideal clocks and placement parasitics. Hold was
not judged, since it waits for the clock tree.

Floorplan as built
------------------

Each macro went to the plan's position, moved by a few microns at most onto
the track grids and the 6.9 um SRAM grid.

==============  =======  ============================  =======================
instance        orient   lower left (um)               note
==============  =======  ============================  =======================
u_rotate0       R0       763.14, 1496.00
u_rotate1       MY       1438.22, 1496.00
u_rotate2       MX       763.14, 207.76
u_rotate3       R180     1438.22, 207.76
pair 0 re / im  R0/MX    40.02, 1474.86 / 1930.26      read gap 38.86 um
pair 1 re / im  MY/R180  2113.24, 1474.86 / 1930.26
pair 2 im / re  R0/MX    40.02, 156.96 / 612.36
pair 3 im / re  MY/R180  2113.24, 156.96 / 612.36
u_ram_steer     R0       40.02, 1040.16                channels 11.3 and 18.2 um
u_ram_diag      MY       2113.24, 1052.30              channels 23.4 and 25.1 um
u_pll           R0       2681.30, 5.44                 core's south-east corner
==============  =======  ============================  =======================

Every pair's read gap is centred within 0.31 um of its partition's SRAM pin
row (the design review's pair-to-pin offset). Each SRAM's 32 capture
registers are held by a region to its half of the read gap; the steering and
diagonal SRAMs' channels got no rows (11 to 25 um less the 4 um halos), so
theirs are held to the corridor beside the read end of the macro. All lie
within 30 um of their SRAM. In the south pairs the
imaginary SRAM is the lower one, the mirror of the north pairs, so that the
MX and R180 partitions see the same pin-to-SRAM geometry. Two SRAM top edges
on the 6.9 um grid give a read gap of 38.86 um rather than 40.

Utilization
-----------

The partition is 61.0% full at placement (cells and taps over the core), over
its 60% target, and the tree and hold repair will add more. We kept the
plan's outline. The figures that the 60% target gives, at the partition's
635 um width:

===========================================  ===========  ===============
area                                         um2          outline at 60%
===========================================  ===========  ===============
synthesized                                  244,114      635 x 652
with scan flops                              283,600      635 x 757
placed, with taps and repair (61.0%)         304,775      635 x 813
plan                                         --           635 x 800
===========================================  ===========  ===============

The top's cells and taps take 853,370 um2, 42.4% of the 2.01 mm2 of core
left by the macros and the PLL keep-out, against the plan's estimate of 25%
and the 55% target.

Setup at placement
------------------

The flow repairs only slew and load before the clock tree. The first top run
without setup repair missed by 4.667 ns on core_clk. These groups failed
(that run's netlist had 50,765 cells):

==============================================================  =========  =========
start to end                                                    endpoints  worst ns
==============================================================  =========  =========
u_snap_port.beat_index to u_snap_port.beat_data                 61         -4.667
u_vectorize.u_angle.beat_next to u_angle.operand_real_a         24         -2.896
u_vectorize.u_angle.beat_next to u_angle.operand_complex        48         -2.117
u_vectorize.stage_p to u_mul_lp_im.full_product                 24         -1.706
u_vectorize.stage_p to u_mul_lp_re.full_product                 21         -1.394
==============================================================  =========  =========

The worst is the snapshot FIFO's 64-bit read port: beat_index selects among
the four entries' eight beats, whose 2,060 storage flops sit beside their
north-edge pins across 2.5 mm, so the select fans out over the whole north
band through some 30 stages, most of them buffers. The angle unit's beat
select has the same shape inside the vectorize cell. A setup repair after detailed placement
(flow/scripts/place_repair.tcl) closes both, so placement is now judged with
it:

============  ==========  ===============  ===============  ==========
level         clock       WNS before (ns)  WNS after (ns)   TNS after
============  ==========  ===============  ===============  ==========
celadon_abf   core_clk    -4.667           +0.598           0
celadon_abf   sample_clk  +2.385           +5.278           0
celadon_abf   ring_clk    +6.579           +5.758           0
rotate_cell   core_clk    +0.494           +0.576           0
============  ==========  ===============  ===============  ==========

The "before" column is the first run, the "after" column the last one, whose
floorplan also has the capture regions and the grid fixes below.

The partition's worst path is a multiplier's partial product into
full_product. No path misses, so no RTL change is asked for yet; the two
selects above are the ones to watch after the clock tree.

Scan
----

=============  ==========  ======  ================
level          clock       chains  flops a chain
=============  ==========  ======  ================
rotate_cell    core_clk    4       1,576
celadon_abf    core_clk    12      760 to 777
celadon_abf    sample_clk  3       923 to 931
celadon_abf    ring_clk    1       439
=============  ==========  ======  ================

Each synchronizer's first stage is followed in its chain by its own second
stage, and no chain ends on one. The scan enable reaches its 6,376 (partition)
and 12,493 (top) pins through the repair's buffer tree, 64 and 54 pins a net
at most.

Floorplan check
---------------

flow/check/check_layout.tcl passes every item of the top. The partition
fails on utilization alone (61.0% against 60%), which stays a miss. The check
was seen to fail on bad input four times:

- the top's DEF with the pins of snap_data[0] and snap_data[1] swapped:
  ``north_order: FAIL (position 0 holds snap_data[1], expected
  snap_data[0])``, exit 1;
- an earlier top whose trunks ran to both die edges: ``pin_sides: FAIL (2
  pins off their edge {vccd1 (north south)} {vssd1 (north south)})``;
- the same top, whose grid also crossed the PLL: ``pll_grid_cut_out: FAIL (37
  core supply shapes over the PLL)``;
- a top placed before the capture regions: ``capture_registers: FAIL (46
  capture registers over 50 um from their SRAM, worst 501 um)``.

The last three were real faults, fixed before the last run: the trunks now
stop at the core and get a stub to the south edge alone, met4 and met5 are
blocked over the PLL's body before the grid is built, and the macro placer's
soft blockages, which it lays over every channel between fixed macros, the
read gaps among them, are removed after it runs.

The early sign-off (``signoff run signoff/LEVEL.toml --early`` on each placed
DEF) passed at both levels: lock, placement (taps of all 24,329 and 79,772
row cells), constrained, exceptions and sdc.

The picture in this folder, celadon_abf_placed.png, is written by ``make
picture-celadon_abf`` (flow/scripts/picture.tcl) from the top's placed DEF.

Global route trial
------------------

A global route of each placed database, before the clock tree, shows the
partition routable and the top not:

============  ============  ===========  ===================================
level         overflow      usage        where
============  ============  ===========  ===================================
rotate_cell   10            46%          scattered on met2
celadon_abf   197,617       66%          corridors c1, c2, c3; centre band
                                         edges; the steering SRAM channels
============  ============  ===========  ===================================

The cause is the top's size, not the placer's settings: a run at a placement
density of 0.8 in place of 0.55 overflowed as much (258,887 against 239,010
at that point). The top's cells need 0.85 mm2 at placement, against 0.64 mm2
of centre band, so a third of the vectorize cell (the prefetch, the
reciprocal square root, part of the angle unit) is placed in the south band,
and its wires cross the P2/P3 row through the three corridors, where the
met4 trunks leave only met2 for north-south signals. Flops by band:

===================  ======  =====  ======  =====
unit                 centre  south  north   rows
===================  ======  =====  ======  =====
u_vectorize          3,663   1,701  --      4
u_weight_out         1,522   1      519     --
u_snap_port          63      --     2,611   5
u_feed               805     95     --      --
ring, registers      90      839    --      --
SRAM capture         60      --     --      256
===================  ======  =====  ======  =====

Design review finding 3 (top global route without overflow) is therefore not
met. Routing at the top needs a larger centre band or a smaller top, which is
an architecture decision: the outline is already within 2% of the 7 mm2 cap.

Open
----

- Partition utilization 61.0% against 60% (outline figures above).
- Top global route overflow, as above; no clock tree, hold or detailed route
  yet at either level.
- The steering SRAM's channels are 11.3 and 18.2 um, each carrying a write
  port's 36 wires beside the neighbour's; they sit among the congested places.
- 877 slew and capacitance violators remain at the top after placement
  (none in the partition). 181 are the partitions' ram_* outputs, which drive
  the 400 to 700 um to their SRAM's write and address pins from the small
  port buffers that the partition's 10 fF output load gives; the partition's
  constraints need the real load on those ports.
