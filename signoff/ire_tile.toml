# Sign-off of the interference rejection tile
include = "signoff/ire_tile.limits.toml"
design = "designs/ire_tile.json"

[files]
synth = "build/ire_tile/results/ihp-sg13g2/ire_tile/base/1_2_yosys.v"
odb = "build/ire_tile/results/ihp-sg13g2/ire_tile/base/6_final.odb"
gds = "build/ire_tile/results/ihp-sg13g2/ire_tile/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ire_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ire_tile_shift.sdc"]

# Port budgets, derived from the top's floorplan and clock plan
[[timing.port]]
name = "smp_a*"
modes = ["func"]
input_ns = [1.45, 5.5]

[[timing.port]]
name = "smp_b*"
modes = ["func"]
input_ns = [1.45, 5.5]

[[timing.port]]
name = "smp_valid"
modes = ["func"]
input_ns = [0.1, 1.2]

[[timing.port]]
name = "smp_sel"
modes = ["func"]
input_ns = [0.1, 1.2]

[[timing.port]]
name = "smp_sub*"
modes = ["func"]
input_ns = [0.1, 1.2]

[[timing.port]]
name = "smp_tag*"
modes = ["func"]
input_ns = [0.1, 1.2]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.1, 1.2]

[[timing.port]]
name = "thr_*"
modes = ["func"]
input_ns = [0.1, 1.2]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.1, 2.5]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during placement, so the RTL's scan inputs are unread and its scan outputs tied low"

# Clock gates opened where their registers hold, which the RTL assertions catch
[[fault]]
patch = "tests/faults/mean_decode_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mean_valid_open.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cordic_loop_open.patch"
fails = "bench"

# Reset copy one edge early or late, on entry or release
[[fault]]
patch = "tests/faults/reset_entry_early.patch"
fails = "bench:run/test=reset_sweep"

[[fault]]
patch = "tests/faults/reset_entry_late.patch"
fails = "bench:run/test=reset_sweep"

[[fault]]
patch = "tests/faults/reset_release_early.patch"
fails = "bench:run/test=reset_sweep"

[[fault]]
patch = "tests/faults/reset_release_late.patch"
fails = "bench:run/test=reset_sweep"
