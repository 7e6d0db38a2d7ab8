Second pass: repair on global-route parasitics, SRAM clock buffers, both levels rebuilt
===================================================================================

Both levels were rebuilt with the flow of commit 3f23654: the partition from synthesis (the
exchange port's assertion guard changed its netlist), the top from synthesis with the partition's
new views. Every stage ran with ``NUM_THREADS=8``. Figures are the stage reports under
``build/<level>/``: setup at SS, hold at FF, with 5% derates.

What changed
------------

- Routing straight after the tree had left the partition at -607.5 ps. The flow now has two rounds
  of global routing (``flow/grt.tcl``, which writes the routes' parasitics as SPEF) and repair
  (``flow/repair.tcl``, which reads them in a session of its own: repair_design with the level's
  wire bound, setup, hold under the shift SDC and then the mission one), and the route stage routes
  the repaired database afresh. The resizer's own incremental router, which had stopped at both
  levels (GRT-0228/0229), is not used.
- Partition tree: a BUFx4 beside each SRAM's clock pin, fed from the net of the nearest leaf of its
  own tree (10 buffers); leaf buffers more than 15 um from their sinks' centre moved back to it
  (22); levels balanced below the five clock gates.
- Top: every scan chain ends on one of the top's own flops; the M8 and M9 straps lie under the bump
  columns and rows; scan_in[15] and scan_out[15] are timed against reg_clk.

A trial of the repair stage alone on the earlier top clock-tree database (commit 0ddb6e4, views of
the earlier partition) took global-route setup from -267.6 to -264.8 ps without a wire bound and
to -110.5 ps with it (the 280 um wire to scan_out[13] then got repeaters); hold went from -32.0 to
+0.7 ps. A trial of the top's tree with ``-balance_levels`` gave the same arrivals (455.7 to 683.5
ps, 1,794 tree cells), so the top's tree was left as it was.

Partition
---------

=========== ========== ========== ========== ========= ====================================
stage       WNS (ps)   TNS (ps)   hold (ps)  SLVT      cell area
=========== ========== ========== ========== ========= ====================================
gpl         -184.1     -161,405   -9.6       0.0%      4,427.8 um2
placed      -3.4       -26        -10.0      2.1%      4,445.9 um2
clock tree  -13.8      -353       4.0        2.9%      4,914.9 um2 (4,499 hold buffers)
grt         -459.5     -74,973    -53.6      2.9%      4,914.9 um2
repair      0.1        0          15.0       3.3%      4,997.7 um2
grt2        -434.0     -42,835    -18.3      3.3%      4,997.7 um2
repair2     0.0        0          15.0       3.6%      5,022.6 um2
route (GR)  -254.1     -26,861    -3.0       3.6%      5,022.6 um2, 6 router markers
final       -340.7     -28,754    -9.0       3.1%      extracted (area with fill cells)
=========== ========== ========== ========== ========= ====================================

The first global route overflowed two edges by one track each beside the clock pin (GRT-0116); the
grt stage now lets that through, since only repair reads its routes, and the route stage reserves
20% of each layer's tracks in the partition rather than 25%, which routed with no overflow.

Global routing is far from its own estimate each time: each round's repair ends at zero slack on
its parasitics, and the next global route reads -434 and -254 ps. The worst final path runs from
a bank-select register through a read-data multiplexer whose OA211x2 drives 39 fF of routed wire
without a repeater (587 ps). The layout picture (``doc/images/pse_partition_routed.png``) shows
why: the logic crowds the north ends of both channels and leaves the south half of channel 1
almost empty, so the wires to the lower SRAMs' pins are long and take detours that change from one
global route to the next. Repair on the extracted parasitics of the routed database, and placement
that uses the south half of channel 1, are the next steps; neither was run.

``signoff run signoff/pse_partition.toml --record`` on this database: SIGNOFF OPEN, 21 checks
passed, every miss on the pending list.

=============================== ======================== ========================
item                            first pass (5234b52)     this pass (3f23654)
=============================== ======================== ========================
setup WNS at SS                 -607.5 ps (1,465 ends)   -340.7 ps (352 ends)
setup WNS at TT                 --                       -91.8 ps (8 ends)
hold WNS at FF                  -73.9 ps (79 ends)       +8.4 ps (met)
port-register skew at SS        67.8 ps (85 of 201)      74.4 ps (2 of 201)
clock slew at TT                334 ps (93 pins)         48.4 ps (met)
pins over the slew limit, SS    907                      426
capacitance                     5 pins over              met
IR drop                         0.48%                    0.47%
power                           88.9 mW                  89.0 mW
router markers                  6                        6
DRC, LVS                        pass                     pass
gate-level runs                 final fails from seed3   synthesized fails from seed3
=============================== ======================== ========================

The gate-level misses are the top's potential-port assertion (pse_potential_port.sv:122) at 3 ns:
a random start of the top's reset synchronizer gives a short low pulse that sets the assertions'
wait-for-reset flop before the real reset arrives, so the guard added in the first pass does not
hold against every start state.

Top
---

The top was rebuilt from synthesis with these partition views. Its stage reports:

=========== ========== ========== ========== ========= ====================================
stage       WNS (ps)   TNS (ps)   hold (ps)  SLVT      cell area
=========== ========== ========== ========== ========= ====================================
gpl         -631.7     -78,371    -57.0      0.0%      5,711.7 um2 (gpl overflow 0.0897)
placed      -7.8       -9         -57.1      0.9%      6,172.9 um2
clock tree  -177.2     -15,170    5.9        1.3%      7,444.4 um2
grt         -234.1     -41,055    -33.0      1.3%      7,444.4 um2
repair      -83.4      -660       2.3        1.6%      7,646.2 um2
grt2        -192.0     -11,871    -12.7      1.6%      7,646.2 um2
repair2     -81.2      -686       -7.6       1.8%      7,714.7 um2
route (GR)  -191.7     -7,246     -15.5      1.8%      no router marker
final       -178.3     -22,499    -16.4      1.7%      extracted
=========== ========== ========== ========== ========= ====================================

Chains run 2,057 to 2,274 (9.5%), each ending on a top flop. The worst path after repair runs from
a partition's xbar_out_valid (593 ps from its clock pin) to the crossbar's hit registers, which
the tree clocks 71 ps before the partitions' pins: the tree still takes the partition pins as plain
sinks, about 330 ps ahead of the partitions' own flops. A trunk that clocks the partition pins
early by their insertion delay is the next step at the top.

``signoff run`` was not run on this top database: the session ended with the GDS streamed and no
time for the whole run (its DRC alone took over 35 minutes in the first pass). The top's rows in
``signoff/pending`` are still those of the first pass.
