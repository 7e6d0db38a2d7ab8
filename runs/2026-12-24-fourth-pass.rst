Fourth pass: the top rebuilt from its frozen RTL, with a denser top grid and post-route repair
=============================================================================================

The top was rebuilt from synthesis with the RTL of commit ea95281 (the assertion guards that the
design check accepts), the partition's views of commit 423c076, and the flow of commit fd6e787, at
``NUM_THREADS=8``. Its floorplan and global placement ran at commit 17f44bf, whose mission SDC named
the cut to the partitions' scan_in pins with ``-to`` rather than ``-through``. Neither form matches
a path at the block level: on the trial top, ``report_checks -to`` those pins found no path with
the cut, with the ``-through`` cut and with no cut at all, since the view is read with scan_en held
at 0. The two stages were therefore not rerun, and their stamps were refreshed to the new SDC's
content. Figures are at SS for setup and FF for hold with 5% derates; stage figures come from the
stage reports under ``build/pse/``, sign-off figures from ``build/signoff/pse/report.json``.

What changed, and why
---------------------

- **Top grid.** The trial top of the third pass read 7.7% of drop on either rail at the partitions'
  pins: each partition's 127 mA enters at its M6 pins' centre line and crosses sideways through
  them and the top's M8, which had one 1.6 um strap a rail every 40 um. On a copy of the routed
  trial with its grid rebuilt, OpenROAD's IR analysis read 3.68% with M8 alone every 8 um (2.0 um
  wide), 2.51% with M8 and M9 at 2.0 um every 8 um and M7 on fifteen places across each partition
  (11.427 um), and 2.99% with the same at 1.6 um. The flow takes the 1.6 um form, the width that
  has passed the deck on this grid; 2.0 um has not been through DRC here. The bump points stay on
  their own rail's straps (VSS at 20 + 40k um, VDD at 40 + 40k).
- **Post-route repair at the top.** The trial's sign-off run found 811 pins over the slew limit
  (worst 1.30 ns): high-fanout selects (up to 129 loads on one BUFx6f, the potential port's
  read_beat and the register port's access_addr) whose routed wires the repair stages had seen
  short, and port wires from the south edge. ``flow/route_eco.tcl``, which the partition already
  ran, now follows the top's routing too. A trial of it on the trial top's routed database went
  from -168.3 ps / -12,256 ps / -10.2 ps (WNS / TNS / hold) to -206.0 / -5,027 / +2.1, with no
  router marker: the worst path became a scan_in port wire, the rest improved.
- **Flat timing.** The mission SDC's cut through the partitions' scan_in pins now reads
  ``-through``, which matches the hierarchical pins of the flat netlist (``-to`` drew 32 warnings
  there and cut nothing). ``scripts/flat_timing.sh`` proves the cut: every register that such a
  pin reaches takes it at SI with SE at 0 under the mission SDC's case analysis. It ran on the
  trial with 0 misses in func mode and 32 in shift mode, where the proof must fail and does.

Stages
------

=================== ========== ============ ========== ========= ===========================
stage               WNS (ps)   TNS (ps)     hold (ps)  cells     note
=================== ========== ============ ========== ========= ===========================
global placement    -533.1     -59,604      -57.9      40,006    overflow 0.0942
placed              -6.0       -6           -58.0      41,788    hold before the tree
clock tree          -189.6     -34,934      0.6        53,918
global route        -241.5     -61,812      -21.8      53,918
repair              0.9        0            10.0       55,183
global route 2      -158.8     -10,175      -9.8       55,183
repair 2            0.1        0            10.0       56,013
routed              -156.0     -5,671       7.1        56,013    0 markers, 45 minutes
routed, extracted   -249.8     -13,358      -1.9       56,013    read in the repair stage
post-route repair   -191.6     -6,594       7.2        56,312    1,012 nets changed, 0 markers, 49 minutes
final               -202.6     -7,748       7.2        56,312    standard cells, fill aside
=================== ========== ============ ========== ========= ===========================

The post-route repair found 229 nets to repair electrically (255 buffers), cleared setup on its
estimates (137 resizes) and added 41 hold buffers.

The whole sign-off run
----------------------

``signoff run signoff/pse.toml --record -j 6`` on this database took 88 minutes, 76 of them in DRC,
which passed on the 563 windows that the deck drew (374,813 markers in 18 rules that stock blocks
break too, which the command does not judge). Verdict: SIGNOFF OPEN, 22 checks passed, every failure
on the pending list: equiv and rtl (the 32 stitched partition scan_in pins; the registers behind
clock gates), slack, clocks, electrical, ir and levels. The levels check also found the partition's
report older than the top RTL's assertion guards (ea95281), so the partition's whole run was
repeated at this commit on its unchanged database of 423c076 (see below).

What stays open, against the run of commit 3f23654:

=============== ============================================ ============================================
check           3f23654                                      this run
=============== ============================================ ============================================
slack, setup    -183.8 ps at SS (522 endpoints)              -191.6 ps at SS (197 endpoints, TNS -6.20 ns)
slack, hold     -16.4 ps at FF, -79.6 ps in shift mode       met in mission mode; -13.3 ps in shift mode at FF (2 endpoints)
port skew       143.1 ps at SS                               120.1 ps at SS (1,317 of 1,577 port registers)
clock slew      96.8 ps at TT on 2 pins                      81.1 ps at TT on 3 pins
slew            835 pins, worst 3.11 ns                      190 pins, worst 1.64 ns
IR              15.2% VDD, 7.7% VSS                          2.99% VDD, 2.94% VSS
=============== ============================================ ============================================

The mission setup misses, from the project's own sta on the final database with the sign-off run's
parasitics (222 endpoints below zero; its worst is -202.6 ps against sign-off's -191.6 ps):

=========================================== ========== ========== =============================================
paths                                       endpoints  worst (ps) cause
=========================================== ========== ========== =============================================
scan_in ports to the top's chain heads (SI) 8          -202.6     the port wire crosses the south partition row,
                                                                  where no row holds a repeater; SE is held at
                                                                  0 in this mode
register port read-data multiplexer         16         -148.3     access_addr's select trees (60 to 75 loads a
                                                                  net), whose routed wires also break the slew
                                                                  limit
scan_out ports from the chains' last flops  7          -143.6     the last flop of a chain sits in the potential
                                                                  port, up to 300 um from the south pins
pot_ready into the pot_data registers       119        -51.1      one port fans out to the 256 output registers
clk into the pot_data registers             49         -46.5
reciprocal unit, part_in_data, solve_count  23         -29.0
=========================================== ========== ========== =============================================

The 190 slew pins are the loads of four select nets (access_addr[1]'s read-multiplexer trees and two
nets of the reciprocal unit, 59 to 75 loads each behind a BUFx16f or BUFx24), 52 port nets (scan_in,
reg_*, test_mode) whose wire from the south edge crosses the partition row before its first buffer,
and 9 of the reciprocal unit's partial-remainder registers.

The project's checks
--------------------

- ``scripts/check_floorplan.py`` on the top: every item passes (16 chains of 71 to 2,274 flops).
- ``scripts/scan_shift_sim.py``: 16 of 16 chains shift through the routed netlists, partitions
  included.
- ``scripts/slvt_share.py``: 618 of 56,312 cells SLVT, 1.1%.
- ``scripts/clock_report.py`` at SS: clk reaches the top's 7,079 registers at 210.7 to 645.5 ps
  (mean 520.5) and the eight partition pins at 210.7 to 347.9 ps; reg_clk's 75 registers within
  4.2 ps.
- ``scripts/flat_timing.sh`` on the two sign-off runs: func setup -251.5 ps at SS (scan_in[8] into
  a top chain head, then the partitions' own B-operand paths at -232.4 ps) and -44.7 ps at FF
  (scan_in paths), hold +20.1 ps at SS and -13.0 ps at FF (four pot_data output ports); shift met
  (hold +32.1 ps at SS, +7.2 ps at FF). The scan_in cut's proof: 0 misses in func, 32 in shift.
- ``scripts/ir_flat_sum.py``: 0.467% in the partition and 2.988% at the top add to 3.455% (at most
  2.5%; was 15.710%).

The partition's whole run
-------------------------

``signoff run signoff/pse_partition.toml --record -j 8`` was repeated on the unchanged partition
database of commit 423c076 (every stamp of its flow current), 19 minutes: SIGNOFF OPEN, 22 checks
passed, with the figures of the third pass (setup -233.7 ps, hold +13.3 ps, 89.0 mW, IR 0.467%).
``signoff run signoff/pse.toml --only levels`` then failed only on that run's OPEN verdict.

What the next pass needs
------------------------

- The scan ports' mission-mode paths: in this mode SE is held at 0, so no register samples scan_in,
  and scan_out carries no test data. The partitions' chain heads are already cut, with a proof;
  the top's own chain heads and scan_out are not, and need the same proof before a cut.
- The register port's read multiplexer: access_addr's select trees need splitting by the
  multiplexer's placement, or a register stage, which is an RTL change after the freeze.
- The south pins reach the spine over a partition's height with no repeater; moving the register
  and test pins to the spine band's edges, or keeping rows in one channel, would let them be
  buffered.
- IR: the partitions' M6 pins (0.288 um) carry each partition's current sideways; wider pins need
  the partition hardened again.
