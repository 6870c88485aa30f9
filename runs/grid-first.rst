First power-grid run
====================

We estimated the static drop of the top's grid from its first placed
database (review finding 9), and the partition's own drop from its placed
database:

.. code-block:: sh

   make ir-celadon_abf

The partition runs first and hands its power to the top. Conditions:

- typical corner (tt_025C_1v80, 1.8 V), placement parasitics;
- every net toggling in 10% of the core clock's cycles, since the workload's
  activity is not there yet;
- the specification's SRAM figures, 4 mW for each 512x32 and 3 mW for the
  256x32, and the PLL's 3 mA on vdda;
- each partition at its own run's 38.2 mW;
- the top fed only at its south-edge pins: four vccd1 and four vssd1 pins at
  the feet of the trunks in the west margin and corridors c1, c2 and c3, and
  one pin each for vdda and vssa below the PLL;
- the partition fed where the top's met5 straps cross its met4 straps, every
  40.8 um, as ideal sources.

The top draws 289 mW on vccd1, about 161 mA, where the plan counted about
60 mA: the top's cells take 96 mW at this activity, the partitions 153 mW
and the SRAMs 39 mW.

==============  ===========  ============  ========  ======================
level           net          worst (mV)    drop      share (specification)
==============  ===========  ============  ========  ======================
celadon_abf     vccd1        15.57         0.87%     2.0%
celadon_abf     vssd1        19.34         1.07%     2.0%
celadon_abf     vdda         0.03          0.00%     2.0%
rotate_cell     vccd1        0.22          0.01%     1.0%
rotate_cell     vssd1        0.20          0.01%     1.0%
==============  ===========  ============  ========  ======================

Both levels together stay under 1.1% of the core rail, against the
specification's 3%, with the top's trunks about 85 um of met4 a net (18 um
in each corridor, 15.7 and 12.7 um in the margins) and the met5 bus above
the PLL keep-out carrying the east margin's trunks. The largest current in
one grid segment is 43 mA on vccd1, next to a feed point; current density
was not judged.

The partition's figure leaves out the top's met5, which the top's run
counts. At 161 mA the top stays within its share with about 45% in hand, so
the split of the design review (2.0% top, 1.0% partition) can stand; it need
not move to 2.5% and 0.5%.

Not checked: the drop with the workload's activity, at the slow corner, or
with the routed grid; electromigration.
