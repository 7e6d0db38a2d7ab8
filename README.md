# Greiz-PSE

Greiz-PSE is the slab Poisson solver engine of a molecular-dynamics accelerator. It solves the
long-range potential on a 32 x 32 x 16 charge grid, periodic in x and y and walled in z (cosine or sine
walls), in eight hardened partitions (`pse_partition`) under one top (`pse`) on ASAP7 at 1.067 GHz
(0.937 ns). A solve streams in 16,384 charges, runs the x, y and z transforms, multiplies every k-point by
its Green's factor, transforms back and streams out 16,384 potentials in 35,136 cycles.

![Routed top: eight partitions (violet) in two rows, the spine's logic (blue) and flops (orange)](doc/images/pse_top_routed.png)

The routed top above (729.2 x 373.4 um core, commit fd6e787) is drawn by `scripts/layout_picture.py`
from `build/pse/6_final.odb`. The partitions' pins face the spine, which holds all of the top's logic.

![Routed partition: SRAM columns (green), logic (blue) and flops (orange), pins on the north edge](doc/images/pse_partition_routed.png)

The partition above is the one rebuilt in the seventh pass (171.8 x 141.8 um core, commit 8379524).

**Status: not signed off.** Neither level has a SIGNOFF PASS, and release 1.0 has not been made.

The seventh pass (runs/2026-12-25-seventh-pass.rst) rebuilt the partition with its coefficient
registered as Booth digits, extra M5 supply pairs at the pin-side row ends and a corrected fence
clamp, and ran its whole sign-off (commit 9217899). IR drop now passes (0.400% against 0.6%), and
the RTL check passes with the clock gate modelled as a latch (commit 93e8326). The post-route repair
stage stopped on this build with a tool error (RSZ-0074, five workarounds tried), so the signed-off
database is the routed one without it: setup -155.4 ps at SS on the write data into the banks, hold
-14.3 ps at FF, one port register 57.4 ps off the mean and four clock pins at 68.2 ps stay open.
Bench, coverage, mutants, gate-level runs, equivalence, DRC, LVS and routing pass. The sixth pass's
partition (commit 814f826, with post-route repair) had read -34.0 ps. The kit-update ECO of the
rebuilt partition ran through, with its own repair: no banned cell, 99.85% of frozen instances
unmoved, IR 0.400%, setup -52.0 ps and the same two clock misses (sign-off at c2c5ec5).

The top was last routed and signed off on the database of commit fd6e787 (fourth pass), and its
rows below come from there. The rebuilt top of the sixth pass (commit 814f826) reached its second
repair stage at 0.0 ps, but its detailed routing does not converge: a trial left 1,477 markers after
12 iterations of growing length and was stopped at 98 minutes. The causes found are the hold buffers
on the west edge's inputs (1,456 of 5,807) and the eigenvalue tables' logic packed to 80-94%; the
top's hold repair now uses delay cells (4,047 hold cells on a trial), and the port registers' clock
and that density are the next work. Rebuilt on the new partition's views (commit 535727d), the top
reached its second repair stage at +0.2 ps of setup and -19.7 ps of hold at FF with 48,885 cells, and
the partitions' clock pins still come 112 to 208 ps after their due time; it was not routed. The top has no sign-off, flat timing, IR sum or kit-update ECO on
a database newer than fd6e787, and the rebuilt partition's kit-update ECO is listed below.

## Targets and measured results

| target | limit | measured | status | run, commit |
|---|---|---|---|---|
| solve cycles, load to unload | at most 40,000 | 35,136 (CONFLICT_DEPTH 8) | met | testbench `workload`, `signoff --only lock,design,bench,coverage`, 95e0648 |
| bit-exact potentials against the model | every word | 8 of 8 runs pass | met | `signoff --only lock,design,bench`, 95e0648 |
| model against double precision | 0.1% of the largest potential | 0.059% worst of six cases | met | `pytest model/tests`, 9600def |
| coverage, lines / branches | 90% / 90% | top 96.9% / 91.4%; partition 99.2% / 96.2% (24 never-addressed twiddle points excluded with their reason) | met | `signoff --only coverage`, partition 8d3938e, top bba0f04 (in CI since 8d3938e) |
| mutants, all / control | 26 of 30, 14 of 20 | top: pass, with two survivors in the draw of 367e396 (u_addr_gen.fire in control, and in all a Booth-digit term of partition 6's w_real, listed under C-22 in the design review); partition 26 of 30 and 16 of 20 on the rebuilt partition's run (survivors under C-23) | met (survivors C-22, C-23 without better tests yet) | `signoff --only mutants` in `make ci` at 367e396; partition in the sign-off run at 9217899 |
| partition cells at first synthesis | about 26,000 | 28,708 at depth 8 with the split read path and the Booth-digit registers (31,422 before them) | nearest depth chosen at 48c43be | `make synth-partition`, 0932124 |
| top's own cells | about 18,000 | 33,115 with the flow's mapping (buffers, scan and the 512-bit pass-through), 18,528 plain at daae96a | over the estimate | `signoff run signoff/pse.toml` size check, RTL of ea95281 (fd6e787 database) |
| partition utilization at start | 52% | 52.7% of the fixed 171.8 x 141.8 um core (global placement report) | met (52 +- 1.5) | `make gpl-partition` at 8379524 |
| outlines | partition at most 24,700 um2, top at most 275,000 um2 | 24,689 um2; top 274,765 um2 | met | `signoff run` die_area_um2 (partition at 814f826 on its sixth-pass database; top fd6e787) |
| placed setup slack at SS, partition | no worse than -47 ps | +0.1 ps (TNS 0) | met | `make place-partition`, 8379524 |
| placed setup slack at SS, top | no worse than -47 ps | -6.3 ps (TNS -19 ps) with the routed partition's views | met | `make place-top` at 814f826 (partition built at 44dd98f); runs/2026-12-25-sixth-pass.rst |
| scan chains | 4 per partition, 16 at the top, within 10% | partition 875 each (rebuilt at 8379524); top clk chains 2,370 to 2,614 (9.3% of the longest), each opening with the partition chains that the RTL names, and one reg_clk chain of all 71 reg_clk flops | met | `scripts/check_floorplan.py` on the globally placed databases, partition 44dd98f, top 814f826 |
| partition routed, setup / hold | 0 / 0 | -155.4 ps at SS (712 of 7,871 endpoints, the write data into the banks) with no post-route repair, which stopped with RSZ-0074 / -14.3 ps at FF (5 endpoints). The sixth pass, with post-route repair, read -34.0 ps and +14.1 ps | open | `signoff run signoff/pse_partition.toml --record` at 9217899 on the partition rebuilt at 8379524 (final database from the routed one); runs/2026-12-25-seventh-pass.rst |
| partition clocks | port skew 46.9 ps, clock slew 60 ps at TT | port skew 57.4 ps at SS on 1 of 201 port registers (xbar_out_valid); clock slew 68.2 ps on 4 of 3,500 pins; registers 228.1 to 433.6 ps at SS (own report) | open | same run; `scripts/clock_report.py` |
| partition power, IR drop | IR at most 0.6% (the partition's share) | 88.6 mW, 0.400% VDD and 0.402% VSS (0.845% and 0.683% in the sixth pass) | met | same run |
| partition DRC, LVS, routing, RTL check | clean | DRC, LVS, routing (0 router markers), slew and capacitance pass; the RTL check passes all six items with the latch model of the clock gate | met | same run |
| partition gate-level runs | every run from every start | both netlists pass every run | met | same run |
| SLVT share | at most 25% | partition 7.2% (2,964 of 41,123 cells), top 1.1% (routed) | met | `scripts/slvt_share.py` on the partition rebuilt at 8379524 and the top of fd6e787 |
| scan shift through every chain | every chain | partition 4 of 4 (routed, rebuilt at 8379524); top 16 of 16 on the routed top of fd6e787 and on the rebuilt top's repaired database (5_2_repair2, commit 814f826, with the routed partition) | met | `scripts/scan_shift_sim.py`; runs/2026-12-25-sixth-pass.rst |
| top DRC, LVS, routing, gate-level runs | clean, every run | DRC (563 windows, 76 minutes), LVS, routing and every gate-level run pass; 190 pins over the slew limit (worst 1.64 ns) | open (slew) | `signoff run signoff/pse.toml --record` on the database of fd6e787; runs/2026-12-24-fourth-pass.rst |
| four-state outputs after reset | no unknown control output | all known in 441 cycles | met | `scripts/four_state_sim.sh`, 5404eec (RTL of ea95281) |
| top routed, setup / hold | 0 / 0 | -191.6 ps at SS in mission mode (197 endpoints: scan ports in mission mode, the register port's read multiplexer, pot_ready); hold met in mission mode, -13.3 ps in shift mode (2 endpoints) | open | `signoff run signoff/pse.toml --record` on the database of fd6e787; runs/2026-12-24-fourth-pass.rst |
| top clocks | port skew 46.9 ps, clock slew 60 ps at TT | 120.1 ps (1,317 of 1,577 port registers); 81.1 ps on 3 pins; partition pins 210.7 to 347.9 ps against registers 210.7 to 645.5 ps (own report) | open | same run; `scripts/clock_report.py` |
| top IR drop, and the two levels added | 1.9% at the top, 2.5% added | 2.99% VDD, 2.94% VSS (15.2% and 7.7% at 3f23654); 3.455% added | open | same run; `scripts/ir_flat_sum.py` |
| flat timing, all eight partitions | 0 | func setup -232.4 ps at SS (the partitions' read path of 423c076), +76.1 ps at FF; hold -13.0 ps at FF (four pot_data output ports); shift met; both scan_in cuts' proofs hold (0 misses in func) | open | `scripts/flat_timing.sh` with the SDC of 3573547 on the sign-off runs of fd6e787 (top) and 423c076 (partition) |
| kit-update ECO: banned cells | none in any netlist | 0 in the rebuilt partition's ECO (62 INVx1 SLVT swapped; 0 of 106,779 cells) and in the top ECO of fd6e787 (39 swapped), partitions counted inside the top | met | `make kit-eco-partition` on the partition rebuilt at 8379524, `scripts/banned_cells.py`; top: `make kit-eco-top` on fd6e787 with the fifth pass's partition ECO, flow of 9dd1794 |
| kit-update ECO: frozen instances unmoved | at least 90% | partition 99.85% by sign-off (60 moved, 595 fill cells removed); top 99.98% of cells, fill aside (13 moved, fd6e787) | met (top: the stage's own count; its sign-off run not made) | `signoff run signoff/pse_partition_eco.toml --record` at c2c5ec5; the top ECO's stage report |
| kit-update ECO: partition setup / hold | 0 / 0 | -52.0 ps at SS (260 endpoints, the write data into the banks) / +13.7 ps at FF; the frozen database without post-route repair read -155.4 ps, and the ECO's repair took it there. The butterfly multiplier -103.6 ps before repair and -20.3 ps after it (ECO stage, on its own parasitics) | open (setup) | same run; the ECO stage's report |
| kit-update ECO: partition IR, clocks | IR at most 0.6%; port skew 46.9 ps, clock slew 60 ps | IR 0.400% / 0.402%; port skew 56.8 ps on xbar_out_valid, clock slew 68.3 ps on 4 pins | IR met, clocks open | same run |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `partition/`, `top/` |
| `tb/` | top-level testbench `pse_tb`, conflict-buffer unit bench, SRAM behavioural models |
| `model/` | bit-exact Python model, case generator, model tests |
| `tests/cases/` | solve cases written by `model/gen_cases.py` |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/`, `Makefile` | Yosys and OpenROAD flow, one database per stage under `build/` |
| `designs/`, `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with `read_slang`, OpenROAD and its `sta`, KLayout, Verilator 5, Icarus Verilog,
Python 3 with NumPy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`build/` may be a link to a cache folder.

## Test command

    make ci

It runs, side by side: `signoff lock`; `signoff run --only lock,design,bench,coverage` at the
partition and `--only lock,design,bench,coverage,mutants` at the top; the conflict-buffer unit bench
at depths 8, 16 and 32; the model's tests; the partition flow through global placement followed by
`signoff run --early` on its database, `scripts/check_floorplan.py` and `scripts/slvt_share.py`; and
the top's synthesis followed by `signoff run --early` on its netlist. `.ci/run` installs what it needs
on a fresh machine and calls it. On a clean clone of commit 367e396 with an empty HOME it passed in
9.9 minutes (the top's mutants, 579 s, are the longest part).

## Flow

    make gds-partition      # synthesis, floorplan, power grid, placement, clock tree, routing,
                            # post-route repair, fill, GDS
    make views-partition    # abstract and timing views of the final partition, one corner a session
    make gds-top            # the top with the partition as a macro, post-route repair, to its GDS
    make kit-update         # the updated kit under build/kit_update (scripts/kit_update.py)
    make kit-eco            # the kit-update ECO of the partition, then of the top, on their final databases
    make handoff            # GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDCs of both levels, frozen and ECO
    make signoff            # all of the above, signoff at both levels and their ECOs, then the project's own checks,
                            # side by side where one doesn't wait on another (SIGNOFF_JOBS, SIGNOFF_CORES)

On the partition of the seventh pass the post-route repair stage (`make eco-partition`) stops with
RSZ-0074, and its final database was made with `make final-partition final_from_partition=route
final_stage_partition=5_2_route`, which skips that stage. Every target that needs the partition's
final database (`make signoff` too) needs the same two settings until that stage runs through.

Each stage repeats only when the content of its inputs changed. `NUM_THREADS` (default 4) pins the
thread count. `make place-top VIEW_STAGE=5_place` starts the top from the placed partition's views.

The project's own checks, run by `make signoff` (targets in `mk/signoff.mk`):

| script | what it holds |
|---|---|
| `scripts/check_floorplan.py` | utilization at start, plain channels, keep-outs, pin sides, macro orientation, chains, routing layers |
| `scripts/scan_shift_sim.py` | a marked pseudo-random pattern through every chain of the routed netlist, partitions included |
| `scripts/four_state_sim.sh` | no control output of the top unknown after both resets, in Icarus |
| `scripts/clock_report.py` | insertion delay and skew per clock, registers and macro pins apart |
| `scripts/slvt_share.py` | SLVT share of standard cells, at most 25% |
| `scripts/flat_timing.sh` | the top with all eight partitions flat in `sta`, func and shift, SS and FF, and the proof of the mission SDC's scan_in cuts (the partitions' pins and the top's ports) |
| `scripts/banned_cells.py` | no banned cell of the kit update in any netlist of either level, the partitions inside the top included |
| `scripts/pass_pin_order.py` | writes `doc/pass_through_pins.csv` from the routed top; `check_floorplan.py` holds the layout to it |
| `scripts/ir_flat_sum.py` | the two levels' IR drops added, at most 2.5% |
