include = "signoff/tnc_branch.limits.toml"
design = "designs/tnc_branch.json"

[files]
synth = "build/flow/tnc_branch/1_synth.v"
odb = "build/flow/tnc_branch/10_eco.odb"
gds = "build/flow/tnc_branch/10_eco.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis, onto the RTL's scan ports"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_aux_fifo.overflow_toggle", "u_aux_fifo.read_gray", "u_aux_fifo.write_binary[3]", "u_aux_fifo.write_gray", "u_branch_ctrl.aux_released"]
reason = "the aux FIFO's Gray pointers and overflow toggle, and the aux domain's reset release, each through a two-stage synchronizer; synthesis merged the Gray pointer's top bit with write_binary[3]"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_branch_ctrl.u_aux_reset_sync.meta", "u_branch_ctrl.u_aux_reset_sync.sync", "u_branch_ctrl.u_dsp_reset_sync.meta", "u_branch_ctrl.u_dsp_reset_sync.sync"]
modes = ["func"]
reason = "rst_n asserts asynchronously and each domain releases it through its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_aux_fifo.storage"]
to = ["u_align_buffer.u_buffer.u_macro.A_DIN"]
reason = "FIFO words are read in the dsp domain only at entries that the synchronized write pointer has passed"

[[mode]]
name = "func"
sdc = ["constraints/tnc_branch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tnc_branch.shift.sdc"]

# ports
# Scan ports are timed at half their clock's period in either mode.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# registered on both sides of the partition edge: 5.2 ns of the hop lies outside the partition
[[timing.port]]
name = "aux_*"
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 10

# registered on both sides of the partition edge: 5.2 ns of the hop lies outside the partition
[[timing.port]]
name = "run"
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 10

# registered on both sides of the partition edge: 5.2 ns of the hop lies outside the partition
[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 10

# registered on both sides of the partition edge: 5.2 ns of the hop lies outside the partition
[[timing.port]]
name = "sol_*"
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 10

# registered on both sides of the partition edge: 5.2 ns of the hop lies outside the partition
[[timing.port]]
name = "tap_*"
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 10

# registered on both sides of the partition edge: 5.2 ns of the hop lies outside the partition
[[timing.port]]
name = "dly_*"
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 10

# registered on both sides of the partition edge: 5.2 ns of the hop lies outside the partition
[[timing.port]]
name = "stopped"
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 10

# registered on both sides of the partition edge: 5.2 ns of the hop lies outside the partition
[[timing.port]]
name = "ready"
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 10

# registered on both sides of the partition edge: 5.2 ns of the hop lies outside the partition
[[timing.port]]
name = "sts_*"
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 10

# In shift the tester changes rst_n 10 to 20 ns after the shift clocks' edge at the registers, and
# the top takes up to 6 ns to this port.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [10.0, 26.0]

# rx and cor go straight to the die's south pins and keep the chip's budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10
