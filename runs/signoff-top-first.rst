First whole sign-off run of the top
===================================

The top's whole run was made on the frozen RTL (commit 43ed70c) with its
layout at placement, so that every check that needs the routed top is open
under its pending row, and the logic checks show where they stand:

.. code-block:: sh

   flock /var/cache/celadon-abf/signoff.lock signoff run signoff/celadon_abf.toml -j 10

.. code-block:: text

   SIGNOFF FAIL celadon_abf (not signed off): 5 passed; failed: mutants, gatesim; open: equiv, rtl, ...
   PASS  bench        14 of 14 items passed (8 runs, 41 s in all)
   PASS  coverage     lines 99.1 %, branches 98.1 % (at least 90)
   FAIL  mutants      all 27 of 30 caught (90 %, at least 85), control 15 of 20 (75 %, at least 70);
                      failed only on its stale pending row
   FAIL  gatesim      synth/test=mvdr ... fails from seed2, seed3, ones: unexpected ring packet of 1 bytes,
                      header 3f, before the first access; final/build: no routed top

Mutants. The check passes on its bars; the pending row from before the
scheduler's rewrite was removed. Survivors, each without a better test yet:
the weight FIFO's read_live and the weight launch's launch_valid never
reset (clocks run through reset, so no output shows it), steer_pending
stuck at 1 in the ring crossing (it only sends an unchanged LAMBDA again),
bit 14 of the SECDED decoder's correction (injection reaches bits 0 and 1
only), a rotate cell's first_a_ok read-order condition and a prefetch
register overwritten before it is read.

Gate-level simulation. Every failure was one byte that the bench's ring
monitor took while the ring reset pin was held low from time 0. A netlist
whose flops start at 1 can show ring_out_valid high at a falling edge before
the first rising one, because the simulator gives a reset held low from time
0 no edge to clear the flop on; hardware clears it as the reset asserts. The
bench now ignores bytes while the ring reset pin is low (the armed check
that the outputs are 0 during a later ring reset stays). Run again with that
bench, the synthesized netlist passes all eight runs from seeds 1 to 3 and
all ones:

.. code-block:: sh

   signoff run signoff/celadon_abf.toml --only gatesim -j 4 --out build/signoff/top_gatesim

.. code-block:: text

   ERROR gatesim      8 of 9 items passed, 222 s
           error final/build: files.def: there is no file build/layout/celadon_abf/6_final.def

The final netlist's runs wait for the routed top (pending row
celadon_abf:gatesim).
