# Greiz-PSE

Greiz-PSE is the slab Poisson solver engine of a molecular-dynamics accelerator. It solves the
long-range potential on a 32 x 32 x 16 charge grid, periodic in x and y and walled in z (cosine or sine
walls), in eight hardened partitions (`pse_partition`) under one top (`pse`) on ASAP7 at 1.067 GHz
(0.937 ns). A solve streams in 16,384 charges, runs the x, y and z transforms, multiplies every k-point by
its Green's factor, transforms back and streams out 16,384 potentials in 35,431 cycles.

![Routed top: eight partitions (violet) in two rows, the spine's logic (blue) and flops (orange)](doc/images/pse_top_routed.png)

The routed top above (728.1 x 372.9 um core, commit 3f23654) is drawn by `scripts/layout_picture.py`
from `build/pse/6_final.odb`. The partitions' pins face the spine, which holds all of the top's logic.

**Status: not signed off.** The second pass (runs/2026-12-24-second-pass.rst, commit 3f23654)
rebuilt both levels with two rounds of repair on global-route parasitics. The partition's whole
`signoff run` is OPEN (every miss in `signoff/pending`): setup -340.7 ps at SS, hold met, port skew
74.4 ps on 2 of 201 port registers, 426 slew pins, 6 router markers, the rtl check's name pairing and
gate-level runs from start state seed3. The top was rebuilt to a GDS (final stage -178.3 ps setup,
-16.4 ps hold) but its whole sign-off run was not repeated, so its figures and pending rows below are
still the first pass's. The RTL is frozen at commit dd28a60; the one later change (the exchange port's
assertion guard, b1ffde2) answers the top's failing gate-level runs.

## Targets and measured results

| target | limit | measured | status | run, commit |
|---|---|---|---|---|
| solve cycles, load to unload | at most 40,000 | 35,431 (CONFLICT_DEPTH 8), 34,971 (16) | met | testbench `workload`, `signoff --only bench`, 5be61a0 (16: a9b4551) |
| bit-exact potentials against the model | every word | 8 of 8 runs pass | met | `signoff --only lock,design,bench`, 5be61a0 |
| model against double precision | 0.1% of the largest potential | 0.059% worst of six cases | met | `pytest model/tests`, 9600def |
| coverage, lines / branches | 90% / 90% | top 96.9% / 91.4%; partition 99.2% / 96.2% (24 never-addressed twiddle points excluded with their reason) | met | `signoff --only coverage`, partition 8d3938e, top bba0f04 (in CI since 8d3938e) |
| mutants, all / control | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20; partition 27 of 30 and 15 of 20 | met | `signoff --only coverage,mutants`, bba0f04 |
| partition cells at first synthesis | about 26,000 | 31,884 at depth 8 (34,821 at 16) | nearest depth chosen | `make synth-partition`, 48c43be |
| top's own cells | about 18,000 | 32,965 with the flow's mapping (buffers, scan and the 512-bit pass-through), 18,528 plain at daae96a | over the estimate | `make synth-top`, dd28a60 |
| partition utilization at start | 52% | 52.9% of a 171.5 x 141.5 um core | met | `scripts/check_floorplan.py` on the globally placed partition, b3e182d (in CI since) |
| placed setup slack at SS, partition | no worse than -47 ps | -0.7 ps (TNS -1.1 ps) | met | `make place-partition`, b3e182d |
| placed setup slack at SS, top | no worse than -47 ps | -7.0 ps (TNS -17 ps) with the placed partition's views; -48.8 ps with the routed partition's views | met with the placed views (estimate), 1.8 ps short with the routed ones | `make place-top`, 6ff073d and dd28a60; runs/2026-12-24-top-place.rst |
| scan chains | 4 per partition, 16 at the top, within 10% | partition 757 to 758; top clk chains 2,058 to 2,272 (9.4%), and one reg_clk chain of all 71 reg_clk flops | met | `scripts/check_floorplan.py`, dd28a60 (2,038 to 2,272 at 6ff073d) |
| partition routed, setup / hold | 0 / 0 | -340.7 ps at SS (352 endpoints) / +8.4 ps at FF | open (setup) | `signoff run signoff/pse_partition.toml --record`, 3f23654; runs/2026-12-24-second-pass.rst |
| partition clocks | port skew 46.9 ps, clock slew 60 ps at TT | 74.4 ps (2 of 201 port registers); 48.4 ps | open (port skew) | same run |
| partition power, IR drop | IR at most 0.6% (the partition's share) | 89.0 mW (74.2 mW in SRAMs), 0.47% | met | same run |
| partition DRC, LVS, routing | clean | DRC and LVS pass; router leaves 6 M4 spacing markers at SRAM pins | open (routing) | same run |
| partition gate-level runs | every run from every start | final netlist passes; synthesized netlist fails from start state seed3 (the top's potential-port assertion, set off by a random reset-synchronizer start) | open | same run |
| SLVT share | at most 25% | partition 2.7%, top 0.6% (routed) | met | `scripts/slvt_share.py`, 5234b52 |
| scan shift through every chain | every chain | partition 4 of 4, top 16 of 16, both routed | met | `scripts/scan_shift_sim.py`, 5234b52 |
| four-state outputs after reset | no unknown control output | all known in 441 cycles | met | `scripts/four_state_sim.sh`, dd28a60 |
| top routed, flow's own extracted timing | 0 / 0 | -178.3 ps / -16.4 ps at the final stage; sign-off not re-run | open | `make gds-top`, 3f23654; runs/2026-12-24-second-pass.rst |
| top routed, setup / hold (first pass) | 0 / 0 | -171.4 ps at SS (542 endpoints), scan_out -236.1 ps in mission mode; hold -42.9 ps at FF, -72.9 ps in shift | open | `signoff run signoff/pse.toml`, placed dd28a60, tree 7e2d149, routed 5234b52; runs/2026-12-24-top-route.rst |
| top clocks | port skew 46.9 ps | 122.6 ps (potential port slots); insertion 408 to 691 ps, skew 283 ps, partition pins 413 to 438 ps (own report) | open | same run; `scripts/clock_report.py` |
| top IR drop, and the two levels added | 2.5% | not computed: the bump points miss the M9 straps | open | same run; `scripts/ir_flat_sum.py` |
| flat timing, all eight partitions | 0 | func setup -614.3 ps, hold -98.2 ps at SS; shift hold -53.0 ps at FF | open | `scripts/flat_timing.sh` on both runs, 5234b52 |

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
on a fresh machine and calls it. On a clean clone of commit 2ce2344 with an empty HOME it passed in 9.5 minutes (at 6215f65 the top's
mutants, 750 s, were the longest part).

## Flow

    make gds-partition      # synthesis, floorplan, power grid, placement, clock tree, routing, fill, GDS
    make views-partition    # abstract and timing views of the final partition, one corner a session
    make gds-top            # the top with the partition as a macro, to its GDS
    make signoff            # all of the above, signoff at both levels, then the project's own checks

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
| `scripts/flat_timing.sh` | the top with all eight partitions flat in `sta`, func and shift, SS and FF |
| `scripts/ir_flat_sum.py` | the two levels' IR drops added, at most 2.5% |
