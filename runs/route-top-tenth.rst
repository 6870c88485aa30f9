Slew repair on the top's routes
===============================

The clean-checkout sign-off of the top (sign-top11) left six pins over the
0.5 ns slew limit at ss, on three nets in the centre band. Each net has a
weak driver and a single load 19 to 55 um away. The routed repair's own log
of that build shows where the loads came from: in round 1 the slew repair
had grown each load for the load's own output net, and legalization had then
moved the larger cell away from its driver. The check that a stronger cell
keeps its input nets within the target runs before legalization, so it saw
the old wire.

==========  ========================  ===================  =========  ============
net         driver                    load, round 1        moved      slew at ss
==========  ========================  ===================  =========  ============
_007564_    _048187_ (a21boi_0)       buf_4 to buf_6       14.6 um    0.566 ns
net4662     load_slew4662 (buf_1)     inv_6 to inv_8       51.8 um    0.579 ns
net53949    remap68190 (o21ai_1)      xor2_1 to xor2_2     15.5 um    0.508 ns
==========  ========================  ===================  =========  ============

Slews are sign-off's, read from its parasitics with the sign-off session's
own netlist. With the three loads back at their old sizes on the same
routes, the drivers read 0.446, 0.496 and 0.390 ns, and the loads' own
outputs 0.295, 0.353 and 0.423 ns.

The drivers could not grow in the later rounds for a second reason. A size
is taken only where setup and hold stay above floors set before round 1
(0.05 ns of setup), and round 1's moves took the router's worst setup from
0.061 to 0.017 ns. Rounds 2 to 4 of sign-top11's build resized no driver at
all, although a21boi_1 has the same width as a21boi_0. Flat timing of that
build read the same 0.017 ns for core_clk, so the router's view after the
rounds is a fair measure of flat timing.

Changes
-------

- A size that a round keeps is recorded with the cell's old size and place.
  Where a later round finds a net over the target whose driver cannot grow
  and whose wire is too short for a repeater, a load that an earlier round
  grew goes back to its old size and place and is not grown again (FLW 997).
- Once earlier rounds have taken setup or hold below its floor, a size is
  taken where neither gets worse than it was before the size was tried.
- After the rounds, the routed timing repair runs a second time, on setup
  and hold alone (tools/README.rst, Routed repair), and the slew is read
  again (FLW 998).

Layouts
-------

Each layout was made in a copy of the tree from the placement of sign-top11,
on four threads, and judged with ``signoff run --only slack,electrical`` in
its own output folder and ``make flat-timing``.

==========  ========================================  =========  ======  ===============
layout      slew repair                               slew pins  setup   flat core_clk
==========  ========================================  =========  ======  ===============
sign-top11  as built at 13b5e40                       6, 3 nets  +0.211  +0.017
top-w1      setup floor relative to the last size     4, 1 net   +0.178  -0.038 (2 ends)
top-w2      loads put back, floors as before          3, 1 net   +0.220  -0.008 (1 end)
top-w4      both, and the last timing repair (taken)  0          +0.222  +0.031
==========  ========================================  =========  ======  ===============

In top-w1, which ran five rounds in place of four, round 2 grew the three drivers (a21boi_0 to a21boi_1 in place,
buf_1 to buf_2 and o21ai_1 to o21ai_2 with room found within 25 um), but
the neighbours that moved for them put a nor2_1 in the same multiplier
over the limit (0.539 ns), and setup in the vectorize cell's multiplier
paths fell below zero. In top-w2 round 2 put the three loads back
(FLW 997); the xor2_1 then drove its own two loads at 0.556 ns, from the
slow edge that the o21ai_1 gives it. A third layout, top-w3, added the last
timing repair to top-w2: it left the xor2_1's net over in the router's view
and was not signed off. In top-w4 round 2 grew the three drivers as in
top-w1, no load had to go back, and the last timing repair resized 33 cells
and added 4 buffers, taking the router's worst setup from -0.037 to
+0.055 ns; the nor2_1's net came within the limit on the way. Sign-off's
electrical check of top-w4:

.. code-block:: text

   slew/func/ss_100C_1v60 pass 0 pins over; worst u_ram_diag.u_sram/addr1[6] 0.4579 ns (at most 0.5)
   slew/shift/ss_100C_1v60 pass 0 pins over; worst u_ram_diag.u_sram/addr1[6] 0.4579 ns (at most 0.5)
   pending/* fail nothing fails under the pending row celadon_abf:electrical: remove the row

The worst pin is an SRAM address pin, which sign-off holds to the SDC's
limit in place of the macro's own 0.04 ns. The electrical row left
signoff/pending with the change. The load-revert path (FLW 997) did not
act in top-w4; top-w2 shows it working.

Clean checkout
--------------

``make signoff`` from a clean checkout of ba2bb49 rebuilt both levels from
synthesis and ran sign-off and the project's scripts in 41 minutes.
rotate_cell gives SIGNOFF PASS (sign-rc8, the same figures as sign-rc7).
The top gives SIGNOFF OPEN (sign-top12), 30 passed, open only on the
die-area goal, and the layout is the one of top-w4, cell for cell:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           4 of 4 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        1 of 2 items passed
   SIGNOFF OPEN celadon_abf (not signed off): 30 passed; open: goals; not applicable: frozen, faults, record
   SIGNOFF STEPS PASSED

========================  ==================  ==================
figure                    sign-top11          sign-top12
========================  ==================  ==================
slew pins over 0.5 ns     6 (three nets)      0 (worst 0.458 ns)
setup / hold (ns)         +0.211 / +0.070     +0.222 / +0.069
flat timing, core_clk     +0.017 ns           +0.031 ns
drop, vccd1 / vssd1       1.052% / 0.772%     1.052% / 0.772%
clock slew at tt          137.4 ps            137.4 ps
power                     316.5 mW            316.5 mW
cell area                 804,894 um2         804,823 um2
global route overflow     2,728               2,728
========================  ==================  ==================

The project's scripts fail only on their listed rows: check-layout on the
placement's own setup estimate (-1.256 ns) and check-final on the
partition's routed utilization (60.4%). The model check reads 5.1 ps at the
top and 4.7 ps in the partition against 25 ps.

Flat timing's margin on core_clk stays small. The failing paths in top-w1
and top-w2 ran through the vectorize cell's multipliers in the centre band,
where the launching registers' clock arrives up to 0.5 ns after the
capturing ones', and each change of a few dozen cells there moved the worst
path by tens of picoseconds.

The partition run test=late_beat and the module-level mutant proofs came
next (tb/README.rst, Mutants). ``make signoff`` from a clean checkout of
2025954 repeated the figures above at both levels (sign-rc9, sign-top13):
the partition's bench, coverage, mutants and gate-level runs pass with the
new run, the top's layout is the same, and both proofs pass among the
project's scripts.

Global route margin
-------------------

Global routing of sign-top13 still ends 2,728 tracks over the layers'
adjusted capacity on 1,888 gcell edges, all with free tracks left. By
region, 2,229 of those tracks are horizontal ones in the centre band (1,102
between partitions P1 and P3, 499 between P0 and P2, 431 where the band
crosses the west SRAM column, 186 at corridor c2's mouth), and the tightest gcells
lie where corridor c3 opens into the band. The cell area by band, read
from the routed database of sign-top13 with fill and decap cells left out:

==============  =============  =============  ===========
band            rows (um2)     cells (um2)    utilization
==============  =============  =============  ===========
south band      427,239        58,527         13.7%
south row       37,161         7,858          21.1%
centre band     753,101        581,800        77.3%
north row       37,161         6,884          18.5%
north band      288,236        177,150        61.5%
==============  =============  =============  ===========

The centre band holds the vectorize cell, the feed, the scheduler and the
weight unit's core side at 77.3%, above the 68 to 74% at which blocks of
this kind route within the reserve on met1 to met4. The band cannot grow,
since the die is at the 7 mm2 limit. Nor can its logic simply spill into
the mostly empty south band: before the units were held to their bands
(flow/scripts/celadon_abf_units.tcl), the placer did that and about 900
nets crossed the south partition row, whose channels have about 400 met2
tracks. The margin therefore needs another arrangement of the units, which
was not tried here, and C7 stays open.
