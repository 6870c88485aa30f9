Top layout of the deadline RTL and the partition at 59.4%
=========================================================

The RTL of 534d9ee (earliest deadline first on the angle bus) and the
partition laid out again at 59.4% (runs/partition-utilization.rst) went into
one new layout of the top. The layout of sign-top19 had three misses that
this record mends: 23 pins over the slew limit at ss on wires through
corridor c2, u_rotate0's report outputs at 5.900 ns of the top's 5.5 ns
share, and the partition's utilization. A fourth came with the new
partition: its clock insertion fell from 2.547 to 2.303 ns at ss, and the
partitions' resets then used 4.5 to 5.2 ns of the top's 4.0 ns share.

Causes and mends
----------------

- Slew. A wire from the south band to the centre band runs over 900 um in
  a corridor, and the corridors had no rows, so no repeater could split it:
  a buf_16 at one end leaves the far end at 0.55 to 0.72 ns in the sign-off
  extraction. Each corridor now keeps an island of 30 rows at the middle of
  each partition row, under a soft blockage, so that the repairs can put
  repeaters there, and the slew repair's repeaters are held once placed.
- Report outputs. The ECO held partition inputs to their shares during its
  timing repair, not outputs. It now holds outputs too, reading the top's
  part of the window as flat timing does, with the launching clock taken at
  the partition's clock pin, since the path starts at the partition's pin.
  Its repair is judged without the max delays, so that a port it cannot
  bring within its share does not cost the repair of the rest.
- Resets. Each rst_n hung at the end of the core reset tree, which the
  placement's repair built for the core's thousands of reset pins: eleven
  buffers and a gate, 3.8 ns from the reset register. A copy of the tree's
  last gate now stands beside the reset register, and each rst_n gets a
  branch of three held buf_16 from it. The old rule, which moved a reset
  driver onto the second buffer behind the root, took reset recovery at the
  feed's registers to -0.09 ns.
- The ECO's reset loop listed every instance before it destroyed buffers,
  and stopped on a destroyed one (``dbInst_getMaster: the object was
  destroyed``); the partitions are listed first.

Layouts
-------

All on the RTL of 534d9ee, each from synthesis but where noted; the ECO
figures are the router's extraction and the sign-off extraction's slew.

=======  ==========================================  =====================================
run      change                                      result
=======  ==========================================  =====================================
top-h1   old partition, no islands                   ECO: 6 pins over 0.5 ns; its output
                                                     rule read the launch at the pin and
                                                     held 386 outputs, so its repair was
                                                     taken back; flat: reset 4.0 to 4.7 ns
top-h2   islands of 8 rows, soft blockage            the placement's repair filled c2's
                                                     island, 11 of 18 repeaters withdrawn;
                                                     18 pins over after the ECO
top-h3   islands under hard blockages until the      legalization fails with taps under a
         slew repair                                 blockage; between the taps, 366 pins
                                                     over before the slew repair
top-h4   new partition, islands of 12 rows           23 pins over after the routes; ECO
                                                     stopped on the reset loop
top-h5   hard blockages lifted after detailed        setup -0.33 ns, a short in the ECO's
         routing                                     DEF; dropped
top-h6   new partition, islands of 30 rows           9 pins over after the routes, none in
                                                     the islands' corridors
=======  ==========================================  =====================================

ECOs on the routes of top-h6:

==============================================  =============  ==============  ======  ======
ECO                                             pins over 0.5  ports over      setup   hold
                                                               their shares    (ns)    (ns)
==============================================  =============  ==============  ======  ======
reset rewire to the second buffer               8              4 resets, up    -0.093  +0.087
                                                               to 1.44 ns
branch of its own from the tree's last gate     2              4 resets, up    -0.022  +0.087
                                                               to 1.04 ns
branch from a copy of the gate beside the       6 (the copy's  none            +0.083  +0.087
register                                        input 2.7 ns)
the same, the copy's other input by buf_16      0              none            +0.084  +0.087
==============================================  =============  ==============  ======  ======

The ECO also took up the tie cells' padding in its own session: sign-off's
DRC had found one npc.2 spacing where its legalization put a resized cell
against a conb_1. With it the ECO ends as in the last row.

Sign-off
--------

``make signoff`` steps in the working build of commit 85c6808, top-h6:

==========================================  ==========================  ==========================
figure                                      before (sign-rc15, top19)   after (sign-rc16, top20)
==========================================  ==========================  ==========================
rotate_cell verdict                         SIGNOFF PASS                SIGNOFF PASS
rotate_cell setup / hold                    +0.266 / +0.109 ns          +0.288 / +0.103 ns
rotate_cell routed utilization              61.3%                       59.4%
top verdict                                 OPEN (electrical, goals)    FAIL (mutants), OPEN
                                                                        (goals)
top setup / hold                            +0.357 / +0.080 ns          +0.279 / +0.097 ns
top slew over 0.5 ns at ss                  23 pins, worst 0.717 ns     none, worst 0.462 ns
flat timing, core_clk setup at ss           +0.098 ns                   +0.069 ns
flat timing, partition shares               u_rotate0 report 5.900      all met
                                            of 5.5 ns
top mutants, all / control                  28 of 30 / 15 of 20         28 of 30 / 13 of 20
cycles per round / flush of 8 subbands      867 / 40,820                867 / 40,818
top power at the workload                   317.7 mW                    314.0 mW
==========================================  ==========================  ==========================

.. code-block:: text

   SIGNOFF PASS rotate_cell: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      2 of 3 items passed
           fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
   SIGNOFF FAIL celadon_abf (not signed off): 29 passed; failed: mutants; open: goals; not applicable: frozen, faults, record
   FLAT func ss_100C_1v60: 0 misses
   CHECK utilization: pass (59.4 % of 532321 um2 free core, limit 60 %)

The project's own scripts all pass: equivalence, the placed and routed
layout checks, scan and four-state simulation, flat timing, the hand-off
views, the timing model (4.0 ps top, 9.3 ps partition against 25 ps) and
the mutant proofs.

The control mutant bar fell from 15 to 13 of 20. The draw now holds two
mutants of the new arbiter, bit 3 of urgency's increment inverted and
subband 4's beat kind inverted in the tie rule, which change only the
order of beats on the angle bus. No port of the top shows that order, and
every top run passes with either of them. The vectorize bench fails both (BENCH FAIL with 360
and 46 errors in the eight-subband burst and uneven runs, on its order and
recurrence checks and on the arbiter's own check), but it is not a bench of
the top and does not count in its draw. A check of urgency and grant
written into abf_vec_angle for simulation does not reach the mutant runs,
which simulate the RTL as synthesis reads it. The miss stands in
signoff/pending.

Not run: a release run of either level, and a second build from synthesis
to compare final DEFs. Two clean clones (abde3ba, 85c6808) ran ``.ci/run``
and failed only on the top's mutant step; with the bar's miss in
signoff/pending, a clean clone of 22ac4ec passed.
