ECO on the top's routes
=======================

The layout of the repaired RTL (top-d4, sign-top15) missed setup at ss by
0.053 ns, had 37 pins over the slew limit at ss and a clock slew of
157.5 ps at tt, and flat timing missed core_clk setup by 0.325 ns and the
reset budgets of u_rotate0 and u_rotate1 (runs/design-repairs.rst). The
routes are kept and mended by an ECO, a scripted stage that runs on the
saved detailed routes (5_2_route.odb) as the fill cell step's first hook
(``flow/scripts/top_eco.tcl``), so that ``make layout-celadon_abf
LAYOUT_START=5_3_fillcell`` runs it again alone. Placement, clock tree,
global and detailed routing are those of top-d4: the first build of this
record reproduced its figures before the ECO (28 pins over 0.5 ns and
worst setup -0.326 ns in the router's reading).

Rules
-----

Each rule is logged with the nets and cells it touched; only the changed
cells, the neighbours that legalization moves and their nets are routed
again, and the routes must end with no router marker.

=============================  ==========================================  ======================================
miss                           cause                                       rule
=============================  ==========================================  ======================================
clock slew at tt, 157.5 ps on  three SRAM read-capture leaves whose 14     a leaf whose registers spread over
u_ram_rot0_im's read capture   to 27 registers spread over 350 to 421 um   300 um is split: the far half moves to
                                                                           a new clkbuf_16 fed from the leaf
                                                                           driver's input
setup at ss in u_sum_t         the six normalization registers were        one clkbuf_2 ahead of their clock pins;
                               clocked 0.55 ns before the registers that   every path out of them keeps 0.05 ns
                               launch their paths                          in the router's reading, or the stage
                                                                           fails
reset budgets of u_rotate0     their shared reset driver sat behind        it takes the second buffer behind the
and u_rotate1 (4.5 of 4.0 ns)  eight buffers that ran south and back       root
slew at ss                     drivers too weak for their load, partition  rounds 1 to 3, in the router's
                               outputs, and long corridor wires            reading, aim 0.46 ns: a net over
                                                                           500 um goes on met3 to met5 (a
                                                                           buffer-to-buffer net round a
                                                                           partition has both buffers moved to
                                                                           the nearest corridor), a partition
                                                                           output gets a buf_4 beside its pin,
                                                                           any other driver one size up
slew at ss, read by sign-off   the sign-off extraction lumps a long        round 4, read in both extractions,
                               wire's capacitance at fewer nodes           aim 0.49 ns, two passes: a long net
                                                                           whose driver is at its largest size
                                                                           gets wires twice as wide on met2 to
                                                                           met5, and a two-ended buffer or
                                                                           inverter net has its ends moved to
                                                                           the corridor's mouths; other drivers
                                                                           one size up
setup in the router's reading  flat timing reads the router's              the flow's timing repair on the
                               extraction                                  routes, once more
=============================  ==========================================  ======================================

Rounds 2 to 4 and the timing repair are trials: each is taken back, with
its wiring, parasitics and constraints, where it leaves more pins over its
aim, or as many with no better setup, or loses more than 0.02 ns of setup.

The two extractions give a corridor net the same resistance and
capacitance but different segments. On net3182 (1,025 um from a clkbuf_16
in the south band to an antenna buffer in the centre band) the router's
SPEF has 41 nodes, the sign-off SPEF 17, with 1,770 and 1,774 ohm and
0.195 pF in both; the Elmore delay to the load is 0.176 ns against
0.249 ns, and the router's own timer reads the load's slew at 0.450 ns
with its SPEF and 0.545 ns with sign-off's. The router's extraction options
(``-max_res`` 50, 200 and 1,000 ohms, and its older engines) gave 0.446 to
0.454 ns. The ECO therefore reads slew in OpenROAD's extraction too
(``flow/scripts/signoff_rc.tcl``); its SPEF of top-e1 equalled the one that
sign-off wrote, but for the date line.

Layouts
-------

All from the routes of top-d4 at commit 4486115 with the ECO as it stood;
sign-off figures from ``signoff run signoff/celadon_abf.toml --only
timing,electrical,clocks``, flat timing from ``make flat-timing``.

=======  ==========================================  ==========================  ============================
run      ECO                                         the ECO's log               sign-off and flat timing
=======  ==========================================  ==========================  ============================
top-e1   rounds 1 to 3 in the router's reading;      rounds 1 to 3 kept (28, 9,  setup +0.184 ns, hold
         round 4: the 20 worst long nets over        0, 0 pins over 0.5 ns);     +0.055 ns, 5 slew pins
         0.42 ns on met3 to met5                     round 4 taken back (47      (worst 0.545 ns), clock
                                                     pins over 0.46 ns against   slew met; flat -0.012 ns on
                                                     15); setup -0.012 ns        1 endpoint, resets 2.8 ns
top-e2   every round read in both extractions        round 1 put 45 nets on      not run
                                                     met3 to met5: 46 pins over
                                                     0.5 ns (worst 1.067 ns),
                                                     setup -0.461 ns
top-e3   rounds 1 to 3 as top-e1; round 4 in both    round 4 put 13 nets on      the layout of top-e1
         readings, long nets on met3 to met5         met3 to met5, 0.5 to 19%
                                                     longer: 23 pins against 5,
                                                     taken back
top-e4   top-e3 and the timing repair                timing repair kept: setup   setup +0.247 ns, hold
                                                     -0.012 to +0.076 ns         +0.055 ns, 5 slew pins,
                                                                                 clock slew met; flat +0.031
                                                                                 ns, every budget met
top-e5   round 4 with wide wires on the 14 long      11 pins against 5, taken    the layout of top-e4
         nets over 0.48 ns                           back
top-e6   wide wires only where the driver cannot     5 pins against 5, taken     stopped during the timing
         grow, aim 0.49 ns, one pass                 back                        repair, when a second run
                                                                                 started in its build folder
top-e7   the same in two passes                      pass 1: 5 pins; pass 2      setup +0.231 ns, hold
                                                     widened net3175: 4 pins,    +0.055 ns, 4 slew pins
                                                     kept; timing repair kept    (worst 0.551 ns), clock
                                                     (setup +0.063 ns)           slew met; flat +0.031 ns,
                                                                                 every budget met
                                                                                 (sign-top16)
top-e8   top-e7, and a widened net's ends moved to   4 of the 6 widened nets     setup +0.251 ns, hold
         the corridor's mouths                       moved; 3 pins, kept;        +0.055 ns, 3 slew pins
                                                     timing repair kept (setup   (worst 0.530 ns), clock
                                                     +0.036 ns)                  slew met; flat +0.031 ns,
                                                                                 every budget met
=======  ==========================================  ==========================  ============================

In top-e7 round 4 cleared net3182 (widened) and net41391 (whose buf_6 grew
to buf_8) and took net3903 from 0.535 to 0.503 ns, but the four pins left
were all on widened nets of 988 to 1,111 um driven by a buf_16 or
clkbuf_16: load_slew41237/A 0.551 ns (net39993, 0.496 ns before it was
widened), slew_repeater_1_46/A 0.525 ns, slew_repeater_4_3/A 0.522 ns and
rebuffer41766/A 0.503 ns. Their wires ran 100 to 250 um longer than the
corridor between the south partitions (851 um), since their ends sat away
from its mouths: net39993's driver 170 um south of it. In top-e8 the ends
of four widened nets moved to the mouths (net39993's ends, which the flow
hold, stayed), and three pins are left, on widened nets of 952 to
1,106 um: rebuffer41766/A 0.530 ns (net3903, 998 um), slew_repeater_1_46/A
0.520 ns (net41453, 952 um) and load_slew41237/A 0.508 ns (net39993,
1,106 um). The corridor has no rows for a repeater.

Sign-off
--------

``make signoff SIGNOFF_RUN_ARGS=--record`` in the working build of commit
f14b8d7 laid the top out again from placement (the ECO's hook is a
placement input) and gave top-e7's final DEF again, with the same checksum,
and a clean clone of f14b8d7 run by ``.ci/run`` gave the same DEF and
passed: the top's whole run (sign-top16) ended SIGNOFF OPEN on 4 slew pins
(worst 0.551 ns) and the die-area goal, with setup +0.231 ns and hold
+0.055 ns; the partition's passed (sign-rc12).

The same at commit d82d51b, with top-e8's ECO, laid the top out again from
the clock tree and gave top-e8's final DEF, with the same checksum, and so
did a clean clone of d82d51b, whose CI passed. The partition's RTL did not
change; built again in the same folder, its whole run gives SIGNOFF PASS
with the figures of sign-rc11 (sign-rc13). The top's whole run
(sign-top17):

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst rebuffer41766/A 0.5296 ns (at most 0.5), slew_repeater_1_46/A 0.5201 ns (at most 0.5)
   PASS  slack        42 of 42 items passed
   PASS  clocks       19 of 19 items passed
   OPEN  goals        1 of 2 items passed
   figures: ... power_mw=315.21 period_ns=40 setup_slack_ns=0.2513 hold_slack_ns=0.055237 ...
   SIGNOFF OPEN celadon_abf (not signed off): 29 passed; open: electrical, goals

The clock slew at tt is 139.6 ps against 150 ps; the static drop 1.032% on
vccd1 and 0.773% on vssd1 against 2.0%; coverage 99.1% of lines and 98.2%
of branches; mutants 28 of 30 and 15 of 20; DRC, LVS, antennas, routing,
equivalence, the register check, crossings and gate-level runs pass. The
project's scripts all pass (SIGNOFF STEPS PASSED), with check-final failing
only on its listed utilization row. Flat timing has no miss:

.. code-block:: text

   setup  core_clk                  0.031        0.000        0
   u_rotate0 reset      in     4.0    2.845    5.7    5.018     1.837    2.144     2.997     1 ok
   u_rotate1 reset      in     4.0    2.833    5.7    5.017     1.850    2.134     2.986     1 ok
   FLAT func ss_100C_1v60: 0 misses

The model check reads 5.2 ps at the top and 4.7 ps in the partition, and
the routed top's utilization is 42.4%.

Not done: the three slew pins. They need a repeater part-way along the
corridor wires, which have no rows, or fewer nets through the corridor
between the south partitions; neither fits an ECO on these routes.

The layout of the register file repair of commit 163140f, laid out again
from synthesis, came out with no slew pin over the limit after this ECO;
three rules were added for what it showed (per-leaf sum3 clock buffers,
write clock leaf drivers, partition input budgets in the timing repair),
in runs/design-repairs-second.rst.
