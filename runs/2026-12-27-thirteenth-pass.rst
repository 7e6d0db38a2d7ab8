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

Sign-off of the top
-------------------

``signoff run signoff/pse.toml --record`` at 2bc4801 (-j 6, 77 minutes beside the top's ECO) gives
**SIGNOFF PASS**, 29 checks::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed      slew/func/SS: 0 pins over; worst _35009_/B 0.3099 ns
    PASS  clocks       16 of 16 items passed      port_skew/func/SS/clk 0.043005 ns (at most 0.04685)
                                                  slew/func/TT 56.446 ps (at most 60)
    PASS  ir           2 of 2 items passed        drop/VDD 1.4527 %, drop/VSS 1.7261 % (at most 1.9)
    PASS  drc          3 of 3 items passed        the deck ran on 563 of the die's 2812 windows
    PASS  gatesim      16 of 16 items passed
    SIGNOFF PASS pse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +5.2 ps at SS and hold +6.4 ps at FF, 733.6 mW. The port skew (43.0 ps) and the clock slew
(56.4 ps) are met with less room than in the twelfth pass (27.3 and 37.2 ps).

The project's own checks on the frozen design all pass: the floorplan checks of both levels, scan
shift through the partition's 4 chains and the top's 16, the four-state run (every control output
known 446 cycles after reset), the clock reports (the top's clk registers at 175.1 to 537.8 ps, mean
488.6 ps, at SS), the SLVT shares (partition 3.2%, top 2.8%), the IR sum (0.401% + 1.726% = 2.128%)
and flat timing::

    PASS  flat_timing/func/slow: setup 1.1 ps, hold 22.3 ps
    PASS  flat_timing/func/fast: setup 202.9 ps, hold 6.4 ps
    PASS  flat_timing/shift/slow: setup 5411.6 ps, hold 29.8 ps
    PASS  flat_timing/shift/fast: setup 5518.4 ps, hold 6.4 ps

The setup margin on the partitions' outputs took the flat miss out of u_part4 from -2.1 to +1.1 ps
(the flat worst path).

The top's kit-update ECO
------------------------

The kit stage (6_1_kit, 48 minutes) swapped 90 INVx1 SLVT cells for their LVT twins and read
-30.1 ps at SS before its repair and -23.5 ps after it, routed, on its own extraction (99.94% of
the frozen cells unmoved, 919 nets changed, 0 router markers). The Vt-swap stage then reached
+5.1 ps with 50 swaps (one resize swapped back) and stopped in detailed routing of the swapped
cells' nets::

    [ERROR DRT-1231] Pin u_eigen_tables.g_y\[13\].entry\[3\]$_DFF_P_/D does not have access point

The kit stage itself met this error when it kept the untouched nets' wires, and routes every net
again for that reason. The frozen top's Vt-swap stage, which also keeps them, routed. As a trial
outside make, the same stage was run on the kit stage's database with every net's wires removed
before its detailed routing (a wrapper around detailed_route in a scratch folder, not in the
tree): it passed pin access, routed in 40 minutes at 8 threads with 0 router markers, and its
stage report reads +5.1 ps at SS and +5.4 ps of hold after 50 Vt swaps. Routing every net again in
the ECO's Vt-swap and electrical stages is therefore the next fix. It is not in the flow yet, and
the trial's database was not signed off.

To sign the kit stage's database off all the same, the ECO's final stage was run by hand on it
(``FLOW_FROM=6_1_kit openroad -no_init -exit flow/final.tcl`` with the kit-eco-top stages'
environment, then ``flow/stream_gds.sh``), outside make. ``signoff run signoff/pse_eco.toml
--record`` at 2bc4801 on it (-j 12)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 15 pins over; worst _37037_/A2 0.3702 ns (at most 0.32)
    FAIL  slack        28 of 30 items passed
            fail setup/func/SS: -0.023505 ns (at least 0), u_crossbar.source_word[222]$_DFF_P_/QN to
                 u_crossbar.dest_data[30]$_DFF_P_/D; 27 of 17502 endpoints miss, by 0.2171 ns in all
            fail output_setup/func/SS: -0.006007 ns (at least 0), u_pass_through.east_stage[18]$_DFF_P_/QN to pass_out[18]
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.047006 ns (at most 0.04685), u_pass_through.east_stage[40]$_DFF_P_/CLK
            fail slew/func/TT: 60.555 ps (at most 60), u_crossbar.source_slot[59]$_DFF_P_/CLK
    PASS  drc          3 of 3 items passed        the deck ran on 563 of the die's 2812 windows
    PASS  frozen, gatesim (16 of 16), equiv, lvs, routing, ir, levels, bench, coverage, mutants
    SIGNOFF FAIL pse_eco (not signed off): 27 passed; failed: slack, clocks, electrical

The setup and slew misses are those that the Vt-swap and electrical stages are there to take. The
clock misses are new: the frozen top leaves 43.0 ps of port skew and 56.4 ps of clock slew against
46.85 and 60, and the kit's 8% more capacitance on M2 to M5 takes both over, while no ECO stage
repairs the clock tree. The gate-level runs from start state seed3, which stopped on the exchange
port's assertion in the twelfth pass's ECO, pass on this netlist. That assertion starts after the
first low rst_n at the partition's pin, which a netlist's random start can give before the real
reset, while the crossbar's and the potential port's assertions wait for 8 low cycles in a row; the
partition's RTL is left as it is here.

The project's own checks on the ECO (``make own-checks-eco``'s targets, one at a time)::

    FAIL  flat_timing/func/slow: setup slack -23.5 ps, TNS -223.1 ps
    PASS  flat_timing/func/fast: setup 197.3 ps, hold 6.7 ps
    PASS  flat_timing/shift/slow: setup 5319.6 ps, hold 30.3 ps
    PASS  flat_timing/shift/fast: setup 5589.4 ps, hold 9.3 ps
    PASS  slvt_share: 1275 of 35061 standard cells are SLVT, 3.6% (partition ECO)
    PASS  slvt_share: 1575 of 49496 standard cells are SLVT, 3.2% (top ECO)
    SCAN SHIFT PASS: 4 of 4 chains shift (partition ECO), 16 of 16 chains shift (top ECO)
    PASS  ir_flat_sum: 0.402% + 1.730% = 2.131% of the supply (at most 2.5%)

Both changed scripts were seen to fail on a bad input: ``flat_timing.sh`` with FLAT_KIT naming a
missing file (``FAIL  flat_timing: cannot run: the kit ... is missing``), and ``ir_flat_sum.py
--eco`` on the frozen reports (``FAIL  ir_flat_sum: cannot run: ... is a report of
'pse_partition', not of pse_partition_eco``).

What is open and what was not run
---------------------------------

* The top's kit-update ECO: its Vt-swap stage's DRT-1231 (a trial that routes every net again
  routed cleanly, above), then its electrical stage, and the clock tree's port skew and slew under
  the kit. None of these is in the flow or signed off.
* ``make signoff`` was not run as one command. Its steps ran one target at a time from one checkout,
  with the ECO's final stage by hand as above, so release 1.0 has not been made.
* The plan's 40 ps placed reserve on the butterfly multiplier is not met (+3.7 ps at SS), and no
  level carries spare cells.
* The pot_valid bubble figure of the interface (only in the 16 cycles after pot_ready was low) was
  taken from the observed unloads; a probe of the stalls, workload, swap and refill runs saw no
  bubble with pot_ready high at all, and the credit loop's exact bound was not derived.
