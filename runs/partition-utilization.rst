Partition utilization at its outline
====================================

The routed partition of top-u5 holds 321,500 um2 of cells and taps in a
free core of 532,321 um2, 60.4% against the 60% target. Its outline,
635 x 851.36 um, is the largest that the die-area goal of 541,000 um2
allows at the plan's width, so the 0.4 points must come from the core
inside that outline or from fewer cells. We made three partition layouts in
a copy of the tree, each from synthesis to GDS on four threads, and read
the routed cell area from the final report and the project's own check
(``make check-final-rotate_cell``).

The cells beyond the logic, read from the routed database of top-u5:

=============================  ==========  =====
group                          area (um2)  cells
=============================  ==========  =====
logic                          283,700     22,076
clock tree buffers             10,340      763
taps                           8,811       7,042
hold buffers and delay cells   4,300       809
slew and load buffers          5,894       745
setup repair buffers           4,377       777
=============================  ==========  =====

Attempts
--------

- p1: the hold margin of the repair behind the tree from 0.15 to 0.08 ns.
  Hold buffers behind the tree fell from 533 to 193 and on the global
  routes from 275 to 30, but the setup repair on the global routes then
  added 140 buffers and sized 1,418 cells up (991 before).
- p2: the core's east clearance from six sites to one site and a half.
  The pins sit on the west and south edges only, so the east edge needs no
  room for them. The north and south clearances stay one row: a row on the
  die edge would put half of its met1 rail outside the block.
- p3: p1 and p2 together.

=======  ==============  ===============  ===========  ============================
run      cells and taps  free core (um2)  utilization  note
         (um2)
=======  ==============  ===============  ===========  ============================
top-u5   321,500         532,321          60.4%        the committed partition
p1       320,221         532,321          60.16%       from the final report's area
p2       321,377         534,266          60.2%        check-final
p3       320,859         534,266          60.1%        check-final
=======  ==============  ===============  ===========  ============================

None of them reaches 60%, and each changes the partition's timing views
that the top is laid out and signed against, so the committed partition
stays as it was and the miss stays in signoff/pending with these attempts. The partition's
sign-off was not run on p1 to p3, so their hold slack is not known.

A fourth try, later, gave the spare slack back for area on the global
routes (the repair's power and area recovery down to 0.05 ns of setup, in
a hook after global routing, from the partition of sign-rc8). The repair
changed no cell in any of its steps, from a worst setup slack of 0.230 ns
on the global routes. The routed area stayed at
321,500 um2 (60.4%), and the hook was not kept.

The partition of 562cc0e
------------------------

The RTL of the 22-cycle recurrence took the routed partition to 61.3%
(326,422 um2). Its synthesized netlist grew by only 290 um2 (155 cells,
49 registers fewer), so we read the routed database by kind of cell, from
the synthesized netlist through each stage, on the CI build of 27747d6:

- Hold repair aimed at 0.15 ns at ff. Behind the tree 1,016 ends were
  under it, but only 150 under 0 (mostly inputs, whose registers take the
  clock after the mean arrival). The scan links from Q to the next SCD pin
  meet hold by 0.12 to 0.15 ns on their own, and about 1,000 of the
  1,229 hold cells padded them. On the global routes no end missed hold
  at all (worst +0.117 ns), and 307 more cells went in for the margin
  alone.
- The flow's setup repair on the global routes found five ends 0.060 ns
  short (ram_re_rd_addr) and sized 1,806 cells, 1,622 of them up, with 157
  buffers: 0.7% of the core. The router's repair sizes every cell together
  at that stage unless told to keep to the failing paths.
- The clock tree had 742 buffers (12,705 um2), 2,365 um2 more than top-u5's
  with fewer cells. 503 of them, 9,286 um2, clock the 72 gated register
  entries, whose 48 or 72 registers spread over about 250 x 350 um.

To set the hold margin we timed every end of that layout in the flow's
global-route estimate and in sign-off's extraction at ff. Sign-off read up
to 0.08 ns less than the estimate on data inputs (0.06 ns on scan links,
0.05 ns on resets), and its worst hold was 0.109 ns. The 0.15 ns had come
from the notes on large sky130 blocks, not from this block.

Changes
-------

- Hold margin 0.10 ns: the largest shortfall above plus 0.02 ns.
- The repair on the global routes is the partition's own hook
  (flow/scripts/rotate_cell_global_route.tcl, with the router's option in
  tools/global_route_repair.tcl): slew and load, setup on the failing paths
  alone with 0.1 ns in hand, then hold.
- Sign-off asks for a buffer at every switching port. The inputs had one
  only because hold repair padded every input at 0.15 ns; at 0.10 ns four
  inputs met their register directly and the electrical check failed. The
  hook now puts a buffer before the register of any input that the hold
  repair left bare (13 in the final layout).
- Synthesis at high effort: 240,824 um2 and 21,704 cells against 244,982
  um2 and 22,788, by the tool's estimate 0.01 ns of slack against 0.08.
- The tree is built of clkbuf cells alone. On the high-effort netlist the
  tree builder otherwise took buffers and inverters (8,539 um2) and the
  clock pins reached 158 ps at tt against 150.
- The scan enable tree is marked as placed before the repair behind the
  tree. scan_en is a constant in both modes, so that repair took buffers
  out of it and left a buf_8 driving 266 SCE pins at 3.4 ns at ss (limit
  1.5), which no later repair looked at. The project's check_layout caught
  it too (scan_enable_tree, 259 pins against 80).
- The router's repair on the extracted routes runs after detailed routing,
  as at the top. Flat timing extracts the partition with the router's own
  engine, which read the path into ram_re_rd_addr[3] at -0.079 ns where
  sign-off's extraction read +0.155 ns. The repair resized three cells and
  left it at +0.081 ns in that extraction.

Runs
----

util-1 and util-2 ran the flow's steps from the committed placement with
the settings on make's command line; util-3 to util-5 are ``make
views-rotate_cell`` from synthesis, on four threads, about a minute each.
Utilization is the project's check on the routed DEF, slack is sign-off's
(``--only slack,electrical,clocks``).

==========  ==================================  ===========  ==============  ==================================
run         change                              utilization  setup / hold    result
                                                             (ns)
==========  ==================================  ===========  ==============  ==================================
sign-rc15   CI build of 27747d6                 61.3%        0.266 / 0.109   pass
util-1      hold 0.10 ns, setup repair on the   60.19%       0.045 / 0.092   port_buffers: 4 bare inputs
            failing paths
util-2      the same with hold 0.12 ns          60.24%       0.129 / 0.096   port_buffers: 2 bare inputs
util-3      high effort synthesis, inputs       58.7%        0.105 / 0.104   299 pins over slew (scan enable),
            buffered at their pins                                           input buffers at 142 fF, clock
                                                                             slew 158 ps at tt
util-4      clkbuf tree, scan enable tree       59.4%        0.155 / 0.103   pass; flat timing -0.079 ns
            held, input buffers by the loads                                 inside the partition
util-5      repair on the extracted routes      59.4%        0.288 / 0.103   SIGNOFF PASS
==========  ==================================  ===========  ==============  ==================================

Cells of the routed database, from the synthesized netlist through each
stage (logic counts the synthesized cells at their final sizes with their
scan flops, and the logic that repair rebuilt):

================================  ==================  ==================
group                             sign-rc15 (um2)     util-5 (um2)
================================  ==================  ==================
logic                             286,992 (22,760)    282,491 (21,645)
  of which synthesized area       244,982             240,824
  of which scan flops             39,032              38,979
clock tree                        12,705 (742)        11,855 (716)
taps                              8,811 (7,042)       8,811 (7,042)
hold buffers and delay cells      5,854 (1,229)       2,053 (256)
slew and load buffers             5,488 (697)         7,034 (909)
setup repair buffers              5,241 (914)         2,749 (506)
input diodes and antenna diodes   606 (242)           606 (242)
port buffers                      487 (98)            561 (119)
antenna repeaters and ties        238 (35)            197 (33)
total                             326,422 (61.3%)     316,357 (59.4%)
================================  ==================  ==================

util-5 at sign-off (whole run, func mode; hold in shift reads the same):

==============  ==========  ==========  ===============  =================
corner          setup (ns)  hold (ns)   slew, worst pin  clock slew at tt
==============  ==========  ==========  ===============  =================
ss_100C_1v60    +0.288      +0.437      0.324 ns         --
tt_025C_1v80    +3.177      +0.197      0.191 ns         112 ps
ff_n40C_1v95    +3.538      +0.103      0.137 ns         --
==============  ==========  ==========  ===============  =================

Port timing
-----------

The partition's clock latency fell from 2.673 to 2.470 ns at ss (0.985 to
0.925 ns at ff), so every arc of the views moved by about that much. The
worst input setup arcs tightened by 0.23 to 0.29 ns, and by up to 0.53 ns
on angle_data and elem_data, where hold repair now uses one
dlygate4sd3_1 in place of a chain of clock buffers (elem_data[41]: setup
-1.825 to -0.573 ns at ss). Every port stays within its budget at
sign-off. The worst clock-to-output at ss fell on every output group but
two (beam_data 4.225 to 3.646 ns, pivot_data 5.977 to 5.560 ns; ecc_corr
3.521 to 3.745 ns, ram_re_wr_data 3.749 to 3.868 ns), and single pins moved
either way by up to 1.2 ns. The earliest outputs at ff came 0.06 to 0.23
ns earlier.

The top was not laid out again. Flat timing of the present top (the CI
build of 27747d6) with this partition put in place of the old one meets
setup at ss (+0.069 ns against +0.098 ns with the old partition), and the
report share reads 5.678 of 5.5 ns (5.900 before). Hold at ff misses by
0.027 ns (+0.082 ns before) on one path, u_rotate1/beam_data[38] to
u_weight_out.g_slot[1].row_data[38], because the partition's registers
are now clocked 0.06 ns earlier than the top's tree was balanced for. The
same top with the old partition passes. The top must be laid out again on
the new views before either can be signed off.

Not checked: the top on the new views (layout, sign-off, flat timing), and
the lock check (the clone has no shared lock folder).
