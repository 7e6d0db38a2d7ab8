Fourteenth pass: the top's kit-update ECO routed through its stages, its clock-tree ends, the end of a solve
=============================================================================================================

The thirteenth pass left the top's kit-update ECO open: its Vt-swap stage stopped in detailed
routing on DRT-1231, and on the kit stage's database sign-off failed on setup, slew and the clock
tree's port skew and slew. This pass finishes the ECO by make, on the databases of the thirteenth
pass (partition and top of 2bc4801, and the ECO's kit stage, whose inputs did not change), and then
runs ``make signoff`` as one command.

Routing every net in the Vt-swap and electrical stages
------------------------------------------------------

The thirteenth pass's trial had shown that the Vt-swap stage passes pin access when every net's
wires are destroyed ahead of its detailed routing. The ECO's Vt-swap and electrical stages now run
the frozen flow's scripts unchanged behind a wrapper that does this (flow/pse/kit_reroute.tcl,
commit 25ca93a), so the frozen top's stamps stay valid. The Vt-swap stage (6_2_vt, 35 minutes at 8
threads) wrote the trial's database to the byte: 50 Vt swaps, 0 router markers, +5.1 ps at SS and
+5.4 ps of hold on the kit stage's extraction, and +5.1 ps again on its own extraction, read by the
electrical stage::

    kit_reroute: wires of 49971 nets destroyed ahead of detailed_route
    setup_wns_slow_ps 5.1   hold_wns_fast_ps 5.4   vt_swapped 50   router_violations 0

Clock-tree ends under the kit
-----------------------------

On the kit stage's database the port-register skew read 47.0 ps at SS (at most 46.85) on the
pass-through's east-stage registers and the clock slew 60.6 ps at TT (at most 60) on
u_crossbar.source_slot[59]. A probe of the tree showed where: the east stages hang on two BUFx8
leaf buffers with the longest leaf wires (clkbuf_leaf_288_clk, 12 loads, 85 ps of delay against
45 to 57 ps for other leaves), and the slot register sits at the end of a long wire behind a BUFx8
split buffer (13.3 fF, 67.0 ps at SS). The electrical stage now sizes up, after its own repair and
ahead of its legalisation, the driver of each clock pin over 62 ps at the slow corner and of each
port register more than 43.5 ps after the mean arrival (flow/pse/kit_clock.tcl). It is the only
corner the flow loads besides the fast one, and the kit stage's slews there read 1.107 times those
at TT. A first attempt with a skew target of 40 ps sized 65 leaf buffers and took hold from +5.4
to -8.2 ps before routing, so the target stays close to the limit. Sizing ahead of repair_design
stopped it with EST-0104 (inconsistent parasitics state), so the sizing waits for the stage's
legalisation. In the stage (6_3_drv)::

    round 1: clkbuf_split_124 BUFx8_ASAP7_75t_L -> BUFx10_ASAP7_75t_L
    round 1: clkbuf_partition_0 BUFx16f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L
    round 1: clkbuf_leaf_288_clk BUFx8_ASAP7_75t_L -> BUFx10_ASAP7_75t_L
    round 2: clkbuf_split_124 BUFx10_ASAP7_75t_L -> BUFx12_ASAP7_75t_L
    round 2: clkbuf_leaf_292_clk BUFx8_ASAP7_75t_L -> BUFx10_ASAP7_75t_L
    round 3: clkbuf_split_124 BUFx12_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L
    round 4: worst clock pin slew 61.85 ps, port registers +43.39 to -42.00 ps from the mean

The same stage inserted 8 buffers in the 13 nets over the slew limit. On its final database
``signoff run --only slack,electrical,clocks`` found 0 slew pins, port skew 43.5 ps at SS and clock
slew 56.5 ps at TT.

A second Vt-swap stage
----------------------

The electrical stage's routing of every net moved wires that no repair had seen. Its end report read
+5.5 ps, but its final extraction read -3.7 ps (sign-off: -3.665 ps on 2 endpoints). On the path
from u_crossbar.source_word[490] into dest_data[42], one 8-load net's wire to an OA22x2 input
came out 10 ps slower. A Vt-swap round on that final extraction reached +4.4 ps there and no
more, so a larger margin ahead of the routing was no option. The Vt-swap stage's own routing of
every net had given its slack back within 0.1 ps, since its swaps leave the guides as they are.
So a second Vt-swap stage (6_4_vt, flow/pse/kit_vt_routed.tcl, commit 878d63a) now extracts the
electrical stage's database in a session of its own, swaps Vt on that extraction and routes every
net again. It made 7 swaps (45 minutes, most of them in repair_timing on the endpoint it could not
take past +4.4 ps), and the final stage's own extraction reads +4.4 ps.

========== ========= ========= ========== ======== ========== ==================================
stage      WNS (ps)  TNS (ps)  hold (ps)  changes  markers    note
========== ========= ========= ========== ======== ========== ==================================
kit        -23.5     -222      8.6        90       0          thirteenth pass, stamp unchanged
vt         +5.1      0         5.4        50       0          every net routed again
drv        -3.7      -4.4      8.4        14       0          own extraction; 8 buffers, 6 clock
vt, again  +4.4      0         8.4        7        0          on the drv stage's extraction
final      +4.4      0         8.4        --       --         own extraction, filled
========== ========= ========= ========== ======== ========== ==================================

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3 SIGNOFF_CORES=5`` at commit 7f77459, as one
command, on the databases above (2 h 10 min; every flow stamp was up to date)::

    SIGNOFF PASS pse_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pse_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pse_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  banned_cells: 0 banned cells in 2 netlists (0 under pse counting every copy) against 27 banned masters
    signoff-partition: passed ... own-checks: passed, own-checks-eco: passed

The partition's, its ECO's and the frozen top's figures are those of the thirteenth pass. The top's
ECO reads setup +4.4 ps at SS and hold +8.4 ps at FF, 99.94% of the frozen instances unmoved (156
cells added, 608 resized, 31 moved), port skew 43.5 ps (u_pass_through.east_stage[75]), clock slew
56.5 ps at TT, worst slew 0.317 ns at SS, IR 1.456% and 1.730%, 736.1 mW, DRC on 563 windows and
16 of 16 gate-level runs. Its own checks::

    PASS  flat_timing/func/slow: setup 4.1 ps, hold 25.6 ps
    PASS  flat_timing/func/fast: setup 205.4 ps, hold 6.9 ps
    PASS  flat_timing/shift/slow: setup 5401.6 ps, hold 31.2 ps
    PASS  flat_timing/shift/fast: setup 5589.6 ps, hold 9.4 ps
    PASS  ir_flat_sum: 0.402% + 1.730% = 2.131% of the supply (at most 2.5%)
    PASS  slvt_share: 1632 of 49504 standard cells are SLVT, 3.3% (at most 25%)
    SCAN SHIFT PASS: 16 of 16 chains shift

Those of the frozen design all pass as in the thirteenth pass (flat timing +1.1 ps and +6.4 ps, IR
sum 2.128%, scan 4 of 4 and 16 of 16, four-state in 446 cycles, SLVT 3.2% and 2.8%, both floorplan
checks). signoff/pending holds no row. The timing figures rest on the SRAMs' typical-only view and
are estimates.

The end of a solve
------------------

The interface gave SOLVING's fall at the second clk edge after the one that takes the last
potential beat. The sequencer leaves the unload only when the partitions' unload done
(reads_finished) has arrived as well as the last credit, and that done waits for the partitions'
issue pipeline to drain. A monitor bound into the testbench in a scratch build (Verilator, with the
bench's 1 ns/1 ps timescale) logged, for every solve, the edges from the one that takes the last
potential beat (L)::

    workload seed 1 at 0.937 ns, seed 11 at 1.5 ns, swap seed 6, refill seed 5:
      SOLVING fell at edge L+6 (credit at L+1, reads_finished at L+5)
    stalls seed 2 at 0.937 ns, seed 21 at 1.2 ns (pot_ready low at the end):
      SOLVING fell at edge L+2

The interface now gives the fall, and SOLVE_COUNT's increment with it, at an edge from the second
to the sixth after L, the sixth when the unload runs at full rate to its end. No RTL changed. The
scratch build's first runs lacked the bench's timescale and failed on the pass-through; they were
discarded.

What is open and what was not run
---------------------------------

* Release 1.0 was not made: ``make handoff`` and a sign-off run with the release bars were not run.
* The plan's 40 ps placed reserve on the butterfly multiplier is not met (+3.7 ps at SS), and no
  level carries spare cells.
* The second Vt-swap stage spends most of its time in repair_timing on an endpoint that Vt swaps
  cannot take past +4.4 ps, against its 5 ps margin.
