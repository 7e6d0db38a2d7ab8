# pse: top level with eight placed copies of pse_partition

set design pse
set rtl_files [concat $rtl/common/pse_pkg.sv \
  [lsearch -all -inline -not [lsort [glob $rtl/common/*.sv]] */pse_pkg.sv] \
  [lsort [glob $rtl/partition/*.sv]] [lsort [glob $rtl/top/*.sv]]]
set black_boxes {pse_partition}
set keep_modules {}

# The partition's views come from its final database, and in the kit-update ECO from the
# partition's own ECO (FLOW_BLOCK_VIEWS)
set block_views $::env(FLOW_BLOCKS)/pse_partition/views
if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
  set block_views $::env(FLOW_BLOCK_VIEWS)
}
set macro_names {pse_partition}
set macro_libs [list $block_views/pse_partition_slow.lib $block_views/pse_partition_fast.lib]
set macro_lefs [list $block_views/pse_partition.lef]

# Synthesis
# The partition is a black box here, but the SRAM wrappers among the RTL files name the kit's macros.
set synth_macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]
set clock_period 937
set synth_args {}
set abc_script abc_speed

# Constraints
set sdc_func $sdc_dir/pse.func.sdc
set sdc_shift $sdc_dir/pse.shift.sdc

# Floorplan
# Partitions stand in two rows of four with plain channels between them, and the spine
# between the rows holds the top's logic.
set die_margin 5.0
set channel_width 10.0
# The south ports' buffers stand in margin rows this far either side of their channel's foot
set south_port_reach 20.0
# and each input buffer drives its wire up the channel, about 150 um on M7 with no row for a
# repeater on the way: BUFx2 there gave 350 to 360 ps of slew at SS at the wires' spine ends in the
# eleventh pass's routed top (at most 320)
set south_input_buffer BUFx12f_ASAP7_75t_R
# Each south output's last spine driver stands in these rows at its channel's head (its wire then
# runs only down the channel), within this reach of the channel's centre line: at 20 um the
# register port's heads would overlap the charge port's fence
set south_head_buffer BUFx12f_ASAP7_75t_R
set south_head_rows 8
set south_head_reach 10.0
set spine_height 80.0
set core_margin 1.08
set pass_stage_distance 150.0
set pass_region_width 10.0
set stream_region_width 20.0
set side_pin_layer M4
set south_pin_layer M5
# The channels lose their rows to the halo, so no short row is left without a tap. The 1.9 um in y
# keeps the same rows as 2.0 but lets the M5 straps reach the spine's first VDD rail, 2.02 um from
# the south partitions: at 2.0 its via stacks fell 3 nm inside the grid's keep-out and pdngen left
# that 729 um rail on one stack (107 mV of drop at its east end).
set macro_halo {5.0 1.9}
set tap_distance 25

# Power grid
# M5 and M6 straps run in the spine only, M7 joins the partitions' M6 pins to M8, and M8 and M9
# carry power over the whole die. Sign-off draws each partition's 127 mA at its pins' centre line,
# so the current climbs to M7 there and crosses sideways on M8 to the nearest bump column. With a
# 1.6 um strap of each rail every 8 um on M8 and M9 and feed points on one strap a pad, the ninth
# pass read 2.95% of drop. M8 now carries 1.98 um of each rail every 6 um and M9 1.98 um every 8 um
# (M8 and M9 are at most 2 um wide, and 1 um apart at that width), and two more M7 pairs stand
# either side of every partition's centre line (offsets 87.115 to 92.471 um, a partition pitch
# apart). The M9 straps stand 4 um either side of their rail's bump columns (VSS columns at
# 25.74 + 40k um from the die's origin, VDD at 45.74 + 40k), so that each 16 um pad lands on two.
# A copy of the ninth pass's floorplan with this grid, the feed points of scripts/bump_sources.py
# and the partitions at their signed-off power read 1.40% on VDD and 1.70% on VSS.
set grid_pin_layers M9
set grid_straps {
  M5 0.12 0.072 5.4 0.3
  M6 0.288 0.096 5.4 0.513
  M7 0.544 0.256 11.427 9.998
  M7 0.544 0.1 182.832 87.115
  M7 0.544 0.1 182.832 88.415
  M7 0.544 0.1 182.832 91.171
  M7 0.544 0.1 182.832 92.471
  M8 1.98 1.02 6.0 2.92
  M9 1.98 2.02 8.0 3.67
}
set grid_connects {
  {-layers {M1 M2}}
  {-layers {M2 M5}}
  {-layers {M5 M6}}
  {-layers {M6 M7} -cut_pitch 0.078}
  {-layers {M7 M8}}
  {-layers {M8 M9} -cut_pitch 0.114}
}
set macro_connects {
  {-layers {M6 M7} -cut_pitch 0.078}
}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set signal_layers $min_routing_layer-$max_routing_layer
set layer_adjustment 0.25
# The south row is closed below M7 for the global router (set_routing_adjustments), so the south
# pins' wires climb to the spine on M7, as the floorplan plans. On the lower layers 22 of them read
# up to 0.50 ns of slew at SS in the ninth pass.
set closed_row_layers {M2 M3 M4 M5 M6}
set clock_layers M4-M7
# The tree's wires are estimated on M5, where it is routed, in place of the platform's 51 ohm/um
set clock_wire_layer M5

# Placement
# After repair the register port's read multiplexer, the potential port and the eigenvalue tables
# filled 85 to 96% of 5 um bins, where detailed routing stalled (823 markers after nine iterations
# of up to 9 minutes each), while the top's cells cover a tenth of the free area. Global placement
# therefore aims lower. A site of padding beside each cell crashed the detailed placer in
# checkPadding here, so there is none.
set place_density 0.45
# Long wires get repeaters at placement: without the bound a 280 um wire to scan_out[13] kept one
# BUFx16f and 797 ps of slew. The bound stays above a south pin's climb to the spine (150 to 160 um
# routed, up a channel without rows), since at 150 um each repair stage put one more repeater on
# those wires at their spine end, where it shortens nothing: five in a row on rst_n in the
# eleventh pass, whose post-route repair then routed that net again over 503 um (-134.4 ps).
set max_wire_length 200
# repair_design splits every signal net over 16 loads by location, as in the partition. Of the 64
# pins over the slew limit at SS in the sign-off of the top of commit 18f95ce, 39 sat behind two
# BUFx10 leaf nets of 40 and 63 loads.
set max_fanout 16
# Nine more sat on one tie cell's net, which reached 21 pins across the reciprocal unit (worst
# 0.62 ns at its remainder registers' D pins), so each load gets a tie cell of its own
set tie_separation 0
set scan_chains 16
set scan_stripe 10.0
# The partitions' own chains join the top's chains of clk whole
set scan_block_chains $::env(FLOW_BLOCKS)/pse_partition/scan_chains.txt
set scan_block_clock clk

# Clock tree and repair
set hold_margin 10
# Paths into the partitions are repaired with 28 ps of hold uncertainty at their clock pins (the
# SDC's 8 plus 20): flat timing read those paths 15 to 16 ps worse than the top through the
# partition's view (flow/lib/repair.tcl, repair_hold)
set block_hold_uncertainty 28
set block_clock_pin clk
# Paths out of the partitions are repaired with 43 ps of setup uncertainty at the capturing
# registers' clock pins (the SDC's 28 plus 15), since flat timing read one of them 7.6 ps or more
# worse than the top through the view (flow/lib/repair.tcl, with_block_setup_uncertainty)
set block_setup_uncertainty 43

# Hold repair at the top may use the RVT delay cells, which the kit's *xp* pattern bars. With
# BUFx2 alone the repaired top held 5,807 hold buffers, 1,456 of them within 50 um of the west
# edge on the pass-through inputs, where detailed routing crowded. With HB4xp67 the same stages
# needed 4,047, 505 of them there. Synthesis keeps the kit's list.
if {[namespace exists ::ord]} {
  set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells {*xp*_ASAP7*}]
  foreach lef $cell_lefs {
    set handle [open $lef]
    foreach {line name} [regexp -all -inline -line {^MACRO (\S+)} [read $handle]] {
      if {[string match *xp*_ASAP7* $name] && $name ni $hold_cells} {
        lappend dont_use_cells $name
      }
    }
    close $handle
  }
}
