Runs
====

One row per run that decided something. Slack is in ns at the slow corner;
synthesis slack is the synthesis tool's estimate of the layout, before scan,
clock tree or repair. Area is standard-cell area, without SRAMs, the PLL and
the partitions.

==============  ===========  ================  =======  =======  ======  =========  =====  ==========  ======================
run             level        stage reached     WNS      TNS      hold    overflow   DRC    area (um2)  record
==============  ===========  ================  =======  =======  ======  =========  =====  ==========  ======================
synth-first     rotate_cell  synthesis         +0.01    0        --      --         --     232,973     synth-first.rst
synth-first     celadon_abf  synthesis         +0.04    0        --      --         --     515,662     synth-first.rst
place-first     rotate_cell  placement         +0.576   0        --      10         --     304,775     place-first.rst, core_clk
place-first     celadon_abf  placement         +0.598   0        --      197,617    --     853,370     place-first.rst, core_clk
place-first     celadon_abf  placement         +5.278   0        --      197,617    --     853,370     place-first.rst, sample_clk
place-first     celadon_abf  placement         +5.758   0        --      197,617    --     853,370     place-first.rst, ring_clk
place-norepair  celadon_abf  placement         -4.667   -279.5   --      --         --     --          place-first.rst, core_clk
grid-first      celadon_abf  placement         --       --       --      --         --     --          grid-first.rst
ci-place        rotate_cell  placement         +0.646   0        --      --         --     --          CI at 0a74404, core_clk
ci-place        celadon_abf  placement         +0.390   0        --      --         --     --          CI at 0a74404, core_clk
place-bands     celadon_abf  placement         +0.230   0        --      37,830     --     797,611     place-bands.rst, core_clk
place-bands     celadon_abf  placement         +4.954   0        --      37,830     --     797,611     place-bands.rst, sample_clk
place-bands     celadon_abf  placement         +5.020   0        --      37,830     --     797,611     place-bands.rst, ring_clk
place-trunk10   celadon_abf  placement         +0.575   0        --      40,390     --     809,828     place-bands.rst, rejected (IR 6.3%)
place-r4        rotate_cell  placement         +0.626   0        --      12         --     301,073     route-partition-first.rst
route-first     rotate_cell  detailed route    +0.415   0        +0.149  19         0      321,632     route-partition-first.rst, timing after the tree
finish-first    rotate_cell  GDS               +0.369   0        -0.085  --         0      321,632     signoff-rotate_cell.rst, sign-off quick run, hold in shift
finish-grt      rotate_cell  GDS, views        +0.167   0        +0.132  0          0      320,082     signoff-rotate_cell.rst, rejected
finish-place    rotate_cell  GDS, views        +0.260   0        +0.129  0          0      318,395     signoff-rotate_cell.rst, sign-off whole run
route-top       celadon_abf  placement         +0.398   0        --      18,746     --     797,096     route-top-first.rst, core_clk, trial overflow
route-top       celadon_abf  global route      +0.342   0        +0.138  7,595      --     830,258     route-top-first.rst, behind the tree, global route failed
route-top-2     celadon_abf  global route      +0.336   0        +0.141  8,149      --     817,638     route-top-second.rst, behind the tree, global route failed
route-stacks    celadon_abf  global route      --       --       --      3,388      --     --          route-top-second.rst, narrow trunk stacks and trial buses, not kept (grid 4.1%)
route-frozen    celadon_abf  placement         +0.495   0        --      12,634     --     --          route-top-second.rst, frozen RTL 1021d7b, trial overflow
route-frozen    celadon_abf  global route      +0.373   0        +0.133  6,473      --     --          route-top-second.rst, frozen RTL, behind the tree, failed
sign-rc         rotate_cell  sign-off          +0.260   0        +0.129  0          0      310,119     signoff-rotate_cell.rst, SIGNOFF PASS at aefe722
sign-top        celadon_abf  sign-off          --       --       --      --         --     --          signoff-top-first.rst, SIGNOFF FAIL at 43ed70c, layout open
grt-base        celadon_abf  global route      --       --       --      6,473      --     --          route-top-third.rst, committed scripts at f05e25a reproduced
full1           celadon_abf  global route      -0.57    --       --      679        --     --          route-top-third.rst, six-cut stacks, 12 um trunks, within reserve
layout9         celadon_abf  GDS               -0.60    -28.73   --      505        0      --          route-top-third.rst, flow's final report, SRAM strap trims
sign-top2       celadon_abf  sign-off          -0.396   --       +0.124  --         0      827,180     route-top-third.rst, SIGNOFF FAIL at 89ae3c4
sign-rc2        rotate_cell  sign-off          +0.260   0        +0.129  0          0      310,119     route-top-third.rst, SIGNOFF PASS at 89ae3c4
layout12        celadon_abf  GDS               -0.62    -44.37   --      721        0      --          route-top-third.rst, flow's final report, 14 um trunks, south pins
sign-top3       celadon_abf  sign-off          -0.563   --       +0.127  --         0      828,679     route-top-third.rst, SIGNOFF FAIL at ab25075, 7 open misses
sign-top4       celadon_abf  sign-off          -2.211   --       --      --         0      --          route-top-third.rst, ECO stage at 2864de4, timing checks only, taken out
route-s5a       celadon_abf  global route      --       --       --      2,439      --     --          route-top-fourth.rst, RTL 8237e21, 167 edges short of tracks
route-s5b       celadon_abf  global route      --       --       --      2,144      --     --          route-top-fourth.rst, forced lock in the south band, 98 edges short
route-s5c       celadon_abf  detailed route    -0.09    -0.89    +0.11   648        0      --          route-top-fourth.rst, 10 um corridor trunks, scratch extraction
layout-s5h      celadon_abf  GDS               +0.15    0        --      648        0      --          route-top-fourth.rst, flow's final report after the routed repair
sign-top5       celadon_abf  sign-off          +0.212   0        +0.110  --         0      825,110     route-top-fourth.rst, SIGNOFF FAIL at 30686cb, 5 open misses
layout-s5m      celadon_abf  GDS               +0.19    0        --      648        0      --          route-top-fourth.rst, read clock leaves upsized after routing, flow's final report
sign-top6       celadon_abf  sign-off          +0.262   0        +0.105  --         0      824,377     route-top-fourth.rst, SIGNOFF FAIL at bd35360, 4 open misses
sign-rc3        rotate_cell  sign-off          +0.311   0        +0.135  --         0      314,310     route-top-fifth.rst, SIGNOFF PASS, 635 x 851.36 um, input diodes
top-r1          celadon_abf  global route      --       --       --      failed     --     --          route-top-fifth.rst, 2836 x 2425 um, north band 78 um
top-r2          celadon_abf  detailed route    -1.40    -137.9   +0.075  1,502      0      --          route-top-fifth.rst, 2836 x 2468 um, repair's own timing
s-skew          celadon_abf  global route      -0.13    --       --      1,140      --     --          route-top-fifth.rst, scratch, clock skew bound 0.3 ns
top-r4          celadon_abf  GDS               -1.82    -47.23   +0.07   --         0      --          route-top-fifth.rst, one-hot operand select, scratch timing
top-r5          celadon_abf  detailed route    --       --       --      3,388      35     --          route-top-fifth.rst, north band split, stopped
top-r7          celadon_abf  global route      --       --       --      failed     --     --          route-top-fifth.rst, FIFO full from Gray pointers
top-r8          celadon_abf  global route      --       --       --      failed     --     --          route-top-fifth.rst, repair on global routes tipped it
sign-top7       celadon_abf  sign-off          -0.227   --       +0.086  2,256      0      816,050     route-top-fifth.rst, SIGNOFF FAIL, top-r9, slack and drc
top-t1          celadon_abf  GDS               +0.270   --       +0.112  1,555      0      --          route-top-sixth.rst, port buffers behind the tree, sign-off's slack
top-t2          celadon_abf  GDS               +0.118   --       +0.090  1,746      0      --          route-top-sixth.rst, test nets repaired apart, sign-off's slack
sign-rc4        rotate_cell  sign-off          +0.311   0        +0.135  --         0      314,310     release-1.0.rst, SIGNOFF PASS at 1944f5e
sign-top8       celadon_abf  sign-off          +0.118   --       +0.090  1,746      0      817,768     release-1.0.rst, SIGNOFF OPEN at 1944f5e, top-t2's layout
top-u1          celadon_abf  GDS               -0.014   --       -0.114  5,406      0      --          route-top-seventh.rst, SRAM port nets held, sign-off's slack
top-u2          celadon_abf  GDS               -0.249   --       -0.110  2,682      0      --          route-top-seventh.rst, buffer nets free for hold
top-u3          celadon_abf  GDS               -0.200   --       +0.045  3,021      0      --          route-top-seventh.rst, every SRAM port net buffered
top-u4          celadon_abf  GDS               -2.510   --       +0.044  3,424      0      --          route-top-seventh.rst, rejected (reset pins on the gate's net)
top-u5          celadon_abf  GDS               +0.275   --       +0.043  2,757      0      --          route-top-seventh.rst, reset root in the centre band
top-g1          celadon_abf  GDS               +0.106   --       -0.008  1,844      0      --          route-top-seventh.rst, rejected (IR 3.528%, partition min period)
top-g2          celadon_abf  GDS               -0.19    --       +0.030  3,672      0      --          route-top-seventh.rst, rejected (IR 3.271%), router's own slack
sign-rc5        rotate_cell  sign-off          +0.172   0        +0.129  --         0      312,689     route-top-seventh.rst, SIGNOFF PASS
sign-top9       celadon_abf  sign-off          +0.275   --       +0.043  2,757      0      805,265     route-top-seventh.rst, SIGNOFF OPEN, top-u5's layout
top-s1          celadon_abf  GDS               +0.280   --       +0.043  2,608      0      --          route-top-eighth.rst, slew repair at 0.475 ns, sign-off's slack
top-s2          celadon_abf  GDS               +0.280   --       +0.043  2,608      0      --          route-top-eighth.rst, slew repair at 0.46 ns, sign-off's slack
p1              rotate_cell  GDS               --       --       --      --         0      320,221     partition-utilization.rst, hold margin 0.08 ns, not taken
p2              rotate_cell  GDS               --       --       --      --         0      321,377     partition-utilization.rst, east clearance, not taken
p3              rotate_cell  GDS               --       --       --      --         0      320,859     partition-utilization.rst, p1 and p2, not taken
top-a1          celadon_abf  global route      --       --       --      17,386     --     --          route-top-arrangement.rst, failed global route
top-a2          celadon_abf  detailed route    -0.158   --       --      2,233      1      --          route-top-arrangement.rst, stopped, router's own slack
top-a3          celadon_abf  detailed route    --       --       --      4,348      4      --          route-top-arrangement.rst, stopped
top-a4          celadon_abf  GDS               -0.331   --       --      3,989      0      --          route-top-arrangement.rst, 6,549,974 um2, flat timing, not taken
sign-rc6        rotate_cell  sign-off          +0.172   0        +0.129  --         0      312,689     route-top-eighth.rst, SIGNOFF PASS, clean checkout at 971f4b0
sign-top10      celadon_abf  sign-off          +0.280   --       +0.043  2,608      0      806,393     route-top-eighth.rst, SIGNOFF OPEN (ir, goals), clean checkout at 971f4b0
top-v1          celadon_abf  GDS               +0.039   --       +0.080  2,747      0      --          route-top-ninth.rst, plates drawn with the grid, sign-off's slack, flat -0.194
top-v2          celadon_abf  GDS               +0.017   --       --      2,788      0      --          route-top-ninth.rst, plates ahead of global routing, router's own slack
top-v3          celadon_abf  GDS               +0.047   --       --      3,140      0      --          route-top-ninth.rst, plates 40 um inside the columns, router's own slack
top-v4          celadon_abf  GDS               +0.035   --       --      4,978      0      --          route-top-ninth.rst, every corridor trunk at 4 um, not taken
top-v5          celadon_abf  GDS               +0.014   --       --      2,728      0      --          route-top-ninth.rst, corridor c1 trunks at 4 um, router's own slack
top-v6          celadon_abf  GDS               -2.462   --       --      2,728      0      --          route-top-ninth.rst, neighbours free in legalization, not taken
top-v7          celadon_abf  GDS               -0.139   --       --      2,728      0      --          route-top-ninth.rst, stronger cells 40 um away, not taken
top-v8          celadon_abf  GDS               +0.011   --       --      2,728      0      --          route-top-ninth.rst, second try for crowded drivers, router's own slack
top-v9          celadon_abf  GDS               +0.017   --       --      2,728      0      --          route-top-ninth.rst, input nets not worse, router's own slack
sign-rc7        rotate_cell  sign-off          +0.172   0        +0.129  --         0      312,689     route-top-ninth.rst, SIGNOFF PASS, clean checkout at 13b5e40
sign-top11      celadon_abf  sign-off          +0.211   --       +0.070  2,728      0      804,894     route-top-ninth.rst, SIGNOFF OPEN (electrical, goals), clean checkout at 13b5e40
top-w1          celadon_abf  GDS               +0.178   --       +0.069  2,728      0      --          route-top-tenth.rst, relative setup floor, 4 slew pins, flat -0.038, not taken
top-w2          celadon_abf  GDS               +0.220   --       +0.070  2,728      0      --          route-top-tenth.rst, loads put back, 3 slew pins, flat -0.008, not taken
top-w3          celadon_abf  GDS               +0.059   --       --      2,728      0      --          route-top-tenth.rst, top-w2 and last timing repair, router's own slack, not taken
top-w4          celadon_abf  GDS               +0.222   --       +0.069  2,728      0      --          route-top-tenth.rst, both and last timing repair, no slew pin, flat +0.031
sign-rc8        rotate_cell  sign-off          +0.172   0        +0.129  --         0      312,689     route-top-tenth.rst, SIGNOFF PASS, clean checkout at ba2bb49
sign-top12      celadon_abf  sign-off          +0.222   --       +0.069  2,728      0      804,823     route-top-tenth.rst, SIGNOFF OPEN (goals), clean checkout at ba2bb49
sign-rc9        rotate_cell  sign-off          +0.172   0        +0.129  --         0      312,689     route-top-tenth.rst, SIGNOFF PASS, clean checkout at 2025954, late_beat run
sign-top13      celadon_abf  sign-off          +0.222   --       +0.069  2,728      0      804,823     route-top-tenth.rst, SIGNOFF OPEN (goals), clean checkout at 2025954
sign-rc10       rotate_cell  sign-off          +0.172   0        +0.129  --         0      312,689     route-top-eleventh.rst, SIGNOFF PASS, 35e4b58 from an empty build folder
sign-top14      celadon_abf  sign-off          +0.222   --       +0.069  2,728      0      804,823     route-top-eleventh.rst, SIGNOFF OPEN (goals), 35e4b58 from an empty build folder
top-c1          celadon_abf  global route      --       --       --      49,285     --     --          route-top-eleventh.rst, south-west partition 103.5 um lower, region faults
top-c2          celadon_abf  global route      --       --       --      842        --     --          route-top-eleventh.rst, band into the west hole
top-c3          celadon_abf  global route      --       --       --      519        --     --          route-top-eleventh.rst, band 30 um under pair 0, c3 trunks narrowed
top-c4          celadon_abf  sign-off quick    +0.231   --       +0.113  377        0      --          route-top-eleventh.rst, no band in the hole, 2 slew pins, not taken
top-c5          celadon_abf  sign-off quick    +0.302   --       +0.016  323        0      --          route-top-eleventh.rst, steering SRAM mid-hole, 4 slew pins, not taken
top-c6          celadon_abf  global route      --       --       --      1,229      --     --          route-top-eleventh.rst, rowless corridor ends, not taken
top-c7          celadon_abf  global route      --       --       --      1,640      --     --          route-top-eleventh.rst, rows in c2's open ends, not taken
top-c8          celadon_abf  sign-off quick    +0.270   --       +0.114  330        0      --          route-top-eleventh.rst, ten rows mid-corridor, 4 slew pins, not taken
top-c9          celadon_abf  detailed route    +0.073   --       +0.122  330        0      --          route-top-eleventh.rst, 0.40 ns aim over 500 um, router's own slack, not taken
top-c10         celadon_abf  sign-off quick    +0.227   --       +0.114  330        0      --          route-top-eleventh.rst, 0.40 ns aim over 800 um, 4 slew pins, 2 budget misses, not taken
top-c11         celadon_abf  detailed route    +0.073   --       +0.078  293        0      --          route-top-eleventh.rst, twenty rows mid-corridor, 49 pins over in the router's view, not taken
top-d1          celadon_abf  detailed route    -0.138   --       +0.081  1,823      14     --          design-repairs.rst, repaired RTL, router's own slack, route stopped
top-d2          celadon_abf  sign-off quick    -0.365   --       -0.453  2,862      0      --          design-repairs.rst, further finish_route calls, 33 slew pins, not taken
top-d3          celadon_abf  sign-off quick    -0.144   --       --      2,523      0      --          design-repairs.rst, lock bound from ref_clk, 43 slew pins, not taken
top-d4          celadon_abf  sign-off quick    -0.053   --       +0.055  2,523      0      --          design-repairs.rst, detoured nets routed again, 37 slew pins
sign-rc11       rotate_cell  sign-off          +0.172   0        +0.129  --         0      312,689     design-repairs.rst, SIGNOFF PASS, partition unchanged
sign-top15      celadon_abf  sign-off          -0.053   --       +0.055  2,523      0      822,744     design-repairs.rst, SIGNOFF OPEN (slack, electrical, clocks, goals), top-d4 at fc0d115
top-e1          celadon_abf  sign-off quick    +0.184   --       +0.055  2,523      0      --          top-eco.rst, ECO rounds 1 to 3, 5 slew pins, flat -0.012, not taken
top-e2          celadon_abf  ECO               -0.461   --       +0.103  2,523      --     --          top-eco.rst, every round in both readings, router's own slack, not taken
top-e3          celadon_abf  ECO               -0.012   --       +0.103  2,523      --     --          top-eco.rst, round 4 on met3 to met5 taken back, router's own slack
top-e4          celadon_abf  sign-off quick    +0.247   --       +0.055  2,523      0      --          top-eco.rst, and the timing repair, 5 slew pins, flat +0.031, not taken
top-e5          celadon_abf  ECO               -0.012   --       +0.103  2,523      --     --          top-eco.rst, wide wires on 14 nets taken back, router's own slack
top-e6          celadon_abf  ECO               -0.012   --       +0.103  2,523      --     --          top-eco.rst, wide wires on 6 nets taken back, stopped
top-e7          celadon_abf  sign-off quick    +0.231   --       +0.055  2,523      0      --          top-eco.rst, wide wires in two passes, 4 slew pins, flat +0.031
sign-rc12       rotate_cell  sign-off          +0.172   0        +0.129  --         0      312,689     top-eco.rst, SIGNOFF PASS, partition unchanged
sign-top16      celadon_abf  sign-off          +0.231   --       +0.055  2,523      0      823,357     top-eco.rst, SIGNOFF OPEN (electrical, goals), top-e7 at f14b8d7
top-e8          celadon_abf  sign-off quick    +0.251   --       +0.055  2,523      0      --          top-eco.rst, widened nets' ends at the corridor's mouths, 3 slew pins, flat +0.031
sign-rc13       rotate_cell  sign-off          +0.172   0        +0.129  --         0      312,689     top-eco.rst, SIGNOFF PASS, partition unchanged
sign-top17      celadon_abf  sign-off          +0.251   --       +0.055  2,523      0      823,342     top-eco.rst, SIGNOFF OPEN (electrical, goals), top-e8 at d82d51b
top-f1          celadon_abf  ECO               --       --       --      1,437      --     --          design-repairs-second.rst, RTL of 163140f, ECO stopped: u_sum_t on four leaves
top-f2          celadon_abf  sign-off quick    +0.260   --       +0.037  1,437      0      --          design-repairs-second.rst, a sum3 buffer a leaf, clock slew 191.2 ps, not taken
top-f3          celadon_abf  sign-off quick    +0.249   --       +0.037  1,437      0      --          design-repairs-second.rst, write clock leaf drivers, flat angle budget 5.398 ns, not taken
top-f4          celadon_abf  sign-off quick    +0.250   --       +0.070  1,437      0      --          design-repairs-second.rst, partition budgets in the timing repair, flat no miss
sign-rc14       rotate_cell  sign-off          +0.172   0        +0.129  --         0      312,689     design-repairs-second.rst, SIGNOFF PASS, partition unchanged
sign-top18      celadon_abf  sign-off          +0.250   --       +0.070  1,437      0      826,438     design-repairs-second.rst, SIGNOFF OPEN (goals), top-f4 at fc0f353
top-g1          celadon_abf  ECO               -0.016   --       +0.088  969        --     --          pivot-recurrence.rst, RTL with the first age order, ECO stopped: u_sum_t clock buffer
top-g2          celadon_abf  ECO               +0.081   --       +0.120  969        --     --          pivot-recurrence.rst, sum3 buffer only on a miss, 0 slew pins, RTL superseded
top-g3          celadon_abf  detailed route    --       --       --      4,448      --     --          pivot-recurrence.rst, beats 1 and 2 in registers of their own, 871 pins over 0.46 ns in slew round 3, stopped
top-g4          celadon_abf  sign-off quick    +0.110   --       +0.079  1,352      0      --          pivot-recurrence.rst, RTL of 562cc0e, 48 slew pins, not taken
top-g5          celadon_abf  ECO               +0.094   --       +0.079  1,352      --     --          pivot-recurrence.rst, slew rounds judged, 23 pins in either extraction
top-g6          celadon_abf  ECO               +0.099   --       +0.079  1,352      --     --          pivot-recurrence.rst, 8 nets on met3 to met5 a round, 23 pins in either extraction
top-g7          celadon_abf  global route      --       --       --      3,743      --     --          pivot-recurrence.rst, age order registered, 18 edges short, stopped
top-g8          celadon_abf  sign-off quick    +0.099   --       +0.079  1,352      0      --          pivot-recurrence.rst, top-g6 from synthesis, 23 slew pins
sign-rc15       rotate_cell  sign-off          +0.266   0        +0.109  --         0      317,611     pivot-recurrence.rst, SIGNOFF PASS, 7-cycle pivot
sign-top19      celadon_abf  sign-off          +0.357   --       +0.080  1,352      0      824,204     pivot-recurrence.rst, SIGNOFF OPEN (electrical, goals), top-g8 at 2cf2763
util-1          rotate_cell  sign-off quick    +0.045   0        +0.092  --         0      311,601     partition-utilization.rst, hold margin 0.10 ns, setup repair on failing paths, 60.19%, 4 inputs bare
util-2          rotate_cell  sign-off quick    +0.129   0        +0.096  --         0      311,877     partition-utilization.rst, hold margin 0.12 ns, 60.24%, 2 inputs bare
util-3          rotate_cell  sign-off quick    +0.105   0        +0.104  --         0      303,455     partition-utilization.rst, high-effort synthesis, 58.7%, slew and clock slew failed
util-4          rotate_cell  sign-off quick    +0.155   0        +0.103  --         0      307,546     partition-utilization.rst, clkbuf tree, scan enable tree held, 59.4%, flat -0.079 ns inside
util-5          rotate_cell  sign-off          +0.288   0        +0.103  --         0      307,546     partition-utilization.rst, SIGNOFF PASS, repair on the extracted routes, 59.4%
top-h1          celadon_abf  ECO               +0.116   --       +0.096  1,284      0      --          corridor-islands.rst, RTL of 534d9ee, old partition, no islands, 6 slew pins
top-h2          celadon_abf  ECO               +0.049   --       +0.099  3,649      0      --          corridor-islands.rst, islands of 8 rows filled by the placement's repair, 18 slew pins
top-h3          celadon_abf  detailed route    +0.065   --       +0.009  4,178      0      --          corridor-islands.rst, islands under hard blockages, 366 slew pins before the slew repair
top-h4          celadon_abf  detailed route    +0.071   --       +0.113  2,249      0      --          corridor-islands.rst, partition of util-5, islands of 12 rows, 23 slew pins, ECO stopped
top-h5          celadon_abf  detailed route    -0.327   --       +0.060  7,318      0      --          corridor-islands.rst, hard blockages lifted after detailed routing, dropped
top-h6          celadon_abf  ECO               +0.084   --       +0.087  2,565      0      --          corridor-islands.rst, islands of 30 rows, reset branches, no slew pin, no share over
sign-rc16       rotate_cell  sign-off          +0.288   0        +0.103  --         0      307,546     corridor-islands.rst, SIGNOFF PASS, 59.4%
sign-top20      celadon_abf  sign-off          +0.279   --       +0.097  2,565      0      827,903     corridor-islands.rst, SIGNOFF FAIL (mutants control 13 of 20), OPEN (goals), top-h6 at 85c6808
==============  ===========  ================  =======  =======  ======  =========  =====  ==========  ======================
