Register check at the top
=========================

Sign-off's rtl check on the routed top (sign-top6) proved every output,
clock, reset and macro input equal to the RTL, but not the registers:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed
         fail registers: 2144 of 13286 registers' next states differ from the RTL:
              u_scheduler.restart_diagonal, u_vectorize.entry_prefetched,
              u_vectorize.pipe_busy[0], u_vectorize.pipe_busy[1], u_vectorize.pipe_busy[2] and 2139 more

The check's points.txt lists 2,144 registers as ``differs`` and 598 as
``undecided``. All 2,144 are in u_vectorize:

==============================================================  =========
registers                                                       count
==============================================================  =========
u_angle hold arrays, beat_next, hold_valid, hold_tzero          2,056
u_diag_write (wr_data, wr_addr, delta_row, wr_en and others)    44
u_prefetch (ready, rd_addr, stage_subband and others)           21
stage_valid                                                     12
pipe_busy                                                       8
entry_prefetched, delta_done, u_scheduler.restart_diagonal      3
==============================================================  =========

The undecided ones are multiplier and square-root product registers and the
steering word registers of u_feed, which the check leaves to its random runs.
In the partition's last run the check passes, with 0 differences in its
random runs.

Counterexample
--------------

The check pairs registers of the two designs by name and proves each next
state on the assumption that all pairs agree. We took one hold register,
u_vectorize.u_angle.hold_y[3][22]. It is paired with the RTL register of the
same name, which is the right partner. Its next state in the synthesized
netlist (an and3b, nand2 and a22o behind the flop) is

.. code-block:: text

   hold_y[3][22] <= (stage_valid[9] & stage_tag[9][8:6] == 3) ? u_rsqrt.y[22] : hold_y[3][22]

In the check's reading of the RTL the same expression has stage_valid[2] in
place of stage_valid[9]. The RTL declares the stage valid bits as an unpacked
array, ``logic stage_valid [0:LAST]``. The check reads it as one 12-bit vector
with stage 0 in bit 11, so in its reading bit 11 takes select_valid and bit n
takes bit n + 1. Synthesis names each flop by its declared index, so
stage_valid[n] takes stage_valid[n - 1]. Paired by name, the netlist's stage
n therefore stands against the RTL's stage 11 - n, and the two next states
differ in this state:

=========================================  ========
register (both designs, as paired)         value
=========================================  ========
u_vectorize.stage_valid[9]                 1
u_vectorize.stage_valid[2]                 0
u_vectorize.stage_tag[9][8:6]              3
u_vectorize.u_rsqrt.y[22]                  1
u_vectorize.u_angle.hold_y[3][22]          0
=========================================  ========

The netlist loads 1 and the RTL, as read, holds 0. We evaluated the RTL side
on a netlist read with the check's own read script, and the netlist side
from its gates.

Diagnosis
---------

The registers are paired under the wrong names. The difference lies in how an
unpacked array of single bits is numbered, not in behaviour. Every other
register in the list reads stage_valid directly or through a register that
does (angle writes at stage 9, pivot writes at stages 0 and 2, the prefetch
at stage 5, the diagonal write at stage 11), and all 2,144 clear with the
one change below. No construct is read two ways, and synthesis drops or
merges no register, since its script already keeps every register with the
RTL's name and polarity (the frozen and the changed RTL both give 13,306
flops). The check pairs by name, as its help says, and the RTL can be written
so that both designs use the same names, so we do not count this as a fault
of the command.

Fix
---

stage_valid in abf_vectorize is now declared as a packed vector,
``logic [LAST:0] stage_valid``. Every use of it takes a constant index, so
the behaviour is unchanged, and both the check's reading and synthesis now
number bit n as stage n. The specification's RTL freeze section lists the
change.

Results
-------

Each run is ``signoff run ... --only rtl -j 2`` on a copy of
signoff/celadon_abf.toml whose files.synth and files.def point at the netlist
under test. The rtl check takes its final netlist from files.def or
files.odb and fails without one (``the configuration has no files.odb``), so
for a synthesized netlist we wrote an unplaced DEF from it with OpenROAD
(read_lef, read_verilog, link_design, write_def). The scratch synthesis used
the project's synthesis script with two threads. Output folders are under
/var/cache/celadon-abf/regcheck/.

==============  ============================  =======  ======  =========  =======  =======
run             final netlist                 RTL      differ  undecided  random   verdict
==============  ============================  =======  ======  =========  =======  =======
sign-top6       routed top                    frozen   2,144   598        not run  fail
so-rtl-before   synthesis of sign-top6        frozen   2,144   598        not run  fail
so-rtl          synthesis of the changed RTL  changed  0       610        0        pass
so-rtl-oldnet   synthesis of sign-top6        changed  0       604        0        pass
so-rtl-routed   routed top, rebuilt           changed  0       604        0        pass
==============  ============================  =======  ======  =========  =======  =======

The random column counts differences in 64 runs of 20,000 cycles, which the
check makes only once no point differs. The two failing runs print OPEN,
because the pending row celadon_abf:rtl covers the check. so-rtl reads:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 350 s
           note: not a full proof: 610 of 41546 compare points rest on 20000 random cycles
                 (u_feed.ecc_corr, u_feed.ecc_uncorr, u_feed.steer_word[0] and 607 more)
           note: nothing fails under the pending row celadon_abf:rtl in signoff 1.6d: remove the row if its fault is mended

so-rtl-before reproduces sign-top6's count on the synthesized netlist, so the
difference does not come from the layout. so-rtl-oldnet finds the netlist of
the frozen RTL equal to the changed RTL, by proof and, for its 604 undecided
points, by the random runs, so the change keeps the behaviour. so-rtl-routed
ran on the routed top in build/layout as rebuilt after the change, against
the RTL of that time, which also holds the new event registers of the ECC
counters. The bench passes on the changed RTL
(``--only bench``, 14 of 14 items, round_cycles 866 and flush_cycles 43,642 as
in sign-top6), and ``--only design`` passes.

Not run and open
----------------

- No whole sign-off was run. equiv, gatesim and the equivalence checker's own
  proof (make equiv) were not run on the changed RTL.
- The pending row celadon_abf:rtl stays until a whole run on the rebuilt top
  shows the check passing, and is then removed.
- The check numbers other unpacked arrays of single bits from the far end in
  the same way: sum_valid and root_valid in u_weight_out, read_valid in
  u_feed and bus_valid in u_angle. It passed over them in every run above,
  and we did not find out how it pairs them. They are left as they are under
  the freeze.
- Synthesis gave 51,028 cells for the changed RTL with two threads, against
  50,713 in build/synth with eight. The register count is the same, and the
  netlist of the frozen RTL with two threads has 53,038 cells, so the count
  moves with the run and not with the change.
