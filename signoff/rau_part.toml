include = "signoff/rau_part.limits.toml"
design = "designs/rau_part.json"
name = "rau_part$suffix"

# The shift variant (-D suffix=-shift -D power_mode=shift -D workload=shift -D power_scale=1.0)
# judges the drop at the shift run's own power
[vars]
suffix = ""
power_mode = "func"
workload = "workload"
power_scale = "1.25"

[files]
synth = "build/rau_part/synth.v"
odb = "build/rau_part/final.odb"
gds = "build/rau_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rau_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rau_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rau_part/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rau_part/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The completion queue macro is simulated in the partition's bench, which is the top's
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Port budgets, derived from the top's in doc/constraints.rst
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["in_*"]
modes = ["func", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["dr_*", "cq_*", "ev_*", "tmo_*", "cfg_*", "bist_*", "scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["in_*"]
modes = ["shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["dr_*", "cq_*", "ev_*", "tmo_*", "cfg_*", "bist_*"]
modes = ["shift", "capture"]
input_ns = [0, 47]
output_ns = [0, 47]

# The scan-enable window in capture: scan_en reaches the partition 10 to 45 ns after its own phase
# edge, the upper figure from the forwarded clock, the tester and the top's tree (doc/constraints.rst)
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [10, 45]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and the chains are compared in functional mode only"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top switches the partition's clock and reset for test, so no partition logic reads test_mode; the port keeps the test interface of the plan's port list"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the top bypasses its reset synchronizer and the tester drives the reset pin, which it holds steady around the scan clock edges"

# Power of partition 0 in the top's workload run; the partition is fed over its TopMetal1 pins
[power]
mode = "$power_mode"
workload = "test=$workload"

# Functional drop is judged at 1.25 times the workload's power, the shift drop at the shift run's
[[goal]]
figure = "ir_drop_judged_pct"
value = "ir_drop_pct * $power_scale"
max = 1.0
