Release 1.1
===========

Release 1.1 is commit af0a37a. It replaces release 1.0 (1944f5e) as the best
routed database: the top now meets the slew and load limits at every corner
(runs/route-top-eighth.rst), and the partition is unchanged in function with
its SRAM outputs sized for the top's wire (runs/route-top-seventh.rst). The
top is not signed off: its static drop and its die-area goal stay open.

``make signoff`` ran once from a clean checkout of 971f4b0 with an empty
build folder. The commits after it, up to af0a37a, change only documents,
run records and the text of signoff/pending, so the same build served
``signoff run --release`` at each level in that checkout, moved to af0a37a.

.. code-block:: sh

   git clone REPOSITORY main && cd main && git checkout 971f4b0
   make signoff SIGNOFF_RUN_ARGS=--record
   git checkout af0a37a
   signoff run signoff/rotate_cell.toml --release --out OUT_RC
   signoff run signoff/celadon_abf.toml --release --out OUT_TOP

``make signoff`` rebuilt both levels from synthesis to GDS and views and
ended ``SIGNOFF STEPS PASSED``. Its final DEFs have the same checksums as
those of the working build that top-s2 was judged on, and as those of CI's
clean clone at 1ad561d.

=====================  =====================================================================
step                   result
=====================  =====================================================================
signoff-rotate_cell    SIGNOFF PASS, 28 passed (sign-rc6)
signoff-celadon_abf    SIGNOFF OPEN, 29 passed; open: ir, goals (sign-top10)
equiv                  both routed netlists equivalent to the RTL
check-layout           0 failed at both levels; the top's placed setup estimate listed
                       (-1.256 ns)
check-final            0 failed at both levels; rotate_cell's utilization listed (60.4%)
scan-sim               4 chains in the partition, 32 at the top
four-state             pass at both levels
flat-timing            0 misses in func and shift at ss and ff, core_clk +0.031 ns
handoff                views of both levels; port budgets: 467 and 471 delays in the
                       partition, 731 and 763 at the top, 0 misses
model-check            partition, 463 ports: worst 4.7 ps at ss; top, 699 ports: worst
                       5.1 ps at ss, 1.8 ps at tt, 1.3 ps at ff, against 25 ps
=====================  =====================================================================

The figures of both whole runs are in runs/signoff.csv.

Release bars
------------

.. code-block:: text

   rotate_cell:  SIGNOFF PASS rotate_cell: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   celadon_abf:  SIGNOFF FAIL celadon_abf (not signed off): 30 passed; failed: ir, goals; not applicable: frozen, faults

With ``--release`` the record check also compares the figures with
runs/signoff.csv: 18 of 18 in the partition and 17 of 17 at the top. The
release bars allow nothing open, so the top's two pending items fail there
with the figures of sign-top10:

.. code-block:: text

   FAIL  ir           2 of 4 items passed
         fail drop/vccd1: 3.6837 % (at most 2), 66.3 mV at u_ram_rot1_im.u_sram (2454.79, 2159.23)
         fail drop/vssd1: 2.7019 % (at most 2), 48.6 mV at u_ram_rot1_im.u_sram (2454.79, 2159.23)
   FAIL  goals        1 of 2 items passed
         fail die_area_um2: 6.9992e+06 (at most 6.55e+06)

The partition passes its release bars.

Hand-off
--------

``build/handoff`` of the same checkout holds, for each level, the merged GDS,
the abstract LEF, a Liberty view and a SPEF file for each corner, the
netlists with and without supply pins, and stand-alone SDC for func and
shift, with a manifest (doc/integration.rst). The top's GDS has no layout
for the PLL, which is a black box.
