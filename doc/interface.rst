celadon-abf interface
=====================

celadon-abf takes training snapshots from the channelizer and returns MVDR
weights to the beamforming network, both on sample_clk, and is set up over a
byte-wide register ring on ring_clk. Its core runs at 100 MHz from the PLL,
which multiplies ref_clk by four. The number format, the array and the weight
conversion are given in the specification. Here we give what is seen at the
ports and in the registers, including what happens where two requests meet.

Ports
-----

=====================  ===  ==========  ======  ========  ==================================
port                   dir  clock       budget  in reset  use
=====================  ===  ==========  ======  ========  ==================================
snap_data[511:0]       in   sample_clk  6.4               16 channels of I and Q
snap_subband[2:0]      in   sample_clk  6.4               subband of the snapshot, 0 to 7
snap_valid             in   sample_clk  6.4               a snapshot is offered
snap_ready             out  sample_clk  6.4     0         the engine takes a snapshot
wgt_valid              out  sample_clk  8.0     0         one weight beat
wgt_subband[2:0]       out  sample_clk  8.0     0         subband of the beat
wgt_channel[3:0]       out  sample_clk  8.0     0         channel k of the beat
wgt_data[155:0]        out  sample_clk  8.0     held      four weights, beam b in [39b+38:39b]
sample_clk             in                                 62.5 MHz from the neighbours
sample_rst_n           in   async                         sample domain reset, active low
ring_clk               in                                 25 MHz
ring_rst_n             in   async                         ring domain reset, active low
ring_in_valid          in   ring_clk    18.0              a byte is on ring_in_data
ring_in_data[7:0]      in   ring_clk    18.0              ring byte in
ring_out_valid         out  ring_clk    18.0    0         a byte is on ring_out_data
ring_out_data[7:0]     out  ring_clk    18.0    0x00      ring byte out
core_rst_n             in   async                         core domain reset, active low
ref_clk                in                                 25 MHz PLL reference
test_clk               in                                 25 MHz core clock in shift
test_mode              in   static                        0 in func, 1 in scan
scan_en                in   static                        1 while a scan chain shifts
scan_in[31:0]          in   per chain   18.0              scan chain inputs
scan_out[31:0]         out  per chain   18.0              scan chain outputs
=====================  ===  ==========  ======  ========  ==================================

The budget is the delay outside the engine in mode func, in ns, counted from
the mean arrival of the port's clock at the engine's port registers. An input
may change from the rising edge that launches it up to its budget after that
edge. An output leaves its budget of the period to the receiver, and changes
no earlier than the rising edge that launches it. The minimum external delay
is 0 on every port. After the setup uncertainty, the engine keeps 9.1 ns of
the 16 ns sample_clk period for the snapshot inputs and for snap_ready, 7.5 ns
for the weight outputs and 21 ns of the 40 ns ring_clk period for the ring
ports. In mode shift every clocked port has 18 ns of a 40 ns period.

The reset pins are asynchronous and have no budget against a clock. Their
path from the pin to the reset synchronizer is held to 10 ns. test_mode and
scan_en are static in each mode and are not timed.

The column "in reset" gives an output's value while the reset of its own
domain is asserted: sample_rst_n for snap_ready and wgt_*, ring_rst_n for
ring_out_*. snap_ready is also 0 while the core is in reset. wgt_data has no
reset and holds the last beat, so it is unknown after power-up until the first
beat. scan_out is 0 in the RTL, because the chains are stitched after
placement. In the netlist each scan_out bit is the last flop of its chain.

Scan chains are per domain. scan_in[4k+3:4k] and scan_out[4k+3:4k] are the
chains of rotate cell k, bits 27 to 16 are the top's core domain, all on
test_clk. Bits 30 to 28 are on sample_clk and bit 31 is on ring_clk.

The supplies are vccd1 and vssd1 for the core, and vdda and vssa for the PLL
alone. The PLL draws 3 mA from vdda.

Clocks and resets
-----------------

==========  =========  =========  ===================================================
clock       func       shift      used for
==========  =========  =========  ===================================================
ref_clk     25 MHz     25 MHz     the PLL, and the core in PLL bypass
sample_clk  62.5 MHz   25 MHz     snapshot and weight ports, the core reset request
ring_clk    25 MHz     25 MHz     register ring and PLL control
test_clk    unused     25 MHz     the core domain in shift
==========  =========  =========  ===================================================

All clocks are asynchronous to each other. The core clock is ref_clk times
PLL_CTRL.fb_div, 100 MHz at the reset value 4, and ref_clk itself in bypass.
In test_mode the core runs from test_clk, the PLL is held in reset and every
reset is held off.

Each reset is asserted asynchronously in its own domain and released through
a synchronizer of that domain. The core reset request (core_rst_n low, or PLL
lock low unless the PLL runs in bypass with pll_reset 0) first passes a
sample_clk synchronizer, so a core reset acts only while sample_clk runs.
Every clock must run through each reset, and the minimum lengths, counted at
the pins, assume that:

============  =======  ===========================================================
reset         minimum  clears
============  =======  ===========================================================
core_rst_n    320 ns   the core: the array state, the scheduler, the core sides of
                       both FIFOs and of the ring handshake, and the ECC counts
sample_rst_n  160 ns   the snapshot and weight ports and both FIFOs
ring_rst_n    320 ns   the ring node and every ring register, which sets
                       PLL_CTRL.pll_reset and so also resets the core
============  =======  ===========================================================

At power-up all three are asserted together for at least 320 ns with every
clock running. The steering SRAM is not cleared by any reset. What each reset
does to requests in flight is given in Where requests meet.

Snapshot port
-------------

The engine takes a snapshot at a rising sample_clk edge at which snap_valid
and snap_ready are both 1. snap_data and snap_subband are sampled at that edge
only. Channel c holds I in snap_data[32c+15:32c] and Q in
snap_data[32c+31:32c+16], each a 16-bit two's complement sample n that stands
for n / 32768.

- snap_ready comes from registers and does not depend on snap_valid in the
  same cycle. The sender may raise or drop snap_valid, and change the data, in
  any cycle. A snapshot offered while snap_ready is 0 is not taken, so the
  sender keeps offering it until an edge takes it.
- Snapshots may be taken at consecutive edges. The snapshot FIFO holds 4, and
  snap_ready falls before a fifth would be taken.
- snap_ready is 1 only when the sample domain is out of reset, the core is out
  of reset as seen from the sample side, every setting has reached the core
  after its last reset, no subband has a restart requested or running, and
  the FIFO has room.
- Snapshots leave the FIFO in order. A subband applies its snapshots in the
  order they were taken. A snapshot that its subband cannot take yet waits at
  the head of the FIFO, and the snapshots behind it wait with it, whatever
  their subband.

Weight port
-----------

Each unit pass of a flush gives one beat. wgt_valid is 1 for exactly one
sample_clk cycle per beat, and wgt_subband, wgt_channel and wgt_data are valid
in that cycle. Beats may come in consecutive cycles. There is no ready, so the
receiver takes every beat. Between beats the three buses hold the last beat.

A flush gives 128 beats: subbands 0 to 7 in order, and within each subband
channels 0 to 15 in order. Beats of two flushes never interleave.

==================  =============  ================================================
bits of wgt_data    field          meaning
==================  =============  ================================================
[39b+15:39b]        I of beam b    16-bit two's complement
[39b+31:39b+16]     Q of beam b    16-bit two's complement
[39b+38:39b+32]     E of beam b    weight = (I + jQ) x 2^(E-77). E = 0 gives a zero
                                   field
==================  =============  ================================================

Beam b uses the steering vector of beam b of the beat's subband, and the
weight is that of channel wgt_channel. The conversion from fp24 is given in
the specification (Weight output, Block-float conversion).

Register ring
-------------

The ring is a byte-wide daisy chain on ring_clk, and this engine is node 1. A
packet is six bytes on consecutive cycles with ring_in_valid high:

====  ========================================================================
byte  content
====  ========================================================================
0     header: type in [7:6], node in [5:0]
1     register address
2..5  data, least significant byte first
====  ========================================================================

A byte is a header when ring_in_valid is 1 and the cycle before had no valid
byte or held the sixth byte of a packet. Packets may therefore follow each
other without a gap, and a valid byte after the sixth starts the next packet.

==============  ====  ==================================================================
type            code  what node 1 does with a packet addressed to it
==============  ====  ==================================================================
write           0     writes the register and forwards the packet with type 3
read            1     forwards the packet with type 2 and the register value in the data
                      bytes, in place of the bytes that came in
response        2     forwards it unchanged
acknowledge     3     forwards it unchanged
==============  ====  ==================================================================

Packets to other nodes pass unchanged. Every 32-bit register is written and
read as a whole, so multi-byte values are atomic.

Timing through node 1, with edges counted as rising ring_clk edges from the
one that samples the header (edge 0):

=====  ===================================================================
edge   what happens
=====  ===================================================================
n      a byte sampled at edge n is on ring_out_valid and ring_out_data
       from edge n, so the next node samples it at edge n + 1
0      the header is sampled and leaves with its new type
1      the address is sampled, and a read captures the register value
2..5   data bytes are sampled, and a read sends bytes 0 to 3 of the value
6      a write updates the register, which holds the new value after this
       edge. STEER_ADDR advances and the STATUS flags are set at this edge
=====  ===================================================================

A read that follows a write with no gap therefore returns the written value.
With core_clk at 100 MHz a core-bound write reaches the core within three
ring_clk cycles after edge 5.

Registers
---------

=======  ============  ======  ============  ==============================================
address  name          access  reset         fields
=======  ============  ======  ============  ==============================================
0x00     ID            R       0x0ABF0001    constant
0x01     PLL_CTRL      RW      0x00000011    [0] pll_reset, [1] bypass, [7:2] fb_div
0x02     STATUS        R, W1C  0x00000000    [0] lock, [1] core_ready, [2] steer_refused,
                                             [3] pll_refused, [4] flush_active,
                                             [5] restart_pending
0x03     LAMBDA        RW      0x003EFAE1    [23:0] forgetting factor of R, fp24 (0.99)
0x04     LAMBDA_INV    RW      0x003F0296    [23:0] its inverse, fp24 (1/0.99)
0x05     DELTA         RW      0x00370000    [23:0] restart value, fp24 (2^-8)
0x06     FLUSH_PERIOD  RW      0x00000000    [15:0] automatic flush period in 1024 core
                                             cycles
0x07     COMMAND       W       reads 0       [0] flush now, [15:8] restart mask
0x08     STEER_ADDR    RW      0x00000000    [8:0] {subband[2:0], beam[1:0], channel[3:0]}
0x09     STEER_DATA    W       reads 0       [11:0] I, [23:12] Q, 12-bit two's complement
0x0A     ECC_INJECT    W       reads 0       [3:0] memory, [4] double error
0x10+m   ECC_COUNT_m   R, W    0x00000000    [7:0] corrected, [15:8] uncorrectable, for
                                             memory m = 0 to 9
=======  ============  ======  ============  ==============================================

Unmapped addresses (0x0B to 0x0F and 0x1A to 0xFF) and the write-only
registers read 0. Writes to ID and to unmapped addresses are acknowledged and
ignored. Bits outside a register's fields read 0 and are ignored on write.

Memory numbers m, used by ECC_INJECT and ECC_COUNT_m:

=====  ==========================================================
m      memory
=====  ==========================================================
2k     real parts of rotate cell k (u_ram_rot{k}_re), k = 0 to 3
2k+1   imaginary parts of rotate cell k (u_ram_rot{k}_im)
8      diagonal (u_ram_diag)
9      steering vectors (u_ram_steer)
=====  ==========================================================

PLL_CTRL
  pll_reset is written by every write. bypass and fb_div change only if
  pll_reset was already 1 before the write. Otherwise a write that would
  change either of them leaves both as they were and sets
  STATUS.pll_refused. The PLL's reset pin follows pll_reset one ring_clk
  cycle later, and test_mode holds it high. While it is high the PLL gives
  no clock and lock is 0, in bypass too, so setting pll_reset always resets
  the core. Lock rises at the 32nd rising ref_clk edge after the reset pin
  falls (1.28 us), and with the pin in bypass. fb_div = 0 gives no clock.

STATUS
  lock is the PLL lock through a ring_clk synchronizer, and is 1 in bypass
  while pll_reset is 0.
  core_ready, flush_active and restart_pending are copies of the core's state,
  at most 8 ring_clk cycles old, and read 0 while the core is in reset as
  seen from the ring. core_ready is 1 when the settings have reached the core
  and no subband has a restart requested or running. steer_refused and
  pll_refused are sticky. Writing 1 to bit 2 or bit 3 clears that bit, and
  every other bit of the write is ignored.

LAMBDA, LAMBDA_INV, DELTA, FLUSH_PERIOD
  Each write lands in the ring register at edge 6 and is then sent to the
  core (see Settings and commands). The core uses its copy. A read returns the
  ring register. LAMBDA (L) scales R at each update, so the covariance is
  forgotten by L^2 per snapshot. LAMBDA_INV is not derived from LAMBDA, so
  both must be written. DELTA is used by the next restart of each subband.

FLUSH_PERIOD
  A value N other than 0 starts a flush of all eight subbands every N x 1024
  core cycles. Values under the floor of 128 act as 128, so automatic flushes
  are at least 131,072 core cycles apart. 0 stops the timer and clears its
  count. Other writes do not restart the count. A new nonzero value applies
  to the count in progress, so a period that the count has already reached
  expires at the next unit.

COMMAND
  Bit 0 starts a flush of all eight subbands. Bit 8 + s marks subband s for
  restart. A write with no bit set does nothing. A command acts after every
  setting and steering word written before it.

STEER_ADDR, STEER_DATA
  STEER_ADDR advances by one after every STEER_DATA write, refused or not,
  and 511 is followed by 0, so a load of 512 words starts with one
  STEER_ADDR write. A STEER_DATA write is refused, and sets
  STATUS.steer_refused, while the core is in reset as seen from the ring,
  until every setting has been sent again after that reset, and while the
  previous steering word waits to cross. A refused word is not written. An
  accepted word that a core reset stops on its way to the core also sets
  STATUS.steer_refused (see Settings and commands). A steering word is used
  by the next steer pass of its subband and beam, at the next flush or
  restart of the subband.

ECC_INJECT
  A write arms one error on the next write into memory m: the next R-entry
  write of the cell for m = 0 to 7 (the zero writes of a restart included),
  the next diagonal write for m = 8, and the next steering word written
  from the ring for m = 9. Bit 0 of the stored value is flipped, and bit 1
  too for a double error. Memories 10 to 15 select none. A second injection
  for a memory before the first is used replaces it. A core reset drops
  every armed injection. The error shows when the word is next read.

ECC_COUNT_m
  Every read of a word with a single error corrects it and adds 1 to
  [7:0], and every read of a word with a double error adds 1 to [15:8] and
  uses the word as read. A word read several times before it is written
  again counts at every read. How many times a pass reads a word is free.
  Both counts saturate at 255. Any write clears both counts, and an error in
  the core cycle of the clear is counted after it. A read returns a copy at
  most 8 ring_clk cycles old, and a cleared count reads 0 within 12 ring_clk
  cycles after the clearing write's edge 5. The counts are 0 after a core
  reset and read 0 while the core is in reset.

Settings and commands
---------------------

Core-bound writes (LAMBDA, LAMBDA_INV, DELTA, FLUSH_PERIOD, steering words,
COMMAND, ECC_INJECT and counter clears) cross to the core one at a time
through a request and acknowledge handshake. Each kind waits in a slot of its
own, and waiting kinds are sent in this order: LAMBDA, LAMBDA_INV, DELTA,
FLUSH_PERIOD, the steering word, COMMAND, ECC_INJECT, counter clears.

- A setting written again before it has been sent is sent once, with its
  newest value. A setting written in the cycle its transfer starts is sent
  again afterwards.
- COMMAND bits and counter clears written while earlier ones wait are merged.
  An ECC_INJECT replaces a waiting one.
- With core_clk at 100 MHz the handshake is free again before the next packet
  can end, so packets that follow each other without a gap are never merged
  or refused.
- When the crossing leaves a core or ring reset, every setting is sent again
  from the ring registers, values written during the reset included. The core
  copies read 0 until all four have arrived, and no snapshot is taken before.
- COMMAND, ECC_INJECT and counter clears written while the core is in reset,
  as seen from the ring, have no effect.
- The ring side sees a core reset up to two ring_clk cycles after the core
  enters it. A steering word that the ring side has accepted, and whose
  acknowledge from the core has not come back when it sees the reset, sets
  STATUS.steer_refused in the next ring_clk cycle. The core acknowledges a
  word when the steering SRAM writes it, three core_clk cycles after taking
  it or four where it meets a read, so every accepted word is written or
  flagged. A word whose acknowledge came back less than two ring_clk
  cycles before the ring side sees the reset can be flagged as well, so a
  flagged word may have been written.
- COMMAND, ECC_INJECT and counter clears that have not reached the core when
  its reset asserts are dropped without a flag. The reset restarts every
  subband, drops armed injections and clears the counts anyway, so only a
  flush request is lost. STATUS.core_ready reads 0 until the restarts after
  the reset are complete.

Start-up
--------

A testbench or a system controller brings the engine up like this:

1. Assert core_rst_n, sample_rst_n and ring_rst_n together for at least
   320 ns with every clock running, then release them.
2. From the third rising ring_clk edge after ring_rst_n rises, send packets.
   PLL_CTRL reads 0x11.
3. Write PLL_CTRL = 0x10 (fb_div 4, PLL running). STATUS.lock rises about
   1.3 us later, and the core leaves reset. For PLL bypass, write 0x13 and
   then 0x12.
4. Write LAMBDA, LAMBDA_INV, DELTA and FLUSH_PERIOD if other values are
   wanted. They may be written at any time.
5. Wait for STATUS.core_ready = 1. The eight restarts after the core reset
   are then complete.
6. Write STEER_ADDR = 0 and the 512 steering words. STATUS.steer_refused must
   read 0 afterwards.
7. Write COMMAND = 0x0000FF00 to restart every subband with the new steering
   vectors, and clear ECC_COUNT_9. The restarts after power-up read a
   steering memory that had not been written, so that count means nothing
   until it is cleared.
8. Wait for STATUS.core_ready = 1, then send snapshots. Weights come from
   COMMAND bit 0 or from FLUSH_PERIOD.

STATUS.restart_pending reads 0 while the core is in reset and only rises once
the core is out of it, so step 5 waits for core_ready and not for
restart_pending to fall.

Where requests meet
-------------------

The outcomes below are those of the specification, or of the RTL where the
specification says nothing. Where neither orders two requests, the order is
free and the outcome of either order is allowed.

Snapshots and the schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

Per subband the engine keeps one update in flight, one more snapshot loaded
into its second working set, and no other.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Snapshot of a subband with an update in flight and none loaded
     - It is loaded into the other working set and starts when the update in
       flight has finished its last row.
   * - Back-to-back snapshots of one subband (a third while one runs and one
       is loaded)
     - The third waits at the head of the FIFO until the update in flight
       finishes and the loaded one starts. Every snapshot behind it waits too,
       and snap_ready falls once the FIFO is full. None is lost and the order
       within the subband is kept.
   * - Snapshot of a subband that is frozen for a flush, draining before it,
       or restarting
     - The first such snapshot goes into the parking register (the working set
       that the passes do not use) and starts after the subband's last pass.
   * - Parking register full (a second snapshot of that subband)
     - It waits at the head of the FIFO until the subband leaves its flush or
       restart, and holds up every snapshot behind it. snap_ready falls once
       the FIFO is full. Nothing is lost.
   * - Snapshot while any subband has a restart requested or running (a
       COMMAND restart included)
     - snap_ready is 0 from the time core_ready falls, as seen on sample_clk,
       until every restart is complete. Snapshots already in the FIFO go on.
   * - Snapshot offered while the FIFO is full
     - snap_ready is 0, and the snapshot is not taken.
   * - Flush request while a flush runs (COMMAND or FLUSH_PERIOD)
     - One more flush is kept and starts when the running one ends. Further
       requests while one is kept are merged into it.
   * - Restart of a subband that is due for a flush
     - If the restart is requested before the subband freezes, it runs first,
       and the flush's passes then give the weights of the restarted R. A
       restart requested during the subband's passes runs after them.
   * - Restart requested for a subband whose restart is running
     - One more restart runs after it.
   * - Weight FIFO full during a flush
     - The next unit pass waits for room, so no beat is lost. Updates of the
       other subbands go on.

Ring writes against the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - LAMBDA or LAMBDA_INV changed while updates run
     - The core copy changes when its transfer arrives, and each row uses the
       values present when the vectorize cell computes it. Updates in flight
       finish with old values in their first rows and new ones in their last,
       and one row can mix them. LAMBDA_INV arrives one transfer after LAMBDA,
       so rows in between use the new factor with the old inverse. Nothing is
       restarted. The beam columns are rebuilt by the steer passes of the next
       flush.
   * - DELTA changed while a restart runs
     - Each diagonal word of a restart takes DELTA as the core holds it when
       that word is written. A COMMAND restart written after DELTA uses the
       new value throughout.
   * - Steering load against a restart or a flush of the same subband
     - Steering words cross before commands, so a COMMAND restart or flush
       written after the last STEER_DATA acts with the whole load. A steer pass
       reads each word of its beam once. A word that lands before the pass
       reads it is used, and one that lands after is used at the next flush or
       restart. An automatic flush during a load can therefore give weights
       from a mix of old and new words.
   * - Steering word written to the SRAM in the cycle a steer pass reads that
       word
     - The write waits one core cycle, so the pass reads the old word.
   * - STEER_DATA while the previous steering word still waits to cross
     - Refused, STATUS.steer_refused is set and STEER_ADDR advances. With
       core_clk at 100 MHz the handshake is free again before the next packet
       can end, so this does not happen.
   * - STEER_DATA during a core reset, or before the settings are sent again
       after it
     - Refused, STATUS.steer_refused is set and STEER_ADDR advances.
   * - STEER_DATA accepted, or on its way to the core, when the core reset
       asserts, before the ring side sees the reset
     - STEER_ADDR has advanced. The word is written, or STATUS.steer_refused
       is set in the next ring_clk cycle after the ring side sees the reset.
       A word whose acknowledge came back less than two ring_clk cycles
       before that can be flagged as well, although it has been written.
   * - STATUS write clearing steer_refused, against a steering word lost to a
       core reset in the same ring_clk cycle
     - The flag is set.
   * - STATUS write clearing a flag, against a refusal of a write
     - They cannot meet, since one register is written per packet. A refusal
       after the clear sets the flag again.

PLL settings
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Write changing bypass or fb_div while pll_reset is 0
     - bypass and fb_div keep their values, STATUS.pll_refused is set, and
       pll_reset takes bit 0 of the write.
   * - One write setting pll_reset and changing fb_div
     - pll_reset becomes 1, fb_div is kept and STATUS.pll_refused is set. A
       second write is needed for the divider.
   * - One write clearing pll_reset and changing bypass or fb_div, with
       pll_reset 1 before
     - bypass and fb_div change at the write's edge 6, and the PLL's reset
       pin falls one ring_clk cycle later, so the PLL starts with the new
       settings. PLL_CTRL reads the new value at once.
   * - pll_reset set, in bypass or outside it
     - The PLL stops and lock falls, and lock is no longer forced in bypass,
       so the core is reset as by core_rst_n. It leaves reset after pll_reset
       is cleared and lock rises again, at once in bypass.
   * - ring_rst_n asserted, in bypass or at another divider
     - The PLL's reset pin rises at once, and bypass and fb_div take their
       reset values, 0 and 4, at the third or fourth rising ring_clk edge
       after it, while the pin is high. PLL_CTRL reads 0x11 once the node serves again.
   * - test_mode high
     - The PLL's reset pin is held high, so scan shift never changes the
       settings of a running PLL.

ECC errors and counts
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Read of a word with a single error
     - The corrected value is used, and the corrected count of its memory rises
       by 1 at each such read.
   * - Read of a word with a double error
     - The word is used as read, and the uncorrectable count rises by 1 at each
       such read.
   * - Count at 255
     - It stays at 255. The other count of the memory goes on.
   * - Clear and an error in the same core cycle
     - The clear acts first, so the count reads 1.
   * - Clear written, with errors before it reaches the core
     - Errors counted before the clear arrives, up to three ring_clk cycles
       after the write's last byte, are cleared with the rest.
   * - Read of a count just after its clear
     - It may return the old count until the copy is refreshed, within 12
       ring_clk cycles of the clearing write's last byte.
   * - Clear or injection written while the core is in reset, or not yet
       delivered when it enters reset
     - No effect, and no flag. The counts are already 0 and armed injections
       are dropped.
   * - Two injections for one memory before a write uses the first
     - Only the second is applied.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - outcome
   * - core_rst_n alone, or lock lost
     - snap_ready falls at the third rising sample_clk edge that sees the
       request, when the internal core reset asserts. Snapshots taken up to
       that edge, in the FIFO or in the core, are lost. Weight beats in the
       FIFO are lost, and wgt_valid stays 0 from the next edge, so no beat is
       cut. The core
       state, the ECC counts and armed injections are cleared, every subband
       is marked for restart, and every setting is sent again. Steering words
       that the core has not acknowledged are flagged in STATUS.steer_refused,
       and other core-bound writes on their way are dropped. The ring
       registers, the PLL settings and the steering memory are kept, and the
       ring goes on forwarding. snap_ready rises again only when the settings
       have arrived and the eight restarts are complete.
   * - sample_rst_n alone
     - snap_ready, wgt_valid, wgt_subband and wgt_channel go to 0 at once, and
       wgt_data holds. Snapshots in the FIFO are lost. A snapshot partly sent
       to the core is discarded, and snapshots already complete in the core go
       on. Weight beats in the FIFO, and those of unit passes already started,
       are lost. Further unit passes wait until the FIFO's core side has seen
       the sample side out of reset, and the flush then goes on with its next
       channel, so the lost channels are missing from that flush. The core
       state and the ring are kept.
   * - ring_rst_n alone
     - Every ring register returns to its reset value, which sets pll_reset,
       so the PLL stops and the core is reset as by core_rst_n and stays in
       reset until PLL_CTRL is written again and the PLL locks. While the ring
       node is in reset it neither serves nor forwards bytes, so packets to
       other nodes passing through are cut. Settings written before the reset
       are lost, and the core receives the reset values. The PLL's reset pin
       rises with ring_rst_n, and bypass and fb_div return to 0 and 4 at the
       third rising ring_clk edge after it, or the fourth, so a PLL running
       in bypass or at another divider is stopped before its settings change.
   * - all three together
     - The power-up case, followed by the sequence of Start-up.
   * - core and sample together
     - Both outcomes above. snap_ready rises only when the sample side is out
       of reset and the restarts are complete.
   * - ring with either other
     - As the ring reset alone, which resets the core as well.

First access after each reset:

- Ring: the node leaves reset at the second rising ring_clk edge after
  ring_rst_n rises and takes bytes from the third edge on. A byte sampled at
  an earlier edge is dropped and not forwarded. A packet whose header is
  sampled at the third edge is served if ring_in_valid was low at the second,
  and the rest of a packet that was under way at the release, and every
  valid byte after it up to the first cycle without valid, is forwarded
  unchanged without effect.
- Snapshots: snap_ready is 0 in the first cycle after sample_rst_n or
  core_rst_n rises, so a snapshot offered there is not taken. After a sample
  reset alone it rises once the core side has seen the release, at the sixth
  rising sample_clk edge after sample_rst_n rises at the earliest. After a
  core reset it rises only after the restarts.
- Weights: no beat comes in the first cycle after either reset. After a
  sample reset the next beat comes from the first unit pass that starts once
  the FIFO's core side has seen the release.
- Steering: a STEER_DATA write in the first ring_clk cycles after core_rst_n
  rises is refused and flagged, because the settings have not been sent
  again yet.
- Every register can be read and written as soon as the node serves packets,
  also during a core reset, within the limits above for STEER_DATA and those
  of Settings and commands for COMMAND, ECC_INJECT and the counter clears.

Cut ring packets
~~~~~~~~~~~~~~~~

- A packet cut short by a cycle without valid has no effect on the
  registers.
- Each byte leaves before the next arrives, so a cut packet to node 1 leaves
  with its header already changed to type 3 or 2, and a cut read with the
  register bytes it had reached. The sender recognizes a cut packet by its
  length.
- A seventh valid byte with no gap before it is the header of the next
  packet.
- A byte that arrives while the node is in reset is dropped, and the rest of
  its packet after the release, and every valid byte after it up to the
  first cycle without valid, is forwarded unchanged without effect.

Pin order
---------

The north edge holds the snapshot and weight ports in the neighbours' order,
683 pins from west to east, every bus in bit order from bit 0:

==========  ==================================  =====
positions   pins                                count
==========  ==================================  =====
0-511       snap_data[0] to snap_data[511]      512
512-514     snap_subband[0] to snap_subband[2]  3
515         snap_valid                          1
516         snap_ready                          1
517         wgt_valid                           1
518-520     wgt_subband[0] to wgt_subband[2]    3
521-524     wgt_channel[0] to wgt_channel[3]    4
525-680     wgt_data[0] to wgt_data[155]        156
681         sample_clk                          1
682         sample_rst_n                        1
==========  ==================================  =====

snap_data therefore runs channel 0 to 15, I before Q within a channel, and
wgt_data runs beam 0 to 3, I, Q and E within a beam.

The south edge holds the ring, the resets, the test ports and the supplies,
89 signal pins on met2 in seven groups, 3.68 um apart within a group. Each
scan chain's scan_in and scan_out pins stand side by side, in that order,
near the units that the chain runs through.

=============  ================================================  =====
first pin, um  pins, west to east                                count
=============  ================================================  =====
60             ring_clk, ring_rst_n, ring_in_valid,              20
               ring_in_data[0] to [7], ring_out_valid,
               ring_out_data[0] to [7]
650            chains 0 to 3 and 8 to 11                         16
800            core_rst_n, test_mode, scan_en                    3
830            chains 16 to 27                                   24
1460           chains 28 to 31                                   8
2010           chains 4 to 7 and 12 to 15                        16
2600           test_clk, ref_clk                                 2
=============  ================================================  =====

test_clk and ref_clk sit at the east end of the signal pins, next to the
PLL and its clock mux in the south-east corner. vccd1 and vssd1 have a met4
pin at the foot of each corridor and margin trunk and of each met4 strap of
the south band, west of the PLL, placed with the power grid. vdda and vssa
have their own pins below the PLL and never join the core grid.
