include = "signoff/fdps.limits.toml"
design = "design.json"
patience = 4

# The flow's work folder and the variant that holds the final layout: the timing ECO's (base before it)
[vars]
flow = "build/flow"
variant = "eco"

[files]
synth = "$flow/results/ihp-sg13g2/fdps/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/fdps/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/fdps/$variant/6_final.gds"

# The kit's extra DRC rules are left out, as a release of over 10,000 cells leaves them out. On run 07's
# layout they ran 1 hour 53 minutes of its 2 hours 2 minutes of DRC, the main rules 33 minutes; every
# sign-off run prints that they were not run. Runs 10 and 12 ran them and passed.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/fdps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdps_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fdps_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after floorplan and placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchroniser, so the tester drives the reset of every flop directly"

# PORT BUDGETS IN TEST MODES
# The locked budgets cover function. In shift and capture the same budgets hold, and the scan and reset
# pins come from the test controller that drives BIST, so they take the BIST budget.
[[timing.port]]
name = "s_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_4"
