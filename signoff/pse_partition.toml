# Solver partition, hardened once and placed eight times
include = "signoff/pse_partition.limits.toml"
design = "designs/pse_partition.json"

[files]
synth = "build/pse_partition/1_synth.v"
odb = "build/pse_partition/6_final.odb"
gds = "build/pse_partition/6_final.gds"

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
