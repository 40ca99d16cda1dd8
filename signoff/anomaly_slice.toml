include = "signoff/anomaly_slice.limits.toml"
design = "designs/anomaly_slice.json"

[files]
synth = "build/anomaly_slice/1_synth.v"
odb = "build/anomaly_slice/6_final.odb"
gds = "build/anomaly_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/anomaly_slice.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/anomaly_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# the project's own port budgets: 0.50 ns outside, which leaves 0.40 ns inside
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; synthesis leaves every scan input tied low"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[coverage.exclude]]
module = "counter_buffer"
text = ["join_packets_sum[PACKETS_WIDTH] ?", "join_bytes_sum[BYTES_WIDTH] ?", "op_packets_sum[PACKETS_WIDTH] ?", "op_bytes_sum[BYTES_WIDTH] ?"]
reason = "a buffered amount saturates only after 2^24 updates join one entry before it drains (2^40 bytes take more than 2^24 descriptors even at 65,535 bytes each), over 16 ms at one descriptor a cycle and far beyond any bench run"

[[coverage.exclude]]
module = "sync_bit"
text = ["if (!reset_n) begin"]
reason = "every synchronizer of the design ties reset_n high, so that it shows the true state of its source at the end of any reset of its own domain; the top's run counts the branch as switched off by that constant, while the slice itself holds no synchronizer"
