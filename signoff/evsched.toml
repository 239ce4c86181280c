include = ["signoff/evsched.limits.toml", "signoff/evsched.power.toml"]
design = "design.json"
patience = 3
# the tester drives clk and tck with one scan clock, in phase
related_clocks = [["scan_clk", "scan_tck"]]

[files]
synth = "build/evsched/synth/evsched.v"
def = "build/evsched/final/evsched.def"
gds = "build/evsched/final/evsched.gds"

[[mode]]
name = "func"
sdc = ["sdc/evsched/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/evsched/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/evsched/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/evsched/mbist.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "qgroup"
lef = "build/qgroup/qgroup.lef"
gds = "build/qgroup/final/qgroup.gds"
lib = { slow = "build/qgroup/qgroup_slow.lib", typical = "build/qgroup/qgroup_typical.lib", fast = "build/qgroup/qgroup_fast.lib" }
report = "build/signoff/qgroup/report.json"

[[inserted]]
hold = { scan_en = 0, "qgroup/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between a partition and the top, or between core_clk and tck flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_mbist_dr.start*"]
reason = "MBIST start bits from the TAP data register enter core_clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_done*", "mbist_fail*", "u_mbist.done", "u_mbist.fail"]
reason = "MBIST done and fail of the partitions and of the top's controller enter tck through two-flop synchronizers; fail is final before done rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the core reset comes straight from its pin, which the tester holds static"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_qgroup*.scan_in"]
modes = ["func", "mbist"]
reason = "scan path only: a chain of TAP flops on tck ends in a lockup latch on tck that feeds a partition chain's scan input, which the partition's first scan flop selects only while scan_en is 1; func and mbist hold scan_en at 0, and in shift and capture clk and tck carry one scan clock in phase"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP reset is asynchronous by IEEE 1149.1 and resets only the TAP's own flops in tck"

[power]
mode = "func"
