A third top arrangement: the south band folded under the east column
====================================================================

The outline goal of the top is 6,550,000 um2, and the released layout
(top-u5) is 2836 x 2468 um, 6,999,248 um2. Its height is set by the east SRAM
column. The PLL's keep-out with the clock mux row (157 um), two pairs
(2 x 871.94 um) and the diagonal SRAM's hole (466.7 um) end at 2,367.5 um,
where the goal allows 2,309.6 um at this width. The 182 um south band under
the partitions exists only because pair 3, aligned with u_rotate3's SRAM
pins, must clear the PLL, and it held 50,000 um2 of cells in about
400,000 um2 of rows.

We weighed three other arrangements before laying one out.

- Four partitions in one row, each 683.1 x 792 um under its pair, with the
  logic in a south band that holds the steering SRAM at its west end and
  the diagonal SRAM over the PLL at its east end. Four SRAM columns take
  2,732.4 um of the 2,826.8 um core, which leaves 94 um for three corridors
  and two margins. The far SRAM of each pair faces away from its partition,
  so 126 nets a column (42 write, 64 read data, 20 read address) must run
  420 to 870 um along the corridors. With the bands' 150 north-south nets
  that makes about 650 nets against about 300 vertical tracks. Rejected for
  corridor capacity.
- Wider, lower partitions in the present arrangement (760 x 712 um). The
  die is then 3,086 um wide, the goal allows 2,122 um of height (1.45:1),
  and the east column alone needs 2,329 um. Rejected.
- The diagonal SRAM in the centre band. The band's edges carry the
  partitions' core pins from x = 783 to 2053 um, so no 490 um stretch is
  free for the 480 um macro. Rejected.

Arrangement
-----------

The south partition row and the west column stand one write channel above
the core's south edge. The east column stays over the PLL, so its pairs no
longer line up with their partitions: pair 3 stands 15 um above the
keep-out, 130.9 um above u_rotate3's read pins, and pair 1 stands above
the diagonal SRAM's hole, 75.9 um above u_rotate1's. The ring, register file,
ECC counters and clock logic move into the pocket under the east column
beside the PLL, with the ring pins. The partition takes the height that this
leaves, and the north pins end a corridor west of the east column, whose top
is 20 um from the core's edge.

.. code-block:: text

    north band 98 um, ends at c3                        | write channel 20 um
   +------+--+---------+--+---------+--+------+
   | S0im |c1|   P0    |c2|   P1    |c3| S1im |  pair 1 +75.9 um
   | S0re |  |         |  |         |  | S1re |
   |steer |  +---------+  +---------+  | diag |
   |      |   centre band 444.7 um     |      |
   |      |  +---------+  +---------+  | S3re |
   | S2re |  |   P2    |  |   P3    |  | S3im |  pair 3 +130.9 um
   | S2im |  |         |  |         |  +------+
   +------+--+---------+--+---------+--+ ring, clock | PLL
    write channel 20 um   strip without cells

=====================  =======================  =======================
                       top-u5                   top-a4
=====================  =======================  =======================
die (um)               2836 x 2468              2761.5 x 2371.89
die area (um2)         6,999,248                6,549,974
aspect                 1.149                    1.164
partition (um)         635 x 851.36             602.6 x 897.6
widths (um)            40 + 683.1 + 40 + 635    40 + 683.1 + 40 + 602.6
                       + 40 + 635 + 40 +        + 40 + 602.6 + 40 +
                       683.1 + 39.7             683.1 + 30
bands S / C / N (um)   182 / 457 / 126          pocket 543 x 151 /
                                                444.7 / 98
free core (um2)        2,006,539                1,560,378
=====================  =======================  =======================

The centre band holds 549,000 um2 of placed cells in 721,000 um2 of rows
(76%, against about 71% in top-u5), the north band 151,000 um2 in
200,000 um2 (76%, against 44%) and the pocket 46,000 um2 in 82,000 um2.

Runs
----

Each outline change laid out the partition again (``make layout-rotate_cell
views-rotate_cell``: 0 router violations every time). The top then ran
``make place-celadon_abf grt-celadon_abf check-layout``, and top-a2 to
top-a4 ``make route-celadon_abf``, all on six threads. Overflow is the
global route's last count of tracks over capacity.

=========  ======================================  =======  ========  ================  ==================
run        change                                  placed   placed    global route      detailed route,
                                                   util.    setup                       repair's setup
                                                            (ns)                        (ns)
=========  ======================================  =======  ========  ================  ==================
top-u5     released layout (route-top-seventh)     36.4%    -1.256    2,757 over        0, +0.058
top-a1     2767 x 2367.18 um, bands on the strips  --       --        failed, 17,386    --
           under the south row and over the                           over on 11,946
           east column                                                edges
top-a2     south band in the pocket only, north    50.0%    +0.913    2,233 over on     1 marker, -0.158
           band ending at c3, no cells under the                      1,412 edges       (stopped)
           south row
top-a3     pair 3 15 um over the keep-out,         49.9%    +0.577    4,348 over on     4 markers
           2761.5 x 2371.89 um                                        2,897 edges       (stopped)
top-a4     test and reference clock pins 236 um    49.6%    +0.670    3,989 over on     0, -0.331
           from the east edge                                         2,529 edges
=========  ======================================  =======  ========  ================  ==================

Three earlier floorplans stopped before placement. The south pairs at the
core's edge left no row for the buffers of their write nets (FLW-0950), the
east column with 23 um end channels ran 0.5 um past the last row (FLW-0945),
and the diagonal SRAM's 18 um read channel lost its rows, since row pieces
under 14 um between halos are dropped, so its capture registers had no
place. The column's end channels are now 18 um, with one halo,
and the hole's read channel at least 22 um.

In top-a1 the south and north units spread along the 26 um strip under the
south row and the 20 um strip over the east column, which took about 5,800
of the 18,718 tracks over capacity in the global route's congestion report. In top-a2 the route left one met4 spacing marker at
(2640.5, 149.5) between a vssd1 strap, which rises from the clock mux row
to a met5 strap, and the wire to rot3_im's wmask pin 0.6 um above it, with
the pair 10 um over the keep-out. At 15 um (top-a3) that marker was gone,
but the reference clock pin, placed for the wider die, lay 1.9 um inside the
keep-out, and its blockage left four shorts.

In every placement the congestion lies where it lay before: in the centre
band round c2 and east of it, where the four partitions' clock, angle and
pivot pins meet the vectorize cell (tightest gcell at (1462.8, 952.2), 158%
of what detailed routing can fill). The arrangement adds small spots in
corridor c3, where 66 read nets climb 131 um to pair 3's read gap, and in
the diagonal SRAM's write channel.

top-a4 routed with no violation in 26 iterations, and the router found no
antenna. Flat timing of top-a4 (``make flat-timing``) misses in the
functional mode at the slow corner:

.. code-block:: text

   FLAT MISS func ss_100C_1v60 setup core_clk WNS -0.331 ns, 198 endpoints
   FLAT MISS func ss_100C_1v60 u_rotate0 reset: top 5.397 of 4.0 ns, partition 4.097 of 5.7 ns, early 4.390 ns
   FLAT MISS func ss_100C_1v60 u_rotate1 reset: top 5.385 of 4.0 ns, partition 4.097 of 5.7 ns, early 4.380 ns
   FLAT func ff_n40C_1v95: 0 misses
   FLAT shift ss_100C_1v60: 0 misses
   FLAT shift ff_n40C_1v95: 0 misses

The setup misses all end inside the vectorize cell (multiplier products,
the angle unit's operand and row registers, the sum's shift), for example
u_ring_xfer.lambda[0] to u_vectorize.u_mul_lp_re.full_product[18] at
-0.331 ns, whose launch clock arrives 0.70 ns after its capture clock. The
lifted pair 3 costs u_rotate3's SRAM read data 4.541 of its 5.0 ns top
share (the other partitions use 1.7 to 2.1 ns). top-u5 met every path and
every budget (core_clk +0.031 ns).

Result
------

top-a4 is the only layout so far at the die-area goal, but it misses flat
timing by 0.331 ns and two partitions' reset budgets, and its pairs 1 and 3
no longer face their partitions' read pins. It was not taken: the committed
floorplan stays top-u5's (signed with the slew repair as top-s2), and the
die-area goal stays open with this as its third attempt. The changes of
top-a4 against commit 23e9d67 are kept in runs/route-top-arrangement.patch,
written by ``git diff`` in the copy of the tree where it was laid out.

Not checked
-----------

No sign-off run was made, so slew, load, antennas, drop, DRC and LVS of
this layout are not known. The repair on the routes left 2 pins past their
slew or load limit. The partition was laid out with its present constraints
and not signed again (behind its tree: setup +0.546 ns and hold +0.374 ns at
ss, routed utilization 60.4%). ``make check-layout`` fails pair_1 and pair_3
(read gaps 75.9 and 130.9 um from the pins, against the plan's 2 um) by
design, and setup_core_clk now passes while signoff/pending lists it. The
north pins are six met2 tracks apart instead of eight, which the neighbours
have not seen. The global route of top-a4 is within the layers' reserve but
not free of overflow.
