Ninth pass: post-route repair along the old routes, a fanout bound, and the top's first sign-off since fd6e787
=============================================================================================================

This pass found why the partition's post-route repair read its worst paths met and routing left
them missed, changed how that stage routes, bounded signal fanout in both levels' repair, and
signed off a top rebuilt on the eighth pass's partition. Figures are at SS for setup and FF for
hold with 5% derates, from the stage reports under ``build/<level>/`` unless a sign-off run is
named.

Why the post-route repair did not hold (design review C-27)
-----------------------------------------------------------

On the eighth pass's final partition (4f830bb) with its own SPEF, the worst path
(u_exchange_port.in_index[0] into the conflict buffer's entry_data[1][88], -26.1 ps) spends 63.6 ps
in one wire: the leaf net of place5164 (BUFx10), one of the conflict buffer's entry selects, with
39 loads spread over 33 x 43 um (x 30.5 to 63.4 um, y 94.2 to 137.2 um). Its routed wire is
164.3 um long (M2 39.2 um, M3 98.4 um, M4 25.1 um, M5 1.5 um), 29.9 fF and 9.1 kohm in all, and the
far load (_49664_/C) sees 195.6 ps of slew, so the OA211 after it takes 119.5 ps. On placement
estimates the same database reads that path's end at +61.9 ps. Post-route repair reads the routed
parasitics, but every net that it changes, a Vt swap's neighbours included, falls back to the
estimate, so it read these paths met after small changes. In the kit-update ECO of 4f830bb, 11 Vt
swaps took the estimate from -40.0 ps to +0.014 ps, and the routed result read -37.6 ps.

The stage also ran a fresh global route of every net after destroying the wires, the clock's too,
which moved the SRAM inputs' hold by 15 to 30 ps.

Post-route repair along the old routes (commit 18f95ce)
-------------------------------------------------------

``flow/route_eco.tcl`` now extracts in a session of its own, keeps the wires as the global router's
usage through repair (``global_route -start_incremental``), removes only the changed nets' wires
(by footprint, so Vt swaps keep theirs) and routes every net again along its global route, as the
kit-update ECO does. In the partition the changed nets are estimated on M2's resistance and
capacitance; setup repair aims 10 ps high and hold keeps the level's margin.

On the eighth pass's routed partition (4f830bb, ``5_2_route``, ``NUM_THREADS=3``, scratch build):

============================ ================ ================ ===========
                             setup (ps)/TNS   hold (ps)        cells
============================ ================ ================ ===========
routed, extracted            -41.4 / -3,951   -15.0            34,435
old stage (eighth pass)      -26.1 / -420     -6.3             38,937
new stage, one round         -27.5 / -109     +8.4             34,915
new stage, second round      -10.7 / -46      +11.4            34,958
============================ ================ ================ ===========

The first round changed 1,112 nets (the old stage 9,441) and routed with 0 markers in about 26
minutes. Hold now holds through routing (repair's +15 ps became +8.4 ps). Setup did not: both rounds
left the worst path on another entry select (place4843, BUFx8_SL, 36 loads, 51.8 fF, 181 ps into
its far OA211), which repair again read met on its estimates.

A fanout bound in repair (commit 38aacf5)
-----------------------------------------

The selects' loads are the conflict buffer's entry registers, so the leaf nets are wide because
each drives loads from the whole group. ``flow/lib/flow.tcl`` now sets a level's ``max_fanout``
with the constraints (flow only, not in the SDC), and both levels set 16, so that repair_design
splits every signal net over 16 loads by location. A ``repair_design -max_wire_length 50`` on the
placed partition was tried first on a copy: 1,496 buffers in 1,217 nets and -51.9 ps at placement,
so it was not used.

The partition was rebuilt from synthesis with the bound (``NUM_THREADS=4`` through routing, 5 from
the post-route repair, scratch build at 38aacf5; commit 9e03d09 after it changes top-only code):

====================== ======================== ========================
stage                  eighth pass (4f830bb)    ninth pass (38aacf5)
====================== ======================== ========================
placed                 +0.1 / -12.1, 30,449     +0.8 / -12.6, 30,937
nets over 16 loads     472                      7 (clocks and scan_en)
clock tree             -17.1 / +3.2, 33,645     -39.6 / -1.8, 34,070
global route           -59.1 / -20.0            -70.2 / -16.8
repair 2               +0.1 / +15.0, 34,435     +0.2 / +15.0, 34,720
routed, extracted      -41.4 / -15.0            -8.7 / +1.5
post-route repair      -26.1 / -6.3, 38,937     **+4.0 / +10.9, 34,891**
final                  -26.1 / -6.3             +4.0 / +10.6
====================== ======================== ========================

Slack is setup (ps) / hold (ps), then cells. The post-route repair changed 423 nets and routed with
0 markers (1,494 s). A second round on it (``FLOW_FROM=5_3_eco``) stopped after 100 s in
rebuffering (RSZ-0074, a global route that reaches 2 of a net's 3 pins), so the flow keeps one round.

Partition sign-off: SIGNOFF PASS
--------------------------------

``signoff run signoff/pse_partition.toml --record -j 5`` on that partition, from a worktree at
commit 72992e2 (the flow of 9e03d09, with the partition's slack and electrical rows taken out of
signoff/pending): **SIGNOFF PASS pse_partition**, 28 checks pass, none open. A first run, started
at 38aacf5, had passed slack and electrical and failed them only on those two stale pending rows;
it was stopped and run again without them. The database was built with the flow of 38aacf5; the
commits after it change only top-level code (the tie cells, the pending list), but flow/floorplan.tcl
is an input of every partition stage, so ``make`` at a later commit builds the partition again
(``make route-partition NUM_THREADS=4`` then ``make gds-partition views-partition NUM_THREADS=5``
is how this one was run).

=================== ==============================================================================
check               figure
=================== ==============================================================================
slack               setup +4.0 ps at SS, hold +10.9 ps at FF, both modes, 15,912 timed endpoints
clocks              port-register skew 29.9 ps at SS (at most 46.9), clock slew 53.9 ps at TT
                    (at most 60)
electrical          every pin within Liberty's slew and capacitance limits
power, IR           87.9 mW (workload, TT); IR 0.400% VDD and 0.401% VSS (at most 0.6%)
DRC, LVS, routing   pass (DRC on 54 of 270 windows)
mutants             26 of 30 and 17 of 20, the same survivors as C-23
gate-level, RTL     pass, both netlists
=================== ==============================================================================

The project's own checks on it: ``scripts/check_floorplan.py`` 8 of 8 (52.5% at start, 4 chains of
875), ``scripts/slvt_share.py`` 3.2% (1,112 of 34,891 cells), ``scripts/scan_shift_sim.py`` 4 of 4
chains shift, ``scripts/clock_report.py`` registers 214.7 to 412.8 ps at SS (mean 361.9 ps).

The top on the eighth pass's partition (commit 18f95ce)
-------------------------------------------------------

The top rebuilt from its floorplan on the 4f830bb partition's views (commit ae93053's flow for the
stages up to routing, ``NUM_THREADS=9`` then 8) routed with 0 markers in 2,018 s and read -74.5 ps
and -3.4 ps once extracted. Its post-route repair, the first run of the new stage at the top, added
245 buffers for slew and wire length, 12 for setup and 107 for hold, resized 327 cells, changed
1,096 nets and left -15.2 ps (TNS -278 ps) and +4.3 ps with 0 markers (49,428 cells).

``signoff run signoff/pse.toml --record -j 5`` on it (worktree at 18f95ce): SIGNOFF FAIL, 22 checks
pass. For the first time equivalence and the RTL check pass (they fail only on their stale pending
rows, now removed), hold passes in both modes and port-register skew passes. Open:

* slack: setup -15.2 ps at SS in mission mode on 46 of 17,502 endpoints (u_charge_port.lane_upper
  into u_crossbar.dest_data[458]);
* clocks: clock slew 122.9 ps at TT on 2 of 8,265 pins (u_crossbar.source_word[213]);
* electrical: 64 pins over the slew limit at SS. 39 sit behind two BUFx10 leaf nets of 40 and 63
  loads, 9 on one tie cell's net of 21 loads (the reciprocal unit's remainder registers, worst
  0.617 ns), and 16 on single-load repeater wires of about 148 um from the south edge across the
  partition row to the spine;
* IR: 2.961% on VDD and 2.911% on VSS (at most 1.9%);
* levels: the partition report that it read is the eighth pass's.

DRC ran on 563 of 2,812 windows in 5,073 s and passed; LVS, routing, gate-level runs, mutants
(the survivor u_addr_gen.fire, C-13), bench and coverage pass. The project's own checks on it:
``scripts/check_floorplan.py`` 8 of 8 (pass-through pins 512 bits, 0 mismatched; 16 chains of 71 to
2,627 flops), ``scripts/scan_shift_sim.py`` 16 of 16 chains shift (the partitions' chains inside
them), ``scripts/slvt_share.py`` 2.2%, ``scripts/clock_report.py`` registers 178.8 to
539.9 ps and the partitions' clock pins 178.8 to 289.5 ps at SS.

The bound and per-load tie cells (``repair_tie_fanout`` at the floorplan, where a level sets
``tie_separation``; the top) answer the first two groups of slew pins. The first top build with
them stopped in the power stage: repair_tie_fanout ran before the partitions were placed and stood
all 49 new tie cells at one point over them, with no supply (PSM-0069). They are now left unplaced
for global placement (commit 9e03d09).

The top on the ninth pass's partition
-------------------------------------

The top was started again from synthesis on the ninth pass's partition views (flow of 9e03d09,
``NUM_THREADS=8``, scratch build). The tie repair inserted 37 TIELO and 12 TIEHI cells. Stage
reports:

============== ======================== ===========
stage          setup / hold (ps)        cells
============== ======================== ===========
placed         -0.4 / +3.1              42,228
clock tree     -70.6 / +4.0             49,572
global route   -80.5 / -12.3            49,572
repair 2       +0.3 / +5.7              50,381
============== ======================== ===========

============== ======================== ===========
routed         -33.9 / +0.6             50,381
  extracted    -57.7 / -6.6
post-route     -16.8 / +4.2             50,745
============== ======================== ===========

It routed with 0 markers in 1,784 s. The post-route repair added 243 buffers for slew and wire
length, 3 for setup and 107 for hold, resized 252 cells, changed 1,023 nets and routed with 0
markers (2,337 s); TNS -112 ps (was -278 ps at 18f95ce). No signal net has more than 16 loads in
the final database. Its worst path is now u_pass_through.east_stage[322] into the pass_out[322]
port: the SDFHx1's QN drives 22.7 fF at 296.7 ps of slew, which repair, reading the changed nets
on estimates, left as it was. ``scripts/slvt_share.py``: 2.1%.

``signoff run signoff/pse.toml --record -j 10`` on it (worktree at 92e44ba, with the signed-off
partition's report beside it): SIGNOFF FAIL, 24 checks pass. Clocks (port-register skew and clock
slew) and the level check pass and fail only on their stale pending rows, now removed. DRC (563
windows, 2,921 s), LVS, routing, equivalence, the RTL check, mutants, gate-level runs and hold in
both modes pass. Open:

* slack: setup -15.1 ps at SS in mission mode on 26 of 17,502 endpoints (TNS -95 ps; the reciprocal
  unit's divisor_triple[40] into remainder[63]), and -14.3 ps into the pass_out[322] port;
* electrical: 26 pins over the slew limit at SS (18 at TT, 17 at FF), worst 0.498 ns: 16 on
  single-load repeater wires and 6 on input buffers' wires from the south pins across a partition
  row, 4 on the 5-load QN net of u_crossbar.source_word[8];
* IR: 2.952% on VDD and 2.904% on VSS (at most 1.9%).

The clock-leaf slew of the 18f95ce top (C-29) does not recur here. 733.2 mW.

A second round of post-route repair on this top was tried in a scratch build (``FLOW_FROM=5_3_eco``,
``NUM_THREADS=5``): it read -15.1 ps and +5.9 ps on its extraction, as sign-off did, and changed 339
nets. It routed with 0 markers and read -18.1 ps (TNS -54 ps, was -95 ps) and +8.0 ps, 50,880 cells:
the worst slack did not improve, so the top stays at one round. Closing the top's last setup paths
needs repair that does not read its changed nets optimistically (the same cause as C-27), which is
open.

Top kit-update ECO on the 18f95ce top
-------------------------------------

``make kit-eco-top ECO_FROZEN_DEPS=`` (``NUM_THREADS=5``) on the 18f95ce top with the 4f830bb
partition's ECO views: 67 INVx1 SLVT swapped, no banned cell left, 99.98% of frozen cells unmoved
(fill aside; 99.57% with fill), 12 moved, 743 nets routed again, 0 markers, 3,400 s. Setup at SS
in mission mode read -46.0 ps before its repair and -51.7 ps after it (TNS -4,260 to -2,113 ps);
hold +6.8 ps. Its sign-off was not run, since the top is being rebuilt.

Partition kit-update ECO on the ninth pass's partition
------------------------------------------------------

``make kit-eco-partition ECO_FROZEN_DEPS=`` (``NUM_THREADS=3``, flow of 9e03d09) on the signed-off
partition: 38 INVx1 SLVT swapped, no banned cell left, 99.97% of frozen instances unmoved (100.00%
of cells, fill aside; 1 moved), 38 nets routed again, 0 markers. Setup at SS read -11.8 ps before
its repair (the added capacitance on the frozen +4.0 ps) and -7.9 ps after it (TNS -116 ps); hold
+14.2 ps; the butterfly's multiplier +9.8 ps before and +8.5 ps after. As in the post-route repair,
the ECO's repair read its paths met after a few Vt swaps whose neighbours fall back to estimates.

The ECO was run again with the same setup margin (10 ps) and, in the partition, the same estimate
layer (M2) as the post-route repair (commit 024aabd, ``NUM_THREADS=5``, 1,377 s): setup +3.6 ps
(from -11.8 ps before its repair), hold +13.0 ps, the multiplier +11.6 ps, 38 INVx1 SLVT swapped and
no banned cell left, 99.90% of frozen instances unmoved (99.97% of cells, fill aside; 10 moved, 88
fill cells removed), 205 nets routed again, 0 markers. ``scripts/banned_cells.py`` counts 0 banned
cells in its netlist, and 0 in the 18f95ce top's ECO netlist with the 4f830bb partition ECO inside.

``signoff run signoff/pse_partition_eco.toml --record -j 5`` on it (worktree at 318f042, the
partition ECO's pending row taken out): **SIGNOFF PASS pse_partition_eco**, 29 checks pass. Frozen
instances unmoved 99.97% (at least 90%), no banned cell, setup +3.6 ps at SS, hold +13.0 ps at FF,
port-register skew 30.1 ps, clock slew 55.5 ps at TT, IR 0.400% and 0.401%, 88.1 mW, DRC and LVS
against the updated kit's files pass.

Not run
-------

Flat timing and the IR sum were not run on the 18f95ce top; their last runs stay listed in
signoff/pending.

Top ECO rows checked
--------------------

``signoff run signoff/pse_eco.toml --only equiv,rtl,clocks,crossings,slack,electrical,ir,levels``
(commit 620a444, own ``--out``) on the ECO of the 18f95ce top, to check its pending rows: equivalence,
the RTL check and crossings now pass (their rows are removed); setup -51.7 ps (167 endpoints), 84
slew pins, clock slew 149.9 ps on 2 pins, IR 2.968% and the level check (the 4f830bb partition ECO's
report) stay open. No ECO of the 92e44ba top has been made.
