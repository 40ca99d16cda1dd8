include = ["signoff/anomaly_detector.limits.toml", "signoff/anomaly_detector.sources.toml"]
design = "designs/anomaly_detector.json"

# the routed database that is judged; a trial run can name another stage with -D final=...
[vars]
final = "6_final"

[files]
synth = "build/anomaly_detector/1_synth.v"
odb = "build/anomaly_detector/$final.odb"
gds = "build/anomaly_detector/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/anomaly_detector.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/anomaly_detector.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "anomaly_slice"
lef = "build/anomaly_slice/abstract/anomaly_slice.lef"
gds = "build/anomaly_slice/6_final.gds"
lib = { slow = "build/anomaly_slice/abstract/anomaly_slice_SS.lib", fast = "build/anomaly_slice/abstract/anomaly_slice_FF.lib", typical = "build/anomaly_slice/abstract/anomaly_slice_TT.lib" }

# the project's own budgets on the scan ports
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# scan shift keeps the functional port delays as written
[[timing.port]]
name = ["in_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["out_*"]
modes = ["scan_shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ahb_*"]
modes = ["scan_shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["window_tick"]
modes = ["scan_shift"]
input_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; synthesis leaves every scan input tied low"

[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]"]
reason = "AHB-Lite slave inputs that the interface ignores: bursts are taken beat by beat, protection is not checked, and BUSY and IDLE are both no transfer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_fabric.request_reg", "u_host_core.acknowledge_reg", "u_host_core.core_irq_reg", "u_host_core.core_up_reg", "u_reset.fabric_reset_reg"]
reason = "handshake request and acknowledge, interrupt and the fabric reset state, each through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_host_fabric.bundle_*", "u_host_core.response_*"]
reason = "held by the four-phase handshake until the other side's synchronizer has passed the request or acknowledge"

# the bump feed points, as the power grid stage writes them
[[rebuilt]]
committed = "signoff/anomaly_detector.sources.toml"
built = "build/anomaly_detector/power_sources.toml"

# grant order of the event log
[[extra_bench]]
top = "log_order_tb"
files = ["tb/anomaly_tb_pkg.sv", "tests/log_order_tb.sv"]
plusargs = ["+pop_during_sweep=0", "+pop_during_sweep=1"]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[coverage.exclude]]
module = "counter_buffer"
text = ["join_packets_sum[PACKETS_WIDTH] ?", "join_bytes_sum[BYTES_WIDTH] ?", "op_packets_sum[PACKETS_WIDTH] ?", "op_bytes_sum[BYTES_WIDTH] ?"]
reason = "a buffered amount saturates only after 2^24 updates join one entry before it drains (2^40 bytes take more than 2^24 descriptors even at 65,535 bytes each), over 16 ms at one descriptor a cycle and far beyond any bench run"

[[coverage.exclude]]
module = "top_host_core"
text = ["default: begin"]
reason = "the state register holds only its five named codes, because reset loads IDLE and every arm moves to a named state"

[[coverage.exclude]]
module = "top_host_fabric"
text = ["default: begin"]
reason = "the state register holds only its five named codes, because reset loads IDLE and every arm moves to a named state"
