Global route margin: the south-west partition lowered
=====================================================

Review row C7 asks for global routing within the layers' adjusted capacity.
The clean-checkout build of 35e4b58, the layout of sign-top13 cell for cell,
ends global routing 2,728 tracks over on 1,804 gcell edges. 2,229 of those
tracks are horizontal ones in the centre band, whose logic fills 77.3% of
its rows, while the south band uses 13.7% of its rows (runs/route-top-tenth.rst,
Global route margin). The die is at the 7 mm2 limit, so the centre band can
only grow into another band's height.

The south band is 182.24 um high for the PLL alone: the PLL stands in the
south-east corner, and pair 3's lower SRAM clears its keep-out by about
18 um. Nothing holds the west side there. Each layout below lowers the
south-west partition u_rotate2 and its SRAM pair by 15 steps of the SRAM
grid (103.5 um, 103.36 um once the partition sits on the met3 tracks), so
that the centre band is 560.32 um high west of corridor c2 and 456.96 um east
of it, and the west hole between pairs 2 and 0 is 570.2 um deep. Each was
made in a copy of the tree from the synthesis and partition of the 35e4b58
build, on eight threads, and judged at global route first. The scripts of
the last layout, top-c11, against 35e4b58 are kept in
runs/route-top-eleventh.patch.

Layouts
-------

Overflow is the global route's final congestion total, in tracks over the
layers' adjusted capacity, with the gcell edges short of it. Slew pins are
sign-off's, over 0.5 ns at ss, from ``signoff run --only
slack,electrical,ir,antenna`` in each layout's own output folder.

==========  ================================================  ========  ======  ==========================================
layout      change                                            overflow  edges   result
==========  ================================================  ========  ======  ==========================================
sign-top13  both south partitions at one height               2,728     1,804   signed off but for the die-area goal
top-c1      u_rotate2 and pair 2 lowered by 103.5 um          49,285    33,618  global route failed: two region faults
top-c2      region faults mended; the centre band reaches     842       658     --
            into the west hole up to pair 0
top-c3      the hole's band stops 30 um under pair 0;         519       404     --
            corridor c3's trunks narrowed to 4 um
top-c4      no unit band in the hole                          377       295     2 slew pins (0.522 ns)
top-c5      the steering SRAM in the middle of its hole       323       270     4 slew pins (0.523 ns)
top-c6      top-c5, corridors rowless 30 um into the bands    1,229     1,177   not routed
top-c7      top-c5, rows in c2 where one side is open and     1,640     1,583   not routed
            at each partition's outline
top-c8      top-c5, ten rows at each south corridor's         330       246     4 slew pins (0.506 ns)
            middle
top-c9      top-c8, slew repair aims at 0.40 ns on wires      330       246     3 pins over 0.5 ns in the router's own
            over 500 um; repeaters at partition pins                            view, not signed
top-c10     top-c9 with the aim on wires over 800 um, and a   330       246     4 slew pins (0.507 ns); flat timing 2
            net whose repeater found no room back to 0.46                       budget misses
top-c11     top-c10, twenty rows at each south corridor's     293       186     49 pins over 0.5 ns in the router's own
            middle; partition repeaters within half the                         view, not signed
            reach
==========  ================================================  ========  ======  ==========================================

Of those that reached sign-off's checks, each routed with no router
violation and passed slack (setup +0.231 ns in top-c4, +0.302 in top-c5,
+0.270 in top-c8, +0.227 in top-c10), antennas and the static drop (0.640%
in top-c4, 0.639% in top-c5, against 1.052% in sign-top13).

top-c1. Global routing failed: 1,020 nets had to cross the edge of the
73 um strip under u_rotate2, against 490 tracks. The unit regions
(flow/scripts/celadon_abf_units.tcl) had two faults. The south band's region
ended at the lower of the two south partitions across the whole die, so the
ring, the regfile and the counters were squeezed into that strip; mended, it
has a box under each south partition. And the west hole's box was taken
from the last instance whose name matched the steering SRAM's wrapper, a
capture register in the south-west corner, which drew cells of the vectorize
cell's multipliers there; mended, it is taken from the macro. Mending the
first alone still failed (53,577).

top-c2 to top-c4. With the centre band reaching into the read channel above
the steering SRAM, 128 um deep with the lowered pair, the feed unit's
steering logic moved there, and the horizontal tracks under pair 0's lower
SRAM, whose write pins face down into the hole, overflowed (284 tracks in
the west column at the band's height, top-c2). Stopping the band 30 um
under the SRAM left 226 there (top-c3), and with no band in the hole they
fell to 57 (top-c4). Corridor c3's trunks were narrowed in top-c3, when the
north end of c3 was where global routing overflowed most, as c1's are.

top-c5. The 57 tracks left lay over the steering SRAM's write channel, 24 um
under the SRAM, into which the upper SRAM of pair 2 writes too. With the
SRAM in the middle of its hole, the write channel (80.3 um) and the read
channel (73.4 um) each take half the spare height, and the west column at
the band's height no longer overflows.

top-c6 and top-c7 were screened at global route and not routed. What top-c5
leaves stands mostly at the corridors' ends (62 tracks at the north end of
c3, 45 at that of c1, 25 in c2 at the partitions' corners), where band rows
reach the corridor and the trunks' stacks down to every rail take tracks.
Without rows 30 um into each band (top-c6), the north band over the west
column overflowed instead (368 tracks). Rows in c2 where only one side is a
partition (top-c7) overflowed c2 in the centre band and the north band
again.

Slew on the corridor wires
--------------------------

Every routed layout left pins over the slew limit at sign-off where the
router's own view, after the slew repair (flow/scripts/slew_repair.tcl),
read none over 0.5 ns:

- top-c5: ANTENNA_63 and antbuf70921 at 0.523 ns, on net5643, which a
  buf_16 in the centre band drives 999 um down corridor c2 to the south
  edge. The router's extraction read 0.424 ns there. Sign-off's parasitics
  of the same net hold the same resistance and capacitance (1.70 kOhm,
  0.188 pF) in 12 resistors against 38, and read into the router's timer
  they give 0.523 ns: the gap lies in the extraction's reduction of a long
  wire, not in the route. Corridor c2 ran 955 um without a row, so no
  repeater could stand on the wire.
- top-c8: with ten rows at each south corridor's middle, the repair put
  repeaters there (at (1425, 546) in c2 and (741, 514) in c1), but sign-off
  read rebuffer33634/A at 0.506 ns, on a 929 um net through c2 that the
  router's view left under the 0.46 ns target, and u_rotate1/pivot_data[23]
  at 0.505 ns, a partition output pin driving 187 um of wire, which the
  repair does not touch.
- top-c9: aiming at 0.40 ns on every net with more than 500 um of wire took
  402 pins into the first round; repeaters that found no room in the
  corridor rows were withdrawn and their drivers given up, and a buf_6 was
  left driving 1,082 um of c2 at 0.744 ns in the router's own view.
- top-c10: with the aim on wires over 800 um, and a long net whose repeater
  found no room judged at 0.46 ns again, the router's view read no pin over
  0.5 ns, but sign-off read rebuffer39411/A at 0.506 ns (1,028 um through
  c2, both of its repeaters withdrawn for lack of room in the ten rows) and
  pivot_data[23] at 0.502 ns (its repeater found room only 92 um from the
  pin). Flat timing missed two budgets: u_rotate0's report outputs took
  6.530 ns of their 5.5 ns share at the top and u_rotate2's 5.900 ns.

- top-c11: twenty rows at each south corridor's middle, and a partition's
  repeater kept within half the reach of its pin, gave the best global
  route (293 tracks over on 186 gcell edges), but the placement behind it
  left 688 pins over their targets before the first round, and after four
  rounds 49 pins were over 0.5 ns in the router's own view, on scan enable
  nets of the vectorize cell and a chain of rebuffers at 0.77 ns.

Result
------

No layout was taken, and the top keeps both south partitions at one
height: in every routed layout sign-off found pins over the slew limit on
wires of about 1 mm through corridor c2, which the sign-off of the present
floorplan does not (sign-top14, 0 pins, worst 0.458 ns). Lowering the
south-west side cut the global route's excess by a factor of eight, and the
cause of what is left of it, the corridors' ends, is known; what stands in
the way is the slew of the long corridor wires that the lowered partition
brings, on which the router's extraction reads up to 19% under sign-off's.
A layout that takes this arrangement needs repeater room along corridor c2,
or the south band's core-clock logic (the ECC counters and the repeater
trees of the core reset and scan enable that reach them) held east of the
corridor, so that fewer wires cross it; neither was tried. The figures of
top-c10 and top-c11 rest on the slew repair's changes in the patch, which
the present flow does not carry.

The rebuild of 35e4b58 from an empty build folder that came first gave the
figures of sign-rc9 and sign-top13 again (sign-rc10 and sign-top14):
rotate_cell SIGNOFF PASS with setup +0.172 and hold +0.129 ns, the top
SIGNOFF OPEN on the die-area goal alone, with setup +0.222 and hold
+0.069 ns, a drop of 1.052%, 316.5 mW and 804,823 um2 of cells.
