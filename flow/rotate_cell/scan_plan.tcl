# Chains by clock: the clock's name and the scan port bits of its chains
set scan_domains {
  core_clk {0 1 2 3}
}

# First stages of synchronizers (regular expressions on instance names),
# each of which the chain must follow at once with the flop that it drives
set synchronizer_patterns {}
