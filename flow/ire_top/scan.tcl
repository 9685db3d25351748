# Scan flops

# Swap every flop for its scan twin. This must come before the power grid,
# which makes scan_replace crash on this kit.
set_dft_config -max_length 400 -max_chains 8 -clock_mixing no_mix
scan_replace
