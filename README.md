# Greiz-PSE

Greiz-PSE is the slab Poisson solver engine of a molecular-dynamics accelerator. It solves the
long-range potential on a 32 x 32 x 16 charge grid, periodic in x and y and walled in z (cosine or sine
walls), in eight hardened partitions (`pse_partition`) under one top (`pse`) on ASAP7 at 1.067 GHz
(0.937 ns). A solve streams in 16,384 charges, runs the x, y and z transforms, multiplies every k-point by
its Green's factor, transforms back and streams out 16,384 potentials in 35,136 cycles.

![Routed top: eight partitions (violet) in two rows, the spine's logic (blue) and flops (orange)](doc/images/pse_top_routed.png)

The routed top above (729.2 x 373.4 um core) is the eleventh pass's: the flow of commit e4739b3
from its floorplan, on the views of the ninth pass's signed-off partition, drawn by
`scripts/layout_picture.py` from its final database. The partitions' pins face the spine, which
holds all of the top's logic.

![Routed partition: SRAM columns (green), logic (blue) and flops (orange), pins on the north edge](doc/images/pse_partition_routed.png)

The partition above is the eleventh pass's (171.8 x 141.8 um core, built by make with the flow of commit 0ce824c).

**Status: the partition is signed off on a repeatable build; the top is not.** `make gds-partition
views-partition` with the flow of commit 0ce824c, followed by `signoff run signoff/pse_partition.toml
--record` at ec02fd2, gives **SIGNOFF PASS** (28 checks, none open; runs/2026-12-26-eleventh-pass.rst):
setup +1.1 ps at SS, hold +8.8 ps at FF, port-register skew 31.0 ps, clock slew 33.2 ps at TT, IR
0.400% and 0.401%, 88.0 mW. Two changes made that build repeatable and its tree sound: the
port-register fence groups take their cells in the order of their names, where the order of sta's
handles (addresses) gave each run its own detailed placement (design review C-31), and the tree stage
splits long clock leaves until every leaf is within 50 um (C-29; the clean build of 705bd9f had
failed on 65.2 ps of clock slew). The ninth pass's partition (72992e2) had signed off too, and its
kit-update ECO gives **SIGNOFF PASS** (`signoff/pse_partition_eco.toml`, commit 318f042); the
ECO of the new build gives **SIGNOFF PASS** as well (29 checks at commit cf54fd8: no banned cell, 99.95% of frozen
instances unmoved, setup +4.1 ps, hold +14.5 ps). The top has no SIGNOFF PASS, and release 1.0 has not been made.

The tenth pass (runs/2026-12-26-tenth-pass.rst) closed the top's IR drop and setup. Its sign-off
(`signoff run signoff/pse.toml --record` at commit 4f0c05d, on the ninth pass's partition) passes
slack (setup +8.8 ps at SS, hold +5.4 ps at FF, both modes), IR (1.45% on VDD, 1.72% on VSS, at
most 1.9%), the clock checks, parasitics, equivalence and the gate-level runs; it fails on 9 pins
over the slew limit (worst 0.381 ns), six of them the south pins' wires, and its DRC was not run to
the end. The eleventh pass routed the top with the south row closed below M7 (c1f4119): the south
wires ran on M7 but still broke the slew limit behind their BUFx2 input buffers, and the post-route
repair, which found a repeater stacked at each wire's spine end by every earlier repair, routed the
reset wire again over 503 um (-134.4 ps), so that run stopped. Each south port now has a BUFx12f input buffer and repair's wire bound is
200 um, above a south pin's climb (commit 25c831a), and the Vt-swap stage no longer swaps pins,
whose nets it would not route again (e4739b3). The top rebuilt from its floorplan with that flow
passes every check of `signoff run signoff/pse.toml --only` (all but DRC) at e4739b3 except
electrical: setup +5.0 ps at SS, hold +4.1 ps at FF, port skew 44.7 ps, clock slew 59.2 ps, IR
1.45% and 1.72%, 735.9 mW, LVS and routing; 3 pins over the slew limit (worst 0.401 ns), two of
them the scan_out wires from spine drivers 67 um west of their channel (design review C-28). DRC
on the new grid has still not been run to the end at the top.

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
| SLVT share | at most 25% | partition 3.2% (1,115 of 35,038 cells, the build of 0ce824c; 1,112 of 34,891 in the ninth pass), top 2.7% (1,379 of 50,248, final of the eleventh pass, after its Vt swaps; 2.5% in the tenth) | met | `scripts/slvt_share.py` on the ninth pass's partition and the tenth pass's top (4f0c05d) |
| scan shift through every chain | every chain | partition 4 of 4 (routed, ninth pass, and the build of 0ce824c); top 16 of 16 on the routed tops of 18f95ce and e4739b3, the partitions' chains included | met | `scripts/scan_shift_sim.py`; runs/2026-12-26-ninth-pass.rst |
| top DRC, LVS, routing, gate-level runs | clean, every run | LVS, routing and every gate-level run pass; 3 pins over the slew limit at SS (worst 0.401 ns, two scan_out wires; 9 at 4f0c05d, 26 at 92e44ba, 64 at 18f95ce). DRC not run on the top of the new grid (the tenth pass's run stopped at 189 of 563 windows); DRC passed at 92e44ba on the old grid | open (slew, DRC not run) | `signoff run signoff/pse.toml --only` (all but DRC) at e4739b3; runs/2026-12-26-eleventh-pass.rst |
| four-state outputs after reset | no unknown control output | all known in 441 cycles | met | `scripts/four_state_sim.sh`, 5404eec (RTL of ea95281) |
| top routed, setup / hold | 0 / 0 | +5.0 ps at SS / +4.1 ps at FF, both modes (tenth pass +8.8 / +5.4 ps; ninth pass: -15.1 ps; fourth pass: -191.6 ps) | met | `signoff run signoff/pse.toml --only` at e4739b3 (no sign-off: DRC not run) |
| top clocks | port skew 46.9 ps, clock slew 60 ps at TT | 44.7 ps at SS, 59.2 ps (both pass, with little to spare); registers 191.3 to 545.9 ps, the partitions' clock pins 191.3 to 303.5 ps at SS (own report) | met | same run; `scripts/clock_report.py` on the same top |
| top IR drop, and the two levels added | 1.9% at the top, 2.5% added | 1.452% VDD, 1.725% VSS (2.95% and 2.90% at 92e44ba); 2.126% added with the partition's 0.401% | met | `signoff run signoff/pse.toml --only` at e4739b3; `scripts/ir_flat_sum.py` on that run's and the ninth pass's partition's report.json |
| flat timing, all eight partitions | 0 | func setup -60.3 ps at SS on input-port paths that the top's sign-off passes (their delays count from the mean clock arrival over the flat netlist's registers, partitions included); hold -3.6 ps at FF in both modes on paths from the crossbar into u_part0 (the partition's view reads them met); both scan_in cuts' proofs hold | open | `scripts/flat_timing.sh` on the sign-off runs of e4739b3 (top, --only) and 72992e2 (partition) |
| kit-update ECO: banned cells | none in any netlist | 0 in the ECO of the partition built at 0ce824c (36 INVx1 SLVT swapped) and of the ninth pass's partition (38); 0 in the ECO of the 18f95ce top (67 swapped) with the 4f830bb partition's ECO inside, partitions counted inside the top | met (top: on the 18f95ce top only) | `scripts/banned_cells.py`; the ECO stages' own counts; runs/2026-12-26-eleventh-pass.rst and 2026-12-26-ninth-pass.rst |
| kit-update ECO: frozen instances unmoved | at least 90% | partition 99.95% by sign-off's goal on the build of 0ce824c (16 moved, 98 fill cells removed; 99.97% in the ninth pass); top of 18f95ce 99.98% of cells, fill aside (12 moved; 99.57% with fill) | met (top: the stage's own count; its sign-off not run) | `signoff run signoff/pse_partition_eco.toml --record` at cf54fd8 (SIGNOFF PASS); the top ECO's stage report |
| kit-update ECO: partition setup / hold | 0 / 0 | +4.1 ps at SS (-10.7 ps before the ECO's repair) / +14.5 ps at FF. The butterfly multiplier keeps +4.4 ps before repair and +9.5 ps after it (ECO stage, on its own parasitics) | met | same run; the ECO stage's report |
| kit-update ECO: partition IR, clocks | IR at most 0.6%; port skew 46.9 ps, clock slew 60 ps | IR 0.400% VDD, 0.402% VSS; port skew 31.5 ps, clock slew 34.3 ps | met | same run |
| kit-update ECO: top | SIGNOFF PASS of signoff/pse_eco.toml | not run on the top of 92e44ba or on the tenth or eleventh pass's top (on the tenth it was started on the build with 38 open nets and stopped). On the 18f95ce top (with the 4f830bb partition's ECO) the stage read setup -51.7 ps at SS (-46.0 ps before its repair), hold +6.8 ps, no banned cell | open | `make kit-eco-top` on 18f95ce; runs/2026-12-26-ninth-pass.rst |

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
on a fresh machine and calls it. On clean clones of commits f1fb22b and 39321f8 with an empty HOME it passed in 498 s and 516 s (the top's mutants are the
longest part).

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
own extraction, which routes only the swapped cells' nets again.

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
| `scripts/flat_timing.sh` | the top with all eight partitions flat in `sta`, func and shift, SS and FF, and the proof of the mission SDC's scan_in cuts (the partitions' pins and the top's ports) |
| `scripts/banned_cells.py` | no banned cell of the kit update in any netlist of either level, the partitions inside the top included |
| `scripts/pass_pin_order.py` | writes `doc/pass_through_pins.csv` from the routed top; `check_floorplan.py` holds the layout to it |
| `scripts/ir_flat_sum.py` | the two levels' IR drops added, at most 2.5% |
