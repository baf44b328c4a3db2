include = ["signoff/rsm_final.limits.toml", "signoff/rsm_power.toml"]
design = "design_final.json"
# The flat layout has about 90,000 instances with fill, so every tool gets three times its usual time
patience = 3

[vars]
run = "rsm_final"
stage = "final"

[files]
synth = "build/$run/synth.v"
odb = "build/$run/$stage.odb"
gds = "build/$run/final.gds"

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
scheme = "reset"
from = ["rst_core_n", "rst_coder_n"]
reason = "each reset clears its two-stage synchronizers asynchronously and is released through them; rst_core_n has a second synchronizer on clk_coder for cw_ready, which is a crossing in both modes"

[[crossing]]
scheme = "synchroniser"
from = ["u_cw_fifo.wr_gray*", "u_cw_fifo.rd_gray*", "u_cw_fifo.wr_running*", "u_cw_fifo.rd_running*"]
reason = "Gray-coded FIFO pointers and each side's running flag pass two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cw_fifo.storage*"]
reason = "FIFO words are read only below the synchronized write pointer, and held until read"

[frozen]
start = "build/rsm/base_floorplan.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision keeps the base's outline and pins; its layout starts from the base floorplan, whose macro placement scripts/check_frozen_macros.py compares"
