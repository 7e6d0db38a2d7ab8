# Solver partition after the kit update: the ECO on its signed-off database. The body below is
# the frozen configuration's, copied because an included file's [files] can't be replaced.
include = "signoff/pse_partition.limits.toml"
design = "designs/pse_partition.json"

# The ECO resynthesizes nothing, so equivalence still starts from the frozen synthesized netlist.
[files]
synth = "build/pse_partition/1_synth.v"
odb = "build/pse_partition_eco/6_final.odb"
gds = "build/pse_partition_eco/6_final.gds"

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
sdc = ["constraints/pse_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_partition.shift.sdc"]

# Every port is registered inside, and the top keeps its wire within the outside share.
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "tied to the partition number at the top and constant while the clock runs"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched after global placement; test_mode, which opens every clock gate for shift, is compared at 0 as in mission mode"

# The odd twiddle entries above 8 are never addressed. The x and y passes read even entries
# (2 times the bin step), the z passes multiples of 4, the split 16, the re-pack 0, and the
# z multiply 0 to 7, so no legal solve can reach these case items.
[[coverage.exclude]]
module = "pse_twiddle_rom"
text = ["5'd9:", "5'd11:", "5'd13:", "5'd15:", "5'd17:", "5'd19:", "5'd21:", "5'd23:", "5'd25:", "5'd27:", "5'd29:", "5'd31:"]
reason = "twiddle entries that no phase addresses: odd entries above 8"

# The slot's top bit is checked by the exchange port's assertion only. An exchange writes at the
# landing address that the partition's own order gives, and a load's column fits in ten bits.
[[allow]]
what = "unread_input"
names = ["xbar_in_index[10]"]
reason = "top bit of the inbound slot, read only by the assertion that checks the exchange order"

# The start still holds banned cells, which the updated Liberty no longer describes, so a logic
# comparison would read every path through one as changed. equiv and rtl judge the function.
[frozen]
start = "build/pse_partition/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update's ECO keeps the partition's abstract, which the top was built against"

# at least 90% of the frozen instances unmoved; the start held the final's cells, less those
# added and plus those removed
[[goal]]
figure = "frozen_unmoved_share"
value = "1 - (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
min = 0.90

# No figure counts banned cells. scripts/banned_cells.py (make banned-cells) fails on any in either
# level's netlist, and one left in the layout has no Liberty in these corners, so the checks that
# read the final netlist can't run.
