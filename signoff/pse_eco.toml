# Solver engine top after the kit update: the ECO on its signed-off database, with the ECO
# partition's views. The body below is the frozen configuration's, copied because an included
# file's [files] can't be replaced.
include = ["signoff/pse.limits.toml", "signoff/pse.bumps.toml"]
design = "designs/pse.json"

# The ECO resynthesizes nothing, so equivalence still starts from the frozen synthesized netlist.
[files]
synth = "build/pse/1_synth.v"
odb = "build/pse_eco/6_final.odb"
gds = "build/pse_eco/6_final.gds"

# Updated kit (make kit-update). Its LEF files equal the platform's, since the technology LEF
# states no capacitance, so there is no [platform]: naming them would make ir take the database's
# sheet resistances, which put M8 and M9 at 0.336 and 0.356 ohm against the kit's 0.401.
[[corner]]
name = "SS"
lib = ["build/kit_update/lib/asap7sc7p5t_*_SS_nldm_*"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit_update/lib/asap7sc7p5t_*_TT_nldm_*"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit_update/lib/asap7sc7p5t_*_FF_nldm_*"]
rcx = "build/kit_update/rcx_patterns.rules"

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
lef = "build/pse_partition_eco/views/pse_partition.lef"
gds = "build/pse_partition_eco/6_final.gds"
lib = { slow = "build/pse_partition_eco/views/pse_partition_slow.lib", typical = "build/pse_partition_eco/views/pse_partition_typical.lib", fast = "build/pse_partition_eco/views/pse_partition_fast.lib" }
# its power at the top comes from its own run, which is the ECO configuration's
report = "build/signoff/pse_partition_eco/report.json"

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

# The start still holds banned cells, which the updated Liberty no longer describes, so a logic
# comparison would read every path through one as changed. equiv and rtl judge the function.
[frozen]
start = "build/pse/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update's ECO keeps the top's ports, pins and outline as signed off"

# at least 90% of the frozen instances unmoved, the eight partitions among them; the start held
# the final's cells, less those added and plus those removed
[[goal]]
figure = "frozen_unmoved_share"
value = "1 - (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
min = 0.90

# No figure counts banned cells. scripts/banned_cells.py (make banned-cells) fails on any in either
# level's netlist, and one left in the layout has no Liberty in these corners, so the checks that
# read the final netlist can't run.
