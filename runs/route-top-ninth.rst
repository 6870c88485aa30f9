Supply plates over the SRAM columns
===================================

The clean-checkout sign-off of the top (sign-top10) read a static drop of
3.683% on vccd1 and 2.702% on vssd1 against the top's 2.0%. In its
ir/NET.voltage.csv the drop builds up steadily from south to north: about
0.5% in the south band, 1.6% at the foot of the south partition row, 2.8%
at the centre band and 3.6% in the north row. The supplies enter on the
south edge alone, and north of the south band only met5 crosses the SRAM
columns and the partitions. The top's met5 straps run east-west, so the
north-south current had only the met4 trunks of the corridors and margins,
about 100 um per net.

Screen
------

We first took the routed top of sign-top10, removed its signal wires, drew
the power grid again with each variant, and solved the drop with the
router's own analysis at the kit's sheet and via resistances and sign-off's
power for every instance. On the unchanged grid this gave 3.684% and
2.702%, sign-off's figures, so the variants below compare directly. These
runs were made outside the flow; only the last grid is in the project.

================================================================  =======  =======
grid                                                              vccd1    vssd1
================================================================  =======  =======
sign-top10 as built                                               3.684%   2.702%
met5 over every trunk, cut where the other net's straps cross     2.154%   1.793%
the same in the partition rows only                               3.283%   2.573%
the same with 60 um of met5 beside each trunk                     1.919%   1.482%
column plates that give way to the other net's straps             1.792%   1.427%
column plates that cut the other net's straps, from the die edge  0.917%   0.916%
the same from the columns' foot only                              1.963%   1.224%
the same, 150 um wide                                             1.373%   1.023%
the same with openings over the channels between the macros       2.592%   2.097%
the same, 40 um inside the column edges (taken)                   1.031%   0.751%
and corridor c1's trunks at 4 um (taken)                          1.173%   0.807%
================================================================  =======  =======

A plate carries current north only if it runs unbroken: where the other
net's east-west straps cut it, or where it opens over a channel, each
piece joins the next only through 1.6 um met4 straps. Each plate must also
reach the south band, whose straps end in the pins.

Layout
------

Each run is the whole top layout on eight threads from the committed
partition. Slew is the router's own figure at ss after the slew repair,
unless sign-off's is given.

=======  ============================================  ===========  ==========  ========  ================
run      change                                        setup (ns)   slew pins   overflow  outcome
                                                                    over 0.5
=======  ============================================  ===========  ==========  ========  ================
top-v1   plates drawn with the grid, to the trunks     +0.039 (so)  4 (so)      2,747     flat -0.194 ns
top-v2   plates ahead of global routing                +0.017       7           2,788     nets round c2
top-v3   plates 40 um inside the column edges          +0.047       13          3,140     nets round c2
top-v4   and every corridor trunk at 4 um              +0.035       4           4,978     not taken
top-v5   corridor c1 only; slew repair corrected       +0.014       6           2,728     see below
top-v6   neighbours free around every changed cell     -2.462       61          2,728     not taken
top-v7   stronger cells up to 40 um away               -0.139       8           2,728     not taken
top-v8   a second try with neighbours free             +0.011       6           2,728     taken
top-v9   input nets may not get worse                  +0.017       6           2,728     taken
=======  ============================================  ===========  ==========  ========  ================

top-v1 drew the plates with the grid. Sign-off's drop fell to 0.701% and
0.381% in a quick run without the power check, but the grid changed the placement's congestion estimate, and with
it the core clock tree: the vectorize cell's operand registers were clocked
0.52 ns after its product registers, and flat timing missed core_clk by
0.194 ns on 69 endpoints. Since met5 holds no cells, the plates now wait for
global routing (flow/scripts/column_plates.tcl, sourced ahead of it), and
the placement and clock tree are those of sign-top10 bit for bit.

The plates took met5 from 68 nets that had crossed the columns, 30 of them
over an SRAM (the steering SRAM's write port pins face the west margin).
In top-v2 they went through the channels, and corridor c1 ran out of
vertical tracks where it meets the south band: six SRAM nets of u_rotate2,
partition outputs that no repair may touch, went 1.5 to 2 mm round by
corridor c2 and reached 0.98 ns of slew. Stopping the plates 40 um inside the column
edges (top-v3) did not help. Narrowing corridor c1's trunks to 4 um
(flow/scripts/corridor_trunks.tcl) gave the corridor about a dozen more
tracks, and every partition-to-buffer net routed within 420 um again (at most 419 um in
sign-top10).
Narrowing all three corridors (top-v4) drew more routes into the centre
band, whose overflow rose by half; a 10 um trunk foot under a 4 um trunk
also broke met4 spacing, so the feet and pins narrow with their trunks.

Slew repair
-----------

top-v1 also stopped the slew repair itself: it had grown a held SRAM buffer
in place, which then overlapped its neighbour, and the extraction refused
the shorted layout. The repair now grows a held driver only where it still
fits within its row, takes a cell that legalization left on top of another
as having found no room, and ends with an error if any changed cell
overlaps another (FLW 990).

The routes of top-v5 left three nets over the limit whose drivers are weak
cells in the full rows of the centre band (a21boi_0, buf_1, o21ai_1 driving
19 to 55 um): their stronger cells found room only 40 to 114 um away. A
repeater on such a short wire only adds its own input to the weak driver's
load, so the repair no longer places one under 100 um of reach (FLW 991).
Freeing the neighbours of every changed cell in legalization (top-v6)
moved 389 cells and made things worse at once; letting a stronger cell
move 40 um (top-v7) left eight pins and 0.139 ns of setup; a second try
with only the retried driver's neighbours free (top-v8) found no stronger
cell that kept its inputs within the target.

Sign-off of top-v8 with ``signoff run --only ir,slack,electrical,routing,grid,drc,lvs,antenna``
(its own output folder):

.. code-block:: text

   PASS  grid         11 of 11 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 6 pins over; worst rebuffer58944/A 0.5825 ns (at most 0.5)
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   drop/vccd1  0.64%   drop/vssd1  0.47%   (at most 2)

LVS in that run stopped on the partition, which a run with --only does not
sign first; its other 12 items passed. DRC failed on one item, m4.7 (min.
m4 holes area 0.2 um2) at (1120.68, 1342.59) in the centre band, far from
the plates. Flat timing of top-v8 met every group in both modes at both
corners with every instance in its budgets.

Metal holes
-----------

The hole lies inside a met4 ring of net36610 that the router closed with a
patch and a via pad (0.099 um2). The technology LEF states a minimum
enclosed area for met1 and met2 only, so the router checks holes on those
layers alone. flow/scripts/metal_holes.py reads the routed DEF and lists
every hole below the kit's minimum on met3 to met5 that a signal net's own
metal encloses: on top-v9's routes it found this one hole, at the same box
as sign-off's rule, and on sign-top10's routes none. A stage at the end of
the top's hook after detailed routing (flow/scripts/hole_fill.tcl) fills
each such hole with its net's metal, which touches no other net, reads the
routes again and fails if any hole is left (FLW 995).

Clean checkout
--------------

``make signoff`` from a clean checkout of 13b5e40 rebuilt both levels from
synthesis and ran sign-off and the project's scripts. rotate_cell gives
SIGNOFF PASS (sign-rc7, unchanged from sign-rc6). The top gives SIGNOFF
OPEN (sign-top11), 29 passed, open only on the listed slew pins and the
die-area goal:

.. code-block:: text

   PASS  ir           4 of 4 items passed
           drop/vccd1 1.0522 % (at most 2), 18.9 mV at _062725_ (1894.05, 1444.32)
           drop/vssd1 0.77194 % (at most 2), 13.9 mV at u_rotate0 (1076.4, 1916.24)
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 6 pins over; worst rebuffer58944/A 0.5792 ns (at most 0.5)
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  goals        1 of 2 items passed
   SIGNOFF OPEN celadon_abf (not signed off): 29 passed; open: electrical, goals

========================  ==================  ==================
figure                    sign-top10          sign-top11
========================  ==================  ==================
drop, vccd1 / vssd1       3.683% / 2.702%     1.052% / 0.772%
setup / hold (ns)         +0.280 / +0.043     +0.211 / +0.070
slew pins over 0.5 ns     0                   6 (three nets)
flat timing, core_clk     +0.031 ns           +0.017 ns
clock slew at tt          124.9 ps            137.4 ps
power                     316.4 mW            316.5 mW
global route overflow     2,608               2,728
========================  ==================  ==================

The quick run of top-v8 read 0.64% and 0.47% because it left out the power
check, so its drop came from other instance powers; the whole run's
figures above are the ones that count. Flat timing met every group in both
modes at both corners, the model check's worst difference was 5.1 ps at the
top and 4.7 ps in the partition, check-final and check-layout failed only on
their listed rows, and SIGNOFF STEPS PASSED. CI passed on the same commit
in 30 minutes.

Not done: the three slew nets stay open (signoff/pending), and the figures
of the quick runs in the layout table are the router's own unless marked.
