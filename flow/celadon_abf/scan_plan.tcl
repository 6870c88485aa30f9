# Chains by clock: the clock's name and the scan port bits of its chains, as
# the specification assigns them (Top-level ports)
set scan_domains {
  core_clk {16 17 18 19 20 21 22 23 24 25 26 27}
  sample_clk {28 29 30}
  ring_clk {31}
}

# First stages of synchronizers (regular expressions on instance names),
# each of which the chain must follow at once with the flop that it drives
set synchronizer_patterns {
  {\.first_stage}
  {_reset\.stages\\?\[0\\?\]}
}
