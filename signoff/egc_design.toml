# Sign-off settings that every layout variant and speed grade of egc shares: macros, inserted
# scan ports and crossings

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into eight chains after global placement"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through the two-flop synchronizer of its own domain and used as a synchronous reset only"

# Register handshake between u_cfg (cfg_clk) and u_regs (core_clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request"]
reason = "level request flag of the four-phase handshake, synchronized by two flops in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "level acknowledge flag of the handshake, synchronized by two flops in the cfg domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.access_write", "u_cfg.access_address", "u_cfg.access_data"]
reason = "holding registers of the access, loaded before request rises and held until acknowledge has fallen, and read by the core only on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "read data held in the core from before acknowledge rises until the next access, and loaded into cfg_rdata only on the rising edge of the synchronized acknowledge"
