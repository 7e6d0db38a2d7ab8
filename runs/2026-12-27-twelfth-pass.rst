Twelfth pass: the top rebuilt on the repeatable partition, with heads for its south outputs
=========================================================================================

The eleventh pass left the top with three pins over the slew limit (two scan_out wires), a clock
slew of 59.2 ps at TT against 60, flat timing failing on the port-budget reference and on hold into
u_part0, and no DRC result on the new grid. This pass rebuilt the top from its floorplan on the
eleventh pass's partition and ran its whole sign-off. Figures are at SS for setup and FF for hold
with 5% derates unless a line says otherwise. Builds ran outside the checkout in cache folders,
each stage at the thread count that the Makefile pins (8 at the top).

The partition, rebuilt by make
------------------------------

``make views-partition gds-partition`` at commit 356a0e4, in a build folder that held only the
eleventh pass's synthesis, floorplan and power-grid stages, reran every stage from global placement
(global_place.tcl and the repair library had changed, though not on the partition's path). Every
stage's outputs came out byte-identical to the signed-off build of 0ce824c (``make`` stamps
compared), except the dates in the SPEF header and the GDS. ``signoff run
signoff/pse_partition.toml --record`` at c8ec8c1 on it gives **SIGNOFF PASS** (28 checks, 18
minutes at -j 6): setup +1.1 ps, hold +8.8 ps, 88.0 mW, the figures of ec02fd2.

The top's changes
-----------------

=========== ===================================================================================
commit      change
=========== ===================================================================================
356a0e4     Each south output (reg_rdata, reg_ack, scan_out) gets a BUFx12f at the head of its
            channel in the spine, fenced there, so its last net runs only down the channel. The
            long-leaf split of the tree repeats until every leaf is within 60 um. Hold repair at
            the top puts 28 ps of hold uncertainty on the partitions' clock pins (C-33). Flat
            timing counts port budgets from the top's sign-off references (C-32).
ff09a7d     One region box for each channel's heads. With a box at each pin the first run's
            detailed placement stopped: ``[ERROR DPL-0017] cannot place instance south_head_24``.
c839ad5     The Vt-swap stage swaps back a resize and runs again (below).
89c18ff,    An electrical-repair stage after the Vt swaps (below).
5843e89
=========== ===================================================================================

Global placement put the 49 heads at the heads of two channels, and after placement each scan_out
net runs from its head straight down the channel (scan_out[4]: head at x 547.1 um, y 149.8 um, pin
at x 549.0 um). The tree split 154 long leaves, and padded 71 and then 21 early leaves (45 and 17
in the eleventh pass).

====================== ============ ============ =========== ================================
stage                  WNS (ps)     TNS (ps)     hold (ps)   note
====================== ============ ============ =========== ================================
global placement       -272.9       -42,041      +2.7        overflow 0.0990
placed                 -12.7        -15          +2.6
clock tree             -116.4       -8,853       +1.2        4,276 hold buffers
global route           -143.2       -15,948      -13.5
repair, second round   +0.1         0            +5.1
routed                 -40.0        -2,023       +4.8        0 markers, 37 min
post-route repair      -22.4        -64          +2.7        1,503 nets changed, 0 markers
Vt swaps               +5.6         0            +2.7        11 swaps, 38 nets routed again
electrical repair      +5.5         0            +2.7        14 buffers, 26 nets routed again
final                  +5.5         0            +2.7        49,609 cells
====================== ============ ============ =========== ================================

The eleventh pass's top read -59.5 ps routed and -35.2 ps after the post-route repair.

The Vt-swap stage stopped once
------------------------------

Its repair reached +5.6 ps, but one of its 11 changes was a resize::

    [INFO RSZ-0051] Resized 11 instances: 1 up, 0 up match, 0 down, 10 VT
    [ERROR FLW-0031] u_crossbar.source_word\[495\]$_DFF_P_ went from SDFHx3_ASAP7_75t_L to SDFHx4_ASAP7_75t_L, which is no Vt swap

SDFHx4 is 0.216 um wider, so its place and its nets' wires would not have stayed. The stage now
swaps such a change back, bars the new master and repairs again, three rounds at most, and the
guard still stops on anything left (c839ad5). The second round changed 2 more cells, both Vt swaps
by their names, and reached +5.6 ps.

Seven slew pins, and the electrical-repair stage
------------------------------------------------

The whole sign-off run on that final database (``signoff run signoff/pse.toml --record`` at c839ad5)
read 7 pins over the slew limit at SS, and passed every other check it reached before it was
stopped: size, bench, crossings, structure, equivalence, coverage, grid, macros, parasitics, slack,
corners, power, gatesim, LVS, exceptions, clocks, constrained, sdc, IR, routing, mutants and the RTL
check. Its DRC was stopped unfinished once the database was replaced.

::

    fail slew/func/SS: 7 pins over; worst place21051/A 0.3514 ns (at most 0.32), place23923/A 0.3419 ns

The flow's own extraction of the final database reads the same 7 pins and values. Three nets carry
them: two pass-through west-stage wires of 168 and 196 um behind INVx4 cells, a crossbar register's
6-load net over 158 um, and a BUFx3 driving two partition pins 199 um apart. None was over the
limit when the post-route repair judged the routed wires; the repair's second routing of every net
made them so. No scan_out or south wire is among them.

``flow/drv_eco.tcl`` (89c18ff) runs repair_design at a 5% margin on the Vt-swapped database's own
extraction, with every other cell locked, and routes only the changed nets again. It found 15 slew
violations, inserted 14 buffers in 15 nets and routed 26 nets again with 0 markers; slack stayed at
+5.5 / +2.7 ps.

Sign-off of the top
-------------------

``signoff run signoff/pse.toml --record`` at 89c18ff on the final database after the electrical
repair: **SIGNOFF OPEN**, 28 checks passed, one open (74 minutes at -j 7, beside the kit-update ECO)::

    fail slew/func/SS: 1 pins over; worst place19617/Y 0.334 ns (at most 0.32)
    PASS  drc          3 of 3 items passed, 4408 s
    SIGNOFF OPEN pse (not signed off): 28 passed; open: electrical

================================ ================== ================== =========================
figure                           eleventh pass      twelfth pass       limit
================================ ================== ================== =========================
setup at SS, both modes          +5.0 ps            +5.5 ps            0
hold at FF, both modes           +4.1 ps            +2.7 ps            0
port-register skew at SS         44.7 ps            27.3 ps            46.9 ps
clock slew at TT                 59.2 ps            37.2 ps            60 ps
pins over the slew limit at SS   3                  1                  0
IR drop, VDD / VSS               1.45% / 1.72%      1.45% / 1.73%      1.9%
power                            735.9 mW           734.5 mW
DRC                              not run            pass, 563 windows  no marker outside stock
================================ ================== ================== =========================

The pin left is place19617/Y, a BUFx3 driving green_factor[1] of u_part3 and u_part7, 199 um
apart, which repair_design had reported repaired. The stage now sizes up the driver of any pin
still over the limit (5843e89). The same top rebuilt from its Vt-swap stage with that stage (at 4
threads) changed place19617 to BUFx4 and routed the changed nets with 0 markers, and ``signoff run
signoff/pse.toml --only electrical,slack`` on it finds no pin over the limit (it fails only on the
pending row, which it asks to be removed) with setup +5.5 ps and hold +2.7 ps. Its whole run has
not been made.

The kit-update ECO of the top
-----------------------------

``make kit-eco-top``'s stage (flow/pse/kit_eco.tcl, 8 threads, 50 minutes) on that final database,
with the eleventh pass's partition ECO views: 53 INVx1_ASAP7_75t_SL swapped, no banned cell left,
26 frozen cells moved and none removed (99.95%), 910 nets changed and routed with 0 markers.
Its own report read setup -24.9 ps before repair, +30.0 ps after it on its estimates, and -10.2 ps
once routed, hold +1.2 ps. ``scripts/banned_cells.py`` on both ECO netlists: 0 banned cells.

``signoff run signoff/pse_eco.toml --only`` with every check but DRC, bench, coverage, mutants and
crossings, at 89c18ff (25 minutes at -j 4): frozen, equivalence, RTL, LVS, routing, IR (1.73%),
power (737.0 mW) and the level check pass, and the clock checks (port skew 28.2 ps, clock slew
39.5 ps) and IR pass but for the eleventh pass's pending rows, now removed. Open or failing::

    fail setup/func/SS: -0.008531 ns, u_potential_port.even_slot[0]$_SDFFE_PN0P_/QN to u_potential_port.pot_data[66]$_DFFE_PP_/D; 9 of 17502 endpoints miss
    fail output_setup/func/SS: -0.007716 ns, u_pass_through.east_stage[4]$_DFF_P_/QN to pass_out[4]
    fail slew/func/SS: 2 pins over; worst u_pass_through.east_stage[429]$_DFF_P_/D 0.3431 ns, place19633/Y 0.3251 ns
    fail final/test=workload,seed=1: fails from seed3: %Error: pse_exchange_port.sv:129: Assertion failed in pse_tb.dut.u_u_part3.u_exchange_port

The setup and slew misses are the frozen flow's own before its Vt-swap and electrical-repair
stages: the ECO stage repairs on estimates and then routes, and has neither stage after that. The
gate-level runs fail from start state seed3 only, in all 8 tests, on the exchange port's
assertion in u_part3; the frozen top's runs and the partition ECO's own runs pass. This was not
traced in this pass.

The project's own checks
------------------------

On the final top after the electrical repair: ``check_floorplan.py`` passes (16 chains of 71 to
2,627 flops, 512 pass-through bits as listed, signals on M1 to M7); ``slvt_share.py`` 2.2% (1,078 of
49,609 cells); ``scan_shift_sim.py`` 16 of 16 chains shift, the partitions' chains included;
``clock_report.py`` at SS: clk at the top's registers 181.0 to 515.4 ps (mean 476.1), at the
partitions' clock pins 181.0 to 291.4 ps, reg_clk 183.9 to 190.6 ps.

``scripts/flat_timing.sh`` on the top's whole run (89c18ff) and the partition's (ec02fd2), with
port budgets now counted from the top's sign-off references: func setup -2.1 ps at SS on one path,
u_part4's exchange-port register xbar_out_valid into u_crossbar.source_target[42]; hold +2.7 ps at
FF in both modes (-3.6 ps in the eleventh pass); shift setup passes; both scan_in cuts' proofs
hold. The setup miss is C-33's effect on the launch side: flat, the partition's tree takes the late
derate. ``scripts/ir_flat_sum.py``: 0.401% + 1.726% = 2.127% (at most 2.5%).

What was not done
-----------------

* The whole sign-off run of the top rebuilt with the electrical-repair stage's sizing (5843e89);
  only ``--only electrical,slack`` was run on it. That copy's stage ran at 4 threads, not the 8
  that the Makefile pins, so ``make`` would not rebuild it to the byte.
* The kit-update ECO of that top, the ECO stage's own post-route Vt-swap and electrical repair,
  the ECO's DRC, bench, coverage, mutants and crossings, and the trace of the seed3 gate-level
  failure.
* The flat setup margin for paths out of the partitions.
* Release 1.0: no ``make signoff`` from a clean checkout was run on this flow; ``make handoff`` was
  not run.
* After these runs the three ECO stages' shared steps (locking placed cells, releasing the resized
  ones, the changed-net wires) moved into ``flow/lib/eco.tcl``. The databases of this pass were made
  with the inline form. The procedures were run once on the partition's routed database (35,038
  cells locked and unlocked again, 0 nets changed, 4 after one cell was moved); no stage has run
  with them yet.
* No two top placements were compared cell by cell. The top's global placement ran twice (with
  the two forms of the head boxes, which are made after placement) and gave the same report.
