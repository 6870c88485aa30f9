Routed top and its whole sign-off runs
======================================

The top now routes. Global routing after the tree ends within the layers'
20% reserve, the detailed router leaves no violation, and the flow writes
the final database, DEF, netlist and the GDS merged with the partition's
and the SRAMs'. Two whole sign-off runs were made on the routed top, the
first (sign-top2) on the first routed layout and the second (sign-top3) on
the layout that its misses led to. Neither passes. The misses that remain
are listed at the end and stand in signoff/pending.

.. code-block:: sh

   make layout-celadon_abf          # placement, tree, routes, fill, GDS
   make picture-routed-celadon_abf  # runs/celadon_abf_routed.png
   make check-final flat-timing
   flock /var/cache/celadon-abf/signoff.lock signoff run signoff/rotate_cell.toml --record -j 6
   flock /var/cache/celadon-abf/signoff.lock signoff run signoff/celadon_abf.toml --record -j 8

On 8 threads the top takes about four minutes from the netlist to the tree,
one for global routing, two for detailed routing and four for fill, the
final report and the GDS merge.

Global route
------------

route-top-second.rst left 6,473 of overflow after the tree, which this
machine reproduced to the track from the committed scripts (run grt-base,
commit f05e25a). The trials below rebuilt the grid on the tree's database
and ran the flow's global route again (scratch runs, about one minute
each); the kept change was then run through the whole flow.

=========  ===============================================  ==========================
run        grid                                             overflow after the tree
=========  ===============================================  ==========================
grt-base   full-width trunk stacks, 18 um corridor trunks   6,473 (flow), 7,133 (trial)
t-cols6    stacks six cuts wide                             3,531
t-c6t14    six-cut stacks, 14 um corridor trunks            831
t-c6t12    six-cut stacks, 12 um corridor trunks            686
t-c6t10    six-cut stacks, 10 um corridor trunks            613
t-c6t8     six-cut stacks, 8 um corridor trunks             579
=========  ===============================================  ==========================

The two causes are those of route-top-second.rst. Full-width stacks leave
an 18 um met2 bar under each trunk on every rail of a band, and the
corridor trunks take all of met4 across the partition rows, so the wires
that cross a row have met2 alone: the flow's own report put 273 nets
across the north row's lower edge against 275 tracks. Six-cut stacks
clear met2 in the bands, and narrower corridor trunks give met4 tracks to
the corridors. With 12 um trunks the flow's global route after the tree
ended at 679 tracks over the adjusted capacity on 495 gcell edges, all of
them with free tracks by the router's report, so the route went on to the
detailed router (run full1). The committed layout uses 14 um trunks (see the drop
below) and ends at 721 tracks on 505 edges, again all within the reserve
(run layout12). The flow stops only where wires need more than a layer's
tracks.

Detailed route
--------------

The first detailed route (run layout3) left six metal spacing markers, all
at SRAM pins on an edge under which a met4 strap ended 0.6 um below the
macro: the router had no met4 way down from the pin. The supply script now
trims the band straps that end under an SRAM by 2 um, with their vias in
that span. A first version trimmed every such strap by 4 um and cut the
rows of the SRAM read gaps from the grid, which the flow's final drop
report caught (PSM-0069, 2,596 cells apart); a strap whose only via to met5
lies in the trimmed span therefore stays whole unless its rows run on into
a band, and so does one whose via joins a piece of met5 that has no other
(29 straps are trimmed). With that the router leaves no violation:

.. code-block:: text

   router violations: 0    (layout12, commit 2474ac5)
   wire 4,018,451 um, 674,109 vias
   check_antennas after routing: 34 nets

Timing and repair after routing
-------------------------------

The flow's final report on the first routed top (layout9) read a setup WNS
of -0.60 ns and slew misses of up to 1.66 ns, and sign-off (sign-top2)
confirmed them: -0.396 ns at ss in func, 97 endpoints, slew over 0.5 ns at
1,398 pins at ss, and SRAM outputs over their capacitance limit. Three
ways to close them were tried:

- An ECO stage on the routed database (extraction at both corners with
  sign-off's 5% derate, repair_design, repair_timing, legalization with the
  other cells locked, rerouting the nets whose pins changed). One round
  took setup from -0.73 to +0.82 ns and left 21 slew misses of at most
  0.67 ns in a scratch timing run (eco1), but the detailed router did not
  converge on the rerouted nets: 1 to 140 markers over 38 passes at the
  north mouth of corridor c1 (eco3, full3), where the repair put its new
  buffers. A second round broke the routes further. With the new cells
  kept out of the soft-blocked mouths and every signal routed again on the
  updated guides, the router ended with no violation and the stage's own
  timing read +0.93 ns (eco5, layout13, commit 2864de4). Sign-off on that
  layout (sign-top4, stopped after its timing checks) read setup at
  -2.211 ns at ss over 146 endpoints, worst from the weight FIFO's read
  pointer synchronizer to pass_ready, and slew over 0.5 ns at 1,366 pins,
  and flat timing fell from -0.777 to -2.163 ns: the stage repaired against
  parasitics that sign-off does not see. It was taken out again (commit
  7b249b1). Why the in-flow extraction reads about 1.2 ns better than
  sign-off on the same routes is not found.
- Repair margins in the flow: SLEW_MARGIN 50 found 127,072 slew misses at
  global route and added 81,700 buffers, after which global routing failed
  (layout10); SLEW_MARGIN 20 with CAP_MARGIN 20 and 0.3 ns of setup margin
  failed global routing too, with 7 gcell edges short of tracks (layout11).
  Not kept.
- The SRAM write clock pins, which lie at the macros' far corners, now hang
  on a clkbuf_16 each beside their leaf's driver (flow/scripts/
  celadon_abf_post_cts.tcl). In sign-top2 those pins slowed their leaf's
  capture registers to a clock slew of 662 ps against 150 ps.

Static drop
-----------

Sign-off's ir check fed the first routed top at its four trunk feet on
each net and read 2.182% on vccd1 and 2.269% on vssd1 against 2.0%, worst
at the north SRAMs rot0_im and rot1_im (sign-top2). The project's grid run
(make check-final, flow/check/ir_drop.tcl) reads 6.8% and 7.3% on the same
layout, with 10% activity on every net: its figures stay far above the
sign-off check's, which follows the workload's power, and the check is
listed as a miss. The committed layout widens the corridor trunks back to
14 um and gives every met4 strap of the south band a pin at the die edge.

Sign-off runs
-------------

The partition's whole run was made again on this machine, on the same
GDS, and gives SIGNOFF PASS with the figures of sign-rc (setup +0.260 ns,
hold +0.129 ns, run sign-rc2). The top's runs:

=================  =========================  ==========================
check              sign-top2 (89ae3c4,        sign-top3 (ab25075,
                   layout9)                   layout12)
=================  =========================  ==========================
slack              setup -0.396 ns, 97        setup -0.563 ns, 113
                   endpoints; hold +0.124     endpoints; hold +0.127
electrical         slew 1,398 pins at ss,     slew 1,379 pins at ss,
                   SRAM outputs 31 pins       SRAM outputs 30 pins
clocks             662 ps at 76 registers     162.6 ps at 29 registers
ir                 2.182% / 2.269%, the       2.706% / 2.937%, each
                   partitions' power not      partition at its own run's
                   counted                    22.27 mW
antenna            37 nets                    39 nets
crossings          PLL reset bit unlisted     listed; can glitch
rtl                2,144 differ, 607          2,143 differ, 607
                   undecided                  undecided
lvs, levels        open: no run of the        pass
                   partition on this GDS
drc, routing       pass                       pass
bench, gatesim,    pass (mutants 28 of 30,    pass (mutants 28 of 30,
coverage, mutants  15 of 20)                  15 of 20, coverage 99.1% /
                                              98.1%)
=================  =========================  ==========================

Every other check passes in both runs, or fails only on a pending row that
named the unrouted top; those rows are now replaced by the seven misses.
The drop grew from the first run to the second because the second counts
each partition at the 22.27 mW of its own run (sign-rc2), which the first
could not find, while the wider trunks and the south-band pins were
added; the worst point stayed at the north SRAMs. Setup lost 0.17 ns with
the new clock buffers and placement. Power at the workload is 267.9 mW.

Flat timing with extracted parasitics (make flat-timing, flow/check/
flat_timing.tcl) on layout12 finds core_clk setup at -0.777 ns at ss in
func (223 endpoints) and the top's reset into u_rotate2 and u_rotate3 at
4.106 and 4.139 ns of its 4.0 ns share; ff in func and both corners in
shift have no miss. The partition's own shares are met.

Not run or not closed
---------------------

- Static drop above 2.0% (finding 9). The corridor trunks cannot be widened
  further without losing the route, and supplies enter on the south edge
  alone. Met5 trunks over the SRAM columns, joined to the margin and c1
  trunks below them, are the next step; they were not tried.
- Setup, slew and SRAM output load. The ECO stage closed setup and slew in
  one round in a timing run of its own but did not reroute cleanly; a
  reroute that keeps the new buffers out of the corridor mouths is the next
  attempt.
- Antennas at pins in the row-less margins and SRAM gaps. Rows with taps
  there, holding a diode beside each SRAM and partition input, are the
  planned fix. A trial that placed one diode beside each SRAM input in the
  present rows found none within 300 um of most of those pins.
- The crossing of the PLL reset bit and lock into the core reset request,
  and sign-off's register check in u_vectorize, which contradicts the
  passing equivalence and gate-level runs.
- No views of the top are written, and the top's mutants stay outside CI.
