include = ["signoff/rsm.limits.toml", "signoff/rsm_power.toml"]
design = "design.json"

[vars]
stage = "final"

[files]
synth = "build/rsm/synth.v"
odb = "build/rsm/$stage.odb"
gds = "build/rsm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsm_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement, so the RTL only declares the ports"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_coder_n", "u_core_rst.stage2_reg", "u_coder_rst.stage2_reg"]
to = ["cw_ready", "u_cw_fifo.*"]
modes = ["func"]
reason = "cw_ready is gated by both resets as they assert, so that no codeword word is taken from the first edge of either reset; the FIFO's write side takes words on that same handshake, so the coder and the FIFO agree on every word, and the synchronized resets clear the write side two cycles later"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_coder_n"]
modes = ["func"]
reason = "each reset is released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cw_fifo.wr_gray*", "u_cw_fifo.rd_gray*", "u_cw_fifo.wr_running*", "u_cw_fifo.rd_running*"]
reason = "Gray-coded FIFO pointers and each side's running flag pass two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cw_fifo.storage*"]
reason = "FIFO words are read only below the synchronized write pointer, and held until read"
