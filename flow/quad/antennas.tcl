# Antenna repair with a margin
# The router's own antenna check passed a Metal4 net into a memory pin at a
# ratio of 205 against 200, which sign-off's check fails, so the global
# routes are repaired again against ratios 30% below the limit.
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
