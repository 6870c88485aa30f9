Release 1.2
===========

Release 1.2 is commit b6f35c4. It replaces release 1.1 (af0a37a) as the
best routed database. The top now meets the static drop, with met5 plates
over the SRAM columns (runs/route-top-ninth.rst), and the slew limit at
every corner, with the slew repair's grown loads put back and a last
timing repair on the routes (runs/route-top-tenth.rst). The partition is
unchanged in function and layout, and its bench has the run
test=late_beat. The top is not signed off: its die-area goal stays open.

``make signoff`` ran from a clean checkout of 2025954 with an empty build
folder. The commits after it change only documents and run records, so the
same build served ``signoff run --release`` at each level in that
checkout, moved to b6f35c4.

.. code-block:: sh

   git clone REPOSITORY main && cd main && git checkout 2025954
   make signoff SIGNOFF_RUN_ARGS=--record
   git checkout b6f35c4
   signoff run signoff/rotate_cell.toml --release --out OUT_RC
   signoff run signoff/celadon_abf.toml --release --out OUT_TOP

``make signoff`` rebuilt both levels from synthesis to GDS and views and
ended ``SIGNOFF STEPS PASSED`` in 42 minutes. Its top DEF is the same as
that of the clean checkout of ba2bb49 (sign-top12), and CI's clean clone at
2025954 passed.

=====================  =====================================================================
step                   result
=====================  =====================================================================
signoff-rotate_cell    SIGNOFF PASS, 28 passed (sign-rc9)
signoff-celadon_abf    SIGNOFF OPEN, 30 passed; open: goals (sign-top13)
equiv                  both routed netlists equivalent to the RTL
check-layout           0 failed at both levels; the top's placed setup estimate listed
                       (-1.256 ns)
check-final            0 failed at both levels; rotate_cell's utilization listed (60.4%)
scan-sim               4 chains in the partition, 32 at the top
four-state             pass at both levels
flat-timing            0 misses in func and shift at ss and ff, core_clk +0.031 ns
handoff                views of both levels
model-check            partition, 463 ports: worst 4.7 ps at ss; top, 699 ports: worst
                       5.1 ps at ss, 1.8 ps at tt, 1.3 ps at ff, against 25 ps
mutant-proofs          second_index proved equivalent; first_a_ok gives a counterexample
=====================  =====================================================================

The figures of both whole runs are in runs/signoff.csv.

Release bars
------------

.. code-block:: text

   rotate_cell:  SIGNOFF PASS rotate_cell: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   celadon_abf:  SIGNOFF FAIL celadon_abf (not signed off): 31 passed; failed: goals; not applicable: frozen, faults

With ``--release`` the record check also compares the figures with
runs/signoff.csv: 18 of 18 in the partition and 17 of 17 at the top. The
release bars allow nothing open, so the top's one pending item fails
there:

.. code-block:: text

   FAIL  goals        1 of 2 items passed
         fail die_area_um2: 6.9992e+06 (at most 6.55e+06)

The partition passes its release bars. The two release runs took 28
minutes together.

Hand-off
--------

``build/handoff`` of the same checkout holds, for each level, the merged GDS,
the abstract LEF, a Liberty view and a SPEF file for each corner, the
netlists with and without supply pins, and stand-alone SDC for func and
shift, with a manifest (doc/integration.rst). The top's GDS has no layout
for the PLL, which is a black box.
