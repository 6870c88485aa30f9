celadon-abf specification
=========================

celadon-abf is the QR-RLS adaptive beamforming weight engine of the receiver
tile. For each of 8 subbands it keeps an upper-triangular matrix R over 16
complex channels with four beam columns, updates it with every training
snapshot by complex Givens rotations with a forgetting factor, and reads MVDR
weights out by flushing unit snapshots through the array with R frozen. It is
built in sky130hd with a core clock of 100 MHz, four hardened rotate_cell
partitions, ten SRAM macros and a PLL black box (abf_pll).

This document is the contract between the units. The ports and registers seen
from outside are tabled in the interface document (Celadon-abf interface,
all sections).

Number format
-------------

All arithmetic uses fp24: a sign bit, a 7-bit biased exponent and a 16-bit
fraction with a hidden one.

===========  =======  ===============================================
field        bits     meaning
===========  =======  ===============================================
sign         [23]     1 is negative
exponent     [22:16]  biased by 63
fraction     [15:0]   value = (-1)^sign x 1.fraction x 2^(exponent-63)
===========  =======  ===============================================

- An exponent of 0 is zero, whatever the fraction. Every operator returns
  zero as all bits 0 (+0). There are no subnormals, infinities or NaNs.
- Exponent 127 is an ordinary number. A result whose exponent would exceed
  127 saturates to the largest magnitude (exponent 127, fraction all ones)
  with its sign. A result whose exponent would fall below 1 is +0.
- Negation flips the sign bit, except that +0 stays +0.
- A complex value is two fp24 numbers. On 48-bit buses the real part is in
  bits [23:0] and the imaginary part in [47:24].

Operators
~~~~~~~~~

Every operator is defined bit by bit, and the reference model implements the
same integer algorithm, so that model and RTL agree exactly.

``mul(a, b)``
  If either operand is zero the result is +0. Otherwise the 17-bit
  significands (hidden one included) are multiplied exactly to 34 bits P,
  and e = ea + eb - 63. If P[33] is set, e = e + 1, otherwise P is shifted
  left by one. The top 17 bits of P are kept and rounded to nearest, ties to
  even, using P[16] as the round bit and the OR of P[15:0] as the sticky bit.
  A carry out of rounding gives significand 1.0 and e = e + 1. The range
  rules above are then applied.

``sum3(a, b, c)``
  The sum of three operands with one rounding. Zero operands contribute
  nothing; if all three are zero the result is +0.

  1. emax is the largest exponent of the nonzero operands.
  2. Each nonzero operand gives a 24-bit field F = significand << 7 (hidden
     one at bit 23). F is shifted right by d = emax - e. If any 1 bit is
     shifted out, bit 0 of the shifted field is set. For d >= 24 the field
     is 1.
  3. The fields take their operands' signs and are added exactly in 27-bit
     two's complement.
  4. A zero sum gives +0. Otherwise the sign is the sum's sign and M is its
     magnitude. With the leading one of M at bit p, the exponent is
     emax + p - 23. M is cut to 17 significant bits, rounded to nearest, ties
     to even (round bit just below, sticky bit the OR of all lower bits). A
     carry out of rounding increments the exponent. The range rules apply.

  ``add(a, b)`` is ``sum3(a, b, 0)``. sum3 is symmetric in its operands.

``rsqrt(t)``
  An approximation of 1/sqrt(t) for t > 0, evaluated by a piecewise
  polynomial whose table and integer evaluation are given in the section
  Reciprocal square root below. rsqrt(+0) returns +0. rsqrt of a negative
  operand uses its magnitude.

Conversions
  A 16-bit two's-complement snapshot sample n stands for n / 32768. A 12-bit
  steering sample n stands for n / 2048. Both convert to fp24 exactly, and
  0 gives +0.

Each operator is a pipelined module on the core clock, with no reset on its
registers. Operands driven by registers at clock edge n give a result that is
in the module's output register during cycle n + L.

=========  ==============  ===
operator   module          L
=========  ==============  ===
mul        abf_fp24_mul    2
sum3, add  abf_fp24_sum3   3
rsqrt      abf_rsqrt       4, or 3 in the vectorize cell
=========  ==============  ===

The vectorize cell builds its rsqrt with STAGES = 3, which forms the sum of
the last stage below and normalizes it in one cycle; the result is the same.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

rsqrt works on the magnitude of t. With e the biased exponent of t and f its
fraction, t = m x 2^(2k) where m = 1.f for odd e and m = 2 x 1.f for even e,
so m lies in [1, 4). The result is (g / 2) x 2^(-k) with g = 2 / sqrt(m) in
(1, 2], and g is evaluated by a quadratic on one of 64 segments of m. All
quantities below are non-negative integers, and x >> n drops the n bits
shifted out.

1. If e = 0 the result is +0.
2. The segment index is j = 32p + f[15:11], where p is 1 for even e and 0
   for odd e. The offset in the segment is u = f[10:0].
3. The square is q = (u x u) >> 10, 12 bits wide.
4. S = C0[j] x 2^12 - 2 x C1[j] x u + C2[j] x q is formed exactly. It is
   positive and below 2^35. R = S >> 12.
5. The result exponent is E = (188 - e) >> 1 and the sign is 0. If R[22] is
   set, the result has exponent E + 1 and fraction 0. Otherwise it has
   exponent E and fraction R[20:5].

R approximates g x 2^21 + 16, so step 5 rounds g to 17 significant bits.
For every segment and offset R lies in [2^21, 2^22 + 32), so a result with
R[22] set is exactly 2.0 after rounding.

The table holds C0 in 23 bits, C1 in 16 bits and C2 in 11 bits. Segment j
covers m from (1 + (j mod 32) / 32) x 2^p to the next segment, and
x = u / 2048 is the position in it. For each segment, the quadratic
c0 + c1 x + c2 x^2 through g at the three Chebyshev nodes
x = (1 - cos((2i + 1) pi / 6)) / 2 gives C1 = -c1 x 2^21 and
C2 = c2 x 2^21, each to the nearest integer. C0 is c0 x 2^21 to the nearest
integer, moved so that the largest and smallest error of R over the 2048
offsets are centred on g x 2^21, plus the rounding bias 16. The generator
model/rsqrt_table.py writes rtl/abf_rsqrt_table.sv and checks the widths and
the range of R. Its values, in hexadecimal:

=====  ========  ======  =====  =====  ========  ======  =====
j      C0        C1      C2     j      C0        C1      C2
=====  ========  ======  =====  =====  ========  ======  =====
0      40000F    FFEA    5C6    32     2D414D    B4F6    415
1      3F05E8    F460    55A    33     2C906A    ACCD    3C9
2      3E16E0    E9AE    4F9    34     2BE765    A53C    384
3      3D3229    DFBD    4A1    35     2B45AB    9E35    346
4      3C570B    D67C    452    36     2AAABB    97AA    30E
5      3B84DF    CDDA    409    37     2A161D    918F    2DB
6      3ABB0D    C5C8    3C8    38     298768    8BDA    2AC
7      39F90B    BE3A    38B    39     28FE39    8683    282
8      393E5C    B724    354    40     287A37    8180    25B
9      388A8B    B07B    322    41     27FB11    7CCB    237
10     37DD31    AA38    2F4    42     27807D    785D    216
11     3735EC    A451    2C9    43     270A36    7431    1F8
12     369463    9EC0    2A2    44     2697FD    7041    1DC
13     35F844    997D    27D    45     262998    6C88    1C3
14     356144    9483    25B    46     25BED2    6903    1AB
15     34CF1C    8FCC    23C    47     255779    65AE    195
16     34418B    8B54    21F    48     24F35F    6285    180
17     33B856    8716    204    49     249259    5F85    16D
18     333344    830E    1EB    50     243441    5CAB    15B
19     32B220    7F38    1D3    51     23D8F0    59F5    14B
20     3234BB    7B91    1BE    52     238046    5760    13B
21     31BAE7    7816    1A9    53     232A20    54EA    12D
22     314479    74C5    196    54     22D662    5291    11F
23     30D14A    7199    184    55     2284F0    5053    112
24     306134    6E92    173    56     2235AE    4E2F    106
25     2FF415    6BAC    163    57     21E885    4C23    0FB
26     2F89CB    68E7    154    58     219D5D    4A2D    0F0
27     2F2238    663F    146    59     215420    484C    0E6
28     2EBD3F    63B3    139    60     210CBA    4680    0DD
29     2E5AC4    6142    12C    61     20C717    44C6    0D4
30     2DFAAD    5EEA    120    62     208325    431E    0CC
31     2D9CE3    5CAA    115    63     2040D3    4186    0C4
=====  ========  ======  =====  =====  ========  ======  =====

Over every fraction of both exponent parities, the largest error against
1/sqrt(t) is 0.55 units in the last place of the exact value, and the
largest relative error is 2^-16.95.

Array and ownership
-------------------

Columns 0 to 15 are channel columns and columns 16 to 19 are beam columns
(beam b is column 16 + b). Row i (0 to 15) holds the diagonal r_ii, which is
real and positive, and the entries r_ij of columns j = i+1 to 19. A channel
column j has entries in rows 0 to j-1; a beam column has entries in rows 0 to
15.

Rotate cell k (k = 0 to 3) owns the columns j with j mod 4 = k. Its local
column index is q = j div 4 for channel columns and q = 4 for its beam column
16 + k. Cell k therefore owns 40 + 4k entries per subband (40, 44, 48, 52).
The vectorize cell in the top logic owns the diagonal.

Each snapshot x enters the array conjugated (the feed negates the imaginary
part), so that R^H R accumulates the covariance sum of x x^H and not its
conjugate. The beam output is then w^H x for the weights w that the engine
delivers.

Update
~~~~~~

An update of subband s with snapshot x runs rows 0 to 15 in order. For row
i the pivot p is the current x_i, r = r_ii, L is the forgetting factor and
Linv its inverse (both ring settings in fp24). L scales R at each update, so
the covariance is forgotten by L^2 per snapshot. The vectorize cell
computes::

    lr  = mul(L, r)
    llr = mul(L, lr)
    t   = sum3(mul(lr, lr), mul(p.re, p.re), mul(p.im, p.im))
    y   = rsqrt(t)
    rho = mul(t, y)                       written back as r_ii
    c      = mul(lr, y)       s      = mul(p, y)
    Lc     = mul(llr, y)      Ls     = mul(mul(L, p), y)
    cinv   = mul(r, y)        sinv   = mul(mul(Linv, p), y)

where a complex operand of mul is multiplied part by part. If t is zero,
c = Lc = cinv = 1.0, every s is 0 and rho = 0.

The angle bus carries three beats per row: beat 0 (c, Ls), beat 1 (Lc, s),
beat 2 (cinv, sinv). Every element (i, j) of the row then computes, with
r = r_ij and x = x_j::

    channel column j < 16:
      x'.re = sum3(mul(c, x.re),  -mul(Ls.re, r.re),  mul(Ls.im, r.im))
      x'.im = sum3(mul(c, x.im),  -mul(Ls.re, r.im), -mul(Ls.im, r.re))
      r'.re = sum3(mul(Lc, r.re),  mul(s.re, x.re),   mul(s.im, x.im))
      r'.im = sum3(mul(Lc, r.im),  mul(s.re, x.im),  -mul(s.im, x.re))

    beam column j >= 16: the same with Ls replaced by sinv and Lc by cinv.

r' replaces r_ij and x' replaces x_j. The beam columns' x is 0 at row 0.
The pivot of row i+1 is x'_{i+1}, produced by element (i, i+1).

Frozen passes
~~~~~~~~~~~~~

A frozen pass runs rows from an entry row to 15 of a subband with R frozen.
The vectorize cell computes ``y = rsqrt(mul(r, r))`` and ``s = mul(p, y)``,
and sends c = Lc = cinv = 1.0 and Ls = s = sinv in all three beats. Elements
compute only x' (the formula above with these values). R and the diagonal
are not written.

- Unit pass k (k = 0 to 15) enters at row k with x = e_k: the pivot of row k
  is 1.0 and every other x is 0. After row 15 the beam columns hold
  -(Phi^-1 a_b)_k, which each cell sends on its beam port.
- Steer pass b (b = 0 to 3) enters at row 0 with x = conj(a_b), the steering
  vector of beam b from the steering memory, conjugated by the feed like a
  snapshot. In row i the cell that owns column 16 + b writes
  r_{i,16+b} = conj(s) of that row (computed as r'.re = s.re, r'.im = -s.im).
  The other beam columns are skipped. The pass solves R^H z_b = a_b afresh.
  The weight unit sums n_b = sum3(n_b, mul(s.re, s.re), mul(s.im, s.im))
  over rows 0 to 15 in order, starting from +0, which gives
  n_b = ||z_b||^2 = a_b^H Phi^-1 a_b.

A flush of subband s runs steer passes 0 to 3 and then unit passes 0 to 15.
The weight of channel k and beam b is::

    ninv_b = mul(rsqrt(n_b), rsqrt(n_b))
    w = (mul(-bo.re, ninv_b), mul(-bo.im, ninv_b))

where bo is the beam output of unit pass k. Recomputing z_b at every flush
keeps the rounding errors of the beam columns from accumulating. In fp24 the
rotations are not exactly unitary, so every update leaves a small error in
z_b, and no later update corrects it.

Restart
~~~~~~~

A restart of subband s sets R = delta I: every cell writes +0 into all its R
entries of s, the vectorize cell writes DELTA into the 16 diagonal words, and
steer passes 0 to 3 then compute z_b = a_b / delta. A core reset marks all
eight subbands for restart, and snap_ready stays low until every restart is
complete.

Memories
--------

===============  ====================================  ===========================
instance         macro                                 contents
===============  ====================================  ===========================
u_ram_rot{k}_re  sky130_sram_2kbyte_1rw1r_32x512_8     cell k, real parts
u_ram_rot{k}_im  sky130_sram_2kbyte_1rw1r_32x512_8     cell k, imaginary parts
u_ram_diag       sky130_sram_1kbyte_1rw1r_32x256_8     diagonal
u_ram_steer      sky130_sram_2kbyte_1rw1r_32x512_8     steering vectors
===============  ====================================  ===========================

Port 0 of every macro only writes and port 1 only reads. The SRAM wrapper
registers the read data at the rising edge after the macro's falling-edge
output, so a read address registered at edge n gives data in the capture
register after edge n+2. The cell uses the capture register only in the cycle
after edge n+2 of its own read, so what it holds between reads is free.

Words hold a 24-bit value in bits [23:0], a 6-bit SEC-DED code in [29:24]
and 0 in [31:30].

Rotate cell SRAM address (both macros of a pair use the same address):

- R entry (s, i, j): s*52 + base_k[q] + i, with base_k = (0, k, 2k+4,
  3k+12, 4k+24) for q = 0 to 4.
- Working x (s, set, q): 416 + (2s + set)*5 + q.
- Words 496 to 511 are spare.

Diagonal: s*16 + i. Steering: s*64 + b*16 + channel, with I in bits [11:0]
and Q in [23:12] as 12-bit two's complement.

The kit's SRAM LEFs give no antenna figures. The layout and sign-off read
copies in which each input pin carries the gate area of the transistors that
its net reaches first in the kit's SRAM netlist: 0.600 um2 on the data,
address, mask, chip-select and write-enable pins (one flip-flop input each)
and 0.222 um2 on the clock pins (one inverter), in both macros.

Partition interface (rotate_cell)
---------------------------------

Every input and output of rotate_cell is registered at its boundary. Tags
share one 13-bit layout:

========  =======  ==============================================
bits      field    meaning
========  =======  ==============================================
[12:11]   mode     0 update, 1 unit pass, 2 steer pass, 3 restart
[10]      entry    first row of a pass
[9]       set      working set
[8:6]     subband
[5:2]     row      i
[1:0]     beam     steer pass: b
========  =======  ==============================================

=======================================================  ====  ===================================================
port                                                     dir   use
=======================================================  ====  ===================================================
clk, rst_n                                               in    core clock, reset synchronized at the top
cell_index[1:0]                                          in    k, tied at the top
angle_valid                                              in    one beat of an angle
angle_beat[1:0]                                          in    0, 1 or 2
angle_tag[12:0]                                          in    row tag
angle_data[71:0]                                         in    {s.im, s.re, c} of the beat ([23:0] is c)
pivot_valid                                              out   x'_{i+1} of element (i, i+1)
pivot_tag[12:0]                                          out   tag of row i
pivot_data[47:0]                                         out   complex
elem_valid                                               in    working-set write from the feed
elem_tag[6:0]                                            in    {set, subband[2:0], q[2:0]}
elem_data[47:0]                                          in    complex
beam_valid                                               out   unit pass: x' of the beam column after row 15
beam_tag[12:0]                                           out   tag of row 15
beam_data[47:0]                                          out   complex
done_valid                                               out   every element of the cell in a row has written back
done_tag[12:0]                                           out   tag of that row (mode 3: a restart is complete)
cmd_valid                                                in    command
cmd_op[1:0]                                              in    1 restart subband, 2 inject single error,
                                                               3 inject double error
cmd_arg[2:0]                                             in    restart: subband; inject: bit 0 selects im (1) or re
ram_re_rd_en, ram_re_rd_addr[8:0]                        out   read of the real SRAM (port 1)
ram_re_rd_data[31:0]                                     in    from the top's capture register
ram_re_wr_en, ram_re_wr_addr[8:0], ram_re_wr_data[31:0]  out   port 0
ram_im_*                                                       same for the imaginary SRAM
ecc_corr[1:0]                                            out   pulse per corrected word, [0] re, [1] im
ecc_uncorr[1:0]                                          out   pulse per uncorrectable word
scan_in[3:0], scan_out[3:0], scan_en, test_mode                scan
=======================================================  ====  ===================================================

Rules at this boundary:

- Angles of one subband arrive in row order. Beats 0, 1 and 2 of a row
  arrive in that order. The top sends the angle of row i+1 of a subband only
  after all four cells have reported done for row i, so a cell holds at most
  one row per subband (an angle store of eight entries, one per subband).
- An element runs as two halves, each one cycle of the six multipliers. The
  x' half needs beat 0 and the r' half beat 1, and both need beat 2 in the
  beam column. An update runs both halves. A unit pass and the channel
  columns of a steer pass run only the x' half, and the beam column 16 + b
  of a steer pass only the r' half, with r = 0 and x = 1.0. The cell starts
  the SRAM reads of a row when beat 0 arrives. A half that waits for its beat
  holds back the halves behind it in the cell's read queue, whatever their
  row, and the pivot latency figures assume that the beats of earlier rows
  have arrived.
- Within a subband a cell takes its columns of a row in ascending order. One
  half enters the multipliers per cycle, in this order of priority: the x'
  half of a pivot element, a slot left free for a waiting elem word, the
  other halves of first elements (of an element that is not the pivot
  element the r' half first), restart writes, and then the other elements.
  Within each class rows go in the order of their angles.
- The operands of the first element of row i+1 are in the cell before it
  reports row i done: r is read once the first element of row i has issued,
  and x is taken from the x' that the same column writes in row i. For an
  entry row, x is a copy of the elem word, kept per subband and set (0 in a
  unit pass), and r is read after the previous pass's row 15: for row e+1
  after a unit pass that entered at row e (row 0 after unit pass 15), and
  for row 0 after any other pass. A first element whose operands are not in
  place, as in an entry row other than the one expected, is read like the
  other elements, and its pivot comes about 6 cycles later.
- A pivot element whose operands are in the cell issues its x' half in the
  cycle in which its beat 0 is in the input register, unless another pivot
  element is waiting; it reads the beat from the angle store in the next
  cycle. The pivot leaves on the registers of the element's sums, which the
  write port reads in the same cycle, with pivot_valid and pivot_tag in
  registers of their own. From the cycle beat 0 is in its input register to
  the cycle pivot_valid is on its port takes 7 cycles, and 8 when one other
  pivot element goes first. For an entry row these figures hold when beat 0
  arrives at least 6 cycles after the previous pass's last done. The top
  relies on 7 when no other pivot element competes.
- A row's done leaves the cell in the cycle of its last write-back, or in
  the next cycle in which the done port is free.
  A word is read only after its last write has left the cell, so a read and
  a write of one word never meet.
- Elem words wait in an 8-word queue for a cycle without a write-back, and
  the cell leaves one multiplier slot free for each waiting word. The feed
  sends a cell at most one elem word in any two consecutive cycles, and the
  top starts a pass at least one cycle after the last elem write of its
  working set. A read of a working set waits while words for it are queued.
- A restart writes +0 into the cell's 40 + 4k R words of the subband
  (addresses s*52 to s*52 + 39 + 4k) in address order, at most one per
  cycle, and
  then reports done with tag {3, 0, 0, s, 0, 0}. A restart is sent only for
  a subband with no row in progress. A restart command may arrive while
  another restart runs. The cell keeps one per subband and runs them one
  after another.
- In an entry row the beam columns' x is 0, and in a unit pass every x is 0.
  A unit pass also writes the beam column's x' of row 15 to the working set.
- ECC: words are encoded on write and decoded on read in the cell. A single
  error is corrected and counted, a double error is counted and the word is
  used as read. An inject command flips data bit 0 (single) or bits 0 and 1
  (double) of the next R-entry write (an r' write-back or a restart word) to
  the selected SRAM.
- MULTIPLIERS = 6 runs one half per cycle. Values 3 to 5 build three
  multipliers and one sum3 and take two cycles per half. A pivot element's
  x' half then issues in the cycle after its beat 0 is in the input
  register, or one cycle later when another half is in its second cycle,
  and two cycles later for each pivot element that goes first. The pivot
  latency is 9 cycles, 10 when another half is in its second cycle, and two
  more for each pivot element ahead. At full load the cell then keeps a
  round of eight updates within 1,800 cycles, twice the top's 900, so the
  top uses 6. The partition bench runs at 3 as well (tb/README.rst).

Partition budgets
-----------------

Every port of rotate_cell is registered inside the partition, so each path
across its edge runs from a register on one side of the pin to a register on
the other within one core cycle. The 10 ns period less the 0.3 ns setup
uncertainty leaves 9.7 ns, which we split between the top and the partition.
The partition's constraints state the top's share as the input or output delay
at the pin, counted from the mean clock arrival at the partition's registers.
The partition must meet its own share, and the top must fit in the rest.

We estimate both sides at the slow corner (ss, 1.60 V, 100 C) with these
figures:

- a register's clock-to-output of 0.45 ns and a setup of 0.15 ns
- a buffered route on met3 or met4 of 0.8 ns per mm
- 0.3 ns of skew between the top's registers and the partition's, and 0.5 ns
  at an SRAM clock pin, the skews that sign-off allows at port registers
- the SRAM setup of 0.10 ns plus 10% for its typical-only view, and 0.2 ns of
  buffering to hold the slew at its address pins
- inside the partition (635 x 851.36 um), a port buffer and up to 0.7 mm of
  route between the pin and its register, giving 1.2 ns for an input and
  1.5 ns for an output; the reset adds a tree to every register it clears,
  for 2.4 ns

Partition P0 (R0) has its angle, pivot, element, command, beam and clock pins
on the edge that faces the center band, with the angle and pivot pins in the
300 um next to the inner corner. Its SRAM pins face its pair across the 40 um
corridor, level with the read gap. The other partitions are mirror images, and
each pair sits at the mirror position of its partition's pins, so the
distances are the same for all four.

- Angle bus: the vectorize cell's angle register sits near the die center,
  265 um from each inner corner (half of c2 and half of the center band), so
  the far angle pin is about 600 um away. Its four branches add 0.2 ns of
  fan-out.
- Pivot return: the same 600 um, then about 1.0 ns of selection into the
  vectorize cell's input queue, which takes up to two pivots a cycle.
- Element writes, commands, the cell index and the reset: feed, scheduler and
  reset registers in the center band reach the far end of the inner edge
  within about 1,000 um.
- Beam, done and scan outputs: about 1,000 um, then 0.8 ns of logic that
  collects the four cells' reports.
- Error events: the ECC counters' event registers in the center band, within
  600 um of the pin. The counters themselves sit with the ring in the south
  band and count the registered events one cycle later.
- SRAM read address and enable: the macro's port 1 pins lie on the edge that
  faces the corridor and on the read-gap edge, the farthest about 600 um from
  the partition's pin.
- SRAM read data: the capture registers in the read gap lie along the macro's
  read data pins, up to 650 um from the partition's pin.
- SRAM write port: the port 0 pins lie on the outer edge and the far side of
  the macro, about 1,200 um from the partition's pin.

The corridors beside the partitions have rows only in an island at the
middle of each partition row (Floorplan), so no repeater can stand between a
partition's SRAM pin and the corner of its macro. Every SRAM
output of the partition therefore drives 0.08 pF (about 420 um of the top's
route) within the 0.5 ns slew limit that the top applies at every pin, and
the partition's constraints state that load. The top gives each of these
nets one buf_12 in the channel rows at the corner of the macro where its
route leaves the corridor, and holds the wire from the partition and the
buffer, so that no repair adds repeaters to them. The buffer's own net,
up to about 900 um round the macro, stays open to the hold repair.

Each share of the top is 9.7 ns in the ratio of the two estimates, rounded to
0.5 ns, which leaves both sides about three to four times their estimate:

====================================  =========  =======  =======  ==========  ===========
ports                                 direction  top      inside   top share   partition
                                                 (ns)     (ns)     (ns)        share (ns)
====================================  =========  =======  =======  ==========  ===========
angle_*                               in         1.4      1.2      5.0         4.7
pivot_*                               out        1.9      1.5      5.5         4.2
elem_*, cmd_*, cell_index             in         1.6      1.2      5.5         4.2
beam_*, done_*, ecc_*, scan_out       out        2.1      1.5      5.5         4.2
ram_*_rd_en, ram_*_rd_addr            out        1.3      1.5      4.5         5.2
ram_*_rd_data                         in         1.3      1.2      5.0         4.7
ram_*_wr_*                            out        1.8      1.5      5.5         4.2
rst_n                                 in         1.6      2.4      4.0         5.7
====================================  =========  =======  =======  ==========  ===========

The minimum input and output delays are 0, so hold at the pin is met inside
the partition with no help from the top's wires. In shift mode, at 40 ns,
every port gives the top 20 ns, half the period. scan_en and test_mode are
held by case analysis in both modes, and scan_in in functional mode.

Top-level units and schedule
----------------------------

Snapshots enter through an asynchronous FIFO (4 entries of 515 bits) in the
north band. Its core side sends each snapshot to the feed as eight 64-bit
beats (beat n holds channels 2n and 2n+1) with the subband and beat number,
one beat every second cycle while the feed takes them.

The read port is built so that only half a beat's wires run from the north
band to the feed. The head entry is copied into a 512-bit unload register
beside the FIFO storage. Each beat leaves it as two 32-bit halves, the low
half (channel 2n) first, and its 64-bit segments shift one place towards
beat 0 when the high half leaves. Two 32-bit stages then carry each half,
with its subband, beat number and half number, to the port registers beside
the feed at the top of corridor c2. There the low half waits in a 32-bit
register, and the 64-bit port register is loaded from it and the high half.
A stage takes the half behind it when it is empty or its own half moves on,
and the last stage passes a low half on at once, so the feed's beat_ready
reaches back to the unload register in the same cycle. About 40 wires then
cross the partition row.

- Beat 0 of a snapshot is at the port 5 core cycles after the entry reaches
  the FIFO head. The beats of a snapshot follow each other every second
  cycle, and consecutive snapshots follow each other with two idle cycles at
  the port.
- The entry is popped when the high half of beat 7 leaves the unload
  register, at least 3 cycles before the feed takes beat 7. The stages and
  the port registers hold two and a half beats, so a snapshot whose beat 0
  waits at the port keeps its FIFO entry, and the engine holds 4 snapshots
  when the feed takes none (Celadon-abf interface, Snapshot port).
- A sample reset seen in the core domain empties the unload register, the
  stages and the port registers together with the FIFO, and beat_abort is
  raised if the feed had taken part of the snapshot.

The feed converts each value to fp24,
conjugates it and writes it into the cells' working set. A snapshot is
committed only after beat 7: a snapshot cut short by a sample-domain reset is
discarded, its beat count cleared and its working set released. A beat other
than the next one of the snapshot in progress discards that snapshot too, and
a beat other than beat 0 outside a snapshot is dropped.

Channel 0 is not written into a cell. The feed keeps it, one value per
subband, as the pivot of the update's row 0, so that at most one snapshot of
a subband is being loaded, loaded or parked at a time.

Working sets
~~~~~~~~~~~~

Per subband the scheduler holds one update in flight and a second snapshot
loaded into the other working set. A third snapshot of the same subband waits
at the FIFO head.

A restart or a flush holds a subband. The held subband finishes its update in
flight and its loaded snapshot and then freezes. A snapshot of a held subband
is parked in a free working set of the subband, so that the FIFO keeps serving
the other subbands, and it is the first update when the subband is released.
A second snapshot of a held subband waits at the FIFO head. The passes of a
frozen subband run on working set 0, or on set 1 where set 0 holds the parked
snapshot.

Vectorize
~~~~~~~~~

Pivots from the four cells enter a two-entry queue per cell. The vectorize
cell takes one pivot per cycle and a pass entry in a cycle that no cell
pivot takes. A pivot goes ahead only once the prefetch of its row is in. The
pivot that is due in the cycle goes first, from the head or the tail of its
queue: a pivot is due 9 cycles after its beat 0 leaves on the angle bus,
which is when it arrives if its cell returns it 7 cycles after beat 0 is in
the cell's input register. The other pivots go in turn, the cells' queue
heads round robin. A late pivot, such as one from an entry row that a cell
read without its operands, therefore never holds back a pivot that is on
time, at the cost of its own wait. The prefetch reads r of the next row of a
subband from the diagonal SRAM when the pivot of the row before is five
stages into the pipeline, and forms lambda r, lambda^2 r and (lambda r)^2,
or r^2 for a frozen pass.

The angle register of a subband holds y, the pivot, lambda p, lambda_inv p,
r, lambda r and lambda^2 r of one row, all written in the cycle in which y
leaves the reciprocal square root (stage 8); the pivot rides the pipeline to
that stage, and lambda p and lambda_inv p are formed from it in stages 6 and
7. The three beat products are formed by three multipliers between the bus
arbiter and the bus register, whose output registers drive the angle bus.
c = 1.0 is formed as mul(1.0, 1.0), and a frozen pass takes mul(1.0, p) = p
for its third beat.

A beat 0 is due once its angle is in the register and every cell has
reported the previous row done. The angle bus sends one beat per cycle,
earliest deadline first. Each beat has a deadline in the arbiter's cycles:

- beat 0, 6 cycles after it became due, the wait that the recurrence budget
  leaves;
- beats 1 and 2, 20 and 21 cycles after their beat 0, since the next angle
  of the subband can be written 21 cycles after its beat 0 (beat 2 may go
  in the cycle of that write).

On equal deadlines beats 1 and 2 go first, then the lower subband. Beats 0
thus go in the order in which they became due, the lower subband first
among those that became due in the same cycle. Each subband keeps a 6-bit
urgency that reaches 21 at its next beat's deadline, and the arbiter grants
the highest.

Recurrence budget, angle register to angle register, with no wait for
row completion:

============================================================  ======
segment                                                        cycles
============================================================  ======
vectorize: pivot input register to angle register              10
bus arbiter: angle register to beat operand register           1
beat products: operand register to angle bus register          2
angle bus: vectorize register to partition input register      1
rotate cell: beat 0 input register to pivot on its port        7
pivot return: partition port to vectorize input register       1
total                                                          22
============================================================  ======

An assertion in the top checks that the angle-to-angle time of every row,
less the time its angle waited for row completion, is at most 28 cycles. The budget leaves six cycles of wait on
the bus, and no beat misses its deadline:

- Take the first deadline D that a beat would miss, and the busy period
  [t1, D] before it: the longest run of cycles up to D in each of which the
  bus sent a beat whose deadline is D or earlier. Every beat sent in it, and
  the one that misses, became eligible in it, so the beats that became
  eligible at t1 or later with deadlines of D or earlier outnumber its
  S = D - t1 + 1 cycles.
- Those beats are beats 0 that became due from t1 to D - 6, and beats 1 and
  2 of angles whose beat 0 went from t1 - 1 to D - 21 (a beat 1 alone for
  one that went at D - 20). The bus sends one beat 0 per cycle, each cell
  reports at most one done a cycle and the pipeline writes at most one angle
  a cycle, so at most five beats 0 become due in a cycle. Beats 0 of one
  subband become due at least 22 cycles apart, since its next angle is
  written 21 cycles after its beat 0 at the earliest.
- For S up to 8 only beats 0 count, at most five due in one cycle and eight
  in two. Up to 28 each subband has at most one beat 0 and one angle's beats
  1 and 2 in the count, which is 8 + 2(S - 20) beats at most. Up to 42 a
  second beat 0 of a subband needs its first to go in the first S - 28
  cycles, which allows S - 4 beats at most.
- A longer busy period needs the subbands' rows to come nearly every 22
  cycles all through it, since eight subbands with a row every 24 cycles
  load the bus fully, and a beat 0 that waits puts its subband's next beat 0
  as much later. The count by hand stops here. A proof covers every case
  (make angle-bus-proof): for any dones, at most one per cell and cycle and
  none twice for a row, and any angle writes at least 21 cycles after their
  subband's beat 0, it shows that abf_vec_angle grants one beat in every
  cycle with an eligible one, writes no angle over beats still to go, and
  lets no beat 0 wait past 6 cycles. It proves by induction that each
  subband of the RTL moves as a small model of the arbiter does
  (tests/formal/angle_bus_model.cpp), and the model then visits all of its
  10,010,464 states that are reachable from reset. Both bounds are reached
  with no margin, a wait of 6 and a beat 2 at 21 cycles, and with angle
  writes allowed 19 cycles after beat 0 the model finds one overwritten.

The count takes each pivot as 7 cycles after its beat 0 reaches the cell,
as it is for every row whose first element has its operands in the cell.
Those pivots reach the vectorize cell one a cycle, in the order of their
beats 0, each in the cycle in which it is due, and none waits for a late
one. An entry row that a cell reads without its operands, because it is
not the entry row that the cell expects (Partition interface), returns its
pivot about 6 cycles late. That row's own angle-to-angle time is therefore outside the
28 cycles: 22 cycles, the pivot's lateness, the wait of its entry beat 0
and its wait at the vectorize input, which ends in the first cycle with no
pivot due. The top's assertion leaves out only the row after an entry row
whose pivot was not in its queue in its due cycle, and the vectorize bench
reports that row's figures (tb/vectorize_burst.sh, test=late_entry).

In update mode rho is written back to the diagonal SRAM at the end of the
pipeline. A restart writes DELTA into the subband's 16 diagonal words in
row order, in the cycles that rho leaves free.

Restart
~~~~~~~

A restart request (core reset or COMMAND) holds the subband. Once it is
frozen and the settings are valid, the scheduler sends the restart command to
the four cells and the vectorize cell writes DELTA. When all four cells have
reported the restart done and DELTA is written, steer passes 0 to 3 run and
the subband is released. One restart is in the cells at a time.
restart_pending is 1 from the request until the last steer pass of the
restart is done.

Flush
~~~~~

A flush freezes one subband at a time, in order 0 to 7, runs steer passes 0
to 3 and unit passes 0 to 15 one at a time, and releases the subband. A unit
pass starts only when the weight FIFO has room for its beat. Updates of the
other subbands go on. A subband that is restarting when its turn comes runs
its unit passes right after the steer passes of the restart.

Steer passes run one at a time in the engine. The first steer pass of a
subband, of a restart or of a flush, gives it every steer pass of the engine
until its steer pass 3 is done or, where it is the flush target, until its
last unit pass is done. No steer pass of another subband starts in that
time, because the weight unit keeps the latest norm of each beam.

A flush asked for while one runs (flush_now or the flush timer) starts when
it ends; further requests in that time are not counted. The timer counts
units of 1024 core cycles from reset or from its last expiry. A new nonzero
FLUSH_PERIOD value applies to the count in progress, so a period that the
count has already reached expires at the next unit. FLUSH_PERIOD values from
1 to 127 act as 128 (131,072 cycles). A flush of all eight subbands takes
46,000 cycles with no snapshots arriving, and longer under updates, so the
floor keeps the engine from flushing back to back.

ECC injection
~~~~~~~~~~~~~

ECC_INJECT for memories 0 to 7 becomes an inject command to cell k = m div 2
with bit 0 of the argument m mod 2. For memory 8 (diagonal) and 9 (steering)
the next write to that SRAM gets data bit 0, or bits 0 and 1, flipped. A ring
write of a steering word waits one cycle where it would meet a read of the
same word.

Clocks, modes and resets
------------------------

============  ================  ============================  =========  ==========
SDC clock     source            period                        setup unc  domain
============  ================  ============================  =========  ==========
core_clk      u_pll/clk_out     10 ns (func)                  0.3 ns     array, vectorize, scheduler, FIFO core sides
test_clk      port test_clk     40 ns (shift)                 0.3 ns     core domain in shift
sample_clk    port sample_clk   16 ns (func), 40 ns (shift)   0.5 ns     snapshot and weight ports
ring_clk      port ring_clk     40 ns                         1.0 ns     register ring, PLL settings
ref_clk       port ref_clk      40 ns                         1.0 ns     PLL reference
============  ================  ============================  =========  ==========

Hold uncertainty is 50 ps on every clock. The PLL's 150 ps jitter is part of
the 0.3 ns on core_clk. All clocks are asynchronous to each other.

In mode func, test_mode is 0 and core_clk is the PLL output. In mode shift,
test_mode is 1: a clock mux after the PLL selects test_clk for the core
domain, the PLL reset pin is held high, every asynchronous reset is held off
and scan_en selects the scan path. sample_clk and ring_clk then run at 25 MHz.
The PLL reset pin is PLL_CTRL.pll_reset one ring_clk cycle later, or
test_mode. A write that clears pll_reset changes bypass and fb_div at its
own edge, so they are at the PLL's pins before its reset pin falls, and a
data check in the constraints holds that order. A ring reset raises the
reset pin at once, while bypass and fb_div have no asynchronous reset: they
take their reset values at the edges at which the ring reset, passed through
a two-flop ring_clk synchronizer, is seen, the third rising edge after
the pin rose at the earliest. So the pin is high at the PLL before they change,
and a second data check holds that order against their change at the next
edge. In test_mode every reset
and every view of another domain's reset is held inactive, and the
synchronizer flops shift like other scan flops.

PLL
~~~

abf_pll is a black box. Its behavioural model for simulation is
rtl/abf_pll.sv; synthesis and timing take the macro's Liberty view instead.
The model behaves as follows, and we expect the same of the macro:

- While its reset pin is high it gives no clock (clk_out low) and lock is 0,
  in bypass too.
- After reset falls it measures the reference period between the first and
  second rising ref_clk edges. From the third edge on, each rising ref_clk
  edge starts fb_div output cycles, so clk_out runs at fb_div times the
  reference (100 MHz for fb_div = 4). fb_div = 0 gives no clock.
- lock rises at the 32nd rising ref_clk edge after reset falls, 1.28 us at
  25 MHz.
- In bypass clk_out is ref_clk and lock is 1.

The core therefore runs from ref_clk at 25 MHz in bypass, once pll_reset is
cleared.

Resets
~~~~~~

core_rst_n, sample_rst_n and ring_rst_n are active low. Each is asserted
asynchronously within its own domain and released through a two-flop
synchronizer of that domain. A crossing is held in reset while either of its
domains is, but each side takes the other domain's reset through a
synchronizer of its own clock, so a port register changes only on its own
clock edge. Each such view is a two-flop synchronizer that the receiving
domain's own reset clears, so it is also low while that domain is in reset and
for two of its cycles after. The ring side of the ring-to-core crossing is
held by the core reset seen in the ring domain, and the core side by the ring
reset seen in the core domain.

- PLL lock gates core_rst_n: the core reset request is (not core_rst_n) or
  (not lock). Lock is forced only while the PLL runs in bypass, with bypass
  set and the PLL's reset pin low. pll_reset stops the PLL's clock in bypass
  too, so setting it always resets the core.
- The request has three sources with no common clock: the pin, lock, and the
  forced lock, which a ring_clk register takes from bypass and the PLL's
  reset pin. Each passes a two-flop sample_clk synchronizer of its own, and
  the request is formed from their outputs, so that no glitch of logic
  between two of them can be sampled. A change of bypass or of the PLL's
  reset pin reaches the request one ring_clk cycle later than a change of
  the pin or of lock.
- The core reset request first passes a sample_clk synchronizer, whose output
  drops snap_ready. Only that output asserts the internal core reset, so no
  snapshot is accepted once the core logic is in reset, and the few accepted
  before are in flight like any other and lost with the reset.
- In detail, the request passes two sample_clk flops, and at the third
  sample_clk edge a hold register asserts the internal core reset while
  snap_hold rises and forces snap_ready low. The hold register stays set until
  the request has gone and the sample side has seen the core in reset, so even
  a short request holds the core in reset for three sample_clk cycles, which
  every other domain's synchronizer catches. The core reset is released at the
  second core_clk edge after the hold register clears, and the core stays in
  reset while the PLL gives no clock. snap_hold falls when the release has come
  back through the sample synchronizer. It is also high while the sample
  domain is in reset and for two sample_clk cycles after.
- A core reset clears the core domain, both FIFOs and the core side of the
  ring handshake, marks all eight subbands for restart, and makes the ring
  side send every core-bound setting again. snap_ready rises only when the
  settings have arrived and every restart is complete. ECC counts are cleared.
  Steering words that the core has not acknowledged are flagged as refused,
  and other core-bound writes that have not reached it are dropped (see
  Register ring).
- A sample reset clears the snapshot and weight ports and both FIFOs. A
  snapshot partly sent to the feed is discarded. Weight beats in the FIFO
  are lost, and unit passes wait while the FIFO's core side is in reset.
- A ring reset clears the ring registers to their reset values, which sets
  the PLL reset bit. The PLL then drops lock, so a ring reset also resets the
  core.

Minimum lengths, counted at the pins with every clock running:

=============  =======  ======================================================
reset          minimum  reason
=============  =======  ======================================================
core_rst_n     320 ns   sample synchronizer (3 x 16 ns), then the ring side of
                        the handshake (3 x 40 ns) and three ring_clk cycles
sample_rst_n   160 ns   three sample_clk cycles and the core-side synchronizers
ring_rst_n     320 ns   three ring_clk cycles and the core-side synchronizer
=============  =======  ======================================================

At power-up all three resets are asserted together for at least 320 ns with
every clock running. The ring node leaves reset at the second rising ring_clk
edge after ring_rst_n rises and takes bytes from the third edge on. A byte
sampled at an earlier edge is dropped. A packet whose header is sampled at the
third edge is served if ring_in_valid was low at the second, and the rest of a
packet that was under way at the release, and every valid byte after it up to
the first cycle without valid, is forwarded unchanged without effect.

Register ring
-------------

The ring is a byte-wide daisy chain on ring_clk. A packet is six bytes on
consecutive cycles with ring_in_valid high: a header {type[1:0], node[5:0]},
a register address, and four data bytes, least significant first. A cycle
without valid ends a packet, and a valid byte after the sixth starts the next
packet, so packets may follow each other without a gap. The node forwards
every byte one cycle later on ring_out_valid and ring_out_data. This engine is
node 1.

The node serves a packet only if its header follows a cycle without valid or
the sixth byte of a packet. A cut packet has no effect on the registers.
Because each byte leaves before the next arrives, a cut packet to node 1
leaves with its header already changed to type 3 or 2, and a cut read with
the register bytes it had reached. The sender recognizes a cut packet by its
length.

============  =====  ============================================================
type          code   what the node does with a packet to node 1
============  =====  ============================================================
write         0      writes the register at the ring_clk edge after the one that
                     samples the last byte, and forwards the packet with type 3
                     (write acknowledged)
read          1      forwards it with type 2 and the register value, captured
                     at the edge that samples the address byte, in the data
                     bytes. A read that follows a write with no gap returns the
                     written value
response      2      forwarded unchanged
acknowledge   3      forwarded unchanged
============  =====  ============================================================

Packets to other nodes pass unchanged. A 32-bit register is written and read
as a whole, so multi-byte values are atomic.

=======  ============  ======  =========================================================
address  name          reset   fields
=======  ============  ======  =========================================================
0x00     ID            --      read only, 0x0ABF0001
0x01     PLL_CTRL      0x11    [0] pll_reset, [1] bypass, [7:2] fb_div. bypass and fb_div
                               change only if pll_reset was already 1, otherwise a write
                               that would change either sets STATUS.pll_refused and
                               leaves both. pll_reset is always written
0x02     STATUS        --      [0] lock (the synchronized PLL lock, 1 in bypass
                               while pll_reset is 0),
                               [1] core_ready, [2] steer_refused (sticky),
                               [3] pll_refused (sticky), [4] flush_active,
                               [5] restart_pending. Writing 1 clears bits 2 and 3
0x03     LAMBDA        0.99    [23:0] forgetting factor, fp24
0x04     LAMBDA_INV    1/0.99  [23:0] its inverse, fp24
0x05     DELTA         2^-8    [23:0] restart value, fp24
0x06     FLUSH_PERIOD  0       [15:0] automatic flush every N x 1024 core cycles; 0 is off;
                               values under the floor act as the floor
0x07     COMMAND       --      write only: [0] flush now, [15:8] restart subbands (mask)
0x08     STEER_ADDR    0       [8:0] {subband, beam, channel}; +1 after each STEER_DATA
                               write, refused or not, and 511 is followed by 0
0x09     STEER_DATA    --      write only: [11:0] I, [23:12] Q. Refused and flagged in
                               STATUS.steer_refused while the core is in reset as seen
                               from the ring, until every setting has been sent again
                               after it, and while the previous steering word waits
                               to cross. Also flagged if the core reset stops it on
                               its way to the core
0x0A     ECC_INJECT    --      write only: [3:0] memory (2k+1 for u_ram_rot{k}_im, 2k for
                               _re, 8 diag, 9 steer; 10 to 15 select none), [4] double
                               error
0x10+m   ECC_COUNT_m   0       [7:0] corrected, [15:8] uncorrectable, saturating at 255;
                               a write clears both. An error in the core cycle of the
                               clear is counted after it
=======  ============  ======  =========================================================

Unmapped addresses and the write-only registers read 0. Writes to ID and to
unmapped addresses are acknowledged and ignored. Bits outside a register's
fields read 0 and are ignored on write. A COMMAND write with no bit set does
nothing.

Core-bound settings (LAMBDA, LAMBDA_INV, DELTA, FLUSH_PERIOD, COMMAND,
steering words, ECC_INJECT and counter clears) cross to the core one at a
time through a request/acknowledge handshake. ECC counts and status cross
back continuously into shadow registers, which a read returns.

Each kind of core-bound write waits in a slot of its own, and the crossing
sends the waiting ones in this order: LAMBDA, LAMBDA_INV, DELTA,
FLUSH_PERIOD, the steering word, COMMAND, ECC_INJECT, counter clears. A
command therefore acts with every setting and steering word written before
it. A setting written again before it has crossed is sent once, with its
newest value. COMMAND bits and counter clears written while earlier ones wait
are merged, and an ECC_INJECT replaces a waiting one. With core_clk at
100 MHz a write reaches the core within three ring_clk cycles of its last
byte, and the crossing is free again before the next packet can end, so
packets that follow each other without a gap are never merged or refused.

When the crossing leaves reset, after a core or a ring reset, every setting
is sent again from the ring registers, values written during the reset
included. settings_valid rises in the core once all four have arrived, and
the core's copies read 0 until then. COMMAND, ECC_INJECT and counter clears
written while the core is in reset, as seen from the ring, have no effect.

The ring side sees a core reset up to two ring_clk cycles after the core
enters it, so a write can be accepted, or be on its way, when the core is
already in reset. The ring side keeps a record of each steering word that it
has accepted until the core's acknowledge of that word comes back. If it
sees the core reset first, it sets STATUS.steer_refused in the next ring_clk
cycle, also where a STATUS write clears the flag in that cycle. The core
acknowledges a steering word at the edge at which the steering SRAM writes
it, three core_clk cycles after taking it, or four where the write meets a
read of the same word, so a word that a core reset keeps from the SRAM is
flagged. The core reset also clears the core's acknowledge, which the ring
side can take for the acknowledge of a word in flight, so a word whose
acknowledge came back less than two ring_clk cycles before the ring side
sees the reset is flagged as well, and a flagged word may have been written.
COMMAND, ECC_INJECT and counter clears
that have not reached the core when its reset asserts are dropped without a
flag. The reset itself restarts every subband, drops armed injections and
clears the counts, so only a flush request is lost, and STATUS.core_ready
reads 0 until the restarts after the reset are complete.

For the copy back, the core takes a snapshot of the counts and status bits,
the ring side copies it into the shadow registers, and the core takes the next
snapshot when the copy is acknowledged. With core_clk at 100 MHz a read
returns values at most 8 ring_clk cycles old, and a cleared count reads 0
within 12 ring_clk cycles of the clearing write's last byte. The shadows read
0 while the core is in reset.

Weight output
-------------

One beat per unit pass: wgt_subband, wgt_channel (k) and four weights,
beam b in wgt_data[39b+38:39b]: I in [15:0], Q in [31:16] as 16-bit two's
complement and an exponent E in [38:32], so that the weight is
(I + jQ) x 2^(E-77). The weight FIFO (4 entries of {subband, channel, data},
163 bits) carries the beats to sample_clk, and wgt_valid is high for one
sample_clk cycle per beat.

The FIFO sits in the north band and the weight arithmetic in the centre band.
To keep the 163-bit entry off the partition row, a 20-bit launch register in
the centre band sends it north in nine transfers into word registers beside
the FIFO. The first carries the pass's subband and channel and is sent when
its weights start. Each weight follows as its low half (bits 19 to 0) and, in
the next cycle, its high half (bits 38 to 20), with its beam and half number.
The formatter gives at most one weight every second cycle, so the high half
never meets the next weight. The FIFO is written one core cycle after the
high half of the fourth weight. About 25 wires then cross the partition row.
The launch register and the second half add two core cycles to the weight
latency, which no budget of this specification limits. The pass credit is
returned at the FIFO write.

Block-float conversion
~~~~~~~~~~~~~~~~~~~~~~

The conversion of a weight w is exact and is the same in the model:

- E is the larger of the biased exponents of w.re and w.im. If both parts
  are zero, E is 0 and the whole 39-bit field is 0.
- A nonzero part with exponent e and 17-bit significand m (hidden one
  included) is shifted right by E - e + 2 and rounded to nearest, ties to
  even, with the round bit just below the kept bits and the sticky bit the
  OR of all lower bits. A part 16 or more binades below E (E - e >= 16) and
  a zero part give 0.
- The sign is applied after rounding. A positive result of 32768 saturates
  to 32767, while -32768 is kept, and a negative part that rounds to 0 is 0.

========================  ==================================
w (fp24 re, im)           field {E, Q, I}
========================  ==================================
0x3F0000, 0xBE0000        0x3F, 0xE000, 0x4000 (1.0, -0.5)
0x3FFFFF, 0               0x3F, 0x0000, 0x7FFF (saturated)
0xBFFFFF, 0               0x3F, 0x0000, 0x8000
0x3F0000, 0x3E0004        0x3F, 0x2000, 0x4000 (tie, even)
0x300000, 0xC10000        0x41, 0xC000, 0x0000 (part lost)
========================  ==================================

Weight unit
~~~~~~~~~~~

The weight unit snoops beat 0 of every steer-pass angle (mode 2) and sums
n_b as given in Frozen passes, then forms ninv_b after row 15 of steer pass
b. It holds one set of four norms. For a unit pass it collects the four beam
outputs (mode 1, row 15), forms w with the norms and writes one FIFO entry
about 18 core cycles after the last of them. The channel k is the row of the
pass's entry angle (mode 1 with the entry bit set). It uses one multiplier,
one sum3 and one rsqrt in turn, so it relies on the schedule below, which
assertions in the unit check:

- Steer passes run one at a time in the whole engine, restarts included, and
  no other steer pass runs between the first steer pass of a flush and the
  last beam output of its unit passes.
- Angles of one steer pass come at least 12 core cycles apart, as the
  recurrence gives anyway. Frozen angles carry c = 1.0, and the unit passes
  of a flush run on the subband and working set of the steer passes before
  them, which is set 1 where set 0 holds a parked snapshot (Working sets).
- The beam outputs of a unit pass come after its entry angle and at least
  16 core cycles after the last beam output of the previous unit pass. Every
  unit pass that was started delivers all four.

The unit passes are paced by a credit:

- pass_ready is a core_clk register. The scheduler may raise pass_start for
  one cycle only in a cycle in which pass_ready is 1, and pass_ready in the
  next cycle already counts that pass.
- pass_ready is 1 when the beats in the FIFO, as its core side sees them, plus
  the passes started and not yet written are fewer than 4, and the FIFO's
  core side is out of reset and has seen the sample side out of reset.
- The sample side reads one beat per sample_clk cycle whenever the FIFO holds
  one, so beats may come in consecutive cycles. wgt_subband and wgt_channel
  are cleared by the sample reset, and wgt_data holds the last beat.

Resets:

- A core reset clears the norms, the collected beam outputs and the credit.
  The sample side stops reading at the sample_clk edge at which snap_hold
  rises, before the core reset clears the FIFO's write pointer.
- A sample reset empties the FIFO and clears the outputs. A beat that is
  written while the FIFO's core side is still in reset (core_sample_rst_n
  low) is dropped, and its credit is returned.

Floorplan
---------

The die is 2836 x 2468 um (7.00 mm2, 1.15:1), the most that the 7 mm2 limit
allows at this width. Its height is set by the SRAM columns, which hold the
two pairs of each side and a hole macro between them, and by the north band
above them. Its width is set by two SRAM columns and two partition columns
with their corridors.

=================================  ================  ==========================================
band or column                     size (um)         contents
=================================  ================  ==========================================
south band                         182.24            ring, resets, test control, supply pins,
                                                     abf_pll with its keep-out
partition row P2, P3               851.36            u_rotate2 (MX), u_rotate3 (R180)
centre band                        456.96            vectorize cell, scheduler, feed, weight
                                                     unit, ECC event registers, the core
                                                     reset synchronizer beside c2
partition row P0, P1               851.36            u_rotate0 (R0), u_rotate1 (MY)
north band                         126.08            snapshot input stage and FIFO, weight
                                                     FIFO and output stage
west and east margins              40 each           power trunks
SRAM columns                       683.1 each        five macros each
corridors c1, c2, c3               40 each           power trunks, north-south signals on met2
                                                     and met4, an island of 30 rows at the
                                                     middle of each partition row
partitions                         635 x 851.36      2 x 2 block
=================================  ================  ==========================================

The widths add up as 40 + 683.1 + 40 + 635 + 40 + 635 + 40 + 683.1 = 2796.2
um, which leaves 39.8 um for the east margin, and the heights as 182.24 +
851.36 + 456.96 + 851.36 + 126.08 = 2468 um.

The partitions are sized to their own 60% (Utilization, below). At the first
layout's 635 x 800 um the partitions' routed cells filled 63.7% of their core,
so each is now 851.36 um high, which added 103 um to the two partition rows.
The first outline (2836 x 2425 um) kept its height by narrowing the north band
to 78 um, where global routing then failed on the snapshot wires (13% of the
die over what detailed routing can fill, worst above the west column), so the
die grew by 43 um to the 7 mm2 limit. The die-area goal of 6.55 mm2 is not
met. It would need about 1.55 mm2 of free core around 4.94 mm2 of macros with
no free core lost to margins, corridors and column ends, and the two SRAM
columns alone span 2211 um of height above the PLL's keep-out. A layout with
the south band folded into a pocket under the east column reached the goal
(2761.5 x 2371.89 um), but its east pairs no longer stand at the mirror
position of their partitions' pins, and flat timing missed by 0.331 ns, so
this floorplan stays (run record A third top arrangement).

Global routing ends 2,565 tracks over the layers' adjusted capacity, with
free tracks on every edge (top-h6). The centre band's logic fills 77.3%
of its rows. Only the PLL holds the south band at
182 um, and only on the east side. Layouts with the south-west partition and
its SRAM pair 103.5 um lower, which gives the centre band 560 um of height
west of corridor c2, ended global routing 293 to 330 tracks over, but each
left wires of about 1 mm through corridor c2 over the slew limit at
sign-off, which the router's own extraction read under it, so this
floorplan stays (run record Global route margin: the south-west partition
lowered).

- A partition's SRAM pins lie on its west edge, centred 15 um above its row
  centre (440.68 um from its south edge in R0), and its angle, pivot,
  element, beam and clock pins on its south edge with the clock pin at the
  south-east corner. With the orientations above, the SRAM pins of every
  partition face its SRAM column across a corridor, and the four clock pins
  meet at the die centre.
- Each SRAM pair sits at the mirror position of its partition's SRAM pins,
  with both read ports facing a gap of about 40 um between the two macros
  (38.86 um where both top edges stand on the 6.9 um routing grid). The gap
  holds the 64 capture registers and opens onto the corridor. The write ports
  face outward. The pairs of a column need 2 x (2 x 416.54 + 38.86) =
  1743.9 um.
- The steering SRAM fills the hole between the west pairs and the diagonal
  SRAM the hole between the east pairs. Both read upward and stand as low as
  a write channel of 24 um allows (25.1 um west, 30.3 um east), which keeps
  rows with taps inside the macros' halos for the write port's diodes and
  repeaters. The read channel above each (25.1 um west, 38.9 um east) holds
  its capture registers beside the read pins.
- abf_pll (150 x 120 um) sits in the south-east corner. A 15 um keep-out
  around it holds no cells, and met1 to met3 are blocked over the macro and
  the keep-out. Pair 3's lower macro clears the keep-out by about 18 um.
- The 683 north-edge pins follow the neighbours' order (doc/interface.rst,
  Pin order), 3.68 um apart: the 681 snapshot and weight pins, then
  sample_clk and sample_rst_n at the east end. The ring, core reset, test
  and scan pins and every supply pin are on the south edge, west of the
  PLL's keep-out. The upper SRAMs of both columns reach 25.6 um into the
  north band, which is 100.5 um high over the columns.

Utilization is standard-cell area over free core area. A partition's free core
is its whole core (target 60%). The top's is its core less the SRAMs, the
partitions and the PLL with its keep-out, so that it counts only the top's own
cells (target 55%). Both are measured at placement and again on the routed
layout.

Power grid
~~~~~~~~~~

met1 rails run in the standard-cell rows, met4 straps run north-south and
met5 straps east-west over the whole die. The top's met5 joins the
partitions' met4 pins and the SRAMs' supply pins. Supplies enter only on the
south edge, at a met4 pin under every strap and trunk that reaches it. Past
the partition rows and the SRAM columns the current can run north on met4
only in the corridors and margins, and on met5.

Each SRAM column therefore carries two met5 plates from the core's south
edge to the column's top, split at its middle line with 1.6 um between
them: vssd1 on the west half and vccd1 on the east half. Within a plate the
other net's met5 straps and their vias are removed, so that the plate runs
unbroken, while the straps of its own net cross it and join it to the
trunks and partitions beside the column. Via4 cuts on a 1.6 um lattice join
each plate to every met4 shape of its own net below it, the south band's
straps, whose pins feed it, and the straps in the channels between the
macros. Each plate stops 40 um inside the column's outer edge, where the
channels open onto the corridors and margins, and the east column's vccd1
plate steps over the PLL's keep-out. The 68 nets that crossed the columns
on met5 before, 30 of them over an SRAM, route through the channels, the
margins and the north band instead.

A trunk of each net fills each margin (15.7 um west, 12.7 um east), and
each corridor has a trunk of each net, 10 um wide. Those of corridor c1
narrow to 4 um once the plates carry the current, which leaves it about a
dozen more met4 tracks: the nets that no longer cross the west column on
met5 filled it where it meets the south band, and six SRAM nets of
u_rotate2 went round by corridor c2. Narrowed in every corridor, the trunks
drew more routes into the centre band. The plates and the narrowing are
drawn ahead of global routing: met4 and met5 hold no cells, and plates
drawn with the grid changed the placement and with it the clock tree.

A met5 bus of each net (18 um) crosses the die at the PLL keep-out's north
edge and feeds the east trunks. Each bus is centred on a regular met5 strap
of its own net; placed off that pattern, the vssd1 bus was left out of the
grid in the first layouts. The grid is cut out over the PLL, and vdda and
vssa run on met4 from their own south-edge pins to the PLL and never join
vccd1 or vssd1. The 3% drop limit of the core rail is shared as 2.0% at the
top and 1.0% inside a partition.

Size
----

The first synthesis (runs, synth-first) corrected the planned cell counts.
Counts are standard cells at sky130hd, ss_100C_1v60, without SRAMs and the
PLL.

===========================================  ==========  ==========
unit                                         planned     synthesized
===========================================  ==========  ==========
vectorize cell                               11,000      28,464
weight output                                3,000       9,032
snapshot port, FIFO and feed                 6,500       7,303
scheduler                                    2,500       2,013
ring, crossings, ECC counters, clocks        4,000       2,850
SRAM wrappers and capture registers          2,000       340
top total                                    29,000      50,144
rotate cell, each of four                    20,000      21,327
engine                                       109,000     135,452
===========================================  ==========  ==========

The top's cell area (0.52 mm2) is within 3% of the plan's, so the plan counted
too few cells for its area rather than too little logic. Most of the excess
is in the fp24 multipliers: the vectorize cell has thirteen and a reciprocal
square root, and the weight output one more of each. The multiplier count of
the rotate cell stays at 6, which the 900-cycle round needs.

Top-level ports
---------------

=====================  ====  ==========  =================================================
port                   dir   clock       use
=====================  ====  ==========  =================================================
snap_data[511:0]       in    sample_clk  channel c: I in [32c+15:32c], Q in [32c+31:32c+16]
snap_subband[2:0]      in    sample_clk  subband of the snapshot
snap_valid             in    sample_clk  snapshot offered
snap_ready             out   sample_clk  snapshot accepted when valid and ready
wgt_valid              out   sample_clk  one weight beat
wgt_subband[2:0]       out   sample_clk
wgt_channel[3:0]       out   sample_clk  k
wgt_data[155:0]        out   sample_clk  beam b in [39b+38:39b]
sample_clk             in                62.5 MHz from the neighbours
sample_rst_n           in    async
ring_clk               in                25 MHz
ring_rst_n             in    async
ring_in_valid          in    ring_clk
ring_in_data[7:0]      in    ring_clk
ring_out_valid         out   ring_clk
ring_out_data[7:0]     out   ring_clk
core_rst_n             in    async
ref_clk                in                25 MHz PLL reference
test_clk               in                25 MHz core clock in shift
test_mode              in    static      1 in scan
scan_en                in    test_clk    shift enable
scan_in[31:0]          in    per chain   [4k+3:4k] u_rotate{k}, [27:16] core,
                                         [30:28] sample, [31] ring
scan_out[31:0]         out   per chain   as scan_in
=====================  ====  ==========  =================================================

Supplies: vccd1 and vssd1 for the core, vdda and vssa for abf_pll alone.

RTL freeze
----------

The RTL of both levels is frozen at commit 1021d7b (rtl/ and the generated
rsqrt table). From then on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message and in
runs/. Testbenches, constraints and the layout are not frozen.

Changes since the freeze:

- 8237e21: the core reset request's three sources pass synchronizers of
  their own (Resets), for sign-off's crossing report on the routed top
  (runs/route-top-fourth.rst).
- a42eedb, abf_vectorize: the stage valid bits (stage_valid) are declared as
  a packed vector [LAST:0] in place of an unpacked array [0:LAST]. Every use
  takes a constant index, so the behaviour is unchanged. Sign-off's register
  check can read an unpacked array of single bits as one vector whose bit 0
  is the last element, while synthesis names each flop by its declared
  index, so the check paired stage n with stage 11 - n and reported 2,144
  registers whose next states differ from the RTL (run record Register check
  at the top).
- 94eb903, abf_ecc_counters: the error events and the clears of the ECC
  counters are registered first, in the centre band, and counted one core
  cycle later, for flat timing's report-output budget. u_rotate0's
  ecc_uncorr[0] used 6.57 ns of its 5.5 ns top share, through a 4.5 mm route
  to the counters in the south band and their increment
  (runs/budgets-report.rst).
- bddff43, abf_vec_angle: the beat operands are selected by a one-hot form
  of the grant, from factors that each subband forms from its own next
  beat, in place of decoding the encoded grant into every operand mux. The
  arbitration-to-operand paths missed setup by 0.64 to 1.25 ns after global
  routing in three layouts (runs/route-top-fifth.rst). A random comparison
  of the two versions over 400,000 cycles found no difference at the ports.
- 937c017, abf_async_fifo: full is read from the Gray pointers (the top two
  bits differ and the rest agree) in place of the level's subtraction. The
  enable of the weight FIFO's row clock gates missed setup by 1.8 ns through
  the subtraction (runs/route-top-fifth.rst). A random comparison over
  300,000 write cycles, 215,000 of them full, found no difference.
- bfb151c, abf_scheduler and abf_sched_subband: the first steer pass of a
  subband holds every steer pass of the engine until its last (Flush). A
  restart asked for during a flush took steer passes between two subbands'
  flushes and gave a subband another's norms (test=flush_restart,
  runs/design-repairs.rst).
- bfb151c, abf_ring_xfer: a steering word is acknowledged at the edge at
  which the SRAM writes it, and the ring side flags a word acknowledged less
  than two ring_clk cycles before it sees a core reset (Settings and
  commands). A core reset between the take and the write lost an
  acknowledged word with no flag (test=steer_reset).
- bfb151c, abf_regfile: the PLL's reset pin follows PLL_CTRL.pll_reset one
  ring_clk cycle later (Clocks, modes and resets), so that bypass and fb_div
  are at the PLL before it falls (test=pll_order).
- 163140f, abf_regfile: bypass and fb_div have no asynchronous reset and
  take their reset values from a two-flop synchronizer of the ring reset,
  two ring_clk cycles after the PLL's reset pin rose at the earliest
  (Clocks, modes and resets). A ring reset changed them at the instant that
  it raised the pin (test=pll_ring_reset).
- 562cc0e, abf_rsqrt, abf_vectorize, abf_vec_angle, abf_rot_control and
  rotate_cell: the pivot recurrence takes 22 cycles with no wait (a
  three-stage reciprocal square root in the vectorize cell, the pivot x'
  half issued as its beat 0 arrives, the pivot on the sum registers), the
  pivot is written into the angle register with y, and beats 0 go oldest
  first (Vectorize). Bursts of six and eight row completions took the
  recurrence to 29 and 31 cycles (tb/vectorize_burst.sh,
  runs/pivot-recurrence.rst).
- 534d9ee, abf_vec_angle, abf_vectorize and abf_vec_pivot_queue: the
  angle bus sends the beat with the earliest deadline (Vectorize), in place
  of sending the last beats of an angle whose next pivot was in the
  pipeline ahead of every due beat 0, and the vectorize cell takes the pivot
  due in the cycle first, from the head or the tail of its queue. Beats 1
  and 2 of seven subbands went ahead of a due beat 0 and took its
  recurrence to 30 cycles, and a late pivot of an entry row held another
  cell's pivot a cycle and took its row to 29 (tb/vectorize_burst.sh,
  test=overtake and test=late_entry, runs/recurrence-deadlines.rst).

Sign-off status
---------------

The steps of ``make signoff`` on the RTL of commit 534d9ee give SIGNOFF PASS
for rotate_cell (sign-rc16). For celadon_abf (sign-top20) they end SIGNOFF
FAIL on the control mutant bar, 13 of 20 caught against 14, and OPEN on
the die-area goal, and both stand in signoff/pending. The top's layout
meets setup and hold at every corner (+0.279 and +0.097 ns), the slew
limit at every corner, the clock slew (140.5 ps at tt) and flat timing's
slack and shares. The static drop is 1.046% on vccd1 and 0.764% on vssd1
against 2.0%.
