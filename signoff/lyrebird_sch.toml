include = "signoff/lyrebird_sch.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lyrebird_sch.v"
def = "build/layout/final/lyrebird_sch.def"
gds = "build/layout/final/lyrebird_sch.gds"

# RELEASE 1.0 PORTS AND PIN ORDER
# Release 3.0 is the same block on a smaller outline, so its die, core and pin positions are new and are
# not compared. Its ports and the order of the pins along each edge stay those of release 1.0.

[frozen]
start = "signoff/release-1.0.def"
keep = ["ports", "pin_order"]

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

# A second bench of the same top, beside the bench in tb/: the round-robin within every bank group, from
# every bank (tests/rotation_groups_tb.sv).
[[extra_bench]]
top = "rotation_groups_tb"
files = ["tb/sch_model_pkg.sv", "tb/dram_checker.sv", "tests/rotation_groups_tb.sv"]
plusargs = ["+test=rotation_groups"]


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

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.commit_req", "u_registers.snapshot_ack", "u_registers.restart_ack", "u_shadow.commit_ack",
        "u_shadow.fetch_req", "u_shadow.snapshot_req", "u_shadow.restart_req"]
reason = "four-phase handshake levels, each through a two-flop sch_synchronizer in the other domain; the one of restart_ack has no reset and follows it through a reset of sch_clk"

[[crossing]]
scheme = "reset"
from = ["u_shadow.sch_running", "u_registers.cfg_running"]
reason = "levels that are 0 while their domain is in reset, each through a two-flop sch_synchronizer in the other domain; cfg_running rises at the first cfg_clk edge after release, one edge before the first samples that the register side acts on, so a scheduler side that still sees it low drops its restart request before any of them"

[[crossing]]
scheme = "qualified"
from = ["u_registers.commit_data", "u_shadow.commit_accepted", "u_shadow.snapshot_status", "u_shadow.snapshot_config"]
reason = "each bus is written before its request or acknowledge level rises and held until the other side has seen that level fall, and is sampled only after the level has passed its synchroniser. After a reset of sch_clk alone, commit_accepted and the snapshot register keep their values until cfg_clk has answered a restart request raised after the reset began, never at its first edge, or was seen in reset, so cfg_clk never samples them under a level from before the reset. The transfer register has no reset and is written only once cfg_clk has settled, three of its cycles after a reset of its own, which outlasts the two sch_clk cycles in which the shadow side can still see the old request"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map has a field in bits 31:30, so writes ignore them"

# SCAN PORTS IN FUNCTIONAL MODE
# The locked budgets cover the scan ports in the test modes only. In func they carry nothing, since
# scan_en is 0, and keep the budget of the request ports against their chain's clock.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# HOLD MARGIN FOR CHIP-LEVEL TIMING
# Hold inside a block reads 4 to 6 ps worse in flat timing of the chip than in the block alone, so the
# block keeps 6 ps of hold in every mode and corner.

[[goal]]
figure = "hold_slack_ns"
min = 0.006

# POWER
# Four copies sit on the phone processor. Release 1.1 gates the memory clocks by their port enables,
# which sets a goal of 30 mW on the workload run (release 1.0: 56.2 mW).

[[goal]]
figure = "power_mw"
max = 30.0
