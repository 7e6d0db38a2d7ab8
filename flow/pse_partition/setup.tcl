# pse_partition: hardened once, placed eight times

set design pse_partition
set rtl_files [concat $rtl/common/pse_pkg.sv \
  [lsearch -all -inline -not [lsort [glob $rtl/common/*.sv]] */pse_pkg.sv] \
  [lsort [glob $rtl/partition/*.sv]]]
set black_boxes {}
set keep_modules {}

set macro_names {fakeram_256x64 fakeram_256x128}
set macro_libs {}
set macro_lefs {}
# The SRAMs have a typical view only, which serves both corners
foreach macro $macro_names {
  lappend macro_libs $lib_dir/$macro.lib $lib_dir/$macro.lib
  lappend macro_lefs $lef_dir/$macro.lef
}

# Synthesis
set synth_macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]
set clock_period 937
set synth_args {-booth}
set abc_script abc_speed

# Constraints
set sdc_func $sdc_dir/pse_partition.func.sdc
set sdc_shift $sdc_dir/pse_partition.shift.sdc

# Floorplan
set core_utilization 0.52
# The outline was fixed at RTL freeze from 52% starting utilization (a 172.854 x 142.830 um die)
set core_size {171.774 141.750}
set core_extra_width 30.0
set core_margin 0.54
set pin_layer M5
set macro_halo {2.0 2.0}
set tap_distance 25

# Power grid
# M1 and M2 rails, M5 and M6 straps, the SRAMs' M4 pins reached from M5. The M6 straps are
# the partition's supply pins. M6 is the only horizontal layer over the SRAM columns, so the
# straps stay narrow: at 0.544 um every 3.6 um global routing overflowed in 2,427 gcells over the
# middle columns.
set grid_pin_layers M6

# The SRAMs' pins face the channels, so their clock buffers and port registers stand at the row ends
# beside the columns' halos, up to 3.8 um of 18 nm rail from the nearest M5 strap. One tree buffer
# there read 0.845% of drop. An extra M5 pair therefore stands just inside each of the four pin-side
# row ends (rows start at 19.278 and 105.192 um and end at 67.662 and 153.576 um). Their pitch is
# wider than the core, so each line gives one pair.
set grid_straps {
  M5 0.12 0.072 5.4 0.3
  M5 0.12 0.072 200.0 18.898
  M5 0.12 0.072 200.0 66.77
  M5 0.12 0.072 200.0 104.812
  M5 0.12 0.072 200.0 152.684
  M6 0.288 0.096 5.4 0.513
}
set grid_connects {
  {-layers {M1 M2}}
  {-layers {M2 M5}}
  {-layers {M5 M6}}
}
set macro_connects {
  {-layers {M4 M5}}
}

# Routing
set min_routing_layer M2
set max_routing_layer M6
set signal_layers $min_routing_layer-$max_routing_layer
set layer_adjustment 0.25
set clock_layers M4-M6
# The tree's wires are estimated on M5, where it is routed, in place of the platform's 51 ohm/um
set clock_wire_layer M5

# Placement
set place_density 0.60
# repair_design splits every signal net over 16 loads by location. The conflict buffer's entry
# selects were leaf nets of 36 to 39 loads spread over 33 x 43 um: one routed 164 um long, read
# 63.6 ps of wire delay and 195.6 ps of slew at its far pin, and post-route repair, estimating
# its changed nets from placement, read the path +37.6 ps better than routing left it (design
# review C-27). The clock tree's leaves are built by the tree builder, at 20 sinks at most.
set max_fanout 16
set scan_chains 4
set scan_stripe 10.0

# Clock tree and repair
# Hold inside the partition reads a few ps worse in flat timing than alone, so it keeps a margin.
set hold_margin 15
