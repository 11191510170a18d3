include = "signoff/fdps.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/fdps/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fdps/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fdps/base/6_final.gds"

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
