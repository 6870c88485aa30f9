First clock tree and global route of the top
============================================

We took the placed top through its clock trees and the flow's global route
on met1 to met5. Global routing still overflows, by 7,595 after the tree
(place-bands.rst left 37,830 in the placement trial), so the top was not
detail-routed, and no GDS, routed picture or sign-off run exists for it.
Setup and hold are met at both corners behind the tree in the functional
mode.

.. code-block:: sh

   make synth-celadon_abf
   make place-celadon_abf grt-celadon_abf
   make cts-report-celadon_abf

grt-celadon_abf runs the flow's tree and global-route stages and stops with
the router's error while any overflow is left. cts-report-celadon_abf
writes one table a corner (flow/scripts/celadon_abf_report_cts.tcl, below).
While the partition's own layout was being rebuilt beside us, we ran the
same flow stages directly with its current views, so that make would not
start the partition again. On 8 threads: synthesis 14 s, placement with the
placed reports and the routing trial 70 s, tree 31 s, global route 28 s,
clock report 7 s for both corners, grid run 2 s.

Overflow
--------

The trial column comes from route-trial-celadon_abf on the placed
database, the WNS (core_clk, ideal clocks) from the placed report, and the
last column from the flow's own global route after the tree, which runs
more rounds against overflow. Both are deterministic (e14 gave
9,463 on each of three runs), but they are not smooth: swapping the
neighbouring test_clk and ref_clk pins, 3.68 um apart, took e14's 9,463 to
7,595 (final). Differences under about 2,000 between runs are within that
spread.

======  ==========================================  ==========  =======  ==========
run     change                                      trial       WNS ns   global
                                                    overflow    placed   route
======  ==========================================  ==========  =======  ==========
bands   place-bands.rst, final                      37,830      +0.230   --
e11     diagonal SRAM at the east end of its hole,  28,687      +0.203   --
        clock mux fixed by the PLL
e12     RTL: weight word built in the north band,   19,429      +0.479   --
        snapshot read port as an unload chain
e13     e12 with the routed partition's views       21,855      +0.558   10,816
e14     soft blockages in front of the corridor     18,914      +0.534   9,463
        mouths (committed)
e15     ring crossing's ring side under c3          19,099      +0.521   10,689
e16     ring crossing's ring side from c2 to c3     19,259      +0.663   15,508
e17     e14 with the outer SRAM of each pair        20,700      +0.713   9,739
        mirrored, write port by the corridor
e18     e14 on a die 43 um taller, centre band      16,452      +0.556   7,232
        533 um (not kept: outside the plan)
final   e14 with ref_clk the east-most south pin    18,746      +0.398   7,595
======  ==========================================  ==========  =======  ==========

**East hole.** The diagonal SRAM stood at the west end of the east hole and
the centre band's second box filled the 203 um east of it, where the placer
put most of the weight unit's arithmetic. Its nets reached the centre band
only through the two channels round the macro (23 and 25 um), and the trial
found 4,073 of horizontal overflow in the east column at centre-band
height. The macro now stands at the column's east end and the free part
lies beside c3, so that it joins the centre band directly: 661 there in
e11. The floorplan check still passes hole_u_ram_diag.u_sram.

**Weight word and snapshot read port.** The RTL now sends one 39-bit weight
a cycle up the north row and builds the 163-bit FIFO word beside the FIFO
(u_weight_out.g_word, word_subband, word_channel and group_write, added to
the north band in flow/scripts/celadon_abf_units.tcl), and replaces the
snapshot read mux by an unload register and a short chain towards the feed.
That took 9,000 off the trial (e12). The top bench's run on this RTL had
passed all seven runs (round_cycles 867) before we resynthesized (50,355
cells, synthesis slack +0.03 ns).

**Corridor mouths.** After the tree the worst gcells sat where a corridor
opens into a band: c3 and c1 at the top of the north row, c1 at the bottom
of the south row, and c3 and c1 at both edges of the centre band. Soft
blockages 30 um deep and 30 um wider than the corridor on each side, in
front of every mouth, took the flow's global route from 10,816 to 9,463
(e14), a gain near the spread above; we kept them, as the trial gain
(21,855 to 18,914) pointed the same way.

**Ring crossing, rejected.** The ring-side registers of the ring-to-core
crossing placed under c3 (e15) or spread from c2 to c3 (e16) moved the
36-bit message out of c1, but the total rose both times, so they stay with
the ring.

**Outer SRAMs mirrored, not kept.** With the imaginary SRAM of each pair
mirrored, its write port lies by the corridor and its read address at the
margin end of the read gap (e17). The overflow in the strip above pair 0
and in c1 across the south row left the top of the list, but the centre
band's grew by about as much, and the floorplan check's pair orientations
would fail, so the scripts keep the orientations of the plan.

What is left
------------

The flow's congestion report after the tree in the final run, by region
(gcell sums, horizontal and vertical):

=====================  ==========  ==========
region                 horizontal  vertical
=====================  ==========  ==========
c1, centre band        413         385
c2, north row          15          522
north band, west       519         17
centre band over P0    397         114
c3, north row          21          435
c2, centre band        307         121
c1, north row          36          390
c3, centre band        193         193
c1, south row          38          348
c1, north band         274         87
rest                   862         1,908
total                  3,075       4,520
=====================  ==========  ==========

Two limits remain, and neither yields to placement alone:

- A corridor passes north-south signals on met2 only, since the trunks fill
  its met4 and the global router keeps met3 horizontal: about 72 tracks a
  corridor after the platform's 20% reserve. The route guides of a trial on
  the final tree, cut across the middle of the north row, show 76 nets in
  c1 (53 of them the snapshot port's), 45 in c2 and 79 in c3 (51 of them
  the weight unit's), and 17 in the west margin: 217 against the 216 tracks
  of the three corridors. Across the south row c1 has 76 (29 of the ring
  crossing), c2 49 and c3 34.
- The centre band is 73.5% full (552,036 um2 of cells in 751,349 um2 of
  region, before taps), where the south band is 8% and the north band 46%.
  Its horizontal overflow is spread along c1, c2 and c3 and over the
  partitions' inner edges.

The strips above and below the outer SRAMs of the pairs are the third
place: each macro's write port lies at the end of its edge far from the
corridor, so about 47 write wires a macro run 390 to 570 um along the strip
beside the snapshot pins or through the south band.

Growing the die by 43 um, all of it in the centre band, gives 2836 x 2468
um (7.00 mm2, the requirement's limit) and 808,066 um2 of centre region,
68.9% full (e18). The global route after the tree then overflowed by 7,232,
against 9,463 for e14 on the plan's die, with the corridors across both
partition rows at the top of the list. That is about the spread between
runs, and it changes the specification's floorplan, so the scripts keep the
plan's die.

Trials of the reserve, not committed: on e13 the flow's global route gave
8,156 with 10% on met2 to met5 (10,816 with the platform's 20%), and 11,070
with 10% on met4 and met5 alone; the placement trial gave 18,555 with 10% on
met2 alone and still 13,390 with none on met2. Narrower corridor trunks
over the north row only would give c1 and c3 some met4 tracks; that needs
the grid run repeated, since trunks of 10 um in every corridor gave 6.3%
of drop (place-bands.rst).

Clock trees
-----------

core_clk starts at the PLL's output, which drives only the test mux, now
fixed just north of the PLL's keep-out under the clock output pin. Left
free, the tree builder had moved the mux to the die centre and copied it,
and the PLL drove 1.4 mm of wire; the tree is now built with gate copies
off (CTS_ARGS). The test clock pin moved beside the reference clock pin,
next to the mux. The tree then takes the clock from the south-east corner to
the four partition clock pins at the die centre and the registers of every
band, and balances the partition pins against their views' latency (2.461
ns at ss, 0.890 ns at ff, from the routed partition). sample_clk is built
from its pin at the east end of the north edge, ring_clk from the south-west
ring pins, and ref_clk is a two-buffer net to the PLL.

Before the tree the placement groups are dropped and the SRAM clock pins
are taken off the clock (flow/scripts/celadon_abf_pre_cts.tcl). After it
(flow/scripts/celadon_abf_post_cts.tcl) each SRAM's read clock joins the
leaf net of most of its capture registers and its write clock the nearest
other leaf, since the write port's clock pin lies at the macro's far corner.
With both pins on the capture leaf, the long wire to the write pin made
that leaf 0.83 ns later than its registers. The constraints are then read
again and setup and hold repaired, as in the partition.

From ``make cts-report-celadon_abf`` on 4_cts, functional mode, latest
rising arrivals in ns; partition registers are the pin's arrival plus the
view's latency:

===========  ==========================  ======  ======  ======  ======  ======
corner       sinks                       count   min     max     mean    skew
===========  ==========================  ======  ======  ======  ======  ======
ss           core_clk registers          10,110  5.397   6.027   5.449   0.630
ss           core_clk partitions         4       5.237   5.253   5.245   0.016
ss           sample_clk registers        2,778   2.456   2.498   2.477   0.042
ss           sample_clk port registers   682     2.478   2.496   2.485   0.019
ss           ring_clk registers          440     1.402   1.414   1.409   0.013
ss           ring_clk port registers     57      1.402   1.414   1.409   0.012
ff           core_clk registers          10,110  2.090   2.438   2.160   0.348
ff           core_clk partitions         4       2.018   2.019   2.019   0.001
ff           sample_clk port registers   682     0.984   1.022   1.005   0.037
ff           ring_clk port registers     57      0.582   0.593   0.587   0.011
===========  ==========================  ======  ======  ======  ======  ======

The partitions' registers sit 0.20 ns (ss) and 0.14 ns (ff) before the
top's mean. The SRAM clock pins are within 0.10 ns of the mean of their
capture registers at ss (worst u_ram_rot3_re, +0.100) and within 0.06 ns at
ff. At ss 57 core_clk registers lie 0.3 to 0.58 ns after the mean (SRAM
capture registers, the feed's steering writes, the diagonal write stage),
all others within 0.3 ns. In e14 one gated unload segment of the snapshot
port (64 registers) stood 0.76 ns late, and in e15 one gated row of the
weight FIFO (163) about 1 ns late; the router's own clock-tree repair on the
e15 tree changed nothing on core_clk. The tree builder balances gated
branches only coarsely, so this spread moves from run to run.

======  ========  ==========  ==========
corner  mode      setup WNS   hold WNS
======  ========  ==========  ==========
ss      func      +0.342      +0.508
ff      func      +3.472      +0.138
ss      shift     +4.266      -0.186 (2)
ff      shift     +7.973      -0.121 (2)
======  ========  ==========  ==========

The shift misses run from scan_in ports straight into the first flop of a
chain (in e14, scan_in[20] to u_ecc_counters.g_memory[5].corrected[6] at
ss): the flow repairs with the functional constraints only, where the scan
inputs are held constant. A second repair in a shift mode of the same
session replaced the functional constraints instead of adding to them, so
it was left out. They are open.

The report fails when the partition view has no clock-tree latency: with
max_clock_tree_path renamed in a copy of the ss view it stopped with
``[ERROR FLW-0970] No max_clock_tree_path on the clock pin in ...``, exit
1.

Power grid
----------

The grid run (flow/scripts/power_grid.tcl at tt, 10% activity, the
partition's own 38.2 mW) on the final placement gives 9.95 mV (0.55%) on
vccd1 and 16.17 mV (0.90%) on vssd1, against 25.5 and 21.2 mV in
place-bands.rst, within the top's 2.0% share. We did not trace where the
earlier worst drop lay. These are estimates at placement.

Not run
-------

Detailed routing, antenna repair on the detailed routes, fill, the GDS merge
with the partition's GDS, the routed picture and the quick sign-off run
(``make picture-routed-celadon_abf``, ``make quick-signoff-celadon_abf``)
wait for a global route without overflow. flow/celadon_abf/config.mk
already names the partition's GDS, the SRAM GDS files and the PLL's missing
layout for the merge; none of it has run. The floorplan check passes every
item on the final placement.
