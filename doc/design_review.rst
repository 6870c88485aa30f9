celadon-abf design review
=========================

Before design work the plan was reviewed from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. The
table keeps each fault the review could show, with its failing case, its
severity, the fix taken into the plan and the test or run that covers it.
Rows R1 to R5 come from a second review of the plan after those fixes.
Rows C1 to C7 come from a review of the first full layout, and rows F1 to
F11 from a review of the revised floorplan (doc/spec.rst, Floorplan) from
the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Three beats per angle load the angle bus to 43%. When two pivots reach
       the vectorize cell in one cycle, one angle waits behind the other's
       three beats, and the recurrence takes 29 cycles, or 31 with the
       optional top registers, against 28.
     - high
     - The angle bus sends the beat with the earliest deadline: a beat 0
       within six cycles of becoming due, beats 1 and 2 before the next
       angle of their subband can be written. The vectorize cell takes one
       pivot per cycle, the pivot due in the cycle first, and no top
       register sits on the angle or pivot path. The vectorize pipeline,
       with a three-stage reciprocal square root, and the rotate cell's
       7-cycle pivot path give a budget of 22 cycles, which leaves the six
       cycles of wait that eight beats 0 due within two cycles need
       (specification, Vectorize).
     - Recurrence assertion of 28 cycles in the vectorize cell, checked in
       every top bench run and under full load in test=workload. Bursts of
       two to eight subbands' row completions 0 to 2 cycles apart, and
       uneven bursts, beats 1 and 2 of four to seven subbands ahead of a
       due beat 0 (test=overtake), and a late pivot meeting an on-time one
       at the vectorize input (test=late_entry): make vectorize-burst, a CI
       step (worst 28 cycles, for eight subbands in two cycles). The cell's 7-cycle segment: the
       rotate_cell bench runs (FIGURE pivot_latency 7, at most one cycle
       more per competing pivot); the partition bench's run
       test=arbitration makes two subbands' pivot elements meet in cell 1
       and bounds the later one at 8 cycles.
   * - 2
     - Five 416.54 um macros with 40 um gaps need 2,243 um of the west column
       against 2,090 um between the bands. P2, the MX copy of P0, puts its
       SRAM pins 304 um from the read gap of pair 2.
     - high
     - Each SRAM pair sits at the mirror position of its partition's pins. The
       steering SRAM fills the hole between the west pairs and the diagonal
       SRAM the east one. The die is 2836 x 2425 um.
     - Floorplan check in CI, make check-layout (macros inside the die, no
       overlap, orientation, pair-to-pin offset), and the first placement of
       the top (runs/place-first.rst: every read gap within 0.31 um of its
       partition's SRAM pins).
   * - 3
     - A cut through P0 and P1 crosses 200 um of corridor. The 515-bit
       snapshot and about 164 weight bits need about 700 wires against about
       480 free tracks.
     - high
     - The snapshot FIFO stays in the north band and sends eight 64-bit beats
       per snapshot down c2. Weights go up c3 one complex value per cycle.
       North-south signals use met2 and met3.
     - Global route of the top after the tree: 648 tracks over the adjusted
       capacity on 437 gcell edges, all within the layers' 20% reserve, and
       no router violation after detailed routing (runs/route-top-fourth.rst,
       route-s5c and sign-top5). From 197,617 (place-first) the overflow fell with the units
       held to their bands (37,830, place-bands), the weight word built in
       the north band and the snapshot unload chain (7,595 to 8,149,
       route-top-first, route-top-second), and trunk stacks six cuts wide
       with 12 to 14 um corridor trunks, which give the corridors met4
       tracks (6,473 to 679 and 721, route-top-third). With the RTL change of
       8237e21, 14 um trunks left 98 gcell edges short of tracks; the trunks
       are now 10 um (route-top-fourth).
   * - 4
     - The flush is in neither budget. Cell 3 has 356 flush elements per
       subband, 2,848 for all eight, against 68 spare cycles per round, and
       only 16 SRAM words are spare. The next snapshot of a frozen subband
       blocks the in-order FIFO.
     - medium
     - One subband is frozen at a time and its passes use its own working
       sets and the spare words. A parking register holds its next snapshot,
       a unit pass waits for room in the weight FIFO, and the flush period has
       a floor. round_cycles is measured with no flush running, and
       flush_cycles is reported.
     - Weight FIFO overflow and credit assertions in the weight unit, in every
       top bench run. Top bench run test=workload, with a flush under traffic
       and flushes at the floor period (FIGURE round_cycles, FIGURE
       flush_cycles). A parked-snapshot case: test=workload parks subband 0's
       snapshot during a flush and checks the weights both with and without
       it.
   * - 5
     - Normalized Givens angles in the flush give wrong weights. Channels 14
       and 15 with unit R entries and a = e14 give a weight ratio of -0.612
       instead of -0.5, a 16-channel model after 400 updates at lambda 0.99
       is 4% off, and the MVDR scale 1/(a^H Phi^-1 a) is applied nowhere.
     - medium
     - Frozen passes use c = 1 and s = x_i / r_ii with lambda = 1, and the
       weight unit scales beam b by 1/||z_b||^2.
     - Model tests test_weights_match_direct_solve and test_r_far_from_restart
       in tests/model/test_mvdr.py. RTL weights compared bit for bit with the
       model's cases in the top bench runs test=workload (mvdr_basic) and
       test=mvdr (lambda_change).
   * - 6
     - Lock falling 10 ns after a sample_clk edge clears wgt_* and snap_ready
       inside their 8.0 and 6.4 ns output windows. sample_rst_n alone clears
       the core-side read pointer in the middle of a pop.
     - medium
     - Each side of a crossing takes the other domain's reset through a
       synchronizer of its own clock. Only a domain's own reset clears its
       registers asynchronously.
     - Bench runs with each reset alone in mid-traffic and in each cycle of a
       transfer, checking that no snapshot or weight is torn, lost or
       duplicated: test=core_reset, test=sample_reset, test=ring_reset and
       test=reset_min. The sign-off crossing check passes on the routed
       partition (runs/signoff-rotate_cell.rst) and on the routed top
       (sign-top5, runs/route-top-fourth.rst).
   * - 7
     - With the PLL control flops on a ring chain, a checkerboard shift
       toggles the reset bit and the divider together, so the divider changes
       while the PLL runs.
     - medium
     - The PLL reset pin is PLL_CTRL.pll_reset OR test_mode, and ring_rst_n is
       asserted across the fall of test_mode.
     - Scan shift simulation of the layout netlists (make scan-sim,
       tb/scan/README.rst): 2,048 bits through each of the top's 32 chains
       with the four partition netlists inside, the PLL reset pin checked
       high at every change and every shift edge. It passes, and fails when
       the pin is wired to PLL_CTRL.pll_reset alone.
   * - 8
     - LAMBDA written while the core waits for lock lands in the ring register
       but its transfer is held in reset, so the core runs with the default
       while the ring reads 0.999. Steering loads before lock are lost.
     - medium
     - The ring copy of every setting is the master and is sent again when
       the crossing leaves reset, before snap_ready can rise. Steering loads
       during a core reset are refused and flagged in STATUS.steer_refused.
     - Top bench run test=mvdr: settings and a refused steering word written
       before lock, then weights compared bit for bit with the model's case
       lambda_change (lambda 0.999). Settings after a core reset alone:
       test=core_reset (settings written during the reset are kept and the
       weights equal the model's at the new settings).
   * - 9
     - 60 mA over 2,380 um on 80 um of met4 per net gives 42 to 45 mV, 2.3 to
       2.5% against the 2.0% top share, and the east trunk cannot reach the
       south edge past the PLL keep-out.
     - medium
     - met4 trunks fill the corridors and margins, about 100 um per net, with
       signals on met2 and met3 there. A met5 bus above the keep-out feeds the
       east trunks. If the partition's own drop is well under 1%, the split
       may move to 2.5% and 0.5%, with vdda checked at 2%.
     - Sign-off's ir check on the routed top, fed at its south-edge pins:
       2.182% on vccd1 and 2.269% on vssd1 with 12 um corridor trunks and
       the partitions' power not counted (sign-top2), 2.706% and 2.937% with
       14 um trunks, a pin on every south-band strap and each partition at
       its own run's 22.27 mW (sign-top3), and 2.954% and 3.341% with 10 um
       trunks (sign-top5; 2.954% and 3.340% in sign-top6). Closed by met5
       plates over the SRAM columns (runs/route-top-ninth.rst): 1.052% and
       0.772% on the routed top (sign-top11). The project's drop screen reads
       6.7% and 7.5% with 10% activity on every net (make drop-screen). The
       partition's own drop is 0.009% (sign-rc).
   * - R1
     - Beam columns never forget rounding errors. The fp24 rotations are not
       exactly unitary, and no later update corrects an error in z_b, so z_b
       drifts from R^-H a_b. (mul(L, Linv) itself rounds to exactly 1.0 at
       lambda 0.995, so the stored inverse is not the cause.) In the model the
       distortionless gain of weights from kept beam columns is off by 1.1e-3
       after 3,000 updates at lambda 0.995 and by 0.286 after 1,000,000.
     - high
     - Every flush recomputes z_b by steer passes from the steering memory, so
       no beam-column error outlives a flush.
     - The model's long run (python3 -m model.long_run, runs/model-long-run.rst:
       gain error at most 3.7e-5 with the recompute over 1,000,000 updates)
       and its short form test_beam_column_drift in
       tests/model/test_long_run.py.
   * - R2
     - Rotating the snapshot as it arrives builds the conjugate of the
       covariance in R^H R, so the weights do not null the interferers.
     - high
     - The feed conjugates each snapshot at entry, and the beam output is
       w^H x.
     - Model test test_interferer_nulled against the direct solve in
       tests/model/test_mvdr.py.
   * - R3
     - A core reset in the middle of an update leaves R of that subband half
       updated, and nothing restarts it.
     - medium
     - A core reset marks all eight subbands for restart, and snap_ready
       stays low until every restart is complete.
     - Top bench run test=core_reset: a core reset in mid-update, then the
       weights compared with the model from a fresh restart.
   * - R4
     - A sample-domain reset between two of the eight beats of a snapshot
       leaves part of it in a working set, which then updates R.
     - medium
     - A snapshot is committed only after beat 7. One cut short by the reset
       is discarded, its beat count cleared and its working set released.
     - Top bench run test=sample_reset: a sample reset swept over the cycles
       after a snapshot's transfer, one offset per subband; each subband's
       weights equal the model with or without that snapshot, and later
       snapshots are never shifted. A sweep over every beat of the core-side
       read port: not yet run.
   * - R5
     - snap_ready stays high for the cycles in which the core reset is already
       asserted, so the channelizer hands over snapshots that are lost.
     - medium
     - The core reset request passes the sample domain first, and the register
       that asserts the internal core reset drops snap_ready at the same edge.
     - Every top bench run checks that snap_ready is low from the third
       sample_clk edge after core_rst_n falls; test=core_reset applies a core
       reset in mid-traffic.
   * - C1
     - The top's drop is over its share, and each partition is counted at
       22.27 mW from test=latency, which loads one subband lightly.
     - high
     - A partition bench run at the sustained rate (test=sustained, one
       element every 2.07 cycles in all eight subbands) is the partition's
       power workload: 34.15 mW. The vssd1 met5 bus above the PLL keep-out,
       which the grid had left out, now stands on the regular strap pattern.
       Each SRAM column carries a vssd1 and a vccd1 met5 plate from the south
       edge to its top, which the other net's straps do not cut, drawn ahead
       of global routing.
     - runs/partition-power.rst; sign-rc3; sign-off's ir on the routed top:
       3.664% on vccd1 and 2.686% on vssd1 at 315 mW (sign-top8), 3.683% and
       2.702% at 316 mW (sign-top9). Wider met4 straps in the partition or the
       top reached 3.528% and 3.271% (runs/route-top-seventh.rst). With the
       plates, 1.052% and 0.772% at 316.5 mW (sign-top11,
       runs/route-top-ninth.rst).
   * - C2
     - Antenna, slew and load misses at SRAM and partition pins that face
       channels without rows.
     - high
     - Every partition input has a diode and every signal pin of the
       partition's abstract states antenna areas. The SRAM LEF copies carry
       the gate area that the kit's SRAM netlist gives (0.600 and 0.222 um2,
       not 0.06). The hole SRAMs have rowed write channels of 24 um or more
       and their capture registers in the read channel above them. Every
       port gets a buffer at its pin behind the clock tree, and the nets
       behind test_mode, scan_en and the scan inputs, which the repairs pass
       by as constants, are repaired apart with a wider margin. The
       partition drives its SRAM outputs to 0.08 pF within 0.5 ns, and each
       partition-to-SRAM net has one held buffer at the corner of its macro.
       Last, a slew repair on the routes gives every net over 0.46 ns at ss,
       the scan nets that case analysis hides from the repair included, a
       stronger driver or a repeater.
     - Sign-off's antenna check: 0 nets on the routed top (sign-top8).
       Slew over 0.5 ns at ss fell from 761 pins (worst 10.64 ns) to 272
       (worst 1.93 ns), and the setup and recovery misses that test_mode's
       slew caused on the core reset's paths are gone (runs/route-top-sixth.rst).
       With the SRAM port nets planned, 20 pins (worst 1.17 ns) and no
       capacitance miss (top-u5, runs/route-top-seventh.rst). With the slew
       repair on the routes, none (worst 0.449 ns, top-s2,
       runs/route-top-eighth.rst). Open again with the supply plates: 6
       pins on three nets of weak centre-band drivers, worst 0.5792 ns
       (sign-top11, runs/route-top-ninth.rst). Closed once the repair put
       back the loads that it had grown and the routes got a last timing
       repair: none, worst 0.458 ns (sign-top12,
       runs/route-top-tenth.rst). The layout of the repaired RTL, with the
       ECO on its routes: none, worst 0.481 ns (sign-top18,
       runs/design-repairs-second.rst). Open again with the RTL of the
       22-cycle recurrence: 23 pins on corridor c2 wires, worst 0.717 ns
       (sign-top19, runs/pivot-recurrence.rst). Closed with an island of
       repeater rows at the middle of each corridor: none (sign-top20,
       runs/corridor-islands.rst).
   * - C3
     - 2,144 registers differ in sign-off's register check.
     - medium
     - The check read the vectorize cell's unpacked stage_valid array in
       reverse. It is a packed vector now (a42eedb), and the 'tool:' row is
       gone.
     - runs/register-check.rst; sign-off's rtl on the routed top.
   * - C4
     - The outline goal of 6.55 mm2 cannot be reached in the present
       floorplan.
     - high
     - Not reached. With the partitions at their own 60% the first outline
       failed global routing and the die grew to the 7 mm2 limit (doc/spec.rst,
       Floorplan). At the present width the goal allows 2,309.6 um of height,
       and the east SRAM column alone ends at 2,367.5 um. A third
       arrangement, with the south band folded into a pocket under the east
       column and the partitions reshaped to 602.6 x 897.6 um, reached
       6,549,974 um2 and routed with no violation, but flat timing missed by
       0.331 ns, so it was not taken. The partition meets its own goal
       (540,614 um2).
     - runs/route-top-fifth.rst, runs/route-top-arrangement.rst, goals in the
       whole sign-off runs.
   * - C5
     - A floorplan judged at placement cannot show its misses.
     - medium
     - Each attempt went through detailed routing and sign-off's antenna,
       electrical and ir checks before it was judged.
     - runs/route-top-fifth.rst.
   * - C6
     - u_rotate0's report outputs take 6.57 ns of a 5.5 ns share.
     - medium
     - The cause was ecc_uncorr's 4.5 mm route to the ECC counters and
       their increment. The error events are registered in the centre band
       first (94eb903).
     - runs/budgets-report.rst; make flat-timing.
   * - C7
     - Global routing has no margin.
     - medium
     - Not restored. The revised top ends global routing 2,728 tracks over
       the adjusted capacity (all edges with free tracks), 2,229 of them
       horizontal ones in the centre band, whose logic fills 77.3% of its
       rows; the band cannot grow at the 7 mm2 limit but into another
       band's height (runs/route-top-tenth.rst). The PLL holds the south band
       at 182 um on the east side alone: with the south-west partition and
       its pair 103.5 um lower, the band 560 um high west of corridor c2 and
       the steering SRAM in the middle of its deeper hole, global routing
       ended 293 to 330 tracks over. None of those layouts was taken: in
       each, sign-off read wires of 930 to 1,160 um through corridor c2 over
       the slew limit (0.502 to 0.523 ns) that the router's own extraction
       read under it, and a repair that aimed lower on such wires ran out
       of rows for its repeaters (runs/route-top-eleventh.rst, eleven
       layouts).
     - runs/route-top-fifth.rst, runs/route-top-ninth.rst,
       runs/route-top-eleventh.rst.
   * - F1
     - The upper SRAM pairs reach 25.3 um into the north band, which is
       100.8 um over both columns, not 126.08; 333 of the 683 north pins stand
       over the columns. Keeping 126 um there needs 2,471.7 um of height.
     - high
     - Kept: the 78 um band failed global routing, 100.8 um routes. The
       specification states the band over the columns.
     - Global route and detailed route of the revised top
       (runs/route-top-fifth.rst).
   * - F2
     - About 100 um of met4 a net over 2,468 um holds the 2.0% share only up
       to about 55 mA, and the plan states no current.
     - high
     - Closed. The current is the sustained workload's (34.15 mW a
       partition), and the met5 plates over the SRAM columns carry it north
       beside the trunks.
     - Sign-off's ir on the routed top: 1.052% and 0.772% (sign-top11,
       runs/route-top-ninth.rst).
   * - F3
     - The partition sized to 60% keeps about 770 um2 of headroom.
     - medium
     - Confirmed: the routed partition read 60.7% with taps, since the input
       diodes and the repair added cells, and 61.3% with the partition of the
       22-cycle recurrence; the die-area goal of 541,000 um2 allows no more
       core. Closed at 59.4% by a hold margin derived from sign-off's
       reading, setup repair on the global routes kept to the failing paths,
       synthesis at high effort and a tree of clock buffers alone.
     - make check-final; sign-rc16; runs/partition-utilization.rst.
   * - F4
     - The centre band holds about 0.41 mm2 of cells in 0.635 mm2, 64%
       against 55%, which the top's overall figure hides.
     - medium
     - Not changed; the band's own density is not checked by a script.
     - Global route of the revised top (runs/route-top-fifth.rst).
   * - F5
     - The hole channels have 36 to 57 met3 tracks against 64 to 72 wires.
     - medium
     - The wires also take met1 and met2 in the rowed channels; the route
       closes with no router violation.
     - Detailed route of the revised top.
   * - F6
     - Minimum port delays of 0 ignore 0.3 ns of skew, so hold at the
       partition pins is not shown.
     - medium
     - Covered at the top: flat timing with the four partitions checks hold
       at the fast corner with the real clocks.
     - make flat-timing (hold, ff).
   * - F7
     - The corridors carry north-south wires on met2 and met4, not met3.
     - low
     - The specification says met2 and met4.
     - --
   * - F8
     - li1 is not blocked in the PLL keep-out.
     - low
     - The layout routes from met1 up, so li1 carries no wire; the keep-out
       check of the routed layout counts cells and met1 to met3 wires.
     - make check-final.
   * - F9
     - South pins could fall under the PLL.
     - low
     - The south pins end at x = 2603.8 um, west of the keep-out.
     - make check-layout (pin sides).
   * - F10
     - The widths add to 2,836.2 um, and some derived figures are off.
     - low
     - The specification gives the east margin as the rest (39.8 um).
     - --
   * - F11
     - 681 snapshot and weight pins, not 683, and sample_rst_n, a reset,
       sits on the north edge.
     - low
     - The specification names sample_clk and sample_rst_n at the north
       edge's east end.
     - make check-layout (north order).

One point was not taken up. The vectorize stage's 14 cycles hold about nine
dependent fp24 operations with no margin at the slow corner. The budget
stands, and the first placed timing decides whether the stage split moves.
