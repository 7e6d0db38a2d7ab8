# Solver engine top: spine, crossbar, sequencer, register port and the eight partitions
include = ["signoff/pse.limits.toml", "signoff/pse.bumps.toml"]
design = "designs/pse.json"

[files]
synth = "build/pse/1_synth.v"
odb = "build/pse/6_final.odb"
gds = "build/pse/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pse.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse.shift.sdc"]

# test pins
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# memories inside the partition and the partition itself
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "pse_partition"
lef = "build/pse_partition/views/pse_partition.lef"
gds = "build/pse_partition/6_final.gds"
lib = { slow = "build/pse_partition/views/pse_partition_slow.lib", typical = "build/pse_partition/views/pse_partition_typical.lib", fast = "build/pse_partition/views/pse_partition_fast.lib" }

# register port
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable register is 16 bits or narrower, and bits a register does not define ignore writes (interface, register map)"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, asserted asynchronously and synchronized in u_reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "register port reset pin, asserted asynchronously and synchronized in u_reset"

# scan data in mission mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "the scan ports' setup is cut in mission mode, where scan_en is held at 0 and no chain samples SI; scripts/flat_timing.sh proves the cut through the partitions' scan_in pins"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level"]
reason = "request level of the four-phase handshake, reg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.acknowledge_level"]
reason = "acknowledge level of the four-phase handshake, clk into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write", "u_register_port.held_addr", "u_register_port.held_wdata"]
reason = "held by the reg_clk side from the request until the acknowledge falls, and copied once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
reason = "written once per access before the acknowledge rises, and copied into reg_rdata once the synchronized acknowledge is seen"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the sixteen chains are stitched after global placement; test_mode, which opens every clock gate for shift, is compared at 0 as in mission mode"
