include = ["signoff/payette_cwd.limits.toml", "signoff/bumps.toml"]
design = "design.json"

# The stage can be moved to an earlier database for the logic checks while the layout is not done.
[vars]
stage = "final"

[files]
synth = "build/payette_cwd/synth.v"
odb = "build/payette_cwd/$stage.odb"
gds = "build/payette_cwd/$stage.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "seam_off"
sdc = ["constraints/seam_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The kit's fakeregfile model has the wrong ports, so all three take the project's own models.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_seam_n", "rst_cfg_n"]
modes = ["func", "seam_off"]
reason = "each reset pin is asserted asynchronously and released through cwd_reset_sync of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_seam_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode hands each synchronizer's output to its pin, so the tester drives the resets directly"

# REGISTER BLOCK
# Registers are named after the highest net that they drive, so the names below are the netlist's.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.fwd_en_q*", "u_cfg.core_start_q*", "u_cfg.snap_ack_q*"]
reason = "forwarding enable level and test start and snapshot acknowledge toggles from clk_cfg into the core half"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.snap_req_toggle*", "u_cfg.core_done_toggle*"]
reason = "snapshot request and core test result toggles from the core half into clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.snap_data*", "u_cfg.core_refused$*", "u_bist_core.pass*", "u_bist_core.fail_addr*"]
reason = "held stable from the snapshot or the end of the run until the synchronized toggle has changed"

# SEAM AND BALANCER
[[crossing]]
scheme = "qualified"
from = ["u_balancer.local_held*", "u_seam.status_held*", "u_seam.u_bist_seam.pass*", "u_seam.u_bist_seam.fail_addr*"]
reason = "capacity, seam status and seam test results, held until the request or toggle that qualifies them has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_balancer.u_out_fifo.mem_q*", "u_seam.u_in_fifo.mem_q*"]
reason = "words of the Gray-pointer FIFOs, read only after the synchronized write pointer covers them"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"
