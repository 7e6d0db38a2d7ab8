Testbench: register values after rst_n
======================================

The top bench ``pse_tb`` (commit 9352bf1) reads WALL, SOLVE_CYCLES and SOLVE_COUNT after the two
resets that open every test, and expects 0 (interface, register map, column "after rst_n"). The
``reset_core`` test reads them again after rst_n alone, twice: in the z pass of a cut solve, with
WALL at 1 from the sine case and SOLVE_CYCLES counting, and after a completed solve with WALL written
to 1, where SOLVE_COUNT had read 1.

Each new check was run once against a scratch copy of the RTL with one line changed in
``pse_sequencer`` (outside the repository), by ``signoff run signoff/pse.toml --only bench -j 4``:

====================================================== ================== ===================================================
RTL                                                    bench items        first miss
====================================================== ================== ===================================================
unchanged                                              12 of 12 pass      --
SOLVE_COUNT reset value all ones                       8 runs fail        every test: SOLVE_COUNT after both resets reads ffffffff
reset branch keeps SOLVE_COUNT                         reset_core fails   SOLVE_COUNT after rst_n following a solve reads 00000001
reset branch keeps SOLVE_CYCLES                        reset_core fails   SOLVE_CYCLES after rst_n in the z pass reads 00002ee7
====================================================== ================== ===================================================

``.ci/run`` on a clean clone of 9352bf1 with an empty HOME passed in 516 s (8 min 36 s). Its top run
(``--only lock,design,bench,coverage,mutants``) read bench 12 of 12, lines 97.3% and branches 91.9%,
mutants 100% of all and 95% of control (the one control survivor is u_part6.u_addr_gen.fire, as
before), and ``bench_solve_cycles`` 35,136. Its partition run (``--only lock,design,bench,coverage``,
the same bench with the partition reached as ``dut.u_part0`` to ``u_part7``) read bench 11 of 11,
lines 99.2% and branches 96.3%.

Not run: the sign-off's gate-level runs (gatesim) with this bench. They need the final netlists,
which this session did not rebuild; the sign-off figures in the README come from ``make signoff`` at
7f77459, whose gate-level runs used the bench before these checks.
