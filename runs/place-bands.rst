Top placement by bands
======================

The first placement left the top with a global-route overflow of 197,617
(place-first.rst), against design review finding 3, which asks for a top
global route without overflow. We looked for the causes in the placed
database and its global routes, changed the floorplan, pin and placement
scripts one cause at a time, and judged each change at placement and at the
global-route trial. The overflow is now 37,830. What is left comes mostly
from two buses in the RTL, described at the end.

.. code-block:: sh

   make place-rotate_cell views-rotate_cell
   make place-celadon_abf check-layout route-trial-celadon_abf ir-celadon_abf

How we looked
-------------

Besides the router's congestion report and the placed timing, each run was
measured with the same small set of questions, asked of the placed database
and the trial's route guides (scratch scripts in the build folder, not
kept):

- Cell area by unit and band. Flat synthesis names only the registers, so
  each gate was given the unit of its nearest register.
- Nets that cross a partition row. Nets joined through buffers and
  inverters count as one, with the unit of their real driver.
- The router's overflow summed by region (bands, corridors, columns, over
  the partitions), separately for horizontal and vertical.
- The vertical wires that the route guides put through a cut across each
  partition row, by channel and layer, and the nets they belong to.

Causes
------

**The centre band overflowed into the south band.** The top's cells took
822,000 um2 without taps, 484,000 of it the vectorize cell (28,464 cells
against 11,000 planned, synth-first.rst). The centre band holds 0.64 mm2,
so the placer put 227,000 um2 in the south band, 156,000 of it vectorize
logic that talks to the rest of the cell in the centre band. 896 nets
crossed the south partition row and 314 the north one. Its five channels
(two 35 um margins and three 40 um corridors) have about 400 met2 tracks.
The overflow over the south partitions alone was 24,900 (vertical), where
no layer below met5 passes.

**Repair during global placement grew the area by 31%.** The placer's own
timing-driven sizing and buffering added 189,382 um2 while the cells were
still spread over the whole die with 5 to 8 ns of negative slack. This, not
the setup repair after legalization (which took area away), made most of the
growth from 515,662 um2 synthesized to 853,370 um2 placed.

Buffers and inverters took 217,362 um2 (32,125 cells). By the driver of the
net that they carry, the most went on the angle unit's outputs (30,324 um2),
the partitions' outputs to SRAMs and the centre (21,466), the vectorize
cell's other units and the feed, most of them on nets that the spill had
stretched across a partition row.

**The corridors carried 15 to 19 wires each.** The corridors had standard
rows under the soft blockages, so the met4 trunks had via stacks down to a
met1 rail every 2.72 um over their full 18 um width, and these took the met2
and met3 tracks under both trunks. The route guides of run e3 put 15 to 19
met2 wires through each corridor at any cut across a partition row, where
87 met2 tracks pass; the rest went over the partitions.

**SRAM wires ran along the corridors.** The partition's SRAM pins sat in one
row at the row centre, but each macro's write pins and most of its read
address pins lie at its outer end, up to 400 um away. About 60 wires for
each pair ran along c1 or c3 for most of a partition row's height.

**The ring crossing fanned out in the south band.** The ring-to-core crossing
sends a 36-bit message and a handshake, but its core-side registers (lambda,
lambda_inv, delta, the flush period, the restart mask and the event payload,
about 130 bits) sat with the ring in the south band, so all their bits
crossed the south row. At the cut through the south row, c2 held 103 of
them.

Changes
-------

- flow/scripts/celadon_abf_units.tcl (new, sourced at the end of the
  floorplan): one region for each band, the north band, the south band,
  and the centre band with the hole east of the diagonal SRAM. Each unit's
  registers go to the band of the plan: snapshot port and weight FIFO with
  its output stage north, ring, register file and ECC counters south, and
  vectorize cell, feed, scheduler, weight arithmetic and the ring
  crossing's core-side registers in the centre.
- flow/scripts/band_join.tcl (new): every other cell joins the band of the
  registers that it feeds, then of its nearest member, and placed cells
  that no member reaches (repair buffers between a partition and its
  SRAMs) join the nearest band. Buffers between an SRAM and its capture
  registers join the capture registers' region. It runs at the floorplan,
  before detailed placement (flow/scripts/celadon_abf_detail_place.tcl) and
  after the setup repair (flow/scripts/place_repair.tcl), because cells
  outside the groups are kept out of the regions.
- flow/celadon_abf/config.mk: GPL_TIMING_DRIVEN = 0 and DONT_BUFFER_PORTS =
  1, so that global placement adds no cells outside the groups.
- flow/scripts/celadon_abf_floorplan.tcl: no rows in the corridors over the
  partition rows, nor in the margins beside the SRAM columns (the soft
  blockages there are gone). The read gap is centred on the partition's
  read data pins.
- flow/scripts/rotate_cell_pins.tcl: the read data and enables stay centred
  at 415 um. The real SRAM's write port and read address go to the south
  end of the SRAM edge and the imaginary SRAM's to the north end, each by
  its macro's outer end.
- flow/check/check_layout.tcl: the SRAM pin centre and the pair-to-pin
  offset are measured on the read data pins. The check was seen to fail on
  a partition DEF whose 32 imaginary read data pins were moved up 100 um:
  ``sram_pin_centre: FAIL (SRAM read data pins centred at 465.14 um, plan
  415)``, exit 1.

Runs
----

Overflow is the trial's total. Crossing nets count nets joined through
buffers as one, for the south (S) and north (N) rows. Area is the top's
cells and taps.

======  ==============================================  =========  =======  =========  ==========
run     change                                          overflow   core     crossing   area (um2)
                                                                   WNS ns   S / N
======  ==============================================  =========  =======  =========  ==========
first   place-first.rst                                 197,617    +0.598   896 / 314  853,370
e1      band regions, placer's repair kept              --         --       --         --
e2      no repair in global placement, band join        208,530    +0.085   385 / 579  834,618
e3      gates join the band of the registers they feed  125,377    +0.262   220 / 296  820,725
e4      no rows in corridors and margins                159,212    -5.620   231 / 308  --
e5      leftover repair buffers join the nearest band   74,532     +0.533   230 / 298  810,160
e6      SRAM write pins at the ends of the edge         53,998     +0.163   228 / 298  807,159
e7      corridor trunks 10 um (rejected, see below)     40,390     +0.575   228 / 298  809,828
e8      SRAM read addresses at the ends too             47,692     +0.297   --         --
e9      ring crossing's core side in the centre band    35,938     +0.672   140 / 298  801,839
e10     e9 with the trunks of the plan                  48,281     +0.616   140 / 298  799,050
final   SRAM read data buffers stay in the read gap     37,830     +0.230   140 / 299  797,611
======  ==============================================  =========  =======  =========  ==========

e1 stopped in detailed placement, 502,147 sites short. The regions left the
rest of the core 6,474 um2, and the placer's repair buffers, which join no
group, were heaped there (the wire estimate rose to 22.7 m and the worst
slack to -60 ns). Global placement now adds no buffers, and repair adds its
cells to the bands.

e2 held the units to their bands but gave each gate the band of its nearest
register in either direction, so that much of the feed's input logic went
north with the snapshot port: 114 nets crossed from the snapshot port to the
feed, for a 64-bit beat. Giving each gate the band of the registers that it
feeds made the wires between bands register outputs (e3).

In e4 the cuts showed about 100 met2 wires a corridor, but the repair
buffers of the partition-to-SRAM nets belonged to no band and had lost the
corridor rows, so they were heaped in the channels round the diagonal SRAM
(20,601 of horizontal overflow there), and the core reset's buffer chain
through them missed recovery by 5.6 ns. e5 puts them in the nearest band.

In e10 the route guides still showed 54 wires in c1 and 47 in c3 across
the south row that belonged to the nets from the SRAMs' read data pins to
their capture registers, 30 um apart in the read gap: their repair buffers
had no band member beside them and went to the nearest band, the south
band, 380 um away. They now join the capture registers (final).

e8 moved the read addresses too, which freed c1 (35 to 72 wires at the
cuts, from about 100), but the overflow rose by 7,300 with the new
placement, within what one placement differs from the next. We kept it,
since the cuts show the freed tracks.

Trunks at 10 um, rejected
-------------------------

Narrowing the corridor trunks from 18 to 10 um, with the two nets at the
corridor edges, left 17 met4 tracks a corridor for the crossing buses and
took the overflow from 53,998 to 40,390 (e7). The power-grid run on the same
placement then gave 113.8 mV (6.3%) on vccd1 and 73.3 mV (4.1%) on vssd1,
against 23.6 and 26.0 mV with the full trunks (e5), and against the top's
2.0% share. The trunks stay as the plan sizes them. With the committed
scripts the grid run gives 25.5 mV (1.42%) on vccd1 and 21.2 mV (1.18%) on
vssd1. Run e3, which still had the corridor rows, gave 18.4 and 24.4 mV
(grid-first.rst: 15.6 and 19.3 mV).

Result
------

====================================  ==============  ==============
figure                                first           final
====================================  ==============  ==============
trial overflow                        197,617         37,830
share of the die over 100%            51%             14%
worst place                           499%, south     593%, foot of
                                      band under P3   c3 (north row)
trial wire length                     8.91 m          6.40 m
nets crossing the south row           896             140
nets crossing the north row           314             299
top cells and taps                    853,370 um2     797,611 um2
buffers and inverters                 217,362 um2     150,755 um2
top utilization (check)               42.4%           39.6%
core_clk WNS at placement             +0.598 ns       +0.230 ns
sample_clk / ring_clk WNS             +5.278 / +5.758 +4.954 / +5.020
====================================  ==============  ==============

The floorplan check passes every item of the top. The final overflow by
region, from the router's congestion report (the report's gcell counts sum
to 37,793):

================  ==========  ==========
region            horizontal  vertical
================  ==========  ==========
north band        6,227       942
over P0 to P3     1,043       5,803
c3                218         3,206
c2                41          3,368
c1                95          373
centre band       3,803       1,952
east column       4,623       2,120
other             2,514       1,465
================  ==========  ==========

What is left
------------

At the cuts through the north row, c3 carries 106 to 126 wires (met2 and
met4) and c2 97 to 100, where about 87 met2 tracks pass, and 14 to 51 go
over P1. The weight FIFO's write word is 83 of those in c3 and 19 in c2;
the rest of c2 is mostly the snapshot beat. In the south row the corridors
are within their tracks (39 to 83 wires), and 3 to 6 wires go over the
partitions.

In the north band the snapshot pins, the input register and the FIFO rows
cross each other: the read port's mux pulls the storage of each beat
towards the middle, so that the pin nets run sideways, over the write
wires of the imaginary SRAMs, which enter the north band at the top of c1
and c3. In the east column the channels round the diagonal SRAM carry the
write ports of the real SRAMs of pairs 1 and 3 (their data pins lie at the
far east end of the macro edge), the diagonal SRAM's own wires and the
weight arithmetic placed in the hole east of it.

Neither bus can be narrowed by the layout:

- Weight FIFO write word (abf_weight_out). write_word is built from
  slot_data[3..0][38:0] of the four g_slot registers, group_subband and
  group_channel, 163 bits written in one cycle, so 163 wires cross the
  north row between the slots in the centre band and the FIFO storage in
  the north band (or, with the storage in the centre, the 163-bit
  read_word does). The plan sends one complex value a cycle up c3. The
  change: register weight_field[38:0], format_beam and format_valid once
  more as a launch stage in the centre band, and add in the north band a
  four-entry register weight_word[3:0][38:0] (with group_subband and
  group_channel), written one beam a cycle from that stage at index
  format_beam. write_word is then built from weight_word beside the FIFO,
  and group_write is delayed one cycle to match. The g_slot registers keep
  only the beam data. About 47 wires then cross instead of 163, each with a
  full cycle for the 1.3 mm.
- Snapshot FIFO read port (abf_snap_port). beat_data takes read_word[64 *
  load_index +: 64] from storage[read_binary], a 2,060-to-64 mux whose
  inputs lie under 1.9 mm of pins. The change: on a pop, load a 512-bit
  unload register from the row (a 4-to-1 mux beside each bit's storage),
  then move the beats to the c2 end through a chain of 64-bit segment
  registers, one for each beat position, each handing its bits to the
  neighbour nearer c2, with beat_index and a valid bit carried along. No
  wire then spans more than one beat's 235 um, and the feed, which already
  takes beat_index with each beat, receives them a few cycles later.

Each change would also remove the two longest setup repairs of the first
placement.

Not checked
-----------

The clock tree, hold and detailed routing of the top were not run. The grid
figures are estimates at 10% activity, as in grid-first.rst. The trial
still uses the platform's layer adjustments (0.2 on every layer).
