Release 1.0
===========

Release 1.0 is commit 1944f5e. ``make signoff`` ran once from a clean
checkout with an empty build folder, and then ``signoff run --release`` at
each level in the same checkout.

.. code-block:: sh

   git clone REPOSITORY main && cd main
   make signoff SIGNOFF_RUN_ARGS=--record
   signoff run signoff/rotate_cell.toml --release --out OUT_RC
   signoff run signoff/celadon_abf.toml --release --out OUT_TOP

``make signoff`` rebuilt both levels from synthesis to GDS and views in 42
minutes on 15 cores and ended ``SIGNOFF STEPS PASSED``. The layouts equal
those of the scratch runs behind them: the top's final DEF has the same
checksum as top-t2's, and the partition's as sign-rc3's.

=====================  =====================================================================
step                   result
=====================  =====================================================================
signoff-rotate_cell    SIGNOFF PASS, 28 passed (sign-rc4)
signoff-celadon_abf    SIGNOFF OPEN, 28 passed; open: ir, electrical, goals (sign-top8)
equiv                  both routed netlists equivalent to the RTL
check-layout           0 failed at both levels
check-final            0 failed at both levels; rotate_cell's utilization listed (60.7%)
scan-sim               4 chains in the partition, 32 at the top
four-state             pass at both levels
flat-timing            0 misses in func and shift at ss and ff; u_rotate1's SRAM read share
                       listed (7.217 of 4.5 ns at ss), core_clk +0.058 ns
handoff                views of both levels; port budgets: 467 and 471 delays in the
                       partition, 731 and 763 at the top, 0 misses
model-check            top, 699 ports: worst 4.6 ps at ss, 1.7 ps at tt, 1.3 ps at ff,
                       against 25 ps
=====================  =====================================================================

The figures of both whole runs are in runs/signoff.csv. Those of the top:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   OPEN  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 272 pins over; worst wire68065/A 1.928 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_rotate1/ram_im_rd_addr[1] 415.1 fF (at most 330.5)
   OPEN  ir           2 of 4 items passed
         fail drop/vccd1: 3.664 % (at most 2), 66 mV at u_ram_rot1_im.u_sram (2454.79, 2159.23)
         fail drop/vssd1: 2.6864 % (at most 2), 48.4 mV at u_ram_rot1_im.u_sram (2454.79, 2159.23)
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  goals        1 of 2 items passed
         fail die_area_um2: 6.9992e+06 (at most 6.55e+06)
   figures: ... power_mw=315.21 period_ns=40 setup_slack_ns=0.11849 hold_slack_ns=0.090353 ...
   SIGNOFF OPEN celadon_abf (not signed off): 28 passed; open: ir, electrical, goals

Release bars
------------

.. code-block:: text

   rotate_cell:  SIGNOFF PASS rotate_cell: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   celadon_abf:  SIGNOFF FAIL celadon_abf (not signed off): 29 passed; failed: ir, electrical, goals; not applicable: frozen, faults

With ``--release`` the record check also compares the figures with
runs/signoff.csv: 18 of 18 in the partition and 17 of 17 at the top. The
release bars allow nothing open, so the top's three pending items (drop,
slew and load, die area) fail there with the figures of sign-top8. The
partition passes its release bars.

An earlier run of ``make signoff`` at 128ba65 ended ``SIGNOFF STEPS FAILED:
check-final flat-timing``, on two faults of the project's own checks that
1944f5e mended (runs/route-top-sixth.rst). Its sign-off verdicts and figures
were the same.

Not run here: the partition's timing model check, added after the release
at 6d14bfd and run on the release build (worst 3.7 ps of 25).
