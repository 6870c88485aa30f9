Revised top floorplan and the partitions at their own utilization
=================================================================

The review of the first full layout (doc/design_review.rst, rows C1 to C7)
asked for a revised top floorplan and a partition sized to its 60%. The
partition was laid out again at 635 x 851.36 um with a diode at every input,
and signed off (sign-rc3). The top was then revised in eight layouts, each
taken through global routing and, where it passed, detailed routing, and
judged on timing with the kit's slow-corner extraction and 5% derates (a
scratch timing run that reads its own SPEF back) and on sign-off's antenna,
electrical and ir checks.

.. code-block:: sh

   make views-rotate_cell layout-celadon_abf
   flock /var/cache/celadon-abf/signoff.lock signoff run signoff/rotate_cell.toml --record -j 6
   signoff run signoff/celadon_abf.toml --only antenna,electrical,ir --out SCRATCH -j 4

Partition
---------

The partition's routed cells (318,395 um2 with taps) filled 63.7% of the
635 x 800 um core. At 635 x 851.36 um (311 rows) the die is 540,614 um2,
within the goal of 541,000 um2. Every input but the clock now has a diode at
its pin (223 diodes), so the abstract states antenna areas for every signal
pin, and the top's antenna check can count them. The partition routed with no
router violation, and its whole sign-off run passed (sign-rc3): setup +0.311
ns, hold +0.135 ns, power 34.15 mW at the new sustained workload
(runs/partition-power.rst). The project's utilization check reads 57.2% at
placement and 60.7% routed, with taps. The diodes and the repair took the
routed cells to 323,120 um2, so the 60% target is missed by 0.7 points at the
largest core that the die-area goal allows (listed in signoff/pending).

Top attempts
------------

Setup is at ss in the functional mode. "Scratch timing" reads the routed
database, extracts it with the kit's slow rules, reads the SPEF back and
applies 5% derates; on the committed layout of sign-top6 it read +0.06 ns
where sign-off read +0.262 ns.

===========  ===================================================  ==========================  ===============  =============
run          change                                               global route after tree     detailed route   setup (ns)
===========  ===================================================  ==========================  ===============  =============
top-r1       partitions 851.36 um high in 2836 x 2425 um, rowed   failed: 13% of the die      --               --
             hole channels, scan outputs gated                    over, worst in the 78 um
                                                                  north band
top-r2       die 2836 x 2468 um                                   1,502 over on 1,275 edges   0 violations     -1.40 (repair)
t-head       top-r2's floorplan, the netlist of the old           --                          --               -0.64 (global
(scratch)    constraints                                                                                       route)
s-skew       top-r2's placement, clock skew bound 0.3 ns          1,140 over on 858 edges     --               -0.13 (global
(scratch)                                                                                                      route)
top-r3       skew bound, vssd1 bus kept, scan output buffers      passed                      hook script      -1.19 (global
                                                                                              fault            route)
top-r4       angle unit's one-hot operand select (bddff43)        passed                      0 violations     -1.82 (scratch
                                                                                                               timing)
top-r5       north band split at the die centre                   3,388 over on 2,331 edges   35 left after    -0.03 (global
                                                                                              24 rounds,       route)
                                                                                              stopped
r6           north band split at the east SRAM column             passed                      0 violations     -1.83 (scratch
(scratch)                                                                                                      timing)
top-r7       r6 with the FIFO's Gray full (937c017)               failed at c3's south mouth  --               --
top-r8       top-r4's bands with the FIFO's Gray full             passed, then failed after   --               --
                                                                  the repair on global
                                                                  routes, at c3's north end
top-r9       top-r8 without the repair on global routes           2,256 over on 1,577 edges   0 violations     -0.23 (sign-off,
                                                                                                               sign-top7)
===========  ===================================================  ==========================  ===============  =============

The committed layout is top-r9. Its placement equals top-r8's, and its
global and detailed routes were made in a scratch work folder at the same
eight threads from that placement; the flow then wrote the GDS from them.
A clean build repeats the whole flow.

What each change was for:

- top-r1 kept the 2836 x 2425 um die by narrowing the north band to 78 um.
  Global routing then failed there: 890 nets must cross the band above the
  west column and u_rotate0, where the router counts 464 tracks. The die grew
  to 2468 um, the most that 7 mm2 allows at this width.
- The clock tree of top-r2 clocked the angle unit's beat registers 0.7 ns
  after the operand registers they feed, on paths of about nine nanoseconds
  of logic. A skew bound of 0.3 ns took global-route setup from -0.91 to
  -0.13 ns on the same placement, but the next placement missed again by
  1.2 ns on the same paths. The RTL now selects the operands by the one-hot
  grant (bddff43), and those paths left the worst list.
- The vssd1 met5 bus above the PLL keep-out was missing from every earlier
  grid: placed off the regular strap pattern, it met a vccd1 strap and the
  grid builder dropped it. Both buses now stand on their own nets' straps.
- In top-r4 the enables of the weight FIFO's row clock gates missed by
  1.8 ns. The gates are clocked about 1.5 ns before the registers, and the
  enable passed the FIFO level's subtraction. Holding the FIFO to part of
  the north band (top-r5, r6) did not help, and overloaded corridor c3. The
  FIFO now reads full from its Gray pointers (937c017).
- With that netlist the repair on global routes tipped routing over at c3
  twice (top-r7, top-r8). Without it (top-r9) the route closes, and the repair
  on the detailed routes ends at +0.059 ns in its own view.

Sign-off of top-r9
------------------

The whole run (sign-top7) ends SIGNOFF FAIL, 26 checks passed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  slack        40 of 42 items passed
         fail recovery/func/ss_100C_1v60: -0.22667 ns, u_clock_reset.u_core_reset.stages[1]$_DFF_PP0_/Q to u_vectorize.u_diag_write.inject_pending$_DFFE_PP0P_/RESET_B; 3 of 1283 endpoints miss
         fail setup/func/ss_100C_1v60: -0.20227 ns, u_clock_reset.u_core_reset.stages[1]$_DFF_PP0_/Q to u_clock_reset.u_sample_core_sync.first_stage$_DFF_PP0_/D; 1 of 28056 endpoints miss
   OPEN  electrical   8 of 19 items passed
         fail slew/func/ss_100C_1v60: 761 pins over; worst _042991_/B 10.64 ns
   OPEN  ir           drop/vccd1 3.6649 %, drop/vssd1 2.6876 % (at most 2)
   FAIL  drc          fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (1741.83, 1070.19)
   OPEN  goals        die area 6,999,248 um2 against 6,550,000

The rows for slack and drc were added to signoff/pending after the run, with
these figures. Against sign-top6 the antenna misses (42 nets) and the
register check's 2,144 registers are gone, and vssd1's drop fell from 3.340%
to 2.688% although the power rose from 258 mW to 315 mW with the partitions
at their sustained 34.15 mW. vccd1's rose from 2.954% to 3.665%, about in
proportion to the power. The worst slew is on a net that one inv_1 drives
across both partition rows; without the repair on global routes the
routed repair left it. A design-rule repair added to the routed stage
(379 buffers, 166 resized cells) left the detailed route with 17 violations
after its first call, and was stopped and not kept. The recovery and setup
misses run through a chain of about 25 repeaters from the core reset
register that takes 9 ns.

Flat timing of the top with the four partitions (make flat-timing) meets
setup and hold in both modes at both corners (core_clk +0.059 ns at ss),
but four port groups exceed their top share at ss: the SRAM read outputs of
u_rotate1 and u_rotate2 (5.97 and 6.33 ns of 4.5), u_rotate2's report
outputs (5.59 of 5.5) and u_rotate3's SRAM write outputs (5.55 of 5.5).
u_rotate0's report outputs, 6.57 ns before the ECC event registers, now take
4.92 ns. The timing model check (make model-check) finds the top's Liberty
views within 5 ps of its netlist at every corner.

Drop
----

Three attempts on the top's drop have now been made: corridor trunks of
14 um (2.706% and 2.937% at sign-top3's power, but global routing failed
with the later RTL), the partitions' supply pins copied into the top's grid
(no change), and the vssd1 bus kept in the grid (vssd1 at 2.688% at 315 mW).
The current runs north on met4 in the margins and corridors, about 100 um a
net. Over the SRAM columns and the partitions the top owns only met5, whose
straps run east-west to feed the SRAM rings, the read-gap and channel rows
and the partitions' pins. North-south met5 there could carry one net only,
since the other net's east-west straps would have to cross it on the same
layer, so it was not drawn.

Outline
-------

The die-area goal (6,550,000 um2) is missed at 6,999,248 um2. Two SRAM
columns of five macros each span 2,211 um above the PLL keep-out, and the
partitions at their own 60% and a north band that routes need the rest of
the 2,468 um. Splitting the north band (top-r5, r6) moved congestion into
corridor c3; no other arrangement was laid out.

Not run
-------

make signoff from a clean checkout, and signoff run --release at either
level. The whole sign-off was not repeated with the new pending rows.
