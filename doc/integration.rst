============================
Greiz-PSE integration notes
============================

The chip places one ``pse`` block of 720 x 370 um. Its eight partitions are already inside it, so the
chip sees only the top level. The block uses every layer up to M9 (M8 and M9 carry its power grid), so
no chip signal can be routed across it. The particle bus of the neighbouring pair-interaction array
crosses it through the pass-through instead.


Pins and edges
==============

======= ================================================================ ======
edge    ports                                                            pins
======= ================================================================ ======
west    chg_valid, chg_ready, chg_data[255:0], pass_in[511:0]            770
east    pot_valid, pot_ready, pot_data[255:0], pass_out[511:0]           770
south   clk and rst_n at the centre, reg_clk, reg_rst_n, reg_req,        121
        reg_write, reg_addr[15:0], reg_wdata[31:0], reg_ack,
        reg_rdata[31:0], scan_en, test_mode, scan_in[15:0],
        scan_out[15:0]
======= ================================================================ ======

The west and east pins lie inside the spine band, 145 to 225 um from the south edge, so they line up
with the block's internal east-west spine.

pass_in and pass_out stand in the same order on both edges, so bit i of pass_in on the west edge and
bit i of pass_out on the east edge have the same place in the order. The neighbouring array can therefore
connect on both sides without crossing its bus. The written pin order is handed over with the views.
pass_out is pass_in two clk cycles later, bit for bit, with no reset.

The delay that the chip may use outside each port is given in the specification under boundary
budgets.


Clocks
======

========= ========================= ================================================
clock     func mode                 note
========= ========================= ================================================
clk       0.937 ns (1.067 GHz)      fabric clock, one sixth of the 6.4 Gb/s pin rate
reg_clk   4.0 ns (250 MHz)          asynchronous to clk
========= ========================= ================================================

In shift mode (scan_en = 1, test_mode = 1) both clocks run at 10 ns. The block has 16 scan chains on
scan_in and scan_out, each inside one clock domain. In func mode scan_en and test_mode must be 0.

In mission mode the top's SDC cuts every path into the partitions' scan_in pins. Inside a partition
scan_in drives only the SI pins of its four chain heads, whose SE is scan_en, and scan_en is held at
0 in that mode, so no register samples scan_in. The kit's scan flop keeps its SI setup and hold
checks whatever SE is, which is why the partition's timing view still shows them. The shift SDC times
these paths. ``scripts/flat_timing.sh`` proves the cut on the flat netlist of both levels: every
register that a partition's scan_in pin reaches takes it at SI, with SE at 0 under the mission SDC's
case analysis (``scan_in_cut.rpt``). The same proof run under the shift SDC finds all 32 pins
sampled and must fail there, which it did on the trial top of commit c28d0f4.

Resets
======

rst_n and reg_rst_n are active low and may be driven asynchronously. Each is synchronized inside on
both edges, so its clock must run while it is asserted. rst_n must stay low for at least 16 clk cycles
and reg_rst_n for at least 4 reg_clk cycles. They may be asserted and released in any order or
together. What each reset does at the ports is specified in the interface document.


Power
=====

The block has one supply, VDD and VSS. It is fed from a flip-chip bump array over the whole die, with
each rail's bumps on a 40 um pitch and VDD and VSS interleaved. The block's static IR limit of 2.5% per
rail is counted from the bumps, so the drop in the package and the chip's bump network is outside it.
Our estimate of the block's power is about 450 mW.


Views handed over
=================

Both levels, ``pse`` and ``pse_partition``, are handed over with:

* GDS
* LEF abstract
* Liberty boundary timing models at the slow, typical and fast corners
* Verilog netlist
* SPEF
* SDC for func and shift mode

The pass-through pin order and the script that applies the kit update are handed over with them.
``make`` builds every view from a clean checkout. The SRAM macros have a typical view only, so Liberty
figures on paths through them are estimates.
