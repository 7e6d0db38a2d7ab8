Eleventh pass: a repeatable partition build with the repeated leaf split, and the top's south wires
===================================================================================================

This pass took up the clean partition build's clock-slew miss (design review C-29), the reason the
clean build differed from the signed-off partition at all (C-31), and the top's south wires
(C-28), which the tenth pass had put on M7 at global route but not routed. Figures are at SS for
setup and FF for hold with 5% derates unless a run says otherwise. The builds ran outside the
checkout in cache folders, each stage with the thread count that the Makefile pins.

Why a clean build differed from the signed-off partition (C-31)
---------------------------------------------------------------

The clean build of the tenth pass (a clean clone of 705bd9f) had the same netlist, floorplan and
power-grid database as the signed-off partition (same file contents), and its global placement
stage gave a different total displacement at detailed placement (15,695.3 against 15,695.7 um).
Runs of ``flow/global_place.tcl`` from the signed-off partition's power-grid database, compared
cell by cell (name, location, orientation, master):

======================================== =================== ====================================
run                                       displacement (um)   cells placed differently
======================================== =================== ====================================
three runs at 4 threads                   15,695.3 each       3 between two of them; 25 from the
                                                              signed-off placement
two runs at 1 thread, side by side        15,695.7 each       none between them; 2 from the
                                                              signed-off placement
a third run at 1 thread (flow's own)      15,695.3            22 from the first two
two runs with name-ordered groups, 4      15,695.6 each       none between them, and the same
threads (flow's own and a separate one)                       scan chains
======================================== =================== ====================================

Every cell that differed between runs was a port register of a fence group (the west strip's
part, refill_index, u_pass_ctrl registers and the east strip's xbar_out registers), and the scan
chains differed at those registers only. ``flow/pse_partition/fences.tcl`` added each group's cells
in the order of ``lsort -unique`` on sta's handles, which are addresses, so every run drew its own
group order, and detailed placement places a group in that order. The one-thread runs looked
repeatable twice before the third differed, so the thread count was not the cause: commit ea7c847
(global placement on one thread) was reverted in 68c54d9. Both levels' fences now add their cells
in the order of their names (0ce824c for the partition, e26714e for the top). The top's floorplan
stage was run once with its change (same fence sizes, same floorplan report); no two top
placements were compared.

The repeated leaf split (C-29)
------------------------------

The leaf that failed the clean build, ``clknet_leaf_29_clk_regs``, stands the same in the signed-off
partition: a BUFx8 with 15 registers and one dummy load (clkload16) over 43.4 x 35.9 um, one register
(``u_bank_array.rd_a_west_q[58]``) 40 um west of the rest. The tree stage's split skipped any leaf with
a sink that is not a register, so the dummy load kept it whole; it passed in the signed-off partition
and read 65.2 ps of clock slew at TT in the clean build. The split now leaves dummy loads on their
buffer, and repeats on both halves until every leaf of four or more registers is within 50 um (commit
2c0423d). On the clean build's placement its worst register read 54.2 ps at TT with placement
parasitics before the change and under 43 ps after it (7 splits; the SRAM clock pins, 43.8 ps, are
then the worst).

The partition rebuilt (0ce824c)
-------------------------------

``make gds-partition views-partition`` with the flow of 0ce824c (a checkout of 68c54d9 with that
commit's fences.tcl, the same files), from the power-grid database of the clean build (same
contents as the signed-off one), with 4 threads to routing and 5 from the
post-route repair on:

=================== ============ =========== =========== =================
stage               setup (ps)   hold (ps)   cells       notes
=================== ============ =========== =========== =================
clock tree          -39.7        -1.1        34,093      7 leaves split
repair 2            0.0          +15.0       34,860
routed              -14.9        +2.1        34,860      0 router markers
post-route repair   +1.1         +8.8        35,038      0 router markers
=================== ============ =========== =========== =================

``signoff run signoff/pse_partition.toml --record`` on it at commit 0ce824c failed on one item
only: the pending row that the clean build's clock-slew miss had left (``pse_partition:clocks``), under
which nothing failed any more. With the row removed (ec02fd2) the same command gives::

    SIGNOFF PASS pse_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed          setup +1.1 ps at SS, hold +8.8 ps at FF
    PASS  clocks       10 of 10 items passed          port skew 31.0 ps at SS (u_butterfly.s0_m[1][13]),
                                                     clock slew 33.2 ps at TT (53.9 ps in the ninth pass)
    PASS  ir           2 of 2 items passed            0.400% VDD, 0.401% VSS
    figures: power_mw=88.003 cell_area_um2=4721.4 wire_length_um=3.1591e+05

The project's own checks on this build (``make check-floorplan-partition slvt-partition
scan-shift-partition clocks-partition``) pass: utilization 52.5%, 4 chains of 875 flops, SLVT 3.2%
(1,115 of 35,038 cells), 4 of 4 chains shift, registers clocked 211.1 to 421.6 ps at SS. The top of
this pass still stands on the ninth pass's partition views; no top has been built on this one.

Its kit-update ECO, ``make kit-eco-partition`` (5 threads) on this final database: 36 INVx1 SLVT
cells swapped in place, setup -10.7 ps at SS against the updated kit before repair and +4.1 ps
after it, hold +14.5 ps at FF, the butterfly multiplier +4.4 ps before and +9.5 ps after, 16 frozen
cells moved and 98 fill cells removed, 0 router markers. ``signoff run
signoff/pse_partition_eco.toml --record`` at cf54fd8::

    SIGNOFF PASS pse_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  goals        frozen_unmoved_share 0.99954 (at least 0.9), die_area_um2 24689
    PASS  slack        setup +4.1 ps at SS, hold +14.5 ps at FF
    PASS  clocks       port skew 31.5 ps at SS, clock slew 34.3 ps at TT

``scripts/banned_cells.py`` on its netlist: 0 banned cells against 27 banned masters.

The top from the tenth pass's tree with the south row closed (c1f4119)
----------------------------------------------------------------------

The tenth pass's top database up to its clock tree (flow of 705bd9f, on the signed-off partition's
views) was taken on with the flow of 97070fa, in which only global routing and the later stages read
the closed south row:

=================== ============ =========== =========== ==============================
stage               setup (ps)   hold (ps)   cells       notes
=================== ============ =========== =========== ==============================
global route        -79.2        -11.2       49,572      as the tenth pass's trial
repair 2            +0.1         +5.2        50,379
routed              -38.3        +6.5        50,379      0 router markers, 40 minutes
post-route repair   -134.4       +8.3        50,705      1,181 nets changed
Vt swaps            --           --          --          stopped by its guard
=================== ============ =========== =========== ==============================

Routing put the south pins' wires on M7 as planned (rst_n's first wire, input855 to the spine, 152.2
um, 144.5 um of it on M7). Read on the routed database's own extraction, the input wires still broke
the slew limit at their spine ends: 350 to 360 ps at SS (at most 320) behind the BUFx2 input buffers,
for example wire34416/A at 358.5 ps behind input830. So M7 alone does not close them; the driver is
the limit.

The post-route repair then made them much worse. At the wire bound of 150 um, each repair stage
puts a repeater on a south wire of 150 um or more, and with no row in the channel the repeater lands
at the wire's spine end, where it shortens nothing. The post-route repair added one more to each
(1,181 nets changed; rst_n then reached u_reset's synchronizer through five buffers within 5 um of
each other), and, routed again, rst_n's first wire ran 503 um (177.6 um on M4, 163.2 um on M6,
143.4 um on M7): -134.4 ps into u_reset.u_core_sync.u_sync.stage1 under its 937 ps bound, and up to
2.39 ns of slew on the south wires' new repeaters. The Vt-swap stage's repair resized input855 from
BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, which is no Vt swap, and its guard stopped the stage
(FLW-0031), as it should. The run was not taken further.

The top with stronger south input buffers and a 200 um wire bound
-----------------------------------------------------------------

Two changes, both aimed at the wires up the channels, which hold no rows for repeaters: each south
port's input buffer is a BUFx12f_ASAP7_75t_R (``south_input_buffer``; the margin rows hold 226 um2
and the south buffers used 32), and the wire bound of repair is 200 um, above a south pin's climb of
150 to 160 um. The top was built from its floorplan with the flow of this pass (fence order of
e26714e), on the signed-off partition's views:

=================== ============ =========== =========== ==============================
stage               setup (ps)   hold (ps)   cells       notes
=================== ============ =========== =========== ==============================
global placement    -301.5       +2.3        39,781      overflow 0.0931
clock tree          -119.6       +5.3        48,727
global route        -124.5       -13.0       48,727      no overflow
repair 2            +0.3         +4.3        49,820
routed              -59.5        -17.5       49,820      0 router markers, 42 minutes
post-route repair   -35.2        +4.1        50,248      1,647 nets changed, 0 markers
Vt swaps            -10.0        +0.5        50,248      49 swaps, 155 nets routed again
final               +5.0         +0.4        50,248      the final stage's own extraction
=================== ============ =========== =========== ==============================

Routed, the south input wires read at most 233 ps at their far ends (350 to 360 ps behind BUFx2),
and after the post-route repair three pins stood over the slew limit on the stage's own
extraction, against nine in the tenth pass. The wider bound left more of the spine's wires whole:
global-route setup read -124.5 ps (-85.1 ps in the tenth pass) and the routed database -59.5 ps
and -17.5 ps of hold, which the post-route repair took to -35.2 ps and +4.1 ps.

The first run of the Vt-swap stage reached +5.1 ps, but its repair had swapped the inputs of two
cells (the resizer's pin swaps run under ``-sequence vt_swap`` too), and the stage routes again only
the nets of cells whose master changed, so those wires would have stayed on the other pins. The
run was stopped. The stage now passes ``-skip_pin_swap`` and stops on any changed pin connection
(FLW-33, commit e4739b3); a copy of the stage without ``-skip_pin_swap`` on the same database
stopped there (``[ERROR FLW-0033] _38885_'s pins changed nets in the Vt-swap stage``). Without pin
swaps the stage read -10.0 ps on its own parasitics, and the final stage, extracting the final
wires, +5.0 ps.

``signoff run signoff/pse.toml --only`` with every check but DRC, at commit e4739b3 (no sign-off,
by the command's own terms)::

    SIGNOFF PARTIAL pse (not signed off): 27 passed; open: electrical; not run: frozen, antenna, drc, rebuilt, faults, record
    OPEN  electrical   7 of 13 items passed    slew at SS: 3 pins over; worst wire32809/A 0.4014 ns,
                                              wire33541/A 0.3949 ns (at most 0.32)
    PASS  slack        30 of 30 items passed    setup +5.0 ps at SS (u_reset.core_rst_n to a clock
                                              gate's ENA), hold +4.1 ps at FF, both modes
    PASS  clocks       16 of 16 items passed    port skew 44.7 ps at SS (at most 46.9), clock slew
                                              59.2 ps at TT (at most 60)
    PASS  ir           2 of 2 items passed      1.452% VDD (10.2 mV at u_part6), 1.725% VSS
    PASS  power        4 of 4 items passed      735.9 mW
    PASS  lvs, routing, parasitics, equiv, rtl, gatesim, mutants, levels, goals

The two pins over the limit are the input pins of the output buffers of scan_out[6] and
scan_out[4] in the south margin. Their wires start at spine drivers 67 um west of their channel,
cross partition 6 on M7 and run the last 62 um on M2 in the margin (225 um in all), so the fix
lies in where the spine driver stands, not in the buffer. The clock checks pass with little to
spare (59.2 of 60 ps, 44.7 of 46.9 ps).

The project's own checks on this top: ``check_floorplan.py`` passes (16 chains of 71 to 2,627
flops, 512 pass-through bits as listed), SLVT 2.7% (1,379 of 50,248), ``clock_report.py`` passes
(registers 191.3 to 545.9 ps at SS, the partitions' clock pins 191.3 to 303.5 ps), and
``scan_shift_sim.py`` shifts 16 of 16 chains through the partitions.

``make flat-timing`` on this top's sign-off run and the ninth pass's partition's fails as before:
func setup -60.3 ps at SS (TNS -9.2 ns) on input-port paths (pot_ready into
u_potential_port.pot_data[251]), whose delays count from the mean clock arrival over the flat
netlist's registers, the partitions' included, and hold -3.6 ps at FF in both modes from
u_crossbar.dest_data[26] into u_part0's u_exchange_port.in_data[26], which the top's sign-off reads
through the partition's timing view; shift setup passes and both scan_in cuts' proofs hold (0
misses). ``make ir-sum`` on the two runs' report.json: 0.401% + 1.725% = 2.126% (at most 2.5%),
PASS, the first time the script has read the new grid's figures.

What was not done
-----------------

- The top was built on the ninth pass's partition views, not on the partition rebuilt in this pass,
  so no pair of levels from one flow has been signed off together, and ``make signoff`` from a
  clean checkout has not been run (it rebuilds both levels, about five hours).
- DRC of the top with the new grid has never been run to the end (563 windows, about 90 minutes
  at 8 cores); this pass's top sign-off ran every other check.
- The scan_out wires: their spine drivers stand 67 um west of their channel. Not changed.
- The Vt-swap stage without pin swaps left -10.0 ps on its own parasitics; sign-off read +5.0 ps
  on the final extraction, so the stage's reading and sign-off's differ by 15 ps. Pin swaps with
  their nets routed again were not tried.
- The kit-update ECO of the top was not run on this pass's top (its stage needs about an hour at 8
  threads, and its sign-off as long again).
- No repeat of the top's global placement was compared after the fence order change.
- The top's clock tree keeps the single leaf split (its clock slew reads 59.2 of 60 ps at TT).
