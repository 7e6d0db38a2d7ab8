# Greiz-PSE

Greiz-PSE is the slab Poisson solver engine of a molecular-dynamics accelerator. It solves the
long-range potential on a 32 x 32 x 16 charge grid, periodic in x and y and walled in z (cosine or sine
walls), in eight hardened partitions (`pse_partition`) under one top (`pse`) on ASAP7 at 1.067 GHz
(0.937 ns). A solve streams in 16,384 charges, runs the x, y and z transforms, multiplies every k-point by
its Green's factor, transforms back and streams out 16,384 potentials in 35,431 cycles.

![Routed top: eight partitions (violet) in two rows, the spine's logic (blue) and flops (orange)](doc/images/pse_top_routed.png)

The routed top above (729.2 x 373.4 um core, commit fd6e787) is drawn by `scripts/layout_picture.py`
from `build/pse/6_final.odb`. The partitions' pins face the spine, which holds all of the top's logic.

**Status: not signed off.** The fourth pass (runs/2026-12-24-fourth-pass.rst) rebuilt the top from
its frozen RTL (the assertion guards of ea95281) with the flow of commit fd6e787: M8 and M9 straps
of each rail every 8 um, and the post-route repair stage that the partition already ran. The top's
whole `signoff run` on that database is OPEN, with every failure on the pending list and 22 checks passed: setup -191.6 ps at SS (197 endpoints, mostly
the scan ports' mission-mode paths and the register port's read multiplexer), hold met in mission
mode and -13.3 ps in shift mode on 2 endpoints, port skew 120.1 ps, 190 slew pins, IR 2.99% and
2.94%; DRC (563 windows), LVS, routing, gate-level runs and mutants pass. The partition's whole run on
its database of commit 423c076, repeated at the same commit, is OPEN with 22 checks passed: setup -233.7 ps at SS, hold met, port skew 73.5 ps
on 2 of 201 port registers, 265 slew pins, 6 router markers and the rtl check's name pairing. The
RTL is frozen at commit dd28a60. Two later changes guard the assertions against a netlist
simulation's random start and change no synthesized netlist of the partition: the exchange port's
(b1ffde2) and the top's, which now wait for eight reset cycles in a row (ee48819 and ea95281,
gate-level run from seed3).

## Targets and measured results

| target | limit | measured | status | run, commit |
|---|---|---|---|---|
| solve cycles, load to unload | at most 40,000 | 35,431 (CONFLICT_DEPTH 8), 34,971 (16) | met | testbench `workload`, `signoff --only bench`, 5be61a0 (16: a9b4551) |
| bit-exact potentials against the model | every word | 8 of 8 runs pass | met | `signoff --only lock,design,bench`, 5be61a0 |
| model against double precision | 0.1% of the largest potential | 0.059% worst of six cases | met | `pytest model/tests`, 9600def |
| coverage, lines / branches | 90% / 90% | top 96.9% / 91.4%; partition 99.2% / 96.2% (24 never-addressed twiddle points excluded with their reason) | met | `signoff --only coverage`, partition 8d3938e, top bba0f04 (in CI since 8d3938e) |
| mutants, all / control | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20; partition 27 of 30 and 15 of 20 | met | `signoff --only coverage,mutants`, bba0f04 |
| partition cells at first synthesis | about 26,000 | 31,884 at depth 8 (34,821 at 16) | nearest depth chosen | `make synth-partition`, 48c43be |
| top's own cells | about 18,000 | 33,115 with the flow's mapping (buffers, scan and the 512-bit pass-through), 18,528 plain at daae96a | over the estimate | `signoff run signoff/pse.toml` size check, RTL of ea95281 (fd6e787 database) |
| partition utilization at start | 52% | 52.9% of a 171.5 x 141.5 um core | met | `scripts/check_floorplan.py` on the globally placed partition, b3e182d (in CI since) |
| placed setup slack at SS, partition | no worse than -47 ps | -0.7 ps (TNS -1.1 ps) | met | `make place-partition`, b3e182d |
| placed setup slack at SS, top | no worse than -47 ps | -7.0 ps (TNS -17 ps) with the placed partition's views; -48.8 ps with the routed partition's views | met with the placed views (estimate), 1.8 ps short with the routed ones | `make place-top`, 6ff073d and dd28a60; runs/2026-12-24-top-place.rst |
| scan chains | 4 per partition, 16 at the top, within 10% | partition 757 to 758; top clk chains 2,057 to 2,274 (9.5% of the longest), and one reg_clk chain of all 71 reg_clk flops | met | `scripts/check_floorplan.py`, fd6e787 (2,058 to 2,272 at dd28a60) |
| partition routed, setup / hold | 0 / 0 | -233.7 ps at SS (371 endpoints), -26.0 ps at TT / +13.3 ps at FF | open (setup) | `signoff run signoff/pse_partition.toml --record` on the database of 423c076 (repeated at 5404eec, same figures); runs/2026-12-24-third-pass.rst |
| partition clocks | port skew 46.9 ps, clock slew 60 ps at TT | 73.5 ps (2 of 201 port registers); clock slew met | open (port skew) | same run |
| partition power, IR drop | IR at most 0.6% (the partition's share) | 89.0 mW, 0.47% | met | same run |
| partition DRC, LVS, routing | clean | DRC and LVS pass; router leaves 6 M4 spacing markers at SRAM pins; 265 pins over the slew limit | open (routing, slew) | same run |
| partition gate-level runs | every run from every start | both netlists pass every run | met | same run |
| SLVT share | at most 25% | partition 3.7%, top 1.1% (routed) | met | `scripts/slvt_share.py` on the databases of 423c076 (partition) and fd6e787 (top) |
| scan shift through every chain | every chain | partition 4 of 4, top 16 of 16, both routed | met | `scripts/scan_shift_sim.py` on the databases of 423c076 and fd6e787 |
| top DRC, LVS, routing, gate-level runs | clean, every run | DRC (563 windows, 76 minutes), LVS, routing and every gate-level run pass; 190 pins over the slew limit (worst 1.64 ns) | open (slew) | `signoff run signoff/pse.toml --record` on the database of fd6e787; runs/2026-12-24-fourth-pass.rst |
| four-state outputs after reset | no unknown control output | all known in 441 cycles | met | `scripts/four_state_sim.sh`, 5404eec (RTL of ea95281) |
| top routed, setup / hold | 0 / 0 | -191.6 ps at SS in mission mode (197 endpoints: scan ports in mission mode, the register port's read multiplexer, pot_ready); hold met in mission mode, -13.3 ps in shift mode (2 endpoints) | open | `signoff run signoff/pse.toml --record` on the database of fd6e787; runs/2026-12-24-fourth-pass.rst |
| top clocks | port skew 46.9 ps, clock slew 60 ps at TT | 120.1 ps (1,317 of 1,577 port registers); 81.1 ps on 3 pins; partition pins 210.7 to 347.9 ps against registers 210.7 to 645.5 ps (own report) | open | same run; `scripts/clock_report.py` |
| top IR drop, and the two levels added | 1.9% at the top, 2.5% added | 2.99% VDD, 2.94% VSS (15.2% and 7.7% at 3f23654); 3.455% added | open | same run; `scripts/ir_flat_sum.py` |
| flat timing, all eight partitions | 0 | func setup -251.5 ps at SS (a scan_in port, then the partitions' -232.4 ps), hold -13.0 ps at FF (four pot_data output ports); shift met; the scan_in cut's proof holds | open | `scripts/flat_timing.sh` on the sign-off runs of fd6e787 (top) and 423c076 (partition) |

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
on a fresh machine and calls it. On a clean clone of commit 46f7dd0 with an empty HOME it passed in 8.5 minutes
(the top's mutants, 537 s, are the longest part).

## Flow

    make gds-partition      # synthesis, floorplan, power grid, placement, clock tree, routing,
                            # post-route repair, fill, GDS
    make views-partition    # abstract and timing views of the final partition, one corner a session
    make gds-top            # the top with the partition as a macro, post-route repair, to its GDS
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
| `scripts/flat_timing.sh` | the top with all eight partitions flat in `sta`, func and shift, SS and FF, and the proof of the mission SDC's cut through the partitions' scan_in pins |
| `scripts/ir_flat_sum.py` | the two levels' IR drops added, at most 2.5% |
