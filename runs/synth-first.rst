First synthesis
===============

We synthesized each level once its RTL elaborated, with ``make
synth-rotate_cell`` and ``make synth-celadon_abf``: the slow corner (ss,
1.60 V, 100 C), the functional constraints, registers kept by name, and the
top reading each partition and the PLL as boxes. The figures below are from
those runs. Slack is the synthesis tool's estimate of the layout, before scan,
the clock tree or repair.

Cells against the plan
----------------------

===========  ============  ======  ============  ==========  ==========
level        cells         flops   area (um2)    plan        estimate
                                                 (cells)     slack (ns)
===========  ============  ======  ============  ==========  ==========
rotate_cell  21,327        6,114   232,973       20,000      +0.01
celadon_abf  50,144        12,370  515,662       29,000      +0.04
===========  ============  ======  ============  ==========  ==========

The top's figures leave out the ten SRAMs, the PLL and the four partitions.
371 of its cells are buffers and tie cells. The partition has 72 clock gates.

The partition is 7% over its planned cells. The top is 73% over in cells but
only 3% over the plan's 0.5 mm2 of top cell area, so the plan counted too few
cells for its area, not too little logic. A second run with the top's units
kept apart (50,062 cells) gives this split:

==============================================  ========  ========
unit                                            cells     plan
==============================================  ========  ========
vectorize cell                                  28,464    11,000
weight output                                   9,032     3,000
snapshot port and FIFO, and feed                7,303     6,500
scheduler                                       2,013     2,500
ring, crossings, ECC counters, clock and reset  2,850     4,000
SRAM wrappers and capture registers             340       2,000
==============================================  ========  ========

The vectorize cell and the weight output hold most of the excess. The
vectorize cell has thirteen fp24 multipliers and a reciprocal square root, the
weight output one more of each, and every 17 by 17 bit product is built for
speed at radix 4. ECC sits in the partitions and the feed, not in the
wrappers. The whole engine comes to 135,500 cells (four partitions and the
top), against about 109,000 planned. Both levels stay well inside the
specification's size limits (1.5 times 40,000 and 58,000 cells).

Timing
------

Both levels meet 10 ns by the estimate, with almost nothing to spare. At both
levels the latest path is the first stage of the fp24 multiplier, from its
operand register to ``full_product`` (9.36 ns of 9.38 ns in the partition,
from g_six.operand_b[2][1] to g_six.g_multiplier[2].u_multiplier.full_product[27],
slack 0.012 ns; the synthesis report's lines are in tools/logs/synth-first-path.txt).

Timed with ideal clocks and wires by fan-out, before any repair, the netlists
show -1.41 ns (partition) and -2.88 ns (top). Scan muxes will cost about
0.18 ns on every path, and the layout adds the clock tree and 5% derates, so
this stage will miss at the slow corner unless the product is split across the
multiplier's two cycles. That is an RTL change in the multiplier, and the
first placement will measure the miss.

Equivalence
-----------

The partition's netlist was proved equal to its RTL (``make
equiv-rotate_cell``, 9 s). The top's first proof failed, for two causes:

- The synthesis stages named the PLL as a library cell while the reference
  had it as a box, so the proof ran without the stages. The reference now
  takes the PLL from the same Liberty view as the synthesis.
- ``rtl/abf_weight_out.sv`` was edited during the synthesis run, so the
  netlist and the reference came from different RTL
  (``u_weight_out.format_valid`` had no partner).

On unchanged RTL the top's netlist was then proved equal too (10 s, with the
partitions, SRAMs and PLL compared at their pins). Later runs on newer RTL
give 22,470 cells for the partition and 49,384 for the top, with the same
latest paths.
