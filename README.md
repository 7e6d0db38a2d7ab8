# Greiz-PSE

Greiz-PSE is the slab Poisson solver engine of a molecular-dynamics accelerator. It solves the
long-range potential on a 32 x 32 x 16 charge grid, periodic in x and y and walled in z (cosine or sine
walls), in eight hardened partitions (`pse_partition`) under one top (`pse`) on ASAP7 at 1.067 GHz
(0.937 ns). A solve streams in 16,384 charges, runs the x, y and z transforms, multiplies every k-point by
its Green's factor, transforms back and streams out 16,384 potentials in 35,136 cycles.

![Routed top: eight partitions (violet) in two rows, the spine's logic (blue) and flops (orange)](doc/images/pse_top_routed.png)

The routed top above (729.2 x 373.4 um core) is the twelfth pass's: the flow of commits ff09a7d to
89c18ff from its floorplan, on the views of the signed-off partition below, drawn by
`scripts/layout_picture.py` from its final database. The partitions' pins face the spine, which
holds all of the top's logic.

![Routed partition: SRAM columns (green), logic (blue) and flops (orange), pins on the north edge](doc/images/pse_partition_routed.png)

The partition above is the eleventh pass's (171.8 x 141.8 um core, built by make with the flow of
commit 0ce824c; rebuilt by make at 356a0e4 with byte-identical results).

**Status: the partition is signed off; the top is not; release 1.0 has not been made.**

The partition, built by `make gds-partition views-partition` with the flow of commit 0ce824c and
again, unchanged to the byte, at 356a0e4, gives **SIGNOFF PASS** with `signoff run
signoff/pse_partition.toml --record` at ec02fd2 and again at c8ec8c1 (28 checks, none open): setup
+1.1 ps at SS, hold +8.8 ps at FF, port-register skew 31.0 ps, clock slew 33.2 ps at TT, IR 0.400%
and 0.401%, 88.0 mW (runs/2026-12-26-eleventh-pass.rst, runs/2026-12-27-twelfth-pass.rst). Its
kit-update ECO gives **SIGNOFF PASS** as well (`signoff/pse_partition_eco.toml` at cf54fd8: no
banned cell, 99.95% of frozen instances unmoved, setup +4.1 ps, hold +14.5 ps).

The top was rebuilt from its floorplan on that partition in the twelfth pass
(runs/2026-12-27-twelfth-pass.rst). Each south output now has a buffer fenced at the head of its
channel, the tree's long-leaf split repeats until every leaf is within 60 um, hold into the
partitions is repaired with 20 ps more margin, the Vt-swap stage swaps back a resize it makes, and
an electrical-repair stage follows it. Its whole sign-off, `signoff run signoff/pse.toml --record`
at commit 89c18ff, is **SIGNOFF OPEN** on one item: 28 checks pass, DRC on 563 windows among them
(setup +5.5 ps at SS, hold +2.7 ps at FF, port skew 27.3 ps, clock slew 37.2 ps, IR 1.45% and
1.73%, 734.5 mW), and 1 pin is over the slew limit (place19617/Y, 0.334 ns at SS). The
electrical-repair stage now sizes up such a driver (5843e89); the same top rebuilt from its Vt-swap
stage with it passes `--only electrical,slack`, but its whole run has not been made. The top's
kit-update ECO keeps 99.95% of the frozen cells in place with no banned cell, and is open on setup
(-8.5 ps), 2 slew pins and the gate-level runs from start state seed3 (`signoff/pending`).

## Targets and measured results

| target | limit | measured | status | run, commit |
|---|---|---|---|---|
| solve cycles, load to unload | at most 40,000 | 35,136 (CONFLICT_DEPTH 8) | met | testbench `workload`, `signoff --only lock,design,bench,coverage`, 95e0648 |
| bit-exact potentials against the model | every word | 8 of 8 runs pass | met | `signoff --only lock,design,bench`, 95e0648 |
| model against double precision | 0.1% of the largest potential | 0.059% worst of six cases | met | `pytest model/tests`, 9600def |
| coverage, lines / branches | 90% / 90% | top 96.9% / 91.4%; partition 99.2% / 96.2% (24 never-addressed twiddle points excluded with their reason) | met | `signoff --only coverage`, partition 8d3938e, top bba0f04 (in CI since 8d3938e) |
| mutants, all / control | 26 of 30, 14 of 20 | top 30 of 30 and 19 of 20 (the survivor u_addr_gen.fire, argued equivalent under C-13); partition 26 of 30 and 17 of 20, the survivors argued equivalent under C-23. The bench of 90294df, with its full-rate solve length and the sin_tables case, catches the self_point and Booth digit-7 survivors (C-22) | met | top in the sign-off run at 92e44ba; partition in the sign-off run at 72992e2 |
| partition cells at first synthesis | about 26,000 | 28,708 at depth 8 with the split read path and the Booth-digit registers (31,422 before them) | nearest depth chosen at 48c43be | `make synth-partition`, 0932124 |
| top's own cells | about 18,000 | 31,042 with the flow's mapping (buffers, scan and the 512-bit pass-through), 28,700 with buffers and ties aside (sign-off's size check); 18,528 plain at daae96a | over the estimate | `signoff run signoff/pse.toml` at 92e44ba (and 18f95ce) |
| partition utilization at start | 52% | 52.5% of the fixed 171.8 x 141.8 um core (cells and macros after global placement) | met (52 +- 1.5) | `scripts/check_floorplan.py` on the ninth pass's partition (flow of 38aacf5), and in CI on 1e3ae30 |
| outlines | partition at most 24,700 um2, top at most 275,000 um2 | 24,689 um2; top 274,764 um2 | met | `signoff run` die_area_um2 goals, partition at 72992e2, top at 92e44ba |
| placed setup slack at SS, partition | no worse than -47 ps | +0.8 ps (TNS 0) with the fanout bound | met | `make place-partition`, flow of 38aacf5 |
| placed setup slack at SS, top | no worse than -47 ps | -0.4 ps (TNS -0.4 ps) on the ninth pass's partition views, with the fanout bound and per-load tie cells | met | `make place-top`, flow of 9e03d09; runs/2026-12-26-ninth-pass.rst |
| scan chains | 4 per partition, 16 at the top, within 10% | partition 875 each (ninth pass, flow of 38aacf5); top 16 chains of 71 (the reg_clk chain) to 2,627 flops at 18f95ce; at 814f826 the clk chains were 2,370 to 2,614 (9.3% of the longest), each opening with the partition chains that the RTL names | met | `scripts/check_floorplan.py` on the globally placed databases |
| partition routed, setup / hold | 0 / 0 | +1.1 ps at SS / +8.8 ps at FF, both modes (ninth pass +4.0 / +10.9 ps; eighth pass: -26.1 / -6.3 ps) | met | `signoff run signoff/pse_partition.toml --record` at ec02fd2 on the build of 0ce824c (SIGNOFF PASS); runs/2026-12-26-eleventh-pass.rst |
| partition clocks | port skew 46.9 ps, clock slew 60 ps at TT | 31.0 ps at SS, 33.2 ps (ninth pass 29.9 ps, 53.9 ps) | met | same run |
| partition power, IR drop | IR at most 0.6% (the partition's share) | 88.0 mW, 0.400% VDD and 0.401% VSS | met | same run |
| partition DRC, LVS, routing, RTL check | clean | DRC, LVS, routing (0 router markers), electrical and the RTL check pass | met | same run |
| partition gate-level runs | every run from every start | both netlists pass every run | met | same run |
| SLVT share | at most 25% | partition 3.2% (1,115 of 35,038 cells, the build of 0ce824c); top 2.2% (1,078 of 49,609, the twelfth pass's final top) | met | `scripts/slvt_share.py` on the partition of 0ce824c and the top of 89c18ff |
| scan shift through every chain | every chain | partition 4 of 4 (the build of 0ce824c); top 16 of 16 on the twelfth pass's routed top, the partitions' chains included | met | `scripts/scan_shift_sim.py`; runs/2026-12-27-twelfth-pass.rst |
| top DRC, LVS, routing, gate-level runs | clean, every run | DRC passes on 563 windows (no marker outside the rules that stock blocks break), LVS, routing (0 router markers) and every gate-level run pass. 1 pin over the slew limit at SS (place19617/Y, 0.334 ns; 3 in the eleventh pass, 64 at 18f95ce); the electrical-repair stage's sizing (5843e89) clears it on the same top rebuilt from its Vt-swap stage (`--only electrical,slack`), whose whole run has not been made | open (slew, 1 pin in the whole run) | `signoff run signoff/pse.toml --record` at 89c18ff (SIGNOFF OPEN, 28 passed); runs/2026-12-27-twelfth-pass.rst |
| four-state outputs after reset | no unknown control output | all known in 441 cycles | met | `scripts/four_state_sim.sh`, 5404eec (RTL of ea95281) |
| top routed, setup / hold | 0 / 0 | +5.5 ps at SS / +2.7 ps at FF, both modes (eleventh pass +5.0 / +4.1 ps; fourth pass: -191.6 ps) | met | `signoff run signoff/pse.toml --record` at 89c18ff |
| top clocks | port skew 46.9 ps, clock slew 60 ps at TT | 27.3 ps at SS, 37.2 ps (44.7 and 59.2 ps in the eleventh pass); registers 181.0 to 515.4 ps, the partitions' clock pins 181.0 to 291.4 ps at SS (own report) | met | same run; `scripts/clock_report.py` on the same top |
| top IR drop, and the two levels added | 1.9% at the top, 2.5% added | 1.45% VDD, 1.726% VSS; 2.127% added with the partition's 0.401%; 734.5 mW | met | same run; `scripts/ir_flat_sum.py` on that run's and the partition's (ec02fd2) report.json |
| flat timing, all eight partitions | 0 | func setup -2.1 ps at SS on one path out of u_part4 into the crossbar, which the top reads met through the partition's view (-60.3 ps in the eleventh pass, when port budgets counted from the flat netlist's mean clock arrival); hold +2.7 ps at FF in both modes (-3.6 ps before the top's hold margin into the partitions); both scan_in cuts' proofs hold | open | `scripts/flat_timing.sh` on the sign-off runs of 89c18ff (top) and ec02fd2 (partition), at 5843e89 |
| kit-update ECO: banned cells | none in any netlist | 0 in the ECO of the partition built at 0ce824c (36 INVx1 SLVT swapped) and in the ECO of the twelfth pass's top (53 swapped) with that partition ECO inside, the partitions counted inside the top | met | `scripts/banned_cells.py` on both ECO netlists at 5843e89; the ECO stages' own counts |
| kit-update ECO: frozen instances unmoved | at least 90% | partition 99.95% by sign-off's goal on the build of 0ce824c (16 moved, 98 fill cells removed); top 99.95% of cells, fill aside (26 moved), and sign-off's frozen check passes | met | `signoff run signoff/pse_partition_eco.toml --record` at cf54fd8 (SIGNOFF PASS); `signoff run signoff/pse_eco.toml --only` at 89c18ff |
| kit-update ECO: partition setup / hold | 0 / 0 | +4.1 ps at SS (-10.7 ps before the ECO's repair) / +14.5 ps at FF. The butterfly multiplier keeps +4.4 ps before repair and +9.5 ps after it (ECO stage, on its own parasitics) | met | same run; the ECO stage's report |
| kit-update ECO: partition IR, clocks | IR at most 0.6%; port skew 46.9 ps, clock slew 60 ps | IR 0.400% VDD, 0.402% VSS; port skew 31.5 ps, clock slew 34.3 ps | met | same run |
| kit-update ECO: top | SIGNOFF PASS of signoff/pse_eco.toml | on the ECO of the twelfth pass's top: setup -8.5 ps at SS (9 endpoints) and -7.7 ps into pass_out[4]; 2 pins over the slew limit (0.343 ns); every gate-level run from start state seed3 stops on the exchange port's assertion in u_part3; frozen, equivalence, RTL, LVS, routing, IR, clocks and the level check pass; DRC, bench, coverage and mutants not run | open | `signoff run signoff/pse_eco.toml --only` at 89c18ff; runs/2026-12-27-twelfth-pass.rst |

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
on a fresh machine and calls it. On a clean clone of commit 9116c0c with an empty HOME it passed in
530 s (504 s at f8433f1; the top's mutants are the longest part).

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
the changed nets again.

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
