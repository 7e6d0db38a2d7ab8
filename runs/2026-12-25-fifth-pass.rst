Fifth pass: the partition's read path split, its floorplan reworked, and the kit-update ECO
=========================================================================================

This pass takes the fourth pass's findings to their causes. The partition was rebuilt from
synthesis at ``NUM_THREADS=10`` with the RTL of commit 95e0648 and the flow of commit a106cb3 and
later (route stage: the commit of this record). The top was not rebuilt: its RTL, SDC and floorplan
changed, and they were judged on a trial to placement only. Figures are at SS for setup and FF for
hold with 5% derates; stage figures come from the stage reports under ``build/pse_partition/``.

What changed, and why
---------------------

- **Partition read path.** The fourth pass's worst paths ran from the bank-select registers through
  the 8:1 read multiplexer, whose last gate drove a wire across the middle SRAM columns (placed 0 ps,
  routed -233.7 ps). Each logic channel now registers the words of its own four banks (D1), and D2
  ORs the two channel words with the bypass into the operand registers. Writes move to I + 9, the
  exchange latency to six stages (at most seven allowed), and the exchange order's bank term to
  ``{i[2], i[1], i[1] ^ i[0]}``, since the old term put a read and its landing write in one bank at
  L = 6. The change was reviewed against the requirements and the specification (design review,
  section "Read path split across the logic channels"): one documentation fault, fixed. The
  channel registers are fenced in 4 um strips along the middle columns' pin edges.
- **Top RTL.** The register port's read multiplexer takes one more clk cycle with a registered
  select per table entry (access_addr[1] from 1,291 gates to 10 in synthesis). The potential port
  registers pot_ready, drives pot_valid and pot_data from one output stage, and holds twelve
  credits in six slots, so the unload runs at one beat a cycle. The testbench's workload run now
  takes 35,136 cycles a solve (was 35,431), bench 12 of 12, mutants pass.
- **Mission SDC.** The top's scan_in and scan_out ports lose their setup paths in mission mode.
  ``scripts/flat_timing.sh`` proves the scan_in half on the fd6e787 layout: 0 misses in func and 16
  in shift, where the proof must fail. Flat func setup went from -251.5 to -232.4 ps at SS (the
  partition's own path) and from -44.7 to +76.1 ps at FF.
- **Partition floorplan.** The outline is fixed at its RTL-freeze size (172.854 x 142.830 um).
  Stacked SRAMs stand two rows apart. Every north pin now stands over a column, with its port
  registers fenced in the strip between that column's top and the edge, which leaves no plain
  channel (the floorplan check's channel item passes).
- **Synthesis.** Flops are named before ``opt -purge``, so a register on a submodule's output keeps
  its own hierarchical name (``u_addr_gen.b_from_a``, not the parent's ``b_from_a``). 31,422 cells
  at first synthesis.
- **Clock wire estimate.** Every read of the constraints sourced the platform's setRC.tcl, which
  put the clock wire estimate back to 51 ohm/um after the tree. It is now set again to M5 there.
- **Top floorplan.** The south pins stand at the feet of the channels between the south
  partitions, and margin rows there hold only the south ports' buffers. On a trial with the
  fd6e787 partition views, 69 port buffers went to those rows and placement ended at -1.8 ps.

Attempts that failed
--------------------

- **Wider partition supply pins.** On a copy of the routed top, a third of the M6 pins' resistance
  took the top's drop from 2.99% to 2.12% (half: 2.43%). The partition was built with M6 straps of
  0.544 um every 3.6 um (the widest M6 width), which leaves 62% of M6's tracks for signals. Global
  routing then overflowed in 2,427 gcells over the middle columns, where M6 is the only horizontal
  layer (setup -697 ps, hold -305 ps at global route). The straps went back to 0.288 um every 5.4
  um. Rebuilding the top's grid on a database read from the routed top's DEF, to measure the new
  pins directly, stopped in pdngen (PDN-0233) with the old pins as well, so that measurement was
  not made.
- **Clock tree settings.** A variant with BUFx24 at the root, BUFx8 to BUFx16f below and clusters
  of 30 within 60 um was started on the first placed database and stopped in its repair, since that
  database was dropped with the grid above. It gave no figure.
- **Placement-stage views for a top trial.** The top's clock script reads the partition's insertion
  delay from the slow view's max_clock_tree_path, which a placed view does not carry, so the trial
  top stopped at its tree stage.

Stages of the partition
-----------------------

=================== ========== ============ ========== ========= ===================================
stage               WNS (ps)   TNS (ps)     hold (ps)  cells     note
=================== ========== ============ ========== ========= ===================================
global placement    -168.2     -110,116     -8.5       34,048
placed              -59.6      -12,203      -8.8       34,074    the butterfly multiplier's M1 stage
clock tree          -37.1      -2,082       -44.8      38,723
global route        -213.6     -81,031      -91.8      38,723    190 gcells over, all but one over the middle columns
repair              0.0        0            -34.0      42,695
global route 2      -279.6     -66,641      -113.4     42,695    83 gcells over
repair 2            0.1        0            -77.6      45,642    980 hold buffers; SRAM clock pins late
route (GR)          -165.3     --           -14.1      45,642    10% reserve (20% and 15% overflowed)
=================== ========== ============ ========== ========= ===================================

Detailed routing was still running 110 minutes after its global route (the fourth pass's took 33
minutes), so this pass has no routed partition, no sign-off run of it and no view of it for the top.

The grid's overflow sat over the middle columns in every global route, and the clock tree left the
SRAMs' clock pins late: at repair 2 bank 5's clock pin was clocked 441 ps after the edge at FF
against 204 ps at the flop that drives its ce_in, so 980 hold buffers went in and -77.6 ps stayed.
The SRAM clock buffers hang on the same second-level net as leaves in both channels, whose wire
crosses the middle columns. The routing stage's own global route overflowed at its stock reserve
of 20% (8 gcells) and at 15% (3 gcells, where the inbound exchange registers' strip meets channel
2), and passed at 10%.

Why the partition did worse than the fourth pass
------------------------------------------------

Global placement did not converge. With five fences (three port-register strips and the two read
strips), the placer diverged once the fences had finished and went back to an earlier snapshot,
so the whole design's region kept an overflow of 0.190 where the target is 0.1 (the stage report's
0.5188 is the last line printed before the revert)::

      280 |   0.5188 |  2.752483e+05 |   +4.60% |  2.21e-07 |
    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  284 overflow: 0.190 HPWL: 294230660

A trial without the two read strips, keeping the three port-register strips, diverged the same
way (back to overflow 0.239 at iteration 279).
The fourth pass's partition, with no fence, ended at 0.0994. Legalization then moved the unspread
cells, and the stages after it carried the cost: -59.6 ps after placement repair (-3.4 ps in the
fourth pass), global-route overflow over the middle columns, and the late SRAM clocks above. The
next partition run keeps the pins and strips but needs the placer to finish the whole design's
region: either fewer fences (the read registers can follow their SRAM pins unfenced, with a
placement estimate check on the crossing), or the fences after a first unfenced global placement.

The kit-update ECO on the frozen pair
-------------------------------------

The ECO stages ran on the fourth pass's frozen databases, the partition of commit 423c076 and the
top of commit fd6e787, since this pass's partition was still being routed. The updated kit
(``make kit-update``) raises M2 to M5 capacitance by 8% in setRC.tcl and in 1,807 entries of the
extraction rules (the technology LEF carries no capacitance) and bans 27 cells: the 26 SLVT flops
and INVx1_ASAP7_75t_SL. The frozen partition held no SLVT flop (its flops are LVT) and 34 INVx1_SL.

=================================== ============== ==============
partition, SS unless named          frozen         ECO
=================================== ============== ==============
banned cells                        34 INVx1_SL    0
setup, func                         -233.7 ps      -235.6 ps
setup after the kit, before repair  --             -273.7 ps
butterfly multiplier's worst setup  --             -3.5 ps before repair, +5.0 ps after
hold, FF                            +13.3 ps       +15.0 ps
frozen instances unmoved            --             99.95% (21 moved, 170 resized, 48 added)
router markers                      6              6
IR drop                             0.467%         0.470%
port skew                           73.5 ps        77.9 ps
=================================== ============== ==============

``signoff run signoff/pse_partition_eco.toml`` on that ECO database: frozen, DRC (0 violations),
LVS, IR, power, gate-level runs and 17 more checks pass; slack, clocks, electrical and routing fail
as the frozen partition did. equiv and rtl fail for a reason of this run alone: the checkout's RTL
and synthesized netlist are this pass's, newer than the frozen database the ECO started from.

The top's ECO (``make kit-eco-top`` with ``ECO_FROZEN_DEPS=``, 8 threads) took the fd6e787 top and
the ECO partition's views. It read the mission SDC of this pass, with the scan ports' setup cut, so
its setup figure is not the frozen sign-off's -191.6 ps, which still timed them:

=================================== ==============================
top, SS unless named                ECO of the fd6e787 top
=================================== ==============================
banned cells                        39 INVx1_SL before, none after
setup, func, before / after repair  -184.1 ps / -177.6 ps
hold, FF                            +7.8 ps
frozen cells unmoved (fill aside)   99.98% (13 moved, 772 resized)
router markers                      0
=================================== ==============================

``scripts/banned_cells.py`` on both ECO netlists: 0 banned cells in 112,045 cells of the partition
and 267,793 of the top. The top's ECO sign-off run was not made in this pass.

Trials at placement
-------------------

- The partition without the two read strips (port-register strips kept), 3 threads: placed at
  -34.4 ps (-59.6 ps with them); its global placement diverged and reverted as well (overflow
  0.239).
- ``global_placement -disable_routability_driven`` to rule out the routability mode: the
  installed OpenROAD refused the flag (STA-0562), so no figure.

What stays open
---------------

- The partition's placement: the fences made the placer diverge. The pins over the columns and the
  port-register strips are worth keeping (the channel check passes); the read registers can go
  unfenced (placed at -34.4 ps in the trial).
- The partition's tree: the SRAM clock buffers share a second-level net with leaves in both
  channels, so the SRAM clock pins come late and hold repair at the SRAM inputs grows (980 buffers).
- The write data into the banks also crosses the middle columns combinationally (repair 2's worst
  endpoints were bank 2's wd_in pins), which the read path split did not touch.
- IR: wider M6 pins cost routing over the middle columns; the top's share needs another way (denser
  or wider M8 and M9 at the top, or pins shaped for the top's model).
- The top was not rebuilt, so its RTL, SDC and floorplan of this pass are judged only by the bench,
  the flat-timing proof and a trial to placement.
