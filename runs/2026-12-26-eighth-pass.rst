Eighth pass: the partition's hold over-padding, its post-route repair, and the top's crowded bins
================================================================================================

This pass found why the partition's repair stages filled its setup paths with delay buffers,
got the post-route repair stage through, and read the top's unfinished detailed routing down to
three crowded places. Figures are at SS for setup and FF for hold with 5% derates, from the stage
reports under ``build/<level>/`` unless a sign-off run is named.

Hold buffers on the partition's setup paths
-------------------------------------------

The seventh pass's partition signed off at -155.4 ps. Its 712 failing setup endpoints were read
back from the sign-off database with the delay of every hold buffer on each worst path: 685 of
them carried more delay in hold buffers than they missed by. The worst path (transfer_phase into
g_bank[5] wd_in[41]) held eight buffers worth 436 ps, and u_butterfly.out1[44] four, while its
hold slack at FF read +133.8 ps in sign-off and in the flow's own final timing alike.

The buffers came from the repair stages, which read hold at -109.8 ps (first global route) and
-115.2 ps (second). On the second global route's parasitics the capture clock of out1[44] came at
375 ps at FF against 225 ps once routed: the pipeline tree's upper nets had been globally routed
round the SRAM columns (clknet_2_0_0_pipeline_clk at 43 fF and 4.9 kohm, routed at 25 fF and
2.1 kohm). The global-route stages reserved 25% of each layer, where the route stage reserves 10%.
Routed again at 10% on the same database, the capture clock came at 223 ps and hold read -8.3 ps
in place of -115.2 ps. The partition's repair stages now estimate at 10% (commit b6ecc5a).

Partition rebuild
-----------------

The rebuild from the tree stage (``NUM_THREADS=4``, then 6 for the post-route repair) also split
clock leaves over 50 um (two at the tree stage), and ran the post-route repair stage with its new
global routing:

====================== ====================== ======================
stage                  seventh pass (8379524) eighth pass (b6ecc5a)
====================== ====================== ======================
clock tree             -16.7 / +2.2           -16.7 / +3.2
global route           -249.7 / -109.7        -57.6 / -8.1
repair                 0.0 / -70.7            +0.1 / +15.0
global route 2         -178.4 / -114.8        -48.9 / -8.9
repair 2               -46.4 / -12.5          0.0 / +15.0
repair 2 run time      2,540 s                351 s
cells after repair 2   41,123                 35,458
routed, extracted      -155.4 / -14.3         -39.3 / -4.1
post-route repair      stopped (RSZ-0074)     -57.4 / +0.7, 0 markers
====================== ====================== ======================

Slack is setup (ps) / hold (ps).

Post-route repair
-----------------

On a routed design repair_timing takes its buffer trees from the global router's routes. After
``global_route -start_incremental`` on the routed database the router held none, and the stored
guides missed a pin on 11,360 of 41,917 nets, so rebuffering found a tree to 1 of 13 pins and
stopped (RSZ-0074). The kit-update ECO had run through only because its first buffer left a net
without wires, which made repair fall back to Steiner trees. The stage now removes the signal wires
once they are extracted, routes globally afresh with the route stage's settings, and repairs on
the extracted parasitics of the untouched nets (worst slack the same before and after the wires
go). On the eighth pass's database it repaired -39.3 ps to +0.16 ps with 18 resized cells and 152
hold buffers, but the new detailed routing moved the worst path to -57.4 ps:

::

    Startpoint: u_exchange_port.in_index[5]$_DFF_P_
    Endpoint: u_bank_array.u_conflict_buffer.entry_data[1][97]$_DFFE_PP_
                            364.72  364.72   clock network delay (propagated)
        39   45.58   40.18   36.93 1013.52 v place5164/Y (BUFx10_ASAP7_75t_L)
         1    0.69   26.42  180.07 1193.59 v _49634_/Y (OA211x2_ASAP7_75t_R)
                            282.03 1219.03   clock network delay (propagated)
                                   -57.44   slack (VIOLATED)

The launch register is clocked 83 ps after the capture register. Grouped by clock gate, the routed
registers came at these mean times (SS):

========================================== ========= ============
branch                                     registers mean (ps)
========================================== ========= ============
no gate                                    788       350.1
pipeline gate                              1,625     305.3
conflict buffer gate                       807       306.0
outbound exchange gate                     79        307.5
operand A gate                             64        320.1
Green store staging gate                   137       327.3
========================================== ========= ============

The builder's latency balancing had already left the gated branches 30 to 36 ps early at the tree
stage. The tree stage now pads a gated branch with a buffer ahead of its clock gate while its
registers come more than 12 ps before the free ones (trial below).

Top detailed routing
--------------------

The top's route stage ran again as a trial (``detailed_route -verbose 1``, 8 threads) on the
seventh pass's repaired top (commit 535727d on the seventh pass's partition views, with the delay
cells for hold). Global routing ended with no overflow and read -100.4 ps. The router's markers
fell further than in the seventh pass's trial, but the iterations lengthened again from the
eighth on, and it was stopped after 14 iterations and 140 minutes:

========= ====== ====== ====== ===== ===== ===== ===== ===== ===== ==== ==== ==== ==== ====
iteration 0      1      2      3     4     5     6     7     8     9    10   11   12   13
========= ====== ====== ====== ===== ===== ===== ===== ===== ===== ==== ==== ==== ==== ====
markers   39,631 18,316 17,792 5,031 2,883 2,141 1,775 1,629 1,352 994  823  651  533  480
minutes   13.5   14.6   9.3    7.6   5.1   4.2   3.3   2.8   3.7   5.3  9.1  10.2 11.8 12.0
========= ====== ====== ====== ===== ===== ===== ===== ===== ===== ==== ==== ==== ==== ====

Cell area and pins in 5 um bins of its global-routed database put the crowding in three places,
none of them the west edge any more:

* the register port's read multiplexer and the top's glue logic beside it (x 175 to 190 um,
  y 150 to 155 um) at 91 to 96% of a bin's area;
* the potential port's output stage with its hold cells at the east edge (x 685 to 695 um, y 170
  to 190 um) at 74 to 92%, with up to 732 pins in a bin;
* the eigenvalue tables (x 195 to 255 um, y 200 to 220 um) at 70 to 85%.

The top's cells cover about a tenth of the free area, so global placement now aims at a density of
0.45 in place of 0.60. A site of padding beside each cell for the detailed placer was tried as well
and crashed it (signal 11 in dpl::PlacementDRC::checkPadding, also when set after the database
was read), so there is none.

The top was then rebuilt at that density on the views of the b6ecc5a partition (commit a671f9b,
``NUM_THREADS=8``). Its second repair stage met setup and hold (+0.3 ps, +10.0 ps, 49,286 cells),
the potential port's and the tables' densest bins came down to 62% and 66%, and the register port's
two bins stayed at 96% and 100%. The route stage then routed with **0 markers in 43 minutes**
(2,561 s), where the trials had not finished in 98 and 140 minutes. Its report reads -135.0 ps and
-7.2 ps on global-route parasitics. The routed database extracted outside the flow (the route
stage's own rules, one session) reads -111.2 ps at SS (TNS -27.8 ns: the reciprocal unit, the
crossbar's destination words, the register port's read data) and -8.7 ps at FF, which is for the
post-route repair stage; that stage was not run on it, since the partition changed after it.

The top was started once more from its floorplan on the 4f830bb partition's views
(``make final-top NUM_THREADS=9``), which did not finish within this pass.

Gated branches padded, and margins for the post-route routing
-------------------------------------------------------------

A second rebuild from the tree stage (commit 4f830bb, ``NUM_THREADS=6``, built in a scratch
checkout of that commit) padded each gated branch ahead of its clock gate. The tree stage's
passes read, against the free registers' mean of 353.7 ps at SS:

====================== ========= ============ ============
clock gate             first     second       third
====================== ========= ============ ============
conflict buffer        -44.8     -23.6        -1.4
outbound exchange      -34.2     -12.5        +9.7
Green store staging    -2.2      -2.9         -2.9
operand A              -19.2     +2.7         +2.7
pipeline               -30.4     -8.5         -8.5
====================== ========= ============ ============

The stages then read (setup / hold, ps):

====================== ====================== ======================
stage                  eighth pass (b6ecc5a)  gates padded (4f830bb)
====================== ====================== ======================
clock tree             -16.7 / +3.2           -17.1 / +3.2
cells after the tree   34,540                 33,645
global route           -57.6 / -8.1           -59.1 / -20.0
repair 2               0.0 / +15.0            +0.1 / +15.0
routed, extracted      -39.3 / -4.1           -41.4 / -15.0
post-route repair      -57.4 / +0.7           -22.5 / -15.1 (b6ecc5a's stage)
same, with margins     --                     -26.1 / -6.3 (38,937 cells)
====================== ====================== ======================

The post-route repair reached its targets each time on the extracted parasitics and lost them in
the routing that follows it, where every wire, the clock's too, is routed again: by 23 to 57 ps of
setup and 15 to 30 ps of hold, mostly at the SRAMs' inputs. Repair aimed 20 ps (setup) and 15 ps
(hold) higher in the last run, which added 4,000 cells and did not close either. Keeping the
untouched nets' wires (extracted in a session of their own, as the kit-update ECO does) is the
next attempt; the stage's repair then needs Steiner trees, which it only takes while some net has
no wires.

Partition sign-off
------------------

Both rebuilt partitions went through ``signoff run signoff/pse_partition.toml --record``: the first
at b6ecc5a (``-j 2``), the second at 4f830bb from a scratch checkout of that commit (``-j 5``,
whose record is the one in runs/signoff.csv):

=================== ======================================= =======================================
check               b6ecc5a                                 4f830bb
=================== ======================================= =======================================
slack               open: -57.4 ps (121 endpoints) / +0.7   open: -26.1 ps (47) / -6.3 ps (3)
clocks              open: xbar_out_valid 55.1 ps off mean   pass (fails only on its pending row)
electrical          pass                                    fail: 5 pins up to 330.3 ps (320)
ir                  pass                                    pass: 0.400% VDD, 0.401% VSS
power               87.7 mW                                 88.2 mW
mutants             pass                                    pass: 26 of 30, 17 of 20
everything else     pass                                    pass
=================== ======================================= =======================================

The own checks on the 4f830bb partition: SLVT 4.1% (1,607 of 38,937 cells), scan shift 4 of 4
chains of 875, registers clocked 219.9 to 427.1 ps at SS (the SRAM clocks at both ends).

Bench
-----

The mutants that had survived the draws were each read against the specification. Two could be
reached: self_point stuck at 0 only lengthens a solve to 35,148 cycles, and the bench now requires
exactly 35,136 at full stream rate; the top's Booth digit-7 survivor needs a Green's factor with
bits 15 to 13 at 011, which the Laplacian's tables never give, and the new case sin_tables gives
every digit pattern. Each was seen to fail on a mutated copy and every run passes without it (bench
16.8 s in all, commit 90294df). The others are argued equivalent in the design review (C-23), one
of them (the conflict buffer's address survivors) from an instrumented simulation only.

Not run
-------

Kit-update ECO of the 4f830bb partition
---------------------------------------

``make kit-eco-partition NUM_THREADS=5`` (scratch checkout of 4f830bb) swapped the banned cells,
repaired against the updated kit and routed again with 0 markers. From the stage's report:

============================== ================================================
figure                         value
============================== ================================================
banned cells after the swap    0
frozen instances unmoved       99.91% (4 moved, 88 fill cells removed, 153 resized)
frozen cells unmoved, no fill  99.99%
setup at SS, before / after    -40.0 ps / -37.6 ps
hold at FF, after              +13.5 ps
butterfly multiplier at SS     +13.2 ps before repair, +12.0 ps after
============================== ================================================

Its sign-off (``signoff run signoff/pse_partition_eco.toml --record -j 5``) passes the frozen
check, electrical, clocks, IR, power, routing, LVS, equivalence and gate-level runs; setup stays
open at -37.6 ps on 154 endpoints (into the conflict buffer's entries, as in the frozen partition
with the added capacitance). IR reads 0.400% (VDD) and 0.402% (VSS), power 88.4 mW, and the goal of
frozen instances unmoved 99.99%. Its verdict is FAIL only because the pending row for clocks had
nothing left under it; the row is removed.

Not run
-------

Flat timing, the IR sum and the top's sign-off need a top routed on the current partition; its
rebuild was still running when the pass ended.
