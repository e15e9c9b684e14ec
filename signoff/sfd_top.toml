include = "signoff/sfd_top.limits.toml"
design = "design.json"
patience = 4

# The signed-off layout is the ECO variant; "-D variant=base" reads the routed database before it
[vars]
variant = "eco"
chan_variant = "eco"
# Power and drop are judged on the heavier workload, BIST of all 20 SRAMs at once; "-D
# power_run=workload -D power_from=sweep_from_ns -D power_to=sweep_to_ns" gives the full-rate
# sweep with the FFT running
power_run = "bist"
power_from = "bist_from_ns"
power_to = "bist_to_ns"

[files]
synth = "build/sfd_top/results/ihp-sg13g2/sfd_top/base/1_2_yosys.v"
odb = "build/sfd_top/results/ihp-sg13g2/sfd_top/$variant/6_final.odb"
gds = "build/sfd_top/results/ihp-sg13g2/sfd_top/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_fault_model.sv"]

[[macro]]
name = "sfd_chan"
lef = "build/sfd_chan/results/ihp-sg13g2/sfd_chan/$chan_variant/sfd_chan.lef"
gds = "build/sfd_chan/results/ihp-sg13g2/sfd_chan/$chan_variant/6_final.gds"
lib = { slow = "build/sfd_chan/results/ihp-sg13g2/sfd_chan/$chan_variant/sfd_chan_slow.lib", typical = "build/sfd_chan/results/ihp-sg13g2/sfd_chan/$chan_variant/sfd_chan_typ.lib", fast = "build/sfd_chan/results/ihp-sg13g2/sfd_chan/$chan_variant/sfd_chan_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sfd_top/sfd_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/sfd_top/sfd_top.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/sfd_top/sfd_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sfd_top/sfd_top.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_chan*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, segments and lockup latches are stitched after global placement, and each partition's scan inputs move from the top's ports to the ends of the top's segments"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches behind each chain's last flop at a scan output or a move to another clock tree, transparent while the clock is low"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers OKAY or SLVERR, and both have a low bit of 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, so the byte offset is not decoded"

[[crossing]]
scheme = "synchroniser"
from = ["u_chan*.bist_done", "u_chan*.bist_fail", "u_mbist_ctl.g_march[*].u_march.done", "u_mbist_ctl.g_march[*].u_march.fail", "u_mbist_ctl.request", "u_mbist_ctl.request_seen"]
reason = "BIST status into the TAP's tck domain, and the launch request into clk with its acknowledge back, each through a two-stage sfd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctl.request_mask"]
to = ["u_mbist_ctl.engine_start"]
reason = "the launch mask has no reset and is loaded only while no request is up, so it holds while the request crosses, through a TAP reset too, and clk takes it only on the edge of the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "rst_n and axil_rst_n each clear their domain's registers through a two-stage synchronizer on both edges, so those registers change only on a clock edge, and through an sfd_sync pair with asynchronous assertion that drives only the handshake outputs, m_axis_tvalid and the fe_ output registers; trst_n is released through its own sfd_sync pair, and what its domain hands to clk crosses a synchronizer or has no reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n", "trst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "test_mode bypasses the reset synchronizers, so scan controls every reset directly"

# Ports that the specification gives no budget: scan, the clock phase enable and the resets
[[timing.port]]
name = "scan_out*"
modes = ["func", "scan_capture", "mbist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "axil_clk_en"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 10

[power]
workload = "test=$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
