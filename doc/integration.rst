celadon-abf integration notes
=============================

celadon-abf goes into the receiver chip as one hard macro. Its snapshot and
weight ports sit on the north edge, where the channelizer abuts, and the
ring, resets, test ports, reference clock and every supply enter from the
south. What the engine does is given in the specification (celadon-abf
specification), and what is seen at its ports and registers in the interface
document (celadon-abf interface). Here we give what the chip needs to place,
supply, clock, test and time the engine, and what is still open.

Every figure that follows from the layout stands in the generated tables
below and nowhere else in the text. doc/integration_tables.py writes those tables from the routed top: its
abstract LEF, its final DEF and the scan chain lists of both levels. After a
layout change ``python3 doc/integration_tables.py --write`` renews them, and
``--check`` exits 1 while they differ from the layout. Figures outside the
tables come from the steps of ``make signoff`` in the working build of the
RTL of commit 534d9ee, sign-top20 and sign-rc16 (runs/corridor-islands.rst), unless another
run is named.

Outline and pins
----------------

.. generated table outline begins

============  ========================
item          value
============  ========================
outline       2836 x 2468 um
area          6.999 mm2
aspect ratio  1.15
signal pins   772
supply nets   vccd1, vssd1, vdda, vssa
============  ========================

.. generated table outline ends

Coordinates are in um from the engine's south-west corner, placed in R0.
Every signal pin is a met2 rectangle on the north or south edge, and the
east and west edges have no pins. The north row holds the snapshot and weight
ports in the neighbours' order, and the south rows hold the ring, reset, test
and scan pins in the groups of the interface document (celadon-abf
interface, Pin order). The step is the distance between pin centres.

.. generated table pins begins

=====  =====  =======  =======  ====  ====  ===========  ==========================================================================================
edge   layer  first x  last x   pins  step  size         ports, west to east
=====  =====  =======  =======  ====  ====  ===========  ==========================================================================================
north  met2   163.07   2061.95  517   3.68  0.14 x 0.49  snap_data[0-511], snap_subband[0-2], snap_valid, snap_ready
north  met2   2065.63  2665.47  164   3.68  0.14 x 0.49  wgt_valid, wgt_subband[0-2], wgt_channel[0-3], wgt_data[0-155]
north  met2   2669.15  2672.83  2     3.68  0.14 x 0.49  sample_clk, sample_rst_n
south  met2   60.03    129.95   20    3.68  0.14 x 0.49  ring_clk, ring_rst_n, ring_in_valid, ring_in_data[0-7], ring_out_valid, ring_out_data[0-7]
south  met2   650.21   705.41   16    3.68  0.14 x 0.49  scan_in[0-3,8-11], scan_out[0-3,8-11]
south  met2   800.17   807.53   3     3.68  0.14 x 0.49  core_rst_n, test_mode, scan_en
south  met2   830.07   914.71   24    3.68  0.14 x 0.49  scan_in[16-27], scan_out[16-27]
south  met2   1459.81  1485.57  8     3.68  0.14 x 0.49  scan_in[28-31], scan_out[28-31]
south  met2   2009.97  2065.17  16    3.68  0.14 x 0.49  scan_in[4-7,12-15], scan_out[4-7,12-15]
south  met2   2600.15  2603.83  2     3.68  0.14 x 0.49  test_clk, ref_clk
=====  =====  =======  =======  ====  ====  ===========  ==========================================================================================

.. generated table pins ends

The abstract gives each signal pin its antenna gate area and the antenna
ratios that the engine's own wires already use, for the chip's router.

Layers
------

The engine routes signals on met1 to met5 and its supply grid on met1, met4
and met5. The abstract obstructs every layer from li1 to met5 over the whole
outline, and met5 is the kit's top metal, so the chip routes nothing across
the engine. Wires reach the pins from outside the outline: met2 straight
north from the north row and straight south from the south rows, and met4
to the supply pins.

.. generated table layers begins

=====  ================  ============  ======================
layer  signal wire (mm)  supply wires  obstruction in the LEF
=====  ================  ============  ======================
li1    0.0               no            whole outline
met1   1252.9            yes           whole outline
met2   1196.3            yes           whole outline
met3   963.7             yes           whole outline
met4   504.7             yes           whole outline
met5   83.2              yes           whole outline
=====  ================  ============  ======================

.. generated table layers ends

Supplies
--------

The core supply is vccd1 and vssd1 at 1.8 V. The PLL has its own supply,
vdda and vssa, which draws 3 mA (celadon-abf interface, Ports). Every supply
pin is a met4 rectangle on the south edge.

.. generated table supplies begins

=====  =====  =====  ====  =======  =======  ==========  ================
net    layer  width  pins  first x  last x   usual step  west of keep-out
=====  =====  =====  ====  =======  =======  ==========  ================
vccd1  met4   1.6    93    59       2653.4   27.6        93
vccd1  met4   4      1     727.12   727.12   --          1
vccd1  met4   10     2     1399.14  2074.22  675.08      2
vccd1  met4   15.7   1     5.6      5.6      --          1
vssd1  met4   1.6    92    45.2     2639.6   27.6        92
vssd1  met4   4      1     739.12   739.12   --          1
vssd1  met4   10     2     1411.14  2086.22  675.08      2
vssd1  met4   15.7   1     23.3     23.3     --          1
vdda   met4   10     1     2711.3   2711.3   --          0
vssa   met4   10     1     2791.3   2791.3   --          0
=====  =====  =====  ====  =======  =======  ==========  ================

.. generated table supplies ends

- vccd1 and vssd1 have a pin at the foot of every corridor trunk, of the
  west margin's trunks and of every met4 strap of the south band, all west of
  the PLL keep-out. The east margin's trunks start above the PLL and have
  none. Sign-off computes the drop with every one of these pins held at the
  ideal supply, so the chip must tie every pin to a supply bus of its own
  along the south edge. A pin left open gives more drop than the figures
  below.
- vdda and vssa have one pin each, below the PLL. Inside the engine they run
  on met4 straight up to the PLL's supply pins and join nothing else. LVS of
  the top finds no short (sign-top10), and the project's own check traces
  vdda and vssa apart from the core nets through the layout's shapes
  (``make check-final``). The chip brings them from its own analog supply
  pins on routes that never touch vccd1 or vssd1, and on met4 or met5 where
  they cross the keep-out south of the outline.
- The engine's power at the sustained workload is given in the README
  (celadon-abf, Targets against measured results). At 1.8 V it is about
  150 mA from vccd1. It rests on the SRAM power that the specification sets
  and on the SRAMs' typical-only model, so it is an estimate.

The grid inside the engine is drawn as below, with widths and pitches in um
and pieces under 20 um left out. The north-south current runs on the met4
trunks of the margins and corridors, and met5 crosses the whole die.

.. generated table grid begins

=====  ===========  =====  ====================  ===========
layer  direction    width  wires per net         usual pitch
=====  ===========  =====  ====================  ===========
met1   east-west    0.48   vccd1 171, vssd1 171  5.44
met4   north-south  1.6    vccd1 98, vssd1 97    27.6
met4   north-south  4      vccd1 1, vssd1 1      --
met4   north-south  10     vccd1 2, vssd1 2      675.08
met4   north-south  12.7   vccd1 1, vssd1 1      --
met4   north-south  15.7   vccd1 1, vssd1 1      --
met5   east-west    3.2    vccd1 59, vssd1 59    40.8
met5   east-west    9      vccd1 1               --
met5   east-west    18     vccd1 1, vssd1 1      --
=====  ===========  =====  ====================  ===========

.. generated table grid ends

Drop budget
~~~~~~~~~~~

The requirement allows 3% of static drop on the core rail. We share it as
2.0% in the top and 1.0% inside a partition (celadon-abf specification,
Power grid), because the two levels' drops add. Both shares are computed
from the engine's pins held at the ideal supply, so the whole 3% belongs to
the engine and none of it is left to the chip. The drop of the chip's own
grid up to the engine's pins comes on top, and the chip must budget it from
its own limits. The 2% on vdda is computed the same way, from its pin, and
the requirement does not share it out.

=========  =====================  ===========  ===================  ====================
net        limit                  top          partition            runs
=========  =====================  ===========  ===================  ====================
vccd1      2.0% top, 1.0% inside  1.046%       0.012%               sign-top20, sign-rc16
vssd1      2.0% top, 1.0% inside  0.764%       0.007%               sign-top20, sign-rc16
vdda       2%                     0.011%       --                   sign-top20
vssa       2%                     0.011%       --                   sign-top20
=========  =====================  ===========  ===================  ====================

Both shares are met on every net. The top's figures count each partition
at its sustained workload's 34.48 mW.

PLL keep-out
------------

abf_pll sits in the south-east corner. No cell and no wire below met4 may
lie over it or within 15 um of it. Inside the outline the engine keeps that
area itself, with a placement blockage and met1 to met3 obstructions, and
its abstract obstructs every layer there anyway. The keep-out reaches past
the east and south edges of the outline, and that part is the chip's to keep
free: no cells and no met1 to met3 wires.

.. generated table pll begins

=============================  ===================================
area                           corners (um, engine origin)
=============================  ===================================
u_pll (N)                      (2681.3, 5.44) to (2831.3, 125.44)
keep-out, 15 um around it      (2666.3, -9.56) to (2846.3, 140.44)
keep-out east of the outline   (2836, -9.56) to (2846.3, 140.44)
keep-out south of the outline  (2666.3, -9.56) to (2836, 0)
=============================  ===================================

.. generated table pll ends

The engine's GDS holds an empty cell for abf_pll. The chip merges the
analog team's layout in its place. Its LEF and Liberty views here
(views/abf_pll.lef and one Liberty file a corner) are written by
views/make_pll_views.py from the black box's size and pins, and sign-off
holds the committed files equal to a fresh run (``make pll-views``, check
rebuilt). Their only timing arcs end at lock, from ref_clk and from the reset
pin, with delays assumed for the macro (1.2, 0.8 and 0.55 ns at ss, tt and
ff), so that the bound on the paths from lock to its synchronizers holds in
every timer. The behavioural model (rtl/abf_pll.sv) is written by hand.
The chip compares all three with the analog team's own views of the macro.

Clocks, resets and PLL start-up
-------------------------------

The chip drives four clocks, all asynchronous to each other: sample_clk at
the east end of the north row, with the neighbours' data, and ring_clk,
ref_clk and test_clk on the south edge. Their frequencies by mode are in
the interface document (celadon-abf interface, Clocks and resets). The core
clock is made by the PLL inside the engine and reaches no port.

- The three reset pins (core_rst_n, sample_rst_n, ring_rst_n) are
  asynchronous and active low. Each must be held for its minimum length with
  every clock running, because the engine releases and forwards resets
  through synchronizers on those clocks. The lengths and the power-up
  sequence are in the interface document (celadon-abf interface, Clocks and
  resets).
- No pin starts the PLL. The engine leaves ring reset with PLL_CTRL.pll_reset
  set, and the core stays in reset until the chip's ring master clears it
  over the ring. Lock then releases the core reset through its synchronizer.
  The whole sequence, with bypass, is in the interface document
  (celadon-abf interface, Start-up).
- The engine is node 1 of the register ring. The chip wires ring_in_* from
  the previous node and ring_out_* to the next one, all on ring_clk.
- In functional operation test_mode and scan_en are held at 0, and
  test_clk is unused.

Scan
----

The engine has 32 scan chains of mux-D flops, one clock domain each. Chain
k runs from scan_in[k] to scan_out[k], and chains 4i to 4i+3 run through
u_rotate{i}. The two pins of each chain stand side by side in the south
rows.

.. generated table scan begins

======  ======================  ===========  ===============  =====
chains  owner                   shift clock  flops per chain  flops
======  ======================  ===========  ===============  =====
0-15    u_rotate0 to u_rotate3  test_clk     1563-1564        25020
16-27   top                     test_clk     867-875          10460
28-30   top                     sample_clk   923-933          2782
31      top                     ring_clk     445              445
all                                          longest 1564     38707
======  ======================  ===========  ===============  =====

One load or unload takes 1564 shift cycles, 62.56 us at 25 MHz.

.. generated table scan ends

Shift
~~~~~

1. Raise test_mode. It selects test_clk for the core domain, holds every
   asynchronous reset off and holds the PLL's reset pin high, so the PLL
   stops and the ring registers that set it can change freely during the
   shift.
2. Raise scan_en and run test_clk, sample_clk and ring_clk at 25 MHz. ref_clk
   may run. Chains 0 to 27 shift on test_clk, 28 to 30 on sample_clk and 31
   on ring_clk.
3. scan_in may change up to 18 ns after the rising edge of its chain's
   clock, and scan_out is valid from 22 ns after that edge to the next one.
   These are the budgets of mode shift (celadon-abf interface, Ports).
   Each scan output passes an AND gate with scan_en, so it is held low
   whenever scan_en is low.
4. Shift for as many cycles as the longest chain holds, then lower scan_en
   for the capture cycles.
5. To leave test, assert all three reset pins while test_mode is still 1,
   lower test_mode, and hold the resets for the power-up length with every
   clock running (celadon-abf interface, Clocks and resets). Then start the
   engine again as after power-up. ring_rst_n must stay asserted across the
   fall of test_mode, so that the PLL reset bit is set again and the PLL's
   reset pin stays high.

Nothing is kept across a scan test. Every register changes, the ring
registers with the PLL settings among them. The SRAMs are read and written
during the shift, because their enables come from scan flops, so the R
entries, the working sets, the diagonal and the steering vectors are lost.
No reset clears the steering SRAM, so the chip must load the steering
vectors again (celadon-abf interface, Start-up, steps 6 and 7).

We deliver no test patterns and no fault coverage. The chains were checked
by a shift simulation of both routed netlists, which also holds the PLL's
reset pin high through the shift (``make scan-sim``). Capture is not timed
as a mode of its own: the constraints time only func and shift.

Timing model
------------

``make handoff`` builds the views below for the top and for the partition
into build/handoff. The corners are ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, and the modes are func and shift.

=====================  ==========================  ====================================================
view                   one for each                contents
=====================  ==========================  ====================================================
GDS                    --                          the top merged with the partition's and the SRAMs'
                                                   layouts, with an empty cell for abf_pll
LEF                    --                          the abstract of the tables above
Liberty                corner                      the ports' timing, written from the routed top with
                                                   its wires extracted by the corner's rules
Verilog netlist        with and without supplies   the routed netlist with scan stitched
SPEF                   corner                      the routed top's wires, extracted by the corner's
                                                   rules (maximum at ss, nominal at tt, minimum at ff)
SDC                    mode                        the engine's constraints, standing alone
=====================  ==========================  ====================================================

- Each Liberty view is written in a session of its own from constraints
  without the driving cells, so the chip times the ports with its own drivers
  and loads. Sign-off of the engine assumed a sky130_fd_sc_hd__buf_2 driving
  every input and 10 fF on every output (signoff/celadon_abf.limits.toml).
  The weight outputs cross the die, so the chip must buffer them close to
  the north edge.
- The port budgets that the chip must meet are in the interface document
  (celadon-abf interface, Ports). They count from the mean arrival of the
  port's clock at the engine's port registers.
- The SRAMs have a typical Liberty model only. The engine's constraints give
  their delays 10% either way and their setup checks 10% more at every
  corner, so every view's figures through an SRAM are estimates.
- PLL jitter is part of the core clock's uncertainty inside the engine and
  needs nothing at the chip. ref_clk reaches only the PLL.

Partition budgets
-----------------

Each rotate_cell instance was signed off alone against the budgets at its
ports, which the specification derives (celadon-abf specification, Partition
budgets). The budgets it was signed off at are tabled in the partition
budget document (Partition budgets at sign-off, doc/budgets.rst). The chip needs them only to
time the engine flat with the partitions' own views, which the hand-off also
holds. Flat timing of the top with the four partitions meets setup at ss,
and every instance stays within the top's share of its budgets.

North edge and the weight path
------------------------------

The channelizer abuts the north edge. Its snapshot outputs and snap_ready,
with sample_clk and sample_rst_n, meet the engine's pins in the neighbours'
order (celadon-abf interface, Pin order) at the positions in the pin table,
so each connection is a straight met2 stub. The 6.4 ns budget of the
snapshot ports assumes this abutment, so the channelizer's registers must
stand within a short wire of the edge.

The weight outputs (wgt_valid, wgt_subband, wgt_channel and wgt_data) leave
from the same row, east of the snapshot ports, and run across the die to the
beamforming network on sample_clk, within their 8.0 ns budget. The weight
port has no ready (celadon-abf interface, Weight port), so the network must
take a beat in every cycle that wgt_valid is 1. Between the engine's weight
registers and the network the chip owns every wire and repeater of this
path.

Open items
----------

The top is not signed off. Its last whole run (sign-top20) ends SIGNOFF
FAIL on the control mutant bar (13 of 20 caught against 14) and OPEN on
the die-area goal, both listed in signoff/pending with their causes. Setup
and hold at every corner, slew at every corner, the clock slew and flat
timing's slack and partition shares pass. Sign-off's DRC of the top did not check metal
density.

=======================================  ===================================  ===========================================
miss                                     figure                               what it means for the chip
=======================================  ===================================  ===========================================
PLL timing arcs                          assumed delays to lock               the analog team's views replace them
outline against its goal                 6,999,248 um2 against 6,550,000 um2  the outline is at the 7 mm2 limit
SRAM contents across scan                not kept                             the steering vectors are loaded again after
                                                                              a test
=======================================  ===================================  ===========================================
