# Scan chains

# Stitch the scan flops into eight chains of equal length, in placement
# order, on the scan ports that the RTL declares
set flops [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]]
set length [expr {($flops + 7) / 8}]
set_dft_config -max_length $length -max_chains 8 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan
puts "Stitched $flops scan flops into chains of at most $length"

# Remove the tie cells and buffers that drove the scan outputs low
eliminate_dead_logic
