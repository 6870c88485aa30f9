SRAM port nets and the core reset root
======================================

Sign-off of the release layout (sign-top8) left 272 pins over the 0.5 ns
slew limit at ss, and flat timing found u_rotate1's SRAM read outputs at
7.217 ns of their 4.5 ns top share. We traced the violating pins back
through buffers to their first driver: 200 of the 272 lay on the 400 nets
from the partitions' SRAM outputs to their macros.

Those nets had grown chains of repeaters. u_rotate1's ram_im_rd_addr[3] pin
stands 40 um across corridor c3 from its SRAM pin, yet its net passed 14
buffers that alternated between the corridor's north mouth and a point
300 um west in the north band. ram_im_rd_addr[1] was routed over 1,459 um
to a repeater 80 um away, and carried 415 fF:

.. code-block:: text

   u_rotate1/ram_im_rd_addr[3] -> wire68688 (2068.7, 2354.2) -> load_slew68682 (1785.4, 2449.1)
     -> load_slew68683 (2072.4, 2370.6) -> load_slew68678 (1777.7, 2452.1) -> ... 14 buffers
   u_rotate1/ram_im_rd_addr[1] net: 1,458.8 um routed, 415.1 fF (limit 330.5 fF)

The corridors beside the partitions have no rows, so every repeater that a
repair placed on these nets went to the nearest free row in a band, and
each later repair buffered the long wire that this left. The partition's
own side was weak as well: its ram_im_rd_addr registers sit 655 um along
the edge from their pins, and the timing view gave those pins 0.54 ns of
slew with no load at all.

Fix
---

- The partition's constraints state the load of the top's wire on every
  SRAM output, 0.08 pF (about 420 um), and the top's 0.5 ns limit on every
  output, so that its repair puts a driver at each pin. The worst
  unloaded slew of these pins in the partition's view fell to 0.12 ns.
- The top gives each of the 400 nets one buf_12 at the corner of its SRAM
  where the route leaves the corridor, on a free site in the channel rows
  beyond the macro (flow/scripts/celadon_abf_sram_nets.tcl). The wire from
  the partition, at most 418 um, and the buffer are held. The buffer's own
  net stays free, because hold at the SRAM write pins needs the repair.
- The core reset synchronizer and the gate that joins test_mode to it are
  held beside corridor c2 in the centre band. Placed beside the clock logic
  at the PLL, the reset reached the partitions' reset pins through about 25
  repeaters and the north band's registers through about 40.

Runs
----

Each run is the whole top layout from the floorplan on eight threads, judged by
``signoff run --only slack,electrical`` with its own output folder.

=========  ==================================================  ========  ======  ======  ============  ==========
run        change                                              overflow  setup   hold    slew (ss)     route
                                                               after     (ns)    (ns)    pins, worst   violations
                                                               GRT                       (ns)
=========  ==================================================  ========  ======  ======  ============  ==========
sign-top8  release layout (top-t2)                             1,746     +0.118  +0.090  272, 1.93     0
top-u1     partition SRAM outputs for 0.08 pF; 60 nets held    5,406     -0.014  -0.114  267, 1.84     0
           as plain wires, 340 with a held buffer at the
           SRAM's corner, both of their nets held
top-u2     top-u1 with the buffers' own nets free              2,682     -0.249  -0.110  109, 1.67     0
top-u3     every net with a buffer at the corner               3,021     -0.200  +0.045  32, 0.79      0
top-u4     top-u3 with each partition's reset pin moved onto   3,424     -2.510  +0.044  not run       0
           the reset gate's net through a buffer at the gate
top-u5     top-u3 with the reset root held in the centre band  2,757     +0.275  +0.043  20, 1.17      0
=========  ==================================================  ========  ======  ======  ============  ==========

In top-u1 the write pins of the south pairs missed hold by up to 0.114 ns
(tt), since the held buffer nets left the hold repair no room; in top-u2
the plain wires to read address pins on the corridor side missed instead
(rot2_re, 0.085 ns at ff). With a buffer on every net, top-u3 met hold.
Its only setup misses were the four partitions' reset pins (-0.200 ns at
u_rotate0/rst_n), at the ends of the reset's repeater chains. Moving the
pins onto the gate's net (top-u4) made the repair rebuild the gate's net,
and recovery to the weight unit's registers in the north band missed by
2.51 ns, so that change was dropped. Holding the reset root in the centre
band (top-u5) met setup with 0.275 ns to spare. The global route's overflow
moves by up to a factor of three between these placements; every run
closed its detailed route with no violation.

Flat timing of top-u5 (``make flat-timing``) meets every path in both modes
at both corners (core_clk +0.031 ns at ss), with every instance within its
budgets. u_rotate1's SRAM read share is 0.794 of 4.5 ns, so its pending
row is gone. Of the 20 slew misses left at ss, about half are on the scan
enable, scan input and scan output nets, and the others on nets from the
south band across a partition row (ring payload, ECC events), on two SRAM
write pins behind hold delay cells, and on two scan enable pins of capture
registers. None is over a capacitance limit.

The partition was signed again with the new constraints (``--only
slack,electrical,antenna`` first): setup +0.172 ns, hold +0.129 ns. The
project's utilization check reads 60.4% (was 60.7%).

Drop
----

With the partitions at their sustained power, the worst drop on vccd1 of
sign-top9 grows by about 1.1% in the south band, 0.9% across the south
partition row, 1.2% across the centre band and 0.5% across the north row
(read from ir/vccd1.voltage.csv by band). Across y = 100 um the release
layout carries 168 mA on vccd1, half of it in the trunks of the margins and
corridors and half in the 1.6 um straps of the south band.

- top-g1: the partition's met4 straps widened from 1.6 to 4.0 um. The drop
  went from 3.664% to 3.528% on vccd1 and from 2.686% to 2.587% on vssd1 at
  320.1 mW (the partitions set to 35.47 mW each by hand, since a run with
  ``--only`` finds no whole partition run), and the partition's timing view
  gained a minimum period 0.221 ns over the clock's. Dropped.
- top-g0: the top's met4 straps widened from 1.6 to 3.2 um. The repair on
  the routes left seven router markers, met4 spacing between the straps'
  ends and the write pins on the SRAMs' outer edges, because the strap trim
  at SRAM pin edges took only straps up to 2 um wide. Not judged.
- top-g2: the top's met4 straps at 4.0 um, with the trim taking straps up
  to 5 um. Routed with no violation, but the repair on the routes ended at
  -0.19 ns of setup in its own view (top-u5: +0.058 ns), and the drop fell
  only to 3.271% on vccd1 and 2.200% on vssd1 at 320.2 mW. By band the
  worst drop fell by 0.2 to 0.4 points in every band (0.95% in the south
  band, 2.81% in the centre band). Dropped.

Neither grid change reaches 2.0%, and both are listed as attempts in the
pending row for the drop.

.. code-block:: text

   top-g2  fail drop/vccd1: 3.2709 % (at most 2), 58.9 mV at u_ram_rot1_im.u_sram (2454.79, 2159.23)
   top-g2  fail drop/vssd1: 2.1997 % (at most 2), 39.6 mV at u_ram_rot1_im.u_sram (2454.79, 2159.23)

Whole sign-off
--------------

``make signoff SIGNOFF_RUN_ARGS=--record`` ran on top-u5's layout in the
working build, not from a clean checkout:

.. code-block:: text

   SIGNOFF PASS rotate_cell: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN celadon_abf (not signed off): 28 passed; open: ir, electrical, goals
   OPEN  ir           fail drop/vccd1: 3.6832 % (at most 2); fail drop/vssd1: 2.7016 % (at most 2)
   FLAT func ss_100C_1v60: 0 misses
   MODEL ss_100C_1v60 699 ports compared, 28 with an inner clock, 4 without paths, worst 0.0052 ns against 0.025, 0 misses
   SIGNOFF STEPS FAILED: check-layout

The partition's run is sign-rc5 (setup +0.172 ns, hold +0.129 ns, 34.48 mW
at the sustained workload) and the top's sign-top9 (setup +0.275 ns, hold
+0.043 ns, 316.4 mW, clock slew 124.9 ps). The one failed step was the
placement check at the top: the placement's own setup estimate reads
-1.256 ns with the reset root held in the centre band, against +0.280 ns
for top-u3's placement. Its worst paths are the partitions' reset pins and
the vectorize cell's multipliers, which the repair behind the tree meets
(sign-off and flat timing above). Two placements with the three cells fixed
in place of the region read -0.442 ns (beside c2) and -0.583 ns (at the
band's west end). The item is listed in signoff/pending, and check-layout
then passes.

Not run
-------

make signoff from a clean checkout, and signoff run --release.
