include = "signoff/rau_top.limits.toml"
design = "design.json"
name = "rau_top$suffix"

# The shift variant (-D suffix=-shift -D power_mode=shift -D workload=shift -D power_scale=1.0)
# judges the drop at the shift run's own power
[vars]
suffix = ""
power_mode = "func"
workload = "workload"
power_scale = "1.25"

# About 24,000 cells of its own beside four hardened partitions and three macros
patience = 2

[files]
synth = "build/rau_top/synth.v"
odb = "build/rau_top/final.odb"
gds = "build/rau_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rau_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rau_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rau_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rau_top/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "rau_part"
lef = "build/rau_part/views/rau_part.lef"
gds = "build/rau_part/final.gds"
lib = { slow = "build/rau_part/views/rau_part_slow.lib", typical = "build/rau_part/views/rau_part_typ.lib", fast = "build/rau_part/views/rau_part_fast.lib" }

# Budgets of the BIST mode and of the JTAG and scan ports, in doc/constraints.rst
[[timing.port]]
name = ["rx*"]
modes = ["bist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["eg_*"]
modes = ["bist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["ahb_*"]
modes = ["bist"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_clk_out*"]
modes = ["func", "bist"]
output_ns = [0, 4]

[[timing.port]]
name = ["scan_in*", "scan_out*", "rx*", "eg_*", "ahb_*"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
input_ns = [0, 2.5]
output_ns = [0, 2.5]

# The scan-enable window in capture: the tester changes scan_en within 2 ns of the forwarded
# phase 40 (scan_clk_out4), and no earlier (doc/constraints.rst)
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [0, 2]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and the chains are compared in functional mode only"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift", "capture"]
reason = "in test mode the core and AHB reset synchronizers are bypassed, so the tester drives every core and AHB flop's reset from the pin and holds it steady around the scan edges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "bist"]
reason = "outside pins, asserted asynchronously and released through the two-flop synchronizer of their own domain"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "outside pin, released through the TAP's two-flop synchronizer, which stays in use in test mode"

[[crossing]]
scheme = "reset"
from = ["u_control.u_core_reset.stage2"]
modes = ["func", "bist"]
reason = "the synchronized core reset is observed on the AHB side through its own two-flop synchronizer, so that transfers during a core reset get ERROR"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst[*]", "ahb_hprot[*]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave takes word transfers only, so the byte address bits, the burst and protection signals and the first bit of HTRANS carry nothing it uses, and no register has writable bits 31 to 24"

# AHB-Lite and core, by the register names of the flat netlist
[[crossing]]
scheme = "synchroniser"
from = ["u_control.request", "u_control.acknowledge"]
reason = "request and acknowledge of the AHB-to-register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.request_addr", "u_control.request_write", "u_control.request_wdata"]
reason = "address and write data are held from the request until the synchronized acknowledge is seen low, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.read_data"]
reason = "read data is held from the acknowledge until the next request, and the slave takes it on the synchronized acknowledge"

# TAP and BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_control.start_level", "u_control.bist_done", "bist_hold", "u_control.bist_refused"]
reason = "BIST start level into the core and BIST running, done and refused back to the TAP, each a level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.bist_fail", "u_part*.bist_fail"]
reason = "the fail bits of the top's and the partitions' engines are sticky once a run has ended, and the TAP captures them only while the synchronized done flag is high"

# Five taps per rail on TopMetal2, VDD three north and two south, VSS two north and three south.
# Each point is the centre of a tap, on its strap (flow/pdn_top.tcl), written from the final DEF by
# scripts/layout_map.py sources, which make signoff runs before the top's record run. The taps lean
# east, toward the strip that draws most of the top's own current (runs/top_grid.rst).
[power]
mode = "$power_mode"
workload = "test=$workload"
# generated sources begin
# Generated by scripts/layout_map.py sources from build/rau_top/final.def, a die 4,774.14 um high:
# the centre of each TopMetal2 tap, half its depth in from the die's edge. Do not edit.
sources.VDD = [["TopMetal2", 318.54, 4769.14], ["TopMetal2", 998.94, 4769.14], ["TopMetal2", 1528.14, 4769.14], ["TopMetal2", 620.94, 5.00], ["TopMetal2", 1452.54, 5.00]]
sources.VSS = [["TopMetal2", 583.14, 4769.14], ["TopMetal2", 1490.34, 4769.14], ["TopMetal2", 280.74, 5.00], ["TopMetal2", 961.14, 5.00], ["TopMetal2", 1565.94, 5.00]]
# generated sources end

# Functional drop is judged at 1.25 times the workload's power, the shift drop at the shift run's
[[goal]]
figure = "ir_drop_judged_pct"
value = "ir_drop_pct * $power_scale"
max = 1.0
