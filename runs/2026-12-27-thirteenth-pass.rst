Thirteenth pass: the register port's capture at reg_rst_n, the top's ECO stages, flat setup out of the partitions
==================================================================================================================

The top is laid out again from its synthesis with the register port's mend, on the same partition,
and both levels and their kit-update ECO are signed off again. The machine's build cache was empty
at the start, so every database here was rebuilt by make from the commits named below.

Register port at reg_rst_n
--------------------------

At reg_rst_n the host lowers reg_req without an acknowledge, and once reg_req is low the fields are
free. The reg_clk side acted in IDLE on the request registered one edge earlier (request_seen) and
took reg_write, reg_addr and reg_wdata from the pins at that later edge. With reg_rst_n falling
between the edge that registers a table write's reg_req and the next one, the reset is still in its
two-flop synchronizer at that next edge, so the port captured whatever the host drove there and passed
it to the clk domain: a WALL write that no access requested, while the requested write was lost.

The port now takes a request and its fields only while reg_req is still high at the capture edge
(request_seen && reg_req && !acknowledge_sync, commit 376d442). The testbench's crossing run has a
test for it (commit 3b99d77): reg_rst_n falls at three points of the reg_clk cycle before the table
write's reg_req is registered, and the host then lowers reg_req and drives WALL = 1. In Verilator the
port before the mend fails all six trials (WALL reads 1), and the mended port passes seeds 8, 9, 21
and 1234.

The top's kit-update ECO after routing
--------------------------------------

The twelfth pass's top ECO repaired at +30 ps on its estimates, routed every net again along its
guides, and read -8.5 ps at sign-off with 2 pins over the slew limit: the same effect that the frozen
flow answers with its Vt-swap and electrical-repair stages on the routed database's own extraction.
The top's ECO now runs those two stages after its kit stage, on the updated kit, and a final stage
that fills it (make kit-eco-top: 6_1_kit, 6_2_vt, 6_3_drv, 6_final; commit 5482093). The stages
read the updated kit's LEFs, Liberty and RC through FLOW_KIT in flow/lib/flow.tcl. The partition's
ECO keeps its single stage. Before the top's run, the three stages were run once in kit mode on the
partition's ECO database as a smoke test: the Vt-swap stage took it from +4.1 to +5.3 ps with 2
swaps and 6 nets routed again, the electrical stage found nothing to size, and the final stage
filled and extracted it.

Flat setup out of the partitions
--------------------------------

The twelfth pass's flat timing read -2.1 ps on one path out of u_part4 (xbar_out_valid into
u_crossbar.source_target[42]), which the top read met through the partition's view. As for hold
into the partitions (design review C-33), the top's setup repair now puts 43 ps of setup
uncertainty (the SDC's 28 plus 15) on the clock pins of the registers that the partitions' outputs
reach, 688 pins in this top, for the repair alone (flow/lib/repair.tcl,
with_block_setup_uncertainty, in the clock-tree, repair, post-route repair and Vt-swap stages).

The partition, rebuilt
----------------------

``make gds-partition views-partition kit-eco-partition`` from an empty build folder at the commits
up to 2bc4801 (4 threads to routing, 5 after, as pinned) gave the eleventh pass's stage figures
again (routed -14.9 ps, final +1.1 / +8.8 ps, ECO +4.1 / +14.5 ps, 99.96% of frozen cells
unmoved). Global placement was run twice, since flow/lib/flow.tcl changed while it ran, and both
runs wrote the same database to the byte. The partition's placed database reads the butterfly
multiplier's worst setup at +3.7 ps at SS (the design's worst +0.8 ps), against the plan's 40 ps
reserve. ``signoff run --record`` at 2bc4801 gives **SIGNOFF PASS** for the partition (28 checks)
and for its ECO (29 checks) with the same figures as before, and runs/signoff.csv did not change.

The top, laid out again
-----------------------

``make gds-top`` at 2bc4801, 8 threads, 2 h 36 min from floorplan to GDS:

=========== ========= ========== ========== ========= ======= ===============================
stage       WNS (ps)  TNS (ps)   hold (ps)  overflow  SLVT    note
=========== ========= ========== ========== ========= ======= ===============================
gpl         -442.4    -77,708    2.4        0.0958    0.0%    twelfth pass -272.9
placed      -3.5      -4         2.4        --        0.9%    twelfth pass -12.7
clock tree  -98.3     -5,663     5.1        --        1.4%    -116.4
grt         -107.5    -11,901    -13.1      --        1.4%
repair2     0.0       0          10.0       --        1.8%
routed      -85.6     -1,662     0.1        --        1.8%    0 router markers; -40.0 before
eco         -24.9     -127       6.4        --        2.7%    1,539 nets changed
vt          5.1       0          6.4        --        2.8%    21 Vt swaps
drv         5.2       0          6.4        --        2.8%    4 buffers for 3 slew pins, 7 nets
final       4.1       0          6.4        --        2.1%    own extraction
=========== ========= ========== ========== ========= ======= ===============================

At the routed stage the worst path was u_crossbar.source_word[216] into dest_data[280] (-85.6 ps),
through an AND4x1 SLVT driving a 16 fF wire at 177 ps of slew, which the post-route repair sized.
The top's floorplan check passes (16 chains of 71 to 2,627 flops, the 512 pass-through bits in
the order of doc/pass_through_pins.csv).
