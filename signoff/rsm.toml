include = "signoff/rsm.limits.toml"
design = "design.json"

[files]
synth = "build/rsm/synth.v"
odb = "build/rsm/final.odb"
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
scheme = "reset"
from = ["rst_core_n", "rst_coder_n"]
modes = ["func"]
reason = "each reset is released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cw_fifo.*"]
reason = "Gray-coded FIFO pointers and the reset of each side pass two-stage synchronizers"
