Model long run on beam-column drift
===================================

We ran the numpy engine of the reference model for 1,000,000 updates of each
of the eight subbands at lambda = 0.995 (the nearest fp24 value, with
LAMBDA_INV the fp24 value nearest its inverse), checking every 50,000 updates:

.. code-block:: sh

   python3 -m model.long_run

The run took 2,310 s and is kept outside CI. The engine is tested bit-exact
against the scalar model in tests/model/test_long_run.py.

The engine keeps two copies of the beam columns: one that every flush
recomputes by steer passes, as the specification requires, and one that no
flush rewrites. The figure is the distortionless gain error, the magnitude of g - 1, of the
weights towards each steering vector, worst over subbands and beams.

====================  ==========================  ================================
updates per subband   recomputed at each flush    never recomputed
====================  ==========================  ================================
50,000                at most 3.7e-5              1.8e-2
1,000,000             at most 3.7e-5              0.286
====================  ==========================  ================================

The kept columns drift almost linearly, and their steering error
||R^H z - a|| / ||a|| reaches 0.40. The mul(L, Linv) product is exactly 1.0
in fp24 at this lambda, so the drift comes from the rotations not being
exactly unitary; with a correctly rounded reciprocal square root in place of
the table, the drift at 3,000 updates fell from 1.1e-3 to 3.3e-4, which
confirms the cause. The recompute at each flush holds the gain error at the
level of a single flush's rounding, so the fix stands.
