Sixth pass: the partition rebuilt and run through sign-off, the top rebuilt with named scan chains
==================================================================================================

This pass rebuilt the partition from its floorplan at ``NUM_THREADS=8`` with the RTL of commit
95e0648 and the flow of commit 75d8330, routed it and ran its whole sign-off, then rebuilt the top on its
views with a new clock tree and with scan chains that its RTL names. Figures are at SS for setup and
FF for hold with 5% derates, from the stage reports under ``build/<level>/`` unless a sign-off run
is named.

Global placement converges again
--------------------------------

In the fifth pass the five fences (three port-register strips and two read strips) made the placer
diverge, and it kept a snapshot at overflow 0.190. The fences now go on after an unfenced global
placement (``flow/pse_partition/fences.tcl``). Each grouped cell is clamped into its strip and then
legalized, since the legalizer searches only about 27 um round a cell and stopped on the first try::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [ERROR DPL-0017] cannot place instance u_exchange_port.xbar_out_data\[33\]$_DFF_P_.

With the clamp, placement reached overflow 0.0998 and +0.4 ps after placement repair (TNS 0). A
trial without the two read strips placed at +0.3 ps, so the strips stay. Utilization at global
placement came to 53.3%, inside the floorplan target, and its pending row went.

SRAM clocks and hold
--------------------

The tree stage's hold repair put 3,787 buffers in, the worst at green_bank[0]'s wd_in (-79.9 ps).
The path report showed the cause. Each SRAM input needs 50 ps of hold in the SRAM's view, and the
SRAM clock came after the flop that drives it::

    176.6 ^ u_green_store.staging[78]$_DFF_P_/CLK
    233.5 ^ u_green_store.green_bank[0].sram.u_macro/clk
     50.0   library hold time

The Green SRAMs' inputs had over 300 ps of setup slack at SS and the banks' 32 to 48 ps, so only the
Green SRAMs' clock buffers moved up, five stages higher on the trunk. Each SRAM's buffer now also
takes the branch net whose driver is nearest its pin. The tree stage's func hold repair then put
2,498 buffers in.

Crossing corridor
-----------------

The first global route of the rebuilt partition read -467.5 ps of setup and -210.8 ps of hold, with
92 gcells over at the north ends of the middle columns. The hold paths showed clock wires with 97 and
146 ps of delay at FF on two buffers, where the tree's nets crossed the middle columns. Over the
columns only M6 runs east to west, so the traffic between the channels went round the columns'
north ends. A trial with a 6.48 um corridor above each middle column's lowest SRAM (4 threads, from
the floorplan) met hold at the tree stage and read -271.2 ps and -107.6 ps at global route with 16
gcells over. It was taken into the flow (commit 75d8330) and the partition rebuilt with it.

A second trial from the same placement clustered the tree's sinks within 30 um in place of 50, since
one leaf cluster held read registers from both sides of the middle columns. Global route then read
-268.1 ps and -94.9 ps of hold (-63.0 ps with 50 um), so it was dropped.

Stages of the partition
-----------------------

The partition was built twice from the same commits. The first build's database was lost with its
machine before it was signed off, and the second, on a new machine, is the one signed off below. The
two agree to the cell up to the clock tree (37,472 and 37,474 cells) and then part: the same flow read
-268.2 and -562.7 ps at the first global route, so the flow does not repeat exactly at 8 threads even
where its reports agree (a rerun of global placement in a scratch checkout gave the same report with
three chain flops in another order).

=================== ========== ============ ========== ========= ===================================
stage               WNS (ps)   TNS (ps)     hold (ps)  cells     note
=================== ========== ============ ========== ========= ===================================
global placement    -142.1     -122,689     -13.5      32,904    overflow 0.0990
placed              +1.0       0            -13.5      32,914
clock tree          -19.9      -218         +2.5       37,474    2,501 hold buffers
global route        -562.7     -78,304      -168.9     37,474    congestion warning (GRT-0115)
repair              +0.3       0            -87.4      40,370
global route 2      -457.0     -79,182      -88.2      40,370
repair 2            +0.1       0            +15.0      42,400    1,504 hold buffers
route               -54.4      -5,212       +4.6       42,400    0 router markers (28 minutes)
route, extracted    -50.4      -1,112       +3.8       42,400
post-route repair   -34.0      -734         +14.1      42,475    289 nets rerouted, 0 markers
=================== ========== ============ ========== ========= ===================================

The first build had read -94.9 ps at its route stage's global route and -28.9 ps (TNS -293.5 ps)
after post-route repair, with 0 markers. The fifth pass had stopped at -233.7 ps with 6 markers.

Partition sign-off
------------------

``signoff run signoff/pse_partition.toml --record -j 3`` on this database. Clocks, electrical and
routing pass for the first time, so the pending rows for the port skew (C-3), the slew pins and the
6 M4 markers (C-2) go. The split read path took the B-operand multiplexer out of the worst paths
(C-1). What stays open:

* slack: -34.0 ps at SS on 108 of 7,835 endpoints (-0.734 ns in all), inside the butterfly's
  multiplier pipeline::

      fail setup/func/SS: -0.033996 ns (at least 0), u_butterfly.w_real_a[15]$_DFF_P_/QN to
      u_butterfly.multiplier.imag_m1[4][47]$_DFF_P_/D; 108 of 7835 endpoints miss

* ir: 0.845% on VDD and 0.683% on VSS (at most 0.6%). Only seven instances are over, all in one row
  end at x = 105.2 um, y = 95.3 um, where the row meets the halo of the east middle column. The
  worst is the tree's clkbuf_2_2_0_clk_regs. The fifth pass's floorplan read 0.47%.
* rtl: as in earlier passes (register names of multi-dimensional arrays, the clock gates' registers,
  the SRAM inputs behind them and xbar_out_dest[3:0]). Equivalence of the synthesized and final
  netlists passes.

The project's own checks on this database: floorplan 8 of 8, scan shift 4 of 4 chains, SLVT 5.1%.
The clock report reads the registers at 248.3 to 407.4 ps at SS (mean 350.0), against 249.2 to
435.8 ps on the fifth pass's tree.

Model cycle estimate
--------------------

The model's estimator now follows the conflict buffer's staged drain and the one-cycle issue
decision. It gives 35,069 cycles at depth 8 against the testbench's 35,136 (it gave 34,408), with
the RTL's 663 stall cycles. A model test holds it within 100 cycles; it fails on the old estimator.

Top scan chains named by the RTL
--------------------------------

The top's RTL tied the partitions' 32 scan_in pins while the layout stitched them, which equivalence
and the RTL check reported as 32 differing macro inputs. The RTL now strings each chain of clk from
its scan_in port through two or three partition chains, and global placement follows each chain
through the partitions and stitches the top's own flops after the last scan_out (commit 3d7f14d). A
placed trial on views of the placed partition read chains of 2,370 to 2,614 flops, the floorplan
check 8 of 8 and the scan shift simulation 16 of 16 chains; the top's bench, coverage and mutants
pass. The change to flow/lib/scan.tcl touches only the top's procedures, so the partition's global
placement stamp was taken over for it rather than the partition rebuilt (the rerun above gave the
same report).

Top tree stage
--------------

The tree of commit 44dd98f had run only on trial views, and two trials on this pass's partition
views stopped it:

* A view without a tree (from the placed database) has no max_clock_tree_path, and the stage read an
  unset variable. It now stops with a message that names the view.
* ``[ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance
  u_register_port.u_request_sync.stage1$_DFF_P_``: a long leaf to be split held a synchronizer. The
  split now runs with the synchronizers' dont_touch lifted (commit 814f826).

A trial on views of the partition's tree stage then read -8.0 ps and +7.2 ps after the tree with
48,824 cells, and -149.2 ps and -29.1 ps at global route. The partition's clock pins came 222 to
317 ps at SS against a due time of 131.9 ps, as the earlier trial of the tree had found (90 to 185 ps late).

Partition kit-update ECO
------------------------

``make kit-eco-partition`` on this partition's final database first stopped in detailed routing::

    [ERROR DRT-1231] Pin u_bank_array.u_conflict_buffer.entry_data\[1\]\[117\]$_DFFE_PP_/SI does not have access point

on a net that the ECO had not touched, as at the top in the fifth pass. The partition's ECO now routes
every net again along its old guides (reroute_all, as at the top), and then passed: 50 INVx1 SLVT
cells swapped, no banned cell left, 4 frozen cells moved and 42 fill cells removed (99.96% of the
frozen instances unmoved, 99.99% of the cells without fill), 0 router markers. Setup went from -34.0
to -36.6 ps at SS and hold from +14.1 to +13.5 ps. Before repair the butterfly's multiplier read
-49.8 ps under the added capacitance and -16.4 ps after the ECO's repair, by the stage's own count.

``signoff run signoff/pse_partition_eco.toml --record`` at commit d868537: frozen, equivalence, DRC,
LVS, routing, clocks and electrical pass, and the rows that had held the fifth pass's misses go.
Setup (-36.6 ps, 149 endpoints, the worst now u_pass_ctrl.transfer_phase into the conflict buffer's
staged words), IR drop (0.866%) and the RTL check stay open as in the frozen partition.

Top rebuild
-----------

``make gds-top NUM_THREADS=10`` at commit 814f826 on this pass's partition views (the routed final
database's, one corner a session):

=================== ========== ============ ========== ========= ===================================
stage               WNS (ps)   TNS (ps)     hold (ps)  cells     note
=================== ========== ============ ========== ========= ===================================
global placement    -655.5     -161,188     +3.3       39,964    overflow 0.0871
placed              -6.3       -19          +3.4       41,542
clock tree          -75.3      -7,284       +7.0       48,449
global route        -313.5     -66,240      -43.9      48,449
repair              -7.7       -9           +10.0      50,152
global route 2      -415.0     -37,623      -20.5      50,152
repair 2            0.0        0            +10.0      50,942
=================== ========== ============ ========== ========= ===================================

The tree stage put the partitions' clock pins at 224.6 to 319.5 ps at SS against a due time of
132.1 ps (the spine's mean register arrival, 516.7 ps, less the view's insertion delay), so the
flops inside the partitions are clocked 92 to 187 ps after the spine's, the outer columns 95 ps
after the inner ones. The tree pads early pins only; a faster trunk to the partitions is the open
part of C-8. The floorplan check passes 8 of 8 on the placed top, and the scan shift simulation
passes 16 of 16 chains on the repaired database (``scripts/scan_shift_sim.py`` on 5_2_repair2.odb
with the final partition), each chain opening with the partition chains that the RTL names.

The detailed router was still running after 145 minutes when the pass had to end, and was stopped, so the top has no
routed database, post-route repair, sign-off, flat timing or kit-update ECO from this pass. The
fourth pass's top (45 minutes of detailed routing) held 56,013 cells after routing.
