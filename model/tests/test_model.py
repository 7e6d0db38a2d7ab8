"""Checks of the reference model against double precision and against the plan's scheduling rules."""

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

import gen_cases  # noqa: E402
import pse_model as model  # noqa: E402

# largest error of a potential against the double-precision solve, as a share of the largest potential
ERROR_BOUND = 1.0e-3

# FIGURE solve_cycles of the top-level testbench's workload run at CONFLICT_DEPTH 8
MEASURED_SOLVE_CYCLES = 35136

# The budget does not count the phase changes through the sequencer and the stream ports' edges,
# 67 cycles of the measured solve, so the estimate is held to 100 cycles of it.
SOLVE_CYCLES_TOLERANCE = 100


def relative_error(result, reference):
    return float(np.abs(np.asarray(result, dtype=float) - reference).max() / np.abs(reference).max())


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_solve_against_double_precision(name):
    wall, make_grid = gen_cases.CASES[name]
    grid = make_grid()
    result = model.solve_grid(grid, wall, check=True)
    assert relative_error(result, model.exact_potential(grid, wall)) < ERROR_BOUND


def test_error_check_catches_a_wrong_potential():
    wall, make_grid = gen_cases.CASES["cos_random"]
    grid = make_grid()
    result = np.array(model.solve_grid(grid, wall), dtype=float)
    result[3, 4, 5] += 0.01 * np.abs(result).max()
    assert relative_error(result, model.exact_potential(grid, wall)) > ERROR_BOUND


def test_zero_sum_gives_zero_factor():
    tables = model.default_tables(model.COSINE)
    green = model.green_factors(tables)
    # k = (0, 0, 0) is pencil 0 of partition 0, bin 0
    assert green[0][0][0] == 0
    assert model.reciprocal(0) == 0
    assert model.reciprocal(1) == 65535


def test_nonneutral_cosine_potential_has_zero_mean():
    wall, make_grid = gen_cases.CASES["cos_nonneutral"]
    result = np.array(model.solve_grid(make_grid(), wall), dtype=float)
    assert abs(result.mean()) < 1.0


def test_split_pairs():
    issues = model.split_groups(model.COSINE)[0]
    single = [i for i in issues if i[0][0] == i[0][1]]
    assert len(single) == 4
    assert len(issues) == 4 + 2 * 510
    read_once = {}
    for reads, _, _ in single:
        read_once[reads[0]] = read_once.get(reads[0], 0) + 1
    assert all(count == 1 for count in read_once.values())


def test_exchange_is_conflict_free_and_a_permutation():
    for part in range(model.PARTITIONS):
        addresses = [model.exchange_address(t, part) for t in range(model.SLOTS)]
        assert sorted(addresses) == list(range(model.SLOTS))
        for t in range(model.SLOTS - model.EXCHANGE_LATENCY):
            assert model.bank_of(addresses[t]) != model.bank_of(addresses[t + model.EXCHANGE_LATENCY])


def test_exchange_destinations_differ_in_every_cycle():
    for t in range(model.SLOTS):
        destinations = {model.exchange_address(t, part) >> 7 & 7 for part in range(model.PARTITIONS)}
        assert len(destinations) == model.PARTITIONS


def test_bank_conflicts_equal_for_every_part_id():
    # XOR-linear hash: the bank difference between the read at t and the write of t - L is the same
    for t in range(model.SLOTS - model.EXCHANGE_LATENCY):
        differences = {model.bank_of(model.exchange_address(t, part))
                       ^ model.bank_of(model.exchange_address(t + model.EXCHANGE_LATENCY, part))
                       for part in range(model.PARTITIONS)}
        assert len(differences) == 1


def test_operands_never_share_a_bank_outside_split():
    for phase in model.LOCAL_FORWARD + model.LOCAL_Z + model.LOCAL_BACKWARD:
        for issues in model.cached_groups(phase, model.COSINE):
            for (addr_a, addr_b), _, _ in issues:
                if addr_b is not None and addr_b != addr_a:
                    assert model.bank_of(addr_a) != model.bank_of(addr_b), model.PHASE_NAMES[phase]


def test_stage_boundaries_need_no_drain():
    for phase in model.LOCAL_FORWARD + model.LOCAL_Z + model.LOCAL_BACKWARD:
        distance = model.hazard_distance(model.cached_groups(phase, model.COSINE))
        assert distance is None or distance > model.WRITE_LATENCY
        assert distance is None or distance > 4 * model.BUTTERFLY_LATENCY


@pytest.mark.parametrize("depth", [8, 16, 32])
def test_cycle_budget(depth):
    total = sum(row[1]["cycles"] for row in model.cycle_budget(depth))
    assert total < 40000


def test_cycle_budget_matches_the_workload_run():
    total = sum(row[1]["cycles"] for row in model.cycle_budget(8))
    assert abs(total - MEASURED_SOLVE_CYCLES) <= SOLVE_CYCLES_TOLERANCE


def test_cases_on_disk_match_the_model():
    folder = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")
    name = "sin_impulses"
    wall, make_grid = gen_cases.CASES[name]
    beats = model.grid_to_beats(make_grid())
    with open(os.path.join(folder, name + ".pot.hex")) as handle:
        stored = [int(line, 16) for line in handle if not line.startswith("//")]
    assert stored == model.solve_beats(beats, model.default_tables(wall), wall)


def test_table_case_gives_every_booth_pattern():
    _, _, make_tables = gen_cases.TABLE_CASES["sin_tables"]
    green = model.green_factors(make_tables())
    for part in range(model.PARTITIONS):
        factors = [factor for pencil in green[part] for factor in pencil[:9]]
        for digit in range(1, 8):
            patterns = {(factor << 1) >> (2 * digit) & 7 for factor in factors}
            assert len(patterns) == 8, (part, digit)


def test_table_case_on_disk_matches_the_model():
    folder = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")
    name = "sin_tables"
    wall, make_grid, make_tables = gen_cases.TABLE_CASES[name]
    tables = make_tables()
    with open(os.path.join(folder, name + ".cfg.hex")) as handle:
        stored = [int(line, 16) for line in handle if not line.startswith("//")]
    assert stored == [wall] + tables[0] + tables[1] + tables[2]
    with open(os.path.join(folder, name + ".pot.hex")) as handle:
        stored = [int(line, 16) for line in handle if not line.startswith("//")]
    assert stored == model.solve_beats(model.grid_to_beats(make_grid()), tables, wall, check=True)
