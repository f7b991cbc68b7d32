include = "signoff/adana_mtk.limits.toml"
design = "design.json"

[files]
synth = "build/synth/adana_mtk.v"
def = "build/eco/adana_mtk.def"
gds = "build/eco/adana_mtk.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/adana_mtk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adana_mtk_shift.sdc"]

# interval banks and vote banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "power-good comes from the rail switch outside the chip and enters a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset asserts at once and is released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n bypasses its synchronizer and resets every register directly, and the tester changes it only between shift bursts"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into ten chains after the first placement, and the RTL ties scan_out low"

[power]
workload = "test=workload"

# hand-off views, built by make views from the ECO layout
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/*.csv"
built = "build/views/*.csv"

[[rebuilt]]
committed = "views/*.upf"
built = "build/views/*.upf"

# coverage
[[coverage.exclude]]
module = "pwr_seq"
text = ["default: state_next = RESET;"]
reason = "the state register holds one of the ten named states from reset on, so no input reaches the six unused codes"

[[coverage.exclude]]
module = "trk_core"
text = ["default: deferred_code = CODE_BUSY;"]
reason = "a deferred event has taken a buffer entry, so its bank never marks it busy and one bank at most reports it"

