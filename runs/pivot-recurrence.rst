Pivot recurrence under bursts of row completions
================================================

The recurrence took 29 cycles with the rows of six subbands completing
within two cycles and 31 with eight, against 28. The loop without a wait was
25 cycles and every beat 0 released by a burst queued on the one-beat angle
bus, so the last of eight waited six cycles where the loop left three. The
bus is not the only stage that takes one row a cycle: the pivots of one row
of every subband come from the same cell, whose multipliers take one x' half
a cycle, so a wider bus would move the wait into that cell. The mend
shortens the loop to 22 cycles and makes the bus serve beats 0 in the order
in which they became due, so that the wait of eight within two cycles is
six and fits.

Changes
-------

============================================  ======  =========================================
change                                        cycles  where
============================================  ======  =========================================
reciprocal square root in three stages        -1      abf_rsqrt STAGES = 3 in the vectorize cell
pivot x' half issued in the cycle in which     -1      abf_rot_control, issue_arrive
its beat 0 is in the cell's input register
pivot leaves on the sum registers, valid      -1      rotate_cell, pivot_fire from stage 6
and tag formed a stage earlier
beats 0 oldest first                          --      abf_vec_angle, age matrix
pivot and lambda p written with the angle     --      abf_vectorize, pivot carried to stage 8
============================================  ======  =========================================

- The reciprocal square root formed its sum in one stage and normalized it
  in the next, which only chooses between two results. In the vectorize
  cell the two are one stage (the weight output keeps four). The results
  are the same: tests/arith checks both against the model's 140,000
  vectors.
- The pivot element of a row whose operands are in the cell issues its x'
  half from the arriving tag, and reads beat 0 from the angle store a cycle
  later, where it is by then. The pivot is on the port 7 cycles after beat 0
  is in the input register, against 9.
- The vectorize cell wrote a row's pivot into the angle register when it
  entered the pipeline, which needs beat 1 of the row before gone by then.
  With the 7-cycle pivot and the old vectorize cell, the vectorize bench
  fired that check 112 times in a burst of seven subbands. The pivot now
  rides the pipeline and is written with y, and lambda p and lambda_inv p
  are formed from it in stages 6 and 7.
- Round robin among beats 0 let a beat 0 that became due later go first:
  in an uneven burst of eight a beat 0 waited seven cycles (29). The arbiter
  keeps an age order of the due beats 0. Its first version compared a
  newly due beat 0 with age bits that took it in only at the end of the
  cycle, so it could still pass older ones (the bench's order check failed
  in ten runs); a newly due beat 0 now counts as the youngest.

The specification (Partition interface; Vectorize) gives the budget of 22
cycles and the count that bounds the wait at six cycles with no class 1 beat
due.

Tests
-----

tb/vectorize_tb.sv drives the vectorize cell with the partition's timing
from the specification. Its runs are bursts of two to eight subbands with
completions 0, 1 and 2 cycles apart, uneven bursts with 0 to 2 cycles
between completions, and a spread with every pivot a cycle late. It checks
every beat against the model's fp24 formulas, every rho write-back, the
order of beats 0, its own measure of the recurrence, and fails on any RTL
assertion. ``make vectorize-burst`` runs it in CI.

Before the mend the new bench ran on the RTL of d948535 with the pivot at
the old 9 cycles (``+pivot_latency=9``); after it, on the RTL of this
commit:

==========================  ==========================  =====================
run                         before                      after
==========================  ==========================  =====================
burst, 6 subbands, gap 0    112 assertions, worst 29    pass, worst 26
burst, 8 subbands, gap 0    366 assertions, worst 31    pass, worst 28
all 29 runs                 --                          pass
==========================  ==========================  =====================

The partition bench's limits follow the specification: 7 cycles with no
pivot ahead and 8 with one (FIGURE pivot_latency 7 in test=latency), and
the next beat 0 no earlier than 15 cycles after a pivot in test=sustained
(FIGURE round_cycles 863).

A trial not taken
-----------------

The class 1 beats (the last beats of an angle whose register is needed
again) still go ahead of due beats 0, so the count holds only while none is
due. A version that moved beats 1 and 2 into registers of their own at the
grant of beat 0 removed that class and passed every vectorize run, but its
1,448 registers and the wider operand select left 4,448 tracks over after
global routing against 969 (top-g3), and 829 pins over the slew limit
before the repair rounds on the routes, whose rounds did not converge (871
over their 0.46 ns aim in the third). It was stopped and is not in the
tree.

Layout
------

The partition was laid out again from synthesis with the new control and
pivot port; its layout meets timing with more margin than before (sign-rc15
below). The top was laid out from synthesis several times, since each RTL
step changed the netlist (runs/table.rst, top-g1 to top-g8):

- top-g1, the first age order: the ECO stopped on its own check. Its rule
  put a clock buffer ahead of the u_sum_t normalization registers on every
  layout, which left the paths out of them at -0.016 ns. The rule now reads
  their setup in the sign-off extraction first (+0.480 ns on top-g1, +0.443
  ns on top-g4) and adds no buffer there (top-g2: no pin over the slew
  limit, setup +0.081 ns, but an RTL with the order fault).
- top-g4, the RTL of 562cc0e: global routing ended 1,352 tracks over, within
  the reserve, but the repair on the routes left 20 pins over the slew
  limit and the ECO took them to 48 at sign-off: its first round put 25
  long corridor nets on met3 to met5, corridor c2's met4 could not hold
  them, and they detoured from about 1,050 to 2,500 um.
- top-g5 and top-g6: with every slew round before round 4 judged as a
  trial, and at most 8 nets a round on met3 to met5, the ECO ends at 23
  pins over the limit in either extraction (worst 0.716 ns). Twice-wide
  wires on 20 nets (round 4) detoured too and were taken back.
- top-g7, the age order kept in registers one edge ahead (off the
  arbiter's path): global routing failed with 3,743 tracks over and 18
  edges short, in the channels beside the west SRAM columns.
- top-g8, the RTL of 562cc0e from synthesis with the ECO of 2cf2763,
  repeats top-g6 and is the layout signed below.

The 23 pins are on wires that cross the south partition row through
corridor c2 from the south band: the ring crossing's message and request,
gated scan outputs to the south-edge ports, two error events and an SRAM
read address. They are 1 to 1.4 mm long, driven by buf_16 or clkbuf_16
cells, and the corridor has no rows for a repeater. The netlist of the RTL
before the age fix (top-g2) left 2 such pins after the repair on the
routes; this one leaves 20, with the same floorplan and flow. The miss
stands in signoff/pending.

Sign-off
--------

``make signoff`` on the RTL of 562cc0e with the ECO of 2cf2763, top-g8:

==========================================  ==========================  ==========================
figure                                      before (sign-rc14, top18)   after (sign-rc15, top19)
==========================================  ==========================  ==========================
rotate_cell verdict                         SIGNOFF PASS                SIGNOFF PASS
rotate_cell setup / hold                    +0.172 / +0.129 ns          +0.266 / +0.109 ns
pivot latency (partition bench)             9 cycles                    7 cycles
rotate_cell routed utilization              60.4%                       61.3%
top verdict                                 OPEN (goals)                OPEN (electrical, goals)
top setup / hold                            +0.250 / +0.070 ns          +0.357 / +0.080 ns
top slew over 0.5 ns at ss                  0 pins, worst 0.481 ns      23 pins, worst 0.717 ns
flat timing, core_clk setup at ss           +0.031 ns                   +0.098 ns
flat timing, report-output shares           met                         u_rotate0 5.900 of 5.5 ns
cycles per round / flush of 8 subbands      866 / 43,642                867 / 40,820
top power at the workload                   316.8 mW                    317.7 mW
==========================================  ==========================  ==========================

.. code-block:: text

   SIGNOFF PASS rotate_cell: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 23 pins over; worst load_slew46897/A 0.7166 ns (at most 0.5)
   SIGNOFF OPEN celadon_abf (not signed off): 29 passed; open: electrical, goals; not applicable: frozen, faults, record
   FLAT MISS func ss_100C_1v60 u_rotate0 report: top 5.900 of 5.5 ns, partition 1.984 of 4.2 ns, early 0.512 ns

A clean clone of 512e289 ran ``.ci/run`` (CI PASSED) and built the same
final DEF of the top as the working build.

The twelve top runs of tb/run.sh, with the PLL pin monitor, pass on this
RTL (41.3 s; test=workload 867 cycles a round). Both slew at ss and the
report-output share are listed in signoff/pending; neither is mended. The
report-output path, from u_rotate0's beam_valid through the weight output's
decode, meets setup with 2.401 ns to spare; the ECO's budget rule holds
partition inputs only. Not checked: a release run, and the top bench
against the class 1 case of the recurrence count.
