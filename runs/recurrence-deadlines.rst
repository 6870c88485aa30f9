Recurrence under every order of beats
=====================================

The RTL of 562cc0e bounded the pivot recurrence by its count only while no
last beat of class 1 was due and every pivot came on time. Two cases broke
the bound of 28 cycles.

- Beats 1 and 2 of an angle whose subband already had its next pivot in the
  vectorize pipeline went ahead of every due beat 0, two for each such
  subband. When the rows 0 of seven subbands completed within two cycles,
  their beats 0 went one a cycle and their pivots came back while their
  beats 1 and 2 still waited. Subband 7, out of phase with them, then had
  its beat 0 due behind eight such beats: 30 cycles.
- A pivot 6 cycles late, from an entry row that a cell read without its
  operands, could reach the vectorize input in the cycle of another cell's
  on-time pivot. The input took the cells' queues in turn and held the
  on-time pivot a cycle: 29 cycles for a row whose beat 0 had waited six.

Mend
----

The angle bus now sends the beat with the earliest deadline (commit
534d9ee, specification, Vectorize). A beat 0 must go within 6 cycles of
becoming due, beats 1 and 2 within 20 and 21 cycles of their beat 0, since
the next angle of a subband is written 21 cycles after its beat 0 at the
earliest. A 6-bit urgency per subband reaches 21 at the deadline and the
arbiter grants the highest, beats 1 and 2 first on a tie. At the vectorize
input a delay line of 9 cycles from the bus names the subband whose pivot is
due, and that pivot goes first, from the head or the tail of its queue. The
queue can now give its tail past a head that waits.

Tests
-----

Two runs in the vectorize bench, both written from the issue's case:

- test=overtake: subband 7 enters first, bursts of four to seven row
  completions of the other subbands follow, and row 1 of subband 7
  completes 9 to 11 cycles after their first beat 0.
- test=late_entry: subband 1's entry row returns its pivot 13 cycles after
  beat 0, in the cycle of an on-time pivot of cell 0, 2 or 3 whose beat 0
  waited six cycles.

================================  =============================  ==============
runs                              before (429db24)               after
================================  =============================  ==============
overtake, offset 0                fail, 30 cycles (bench, RTL)   pass, 25 to 27
overtake, offset 1                fail, 29                       pass, 25 to 27
overtake, offset 2                pass, 28                       pass, 25 to 27
late_entry, six runs              fail, RTL 29 (pivot held 1)    pass, 28
burst, uneven, spread (29 runs)   pass, worst 28                 pass, worst 28
================================  =============================  ==============

The late row itself (subband 1 row 1) has 28 cycles at the ports in every
late_entry run, its pivot one cycle at the input. The twelve top runs of
tb/run.sh pass on the new RTL (test=workload 867 cycles a round, flush of 8
subbands 40,818 cycles).

Proof
-----

``make angle-bus-proof`` (about 30 s) proves three things of abf_vec_angle
for any dones and any angle writes 21 cycles or more after their subband's
beat 0: one grant in every cycle with an eligible beat, no angle written
over beats still to go, and no beat 0 waiting past 6 cycles. SymbiYosys
proves in one cycle from any state that the grant goes to the most urgent
beat, and by k-induction at depth 8 that each subband of the RTL moves as a
small model of the arbiter does, up to the first cycle that could break
either bound. The model (tests/formal/angle_bus_model.cpp) then visits all
10,010,464 states reachable from reset, to depth 188, and finds none.

- Direct proofs of the two bounds on the RTL did not close: PDR stalled at
  frame 17 after 8 minutes, and BMC took 343 s to depth 15.
- The model's step rules were read against the RTL, not checked by a tool;
  1 million random cycles of the RTL gave 512,564 distinct model states,
  all within the reachable set (a check that is not kept).
- ``make angle-bus-counterexamples`` shows the proof failing on bad input:
  with writes allowed 19 cycles after beat 0 the model overwrites an angle
  at cycle 48, and with beat 1's urgency a cycle low the induction fails at
  step 3.
- The tie rule does not matter to the bounds; mutants with beat 0 first on
  ties, or the higher subband first, still pass.

Not covered: the row after an entry row read without its operands is
outside the bound, since the cell returns that pivot 6 cycles late.
