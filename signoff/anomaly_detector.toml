include = "signoff/anomaly_detector.limits.toml"
design = "designs/anomaly_detector.json"

[files]
synth = "build/anomaly_detector/1_synth.v"
odb = "build/anomaly_detector/6_final.odb"
gds = "build/anomaly_detector/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; synthesis leaves every scan input tied low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized in its own domain"
