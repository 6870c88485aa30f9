Design repairs and the layout of the repaired RTL
=================================================

Four faults of the RTL and one of the constraints were mended together, and
the top was laid out again from synthesis (celadon-abf specification, Flush,
Settings and commands, Clocks, modes and resets). The partition's RTL did
not change, so rotate_cell kept its layout and its SIGNOFF PASS (sign-rc11,
the same figures as sign-rc10). A fifth fault, the pivot recurrence under a
burst of row completions, is shown by a unit bench and stays open.

Faults and tests
----------------

Each new run fails on the RTL of 8b1f509 and passes on the repaired RTL. The
runs were built by tb/run.sh; the sign-off bench runs them too, without the
PLL pin monitor.

==================  ==========================================  ======================================  ============
fault               test                                        before the repair                       after
==================  ==========================================  ======================================  ============
restart between     test=flush_restart: three flushes with      weights_without_norms fired; without    PASS
two flushes         restarts of other subbands under way, all   assertions 16 of 128 beats wrong in
                    beats against R = DELTA x I                 each of the three flushes
steering word       test=steer_reset: eight words, each with a  six of eight words lost, no flag         PASS, all
before a core       core reset 40 to 56 ns after edge 6                                                 flagged
reset
PLL settings at     test=pll_order and the PLL pin monitor;     the reset pin fell 0.000 ns after       PASS
the reset release   at sign-off the data check of the           bypass (0x10) and fb_div (0x0C)
                    functional constraints                      changed
lock bound          sign-off exception check (0 of 34           the bound was dropped, and the          matched
                    exceptions match no path) and the hand-off  hand-off check listed its warning as
                    check with no known warning                 known
pivot recurrence    tb/vectorize_burst.sh, bursts of six and    29 and 31 cycles                        not mended
                    eight subbands                                                                      (open)
==================  ==========================================  ======================================  ============

The lock bound in the timer that sign-off uses, on the routed netlist
without parasitics: with the constraints of 8b1f509 it is dropped, with the
repaired ones both lock synchronizers are bounded at 10 ns, and the data
check orders the PLL's settings against its reset pin.

.. code-block:: text

   before:  Warning 1554: constraints/celadon_abf.func.sdc line 104, 'u_pll/lock' is not a valid start point.
            report_checks -from [get_clocks ref_clk]: No paths found.
   after:   u_clock_reset.u_lock_sync.first_stage$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)    9.54    3.15    6.39 (MET)
            u_regfile.u_lock_sync.first_stage$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)    9.33    2.44    6.89 (MET)
            u_pll/bypass (abf_pll)                 39.24    1.31   37.93 (MET)

The core_reset run's steering words now come 210 ns after edge 5 of their
packet rather than 130 ns, since the acknowledge now waits for the SRAM
write and the flag window is two ring_clk cycles. On the repaired RTL
test=steer_reset flags all eight words, so that run alone would pass an RTL
that flags every word; core_reset bounds that from the other side.

The recurrence is not mended because the angle bus serves one beat per cycle
for all eight subbands, and the loop leaves two cycles of wait. Bounding the
wait of a burst needs the cells to take the next row's beat 0 before the row
completes, or a second bus, both changes of the partition.

Layouts
-------

The repaired RTL and constraints synthesized to 54,219 to 55,693 cells
against 53,032 for the layout that met (sign-top14), and each layout placed
and repaired differently from that one. Figures in the router's own view
are from the flow's log; sign-off's are from ``signoff run --only
timing,electrical`` on each routed layout.

=======  ==================================  ========  ==============  =================  ==================  ===================
run      change                              cells     before the      after the last     sign-off setup      sign-off slew at ss
                                                       slew rounds     timing repair      (ns)
=======  ==================================  ========  ==============  =================  ==================  ===================
top-d1   first repaired RTL, flag window     54,219    448 pins,       route stopped      --                  --
         of three cycles, lock -through                -0.138 ns       with 14 markers
top-d2   flag window of two cycles,          54,824    60 pins,        31 pins,           -0.365, shift hold  33 pins, 1.277 ns
         further finish_route calls                    -0.290 ns       -0.310 ns          -0.453
top-d3   lock bound from ref_clk, steer      55,693    99 pins,        39 pins,           -0.144              43 pins, 0.833 ns
         holder kept in steer_owner                    +0.081 ns       -0.468 ns
top-d4   detoured nets routed again          55,693    99 pins,        28 pins,           -0.053              37 pins, 0.805 ns
                                                       +0.081 ns       -0.325 ns
=======  ==================================  ========  ==============  =================  ==================  ===================

The build of 8b1f509 on the same machine gave 17 pins and +0.061 ns before
the slew rounds and 0 pins and +0.055 ns after the last timing repair, as
recorded for sign-top14, so the flow itself reproduced.

In top-d2 the slew repair put repeaters on a core_clk net that ran 900 um
into the south band, and two partition-to-SRAM nets of u_rotate1 ran 1.7 mm
round the partition. In top-d3 the same two nets ran 1.7 mm again. Routed
again alone on the routed top-d3, they took 144 and 177 um with no marker,
so top-d4 routes again every net longer than three times its pins' spread
plus 100 um (flow/scripts/detour_reroute.tcl). The flow's log of top-d4:

.. code-block:: text

   Slew at ss_100C_1v60 after the rounds: 47 pins over 0.5 ns, worst setup -1.022 ns, worst hold 0.108 ns.
   After the slew repair: _000334_ routed again, 1717.9 um for 140.6 um of pin spread, now 151.3 um.
   After the slew repair: _000341_ routed again, 1719.8 um for 152.1 um of pin spread, now 178.6 um.
   After the last timing repair: no net routed the long way round.
   Slew at ss_100C_1v60 after the last timing repair: 28 pins over 0.5 ns, worst setup -0.325 ns, worst hold 0.108 ns.

Misses of top-d4 at sign-off, each in signoff/pending:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.052855 ns (at least 0), u_vectorize.u_sum_t.signs[2]$_DFF_P_/Q to u_vectorize.u_sum_t.shift[0]$_DFF_P_/D; 2 of 28057 endpoints miss
   fail slew/func/ss_100C_1v60: 37 pins over; worst _074782_/Y 0.8045 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 157.53 ps (at most 150), u_ram_rot0_im.rd_data[15]$_DFF_P_/CLK; 22 of 13340 pins over

The slew repair started from 99 pins over 0.5 ns and left 47 after its four
rounds, 29 of its nets driven by a partition or a port. The clock slew at tt
is on the read-capture leaf of u_ram_rot0_im, whose driver the flow already
sizes to clkbuf_16. Neither was mended in this round.

Sign-off
--------

A clean clone of commit 024dedb rebuilt top-d4 with the same final DEF, and
ran every CI step; its only failure was check-layout, where the pending row
of the placement's own setup estimate had nothing under it (+0.878 ns), which
commit fc0d115 removes. In the working build of fc0d115 the partition's
whole run gives SIGNOFF PASS (sign-rc11, the figures of sign-rc10) and the
top's SIGNOFF OPEN (sign-top15):

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
   OPEN  slack        41 of 42 items passed
   OPEN  clocks       17 of 19 items passed
   OPEN  goals        1 of 2 items passed
   figures: synth_cells=55678 cell_area_um2=8.2274e+05 power_mw=315.02 setup_slack_ns=-0.052855 hold_slack_ns=0.054903
   SIGNOFF OPEN celadon_abf (not signed off): 27 passed; open: slack, clocks, electrical, goals

The first whole run of the top also failed crossings: the PLL views' arc
from the reset pin to lock let the check see u_regfile.pll_reset reach the
lock synchronizers through the PLL. The lock entry of signoff/celadon_abf.toml
now names it as a source and, with gated_by, as the clear that it is, and
the crossings group passes. Equivalence of the routed netlist to the
repaired RTL, DRC, LVS, gate-level runs, coverage (99.1% of lines, 98.2% of
branches) and mutants (28 of 30, 15 of 20) pass; the static drop is 1.031%
on vccd1 and 0.772% on vssd1.

The project's scripts: equivalence, check-final, scan-sim, four-state,
handoff, model-check (5.2 ps at the top) and the mutant proofs pass.
check-layout passes once the stale row is gone. Flat timing lists its three
misses in signoff/pending:

.. code-block:: text

   FLAT MISS func ss_100C_1v60 setup core_clk WNS -0.325 ns, 6 endpoints, listed in signoff/pending
   FLAT MISS func ss_100C_1v60 u_rotate0 reset: top 4.496 of 4.0 ns, partition 5.018 of 5.7 ns, early 3.639 ns, listed in signoff/pending
   FLAT MISS func ss_100C_1v60 u_rotate1 reset: top 4.485 of 4.0 ns, partition 5.017 of 5.7 ns, early 3.628 ns, listed in signoff/pending

Not done: the clock slew of u_ram_rot0_im's read-capture leaf, the slew
pins and the setup miss were not mended, and the recurrence needs a change
of the partition.
