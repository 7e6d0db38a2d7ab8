# Greiz-PSE

Greiz-PSE is the slab Poisson solver engine of a molecular-dynamics accelerator. It solves the
long-range potential on a 32 x 32 x 16 charge grid, periodic in x and y and walled in z (cosine or sine
walls), in eight hardened partitions (`pse_partition`) under one top (`pse`) on ASAP7 at 1.067 GHz
(0.937 ns). A solve streams in 16,384 charges, runs the x, y and z transforms, multiplies every k-point by
its Green's factor, transforms back and streams out 16,384 potentials, 35,136 cycles from the cycle
of the first charge beat to that of the last potential beat (SOLVE_CYCLES, which counts both, reads
35,137).

![Routed top: eight partitions (violet) in two rows, the spine's logic (blue) and flops (orange)](doc/images/pse_top_routed.png)

The routed top above (729.2 x 373.4 um core) is the thirteenth pass's (built by make at 2bc4801),
drawn by `scripts/layout_picture.py` from its final database. The partitions' pins face the spine, which
holds all of the top's logic.

![Routed partition: SRAM columns (green), logic (blue) and flops (orange), pins on the north edge](doc/images/pse_partition_routed.png)

The partition above is the eleventh pass's (171.8 x 141.8 um core, built by make with the flow of
commit 0ce824c). The thirteenth pass rebuilt it by make at 2bc4801 with the same stage figures and
sign-off figures.

**Status: signed off. One `make signoff` at commit 7f77459 gives SIGNOFF PASS at the partition,
its kit-update ECO, the top and the top's kit-update ECO, and every project check of the frozen
design and of both ECOs passes. Release 1.0 (`make handoff` and a release run) has not been made.**

The fourteenth pass (runs/2026-12-27-fourteenth-pass.rst) finished the top's kit-update ECO by make
and then ran `make signoff SIGNOFF_FLAGS=--record` as one command, on the databases that the
thirteenth pass built by make at 2bc4801 in an empty build folder (their stamps unchanged) and on
the top ECO's new stages:

- The partition gives **SIGNOFF PASS** (28 checks, none open): setup +1.1 ps at SS, hold +8.8 ps
  at FF (*estimate*), port-register skew 31.0 ps, clock slew 33.2 ps at TT, IR 0.401%, 88.0 mW.
  Its kit-update ECO (`make kit-eco-partition`) gives **SIGNOFF PASS** (29 checks): no banned
  cell, 99.95% of frozen instances unmoved, setup +4.1 ps, hold +14.5 ps (*estimate*), IR 0.402%.
- The top (laid out at 2bc4801 with the register port's mend of commit 376d442) gives **SIGNOFF
  PASS** (29 checks, DRC on 563 windows among them): setup +5.2 ps at SS, hold +6.4 ps at FF
  (*estimate*), port skew 43.0 ps, clock slew 56.4 ps at TT, IR 1.453% and 1.726%, 733.6 mW, 0
  pins over the slew limit. Flat timing of all eight partitions passes (func setup +1.1 ps at SS,
  hold +6.4 ps at FF, *estimate*), and the two levels' IR drops add to 2.128%.
- The top's kit-update ECO (`make kit-eco-top`, stages of commits 25ca93a and 878d63a) gives
  **SIGNOFF PASS** (30 checks, DRC on 563 windows among them): 90 INVx1 SLVT cells swapped, 99.94%
  of frozen instances unmoved, setup +4.4 ps at SS, hold +8.4 ps at FF (*estimate*), port skew 43.5
  ps, clock slew 56.5 ps, 0 slew pins, IR 1.456% and 1.730%, 736.1 mW. Its flat timing passes (func
  setup +4.1 ps, hold +6.9 ps, *estimate*), and the two levels' IR drops under the kit add to
  2.131%.

## Targets and measured results

The bench gained its checks of WALL, SOLVE_CYCLES and SOLVE_COUNT after rst_n at commit 9352bf1.
They pass on the RTL in CI, but the gate-level runs of both levels' sign-off above used the bench
before them, and have not been run with it (runs/2026-12-28-reset-values.rst).
Figures marked *estimate* rest on the SRAMs' typical-only view: sign-off derates the macros' delays
by 10%, but their setup and hold checks stay at the typical library's flat 50 ps at every corner.

| target | limit | measured | status | run, commit |
|---|---|---|---|---|
| solve cycles, load to unload | at most 40,000 | 35,136 cycles from the cycle of the first charge beat to that of the last potential beat (SOLVE_CYCLES, which counts both, reads 35,137), CONFLICT_DEPTH 8 | met | testbench `workload`; `signoff run signoff/pse.toml --only lock,design,bench,coverage,mutants` in CI at 9352bf1 (runs/2026-12-28-reset-values.rst) |
| bit-exact potentials against the model | every word | every bench run passes | met | same run |
| model against double precision | 0.1% of the largest potential | 0.059% worst of six cases | met | `pytest model/tests`, 9600def |
| coverage, lines / branches | 90% / 90% | partition 99.2% / 96.3% (24 never-addressed twiddle points excluded with their reason); top 97.3% / 91.9% | met | partition sign-off run of `make signoff` at 7f77459; top in the `--only` run in CI at 9352bf1 (the top's run of `make signoff` at 7f77459 reads the same 97.3% / 91.9%) |
| mutants, all / control | 26 of 30, 14 of 20 | partition 86.7% and 85.0% killed, the survivors argued equivalent under C-23; top 100% and 95%, the control survivor u_part6.u_addr_gen.fire argued equivalent under C-13 | met | same runs |
| partition cells at first synthesis | about 26,000 | 28,698 at depth 8 with the split read path and the Booth-digit registers (31,422 before them) | nearest depth chosen at 48c43be | partition sign-off run of `make signoff` at 7f77459 |
| top's own cells | about 18,000 | 30,754 with the flow's mapping (buffers, scan and the 512-bit pass-through), 28,439 with buffers and ties aside (sign-off's size check); 18,528 plain at daae96a | over the estimate | top sign-off run of `make signoff` at 7f77459 |
| partition utilization at start | 52% | 52.5% of the fixed 171.8 x 141.8 um core | met (52 +- 1.5) | `scripts/check_floorplan.py` on the partition built at 2bc4801 |
| outlines | partition at most 24,700 um2, top at most 275,000 um2 | 24,689 um2; top 274,764 um2 | met | both sign-off runs of `make signoff` at 7f77459 |
| placed setup slack at SS, partition | no worse than -47 ps | +0.8 ps (TNS 0) (*estimate*) | met | `make place-partition` at 2bc4801 |
| placed setup slack at SS, top | no worse than -47 ps | -3.5 ps (TNS -3.8 ps) (*estimate*) | met | `make place-top` at 2bc4801 |
| multiplier's placed setup reserve (plan) | 40 ps | +3.7 ps at SS; no spare cells at either level | not met | placed partition of 2bc4801 |
| scan chains | 4 per partition, 16 at the top, within 10% | partition 4 chains of 875 flops; top 16 chains of 71 (the reg_clk chain) to 2,627 flops, each clk chain opening with the partition chains that the RTL names | met | `scripts/check_floorplan.py` on the globally placed databases of 2bc4801 |
| partition routed, setup / hold | 0 / 0 | +1.1 ps at SS / +8.8 ps at FF, both modes (*estimate*) | met | `make signoff` at 7f77459: `signoff run signoff/pse_partition.toml --record` (SIGNOFF PASS, 28 checks) on the partition of 2bc4801 |
| partition clocks | port skew 46.9 ps, clock slew 60 ps at TT | 31.0 ps at SS, 33.2 ps | met | same run |
| partition power, IR drop | IR at most 0.6% (the partition's share) | 88.0 mW, 0.400% VDD and 0.401% VSS | met | same run |
| partition DRC, LVS, routing, gate-level runs | clean, every run | DRC on 54 windows, LVS, routing (0 router markers), electrical and 16 of 16 gate-level runs pass | met | same run |
| SLVT share | at most 25% | partition 3.2% (1,115 of 35,038 cells), its ECO 3.6% (1,275 of 35,061); top 2.8% (1,375 of 49,348) | met | `scripts/slvt_share.py` in `make signoff` at 7f77459, on the final databases of 2bc4801 |
| scan shift through every chain | every chain | partition 4 of 4, its ECO 4 of 4; top 16 of 16, the partitions' chains included | met | `scripts/scan_shift_sim.py` in `make signoff` at 7f77459, on the routed netlists of 2bc4801 |
| four-state outputs after reset | no unknown control output | all known in 446 cycles | met | `scripts/four_state_sim.sh` in `make signoff` at 7f77459 (RTL of 376d442) |
| kit-update ECO: partition | SIGNOFF PASS of signoff/pse_partition_eco.toml | PASS: no banned cell (36 INVx1 SLVT swapped), 99.95% of frozen instances unmoved, setup +4.1 ps at SS (-10.7 ps before the ECO's repair) / hold +14.5 ps at FF (*estimate*), IR 0.402%, port skew 31.5 ps, clock slew 34.3 ps. The butterfly multiplier keeps +4.4 ps before repair and +9.5 ps after it (ECO stage, on its own parasitics) | met | `make signoff` at 7f77459: `signoff run signoff/pse_partition_eco.toml --record` (SIGNOFF PASS, 29 checks) |
| top routed, setup / hold | 0 / 0 | +5.2 ps at SS / +6.4 ps at FF, both modes (*estimate*) | met | `make signoff` at 7f77459: `signoff run signoff/pse.toml --record` (SIGNOFF PASS, 29 checks) on the top of 2bc4801 |
| top DRC, LVS, routing, electrical, gate-level runs | clean, every run | DRC on 563 of 2,812 windows (no marker outside the 18 rules that stock blocks break), LVS, routing (0 router markers), 0 pins over the slew limit (worst 0.310 ns at SS) and 16 of 16 gate-level runs pass | met | same run |
| top clocks | port skew 46.9 ps, clock slew 60 ps at TT | 43.0 ps at SS, 56.4 ps; registers 175.1 to 537.8 ps, the partitions' clock pins 175.1 to 283.1 ps at SS (own report) | met | same run; `scripts/clock_report.py` on the final top |
| top IR drop, and the two levels added | 1.9% at the top, 2.5% added | 1.453% VDD, 1.726% VSS; 2.128% added with the partition's 0.401%; 733.6 mW | met | same run; `scripts/ir_flat_sum.py` on the two sign-off runs |
| flat timing, all eight partitions | 0 | func setup +1.1 ps at SS, hold +6.4 ps at FF (both modes) (*estimate*); both scan_in cuts' proofs hold (0 misses in func) | met | `scripts/flat_timing.sh` in `make signoff` at 7f77459, on its two sign-off runs |
| kit-update ECO: top | SIGNOFF PASS of signoff/pse_eco.toml | PASS, 30 checks: no banned cell (90 INVx1 SLVT swapped), 99.94% of frozen instances unmoved, setup +4.4 ps at SS / hold +8.4 ps at FF (*estimate*), port skew 43.5 ps, clock slew 56.5 ps at TT, 0 slew pins (worst 0.317 ns), IR 1.456% VDD and 1.730% VSS, 736.1 mW, DRC on 563 windows, gate-level runs 16 of 16 | met | `make signoff` at 7f77459: `signoff run signoff/pse_eco.toml --record` on `make kit-eco-top` of 878d63a; runs/2026-12-27-fourteenth-pass.rst |
| kit-update ECO: flat timing | 0 | func setup +4.1 ps at SS, hold +6.9 ps at FF (both modes) (*estimate*); both scan_in cuts' proofs hold | met | `scripts/flat_timing.sh` with the updated kit in `make signoff` at 7f77459, on its two ECO sign-off runs |
| kit-update ECO: IR drops added | 2.5% | 0.402% + 1.730% = 2.131% (top ECO 1.456% VDD, 1.730% VSS; 736.1 mW) | met | `scripts/ir_flat_sum.py --eco` in `make signoff` at 7f77459, on its two ECO sign-off runs |
| kit-update ECO: SLVT share | at most 25% | partition ECO 3.6% (1,275 of 35,061); top ECO 3.3% (1,632 of 49,504) | met | `scripts/slvt_share.py` in `make signoff` at 7f77459 |
| kit-update ECO: scan shift | every chain | partition ECO 4 of 4; top ECO 16 of 16, the partition ECO's chains included | met | `scripts/scan_shift_sim.py` in `make signoff` at 7f77459 |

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
on a fresh machine and calls it. On a clean clone of commit 9352bf1 with an empty HOME it passed in
516 s (the top's mutants are the longest part).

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

The post-route repair stage (`make eco-partition`, `make eco-top`) runs one round at each level
and routes every net again along its old route (commit 18f95ce). At the top a Vt-swap stage
follows (`make vt-top`, `flow/vt_eco.tcl`): setup repair by Vt swaps alone on the routed database's
own extraction, which routes only the swapped cells' nets again. Then an electrical-repair stage
(`make drv-top`, `flow/drv_eco.tcl`) repairs the slew and capacitance that the post-route repair's
second routing left, on the same kind of extraction, with every other cell locked, and routes only
the changed nets again. Setup repair at the top puts 43 ps of setup uncertainty (the SDC's 28 plus
15) on the clock pins of the registers that the partitions' outputs reach, and hold repair 28 ps of
hold uncertainty on the partitions' clock pins, since flat timing reads such paths worse than the
top does through the partition's view.

The kit-update ECO of the partition is one stage (`flow/kit_eco.tcl`): banned cells swapped for
their LVT twins, repair on the updated kit's extraction with the frozen cells locked, and routing.
The top's ECO routes every net again, so the frozen flow's Vt-swap and electrical-repair stages
follow it on the updated kit (`FLOW_KIT`). Each of them routes every net again too
(`flow/pse/kit_reroute.tcl`), since with the other wires kept the router found no access point on a
register pin beside the changed cells (DRT-1231). The electrical stage also sizes up the clock-tree
buffers that drive a clock pin over 62 ps of slew, or a port register more than 43.5 ps after the
mean clock arrival, at the slow corner (`flow/pse/kit_clock.tcl`), where the kit's added capacitance
takes the frozen tree's port skew and clock slew over their limits. A second Vt-swap stage then
repairs on the electrical stage's own extraction, whose routing moves wires that no repair has
seen, and a final stage fills the database (`build/pse_eco`: 6_1_kit, 6_2_vt, 6_3_drv, 6_4_vt,
6_final).

Each stage repeats only when the content of its inputs changed. The thread counts are pinned per
level and stage in the Makefile (`PARTITION_THREADS` 4 up to routing and `PARTITION_LATE_THREADS`
5 from the post-route repair on, as the signed-off partition was built; `TOP_THREADS` 8), since
routing and repair results follow them. Until commit 0ce824c the partition's global placement
stage did not repeat: its fence groups took their cells in the order of sta's handles, which are
addresses, and runs from one database placed 3 to 25 port registers apart (design review C-31).
Two runs with the groups in name order placed every cell alike; the top's fences take the same
order since e26714e, and no two top placements have been compared since. `make place-top VIEW_STAGE=5_place` starts the top from
the placed partition's views.

The project's own checks, run by `make signoff` (targets in `mk/signoff.mk`):

| script | what it holds |
|---|---|
| `scripts/check_floorplan.py` | utilization at start, plain channels, keep-outs, pin sides, macro orientation, chains, routing layers |
| `scripts/scan_shift_sim.py` | a marked pseudo-random pattern through every chain of the routed netlist, partitions included |
| `scripts/four_state_sim.sh` | no control output of the top unknown after both resets, in Icarus |
| `scripts/clock_report.py` | insertion delay and skew per clock, registers and macro pins apart |
| `scripts/slvt_share.py` | SLVT share of standard cells, at most 25% |
| `scripts/flat_timing.sh` | the top with all eight partitions flat in `sta`, func and shift, SS and FF, port budgets counted from the registers that the top's sign-off chose, and the proof of the mission SDC's scan_in cuts (the partitions' pins and the top's ports) |
| `scripts/banned_cells.py` | no banned cell of the kit update in any netlist of either level, the partitions inside the top included |
| `scripts/pass_pin_order.py` | writes `doc/pass_through_pins.csv` from the routed top; `check_floorplan.py` holds the layout to it |
| `scripts/ir_flat_sum.py` | the two levels' IR drops added, at most 2.5% |

`make own-checks-eco` runs `flat_timing.sh` (with the updated kit's Liberty, `FLAT_KIT`) on the two
ECO sign-off runs, `ir_flat_sum.py --eco` on their reports, and `slvt_share.py` and
`scan_shift_sim.py` on the two ECO databases; `make signoff` runs it after the ECO's sign-off.
