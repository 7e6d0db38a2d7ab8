Seventh pass: the partition's multiplier operand and row-end drop, the clock-gate model, the top's routing
=========================================================================================================

This pass traced the top's unfinished detailed routing to its cause, rebuilt the partition with
fixes for the two physical misses of its sixth-pass sign-off (the multiplier operand tree and the
row-end drop) and ran its sign-off, and changed the clock-gate model that the RTL check had failed
on. Figures are at SS for setup and FF for hold with 5% derates, from the stage reports under
``build/<level>/`` unless a sign-off run is named.

Top detailed routing
--------------------

The top's route stage was run again on the sixth pass's repaired database (commit 814f826) as a
trial with ``detailed_route -verbose 1`` and 10 threads, so that its progress could be read. Global
routing ended with no overflow after 17 extra iterations (26.0% of the derated resources, 1,897,569
um of wire) and read -294.4 ps, where the repair stage before it had closed at 0.0 ps. The router's
markers then fell slowly, and each iteration took longer while using fewer threads:

========= ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
iteration 0        1        2        3        4        5        6        7        8        9        10
========= ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
markers   44,342   21,962   20,582   7,343    5,234    4,194    3,504    3,166    2,532    2,333    1,773
minutes   10.0     10.0     7.6      6.4      4.4      3.9      3.0      2.3      3.3      6.5      9.4
========= ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========

Iteration 11 left 1,477 markers, and iteration 12 was still running after 14 minutes with 2.7 of the
10 threads busy (cpu time 17:27 against 6:30 elapsed in iteration 10), which points at a few
crowded places. It was stopped after 98 minutes. A count of pins and cell area in 5 um bins of the
repaired database found them:

* 5,807 hold buffers, all BUFx2, of which 1,456 stand within 50 um of the west edge (870 in one 5 x
  25 um bin, with 233 input buffers, 508 pins). The pass-through and charge inputs have a minimum
  input delay of 0 at the mean register arrival, and their registers are clocked later than that
  mean, so each input bit carries a string of buffers.
* The eigenvalue tables' logic in the spine (x 190 to 260 um, y 200 to 215 um) at 80 to 94% of a
  bin's area and up to 481 pins in 25 um2.

A trial from the same placed database with the RVT delay cells (HB1xp67 to HB4xp67) freed for hold
repair at the top, 8 threads:

======================== ================== ==================
stage                    BUFx2 only         HB cells freed
======================== ================== ==================
clock tree               -75.3 / +7.0       -102.6 / +7.6
global route             -313.5 / -43.9     -268.6 / -45.8
repair                   -7.7 / +10.0       +0.1 / +10.0
global route 2           -415.0 / -20.5     -324.7 / -25.5
repair 2                 0.0 / +10.0        +0.1 / +3.7
cells after repair 2     50,942             49,203
hold cells               5,807              4,047 (HB4xp67)
hold cells, west 50 um   1,456              505
densest 5 um bin         508 pins           419 pins
======================== ================== ==================

Slack is setup (ps) / hold (ps).

The west edge left the list of crowded bins and the eigenvalue tables' logic stayed on it. The
change was taken into the flow (commit 34b149c). A detailed-routing trial on this database (8
threads) left 44,106 and 20,449 markers after its first two iterations (44,342 and 21,962 before),
16 minutes each beside the partition's runs, and was stopped, so its convergence is not known.

Partition rebuild
-----------------

Three changes went into one rebuild (``NUM_THREADS=5``, commits 0932124 and 8379524):

* The butterfly registers its coefficient as the nine radix-4 Booth digits of each w in stage A,
  in place of the raw 17-bit w. Synthesis had copied the digit decode into every row bit, which
  gave w_real_a[15] a fanout tree of 51, 29 and 35 loads (235 ps in two BUFx3 stages). The bench
  passes 8 of 8 with the same 35,136 cycles, and the partition came out smaller (30,449 cells
  placed against 32,914).
* An extra M5 pair just inside each of the four pin-side row ends, where the SRAM clock buffers and
  port registers stand up to 3.8 um of rail from a strap. A trial of the power stage showed 816 via
  stacks on each extra strap, as on the regular ones.
* The fences' clamp keeps a grouped cell two rows inside its strip. Global placement at 5 threads
  otherwise stopped with::

      [ERROR DPL-0017] cannot place instance u_exchange_port.xbar_out_valid$_SDFF_PN0_.

  The clamp had left that register on the east strip's south-west corner (155.594, 129.104 um),
  off the site grid and in the row that the SRAM halo cuts. A rerun of the same stage without the
  new straps failed the same way, so the straps were not the cause.

=================== ========== ============ ========== ========= ===================================
stage               WNS (ps)   TNS (ps)     hold (ps)  cells     note
=================== ========== ============ ========== ========= ===================================
global placement    -145.7     -121,105     -11.8      30,444    overflow 0.0998
placed              +0.1       0            -12.1      30,449
clock tree          -16.7      -451         +2.2       34,514
global route        -249.7     -58,009      -109.7     34,514
repair              0.0        0            -70.7      37,336
global route 2      -178.4     -44,766      -114.8     37,336
repair 2            -46.4      -469         -12.5      41,123    42 minutes, s1_imag_a[30] worst
route               -154.2     -22,592      -15.7      41,123    0 router markers (31 minutes)
route, extracted    -155.4     -17,183      -14.3      41,123    g_bank[5] wd_in[41] worst
=================== ========== ============ ========== ========= ===================================

The post-route repair stage then stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer12116/Y' and net
    'net12116' at grid (110295, 44745): found route to 1 pins, expected 13

The setup repair's rebuffering reads each net's tree from the incremental global route, which holds
the routed wires, and that route reached one of the net's 13 pins. Five ways round it were tried on
a scratch copy of the routed database:

1. Setup repair without buffering (``-skip_buffering``): the same error on the same net.
2. The net and its driver held dont_touch, and the command repeated: the same error.
3. The incremental route ended, the net's wires removed and the route started again: the same
   error.
4. The driver buffer removed and the command repeated: the repair moved on, stopped the same way on
   rebuffer12155 (4 pins), reached -73.8 ps, and stopped again on hold12539 (7 pins), whose removal
   stopped the global router (``GRT-0703 No segment was found in the routing that connects to the
   pin position``).
5. Extraction in a session of its own, as the kit-update ECO does it (extraction there had left
   zero-length pieces in the routed wires): the same error on the same net, also at 8 threads.

Repair with no incremental route at all stopped with a segmentation fault in ``repair_timing``.
The kit-update ECO's repair on the same routed database, which also works with the incremental
global route, ran through (below), so the difference between the two stages is the next thing to
read. The partition's final database of this pass was made from the routed one, without post-route
repair (``make final-partition final_from_partition=route final_stage_partition=5_2_route``), and
signed off as it stands.

Partition sign-off
------------------

``signoff run signoff/pse_partition.toml --record -j 5`` on that database (branch commits 0932124,
8379524 and e5a2dfa): FAIL. Bench, coverage, gate-level runs, equivalence, the RTL check (all six
items), crossings, DRC, LVS, routing, placement, grid and power pass. IR drop passes at 0.400% on
VDD and 0.402% on VSS (0.845% and 0.683% in the sixth pass), so its pending row goes. Open:

* Setup -155.4 ps at SS on 712 of 7,871 endpoints, u_pass_ctrl.transfer_phase into g_bank[5]'s
  wd_in, the write data that crosses into the banks combinationally, with no post-route repair
  behind it. Hold misses by 14.3 ps at FF on 5 endpoints (butterfly out1 into g_bank[1]'s wd_in)
  and 12.2 ps at SS on 2 (the Green store's scan path).
* Port skew 57.4 ps at SS (at most 46.9) on one register, xbar_out_valid, which the new clamp moved
  off its group's rows, and clock slew 68.2 ps at TT on 4 pins (bypass_a_data_q).

In the multiplier, the paths from the digit registers read -6.3 ps on this unrepaired database
(the sixth pass's repaired database read -34.0 ps from w_real_a[15]), and the worst M1 paths now
start at the x operand (s1_imag_a[32] into real_m1, -60.6 ps), by the flow's own timing of
``6_final`` with its SPEF.

Partition kit-update ECO
------------------------

``make kit-eco-partition NUM_THREADS=8`` on the rebuilt partition's final database (the routed one,
as above) ran through, although its repair also works with the incremental global route:

============================== ============== ==============
figure                         before repair  after the ECO
============================== ============== ==============
setup at SS, func (ps)         -182.8         -52.0
hold at FF, func (ps)          -15.0          +13.7
multiplier setup at SS (ps)    -103.6         -20.3
============================== ============== ==============

62 INVx1 SLVT cells were swapped for their LVT twins, no banned cell is left (``scripts/
banned_cells.py`` on the ECO netlist: 0 of 106,779 cells; the frozen netlist has 62), 60 frozen
cells moved and 595 fill cells were removed (99.38% of the frozen instances unmoved, 99.86% without
fill), and detailed routing ended with 0 markers after 26 minutes.

``signoff run signoff/pse_partition_eco.toml --record -j 8`` at commit c2c5ec5: FAIL. Frozen (99.85%
of instances unmoved), equivalence, the RTL check, DRC, LVS, routing, power and every gate-level run
pass, and IR drop passes at 0.400% (its pending row goes). Setup stays open at -52.0 ps on 260 of
7,871 endpoints (transfer_phase into g_bank[5]'s wd_in), and the clocks fail as in the frozen
partition (port skew 56.8 ps on xbar_out_valid, clock slew 68.3 ps on 4 pins).

Top on the rebuilt partition's views
------------------------------------

``make repair2-top NUM_THREADS=12`` at commit 535727d, with the rebuilt partition's views (from its
final database made from the routed one) and the delay cells for hold:

=================== ========== ============ ========== ========= ===================================
stage               WNS (ps)   TNS (ps)     hold (ps)  cells     note
=================== ========== ============ ========== ========= ===================================
global placement    -474.3     --           +4.0       39,768    overflow 0.0848
placed              -6.0       -10          +3.9       41,261
clock tree          -84.9      -1,118       +7.4       47,434    3,217 HB4xp67 hold cells
global route        -160.7     -25,075      -44.3      47,434    sixth pass: -313.5 ps
repair              0.0        0            -18.1      48,541
global route 2      -183.8     -11,893      -13.1      48,541    sixth pass: -415.0 ps
repair 2            +0.2       0            -19.7      48,885    3,899 hold cells, RSZ-0064
=================== ========== ============ ========== ========= ===================================

The tree stage put the partitions' clock pins at 222.8 to 318.7 ps at SS against a due time of
110.9 ps, so the partitions' flops are still clocked 112 to 208 ps after the spine's (C-8). Of the
hold cells, 489 stand within 50 um of the west edge after the tree and 503 after the second repair.
The second repair closed setup but left hold at -19.7 ps at FF (``RSZ-0064 Unable to repair all
hold checks within margin``), where the sixth pass's BUFx2 repair had reached +10.0 ps, so the
delay cells' hold repair needs a look before the top is routed. The top was not routed.

RTL check
---------

The partition's rtl check had failed on 2,100 registers' clocks, 2,303 next states, 592 SRAM inputs
and xbar_out_dest[3:0]. The clock-gate model was a falling-edge flop, which the check takes for a
plain register that only the RTL has, so every register behind the five gates had a clock that
differs. Modelled as a latch open while clk is low (commit 93e8326), the sixth pass's final
database passes all six items (3,485 next states, 3,483 clocks, 878 macro inputs, 81 outputs), as
does the ECO configuration's rtl check. Synthesis blackboxes the model, and both levels' synthesized
netlists came out identical. Bench, coverage, mutants (27 of 30, 16 of 20) and gate-level runs pass
on the changed RTL. The top's rtl check needs a routed top.

Not run
-------

The top was rebuilt only to its second repair stage, so it has no routed database, sign-off, flat
timing, IR sum or kit-update ECO from this pass.
The rebuilt partition's post-route repair stage stands as above, and its views were not given to a
top.
