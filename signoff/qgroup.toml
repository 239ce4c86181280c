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

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after the first global placement"

# the top registers every boundary signal right at the partition's edge, so the partition gets 40% of the cycle
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]",
         "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]",
         "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "reserved bits of the queue configuration register, which read back as zero"

[[allow]]
what = "unread_input"
names = ["enq_event[60]", "enq_event[61]", "enq_event[124]", "enq_event[125]", "enq_event[188]",
         "enq_event[189]", "enq_event[252]", "enq_event[253]", "enq_event[316]", "enq_event[317]",
         "enq_event[380]", "enq_event[381]", "enq_event[444]", "enq_event[445]", "enq_event[508]",
         "enq_event[509]"]
reason = "the group field of each port's event names the partition, which the top has already chosen by the valid bit"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset already muxed by the top in test mode; the port keeps the scan interface alike at both levels"
