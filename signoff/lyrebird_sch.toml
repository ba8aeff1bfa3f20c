include = "signoff/lyrebird_sch.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lyrebird_sch.v"
def = "build/layout/final/lyrebird_sch.def"
gds = "build/layout/final/lyrebird_sch.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/lyrebird_sch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lyrebird_sch_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lyrebird_sch_capture.sdc"]

# MEMORIES

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_fault_pkg.sv", "models/fakeregfile_64x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after the floorplan"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["sch_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port is an outside pin, asserted asynchronously and released through its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["sch_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode passes the raw reset ports to every flop, and the tester changes them only between clock pulses"
