Partition budgets at sign-off
=============================

rotate_cell was signed off with the port budgets below, which are derived in
the specification (celadon-abf specification, Partition budgets). Each figure
is the share of the period that the top may use on its side of the pin,
counted from the mean clock arrival at the partition's registers. The
partition's constraints give it as the input or output delay at the pin, and
its sign-off configuration checks them against the same figures. The
minimum input and output delay is 0 ns on every port, so hold at the pin is
met inside the partition.

In functional mode the clock is core_clk at 10 ns, which leaves 9.7 ns after
the 0.3 ns setup uncertainty. The partition's share is the rest of that
window.

================================  =========  ==========  ==========
ports                             direction  top share   partition
                                             (ns)        share (ns)
================================  =========  ==========  ==========
angle_*                           input      5.0         4.7
pivot_*                           output     5.5         4.2
elem_*, cmd_*, cell_index         input      5.5         4.2
beam_*, done_*, ecc_*, scan_out   output     5.5         4.2
ram_*_rd_en, ram_*_rd_addr        output     4.5         5.2
ram_*_rd_data                     input      5.0         4.7
ram_*_wr_*                        output     5.5         4.2
rst_n                             input      4.0         5.7
================================  =========  ==========  ==========

In shift mode the clock is test_clk at 40 ns, and every input and output
except clk, test_mode and scan_en gives the top 20 ns.

The partition's hand-off constraints (``make handoff``, the files
rotate_cell.func.sdc and rotate_cell.shift.sdc) carry these delays as plain
SDC. The mean clock arrival is named there as one register clock pin, the
one nearest the mean at all three corners, given as the -reference_pin of
each delay. The build reads those constraints back in OpenSTA and checks
that every port's maximum delay is the figure above and its minimum delay
is 0.
