include = "signoff/qgroup.limits.toml"
design = "designs/qgroup.json"

[files]
synth = "build/qgroup/synth/qgroup.v"
def = "build/qgroup/final/qgroup.def"
gds = "build/qgroup/final/qgroup.gds"

[[mode]]
name = "func"
sdc = ["sdc/qgroup/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/qgroup/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/qgroup/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/qgroup/mbist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after the first global placement"
