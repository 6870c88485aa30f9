Second global route of the top
==============================

We looked again for the causes of the top's global-route overflow, which
route-top-first.rst left at 7,595 after the clock tree, and judged each
change at the flow's global route. The overflow is not yet zero: the
scripts as they stand give 8,149, so the top was again not detail-routed,
and no GDS, routed picture or sign-off run exists for it. One cause was
found that takes the overflow to 4,883 alone and to 3,388 with the
narrower snapshot and weight buses, but with it the grid run reads 4.1%
of drop against the top's 2.0% share, so the committed grid keeps it out
(see the last section). The shift-mode hold misses at the scan inputs are
mended.

.. code-block:: sh

   make synth-celadon_abf
   make place-celadon_abf grt-celadon_abf check-layout ir-celadon_abf

While the partition was being rebuilt beside us, each run called the
flow's stages directly, from floorplan to global route, with the
partition's current views, as the first round did. A run from the netlist
to global route takes about 2 minutes on 8 threads, a global route alone
from the tree's database 45 s.

Runs
----

Overflow is the total of the flow's global route after the tree (5_1_grt),
by layer met1 to met5. The WNS is core_clk at placement, ideal clocks. The
partition's views were written again from its routed block while these runs
went on: e19 to e23 used the earlier views, e24 to e27 the new ones. The
grid column is the worst drop on vccd1 and vssd1 from the grid run
(flow/scripts/power_grid.tcl, tt, 10% activity). Runs on one netlist differ
by up to about 2,000 without any change (route-top-first.rst).

=====  =========================================  =====  ======  ===================================  ==============
run    change                                     WNS    total   met1 / met2 / met3 / met4 / met5     grid (mV)
=====  =========================================  =====  ======  ===================================  ==============
first  route-top-first.rst, final                 0.398  7,595   1,179 / 3,607 / 1,310 / 913 / 586    9.95 / 16.17
e19    no met2 and met4 reserve in the channels   --     8,069   1,373 / 3,493 / 1,519 / 969 / 715    --
       over the partition rows (tree of first)
e20    e19 with trunk-to-rail stacks six cuts     0.588  4,883   501 / 2,625 / 958 / 514 / 285        73.36 / 78.19
       wide
e21    e19 with the stacks twenty cuts wide       0.517  10,093  1,446 / 5,098 / 2,040 / 874 / 635    73.28 / 78.09
e22    e19 with rows cut back 40 um under each    0.443  7,638   1,097 / 3,859 / 1,518 / 595 / 569    10.61 / 16.56
       corridor at its mouths
e23    e19 on the trial netlist of narrower       0.640  7,340   1,043 / 3,353 / 1,274 / 839 / 831    9.90 / 16.20
       snapshot and weight buses
e24    first, with delay cells on the scan        0.398  8,128   1,309 / 3,531 / 1,536 / 1,007 / 745  10.0 / 16.2
       inputs
e25    e24 with the delay cells kept from         0.398  8,149   1,344 / 3,607 / 1,417 / 1,039 / 742  --
       repair (scripts as they stand)
e26    e20's stacks, without e19, on the trial    0.657  3,388   179 / 2,325 / 399 / 353 / 132        73.39 / 77.90
       netlist of e23
e27    first, with the stacks split into single   0.582  4,499   509 / 2,587 / 708 / 466 / 229        73.51 / 78.33
       cuts 1.84 um apart on met2 and met3
=====  =========================================  =====  ======  ===================================  ==============

How we looked
-------------

The congestion report's gcells were summed by region, as before, and for
the worst regions we listed the nets in the overflowing gcells and the
units that those nets join. Route guides of a global route with
congestion allowed were cut across each partition row (met2 wires a
corridor, as in route-top-first.rst). The power nets' shapes in a corridor
and under a trunk in a band were listed from the tree's database.

Causes
------

**Trunk stacks under the bands.** In every band the corridor trunks meet
each met1 rail of their net with a via stack as wide as the trunk (18 um),
every 5.44 um. Each stack leaves an 18 um met2 bar, so no met2 wire passes
under a trunk anywhere in a band, and met4 is the trunk itself. A
corridor's wires, which arrive on met2, must therefore leave the trunks'
shadow in the first rows of the band, sideways on met1 and met3. This is
the horizontal overflow along c1, c2 and c3 in the centre band (c1 alone
413 horizontal and 385 vertical in the first round) and the tightest gcell
at (2111, 1477), c3's south mouth. With stacks six cuts wide (2.3 um on
met2) the overflow fell from 8,069 to 4,883 (e20), and the centre band's
share from 2,873 (e24) to 1,136. Full-width stacks split into single cuts
1.84 um apart on met2 and met3, which leave three met2 tracks free between
cuts, gave 4,499 on the project's netlist (e27, against 8,128 for e24).
Twenty cuts (6.4 um) gave no gain (e21), and cutting the rows back 40 um
under each corridor at its mouths, so that the wires could turn there, none
either (e22): the wires need met2 under the trunks through the band, not
only at the mouth.

**Corridor capacity.** The cuts through the north row put 77 to 84 met2
wires in c1 and 79 in c3, 45 in c2, 16 in the west margin and 2 in the
east one, against 87 met2 tracks a corridor, 70 after the platform's 20%
reserve. The reserve is there for pin access, and the channels over the
partition rows hold no cells, so e19 gave met2 and met4 their whole
capacity there. The total did not move beyond the spread (8,069 on the
first round's tree), so it was left out of the scripts. The vertical
overflow over the partition rows that remains sits in the gcells that
straddle a corridor's edge and in c1 and c3, where the corridor is full.

**North band over the west column.** About 600 to 950 of horizontal
overflow lies in the north band above the west SRAM column (x 300 to 723
um), between the top of pair 0 and the north edge, about 80 um high. Of
the 1,042 nets in its overflowing gcells in e20, 622 join the snapshot
port's registers (its pins, input stage, storage and the unload chain that
carries each beat east along the band), and 322 join only gates that flat
synthesis left without a unit name.

**Narrower buses.** A trial netlist with the snapshot beat chain at 32 bits
a cycle and the weight launch bus at about 20 (its top bench did not yet
pass every run, so it is not the project's netlist) gave 7,340 with the
committed grid (e23), within the spread of e19's 8,069, but 3,388 together
with the narrow stacks (e26). There the centre band is nearly clear (327),
and what is left is mostly vertical, in the corridors: 666 in c2 across the
south row, 458 in c1 and 361 in c3 across the north row, 228 in c1 across
the south row, and 398 horizontal in the north band over the west column.

Scan inputs in shift mode
-------------------------

Sixteen scan inputs enter a chain's first register directly. In shift mode
two of them missed hold, scan_in[20] into
u_ecc_counters.g_memory[5].corrected[6] by 0.194 ns at ss and 0.121 ns at
ff, since the flow repairs hold only in the functional mode, where the scan
inputs are held. flow/scripts/celadon_abf_post_cts.tcl now puts a
sky130_fd_sc_hd__dlygate4sd3_1 after each such input before the repair
behind the tree. The repair first sized the cells up into buffers (buf_4
to buf_16) or removed them (e24: scan_in[20] went straight to its register
again, -0.194 ns), so they are now kept from it. On e25's tree, read with
each mode's constraints at one corner a session:

======  ======  =========  ========
corner  mode    setup WNS  hold WNS
======  ======  =========  ========
ss      func    +0.336     +0.503
ss      shift   +4.533     +0.503
ff      func    +3.452     +0.141
ff      shift   +8.009     +0.141
======  ======  =========  ========

These are placement parasitics behind the tree, not extracted ones.

The grid run and the trunk stacks
---------------------------------

With the wide stacks the grid run reads 9.95 to 10.6 mV on vccd1 (0.55 to
0.59%) and 16.2 to 16.6 mV on vssd1, and the drop is almost the same over
the whole die (2 to 8 mV at the south edge, 6 to 10 mV at the north edge).
With stacks six or twenty cuts wide, or split, it reads 73.3 to 73.5 mV
(4.08%) and 77.9 to 78.3 mV (4.34%), rising steadily from the south pins (5
to 20 mV) over the centre band (51 to 61 mV) to the north band (71 to 73
mV). The trunks' met4 alone has 0.047 ohm a square, about 6.3 ohm over the
die's height for an 18 um trunk, and the top, the partitions and the SRAMs
draw about 190 mA from four trunk feet at the south edge, so a drop of tens
of millivolts from south to north is what the wire gives. The two grids
differ only in the width of the same 509 stacks a net (the via counts of
both floorplans match, met4 to met5 included), and those stacks join the
trunks to rails, which run east-west, so they should not make that gradient
disappear. With the wide stacks and every vccd1 trunk cut from y 500 to 600
um (a scratch run), the grid run still solved, through the partitions'
supply pins alone (the router warned of that), and read 67.2 mV. We take
the 0.55% figure to be unsafe until sign-off's ir check has read the grid. The design review's
estimate for these trunks (2.3 to 2.5%) lies between the two readings.

The narrow or split stacks stay out of the committed grid, because the
project's grid run then reads twice the top's share. They are the one
change that halved the overflow, so the choice between them and a grid that
is proven otherwise is open.

Not run
-------

Detailed routing, antenna repair on the detailed routes, fill, the GDS
merge, the routed picture and the quick sign-off run still wait for a
global route without overflow. The floorplan check passes every item on
e24's placement (the placement that e25's tree starts from).

On the frozen RTL
-----------------

With the RTL frozen at 1021d7b (snapshot beats cross the partition row as
32-bit halves, weights as 20-bit halves, the snapshot port's beat registers
beside the feed) and the committed grid, the committed scripts give:

.. code-block:: sh

   make synth-celadon_abf place-celadon_abf check-layout route-trial-celadon_abf
   make grt-celadon_abf cts-report-celadon_abf

.. code-block:: text

   synthesis       50,824 cells, 13,301 registers
   placement       core_clk WNS +0.495 ns; routing trial overflow 12,634; floorplan check passes
   global route    after the tree: 6,473 (met1 881, met2 3,106, met3 1,232, met4 726, met5 528)
                   tightest gcell (2111.4, 1490.4), c3's south mouth, 426%; 3.8% of the die over 100%
   behind the tree ss: setup +0.373 ns, hold +0.513 ns; ff: setup +3.271 ns, hold +0.133 ns (func)
   core_clk        ss skew 0.574 ns over 10,083 registers, partitions' pins at 4.183 ns against a
                   register mean of 4.327 ns; SRAM clocks within 0.088 ns of their capture registers

The top is still not detail-routed. The narrow trunk stacks are the next
change to take, once the grid's drop with them is understood: the grid run
gives 0.55% with full-width stacks and 4.1% with narrow ones, for the same
trunks and the same via count, and a hand estimate of the trunks' own
resistance (about 6.3 ohm over the die height for an 18 um trunk) points to
the higher figure. Sign-off's IR check on a routed top will decide.
