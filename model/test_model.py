import math
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kicp_model as model  # noqa: E402


def random_rotation(rng, degrees):
    axis = rng.normal(size=3)
    axis /= numpy.linalg.norm(axis)
    angle = math.radians(degrees)
    k = numpy.array([[0, -axis[2], axis[1]], [axis[2], 0, -axis[0]], [-axis[1], axis[0], 0]])
    return numpy.eye(3) + math.sin(angle) * k + (1 - math.cos(angle)) * (k @ k)


def sums_of(pairs):
    sums = model.empty_sums()
    for grid, candidate in pairs:
        p = [grid[i] - model.GRID_CENTRE for i in range(3)]
        e = [candidate[i] - grid[i] for i in range(3)]
        sums["N"] += 1
        for i in range(3):
            sums[f"Sp{i}"] += p[i]
            sums[f"Se{i}"] += e[i]
        sums["S00"] += p[0] * p[0]
        sums["S11"] += p[1] * p[1]
        sums["S22"] += p[2] * p[2]
        sums["S01"] += p[0] * p[1]
        sums["S02"] += p[0] * p[2]
        sums["S12"] += p[1] * p[2]
        sums["Sc0"] += p[1] * e[2] - p[2] * e[1]
        sums["Sc1"] += p[2] * e[0] - p[0] * e[2]
        sums["Sc2"] += p[0] * e[1] - p[1] * e[0]
    return sums


def float_increment(pairs):
    normal = numpy.zeros((6, 6))
    right = numpy.zeros(6)
    for grid, candidate in pairs:
        p = numpy.array(grid, float) - model.GRID_CENTRE
        e = numpy.array(candidate, float) - numpy.array(grid, float)
        skew = numpy.array([[0, -p[2], p[1]], [p[2], 0, -p[0]], [-p[1], p[0], 0]])
        jacobian = numpy.hstack([-skew, numpy.eye(3)])
        normal += jacobian.T @ jacobian
        right += jacobian.T @ e
    solution = numpy.linalg.solve(normal, right)
    return numpy.concatenate([solution[:3] * (1 << 17), solution[3:] * (1 << 8)])


def increment_problems(fixed, reference, tolerance=0.02, floor=4):
    problems = []
    for i, (value, expected) in enumerate(zip(fixed, reference)):
        if abs(value - expected) > max(floor, tolerance * abs(expected)):
            problems.append(f"x{i} is {value}, float {expected:.1f}")
    return problems


def well_conditioned_pairs(rng, count=200):
    pairs = []
    rotation = random_rotation(rng, 0.4)
    shift = rng.uniform(-3, 3, 3)
    for _ in range(count):
        grid = tuple(int(v) for v in rng.integers(100, 924, 3))
        moved = rotation @ (numpy.array(grid, float) - 512) + 512 + shift + rng.normal(0, 0.5, 3)
        pairs.append((grid, tuple(int(round(v)) for v in moved)))
    return pairs


def test_solver_against_float_least_squares():
    rng = numpy.random.default_rng(1)
    for _ in range(20):
        pairs = well_conditioned_pairs(rng)
        solution = model.solve(sums_of(pairs), pivot_floor=1)
        assert solution["pivot_error"] is None
        assert increment_problems(solution["x"], float_increment(pairs)) == []


def test_increment_check_fails_on_bad_input():
    rng = numpy.random.default_rng(2)
    pairs = well_conditioned_pairs(rng)
    solution = model.solve(sums_of(pairs), pivot_floor=1)
    wrong = list(solution["x"])
    wrong[1] += max(64, abs(wrong[1]) // 5)
    assert increment_problems(wrong, float_increment(pairs)) != []


def test_solver_pivot_on_collinear_points():
    pairs = [((400 + 14 * k, 540, 450 + (k % 3) - 1), (401 + 14 * k, 540, 450 + (k % 3) - 1)) for k in range(8)]
    solution = model.solve(sums_of(pairs), pivot_floor=1)
    assert solution["pivot_error"] is not None


def test_transform_against_float():
    rng = numpy.random.default_rng(3)
    for _ in range(200):
        rotation = [int(v) for v in numpy.round(random_rotation(rng, rng.uniform(0, 180)) * (1 << 14)).ravel()]
        translation = [int(v) for v in rng.integers(-400 * 256, 1400 * 256, 3)]
        point = tuple(int(v) for v in rng.integers(-2000, 2000, 3))
        grid = model.transform(point, rotation, translation)
        exact = numpy.array(rotation, float).reshape(3, 3) / (1 << 14) @ point + numpy.array(translation) / 256
        assert all(grid[i] == math.floor(exact[i] + 0.5) for i in range(3))


def test_back_projection_against_float():
    rng = numpy.random.default_rng(4)
    for _ in range(500):
        column, line = (int(v) for v in rng.integers(0, 1024, 2))
        depth = int(rng.integers(1, 0x8000))
        kx, ky = (int(v) for v in rng.integers(0, 0x10000, 2))
        cx, cy = (int(v) for v in rng.integers(0, 1024, 2))
        x, y, z = model.back_project(column, line, depth, cx, cy, kx, ky)
        for value, offset, scale in ((x, column - cx, kx), (y, line - cy, ky)):
            real = offset * scale * depth / (1 << 22)
            assert value == max(-32768, min(32767, math.floor(real + 0.5)))
        assert z == depth


def test_compose_against_rotation():
    rng = numpy.random.default_rng(5)
    for _ in range(50):
        w = [int(v) for v in rng.integers(-3000, 3000, 3)]
        t = [int(v) for v in rng.integers(-2000, 2000, 3)]
        rotation, translation, delta = model.compose(list(model.IDENTITY_ROTATION), [512 << 8] * 3, w + t)
        angle = numpy.array(w, float) / (1 << 17)
        expected = random_rotation_from_vector(angle)
        third_order = float(numpy.linalg.norm(angle)) ** 3
        assert numpy.max(numpy.abs(numpy.array(delta, float) / (1 << 30) - expected)) < third_order + 1e-8
        rounded = numpy.array(rotation, float).reshape(3, 3) / (1 << 14)
        assert numpy.max(numpy.abs(rounded - expected)) < third_order + 2 ** -15
        assert translation == [(512 << 8) + t[i] for i in range(3)]


def random_rotation_from_vector(vector):
    angle = float(numpy.linalg.norm(vector))
    if angle == 0:
        return numpy.eye(3)
    axis = vector / angle
    k = numpy.array([[0, -axis[2], axis[1]], [axis[2], 0, -axis[0]], [-axis[1], axis[0], 0]])
    return numpy.eye(3) + math.sin(angle) * k + (1 - math.cos(angle)) * (k @ k)


def tie_tables():
    banks = [[model.bank_word(0, 0, 0, valid=False)] * 512 for _ in range(4)]
    grid = (100, 100, 100)

    def at(offset, valid=True):
        return model.bank_word(grid[0] + offset[0], grid[1] + offset[1], grid[2] + offset[2], valid=valid)

    # row 7: lanes 1 and 2 tie at d2 = 4, lane 3 closer but invalid
    banks[0][7], banks[1][7], banks[2][7], banks[3][7] = at((3, 0, 0)), at((0, 2, 0)), at((-2, 0, 0)), \
        at((1, 0, 0), valid=False)
    # row 8: lane 0 ties with row 7
    banks[0][8] = at((0, 0, 2))
    index = [0] * 1024
    voxel = model.voxel_of(grid)
    index[voxel >> 1] |= model.index_entry(7, 2) << (16 * (voxel & 1))
    return model.Tables(index, banks), grid


def tie_problems(block, grid):
    match = block.nearest(grid)
    if match is None:
        return ["no correspondence"]
    d2, point, row, lane = match
    return [] if (d2, row, lane, point) == (4, 0, 1, (100, 102, 100)) else [f"row {row} lane {lane} d2 {d2}"]


def test_merge_tie_rule():
    tables, grid = tie_tables()
    assert tie_problems(model.Block({}, tables), grid) == []


def test_tie_check_fails_on_wrong_rule():
    class LaterWins(model.Block):
        def nearest(self, grid):
            start, count = self.tables.entry(model.voxel_of(grid))
            best = None
            for r in range(count):
                for lane in range(4):
                    valid, point = self.tables.candidate(lane, (start + r) % 512)
                    d2 = sum((grid[i] - point[i]) ** 2 for i in range(3))
                    if valid and (best is None or d2 <= best[0]):
                        best = (d2, point, r, lane)
            return best

    tables, grid = tie_tables()
    assert tie_problems(LaterWins({}, tables), grid) != []


def test_count_clamp_empty_voxel_and_out_of_grid():
    tables, grid = tie_tables()
    block = model.Block({}, tables)
    assert block.correspond((-1, 100, 100)) is None
    assert block.correspond((100, 1024, 100)) is None
    assert block.correspond((200, 100, 100)) is None
    voxel = model.voxel_of(grid)
    tables.index_words[voxel >> 1] = model.index_entry(7, 7, spare=0xF) << (16 * (voxel & 1))
    assert tables.entry(voxel) == (7, 4)


def test_gate_uses_mean_residual():
    block = model.Block({"GATE_MULT": 0x30, "GATE_FLOOR": 2, "GATE_FIRST": 40}, None)
    assert block.accept(5, False, 26, 14)
    assert not block.accept(6, False, 26, 14)
    assert block.accept(6, False, 28, 14)
    assert block.accept(2, False, 1, 14)
    assert block.accept(40, True, 0, 0)
    assert not block.accept(41, True, 0, 0)


def frame_words(lines, columns, depth=1000, sof=True, lost_line=None):
    words = []
    for line in range(lines):
        if line == lost_line:
            continue
        for column in range(columns):
            words.append(model.pixel_word(depth, 0, sof=sof and line == 0 and column == 0, eol=column == columns - 1))
    return words


def intake_block(**settings):
    config = {"FRAME": 3, "STRIDE": 0x00, "DEPTH": 500 | (2000 << 16), "CENTER": 4 | (2 << 16),
              "FOCAL": 0x4000 | (0x4000 << 16), "ITER_LIMIT": 1}
    config.update(settings)
    return model.Block(config, model.Tables([0] * 1024, [[0] * 512 for _ in range(4)]))


def test_intake_frame_rules():
    block = intake_block()
    assert block.feed(frame_words(2, 8, sof=False)) == []
    assert block.feed(frame_words(2, 8)) == []
    assert block.in_frame and block.events == 0
    records = block.feed(frame_words(4, 8))
    assert block.events & model.EVENT_SHORT_FRAME
    assert len(records) == 1 and records[0]["frame_points"] == 32
    assert records[0]["error"] == model.ERROR_FEW
    assert block.feed(frame_words(2, 8, sof=False)) == []
    assert block.feed(frame_words(4, 8, lost_line=1)) == [] and block.in_frame
    assert len(block.feed(frame_words(4, 8))) == 1
    registers = block.expected_registers()
    assert registers[15] == 2 and registers[14] == 2 and (registers[16] >> 16) == 32


def test_intake_sampling_validity_and_cap():
    block = intake_block(STRIDE=0x21, FRAME=63, DEPTH=500 | (0xFFFF << 16))
    words = []
    for line in range(64):
        for column in range(32):
            flags = 1 if (column, line) == (2, 0) else 0
            depth = 0x8000 | 1000 if (column, line) == (4, 0) else 1000
            words.append(model.pixel_word(depth, flags, sof=line == 0 and column == 0, eol=column == 31))
    record = block.run_frame(words)
    assert record["frame_points"] == 16 * 22 - 2
    block = intake_block(FRAME=63)
    record = block.run_frame(frame_words(64, 9))
    assert record["frame_points"] == 512 and block.events & model.EVENT_OVERFLOW


def test_cases_are_current():
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    if not cases.is_dir():
        raise AssertionError("tests/cases is missing; run model/make_cases.py")
    import subprocess
    result = subprocess.run([sys.executable, str(Path(__file__).resolve().parent / "make_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def replay(directory):
    config, tables, frames, expects = model.load_case(directory)
    block = model.Block(config, tables)
    found = {}
    for number, words in enumerate(frames):
        for record in block.feed(words):
            found[number] = record["registers"]
        if number in found:
            block.clear_events()
    problems = []
    for number, words in expects.items():
        # STATUS and EVENTS depend on when the testbench reads them, so the replay compares the rest
        if found.get(number, [None] * 18)[:16] != words[:16]:
            problems.append(f"{directory.name} expect{number}")
    if sorted(found) != sorted(expects):
        problems.append(f"{directory.name} tracks {sorted(found)}, expects {sorted(expects)}")
    return problems


def test_case_files_replay():
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    # The budget cases write registers before and during their tracks, which a
    # replay from config.hex alone does not follow; make_cases.py --check
    # generates them again from the model instead.
    directories = sorted(path for path in cases.iterdir()
                         if (path / "config.hex").exists() and not path.name.startswith("budget_"))
    assert len(directories) == 13
    problems = [problem for directory in directories for problem in replay(directory)]
    assert problems == [], problems


def test_track_cycles():
    # the workload's first track, the limit16, pivot and few cases, and tracks of one point and of none
    assert model.track_cycles(512, [model.SOLVE_CYCLES] * 20) == (5, 2841, 56828)
    assert model.track_cycles(12, [model.SOLVE_CYCLES] * 16) == (5, 341, 5464)
    assert model.track_cycles(8, [149]) == (5, 209, 228)
    assert model.track_cycles(7, [None]) == (5, 54, 73)
    assert model.track_cycles(1, [250]) == (0, 275, 294)
    assert model.track_cycles(0, [None]) == (0, 0, 9)


def test_replay_fails_on_changed_expect():
    import shutil
    import tempfile
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    copy = Path(tempfile.mkdtemp()) / "ties"
    shutil.copytree(cases / "ties", copy)
    lines = (copy / "expect0.hex").read_text().splitlines()
    lines[10] = f"{int(lines[10], 16) ^ 1:08x}"
    (copy / "expect0.hex").write_text("\n".join(lines) + "\n")
    try:
        assert replay(copy) != []
    finally:
        shutil.rmtree(copy.parent)



# track budget, on the workload's first frame (512 points, 2,841 cycles an iteration, 2,830 for the last)

def workload_points():
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    config, tables, frames, _ = model.load_case(cases / "workload")
    block = model.Block(config, tables)
    block.write_ctrl(model.CTRL_INTAKE_EN)
    block.feed(frames[0])
    return config, tables, list(block.points)


def budget_track(settings, budget_changes=None):
    config, tables, points = workload_points()
    block = model.Block({**config, **settings}, tables)
    record = block.track(points, budget_changes)
    status = block.result_status
    outcome = (status & 3, (status >> 2) & 3, (status >> 4) & 0x1F, (status >> 9) & 1, block.perf_track)
    assert record["budget_stop"] == bool(status & model.STATUS_BUDGET)
    return outcome, block


def test_budget_at_the_end_of_twenty_iterations():
    assert budget_track({"ITER_LIMIT": 20, "TRACK_BUDGET": 56828})[0] == (2, 0, 20, 0, 56828)
    assert budget_track({"ITER_LIMIT": 20, "TRACK_BUDGET": 56827})[0] == (2, 0, 19, 1, 53987)
    assert budget_track({"ITER_LIMIT": 20, "TRACK_BUDGET": 0})[0] == (2, 0, 20, 0, 56828)


def test_budget_at_the_end_of_two_iterations():
    assert budget_track({"ITER_LIMIT": 20, "TRACK_BUDGET": 5690})[0] == (2, 0, 2, 1, 5690)
    assert budget_track({"ITER_LIMIT": 20, "TRACK_BUDGET": 5689})[0] == (2, 0, 1, 1, 2849)
    assert budget_track({"ITER_LIMIT": 2, "TRACK_BUDGET": 5690})[0] == (2, 0, 2, 0, 5690)
    assert budget_track({"ITER_LIMIT": 2, "TRACK_BUDGET": 5689})[0] == (2, 0, 1, 1, 2849)


def test_budget_below_one_iteration():
    assert budget_track({"ITER_LIMIT": 20, "TRACK_BUDGET": 1})[0] == (2, 0, 1, 1, 2849)
    assert budget_track({"ITER_LIMIT": 20, "TRACK_BUDGET": 2848})[0] == (2, 0, 1, 1, 2849)


def test_convergence_and_error_win_over_budget():
    # converges in its fourth iteration, where 11,372 + 2,841 is over the budget
    converged = {"ITER_LIMIT": 20, "STEP_EPS": 27 | (49 << 16)}
    assert budget_track({**converged, "TRACK_BUDGET": 11372})[0] == (1, 0, 4, 0, 11372)
    assert budget_track({**converged, "TRACK_BUDGET": 11371})[0] == (2, 0, 3, 1, 8531)

    # a gate of 0 leaves two pairs in the second iteration, where 5,690 + 2,841 is over the budget
    few = {"ITER_LIMIT": 20, "GATE_MULT": 0, "GATE_FLOOR": 0}
    assert budget_track({**few, "TRACK_BUDGET": 5690})[0] == (3, 1, 2, 0, 5439)
    assert budget_track({**few, "TRACK_BUDGET": 5689})[0] == (2, 0, 1, 1, 2849)


def test_budget_write_during_a_track():
    outcome, block = budget_track({"ITER_LIMIT": 20, "TRACK_BUDGET": 0}, {4: 5000})
    assert outcome == (2, 0, 5, 1, 14213)
    assert block.config["TRACK_BUDGET"] == 5000
    outcome, block = budget_track({"ITER_LIMIT": 20, "TRACK_BUDGET": 5000}, {0: 0})
    assert outcome == (2, 0, 20, 0, 56828)
    assert block.config["TRACK_BUDGET"] == 0
    outcome, block = budget_track({"ITER_LIMIT": 20, "TRACK_BUDGET": 0}, {6: 8531, 7: 0})
    assert outcome == (2, 0, 7, 1, 19895)
    assert block.config["TRACK_BUDGET"] == 0
    outcome, block = budget_track({"ITER_LIMIT": 3, "TRACK_BUDGET": 0}, {1: 0, 9: 77})
    assert outcome == (2, 0, 3, 0, 8531)
    assert block.config["TRACK_BUDGET"] == 77


def test_budget_register_field():
    block = model.Block({"TRACK_BUDGET": 0xFFFFFFFF}, None)
    assert block.config["TRACK_BUDGET"] == 0x1FFFF
    block.write_config("TRACK_BUDGET", 0x20000)
    assert block.config["TRACK_BUDGET"] == 0
    assert model.Block({}, None).config["TRACK_BUDGET"] == 0
    assert budget_track({"ITER_LIMIT": 20, "TRACK_BUDGET": 0x20000})[0] == (2, 0, 20, 0, 56828)
    assert budget_track({"ITER_LIMIT": 20, "TRACK_BUDGET": 0xFFFE0000 | 5689})[0] == (2, 0, 1, 1, 2849)


def test_budget_at_each_grade():
    # 1 ms less the interrupt's worst-case latency: 80,000 - 5 and 100,000 - 7 cycles
    assert budget_track({"ITER_LIMIT": 31, "TRACK_BUDGET": 79995})[0] == (2, 0, 28, 1, 79556)
    assert budget_track({"ITER_LIMIT": 31, "TRACK_BUDGET": 99993})[0] == (2, 0, 31, 0, 88079)


def test_budget_leaves_config_file_alone():
    assert model.config_file_names(model.RESET_VALUES) == model.CONFIG_NAMES
    assert model.config_file_names({"TRACK_BUDGET": 5690})[-1] == "TRACK_BUDGET"


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"pass {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
