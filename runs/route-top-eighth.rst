Slew repair on the routes
=========================

Sign-off of top-u5 (sign-top9) left 20 pins over the 0.5 ns slew limit at
ss and 4 at tt, worst 1.166 ns at load_slew72657/A. The flow's own final
report listed only two of them. We loaded the routed database of the route
stage with the router's extraction at ss (the kit's max rules, as sign-off
uses) and found the same figure for the worst net, 0.267 pF on a buf_4 over
676 by 364 um, but no slew on it at all: the net carries scan data, and
the functional constraints hold test_mode, scan_en and the scan inputs at
0. A net that case analysis makes constant gets no slew in the timer, so
the repair on the routes never saw these nets, while sign-off checks their
slew in both modes.

.. code-block:: text

   load_slew72657/A    0.500    1.166   -0.666 (VIOLATED)   net36215, driver load_slew44396 (buf_4)
   antbuf73555/A       0.500    1.003   -0.503 (VIOLATED)   net57731, driver load_slew73355 (buf_4), 730 x 418 um
   load_slew43993/A    0.500    0.617   -0.117 (VIOLATED)   net57092, driver wire72284 (clkbuf_16), 1,172 um in corridor c2
   antbuf72484/A       0.500    0.503   -0.003 (VIOLATED)   net40164, driver rebuffer48345 (buf_16), 1,074 um in corridor c2

The rest are wires from the south band to the centre band that cross a
partition row in a corridor without rows, already driven by a buf_16 or a
clkbuf_16, and two SRAM write pins behind clkdlybuf4s50_1 hold cells.

Fix
---

A slew repair now follows the repair on the routes in the top's hook after
detailed routing (flow/scripts/slew_repair.tcl). Each round extracts both
corners, lifts the test ports' case analysis for the slew report only, and
takes every net with a pin over the target:

- The driver gets the smallest stronger cell of its family that brings the
  net within the target, taken only where the worst setup and hold slack
  stay above their floors (the lower of their starting value and 0.05 ns
  and 0.02 ns). A stronger driver that legalization can place only more
  than 25 um away keeps its size.
- Where even the strongest driver is short, a buf_16 repeater takes the
  loads beyond the row site nearest the middle of the driver's longest
  reach. A repeater that legalization moves more than a quarter of that
  reach away is withdrawn.
- Every other cell is locked through legalization, and only the nets of
  changed or moved cells are routed again, followed by the router's
  finishing passes.

Up to four rounds run. Partition outputs are left as they are: two such
nets lie over the target, none over the limit.

Runs
----

Both runs are the whole top layout on eight threads from the committed
partition, judged by ``signoff run --only slack,electrical`` with its own
output folder.

=========  ==========================  ======  ======  ==============  =============  ==========
run        change                      setup   hold    slew (ss)       slew (tt)      route
                                       (ns)    (ns)    pins, worst     pins           violations
                                                       (ns)
=========  ==========================  ======  ======  ==============  =============  ==========
sign-top9  top-u5, no slew repair      +0.275  +0.043  20, 1.166       4              0
top-s1     slew repair, target 0.475   +0.280  +0.043  2, 0.5001       0              0
top-s2     slew repair, target 0.46    +0.280  +0.043  0 (0.449 at an  0              0
                                                       SRAM address)
=========  ==========================  ======  ======  ==============  =============  ==========

In top-s1 the last net was net40164 at 0.5001 ns: the router's extraction
read its far end at 0.467 ns, 7% below sign-off's, so the target was
lowered to 0.46 ns. The flow's log of top-s2:

.. code-block:: text

   Slew at ss_100C_1v60 before the rounds: 20 pins over 0.5 ns, worst setup 0.059 ns, worst hold 0.048 ns.
   Round 1: 220 pins over 0.46 ns on 112 nets with a standard cell driver and 2 driven by a partition or a port.
   Round 1: 72 drivers resized (22 kept for lack of room), 17 repeaters added (1 withdrawn for lack of room), 112 cells changed, 229 nets routed again.
   Round 4: 1 drivers resized (0 kept for lack of room), 0 repeaters added (0 withdrawn for lack of room), 1 cells changed, 2 nets routed again.
   Slew at ss_100C_1v60 after the rounds: 0 pins over 0.5 ns, worst setup 0.060 ns, worst hold 0.048 ns.

Over the four rounds 83 drivers were sized up (27 more kept their size for
lack of room) and 29 repeaters stayed (4 were withdrawn).
The slack in the log is the router's own reading; sign-off's is in the table.

Sign-off
--------

``make signoff`` from a clean checkout of commit 971f4b0 rebuilt both levels
from synthesis, and its final DEFs equal those of the working build that
top-s2 was judged on. rotate_cell gives SIGNOFF PASS (sign-rc6, the same
figures as sign-rc5). The top gives SIGNOFF OPEN with 29 checks passed
(sign-top10): electrical passes at every corner in both modes, and only the
static drop and the die-area goal stay open.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   OPEN  ir           2 of 4 items passed
           fail drop/vccd1: 3.6837 % (at most 2), 66.3 mV at u_ram_rot1_im.u_sram (2454.79, 2159.23)
           fail drop/vssd1: 2.7019 % (at most 2), 48.6 mV at u_ram_rot1_im.u_sram (2454.79, 2159.23)
   OPEN  goals        1 of 2 items passed
   figures: ... power_mw=316.39 setup_slack_ns=0.28042 hold_slack_ns=0.043288 ...
   SIGNOFF OPEN celadon_abf (not signed off): 29 passed; open: ir, goals

The project's scripts in the same run: flat timing has no miss in either
mode at either corner (core_clk setup +0.031 ns), and check-layout and
check-final fail only on their listed rows (the placed setup estimate and
the partition's utilization).
