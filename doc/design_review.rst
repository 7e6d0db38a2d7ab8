=========================
Greiz-PSE design review
=========================

The plan was reviewed before design work by readers who had no part in it and had only the
requirements and the plan. Each row below is a fault they showed with a concrete case, with the fix now
in the specification and the test or run that covers it. Rows DR-1 to DR-11 come from that review.
Rows R2-1 to R2-4 come from a second reading of the plan after the Green's set rules, the resets and
the exchange order had changed.

Testbench runs are named by the ``+test=`` argument of the top-level testbench. Model tests are in
``model/tests/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - pot_ready falls for one cycle at beat 1,000 of an unload. The partitions cannot be held and have
       no ready, so the two to five beats already read have nowhere to go and are lost. The lane select
       of the east port and a destination code for it were also missing.
     - serious
     - Credit-based unload through an 8-beat FIFO at the potential port, per-lane selects, one
       ``seq_hold`` for all partitions and destination code 8 for the port.
     - Run ``stalls``, with pot_ready dropped at each offset of the credit loop and then in long random
       stalls, and each potential word compared with the model.
   * - DR-2
     - The in-place exchange fixes where each z-pencil word lands, so a bank hash chosen later cannot
       apply. With bank = cycle mod 8, three of four z stages pair both operands in one bank, about
       6,144 extra cycles (41,260 in all), and a write waiting on a read breaks the seven-cycle bound.
     - serious
     - Split layout and exchange read order chosen together with the XOR-linear hash, landing in the
       slot read five cycles earlier. The model counts every stage's conflicts, and the budget uses its
       counts.
     - Model tests ``test_exchange_is_conflict_free_and_a_permutation`` and ``test_cycle_budget``.
       RTL assertions that an exchanged word lands five cycles after its read and that the conflict
       buffer stays empty in an exchange. FIGURE solve_cycles of run ``workload``.
   * - DR-3
     - Partition 1 stalls for two cycles at the end of exchange round 0 while partition 0 already sends
       to it in round 1. Two words meet at one destination select and one is lost, and a global hold
       would arrive about four cycles late.
     - moderate
     - The partitions run the same local address sequence in each phase, and the hash gives them the
       same conflicts, so their stalls are identical.
     - RTL assertions of one word per crossbar destination, equal ``seq_done`` of all eight partitions
       and all eight unload words together, in each solving run. Model test
       ``test_bank_conflicts_equal_for_every_part_id``.
   * - DR-4
     - The Green's factors do not follow the wall type: a cosine solve on sine factors is wrong at each
       kz (kx = ky = 0, kz = 1 gets 6.6 for 26.0). After rst_n alone with bank 1 active the next solve
       reads stale bank 0. A swap in the last cycles of a refill puts the last word in the new shadow
       bank, and a table write during a refill leaves a half-written set marked complete.
     - serious
     - Wall type and tables taken by the refill, each set carrying its wall type, target bank sent with
       each factor, completion after the last write in all partitions, swap only at a solve start after
       a completed refill, abort on a table or WALL write, both valid flags cleared by rst_n, a solve
       without a valid set refused with chg_ready low.
     - Runs ``workload`` (alternating walls with overlapped refills), ``refill`` (aborts, restarts,
       refused starts), ``registers`` (rst_n alone during a refill, then a refused start) and ``swap``
       (a solve started in each cycle around refill completion).
   * - DR-5
     - k = (0, 0, 0) with cosine walls has an eigenvalue sum of 0, so the reciprocal unit divides by
       zero once a refill. A saturated factor scales the rounding residue of the mean into all 16,384
       potentials, and the model raises or returns infinity.
     - serious
     - The factor is 0 where the sum is 0, giving a zero-mean potential, in the specification, the model
       and the RTL.
     - Model tests ``test_zero_sum_gives_zero_factor`` and
       ``test_nonneutral_cosine_potential_has_zero_mean``. Run ``workload`` with case cos_nonneutral.
   * - DR-6
     - With charge z in bits 32z+31:32z, lane 0 carried z = 0 in the imaginary half, which swaps every
       pair of slices.
     - moderate
     - Real part in bits 31:0 of a word, and plane z in bits 32 (z mod 8) + 31 : 32 (z mod 8) of its
       beat, stated in the interface.
     - Runs ``workload`` with case sin_impulses and ``refill`` with cos_impulses (one charge per plane
       at the x-y corners and shifted copies).
   * - DR-7
     - Pass control closes the clock gate in the first reset cycle, so the conflict buffer's valid bits
       and count and the pipeline's valid bits keep their values. From an all-ones start the buffer
       reports full or drains garbage, and a short rst_n in the z pass leaves stale writes for the next
       solve.
     - serious
     - The clock-gate wrapper forces its enable on while the local reset is asserted, and the minimum
       reset length counts the gate.
     - Sign-off gatesim from all ones and random starts. Run ``reset_core`` (rst_n at its minimum
       length in the z pass, later a full solve).
   * - DR-8
     - reg_req went straight to the synchronizer, so a table write made while reg_rst_n is held happens
       in the clk domain, and reg_ack rises after the release for a request made during the reset.
     - moderate
     - Request, write, address and data captured in reg_clk registers that reg_rst_n clears, the
       crossing started from them, and read data returned through a reg_clk register.
     - Run ``crossing``, with reg_rst_n held while the host drives a write and a refill command, then an
       access in the first cycle after the release.
   * - DR-9
     - "Stall when full" lets the conflict buffer overflow: at 15 of 16 entries two colliding writes
       arrive in one cycle, and with a registered full flag up to four more are already on their way.
     - moderate
     - The issue unit stops above CONFLICT_DEPTH - 4, which leaves room for two writes in each of the
       two cycles of decision delay.
     - Conflict buffer unit testbench at depths 8, 16 and 32 with the worst collision pattern
       (``scripts/run_conflict_buffer_tb.sh``).
   * - DR-10
     - A literal 32 x 16 enumeration of the split visits the ky = 0 row twice and misses ky = 16. A
       self-paired point read twice in one cycle is a read conflict that the buffer cannot resolve.
     - moderate
     - 510 pairs and 4 self-paired points, each of those read once and written as A = Re W,
       B = Im W, still 1,024 issues.
     - Model test ``test_split_pairs``. Run ``refill`` with case cos_corners (energy only at kx and ky
       of 0 and 16).
   * - DR-11
     - 55 mW over a 170 x 140 um partition is 2.3 W/mm2. At a 50 um bump pitch the top's drop over the
       partitions comes to about 1.9%, above its planned 1.7% share, while the partition used little of
       its 0.8%.
     - serious
     - Split 0.6% partition and 1.9% top, bump pitch 40 um per rail, and the top's grid on M8 and M9
       over the whole die.
     - Sign-off ir at both levels with the workload's power and the bump sources. The project's script
       that sums the drops of both levels.
   * - R2-1
     - A second refill, started while a completed set waits for its swap, writes into that set's bank,
       which stays marked valid and pending. A solve started during the refill, or after an abort,
       swaps in the half-written set.
     - serious
     - Starting a refill clears the target's valid flag and the pending swap. A solve swaps only when a
       refill has completed and none is writing.
     - Run ``refill``, with a refill restarted over a pending set and one aborted by a table write, each
       followed by a solve that must use the last intact set.
   * - R2-2
     - reg_rst_n alone, asserted asynchronously, reaches the flops of one register in different cycles,
       so a register write crossing at that moment lands in the clk domain with a mix of old and new
       address or data bits.
     - moderate
     - Both resets synchronized on both edges. reg_rst_n clears only the request, the acknowledge and
       the state, and the captured address and data are held.
     - Run ``crossing``, with reg_rst_n alone, and with rst_n, in each reg_clk cycle of a write
       crossing, at the falling edge and just before the rising edge. The entry must read old or new, and its
       neighbour must not change. Since commit 3b99d77 the same run also lowers reg_req in the reg_clk
       cycle after reg_rst_n falls and drives a WALL write with reg_req low, which must not be made
       (C-36).
   * - R2-3
     - rst_n alone clears the clk side's acknowledge of an access the reg side has already seen. The
       request is still high on the clk side after the reset, so the access is replayed, and its late
       acknowledge answers the host's next access with the wrong data.
     - moderate
     - The reg side drops its crossing request on the acknowledge, holds reg_ack until reg_req falls,
       and starts no new access until the acknowledge is low. rst_n lasts 16 clk cycles, long enough for
       the dropped request to reach the clk side.
     - Run ``crossing``, where a slow host keeps reg_req high after reg_ack while a minimum-length rst_n
       comes at ten offsets, and the next read must return its own register.
   * - R2-4
     - If all partitions read the same exchange address sequence, all eight send to one destination in
       the same cycle and seven words are lost.
     - serious
     - The destination field is the round's Gray code XOR part_id. The XOR-linear hash keeps the
       conflicts equal for every part_id, and the model checks all eight sequences.
     - Model tests ``test_exchange_destinations_differ_in_every_cycle`` and
       ``test_bank_conflicts_equal_for_every_part_id``. RTL assertion of one word per crossbar
       destination.

Status of the covering tests. The eight testbench runs named above pass on the RTL of commit 5be61a0
(``signoff run signoff/pse.toml --only lock,design,bench``), and the model tests pass. The sign-off
gate simulation named for DR-7, the IR-drop runs and the flat sum named for DR-11 have not run yet,
because there is no routed database. DR-3 is covered by the assertions that all eight ``seq_done``
pulses are equal (LOAD aside, where partitions 4 to 7 finish a beat later) and that no two words meet
at one crossbar destination. No assertion compares the partitions' stall signals directly, because the
bench cannot reach inside the partitions and the partitions have no stall output.

The review also corrected three facts with no failing case. M5 is vertical on ASAP7, so only M6 crosses
the middle macro columns east to west. A crossbar source bus is about 80 bits, so the spine carries
about 1,450 wires. The die averages 1.7 W/mm2.

Several budgets were recomputed and found to fit: the cycle schedule, 3,950 um2 for the partition's
26,000 cells at 52%, the four macro columns and two channels in 157 of 170 um, the 720 x 370 um die,
the M6 tracks over the middle columns, the spine's tracks, the 770 pins of each side edge, and the
crossbar, SRAM read and boundary paths at SS.


Read path split across the logic channels
=========================================

The partition's read path now has two data stages (specification, Partition pipeline and conflict
buffer). Each logic channel registers the words of its own four banks in D1, and D2 takes the OR of
the two channel words and the bypass. Writes are presented at I + 9, the exchange latency L went from
5 to 6, and the bank term of the exchange read order became ``{i[2], i[1], i[1] ^ i[0]}``
(specification, Exchange). The change was reviewed against the requirements and the specification,
and one fault was found. It is row R3-1. Row DR-2 above describes the exchange as it stood at L = 5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The interface document (Partition ports) still says that the partition writes the word arriving
       five cycles after each of its reads, while the specification and the RTL use six. Partition 0
       reads slot 0x479 at exchange cycle 250. A check written from the interface expects that slot
       to be written at cycle 255, but in that cycle the partition writes slot 0x47B, read at cycle
       249, and slot 0x479 is written at cycle 256.
     - minor
     - Fixed. The interface document now gives six cycles from the read.
     - The exchange port's assertions, which hold each inbound word to the slot read
       EXCHANGE_LATENCY cycles earlier, in every solving run of the top-level testbench.

The cases below were worked through the changed pipeline and found no fault.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - case
     - worked example
     - covered by
   * - bypass of a held write
     - Slot s holds V1 in its bank and V2 in the buffer. A read of s in R blocks the staged drain of
       its own bank and registers V2 as the entry stood at the start of R. A replacing write V3 in R,
       D1 or D2 changes the entry but not the registered copy, and a drain in D1 or D2 writes the bank
       after its read. The read returns V2 in every case and a later read returns V3.
     - Conflict buffer unit testbench (its overwritten-read count)
   * - issue stop at depth 8
     - An issue is taken only at a count of 4 or less. The reads of that cycle and of the issue's read
       cycle add at most two entries each, so the count reaches 8 and no more, and the buffer still
       has two free entries in the second read cycle. The unused two-cycle split read uses one port a
       cycle and adds at most one entry a cycle. The data stages come after the read and do not
       change this.
     - Conflict buffer unit testbench at depths 8, 16 and 32, and the buffer's dropped-write
       assertion in every run of the top-level testbench
   * - hazard distance
     - The model's smallest distance from a write to the next read of its slot is 504 issues in the x
       and y passes, 1,020 in the z passes and 1,791 in the z multiply, against nine cycles from issue
       to write. The second issue of a split or z multiply pair reads at I + 2, before the first
       issue's writes at I + 9. This needs the issue unit not to stop for eight cycles between the
       two issues. In run ``workload`` it stops only in the x, y and z forward and x inverse passes,
       and never for more than four cycles in a row.
     - Model test ``test_stage_boundaries_need_no_drain``. Runs ``workload`` and ``refill`` with
       case cos_corners.
   * - exchange banks and destinations
     - Partition 0 at t = 250 reads 0x479 (bank 3), and at t = 256 reads 0x080 (bank 2) while it
       writes 0x479. Partition 3 at t = 766 reads 0x47D (bank 7), then 0x084 (bank 6). Partition 6 at
       t = 1,791 reads 0x5FC (bank 5), then 0x105 (bank 4). Over all 2,048 cycles of all eight
       partitions no read meets the landing write, the eight destinations differ in every cycle, and
       each partition reads every slot once. The plain count i[2:0] would meet in 16 cycles of each
       partition's exchange. As the specification says, no reordering of i[2:0] keeps the read and
       the landing write apart at both L = 6 and L = 7.
     - Model tests ``test_exchange_is_conflict_free_and_a_permutation``,
       ``test_exchange_destinations_differ_in_every_cycle`` and
       ``test_bank_conflicts_equal_for_every_part_id``. The exchange port's assertions.
   * - phase end
     - The last issue at cycle I writes at I + 9. The flight count of BUTTERFLY_LATENCY + 4 runs out
       at I + 10, when held_empty includes that cycle's writes and drains. A split issue reloads the
       count with its second read. The last exchange word lands at I + 7, inside the count.
     - Equal ``seq_done`` assertions in every solving run
   * - cycle budget
     - The model follows the conflict buffer cycle by cycle and gives 35,069 cycles at depth 8, 663
       of them stalls. Phase changes make up the rest of the measured 35,136 cycles, 12% under the
       limit of 40,000. (With the earlier four-slot potential port the unload added about 760 cycles
       and the testbench measured 35,901.)
     - Model tests ``test_cycle_budget`` and ``test_cycle_budget_matches_the_workload_run``. FIGURE
       solve_cycles of run ``workload``.

Status of the covering tests. On the RTL with the split read path, the conflict buffer unit testbench
passes at depths 8 and 16, the eight runs of the top-level testbench pass with 35,901 cycles a solve
in run ``workload``, and the model's tests pass. These were built with Verilator outside the sign-off
command, and ``signoff run`` has not been repeated for this change.


Closure findings
================

The first whole sign-off of both levels (partition of commit 423c076, top of commit fd6e787) left
eleven classes of miss. Each was traced to a cause in the reports and pictures, and the table gives
the fix and where it stands. Figures are at SS for setup and FF for hold. Run records are named by
their file in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 32 30

   * - item
     - cause
     - fix
     - status
   * - C-1
     - Partition setup -233.7 ps. The bank-select registers drove the B-operand read multiplexer,
       whose last gate drove a wire across the middle SRAM columns that placement never saw.
     - Read words registered in each logic channel, only registered words cross (commit 95e0648,
       section "Read path split across the logic channels" above).
     - The read multiplexer left the worst paths. The sixth pass's sign-off reads -34.0 ps, inside
       the butterfly's multiplier pipeline (108 endpoints), and stays open
       (2026-12-25-sixth-pass). The seventh pass registers the coefficient as Booth digits (C-18).
   * - C-2
     - 6 M4 router markers between an SRAM's obstruction and the rdata[0] wire of the SRAM stacked
       on it.
     - Stacked SRAMs two rows apart.
     - Closed: 0 router markers and the routing check passes (2026-12-25-sixth-pass).
   * - C-3
     - Port-register skew 73.5 ps on the Green store's write registers, spread over both channels,
       and a 15.7 um plain north strip.
     - Every pin over a column, port registers fenced in the strip under their pins. The fences are
       set after an unfenced global placement, since inside it they made the placer diverge
       (GPL-0998, kept at overflow 0.190). Tree targets stated in the specification.
     - Closed: channel check and the clocks check (port skew, clock slew) pass at sign-off
       (2026-12-25-sixth-pass).
   * - C-4
     - Top: 52 south port nets crossed the south partition row before their first buffer.
     - South pins at the channels' feet, with fenced margin rows for their buffers (39f2196).
     - Placed trial -1.8 ps (2026-12-25-fifth-pass). The top has not been rebuilt.
   * - C-5
     - Top: scan ports timed in mission mode (-191.6 ps into the chain heads, -154.6 ps on
       scan_out).
     - Setup cut on the scan ports in func with the flat-timing proof extended to the top's chain
       heads (3573547), and a crossing entry for scan_in into the partitions in func.
     - Flat func setup from -251.5 to -232.4 ps on the fd6e787 layout. Shift hold (-13.3 ps) open.
   * - C-6
     - Top: register-port read multiplexer (-148.3 ps) and select nets of 59 to 75 loads.
     - Read multiplexer pipelined with registered per-entry selects.
     - Bench and mutants pass. The top has not been rebuilt.
   * - C-7
     - Top: pot_ready into the potential port (-51.1 ps) and 1,317 port registers in its slots.
     - pot_ready registered, one output stage, twelve credits in six slots (35,136 cycles a solve).
     - Bench passes. The top has not been rebuilt.
   * - C-8
     - Top tree built from stock settings, registers 210 to 645 ps.
     - Trunk along the spine with matched arms, clock gates tapped to their registers' due time,
       long leaves split and early leaves padded (commits 44dd98f and 814f826).
     - Open. On the rebuilt top the partitions' clock pins come 92 to 187 ps after their due time
       at SS; port skew and clock slew wait for a routed top (2026-12-25-sixth-pass).
   * - C-9
     - Top IR drop 2.99%: sign-off draws each partition's current at the centre line of its M6
       pins, from where it crosses sideways on the top's M8 to the nearest bump column (20.7 mV
       at partition 6, 17 um from a VDD column, 10.0 mV at partition 3, on one).
     - Wider partition pins (0.544 um every 3.6 um) overflowed global routing in 2,427 gcells. The
       top's grid then took M8 at 1.98 um every 6 um and M9 at 1.98 um every 8 um, two more M7
       pairs either side of each partition's centre line, the bump columns 5.74 um east, and two
       M9 straps under each 16 um pad with feed points on both (commit 705bd9f), from trials on a
       copy of the floorplan (2.95% to 1.70%).
     - The top of the tenth pass reads 1.45% on VDD and 1.72% on VSS at sign-off (ir passes), and
       0.401% + 1.72% = 2.12% with the partition's share (2026-12-26-tenth-pass). Closed.
   * - C-10
     - rtl and equiv: register names lost in opt -purge, test inputs not held, partition scan_in
       pins tied in the RTL but stitched in the layout.
     - Flops named before opt -purge, test_mode held under [[inserted]]. The top's RTL strings
       each chain through two or three partition chains, and the flow stitches the top's flops
       after the last one (commit 3d7f14d).
     - Names fixed. Scan shift passes 16 of 16 chains on a placed trial; the top's sign-off on the
       rebuilt top decides the 32 pins (2026-12-25-sixth-pass). The partition's rtl check still
       failed on 2,100 clocks and 2,303 next states: the clock-gate model was a falling-edge flop,
       which the check takes for a plain register, so no gated register matched. Modelled as a
       latch open while clk is low, as the ICG is, the partition's final database of 44dd98f passes
       all six items (commit 93e8326, 2026-12-25-seventh-pass).
   * - C-11
     - The conflict-buffer bypass was never reached by the top testbench.
     - Shown unreachable at depth 8 (specification, Partition pipeline and conflict buffer) and
       reached 4,000 times by the bank array's testbench. The model's estimate now follows the
       buffer's staged drain: 35,069 cycles at depth 8 against the measured 35,136 (it was 34,408).
     - Closed as argued. The mutant survivor u_addr_gen.fire (C-13) rests on the same kind of
       unreachable path.

Further findings came from the sixth pass.

.. list-table::
   :header-rows: 1
   :widths: 5 33 32 30

   * - item
     - cause
     - fix
     - status
   * - C-12
     - Over the middle columns only M6 crosses between the channels, so the traffic went round their
       north ends. Global routing overflowed at those corners (92 gcells), clock wires detoured to
       146 ps at FF, and hold read -210.8 ps at global route.
     - A 6.48 um corridor above each middle column's lowest SRAM.
     - 20 gcells over, setup -268.2 ps and hold -63.0 ps at global route on the first build of the
       sixth pass, and -562.7 ps and -168.9 ps on the second build of the same commits, which
       routed with 0 markers. The write data into the banks still crosses combinationally.
   * - C-13
     - Mutant survivor u_addr_gen.fire stuck at 1 in the logic of tw_index. The mutant loads
       tw_index in cycles where the generator does not fire, but the index is read only with a
       valid issue, and a valid issue follows a fire in the cycle before, except in the second
       cycle of a split read. No split pair shares a bank (all 1,020 pairs checked), so that cycle
       never comes.
     - None possible: the mutant is equivalent. In every solving run the mutant's bank writes equal
       the design's, although tw_index differs in 38,056 to 306,352 cycles.
     - Listed. The split read's two-cycle path is unreachable under the bank hash and stays as a
       safeguard.
   * - C-14
     - Each SRAM input needs 50 ps of hold in the SRAM's view, and the SRAM clocks came after the
       flops that drive them, so the tree stage put 3,787 hold buffers in.
     - The Green store's SRAM clocks hang five buffer stages higher (over 300 ps of setup slack at
       their inputs). The banks' inputs had 32 to 48 ps and stay.
     - Hold at the tree stage met on a trial (+2.5 ps).
   * - C-15
     - Partition IR drop 0.845% (VDD) and 0.683% (VSS), at most 0.6%. Seven instances are over,
       all at one row end beside the east middle column's halo, the worst a tree buffer
       (clkbuf_2_2_0_clk_regs).
     - An extra M5 pair just inside each of the four pin-side row ends, where the SRAM clock
       buffers and port registers stand (commit 0932124).
     - Closed: 0.400% on VDD and 0.402% on VSS at the rebuilt partition's sign-off
       (2026-12-25-seventh-pass).
   * - C-16
     - The top's tree stage had run only on trial views. It read an unset insertion delay from a
       view without a tree, and stopped with ODB-0370 when a long leaf to be split held a
       synchronizer.
     - A message naming a view without a tree, and the split run with the synchronizers'
       dont_touch lifted (commit 814f826).
     - Trial through the tree stage at -8.0 ps and +7.2 ps.
   * - C-17
     - The partition's kit-update ECO stopped in detailed routing with DRT-1231 (no access point on
       a conflict-buffer register's SI pin) on a net that the ECO had not touched.
     - Every net routed again along its old guides, as at the top.
     - See 2026-12-25-sixth-pass.
   * - C-18
     - Partition setup -34.0 ps from w_real_a[15]: synthesis copied the Booth digit decode into
       every row bit, which gave each w bit a fanout tree of up to 51 loads.
     - The butterfly registers w as its nine Booth digits in stage A (commit 0932124), with the
       same latency and 35,136 cycles in the bench.
     - The paths from the digit registers read -6.3 ps on the rebuilt partition without post-route
       repair, and the worst M1 paths now start at the x operand (-60.6 ps). The plan's 40 ps of
       placed margin on the multiplier is not met: +3.7 ps at SS on the placed partition of commit
       5482093 (specification, Threshold voltages and ECO readiness).
   * - C-19
     - The top's detailed routing did not converge: 1,477 markers after 12 iterations that grew to
       over 14 minutes each with 2.7 of 10 threads busy. 1,456 BUFx2 hold buffers stood on the
       west edge's inputs, whose registers are clocked after the mean arrival, and the eigenvalue
       tables' logic was packed to 80-94% in 5 um bins.
     - Hold repair at the top may use the RVT delay cells (commit 34b149c): 4,047 hold cells in
       place of 5,807, 505 at the west edge.
     - Open. The port registers' clock (C-8) and the eigenvalue tables' density remain, and the
       top has not been routed since the fourth pass. Rebuilt on the new partition's views, the
       top's second repair left hold at -19.7 ps at FF with the delay cells (RSZ-0064), where
       BUFx2 had reached +10.0 ps.
   * - C-20
     - The partition's post-route repair stage stopped with RSZ-0074: the incremental global route
       held a repaired net from one of its 13 pins, and rebuffering reads its tree from there.
     - Five workarounds on a scratch copy (no buffering, dont_touch, a fresh incremental route of
       the net, removing its buffer, extraction in a session of its own) and a repair without an
       incremental route (a segmentation fault) did not get through. The kit-update ECO's repair
       on the same database ran through.
     - The stage runs through since commit b6ecc5a: it removes the signal wires once extracted
       and routes globally afresh, so that repair builds its trees from Steiner trees (on a routed
       design repair reads them from global routes, which the stored guides gave for only part of
       each net's pins). What it repairs does not survive the routing after it (C-27).
   * - C-21
     - Global placement at 5 threads stopped with DPL-0017: the fence clamp left a port register on
       its strip's corner, off the site grid in the row that the SRAM halo cuts.
     - Grouped cells are clamped two rows inside their strip (commit 8379524).
     - Placement passes. That register stayed near the corner (155.8, 129.6 um), and its clock came
       57.4 ps after the port registers' mean at SS (at most 46.9), open under
       pse_partition:clocks.
   * - C-22
     - The top's mutant draw in CI at commit 367e396 left a survivor in the Booth digit encoding:
       w_real[13] inverted in the term ~bits[2] & bits[1] & bits[0] of partition 6's
       w_real_digits_a. The earlier reading here (equivalent if the draw took digit 7's
       occurrence) was wrong. With w_real[13] inverted as bits[0] of digit 7, the pattern 011
       (+2) no longer fires and the digit reads 0. Under the Laplacian's tables every Green's
       factor of partitions 1, 2, 3, 5 and 6 stays below 16,384, so digit 7 only ever saw 000
       and 001 and no case could tell. Inverted as bits[2] of digit 6, the current workload
       already fails (2,048 of 2,048 beats wrong).
     - A case of its own, sin_tables: random charges with eigenvalue tables of 64 to 2,016, whose
       Green's factors give every pattern of Booth digits 1 to 7 in every partition (73 to 165
       factors a partition at 011). The stalls run uses it in place of sin_random, which four
       other runs keep. The model's tests hold both the digit coverage and the stored files.
     - Closed. On a scratch copy with the mutant in partition 6 the stalls run fails with
       "sin_tables: 2048 potential beats (16384 words) differ from the model", and every run
       passes without it (bench 16.8 s in all, 15.0 s before). The top's draw in CI on a clean
       clone of 7291b1e catches 30 of 30 and 19 of 20, the one survivor being u_addr_gen.fire
       (C-13).
   * - C-23
     - The rebuilt partition's own draw (sign-off run at 9217899) caught 26 of 30 and 16 of 20.
       Survivors: the conflict buffer's entry address match (wr0_match) and entry_data write
       address, the rounding bit of real_minus_swapped in the butterfly, in_flight in the pass
       controller's pipeline enable, entry_bank's reset value, split_column in self_point, and
       u_addr_gen.fire in write1_from_a and write1_upper (as C-13).
     - self_point stuck at 0 sends the self point out as two issues with two-cycle reads; the
       data stays right and only the solve grows to 35,148 cycles, which the bench's bound of
       40,000 let through. The bench now requires exactly 35,136 cycles whenever both streams
       run at full rate (11 such solves in the eight runs). The others change no output under any
       legal input. The rounding bit matters only with sh1 set, and real_minus_swapped is chosen
       only for a coefficient of +j or -j, which the address generator gives only in z-multiply
       sub-pass C and the re-pack, both with sh1 clear. The extra pipeline-enable edges come only
       when in_flight is 0, when every valid flop is already 0, and each later issue reloads every
       stage. write1_from_a and write1_upper matter only with op_valid; after a fire both designs
       load the same value, and the only other op_valid (a split's second read) has both fields at
       the constant 1. entry_bank[0] is loaded by wr1 only with seven entries held, and a read
       (the only cycle that makes entries) follows a fire that needs at most four, so at most six
       are held at any read. The two conflict-buffer address survivors need entry 2 valid with the
       two address compares differing, or wr0 loading entry 5; in the workload on u_part0 neither
       came once in 8,072 cycles with entry 2 valid. That figure is from one instrumented
       simulation, not a proof. The buffer's unit bench reaches and fails both.
     - The partition's draw with the new bench (same seed) catches 26 of 30 and 17 of 20, and the
       survivors left are exactly those argued above. A caveat: a partition mutant goes into all
       eight instances, so the sequencer's lockstep assertion cannot catch a mutant that only
       shifts one partition's timing.
   * - C-24
     - The repair stages over-padded hold in the partition. Their global route reserved 25% of
       each layer where the route stage reserves 10%, so it took the pipeline tree's upper nets
       round the SRAM columns (one net at 43 fF and 4.9 kohm that routed at 25 fF and 2.1 kohm).
       Capture clocks then read 150 ps late at FF, hold read -115 ps at the second global route,
       and repair put up to ten delay buffers on paths that sign-off found 134 ps clear of hold.
       Of the seventh pass's 712 failing setup endpoints, 685 carried more delay in hold buffers
       than they missed by.
     - The partition's repair stages estimate with the route stage's 10% (flow/grt.tcl).
     - Closed. Hold at the first global route read -8.1 ps (was -109.7), the second repair stage
       took 351 s (was 2,540) and left 35,458 cells (was 41,123), and the routed partition read
       -39.3 ps and -4.1 ps on its extracted parasitics (was -155.4 and -14.3), commit b6ecc5a
       (2026-12-26-eighth-pass).
   * - C-25
     - Two clock misses of the seventh pass sat on long leaves: the bypass registers' leaf spans
       53 um (68.2 ps of clock slew at TT), and xbar_out_valid stands 42 um from its leaf buffer
       (57.4 ps after the port registers' mean at SS).
     - A leaf whose sinks span more than 50 um hands its far half to a second buffer on the same
       parent net, as at the top (flow/pse_partition/clock.tcl). The gated branches came 30 to 45
       ps before the free registers, which set the port registers' mean apart from the free ones;
       the tree stage pads a gated branch ahead of its gate until it is within 12 ps (commit
       4f830bb).
     - Clock slew passes at b6ecc5a's sign-off; xbar_out_valid still stood 55.1 ps from the mean
       there. The padded tree's sign-off is in 2026-12-26-eighth-pass.
   * - C-26
     - The two-cycle split read is not safe at depth 8 as written. HELD_LIMIT (depth - 4) covers
       two read cycles after the decision, but a split issue reads at I+1 and I+2, so
       held_count could reach 8 at the second read and drop a write.
     - None in the frozen RTL. The case cannot arise today only because no split pair shares a
       bank (all pairs checked, C-13).
     - Listed as a weakness. A change of the bank hash or of the split pairs must revisit it.
   * - C-27
     - The post-route repair reaches its targets on the extracted parasitics, then routes every
       wire again, the clock's too. That routing moved the worst slack by 23 to 57 ps of setup and
       15 to 30 ps of hold, mostly at the SRAMs' inputs, in three runs.
     - Margins of 20 ps (setup) and 15 ps (hold) for repair in the stage added 4,000 cells and
       left -26.1 ps and -6.3 ps (commit 4f830bb).
     - Two causes. The routing after repair routed every net afresh, the clock's too, and every
       net that repair changed, a Vt swap's neighbours included, was estimated from placement:
       the worst path's select net (39 loads over 33 x 43 um) routed 164 um long with 63.6 ps of
       wire delay, and the estimate read that path +61.9 ps where routing left -26.1 ps. The
       stage now keeps the wires as the global router's usage and routes every net again along
       its old route (commit 18f95ce): on the 4f830bb partition hold went from -6.3 to +8.4 ps
       and setup stayed at -27.5 ps, a second round -10.7 ps. Repair then bounds signal fanout at
       16 (commit 38aacf5), so that no select net spans its whole register group: the rebuilt
       partition reads -8.7 ps and +1.5 ps routed and +4.0 ps and +10.6 ps final, and its
       sign-off passes slack and electrical (2026-12-26-ninth-pass). Closed.
   * - C-28
     - The top of commit 18f95ce signed off with 64 pins over the slew limit at SS: 39 behind two
       BUFx10 leaf nets of 40 and 63 loads, 9 on the net of the design's one TIELO cell (21 loads
       across the reciprocal unit, 0.617 ns at its remainder registers), and 16 on single-load
       repeater wires of about 148 um from the south pins across a partition row to the spine.
     - The fanout bound of C-27 at the top too, and a tie cell for each constant load
       (repair_tie_fanout at the floorplan, commits 38aacf5 and 9e03d09). The south pins stay
       over the partitions, with no rows between; the fix planned is to put them at the foot of a
       channel between partitions, with rows there for their repeaters.
     - The top rebuilt with both (flow of 9e03d09, sign-off at 92e44ba) has no net over 16 loads and
       26 slew pins: 22 on the wires from the south pins, 4 on a crossbar register's 5-load QN
       net. The pins already stand at the channels' feet; the wires climbed on M3 and M5. With the
       channels closed below M7 for the global router (commit 705bd9f) the tenth pass's top has 9
       slew pins (worst 0.381 ns), six of them still south wires on M3 and M5 beside the
       partitions' edges, which their abstracts leave free. The whole south row is now closed below
       M7 up to 3 um short of the pin edge (commit c1f4119): at global route those wires run on M7,
       without congestion. Routed in the eleventh pass, they ran on M7 (rst_n's 152.2 um, 144.5 um
       on M7) and still read 350 to 360 ps of slew at SS at their spine ends behind the BUFx2 input
       buffers; and at a wire bound of 150 um each repair stage had stacked one more repeater at a
       wire's spine end, where it shortens nothing, so the post-route repair changed every south
       wire and routed rst_n's again over 503 um (-134.4 ps). With BUFx12f input buffers and a
       200 um bound the input wires read at most 233 ps at their far ends once routed; the
       scan_out wires (225 um, their spine driver 67 um west of the channel, the last 62 um on M2
       in the margin) read up to 453 ps, and at sign-off 3 pins stay over (0.401 ns at the
       scan_out[6] buffer, 0.395 ns at scan_out[4]'s, 0.321 ns at place23487;
       2026-12-26-eleventh-pass). Each south output now has a BUFx12f head fenced at the top of
       its channel, so its last net runs only down the channel (commits 356a0e4 and ff09a7d). In
       the twelfth pass's top no south wire is over the limit at sign-off (2026-12-27-twelfth-pass).
       Closed for the south wires; the pins still over the limit are under C-34.
   * - C-29
     - A clock leaf of the 18f95ce top (clknet_leaf_261_clk) holds 5 crossbar registers spread over
       137 um (x 584 to 721 um), and gave 122.9 ps of clock slew at TT at
       u_crossbar.source_word[213]. The tree stage splits a leaf over 60 um once, so a leaf that
       still spans more after the split stays as it is.
     - None yet. Splitting again until every leaf is within 60 um would rebuild the top from its
       tree stage.
     - Does not recur in the top rebuilt with the flow of 9e03d09 (clocks pass at 92e44ba). The
       single split stays a weakness of the tree stage, and it failed a clean build of the
       partition (clean clone of 705bd9f): clknet_leaf_29_clk_regs, a BUFx8 with 16 registers over
       43 x 36 um, gave 65.2 ps of clock slew at TT (2026-12-26-tenth-pass). A dummy load on that
       leaf kept it from the split. The partition's split now leaves dummy loads on their buffer
       and repeats until every leaf of four or more registers is within 50 um (commit 2c0423d):
       the partition rebuilt with it (and with C-31) reads 33.2 ps of clock slew at TT at
       sign-off (53.9 ps before) and signs off (ec02fd2, 2026-12-26-eleventh-pass). Closed at the
       partition. The top's single split left a leaf of 3 registers over 160 um in the eleventh
       pass (59.2 ps at TT, at most 60); its split now repeats until every leaf is within 60 um
       (commit 356a0e4, 154 splits in the twelfth pass). That top reads 37.2 ps at sign-off
       (2026-12-27-twelfth-pass). Closed at both levels.
   * - C-30
     - The top's post-route repair read its paths met on its estimates and left -15.1 ps (ninth
       pass) and -15.0 ps (tenth pass, at a margin of 30 ps) once routed again. The worst net of
       the tenth pass was one that the stage's own repair_design had split, so the error sits in
       the estimates of the nets that the stage creates, and a higher margin only moved it.
     - A Vt-swap stage after the post-route repair (flow/vt_eco.tcl, commit af037ff): setup
       repair by Vt swaps alone on the routed database's own extraction, which changes no wire,
       so its parasitics stay exact.
     - Ten swaps took the tenth pass's top from -15.0 to +8.4 ps, hold unchanged
       (2026-12-26-tenth-pass). In the eleventh pass the stage's repair also swapped the inputs of
       two cells, whose nets it would not have routed again; it now skips pin swaps and stops on a
       changed pin connection (FLW-33, seen to stop a copy that allows them). 49 swaps took that
       top from -35.2 to -10.0 ps on the stage's parasitics, and sign-off read +5.0 ps on the final
       extraction (2026-12-26-eleventh-pass).

   * - C-31
     - Two builds of the partition from one power-grid database placed their port registers
       differently: three global placement runs at 4 threads from the signed-off partition's
       database differed from each other by 3 cells and from the signed-off placement by 25, all
       in the port-register fence groups, and a clean build's tree then differed by 220 cells.
       fences.tcl added each group's cells in the order of sta's handles (sorted as strings of
       their addresses), and detailed placement places a group in that order, so each run drew its
       own order. A one-thread run looked repeatable twice and then differed too, so the thread
       count was not the cause (commit ea7c847, reverted in 68c54d9). The top's fences had the same
       order (the potential bank's lsort -unique).
     - Both levels' fences add their cells in the order of their names (commits 0ce824c and
       e26714e).
     - Two partition runs from one database, the flow's own build and a separate one, now place
       every cell and stitch every chain alike (2026-12-26-eleventh-pass). The top's stage runs
       with the change (same fence sizes); no repeat of the top's placement was compared.
   * - C-32
     - Flat timing read -60.3 ps of setup at SS on the top's input-port paths (pot_ready into
       u_potential_port.pot_data[251]), which the top's sign-off passes. The SDC counts port
       budgets from the register nearest the mean clock arrival (the sign-off helpers'
       at_mean_arrival). At the top that mean is over the top's own registers; in the flat netlist
       it takes in the partitions' registers too, a partition's insertion delay later, so the
       reference moved from 490 to 602 ps at SS and every input budget 112 ps later with it.
     - scripts/flat_timing.tcl counts port budgets from the registers that the top's sign-off
       chose for the mode and corner (the reference rows of its timing report), and the summary
       names them. A placed database, which has no sign-off run, keeps the flat netlist's own mean
       and says so. A reference file without a reference row stops the session (seen once).
     - On the eleventh pass's top and the ninth pass's partition: func setup at SS +2.0 ps (was
       -60.3), hold unchanged (commit 356a0e4). Closed for setup.
   * - C-33
     - Flat timing read -3.6 ps of hold at FF in both modes on the crossbar's paths into u_part0's
       exchange registers (u_crossbar.dest_data[26] into u_exchange_port.in_data[26]); through the
       partition's timing view the top read the same kind of path at +12.5 ps
       (u_crossbar.dest_data[37], -2.8 ps flat). Flat, the partition's own tree takes the late
       derate on the capture clock (460.6 ps at FF), which the view's hold arc does not carry.
     - The top's hold repair puts 28 ps of hold uncertainty on the partitions' clock pins (the
       SDC's 8 plus 20) for the repair alone (flow/lib/repair.tcl, repair_hold; commit 356a0e4). A
       pin's uncertainty replaces the clock's: 20 ps on the pin took that path from +12.5 to
       +0.5 ps.
     - In the twelfth pass's top, flat hold reads +2.7 ps at FF in both modes and the top's own
       sign-off +2.7 ps (2026-12-27-twelfth-pass). Closed for hold. Flat setup read -2.1 ps on one
       path out of u_part4 into the crossbar, the same effect on the launch clock. The top's setup
       repair now puts 43 ps of setup uncertainty on the clock pins of the registers that the
       partitions' outputs reach (commit 5482093); its flat result is in
       2026-12-27-thirteenth-pass.
   * - C-34
     - The post-route repair judges slew on the routed wires and then routes every net again along
       its guides, and some long nets come out over the limit. The twelfth pass's final top read 7
       pins over at SS (worst 0.351 ns at place21051/A, a pass-through west-stage wire of 168 um
       behind an INVx4), on its own extraction as at sign-off, none of them over before that
       routing.
     - An electrical-repair stage after the Vt swaps (flow/drv_eco.tcl, commit 89c18ff):
       repair_design at a 5% margin on the database's own extraction, every other cell locked, and
       only the changed nets routed again. repair_design reported place19617's net repaired and
       left it at 0.334 ns (a BUFx3 driving two partition pins 199 um apart), so the stage then
       sizes up the driver of any pin still over the limit (commit 5843e89).
     - With the first form the twelfth pass's top kept 1 pin over (place19617/Y) and its whole
       sign-off was OPEN on that alone (89c18ff). With the sizing, the same top rebuilt from its
       Vt-swap stage sized place19617 to BUFx4 and ``--only electrical,slack`` finds no pin over
       the limit (5843e89, 2026-12-27-twelfth-pass). Its whole run has not been made.
   * - C-35
     - The Vt-swap stage's repair (repair_timing -sequence vt_swap) resized one cell, SDFHx3 to
       SDFHx4 (0.216 um wider), in the twelfth pass, and the stage's guard stopped it (FLW-31).
     - Such a change is swapped back, its new master barred and the repair run again, three rounds
       at most; the guard still stops on anything left (commit c839ad5).
     - The second round reached the same +5.6 ps by Vt swaps alone (2026-12-27-twelfth-pass).
       Closed.
   * - C-36
     - reg_rst_n falls in the reg_clk cycle before a table write's reg_req is registered, and the
       host lowers reg_req as the interface asks and drives a WALL write with reg_req low. The reset
       is still in its synchronizer at the next edge, where IDLE acted on the request registered
       one edge earlier and captured the fields then on the pins. WALL read 1 and the table write
       was lost.
     - The reg_clk side takes a request and its fields only while reg_req is still high at the
       capture edge (commit 376d442).
     - Run ``crossing`` (commit 3b99d77): six trials with reg_rst_n at three points of that cycle.
       The port before the mend fails all six, and the mended port passes seeds 8, 9, 21 and 1234
       (2026-12-27-thirteenth-pass).
   * - C-37
     - The top's kit-update ECO repaired to +30 ps on its estimates, routed every net again and read
       -8.5 ps at sign-off with 2 pins over the slew limit (twelfth pass), the effect that the
       frozen flow meets with its Vt-swap and electrical stages after routing.
     - The top's ECO runs the frozen flow's Vt-swap and electrical-repair stages on the updated kit
       after its kit stage, and a final stage that fills it (commit 5482093).
     - In kit mode on the partition's ECO database the Vt-swap stage went from +4.1 to +5.3 ps with
       2 swaps. The top's ECO result is in 2026-12-27-thirteenth-pass.
   * - C-38
     - The top ECO's Vt-swap stage, keeping the untouched nets' wires, stopped in detailed routing
       with DRT-1231 on a register's D pin. Under the kit's 8% more capacitance the frozen clock
       tree read 47.0 ps of port skew (at most 46.85) and 60.6 ps of clock slew (at most 60).
     - The ECO's Vt-swap and electrical stages route every net again (commit 25ca93a). The
       electrical stage sizes up the clock buffers that drive a clock pin over 62 ps or a port
       register more than 43.5 ps after the mean at the slow corner, and a second Vt-swap stage
       repairs on its own extraction (commit 878d63a).
     - Stage figures and sign-off of the ECO in 2026-12-27-fourteenth-pass: port skew 43.5 ps,
       clock slew 56.5 ps, 0 slew pins, +4.4 ps at the final stage.
   * - C-39
     - The interface gave SOLVING's fall, and SOLVE_COUNT's increment, at the second clk edge after
       the one that takes the last potential beat. The sequencer also waits for the partitions'
       unload done, which in an unload at full rate to its end arrives at the fifth edge, so a
       CTRL start written at the third to fifth edge was ignored.
     - The interface gives the fall at an edge from the second to the sixth after that one, the
       sixth at full rate. No RTL change.
     - A monitor in a scratch build of the testbench saw the sixth edge in every full-rate unload
       and the second after stalls (2026-12-27-fourteenth-pass).
