Partition to GDS and its first whole sign-off
=============================================

We finished the routed partition (fill, final report, GDS), wrote its views
from the routed database, and ran sign-off on it in both modes. Every stage
from the synthesized netlist to the views is now a make target with a content
stamp:

.. code-block:: sh

   make views-rotate_cell            # placement, tree, routes, GDS, three views
   make route-check-rotate_cell      # timing behind the tree and router violations
   signoff run signoff/rotate_cell.toml --only slack,electrical --out build/signoff/rc_quick
   flock /var/cache/celadon-abf/signoff.lock signoff run signoff/rotate_cell.toml

From the synthesized netlist in an empty build folder, placement through the
three views took 76 s of wall time on 4 threads, with the machine's load
average at 10 from other runs. With nothing changed, ``make views-rotate_cell``
takes under a second. Equivalence (``make equiv-rotate_cell``) now proves
the routed netlist, with scan stitched, equal to the RTL in 11 s.

Finish and GDS
--------------

The flow's fill stage places filler cells only; metal fill is left to the
top, and sign-off's density rules are not asked for. The final report runs
its drop estimate on vccd1 and vssd1 (0.09% fed at every pin). The flow
streams the partition's pins on the pin datatype alone, so
flow/scripts/rotate_cell_gds_pins.py copies the 612 pin shapes of the top
cell to the drawing datatype, and the top's wires meet metal at every pin.

Antennas at the pins. The abstract written from the routed database states,
for every signal pin, the gate and diffusion area behind it and the
partition's own metal on each layer, with its diodes. The top's antenna
check and repair therefore see the real gates behind a pin, and no diode
was added at the partition's inputs for wires it cannot see. The view step
fails if a pin whose net reaches a gate or a diffusion lacks those figures
(469 of 474 pins do; the other five are unread inputs). Written from the
placed database, the same step failed with "469 pins without antenna areas,
such as angle_beat[0]".

Views
-----

Each corner's Liberty is written in a session with only that corner's cells
loaded, from the routed database extracted with that corner's rules (max for
ss, nominal for tt, min for ff), with propagated clocks and the constraints
without set_driving_cell. A check compares each output's clock-to-output in
the fast and the slow view and fails above 0.8 of the slow one:

.. code-block:: text

   outputs 250, largest fast/slow ratio 0.436 at scan_out[1] (fast 1.620 ns, slow 3.719 ns)
   outputs above 0.8: 0

Given the slow view as the fast one, it failed on all 250 outputs.

First quick sign-off
--------------------

The first ``--only slack,electrical`` run on the routed block failed two
items:

.. code-block:: text

   fail port_buffers: 21 ports meet logic with no buffer or pad between: beam_data[33],
        beam_data[35], beam_data[37], beam_data[40], beam_valid and 16 more
   fail hold/shift/tt_025C_1v80: -0.08485 ns (at least 0), scan_in[0] to
        ram_re_wr_data[4]$_DFF_P_/SCD; 1 of 12657 endpoints miss

Port buffers. The flow buffers no port, since every port is a register at
the boundary. In the routed database 16 output nets also drive the next
scan flop, three feed logic inside, and two pairs of a data output and a
scan output share one net (sign-off counted 21 ports). flow/scripts/rotate_cell_port_buffers.tcl now gives each output whose
net reaches more than its driver and its pin a buffer of its own at the pin.

Scan input hold. The functional constraints hold scan_in at 0, so the flow
never timed scan_in into the first flop of each chain, and the flow repairs
only the functional mode. flow/scripts/post_cts.tcl now releases the scan
inputs and gives them the shift mode's early delay (0 at the mean clock
arrival) before the repair behind the tree, so that the hold repair covers
them. The later stages read that constraint set too.

We tried the port buffers in two places:

=============  =====================  ========  ===========  ===========  ==========  ==========
run            buffers inserted       buffers   placement    routed area  setup (ns)  hold (ns)
=============  =====================  ========  ===========  ===========  ==========  ==========
finish-first   none                   0         60.2%        321,632      +0.369      -0.085
finish-place   before detailed place  231       60.7%        318,395      +0.260      +0.129
finish-grt     before global route    24        60.2%        320,082      +0.167      +0.132
=============  =====================  ========  ===========  ===========  ==========  ==========

Slack is sign-off's worst over every mode and corner. At placement most
output registers still drive a scan link, which the hold repair behind the
tree later splits off, so the earlier place buffers ten times as many
ports. It still left the routed block smaller, with fewer hold buffers (418
behind the tree against 873 before), and faster, so we kept it. Utilization
at placement is the floorplan check's measure.

Layout as built
---------------

======================================  =======================================
figure                                  value
======================================  =======================================
clock tree                              783 buffers, latency 2.31 to 2.43 ns,
                                        skew 124 ps
hold buffers                            418 behind the tree, 195 at global route
global route overflow                   0, usage 52.0%
antennas on global routes               95 then 137, 48 diodes
antennas after detailed route           187, then 0 after 121 diodes and
                                        5 repeaters
router violations                       0
cell area after routing                 318,395 um2 (64%)
======================================  =======================================

Timing behind the tree (placement parasitics, ``make route-check-rotate_cell``):
ss setup +0.558 ns and hold +0.292 ns, ff setup +3.406 ns and hold +0.144 ns.

First whole sign-off
--------------------

The whole run on finish-place took 124 minutes and ended SIGNOFF FAIL. Every
check of the layout, timing and logic passed all its items, and failed only
because the pending list still holds rows that cover every level (such as
``*:slack``) under which nothing fails at the partition any more:

.. code-block:: text

   PASS  lock, design, size
   FAIL  equiv, rtl, structure, crossings, placement, macros, grid, routing,
         antenna, drc, lvs, corners, parasitics, slack, clocks, electrical,
         sdc, constrained, exceptions
         fail pending/*: nothing fails under the pending row *:slack: remove the row
   figures: utilisation_pct=63.7 router_violations=0 drc_violations=0
            setup_slack_ns=0.25963 hold_slack_ns=0.12925 clock_latency_ns=2.508
            clock_skew_ns=0.199 port_skew_ns=0.091 clock_slew_ps=103.3

Equivalence of the final netlist with the synthesized one passed with
scan_en at 0 and the scan outputs left out. The rtl check proved all but 961
of 19,153 compare points, which rest on 20,000 random cycles (the ECC
outputs among them). DRC found no marker (density not checked) and LVS
matched.

The bench, mutants, coverage, gate simulation and power (with ir behind it)
did not run, since none of their builds finished in 60 minutes:

.. code-block:: text

   ERROR bench        error run: make had not finished after 60 minutes
   ERROR mutants      error run: make had not finished after 60 minutes
   OPEN  gatesim      error synth/build, final/build: make had not finished after 60 minutes
   OPEN  power, ir    error run: make had not finished after 60 minutes (activity)
   ERROR coverage     error run: make had not finished after 60 minutes

The simulator turns the partition bench's initial block into one C++ file of
80 MB (Vbench_rotate_cell_tb__7.cpp, 1.16 million lines), and the compiler
was still on it after 60 minutes in each of the six builds, with the
machine's load average near 10. The record check waits for a run that
passes. These stand in signoff/pending as rotate_cell rows.

No ECO stage was needed, since no layout or timing item of the partition
failed. Not checked: the partition's own static drop at sign-off (the
flow's estimate, fed at every pin, is 0.09%), metal density, and the top on
these views.

Whole run: SIGNOFF PASS
-----------------------

With the bench's current runs (the build that timed out came from a bench
version since replaced) and the pending rows narrowed to the top, the whole
run passed at commit aefe722, in func and shift, in 14 minutes on 6 cores:

.. code-block:: sh

   flock /var/cache/celadon-abf/signoff.lock signoff run signoff/rotate_cell.toml --record -j 6

Its figures are in runs/signoff.csv. Excerpts of the report:

.. code-block:: text

   SIGNOFF PASS rotate_cell: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   slack setup/func/ss_100C_1v60   0.25963 ns, g_six.operand_a[1][1] to g_six.g_multiplier[4].u_multiplier.full_product[27]
   slack hold/func/ff_n40C_1v95    0.12925 ns, angle_tag[8] to angle_tag_q[8]
   slack setup/shift/ss_100C_1v60  17.865 ns, angle_valid to angle_valid_q
   clocks port_skew/func/ss/core_clk  0.090786 ns (at most 0.3); 0 of 1374 port registers over
   clocks slew/func/tt_025C_1v80      103.3 ps (at most 150); 0 of 6304 pins over
   drc deck        ran 236 KLayout rules (no marker)
   lvs top/rotate_cell  compared 67857 instances, 26470 nets and 476 ports; 0 opens, 0 shorts
   ir drop/vccd1   0.0088 % (at most 1), 0.159 mV
   ir drop/vssd1   0.0085 % (at most 1), 0.153 mV
   coverage lines     99.311 % (at least 90), 721 of 726
   coverage branches  97.797 % (at least 90), 222 of 227
   mutants all        29 of 30 caught; control 20 of 20 caught (1 proved equivalent)
   rtl registers      5352 of 6313 next states proved equal to the RTL, 0 differences in 64 random runs of 20000 cycles
   gatesim            6 runs each on the synthesized and final netlists, from seeds 1-3 and all ones
   power total        22.27 mW on test=latency, func, tt_025C_1v80

The five lines that coverage does not reach are in abf_rot_control.sv:
op_hold (line 427), constant 0 with six multipliers, and a prefetch asked
again while its read is in flight (lines 665, 823 to 831), which needs rows
of one subband less than about 5 cycles apart in one cell; the top never
sends them so close. The surviving mutant sets beam_tag[5] to 1, which
changes the tag only while beam_valid is low, where the specification gives
it no value.
