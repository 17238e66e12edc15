include = "signoff/sidelink_detector.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/sidelink_detector/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sidelink_detector/base/6_final.odb"
gds = "build/flow/results/asap7/sidelink_detector/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sidelink_detector.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sidelink_detector.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement, and scan_en is held low in functional mode"
