include = ["signoff/sidelink_detector.limits.toml", "signoff/power_sources.toml"]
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

[[coverage.exclude]]
module = "correlator_lane"
text = ["if (value[SUM_BITS-1] != value[21])", "saturate = value[SUM_BITS-1] ? -22'sh200000 : 22'sh1fffff;"]
reason = "a shift's sum of twelve rounded terms is at most 786,432 in magnitude (largest term 65,536), below the 22-bit limit of 2,097,151, so the saturation that the requirements ask for never acts (specification, PSFCH correlation; review finding R17)"

[[coverage.exclude]]
module = "decision_unit_combiner"
text = ["combined <= sum[32] ? 32'hffff_ffff : sum[31:0];"]
reason = "each antenna's energy is at most (786,432 >> 6)^2 x 2 = 301,989,888, so the two-antenna sum (at most 603,979,776) never reaches 2^32 and the clamp never acts (specification, PSFCH correlation)"
