Partition power at the sustained rate
=====================================

The top's sign-off counts each of the four rotate_cell instances at the power
of the partition's own run, and the top's static drop is judged at that power
(Celadon-abf design review, finding 9). Until now the partition's power came
from its first bench run, test=latency, which updates one subband and waits
after every row. That run keeps the multipliers busy in about one cycle of
six, so the 22.27 mW of run sign-rc2 understated a cell that updates all eight
subbands.

Change
------

The partition bench has a new run, test=sustained with +cell=3. It keeps one
cell at the load that the top's scheduler gives it: all eight subbands are
updated back to back, ten updates each, with each subband's next snapshot
written into its other working set while the present update runs. Cell 3
owns the most entries (52 a subband), so it sets the round at the top. Every
pivot and R write is checked against the bench's fp24 element formulas, as
in the other runs. The run measures its element rate from the R writes
between the end of every subband's first update and the end of the first
subband's last update, and fails below the rate of a 900-cycle round. It
prints the window's bounds as figures, and signoff/rotate_cell.toml names
the run and that window under [power], because by default the power check
takes the first run.

In this run the bench holds its idle buses at their last beat. The other
runs drive random bits there to show that the cell ignores them, which in
a power run would switch the input registers in every cycle. The top holds
its buses between beats: its workload gives cell 3 0.40 transitions per bit
of angle_data and beat, and the partition run now gives 0.40 as well, where
random idle bits gave 1.05.

Both checks were seen to fail on copies of the bench outside the
repository. With one expected R word of subband 4, row 9 off by one bit:

.. code-block:: text

   ERROR 12100.0 ns cycle 1209: re write of R word 227: 3223d3, expected 3222d3
   BENCH FAIL: 20 errors

With 40% of the angle-bus and elem cycles left idle:

.. code-block:: text

   sustained: 416 elements a round at this rate take 929.7 cycles, at most 900 (0.4622 per cycle)
   ERROR 98745.0 ns cycle 9874: sustained rate 0.4475 elements per cycle, below the 0.4622 of a 900-cycle round
   BENCH FAIL: 1 errors

Results
-------

.. code-block:: sh

   signoff run signoff/rotate_cell.toml --only lock,design,bench --out /var/cache/celadon-abf/power/so-bench -j 2
   signoff run signoff/rotate_cell.toml --only power --out /var/cache/celadon-abf/power/so-power -j 2
   signoff run signoff/rotate_cell.toml --only ir --out /var/cache/celadon-abf/power/so-ir -j 2

The bench passed all seven runs. The sustained run gives:

.. code-block:: text

   sustained: 3728 elements in 7728 cycles (14595 to 91875 ns), 0.4824 per cycle, one every 2.073 cycles
   sustained: 416 elements a round at this rate take 862.4 cycles, at most 900 (0.4622 per cycle)
   total pass 34.15 mW on the run test=sustained,cell=3, mode func, corner tt_025C_1v80
   note: activity is counted from 14595 to 91875 ns of the run's 92355

The partition's layout was rebuilt after sign-rc2 (the DEF's SHA-256 went
from 6df0bb8c to 6387c1c3, 67,858 to 71,557 instances in the power report).
To keep the layout's share apart from the workload's, we also ran the power
check on the new layout with test=latency (run pwr-latency), from a copy of
the configuration that differs only in [power]. Run pwr-random is the
sustained run before the bench held its idle buses, and pwr-sustain is the
second command above. Their folders are so-power-latency,
so-power-random-idle and so-power under /var/cache/celadon-abf/power. All
figures are at tt_025C_1v80 in mode func, without glitch power.

=====================  ===========  =============  ===========  ===========  ============
figure                 sign-rc2     pwr-latency    pwr-random   pwr-sustain  unit
=====================  ===========  =============  ===========  ===========  ============
layout (DEF)           6df0bb8c     6387c1c3       6387c1c3     6387c1c3
workload               latency      latency        sustained    sustained
idle inputs            random       random         random       held
window                 whole run    whole run      14.6-91.9    14.6-91.9    us
multiplier halves      0.155        0.155          0.965        0.965        per cycle
total power            22.27        22.64          36.51        34.15        mW
internal               14.70        14.72          19.76        18.74        mW
switching              7.56         7.92           16.76        15.41        mW
clock                  6.11         6.24           6.51         6.51         mW
sequential             11.74        11.67          14.45        13.56        mW
combinational          4.42         4.73           15.55        14.08        mW
static drop, vccd1     0.0088       --             --           0.0088       % (1.0 limit)
=====================  ===========  =============  ===========  ===========  ============

The multipliers do six times the work of the latency run, and the power rises
by half, because the clock tree and the registers that load in every cycle
draw most of it either way. The combinational power triples. The worst
drop, at a cell on the west edge of the core, does not move, while the mean
drop on vccd1 rises from 9.8 to 14.6 uV.

The multiplier halves per cycle were counted by a probe outside the
repository, bound to the partition in a simulator build, which adds two
halves for every element of an update row, one for every element of a frozen
row, and reads the rows from the beat-0 angle tags. It is not part of the
bench.

The top's workload
------------------

The same probe, bound to the four instances in the top bench's run
test=workload (RTL unchanged since sign-top6), counts what each cell does
there. The top's sign-off takes its activity over the whole 1,555 us of that
run, of which the update rounds fill about 920 us. The flushes and the
power-up fill the rest at about 0.1 halves per cycle. The best 86,000-cycle
window lies in the rounds, which measure 866 cycles each.

======  ====================  ====================  ==========================
cell    elements per cycle,   halves per cycle,     elements per cycle, best
        whole run             whole run             86,000-cycle window
======  ====================  ====================  ==========================
0       0.218                 0.464                 0.369
1       0.240                 0.511                 0.406
2       0.262                 0.558                 0.443
3       0.284                 0.606                 0.480
======  ====================  ====================  ==========================

The partition run's 0.482 elements per cycle (0.965 halves) covers cell 3 in
the top's rounds, and every other cell and every longer window with room to
spare. The rounds and the partition run keep cell 3 equally busy, so the 34.15
mW is the steady power of the busiest instance under sustained traffic. Its
multipliers are busy in 96.5% of the cycles, so no workload can drive the cell
much harder. As an estimate, a straight line through the two runs on the new
layout (22.64 mW at 0.155 halves, 34.15 mW at 0.965) gives 27.0, 27.7, 28.4
and 29.0 mW for cells 0 to 3 over the top's whole run, 112 mW for the four
against the 137 mW that sign-off will count. The top's total would go from
268.7 mW to about 316 mW once the partition's run is renewed. That figure is
an estimate and was not run.

Not run or open
---------------

- The partition's whole sign-off with the new run was not run, so gate
  simulation, coverage and mutants have not seen it. The power check's own
  simulation of the run on the final netlist passed.
- The top's power and static drop with 34.15 mW a partition were not run.
  The top already misses its 2.0% share (2.954% and 3.340% in sign-top6),
  and the larger partition power will raise it.
- runs/signoff.csv still holds the partition's 22.27 mW and lacks the three
  new bench figures (round_cycles, sustained_from_ns, sustained_to_ns), so the
  record check will fail until the next whole run is recorded.
- tb/run.sh does not yet list the new run.
