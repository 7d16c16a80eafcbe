include = "signoff/gmm.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "lite_clk"]]

# The database that timing reads. A partial run can judge the constraints on
# an earlier routed stage (-D stage=5_2_route); the whole run reads the final one.
[vars]
stage = "6_final"

[files]
synth = "build/gmm/1_synth.v"
odb = "build/gmm/$stage.odb"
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

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "scan_mode takes each reset past its synchroniser into the two timed stages of reset_sync, bounded by set_max_delay in shift.sdc, and the tester holds both resets steady while it shifts and captures"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
         "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "s_axil_bresp[0]", "s_axil_rresp[0]",
         "score_tdata[50]", "score_tdata[51]", "score_tdata[52]", "score_tdata[53]", "score_tdata[54]", "score_tdata[55]", "score_tdata[56]",
         "score_tdata[57]", "score_tdata[58]", "score_tdata[59]", "score_tdata[60]", "score_tdata[61]", "score_tdata[62]", "score_tdata[63]"]
reason = "bursts start on 64-byte lines and are at most 16 beats long, the register block answers OKAY or SLVERR only, and score beats carry zero in [63:50] (doc/interface.rst)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
         "sen_tdata[16]", "sen_tdata[17]", "sen_tdata[18]", "sen_tdata[19]", "sen_tdata[20]", "sen_tdata[21]", "sen_tdata[22]", "sen_tdata[23]",
         "sen_tdata[24]", "sen_tdata[25]", "sen_tdata[26]", "sen_tdata[27]", "sen_tdata[28]", "sen_tdata[29]", "sen_tdata[30]", "sen_tdata[31]"]
reason = "register addresses are word aligned and senone IDs are 16 bits, so those address bits and sen_tdata[31:16] are ignored (doc/interface.rst)"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes between clk and lite_clk"

[power]
workload = "test=workload"
