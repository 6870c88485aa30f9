Top after the reset-request fix, with a repair on the detailed routes
=====================================================================

Sign-off's crossing check on the routed top (sign-top3) found the core
reset pin, PLL lock and the PLL reset and bypass bits combined ahead of the
core reset request's one sample-clock synchronizer. That report is the
reason for the one RTL change since the freeze (commit 8237e21): each of
the three sources now passes a synchronizer of its own, and bypass with
pll_reset clear is registered on ring_clk first (doc/spec.rst, Resets).
The top was then placed and routed again, and a repair on the detailed
routes was added to the flow. The whole sign-off run on the result
(sign-top5, commit 30686cb) passes setup, hold and the crossings and leaves
five misses. Its clock-slew miss led to strong drivers on the SRAM read
clock leaves after routing; the run on that layout (sign-top6, commit
bd35360) passes the clock checks too and leaves four misses, listed at the
end.

.. code-block:: sh

   make layout-celadon_abf equiv check-final scan-sim four-state flat-timing
   flock /var/cache/celadon-abf/signoff.lock signoff run signoff/celadon_abf.toml --record -j 8

On 8 threads the top takes about 25 minutes from the netlist to the GDS,
seven of them in the repair on the detailed routes. The top's whole sign-off
run takes about 31 minutes with -j 8.

Global route
------------

With the new RTL the committed flow no longer routed the top: global
routing after the tree ended with 167 gcell edges short of free tracks
(GRT-0116), most in corridor c2 across the south partition row and at
corridor c3's north mouth. The placer had drawn the new forced-lock
register, a ring register, to its synchronizer in the north band, with the
ring clock behind it. The unit regions now hold it in the south band
(flow/scripts/celadon_abf_units.tcl), which left 98 edges short. The
corridors carry every wire across the partition rows, and with both 14 um
trunks a corridor has about nine met4 tracks beside 87 on met2. The corridor
trunks now are 10 um, which gives about twenty met4 tracks a corridor.

=====================  ==================================  ==========================
run                    change                              global route after tree
=====================  ==================================  ==========================
layout12 (old RTL)     14 um trunks                        721 over reserve, routed
route-s5a              new RTL, 14 um trunks               2,439, 167 edges short
route-s5b              forced lock held in the south band  2,144, 98 edges short
route-s5c              and 10 um corridor trunks           648 over reserve, routed
exp1 (scratch)         c1 and c3 back at 14 um             94 edges short at c3
=====================  ==================================  ==========================

"Over reserve" counts tracks beyond the layers' 20% reserve on edges that
still have free tracks, as the router reports them; the detailed router
ends with no violation on route-s5c and on the committed layout.

Repair on the detailed routes
-----------------------------

Extracted with the kit's slow-corner rules, route-s5c read -0.09 ns of
setup at ss (a scratch timing run, exp rrt), where the old layout read
-0.78 ns. The failing paths ran through u_vectorize with 300 to 590 ps of
clock skew against them. The top's hook after detailed routing now runs
the router's own repair on extracted parasitics (tools/route_repair.tcl,
tools/README.rst), which repairs setup, hold, slew and load in rounds,
routes the changed nets, and undoes a round that loses or leaves router
markers:

.. code-block:: text

   Routed: setup slack -0.086, total -0.907, hold slack 0.115, pins at or over limits 425.
   Round 19 kept: setup slack 0.060, total 0.000, hold slack 0.114, pins at or over limits 248.
   The rounds end short of the target (limits), since round 23 was undone.
   30 pin(s) are past their library's limit of slew or load (36 when the repair began)

The flow's final report then reads +0.15 ns of setup at ss, and sign-off
+0.212 ns.

An earlier record (route-top-third.rst) left open why an ECO stage's own
timing read about 1.2 ns better than sign-off. The cause was the scratch
timing run, which extracted the routes but never read the SPEF back, so it
timed the layout without wire parasitics. On the same layout (layout13)
the flow's extraction read back gives -2.16 ns and sign-off's SPEF, read
into the router, -2.21 ns. The in-flow extraction agrees with sign-off to
about 0.05 ns; the loss of that ECO stage came from its reroute, which
left repair buffers 0.6 pF of wire apart.

Read clock leaves
-----------------

sign-top5 found 37 SRAM capture registers at 181.6 ps of clock slew at tt
against 150. Each SRAM's read clock pin hangs on the leaf of its capture
registers, and those nine leaves had buf_6 to buf_12 drivers. Upsized to
clkbuf_16 on sign-top5's layout, the registers read 115 ps by the flow's tt
extraction (from 171). Made before routing (exp2), the same change moved
the routed repair's end from +0.06 to -0.15 ns, because the placement and
routes after it came out otherwise. The flow now upsizes the drivers after
detailed routing (flow/scripts/celadon_abf_post_route.tcl), legalizes, and
routes again only the nets of the cells that changed (12 cells, 23 nets),
ahead of the routed repair, which then ends at +0.058 ns.

Sign-off
--------

The partition's run (sign-rc2) stands: its GDS and RTL did not change.

=================  ====================  ====================  ====================
check              sign-top3 (ab25075)   sign-top5 (30686cb)   sign-top6 (bd35360)
=================  ====================  ====================  ====================
slack              setup -0.563 ns, 113  pass: setup +0.212    pass: setup +0.262
                   endpoints             ns at ss, hold        ns at ss, hold
                                         +0.110 ns at ff       +0.105 ns at ff
crossings          reset request can     pass                  pass
                   glitch
electrical         slew 1,379 pins at    slew 338 pins at ss   slew 356 pins at ss
                   ss, SRAM outputs 30   (worst 1.11 ns), 41   (worst 1.108 ns), 45
                   pins                  at tt, SRAM outputs   at tt, SRAM outputs
                                         30 pins               30 pins
clocks             162.6 ps at 29        181.6 ps at 37        pass: 134.1 ps at
                   registers             registers             worst
ir                 2.706% / 2.937%       2.954% / 3.341%       2.954% / 3.340%
antenna            39 nets               42 nets               42 nets
rtl                2,143 differ, 607     2,144 differ, 597     2,144 differ, 597
                   undecided             undecided             undecided
drc, lvs, levels,  pass                  pass                  pass
routing, equiv,
gatesim, bench
coverage,          pass (28 of 30, 15    pass (28 of 30, 15    pass (28 of 30, 15
mutants            of 20)                of 20)                of 20)
=================  ====================  ====================  ====================

.. code-block:: text

   setup/func/ss_100C_1v60 0.21175 ns (at least 0), u_vectorize.linv_factor[1]$_DFF_P_/Q to u_vectorize.u_mul_linvp_im.full_product[25]$_DFF_P_/D
   hold/func/ff_n40C_1v95 0.1096 ns (at least 0), u_ram_rot2_im.rd_data[20]$_DFF_P_/Q to u_ram_rot2_im.rd_data[29]$_DFF_P_/SCD
   drop/vccd1 2.9541 % (at most 2), 53.2 mV at u_ram_rot0_im.u_sram (381.57, 2138.53)
   drop/vssd1 3.3408 % (at most 2), 60.1 mV at u_ram_rot1_im.u_sram (2454.79, 2138.53)
   slew/func/tt_025C_1v80 181.63 ps (at most 150), u_ram_rot0_re.rd_data[14]$_DFF_P_/CLK; 37 of 13306 pins over
   SIGNOFF FAIL celadon_abf (not signed off): 23 passed; failed: crossings, slack; open: rtl, antenna, ir, clocks, electrical

sign-top6:

.. code-block:: text

   setup/func/ss_100C_1v60 0.26246 ns (at least 0)
   slew/func/tt_025C_1v80 134.06 ps (at most 150), u_vectorize.u_prefetch.u_mul_llr.full_product[21]$_DFF_P_/CLK; 0 of 13306 pins over
   slew/func/ss_100C_1v60 356 pins over; worst load_slew49880/A 1.108 ns (at most 0.5), _042129_/B 1.108 ns (at most 0.5)
   SIGNOFF FAIL celadon_abf (not signed off): 25 passed; failed: clocks; open: rtl, antenna, ir, electrical

The failures of each run are the pending rows of the checks that now pass
(crossings and slack in sign-top5, clocks in sign-top6), which sign-off
fails because nothing fails under them any more. Those rows are removed,
so the same results read SIGNOFF OPEN. At sign-top6 power at the workload
is 268.7 mW and cell area 824,377 um2.

Outside sign-off, on sign-top5's layout (and again on sign-top6's where
noted): the equivalence checker proves the routed netlist equal to the RTL
(make equiv), the scan shift and four-state runs pass, and check-final
passes except its two listed drop items (6.73% and 7.45% with 10% activity
on every net; 6.73% and 7.45% on sign-top6's too). Flat
timing (make flat-timing) finds core_clk setup at +0.056 ns at ss in func
on both layouts, and no miss at ff or in shift; the partition budgets are
met except u_rotate0's report outputs, whose top share took 6.97 (6.57 on
sign-top6's layout) of its 5.5 ns while the whole path keeps 0.97 (1.38) ns
of slack.

Tried and not kept
------------------

- Nets into the SRAM inputs kept to met1 to met4, so that no via4 hangs on
  an SRAM pin alone (the router's layer range per net): global routing
  failed at corridor c3's north mouth (223% of capacity).
- The partitions' met4 supply pins copied into the top's grid, so that the
  top's drop analysis counts that metal: the project's drop run did not
  move (6.75% and 7.47%), and the placement that followed lost setup.
- Slew repair again after the antenna repair on the global routes: setup
  fell to -1.97 ns and one net to a 5.5 ns slew, because the new buffers
  were legalized far from their wires.
- Timing-driven global placement: detailed placement failed (DPL-0036),
  since its buffers belong to no unit region.
- Register copies in the router's repair: no change.
- repair_antennas after detailed routing: 34 nets to 32; every one left
  leads into an SRAM or a partition, with no row near the pin.
- Corridors c1 and c3 back at 14 um for the drop: global routing failed
  at c3 (exp1).

Open
----

- Static drop 2.954% and 3.340% against 2.0%, now above the requirement's
  3% on the core rail for vssd1. The trunks that feed the north SRAMs run
  in the margins and in corridors c1 and c3, which routing needs at 10 um.
- Antennas (42 nets) at SRAM and partition inputs in row-less channels.
- Slew at 356 pins at ss, and the steer SRAM's outputs over their load
  limit.
- The rtl check's register results, against a passing equivalence proof; the
  pending row starts with 'tool:'.
