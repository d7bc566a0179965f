include = ["signoff/payette_cwd.limits.toml", "signoff/bumps.toml"]
# Release 1.2: spare cells in the base layers, as an ECO on release 1.1's final database. The spares add no
# function, so the design file, the bench and the synthesized netlist are release 1.1's.
design = "build/eco1/design.json"
patience = 2

[vars]
stage = "final"
build = "build/payette_cwd_eco2"
start = "build/payette_cwd_eco1/final.odb"

[files]
synth = "build/payette_cwd_eco1/synth.v"
odb = "$build/$stage.odb"
gds = "$build/$stage.gds"

# FROZEN LAYOUT
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_aon_c*_0", "spare_aon_c*_1", "spare_seam_c*_0", "spare_seam_c*_1"]
reason = "the two spare flops of each cluster (the first two spares, SDFHx1) are new registers to the logic check and new flops to the clock tree check, though their clock pins are tied low and sit on no clock net; the spare gates and the tie cells are counted by neither check"

# ECO SIZE
# From the plan (floorplan note, spare cells): 42 clusters of 21 spares with 5 tie cells each, 1,092 cells, and room
# for a few hold buffers of the repair stage. The plan's 210 tie nets are routed anew, and the router moves the wires
# of kept nets beside them: the development run (runs record of run 21) counted 507 such nets, about 12 a cluster,
# where the first bound of 600 had taken release 1.1's 170 a route and was missed at 717. The bound allows 14 a
# cluster.
[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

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
# Release 1.1's isolation hold samples the seam reset pin on clk_core through two flops of its own. The entry
# comes first, since the reset entry below takes every crossing from the pin that no earlier entry has taken.
[[crossing]]
scheme = "synchroniser"
from = ["rst_seam_n"]
to = ["u_balancer.seam_reset_pin_q*"]
modes = ["func", "seam_off"]
reason = "seam reset level into clk_core for the isolation hold, which counts 30 synchronized samples before a reset qualifies, so a sample that resolves late moves the count by one cycle only"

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

[[crossing]]
scheme = "reset"
from = ["u_rst_core_sync.stage_q[1]"]
to = ["u_cfg.u_core_rst_view.stage_q*"]
modes = ["func", "seam_off"]
reason = "the synchronized core reset clears the register block's core reset view at once, and two clk_cfg stages release it"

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
scheme = "synchroniser"
from = ["u_cfg.seam_bist_start_toggle"]
reason = "seam test start toggle from clk_cfg into the seam engine, copied from the done toggle whenever the seam channel is down"

[[crossing]]
scheme = "synchroniser"
from = ["u_seam.u_bist_seam.result_toggle"]
gated_by = ["u_balancer.seam_iso"]
reason = "seam test done toggle into clk_cfg through its clamp; two more stages keep a toggle that the clamp moves behind the synchronized isolation level, which voids the seam results"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.snap_data*", "u_cfg.core_refused$*", "u_bist_core.pass*", "u_bist_core.fail_addr*"]
reason = "held stable from the snapshot or the end of the run until the synchronized toggle has changed"

# SEAM AND BALANCER
[[crossing]]
scheme = "synchroniser"
from = ["u_balancer.out_write_gray", "u_balancer.in_read_gray", "u_seam.in_write_gray", "u_seam.out_read_gray"]
reason = "Gray pointers of the two four-entry crossing FIFOs, one bit per push or pop; a pointer that a reset returns to zero reaches the read half behind the flush level from the same reset, through one more stage, and the specified wake resets the seam before the clamps open after an isolation flush"

[[crossing]]
scheme = "synchroniser"
from = ["u_balancer.local_request", "u_seam.local_acknowledge", "u_seam.status_request", "u_balancer.status_acknowledge"]
reason = "request and acknowledge toggles of the two feedback snapshots; a new sample is held only after the last one was acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_seam.seam_link_up", "u_seam.u_reset_sync.stage_q[1]"]
reason = "link live and seam out-of-reset levels into clk_core through their clamps; the core halves are flushed while the seam level is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core_sync.stage_q[1]"]
to = ["u_seam.u_core_active_sync.stage1_q"]
reason = "core out-of-reset level into clk_seam; the seam halves of the crossings are flushed while it is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_balancer.seam_iso"]
to = ["u_cfg.u_iso_sync.stage1_q"]
reason = "registered isolation level into clk_cfg, which voids the seam test results"

# The clamp ANDs the seam test done toggle with seam_iso ahead of a clk_cfg synchronizer, and no entry can
# show structurally that the two never move together.
[[crossing]]
scheme = "other"
from = ["u_balancer.seam_iso"]
to = ["u_cfg.u_seam_done_sync.stage1_q"]
reason = "the controller keeps pwr_iso_en low for a whole seam run, so the toggle is still when the clamp closes; at a wake the clamp only opens and the reset seam engine only raises its toggle to the start toggle, so the clamped toggle moves once; the register block copies it instead of reading it until 8 cycles after u_cfg.u_iso_sync shows the clamps open"

[[crossing]]
scheme = "qualified"
from = ["u_balancer.local_held*", "u_seam.status_held*", "u_seam.u_bist_seam.pass*", "u_seam.u_bist_seam.fail_addr*"]
reason = "capacity, seam status and seam test results, held until the request or toggle that qualifies them has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_balancer.u_out_fifo.mem_q*", "u_seam.u_in_fifo.mem_q*"]
reason = "words of the Gray-pointer FIFOs, read only after the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from = ["u_balancer.seam_iso"]
to = ["u_cfg.failed_q*", "u_cfg.first_addr_q*", "u_cfg.bist_status_word*"]
reason = "seam test results through their clamps; the seam half is loaded only while u_cfg.u_iso_sync shows the clamps open, and cleared as soon as it shows them closed"

[[crossing]]
scheme = "qualified"
from = ["u_balancer.seam_iso"]
to = ["u_seam.out_queue_data*", "u_seam.out_queue_next*", "u_seam.u_out_queue.gen_half*.u_mem.wd_in"]
reason = "the clamp on the seam's read address selects the outgoing FIFO word; a word is taken only after the synchronized write pointer covers it, and the specified wake releases the clamps only after a seam reset, with both pointers at zero"

[[crossing]]
scheme = "other"
from = ["u_balancer.seam_iso"]
to = ["d2d_tx_valid", "d2d_tx_flit", "d2d_rx_credit", "d2d_link_ready", "scan_out"]
reason = "clamp enable on the east outputs; the power controller moves it only while the seam is parked and idle with every credit back, so no flit or credit is on the outputs, and the peer reads the fall of d2d_link_ready as the link going down"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

# UNUSED INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register map defines write data bits 0 and 1 alone (CTRL.FWD_EN, BIST_CTRL.START_CORE and START_SEAM), and a write to an undefined bit is ignored"

[[allow]]
what = "unread_input"
names = ["desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[16]", "desc_data[17]", "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]"]
reason = "grid descriptor bits 29:0 are reserved and ignored"
