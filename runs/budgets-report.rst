Report outputs of u_rotate0 over their top share
================================================

Flat timing of the routed top at commit bd35360 gives u_rotate0's report
outputs (beam_*, done_*, ecc_*, scan_out) 6.571 ns of their 5.5 ns top
share at ss in func mode, while the specification (Partition budgets)
estimates 2.1 ns and the path itself keeps 1.375 ns of slack. The design
review lists this as C6. One pin takes it: u_rotate0/ecc_uncorr[0], whose
wire to the ECC counters in the south band runs 4,472 um for 1,729 um of
Manhattan distance. Even routed straight, the error events of P0 and P1
leave 1 ns of the share or less, because the counters sit behind the south
partition row and add a 2.0 ns increment. We propose to register the events
in the centre band. The change was not built.

.. code-block:: sh

   make flat-timing

The figures below come from scratch timing runs (exp budgets) that read the
same inputs as the flat check: build/check/celadon_abf and
build/check/rotate_cell (final.v, slow.spef), constraints/celadon_abf.func.sdc
and the ss libraries, with the share split the way flow/check/flat_timing.tcl
splits it. Positions and routed lengths were read from the top's
3_place.def and 6_final.def, and congestion from the flow's global-route
reports of the same layout.

The path
--------

The partition's part is the late arrival at its last cell less the mean
clock arrival at its registers (4.617 ns), and the top's part is the rest
of the 9.7 ns setup window less the slack. For the failing pin the figures
split as follows.

=================================================================  ========
part                                                               ns
=================================================================  ========
partition: mean clock arrival to the port buffer's output           1.754
top: repeaters and wire, port buffer to the counter's first gate     3.623
top: saturating increment, seven gates to the counter's bit 6       2.018
top: setup of the counter's sdfrtp_2 (0.649) less CRPR (0.135)      0.514
top: mean arrival less the counter's clock latency (4.201)          0.416
top share used                                                      6.571
=================================================================  ========

.. code-block:: text

   Fanout  Cap    Slew   Delay    Time  Description
    26    0.077  0.152   0.331   4.818 ^ u_rotate0/clkbuf_leaf_6_clk/X (sky130_fd_sc_hd__buf_12)
                 0.152   0.003   4.821 ^ u_rotate0/ecc_uncorr[0]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
     2    0.068  0.505   1.085   5.906 ^ u_rotate0/ecc_uncorr[0]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_2)
     1    0.016  0.140   0.446   6.371 ^ u_rotate0/port_buffer7895/X (sky130_fd_sc_hd__buf_2)
     1    0.048  0.117   0.156   6.529 v rebuffer29127/Y (sky130_fd_sc_hd__inv_4)
     1    0.047  0.209   0.229   6.767 ^ rebuffer29128/Y (sky130_fd_sc_hd__inv_4)
     1    0.023  0.111   0.191   6.960 v rebuffer29129/Y (sky130_fd_sc_hd__inv_2)
     1    0.314  0.142   0.328   7.290 v load_slew2768/X (sky130_fd_sc_hd__buf_16)
                 0.744   0.383   7.673 v load_slew60296/A (sky130_fd_sc_hd__buf_4)
     1    0.065  0.175   0.676   8.349 v load_slew60296/X (sky130_fd_sc_hd__buf_4)
     1    0.062  0.095   0.331   8.717 v wire61989/X (sky130_fd_sc_hd__buf_8)
     1    0.019  0.108   0.330   9.073 v load_slew62000/X (sky130_fd_sc_hd__buf_2)
     1    0.031  0.156   0.369   9.444 v load_slew60297/X (sky130_fd_sc_hd__buf_2)
     1    0.031  0.097   0.356   9.807 v load_slew2771/X (sky130_fd_sc_hd__buf_4)
     3    0.045  0.150   0.172   9.983 ^ rebuffer29130/Y (sky130_fd_sc_hd__inv_6)
     4    0.012  0.215   0.444  10.438 ^ _043848_/X (sky130_fd_sc_hd__and3_1)
   (nand3, nor2, and2, nand2, xor2, nor2)
                                12.012 v u_ecc_counters.g_memory[0].uncorrectable[6]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_2)
                 14.201   u_ecc_counters.g_memory[0].uncorrectable[6]$_DFFE_PP0P_/CLK
                 -0.300   clock uncertainty
                  0.135   clock reconvergence pessimism
                 -0.649   library setup time
                  1.375   slack (MET)

Every other report output of u_rotate0 uses at most 4.774 ns. Its four
scan_out pins end at the chip's scan ports, which the check leaves to the
chip's port budget. The clock is not the cause: the counters' latency is
0.42 ns earlier than the partition's mean, against the 0.3 ns that the
estimate allows. No multicycle applies to ecc_*.

Why the wire is long
--------------------

The event leaves P0 at (800, 1496) on its edge that faces the centre band,
and its counter's first gate stands at (1147, 114) in the south band, so it
must cross the south partition row through a corridor. At placement the
chain's first repeater stood at corridor c1's south mouth (758, 203), with
nothing between it and the pin. In the routed layout the chain goes south
through the centre band to P2's top edge (802, 1019), turns back north to
y = 1,465 um, runs west on met1 along the gap between the steering SRAM and
u_ram_rot0_re to x = 40 um, goes down the west margin to a repeater at
(46, 605) in pair 2's read gap, on down the margin to the south band, and
then 1.1 mm east along it. The net from load_slew2768 alone is 2,138 um
(0.314 pF, 0.744 ns of slew at its end).

In the first global route, corridor c1 beside P2 had 26 congested gcells,
and 48 after the repair that follows it. net2768 ran down c1 then, listed
at both of its mouths, and after the timing repair of global routing it is
listed in the SRAM gap at y = 1,463 um. The detour was therefore taken when
global routing rerouted the repaired nets, and the later repairs buffered
along it. The other three event nets of u_rotate0 go straight down c1:

=======================  ==========  ==========  ==========  ========  ========  ========
pin                      Manhattan   routed      repeaters   wire ns   logic ns  top ns
                         (um)        (um)
=======================  ==========  ==========  ==========  ========  ========  ========
u_rotate0/ecc_uncorr[0]  1,729       4,472       10          3.623     2.018     6.571
u_rotate0/ecc_corr[1]    1,751       1,990       5           1.244     2.593     4.774
u_rotate0/ecc_corr[0]    1,681       2,024       5           1.569     1.985     4.477
u_rotate0/ecc_uncorr[1]  1,803       2,174       6           1.638     1.903     4.466
u_rotate1/ecc_uncorr[0]  2,073       2,373       6           2.254     2.244     5.419
=======================  ==========  ==========  ==========  ========  ========  ========

u_rotate1's 5.419 ns is the same kind of path down corridor c3, where a
buf_16 drives 1,153 um of corridor into a buf_1.

The estimate of 2.1 ns took about 1,000 um of wire and 0.8 ns of logic that
collects the cells' reports, with a setup of 0.15 ns. The error events
instead run 1.2 to 2.1 mm (Manhattan) to counters that sit with the ring in
the south band (flow/scripts/celadon_abf_units.tcl), every partition's
events cross the south partition row, the increment takes 1.9 to 2.6 ns
with the event at the head of its carry chain, and the counter's scan flop
with reset needs 0.45 to 0.51 ns of setup after the reconvergence credit.
The other error events of the four instances use 3.8 to 5.4 ns, so a
detour of about 1 mm is enough to break the share. The beam and done
outputs use up to 5.252 ns (u_rotate2's beam_tag[12], with 4.58 ns of
collection logic and wire), which is within the share but also far over
the estimate.

Proposed fix
------------

The ECC counters register each of the 20 error events and delay each of the
10 clears by one cycle, so that the counts are those of the present counters
one core cycle later, and a clear and an error of one cycle still meet. The
unit regions hold the 20 event registers in the centre band, and the clear
registers stay with the counters. The change touches rtl/abf_ecc_counters.sv,
one pattern in flow/scripts/celadon_abf_units.tcl and the estimate in the
specification (Partition budgets). It is an RTL change after the freeze, and
this record is its reason. It adds 30 registers and no wire across the
south partition row.

- The partitions' error outputs then end at a register in the centre band,
  at most the band's height and the pin's offset to a corridor mouth from
  the pin (about 550 um here). We estimate about 2 ns of the 5.5 ns share:
  0.92 ns from the pin to P2's top edge on the present route, 0.5 ns of
  setup and 0.4 ns of skew.
- The register-to-counter path stays inside the top and has the whole
  cycle. Even with the present detour (3.6 ns), the register's
  clock-to-output, the increment and the setup would leave about 3 ns of
  slack.
- For the revised floorplan, the condition that carries over: each event
  register within 600 um (Manhattan) of its partition's ecc_* pins, on the
  same side of any partition row as those pins. The counters may stay with
  the ring.

A simulation of the changed counters against the frozen ones (200,000
cycles of random events and clears, 9,391 cycles at saturation, 1,926 clears
in the cycle of an error) found the counts equal at a lag of one cycle, and
found them different at lags of 0 and 2 cycles. Synthesis of the changed
module alone gives 190 registers. The new pattern, tried on their names
with the top's instance prefix, picks the event registers and leaves out
the clear registers and the counters.

We considered and did not propose:

- ECC counters in the centre band. The 160 count bits and 10 clears would
  then cross the south partition row in place of 20 events, 150 more wires
  on a row that carries about 190, where c1 and c3 are already congested
  (design review, C7).
- Other ecc_* pin positions. The crossing of the south partition row stays,
  and the partition would be hardened again.
- Repeaters alone. The detour was made by the global router around c1, and
  a repeater does not hold a route.
- A multicycle path. An SRAM can report an error at every read, so no
  exception holds for these paths.

If the RTL must stay as frozen, the budget can be derived again from this
floorplan as the specification derives the others: about 2,000 um of wire
(1.6 ns), the increment (2.0 ns), the counter's setup (0.5 ns) and skew
(0.3 ns) give 4.4 ns at the top against 1.5 ns inside, so ecc_* takes 7.0 ns
at the top and 2.7 ns in the partition. The partition alone at ss keeps
0.924 ns of slack on its error outputs at 7.0 ns (2.424 ns at 5.5 ns), and
its sign-off must be run again at that budget. The top's 6.571 ns would fit
with 0.43 ns to spare, which holds only if the floorplan revision removes
c1's congestion.

=================================  =====================  =========================
figure                             bd35360                with event registers
=================================  =====================  =========================
worst error-event top share        6.571 ns (u_rotate0)   about 2 ns (estimate)
worst beam and done top share      5.252 ns (u_rotate2)   not changed by the fix
u_rotate0 report group, top share  6.571 ns, miss         4.341 ns (beam_tag[11])
                                                          if its path stays
report group, partition share      2.564 ns of 4.2        not changed by the fix
wires across the south row         about 190              unchanged
=================================  =====================  =========================

Not run
-------

The fix was not synthesized, placed, routed or timed, and the top's
testbench, the equivalence check and sign-off were not run on the changed
RTL. The interface's bound of 12 ring_clk cycles for a cleared count to
read 0 gains one core cycle and was not checked again. The derived-budget
alternative was timed only on the present partition netlist, without the
partition's sign-off. The detour's global route was read from the congestion
reports, because the flow keeps no database of the top after placement.
The ff corner and shift mode were read only from the flat check's rows,
which show no miss.
