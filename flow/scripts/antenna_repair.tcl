# ANTENNAS
# Repaired on the global routes, with a margin on the ratio, so that the
# detailed route starts clean of them.
repair_antennas -iterations 5 -ratio_margin 30
