Design repairs, second part: the PLL settings at a ring reset, and the layout
=============================================================================

A ring reset changed the PLL's bypass and divider at the instant that it
raised the PLL's reset pin, and the layout of the repaired RTL (top-e8,
sign-top17) had 3 pins over the slew limit at ss. The register file was
mended (commit 163140f), the top was laid out again from synthesis, and the
ECO on its routes was extended for what the new layout showed (commit
723b73e). The partition's RTL did not change. The third fault, the pivot
recurrence under a burst of row completions, is not mended; the reason is
at the end.

PLL settings at a ring reset
----------------------------

abf_regfile cleared pll_bypass and returned pll_fb_div to 4 with the same
asynchronous ring reset that set pll_reset, so all of the PLL's inputs from
the register file changed together, and their nets run separately from the
register file in the south band to the PLL in the south-east corner. Bypass
and the divider now have no asynchronous reset: they take their reset
values at the edges at which u_reset_seen, a two-flop ring_clk synchronizer
of the ring reset, is high. That is the third ring_clk edge after the reset
pin rose at the earliest, and a fourth where the synchronizer's first flop
misses the first edge. The reset pin still rises with the reset.

The top bench's PLL pin monitor now also fails a change of bypass or fb_div
less than 20 ns after the reset pin rose; it judges a change 1 ps later, so
a rise in the same time step counts as no lead. The new run pll_ring_reset
sets PLL_CTRL 0x13 then 0x12 (running in bypass) and then 0x0D then 0x0C
(running at divider 3), each followed by a ring reset at a random point of
the reference cycle, and checks that each reset changed the settings, that
PLL_CTRL reads 0x11 after it, and that subband 0 gives the identity weights
after the restart. Built by tb/run.sh, on the RTL of b64f782 and on that of
163140f:

.. code-block:: text

   before:  ERROR 3963.8 ns: PLL bypass or fb_div changed at 3963.829 ns, 0.000 ns after the PLL reset pin rose, under 20.0 ns (bypass 0, fb_div 4)
            ERROR 4363.8 ns: 0 changes of bypass and fb_div at the ring reset from PLL_CTRL 00000012, where they were due
            ERROR 9073.9 ns: PLL bypass or fb_div changed at 9073.862 ns, 0.000 ns after the PLL reset pin rose, under 20.0 ns (bypass 0, fb_div 4)
            ERROR 9473.9 ns: 0 changes of bypass and fb_div at the ring reset from PLL_CTRL 0000000c, where they were due
            BENCH FAIL: 4 errors
   after:   checks 627, errors 0, simulated 211.3 us
            BENCH PASS

Every other top run passes on 163140f in tb/run.sh (43.9 s for the twelve
runs). The monitor is built only in tb/run.sh; the sign-off bench runs
pll_ring_reset without it, where it checks PLL_CTRL and the weights.

The functional constraints now hold the order in the timer too: a data
check makes the reset pin's rise arrive 1.0 ns before a change of bypass
or fb_div at the next ring_clk edge. In the timer that sign-off uses, on
the synthesized netlist without parasitics at ss (the check's reference is
the later of the two):

.. code-block:: text

   Startpoint: u_regfile.pll_reset$_DFF_PP1_ (rising edge-triggered flip-flop clocked by ring_clk)
   Endpoint: u_pll (falling edge-triggered data to data check clocked by ring_clk)
      1.29   data arrival time (u_pll/reset rise)
     38.57   data required time
     37.28   slack (MET)

A multicycle of 1 names the next edge for timers whose data checks default
to the same edge. The first form of that line, ``-to`` the reset pin, was
refused (no path can end there) and sign-off's exception check asked for a
reason right beside it; the line now passes ``-through`` the pin with its
reason. The multicycle has the bench's monitor behind it: no change of the
settings within 20 ns of the pin's rise, in every top run.

Layout
------

The RTL of 163140f synthesizes to 53,301 cells in the synthesis report. The
top was laid out from synthesis in a new build folder; the flow's route
stage left 5 pins over 0.5 ns and setup +0.079 ns in the router's reading,
and the global route ended 1,437 tracks over the adjusted capacity, all
within the physical tracks (2,523 for top-e8). The ECO on its routes then
met three things that its rules of top-e8 did not cover, one per run:

=======  ==============================================  ===============================================================
run      ECO                                             result
=======  ==============================================  ===============================================================
top-f1   the rules of top-e8                             stopped: the six u_sum_t normalization registers stood on four
                                                         clock leaves (FLW-0929)
top-f2   one clkbuf_2 for each of those leaves           quick sign-off: 0 slew pins at every corner, setup +0.260 and
                                                         hold +0.037 ns, but clock slew at tt 191.21 ps on
                                                         u_ram_steer's read-capture leaf (5 pins over 150 ps)
top-f3   a leaf driver that feeds an SRAM's write        quick sign-off: timing, electrical and clocks pass, setup
         clock buffer takes clkbuf_8 at least (7         +0.249 and hold +0.037 ns; flat timing: u_rotate1's angle
         drivers)                                        input 5.398 ns of the top's 5.0 ns share
top-f4   each partition input pin over its share less    quick sign-off: timing, electrical and clocks pass, setup
         0.1 ns held by a max delay for the timing       +0.250 and hold +0.070 ns; flat timing: no miss, u_rotate1's
         repair on the routes                            angle input 4.648 ns
=======  ==============================================  ===============================================================

The quick sign-offs are ``signoff run --only timing,electrical,clocks`` on
each layout, each in its own folder. In top-f2 the electrical group failed
only because the pending slew row had nothing under it.

Clock slew of top-f2. The leaf was a clkbuf_2 with five read-capture
registers of the steering SRAM and the inputs of two write clock buffers
(clkbuf_16), which the tree's post step hangs on the nearest leaf beside
its driver after the tree has sized that driver for its registers. The
ECO's round 1 now sizes every such driver to clkbuf_8 at the least:

.. code-block:: text

   [INFO FLW-0953] clkbuf_leaf_726__001639_ drives write_clock_buffer42500: sky130_fd_sc_hd__clkbuf_2 to clkbuf_8.
   [INFO FLW-0953] clkbuf_leaf_185__001639_ drives write_clock_buffer42501: sky130_fd_sc_hd__clkbuf_1 to clkbuf_8.
   [INFO FLW-0934] Round 1 with 3 clock leaves split, 7 write clock leaf drivers sized up and the sum3 clock buffers: 25 cells changed, 57 nets routed again.

Partition budget of top-f3. The path ran from u_vectorize.u_angle's
u_mul_s_im.product[2] through eight buffers, among them a clkbuf_1, to
u_rotate1/angle_data[50]: 10.173 ns at the pin at ss against the partition
clock's mean arrival of 4.777 ns. The top's own check reads the partition's
timing view and left this path 3.03 ns of slack, so nothing in the flow
held it to the specification's share (celadon-abf specification, Partition
budgets). The ECO now counts each partition input's use from the clock
pin's arrival plus the mean of the view's clock insertion (2.350 ns, 0.19
ns more conservative than flat timing's mean here), holds each pin over its
share less 0.1 ns by a max delay for the timing repair on the routes, and
takes the max delays away after it:

.. code-block:: text

   [INFO FLW-0955] u_rotate1/angle_data[27]: late arrival 9.537 ns, held to 9.494 ns for the timing repair.
   [INFO FLW-0955] u_rotate1/angle_data[50]: late arrival 10.186 ns, held to 9.494 ns for the timing repair.
   [INFO FLW-0955] 2 partition input pins over their share less 0.1 ns (clock insertion 2.350 ns); worst setup with their max delays -0.692 ns.
   [INFO FLW-0948] Timing repair kept: worst setup 0.078 ns, 0 pins over 0.5 ns in either extraction.
   FLAT func ss_100C_1v60: 0 misses

The offset of each max delay (the capture clock's latency and the view's
check that the timer adds to its value) was read once at a value of 0; in
a trial on the routed netlist of top-f3 the slack under the held value
matched the aim to 1e-7 ns.

Slew. The layout came out with no corridor net over the limit after the
ECO: its round 4 widened one net (net5467, 1,237 um from a clkbuf_16), and
every corner of sign-off reads no pin over 0.5 ns, so the pending slew row
went (commit dbf83ff).

Sign-off
--------

``make signoff SIGNOFF_RUN_ARGS=--record`` in the working build of commit
fc0f353, on top-f4. The partition's whole run gives SIGNOFF PASS with 28
groups passed (sign-rc14, the figures of sign-rc13). The top's (sign-top18):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       19 of 19 items passed
   OPEN  goals        1 of 2 items passed
         fail die_area_um2: 6.9992e+06 (at most 6.55e+06) [open: die area 6,999,248 um2 ...]
   figures: bench_round_cycles=866 bench_flush_cycles=43642 synth_cells=53286 die_area_um2=6.9992e+06 ...
            power_mw=316.79 period_ns=40 setup_slack_ns=0.24987 hold_slack_ns=0.069518
   SIGNOFF OPEN celadon_abf (not signed off): 30 passed; open: goals; not applicable: frozen, faults, record

The worst slew is 0.4814 ns at ss (u_ram_rot2_re.u_sram/addr1[6]) and the
clock slew 125.0 ps at tt. The static drop is 1.033% on vccd1 and 0.774%
on vssd1. Coverage is 99.1% of lines and 98.2% of branches, and the
mutants 28 of 30 and 15 of 20, as before. The sign-off bench ran the
twelve top runs in 34.4 s. The die-area goal is the only open item, as it
was for the layout before the repairs (sign-top14).

The project's scripts in the same run: both levels' equivalence proofs
(EQUIVALENT), check-layout and check-final (the top's routed utilization
42.6%; the partition's 60.4% stays listed in signoff/pending), scan-sim,
four-state, handoff, model-check (worst 3.8 ps at the top and 4.7 ps in
the partition, against 25 ps) and flat timing (no miss; core_clk +0.031
ns).

The mutant proofs pass (second_index proved equivalent by k-induction, and
first_a_ok's counterexample found), and the run ends ``SIGNOFF STEPS
PASSED``. runs/signoff.csv holds both levels' figures of this run.

A clean clone of commit fb06236 (the code of fc0f353 with these records)
ran ``.ci/run`` with an empty HOME: CI PASSED, and its final DEF of the top
has the same checksum as the working build's
(de083468883b48bb7e3f424f1bface39).

The pivot recurrence
--------------------

Not mended. The angle bus carries one 72-bit beat per cycle to all four
partitions, and a subband's angle is released when the last of the four
cells reports its row done. Each cell reports at most one done a cycle, so
up to four subbands are released in one cycle and eight within two, and
beat 0 of the last of them waits six cycles where the budget of 26 cycles
leaves two (29 cycles with six subbands and 31 with eight,
tb/vectorize_burst.sh). No order of the arbiter bounds that wait, since it
is the number of beat-0 beats that become due together.

A wider bus alone does not bound it either. Three stages of the loop take
one row a cycle: the angle bus, the multipliers of the cell that owns the
next pivot (one x' half a cycle, Partition interface) and the vectorize
pipeline (one pivot a cycle). The loops that the top run's assertion
reported end in row 15, whose pivot comes from cell 3, the owner of column
15, in every subband; so with two beats 0 a cycle on the bus the same wait
would build up in cell 3, and with the pivots in four different cells at
the vectorize cell's input. By
count (not simulated), the eighth of eight rows released within two cycles
waits six cycles at whichever of these stages comes first, so a bound under
such a burst needs a loop of at most 22 cycles from the release, three
fewer than the 25 measured.

Every stage of that loop is full at the slow corner. The worst setup slack
into each stage on the routed layout of fc0f353 (the flat timing session's
netlists and slow parasitics, func, ss_100C_1v60, read once in the timer
for this record): the vectorize cell's select from the pivot queues into
stage 0, 0.255 ns; the first stage of the squares, 0.645 ns; the sum of t,
0.382 ns; the reciprocal square root, 0.486 ns; the beat operand
registers, 0.150 ns; the beat multipliers, 0.199 ns; in u_rotate1 the
operand registers, 0.073 ns, and the multipliers' first stage, 0.032 ns.
The two cycles that cross the centre band (beats in, pivot out) are wire
cycles inside the partition budgets; the select and the bus arbitration
each take most of a cycle (the slacks above), more than the top's share of
those ports (5.0 and 5.5 ns) leaves after the wire. Forming the beat
products when the angle is written, so that a grant loads the bus register
directly, takes one cycle out by count (the register between the angle
register and the beat operands), not three. Taking the next row's beats into the
cells before the row completes moves the wait but does not bound it: the
release of the later row clusters in the same way when the cells fall two
rows behind, and by count they can fall further: cell 3 needs 832
multiplier cycles for a round of eight subbands, against about 400 for the
sixteen rows of one subband at 25 cycles each. Each change that would bound the wait
re-times the vectorize pipeline and the partition, and changes the
signed-off partition, its layout and its views; none was attempted.
