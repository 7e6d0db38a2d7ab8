======================
Greiz-PSE interface
======================

The chip sees the engine as one block, ``pse``, with two 256-bit valid/ready streams on clk, a
request/acknowledge register port on its own clock reg_clk, a 512-bit pass-through and the scan ports.
A solve is started through the register port. The host then streams 2,048 charge beats in and takes
2,048 potential beats out. Inside, ``pse_partition`` is hardened once and placed eight times, and its
ports are listed at the end for the top-level integration and the partition's own timing.


Top-level ports
===============

=========== ===== ====== ========= ===========================================================
port        dir   width  clock     use
=========== ===== ====== ========= ===========================================================
clk         in    1                core clock, 0.937 ns
rst_n       in    1      async     reset of the clk domain, active low
chg_valid   in    1      clk       charge beat offered
chg_ready   out   1      clk       charge beat taken when chg_valid is also high
chg_data    in    256    clk       charge beat
pot_valid   out   1      clk       potential beat offered
pot_ready   in    1      clk       potential beat taken when pot_valid is also high
pot_data    out   256    clk       potential beat
pass_in     in    512    clk       particle bus from the west neighbour
pass_out    out   512    clk       pass_in two clk cycles later
reg_clk     in    1                register port clock, 4.0 ns, asynchronous to clk
reg_rst_n   in    1      async     reset of the register port's reg_clk side, active low
reg_req     in    1      reg_clk   access request (four-phase)
reg_write   in    1      reg_clk   1 for a write, 0 for a read
reg_addr    in    16     reg_clk   register index
reg_wdata   in    32     reg_clk   write data
reg_ack     out   1      reg_clk   access acknowledge
reg_rdata   out   32     reg_clk   read data, valid while reg_ack is high after a read
scan_en     in    1                scan shift enable (0 in func mode)
test_mode   in    1                forces all clock gates open (0 in func mode)
scan_in     in    16               scan chain inputs
scan_out    out   16               scan chain outputs
=========== ===== ====== ========= ===========================================================


Streams
=======

A beat moves on the rising clk edge where valid and ready are both high. A solve moves exactly 2,048
beats in each direction, in the same order.

Beat layout and order
---------------------

Beat n carries column c = n >> 1 of the grid, where c = 32y + x, so x runs fastest. Beat 2c holds
planes z = 0 to 7 and beat 2c+1 planes z = 8 to 15. The value of plane z sits in bits
32 (z mod 8) + 31 : 32 (z mod 8), as a signed 32-bit integer.

========= =============== =============== ============== ==============
bits      beat 2c         beat 2c+1       lane           partition
========= =============== =============== ============== ==============
31:0      z = 0           z = 8           0, real        0 or 4
63:32     z = 1           z = 9           0, imaginary   0 or 4
95:64     z = 2           z = 10          1, real        1 or 5
127:96    z = 3           z = 11          1, imaginary   1 or 5
159:128   z = 4           z = 12          2, real        2 or 6
191:160   z = 5           z = 13          2, imaginary   2 or 6
223:192   z = 6           z = 14          3, real        3 or 7
255:224   z = 7           z = 15          3, imaginary   3 or 7
========= =============== =============== ============== ==============

Each 64-bit lane is one packed word of the partition that owns its two planes. For example, the charge
at x = 3, y = 2, z = 10 is in column c = 67, beat 135, bits 95:64, which is the real half of lane 1 and
goes to partition 5. The charge at x = 0, y = 0, z = 5 is in beat 0, bits 191:160.

Potential beats use the same layout and order. Charges must stay below 2^23 in magnitude, and
potentials are signed integers in units of charge.

Charge stream
-------------

chg_ready is high from the load phase of an accepted solve until the 2,048th beat has been taken, and
low at all other times. It does not fall in between, so a beat offered with chg_valid high in that
window is always taken. Gaps in chg_valid delay only the load, and they count in SOLVE_CYCLES.

Potential stream
----------------

pot_valid rises when the first potential beat is ready. While pot_valid is high and pot_ready low,
pot_valid stays high and pot_data holds its value. pot_ready may stay low for any number of cycles, and
the unload waits without losing a beat, because the partitions read only when the potential FIFO has
room. pot_valid can fall between beats only in the 16 cycles after pot_ready was low. While pot_ready
stays high, the unload moves one beat a cycle.


Register port
=============

Protocol
--------

An access is a four-phase handshake on reg_clk:

1. The host drives reg_write, reg_addr and reg_wdata and raises reg_req. It holds all four until
   reg_ack is high. While reg_req is low, reg_write, reg_addr and reg_wdata are free.
2. The port raises reg_ack. For a read, reg_rdata is valid while reg_ack is high.
3. The host lowers reg_req.
4. The port lowers reg_ack. The host may raise reg_req for the next access only after reg_ack is low.

Each access is made once in the clk domain, whatever the ratio of the two clocks. reg_addr is a register
index, not a byte address. The reg_rdata of a write is not defined.

The clk side raises its acknowledge at the fifth clk edge after the request reaches it. Two edges
synchronize the request, the third copies the held fields, the fourth makes the access and registers
the decoded read address, and the fifth takes the selected read data and raises the acknowledge. With
the nominal clocks, reg_ack therefore rises at the fifth or sixth rising reg_clk edge at which reg_req
is high.

Register map
------------

========= ============ ====== ====================================================== ===========
index     name         access contents                                               after rst_n
========= ============ ====== ====================================================== ===========
0x000     ID           RO     0x50534501                                             0x50534501
0x001     CTRL         WO     bit 0 starts a solve, bit 1 starts a refill, reads 0   0
0x002     WALL         RW     bit 0, wall type of the next refill (0 cosine, 1 sine) 0
0x003     STATUS       RO     see below                                              0x00
0x004     SOLVE_CYCLES RO     cycles of the last or current solve                    0
0x005     SOLVE_COUNT  RO     solves completed since rst_n                           0
0x100 + i EIG_X[i]     RW     bits 15:0, x eigenvalue of kx = i (i = 0 to 31)        kept
0x200 + i EIG_Y[i]     RW     bits 15:0, y eigenvalue of ky = i (i = 0 to 31)        kept
0x300 + i EIG_Z[i]     RW     bits 15:0, z eigenvalue of bin i (i = 0 to 15)         kept
========= ============ ====== ====================================================== ===========

Bits that a register does not define read 0 and ignore writes. A write to a read-only register or to an
unmapped index is ignored, and an unmapped index reads 0 (0x310 to 0x31F are unmapped).

SOLVE_CYCLES is cleared when a solve is accepted. It counts the clk cycles from the one in which the
first charge beat is taken to the one in which the last potential beat is taken, both included, so a
solve with both streams at full rate reads 35,137. During a solve it reads the running count, and
afterwards it holds the final one. SOLVE_COUNT increments at the edge at which SOLVING falls.

The eigenvalue tables hold Q3.13 values and have no reset. They are undefined after power-up and keep
their contents through both resets, so the host must write all 80 entries before the first refill. For
unit grid spacing the usual contents are::

    EIG_X[k] = EIG_Y[k] = round(8192 * (2 - 2 cos(2 pi k / 32)))
    EIG_Z[k] = round(8192 * (2 - 2 cos(pi k / 16)))          cosine walls
    EIG_Z[k] = round(8192 * (2 + 2 cos(pi k / 16)))          sine walls (bins reversed)

A refill turns the sum S of the three entries of each k-point into the Green's factor
F = min(65535, floor((2^24 + floor(S/2)) / S)), with F = 0 for S = 0.

STATUS
------

===== ============= ================================================================================
bit   name          set while
===== ============= ================================================================================
0     SOLVING       from its acceptance until a rising clk edge from the second to the sixth after
                    the one that takes its last potential beat (the sixth when the unload runs at
                    full rate to its end)
1     REFILLING     a refill runs
2     SET_VALID     the active Green's set is valid
3     SWAP_PENDING  a refill has completed since the last swap, and the next solve start will use it
4     ACTIVE_BANK   the active Green's bank is bank 1
5     ACTIVE_WALL   the active set was made for sine walls
6     REFUSED       the last solve start was refused (cleared by the next accepted start)
7     ABORTED       the last refill was aborted (cleared by the next refill start)
31:8                always 0
===== ============= ================================================================================


Host sequences
==============

Refill
------

1. Write EIG_X[0..31], EIG_Y[0..31] and EIG_Z[0..15] for the wall type wanted, and write WALL. These
   writes must not fall inside a running refill, since each of them aborts it.
2. Write CTRL = 0x2.
3. Poll STATUS until SWAP_PENDING is set, about 16,400 clk cycles after the start. If ABORTED is set
   instead, go back to step 1.

Solve
-----

1. Write CTRL = 0x1 while SOLVING is 0. A set completed since the last solve becomes active here.
2. Read STATUS. SOLVING set means the solve was accepted. REFUSED set means that no valid set is
   active, and chg_ready stays low.
3. Send the 2,048 charge beats and take the 2,048 potential beats. Both can overlap.
4. When SOLVING falls, SOLVE_CYCLES and SOLVE_COUNT are final.

Solves with alternating walls
-----------------------------

A refill takes about half a solve, so refills can run under solves. After step 1 of solve n has made
set n active, the host writes the tables and WALL of the next wall type, starts a refill, and runs the
rest of solve n. The refill completes during the solve, and the start of solve n + 1 swaps the new set
in.


Where requests meet
===================

The outcome is fixed wherever two requests meet on one register, bank or port.

======================================================== ============================================================
event                                                    outcome
======================================================== ============================================================
table or WALL write while no refill runs (also during    takes effect in the register and is used only by a later
a solve)                                                 refill, so a running solve keeps its set and wall type
table or WALL write during a refill                      takes effect and aborts the refill. REFILLING clears,
                                                         ABORTED sets and the target set stays invalid. The active
                                                         set is untouched
table read during a refill                               returns the entry and does not disturb the refill
CTRL bit 0 while a solve runs (SOLVING reads 1)          ignored, without a refusal or any STATUS change
CTRL bit 0 with no valid active set                      refused. REFUSED sets, and SOLVING and chg_ready stay low
CTRL bit 1 while a refill runs                           the refill restarts from its first k-point into the same
                                                         bank, with the current WALL and tables (not an abort)
CTRL bit 1 while a completed set waits (SWAP_PENDING)    that set is given up and its bank refilled
CTRL bit 1 during a solve                                the refill writes only the bank that is not active, and
                                                         the solve's set is untouched
CTRL with bits 0 and 1 both set                          the solve start is handled first, with its swap, and the
                                                         refill then fills the bank that is not active
solve start in the cycle a refill completes              the solve runs on the old set, and the new set waits
                                                         with SWAP_PENDING for the next start
abort or restart in the cycle a refill completes         the abort or restart wins, and the set is not marked
                                                         complete
gaps in chg_valid                                        only the load waits
pot_ready low                                            the unload holds through the credits, and no beat is lost
grid read of a slot whose write waits in the conflict    the read returns the waiting data (bypass), which is the
buffer (inside a partition)                              latest write to that slot
new write to a slot that already waits in the buffer     the new data replaces the waiting entry
refill write and factor read in the Green store          they use different banks (shadow and active)
two words for one crossbar destination                   does not occur, since in an exchange cycle the eight
                                                         senders have eight different destinations
======================================================== ============================================================


Resets
======

Both resets are synchronized on both edges inside the block, so clk must run while rst_n is low and
reg_clk while reg_rst_n is low. Outside its reset either clock may stop. The block waits for it and
loses nothing. The resets may be asserted and released in any order or together, except at power-up,
when the reg_clk side's request and held fields have random values until reg_rst_n acts. At power-up,
release rst_n no earlier than four reg_clk cycles after reg_rst_n has fallen.

============= ============================================ ===========================================
reset         minimum length                               clears its domain
============= ============================================ ===========================================
rst_n         16 clk cycles, and at least 3 reg_clk        by the fifth rising clk edge after it falls
              cycles plus 3 clk cycles                     (the top one edge earlier)
reg_rst_n     4 reg_clk cycles, and at least 1 reg_clk     by the fourth rising reg_clk edge after it
              cycle plus 8 clk cycles                      falls
============= ============================================ ===========================================

At the rated clocks the first figure of each is the longer one.

rst_n alone
-----------

The clk domain is cleared. A solve in progress is dropped, and a refill stops. Both Green's sets become
invalid, SWAP_PENDING and REFILLING clear and bank 0 becomes active, so the next solve start is refused
until a refill has completed. STATUS, WALL, SOLVE_CYCLES and SOLVE_COUNT read 0. The eigenvalue tables
keep their contents.

From the fifth rising clk edge after rst_n falls at the latest, chg_ready and pot_valid are low, and
they stay low after the release until a new solve loads or unloads. The clk side of the register port
acknowledges nothing while it is in reset.

An access in flight when rst_n falls is acknowledged once. If reg_ack rises before rst_n has been
released for one reg_clk cycle plus two clk cycles, the access took effect before the reset, and if
later, after it. An effect made before the reset is cleared by it, except a write to a table entry,
which stays. The reg_clk
side and the pass-through are not affected.

reg_rst_n alone
---------------

Only the reg_clk side of the register port is cleared, that is its request, reg_ack and its state. The
captured address and data keep their values. reg_rdata is defined only while reg_ack is high, and a
read cut short by the reset can load it. An access that the port had already passed to the clk domain
is made there completely but not acknowledged. An access not yet passed on is dropped. Nothing is made
in part.

The reset reaches the port through a two-flop synchronizer. An access whose reg_req is high at the
first or second rising reg_clk edge after reg_rst_n falls may still be made, completely. A request
raised after the second edge is ignored until the release. If reg_req is still high when the port
leaves reset, it is taken as a new access, so the host should lower reg_req during a reset. Solves,
refills and streams go on unaffected.

Both together
-------------

The outcome is that of rst_n alone for the clk domain and of reg_rst_n alone for the reg_clk side. An
access in flight is made completely or not at all.

First access after a reset
--------------------------

An access whose reg_req rises in the first reg_clk cycle after rst_n is released is acknowledged
normally once the clk domain has left reset, and it sees the reset values (STATUS reads 0x00).
An access whose reg_req rises in the first reg_clk cycle after reg_rst_n is released is taken when the
port has left reset, and it is made and acknowledged once. If the acknowledge of an access cut short by
the reset is still high on the clk side, the new access waits until it has fallen.


Pass-through
============

pass_out[i] is pass_in[i] delayed by two clk cycles, for every bit, while scan_en is low. The path has
no reset and no other logic, so pass_out follows pass_in through both resets. The bits stand in the same
order on the west and east edges.


Partition ports
===============

All ports are synchronous to clk, and each is registered on the partition's side. The parameter
CONFLICT_DEPTH is fixed at 8 when the partition is hardened.

================== ===== ====== ====================================================================
port               dir   width  use
================== ===== ====== ====================================================================
clk                in    1      core clock
rst_n              in    1      synchronized core reset, registered again inside
part_id            in    3      partition number, tied at the top
xbar_in_valid      in    1      inbound word
xbar_in_data       in    64     inbound word
xbar_in_index      in    11     slot of the word (load: column c, exchange: the sender's slot)
xbar_out_valid     out   1      outbound word
xbar_out_data      out   64     outbound word
xbar_out_dest      out   4      destination: 0 to 7 a partition, 8 the potential port
xbar_out_index     out   11     slot the word was read from (unload: column c)
green_valid        in    1      a refill factor for this partition
green_bank         in    1      target Green's bank of the refill
green_index        in    11     {pencil r, kz}
green_factor       in    16     Green's factor, Q5.11
seq_phase          in    4      phase code, taken with seq_start
seq_start          in    1      one-cycle pulse that starts the phase in seq_phase
seq_hold           in    1      in the unload, a read is made only in a cycle where it is low
seq_wall           in    1      wall type of the active set (0 cosine, 1 sine)
seq_green_bank     in    1      active Green's bank
seq_done           out   1      one-cycle pulse when the phase is done
scan_en            in    1      scan shift enable
test_mode          in    1      forces all clock gates open
scan_in            in    4      scan chain inputs
scan_out           out   4      scan chain outputs
================== ===== ====== ====================================================================

The top drives these inputs by the following rules, which an integrator of the partition's views must
keep too. seq_phase is taken only with seq_start, seq_hold acts only in the unload, and the xbar_in and
green fields are ignored while their valid is low. rst_n stays low for at least 16 cycles. In the load,
words arrive at most one every second cycle. seq_start may come in any cycle after the seq_done that
ends the previous phase. seq_wall and seq_green_bank do not change from the load's seq_start to the
unload's seq_done, and while a solve runs, refill factors go only to the bank that is not
seq_green_bank. A refill may start again at factor 0 of any word.

The phase codes are those of ``pse_pkg``, listed with the phases in the specification. A phase is done
when every issue has been written and the conflict buffer is empty. The load is done when 1,024 words have been written.
The sequencer starts the next phase only after all eight partitions have pulsed seq_done in the same
cycle.

In an exchange the partition sends one word a cycle with its slot as the index and writes the word
arriving six cycles after each of its reads into the slot it read. Refill factors of one Green's word
arrive with green_index[2:0] = 0 to 7 in order, and the partition writes the word when the eighth
arrives.
