Partition utilization at its outline
====================================

The routed partition of top-u5 holds 321,500 um2 of cells and taps in a
free core of 532,321 um2, 60.4% against the 60% target. Its outline,
635 x 851.36 um, is the largest that the die-area goal of 541,000 um2
allows at the plan's width, so the 0.4 points must come from the core
inside that outline or from fewer cells. We made three partition layouts in
a copy of the tree, each from synthesis to GDS on four threads, and read
the routed cell area from the final report and the project's own check
(``make check-final-rotate_cell``).

The cells beyond the logic, read from the routed database of top-u5:

=============================  ==========  =====
group                          area (um2)  cells
=============================  ==========  =====
logic                          283,700     22,076
clock tree buffers             10,340      763
taps                           8,811       7,042
hold buffers and delay cells   4,300       809
slew and load buffers          5,894       745
setup repair buffers           4,377       777
=============================  ==========  =====

Attempts
--------

- p1: the hold margin of the repair behind the tree from 0.15 to 0.08 ns.
  Hold buffers behind the tree fell from 533 to 193 and on the global
  routes from 275 to 30, but the setup repair on the global routes then
  added 140 buffers and sized 1,418 cells up (991 before).
- p2: the core's east clearance from six sites to one site and a half.
  The pins sit on the west and south edges only, so the east edge needs no
  room for them. The north and south clearances stay one row: a row on the
  die edge would put half of its met1 rail outside the block.
- p3: p1 and p2 together.

=======  ==============  ===============  ===========  ============================
run      cells and taps  free core (um2)  utilization  note
         (um2)
=======  ==============  ===============  ===========  ============================
top-u5   321,500         532,321          60.4%        the committed partition
p1       320,221         532,321          60.16%       from the final report's area
p2       321,377         534,266          60.2%        check-final
p3       320,859         534,266          60.1%        check-final
=======  ==============  ===============  ===========  ============================

None of them reaches 60%, and each changes the partition's timing views
that the top is laid out and signed against, so the committed partition
stays as it was and the miss stays in signoff/pending with these attempts. The partition's
sign-off was not run on p1 to p3, so their hold slack is not known.

A fourth try, later, gave the spare slack back for area on the global
routes (the repair's power and area recovery down to 0.05 ns of setup, in
a hook after global routing, from the partition of sign-rc8). The repair
changed no cell in any of its steps, from a worst setup slack of 0.230 ns
on the global routes. The routed area stayed at
321,500 um2 (60.4%), and the hook was not kept.
