include = "signoff/gmm.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/gmm/1_synth.v"
odb = "build/gmm/6_final.odb"
gds = "build/gmm/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Clocks, resets and scan ports, and every port in shift mode, which the
# locked budgets leave out.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through reset_sync"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes between clk and lite_clk"

[power]
workload = "test=workload"
