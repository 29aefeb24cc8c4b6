import math

CONFIG_NAMES = (
    "FRAME", "STRIDE", "DEPTH", "CENTER", "FOCAL", "ITER_LIMIT", "GATE_FIRST", "GATE_FLOOR", "GATE_MULT",
    "PIVOT_FLOOR", "STEP_MAX", "STEP_EPS",
    "POSE_R00", "POSE_R01", "POSE_R02", "POSE_R10", "POSE_R11", "POSE_R12", "POSE_R20", "POSE_R21", "POSE_R22",
    "POSE_T0", "POSE_T1", "POSE_T2",
)

EXPECT_NAMES = (
    "RESULT_R00", "RESULT_R01", "RESULT_R02", "RESULT_R10", "RESULT_R11", "RESULT_R12",
    "RESULT_R20", "RESULT_R21", "RESULT_R22",
    "RESULT_T0", "RESULT_T1", "RESULT_T2",
    "RESULT_STATUS", "RESULT_RESIDUAL", "RESULT_TRACK", "TRACK_COUNT", "STATUS", "EVENTS",
    "PERF_POINT", "PERF_ITER", "PERF_TRACK",
)

RESET_VALUES = {
    "CTRL": 0, "FRAME": 0x000000EF, "STRIDE": 0, "DEPTH": 0x7FFF0001, "CENTER": 0, "FOCAL": 0,
    "ITER_LIMIT": 20, "GATE_FIRST": 0x7FF, "GATE_FLOOR": 0, "GATE_MULT": 0x30, "PIVOT_FLOOR": 0x0001,
    "STEP_MAX": 0xFFFFFFFF, "STEP_EPS": 0x00400040,
    "POSE_R00": 0x4000, "POSE_R01": 0, "POSE_R02": 0,
    "POSE_R10": 0, "POSE_R11": 0x4000, "POSE_R12": 0,
    "POSE_R20": 0, "POSE_R21": 0, "POSE_R22": 0x4000,
    "POSE_T0": 0, "POSE_T1": 0, "POSE_T2": 0,
    "TRACK_BUDGET": 0,
}

# reserved bits that read 0
CONFIG_MASKS = {"TRACK_BUDGET": 0x1FFFF}

BUDGET_NAME = "TRACK_BUDGET"

CTRL_INTAKE_EN = 1
CTRL_TRACK_EN = 2

STOP_NONE = 0
STOP_CONVERGED = 1
STOP_LIMIT = 2
STOP_ERROR = 3

ERROR_NONE = 0
ERROR_FEW = 1
ERROR_PIVOT = 2
ERROR_STEP = 3

EVENT_POSE_DONE = 1
EVENT_SHORT_FRAME = 2
EVENT_OVERFLOW = 4

STATUS_BUDGET = 1 << 9

MAX_POINTS = 512
GRID_CENTRE = 512
IDENTITY_ROTATION = (0x4000, 0, 0, 0, 0x4000, 0, 0, 0, 0x4000)

# cycle counts of the specification's solver section
POINT_CYCLES = 5
SOLVE_CYCLES = 250
PIVOT_ERROR_CYCLES = (20, 46, 71, 98, 123, 149)
STEP_ERROR_CYCLES = (197, 190, 185, 182, 178, 174)
ITERATION_EXTRA_CYCLES = 31
LAST_EXTRA_CYCLES = 20
FEW_EXTRA_CYCLES = 19
FIRST_POINT_CYCLES = 19
EMPTY_TRACK_CYCLES = 9



def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat32(value):
    return saturate(value, 32)


def word32(value):
    return value & 0xFFFFFFFF


def pixel_word(depth, flags=0, sof=False, eol=False, idle=0):
    return (depth & 0xFFFF) | ((flags & 3) << 16) | (int(sof) << 18) | (int(eol) << 19) | ((idle & 15) << 20)


def decode_pixel(word):
    return {
        "depth": word & 0xFFFF,
        "flags": (word >> 16) & 3,
        "sof": (word >> 18) & 1,
        "eol": (word >> 19) & 1,
        "idle": (word >> 20) & 15,
    }


def bank_word(x, y, z, valid=True, spare=0):
    return (int(valid) << 31) | ((spare & 1) << 30) | ((z & 0x3FF) << 20) | ((y & 0x3FF) << 10) | (x & 0x3FF)


def index_entry(start, count, spare=0):
    return ((spare & 0xF) << 12) | ((count & 7) << 9) | (start & 0x1FF)


class Tables:
    def __init__(self, index_words, bank_words):
        if len(index_words) != 1024:
            raise ValueError("voxel index needs 1024 words")
        if len(bank_words) != 4 or any(len(bank) != 512 for bank in bank_words):
            raise ValueError("model banks need 4 x 512 words")
        self.index_words = [word32(word) for word in index_words]
        self.bank_words = [[word32(word) for word in bank] for bank in bank_words]

    @classmethod
    def from_flat(cls, index_words, flat_banks):
        return cls(index_words, [flat_banks[512 * k:512 * (k + 1)] for k in range(4)])

    def flat_banks(self):
        return [word for bank in self.bank_words for word in bank]

    def entry(self, voxel):
        word = self.index_words[voxel >> 1]
        half = (word >> (16 * (voxel & 1))) & 0xFFFF
        start = half & 0x1FF
        count = min((half >> 9) & 7, 4)
        return start, count

    def candidate(self, lane, row):
        word = self.bank_words[lane][row]
        valid = bool(word >> 31)
        point = (word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF)
        return valid, point


def voxel_of(grid):
    return 256 * (grid[2] >> 7) + 16 * (grid[1] >> 6) + (grid[0] >> 6)


def back_project(column, line, depth, cx, cy, kx, ky):
    a = (column - cx) * kx
    b = (line - cy) * ky
    x = sat16((a * depth + (1 << 21)) >> 22)
    y = sat16((b * depth + (1 << 21)) >> 22)
    return (x, y, depth)


def transform(point, rotation, translation):
    grid = []
    for i in range(3):
        s = sum(rotation[3 * i + j] * point[j] for j in range(3)) + translation[i] * (1 << 6)
        grid.append((s + (1 << 13)) >> 14)
    return tuple(grid)


def out_of_grid(grid):
    return any(value < 0 or value > 1023 for value in grid)


def solve(sums, pivot_floor):
    n = sums["N"]
    s00, s11, s22 = sums["S00"], sums["S11"], sums["S22"]
    s01, s02, s12 = sums["S01"], sums["S02"], sums["S12"]
    sp0, sp1, sp2 = sums["Sp0"], sums["Sp1"], sums["Sp2"]

    # scaled system
    a = [[0] * 6 for _ in range(6)]
    a[0][0] = (s11 + s22) >> 2
    a[1][1] = (s00 + s22) >> 2
    a[2][2] = (s00 + s11) >> 2
    a[0][1] = (-s01) >> 2
    a[0][2] = (-s02) >> 2
    a[1][2] = (-s12) >> 2
    a[0][3], a[0][4], a[0][5] = 0, -sp2 * (1 << 7), sp1 * (1 << 7)
    a[1][3], a[1][4], a[1][5] = sp2 * (1 << 7), 0, -sp0 * (1 << 7)
    a[2][3], a[2][4], a[2][5] = -sp1 * (1 << 7), sp0 * (1 << 7), 0
    for i in range(3):
        a[3 + i][3 + i] = n * (1 << 16)
    for i in range(6):
        for j in range(i):
            a[i][j] = a[j][i]
    b = [sums["Sc0"] >> 1, sums["Sc1"] >> 1, sums["Sc2"] >> 1,
         sums["Se0"] * (1 << 8), sums["Se1"] * (1 << 8), sums["Se2"] * (1 << 8)]
    result = {"A": a, "b": b, "D": [], "P": [], "W": [[0] * 6 for _ in range(6)],
              "L": [[0] * 6 for _ in range(6)], "z": [], "y": [], "x": None, "pivot_error": None}

    # factor
    floor = max(pivot_floor * n * (1 << 8), 1 << 9)
    w, l, d, p = result["W"], result["L"], result["D"], result["P"]
    for j in range(6):
        d_j = sat32(((a[j][j] << 16) - sum(w[j][k] * l[j][k] for k in range(j))) >> 16)
        d.append(d_j)
        if d_j < floor:
            result["pivot_error"] = j
            return result
        p.append(min((1 << 40) // d_j, (1 << 31) - 1))
        for i in range(j + 1, 6):
            w[i][j] = sat32(((a[i][j] << 16) - sum(w[i][k] * l[j][k] for k in range(j))) >> 16)
            l[i][j] = sat32((w[i][j] * p[j]) >> 24)

    # forward, diagonal, back
    z = result["z"]
    for i in range(6):
        z.append(sat32(((b[i] << 16) - sum(l[i][k] * z[k] for k in range(i))) >> 16))
    y = result["y"]
    for i in range(6):
        y.append(sat32((z[i] * p[i]) >> 24))
    x = [0] * 6
    for i in range(5, -1, -1):
        x[i] = sat32(((y[i] << 16) - sum(l[k][i] * x[k] for k in range(i + 1, 6))) >> 16)
    result["x"] = x
    return result


def solve_cycles(solution, rot_max, trans_max):
    if solution["pivot_error"] is not None:
        return PIVOT_ERROR_CYCLES[solution["pivot_error"]]
    x = solution["x"]
    # the back solve writes and checks x5 first
    for i in range(5, -1, -1):
        if abs(x[i]) > (rot_max if i < 3 else trans_max):
            return STEP_ERROR_CYCLES[i]
    return SOLVE_CYCLES


# PERF_POINT, PERF_ITER and PERF_TRACK, from each iteration's solve length (None for few pairs)
def track_cycles(points, solves):
    if points == 0:
        return 0, 0, EMPTY_TRACK_CYCLES
    iterations = []
    for number, cycles in enumerate(solves):
        if number + 1 < len(solves):
            iterations.append(POINT_CYCLES * points + cycles + ITERATION_EXTRA_CYCLES)
        elif cycles is None:
            iterations.append(POINT_CYCLES * points + FEW_EXTRA_CYCLES)
        else:
            iterations.append(POINT_CYCLES * points + cycles + LAST_EXTRA_CYCLES)
    point = POINT_CYCLES if points > 1 else 0
    return point, max(iterations), FIRST_POINT_CYCLES + sum(iterations)


# PERF_TRACK that the track would reach if one more iteration as long as the last one ended it
def budget_forecast(points, solves):
    spent = track_cycles(points, solves)[2]
    return spent + POINT_CYCLES * points + solves[-1] + ITERATION_EXTRA_CYCLES


# TRACK_BUDGET follows the other words of config.hex only when it is set, so that a case without a budget
# keeps its 24 words
def config_file_names(config):
    return CONFIG_NAMES + ((BUDGET_NAME,) if config.get(BUDGET_NAME, 0) else ())


def compose(rotation, translation, increment):
    w = increment[:3]
    t = increment[3:]
    q = w[0] * w[0] + w[1] * w[1] + w[2] * w[2]
    skew = [[0, -w[2], w[1]], [w[2], 0, -w[0]], [-w[1], w[0], 0]]
    delta = [[0] * 3 for _ in range(3)]
    for i in range(3):
        for j in range(3):
            diagonal = i == j
            delta[i][j] = ((1 << 30) if diagonal else 0) + skew[i][j] * (1 << 13) + \
                ((w[i] * w[j] - (q if diagonal else 0)) >> 5)
    new_rotation = []
    for i in range(3):
        for j in range(3):
            total = sum(delta[i][k] * rotation[3 * k + j] for k in range(3))
            new_rotation.append(sat16((total + (1 << 29)) >> 30))
    new_translation = []
    for i in range(3):
        total = sum(delta[i][k] * (translation[k] - (1 << 17)) for k in range(3))
        new_translation.append(sat32(((total + (1 << 29)) >> 30) + (1 << 17) + t[i]))
    return new_rotation, new_translation, delta


def empty_sums():
    names = ("N", "S", "Sp0", "Sp1", "Sp2", "S00", "S11", "S22", "S01", "S02", "S12",
             "Sc0", "Sc1", "Sc2", "Se0", "Se1", "Se2")
    return {name: 0 for name in names}


class Block:
    def __init__(self, config=None, tables=None):
        self.config = dict(RESET_VALUES)
        # the testbench enables intake and tracking before its first frame
        self.config["CTRL"] = CTRL_INTAKE_EN | CTRL_TRACK_EN
        if config:
            for name, value in config.items():
                self.write_config(name, value)
        self.tables = tables
        self.rotation = [to_signed(self.config[f"POSE_R{i}{j}"], 16) for i in range(3) for j in range(3)]
        self.translation = [to_signed(self.config[f"POSE_T{i}"], 32) for i in range(3)]

        # result and status registers
        self.result_rotation = list(IDENTITY_ROTATION)
        self.result_translation = [0, 0, 0]
        self.result_status = 0
        self.result_residual = 0
        self.result_track = 0
        self.track_count = 0
        self.events = 0
        self.iteration = 0
        self.frame_points = 0
        self.perf_point = 0
        self.perf_iter = 0
        self.perf_track = 0

        # intake
        self.in_frame = False
        self.column = 0
        self.line = 0
        self.points = []
        self.frame_valid = 0
        self.frame_log = []

    def field(self, name, low, width):
        return (self.config[name] >> low) & ((1 << width) - 1)

    def write_config(self, name, value):
        if name not in self.config:
            raise KeyError(f"unknown register {name}")
        self.config[name] = word32(value) & CONFIG_MASKS.get(name, 0xFFFFFFFF)

    # intake

    def pixel_valid(self, depth, flags):
        depth_min = self.field("DEPTH", 0, 16)
        depth_max = self.field("DEPTH", 16, 16)
        return flags == 0 and not depth >> 15 and depth_min <= depth <= depth_max

    def take_pixel(self, word):
        pixel = decode_pixel(word)
        if not self.config["CTRL"] & CTRL_INTAKE_EN:
            self.in_frame = False
            return None
        if pixel["sof"]:
            if self.in_frame:
                self.events |= EVENT_SHORT_FRAME
                self.frame_log.append({"event": "short", "line": self.line, "points": len(self.points)})
            self.in_frame = True
            self.column = 0
            self.line = 0
            self.points = []
            self.frame_valid = 0
        elif not self.in_frame:
            return None

        column, line = self.column, self.line
        step_u = self.field("STRIDE", 0, 4) + 1
        step_v = self.field("STRIDE", 4, 4) + 1
        sampled = column <= 1023 and column % step_u == 0 and line % step_v == 0
        if sampled and self.pixel_valid(pixel["depth"], pixel["flags"]):
            self.frame_valid += 1
            if len(self.points) < MAX_POINTS:
                self.points.append(back_project(
                    column, line, pixel["depth"],
                    self.field("CENTER", 0, 10), self.field("CENTER", 16, 10),
                    self.field("FOCAL", 0, 16), self.field("FOCAL", 16, 16)))
            else:
                self.events |= EVENT_OVERFLOW

        if not pixel["eol"]:
            self.column += 1
            return None
        if line != self.field("FRAME", 0, 10):
            self.line += 1
            self.column = 0
            return None

        # frame end
        self.in_frame = False
        self.frame_points = len(self.points)
        self.frame_log.append({"event": "end", "points": len(self.points), "valid_sampled": self.frame_valid})
        if self.config["CTRL"] & CTRL_TRACK_EN:
            return self.track(list(self.points))
        return None

    def write_ctrl(self, value):
        # clearing INTAKE_EN abandons the frame in progress, with no event
        self.config["CTRL"] = word32(value)
        if not value & CTRL_INTAKE_EN:
            self.in_frame = False

    def feed(self, words):
        records = []
        for word in words:
            record = self.take_pixel(word)
            if record is not None:
                records.append(record)
        return records

    def run_frame(self, words):
        records = self.feed(words)
        return records[-1] if records else None

    # search and gate

    def nearest(self, grid):
        start, count = self.tables.entry(voxel_of(grid))
        best = None
        for r in range(count):
            row = (start + r) % 512
            for lane in range(4):
                valid, point = self.tables.candidate(lane, row)
                if not valid:
                    continue
                d2 = sum((grid[i] - point[i]) ** 2 for i in range(3))
                if best is None or d2 < best[0]:
                    best = (d2, point, r, lane)
        return best

    def correspond(self, grid):
        if out_of_grid(grid):
            return None
        return self.nearest(grid)

    def accept(self, d, first, s_prev, n_prev):
        if d <= self.field("GATE_FLOOR", 0, 11):
            return True
        if first:
            return d <= self.field("GATE_FIRST", 0, 11)
        return 16 * d * n_prev <= self.field("GATE_MULT", 0, 8) * s_prev

    def pass_points(self, points, rotation, translation, first, s_prev, n_prev):
        sums = empty_sums()
        pairs = []
        for index, point in enumerate(points):
            grid = transform(point, rotation, translation)
            match = self.correspond(grid)
            pair = {"index": index, "grid": grid, "out": out_of_grid(grid), "found": match is not None}
            if match is not None:
                d2, model_point = match[0], match[1]
                d = math.isqrt(d2)
                accepted = self.accept(d, first, s_prev, n_prev)
                pair.update({"model": model_point, "row": match[2], "lane": match[3], "d2": d2, "d": d,
                             "accepted": accepted})
                if accepted:
                    p = [grid[i] - GRID_CENTRE for i in range(3)]
                    e = [model_point[i] - grid[i] for i in range(3)]
                    sums["N"] += 1
                    sums["S"] += d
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
            pairs.append(pair)
        for name, value in sums.items():
            if value != to_signed(value, 32):
                raise OverflowError(f"sum {name} left 32 bits")
        return sums, pairs

    # track

    # budget_changes maps an iteration index k to a value that TRACK_BUDGET takes during iteration k, before
    # the check that follows it; a change for an iteration that the track does not reach lands after the track
    def track(self, points, budget_changes=None):
        changes = dict(budget_changes or {})
        if any(not isinstance(k, int) or k < 0 for k in changes):
            raise ValueError("budget changes need iteration indices from 0")
        rotation = list(self.rotation)
        translation = list(self.translation)
        limit = self.field("ITER_LIMIT", 0, 5)
        rot_max, trans_max = self.field("STEP_MAX", 0, 16), self.field("STEP_MAX", 16, 16)
        rot_eps, trans_eps = self.field("STEP_EPS", 0, 16), self.field("STEP_EPS", 16, 16)
        pivot_floor = self.field("PIVOT_FLOOR", 0, 16)
        initial_pose = (list(rotation), list(translation))
        s_prev = n_prev = 0
        trace = []
        solves = []
        iteration = 0
        while True:
            sums, pairs = self.pass_points(points, rotation, translation, iteration == 0, s_prev, n_prev)
            step = {"iteration": iteration, "N": sums["N"], "S": sums["S"], "sums": sums, "pairs": pairs,
                    "x": None, "solution": None}
            trace.append(step)
            stop, error = STOP_NONE, ERROR_NONE
            if sums["N"] < 6:
                stop, error = STOP_ERROR, ERROR_FEW
                solves.append(None)
            else:
                solution = solve(sums, pivot_floor)
                solves.append(solve_cycles(solution, rot_max, trans_max))
                step["solution"] = solution
                x = solution["x"]
                step["x"] = x
                if solution["pivot_error"] is not None:
                    stop, error = STOP_ERROR, ERROR_PIVOT
                elif any(abs(x[i]) > rot_max for i in range(3)) or any(abs(x[i]) > trans_max for i in range(3, 6)):
                    stop, error = STOP_ERROR, ERROR_STEP
                else:
                    rotation, translation, _ = compose(rotation, translation, x)
                    if all(abs(x[i]) < rot_eps for i in range(3)) and all(abs(x[i]) < trans_eps for i in range(3, 6)):
                        stop = STOP_CONVERGED
                    elif iteration + 1 >= limit:
                        stop = STOP_LIMIT

            # budget, after every other stop
            if iteration in changes:
                self.write_config(BUDGET_NAME, changes.pop(iteration))
            budget = self.field(BUDGET_NAME, 0, 17)
            budget_stop = stop == STOP_NONE and budget != 0 and budget_forecast(len(points), solves) > budget
            if budget_stop:
                stop = STOP_LIMIT

            step["rotation"] = list(rotation)
            step["translation"] = list(translation)
            step["stop"], step["error"], step["budget_stop"] = stop, error, budget_stop
            if stop != STOP_NONE:
                break
            s_prev, n_prev = sums["S"], sums["N"]
            iteration += 1

        for k in sorted(changes):
            self.write_config(BUDGET_NAME, changes[k])

        # result copy, all in one cycle
        self.rotation, self.translation = rotation, translation
        self.result_rotation = list(rotation)
        self.result_translation = list(translation)
        self.result_status = stop | (error << 2) | (((iteration + 1) & 0x1F) << 4) | ((sums["N"] & 0x3FF) << 16)
        if budget_stop:
            self.result_status |= STATUS_BUDGET
        self.result_residual = sums["S"] & 0xFFFFF
        self.track_count = (self.track_count + 1) & 0xFFFF
        self.result_track = self.track_count
        self.events |= EVENT_POSE_DONE
        self.iteration = iteration
        self.perf_point, self.perf_iter, self.perf_track = track_cycles(len(points), solves)
        return {
            "points": points, "frame_points": len(points), "stop": stop, "error": error,
            "iterations": iteration + 1, "budget_stop": budget_stop, "pairs": sums["N"], "residual": sums["S"],
            "initial_rotation": initial_pose[0], "initial_translation": initial_pose[1],
            "rotation": list(rotation), "translation": list(translation), "trace": trace,
            "perf": (self.perf_point, self.perf_iter, self.perf_track),
            "registers": self.expected_registers(),
        }

    # registers

    # the specification leaves STATUS.ITERATION open while no track runs, and the model keeps the index of
    # the last iteration of the last track there
    def status_word(self):
        return (int(self.in_frame) << 1) | ((self.iteration & 0x1F) << 8) | ((self.frame_points & 0x3FF) << 16)

    def expected_registers(self):
        words = [word32(value) for value in self.result_rotation]
        words += [word32(value) for value in self.result_translation]
        words += [self.result_status, self.result_residual, self.result_track, self.track_count,
                  self.status_word(), self.events, self.perf_point, self.perf_iter, self.perf_track]
        return words

    def clear_events(self, mask=0x7):
        self.events &= ~mask


def pose_to_float(rotation, translation):
    import numpy
    r = numpy.array(rotation, dtype=float).reshape(3, 3) / (1 << 14)
    t = numpy.array(translation, dtype=float) / (1 << 8)
    return r, t


def float_track(points, tables, config, rotation, translation):
    import numpy

    block = Block(config, tables)
    limit = block.field("ITER_LIMIT", 0, 5)
    gate_first = block.field("GATE_FIRST", 0, 11)
    gate_floor = block.field("GATE_FLOOR", 0, 11)
    multiple = block.field("GATE_MULT", 0, 8) / 16.0
    rot_max, trans_max = block.field("STEP_MAX", 0, 16), block.field("STEP_MAX", 16, 16)
    rot_eps, trans_eps = block.field("STEP_EPS", 0, 16), block.field("STEP_EPS", 16, 16)
    pivot_floor = block.field("PIVOT_FLOOR", 0, 16)
    r = numpy.array(rotation, dtype=float)
    t = numpy.array(translation, dtype=float)
    sensor = numpy.array(points, dtype=float).reshape(-1, 3)
    s_prev = n_prev = 0.0
    history = []
    iteration = 0
    while True:
        grid = sensor @ r.T + t
        rows_a = numpy.zeros((6, 6))
        rows_b = numpy.zeros(6)
        n = 0
        s = 0.0
        for g in grid:
            if numpy.any(g < -0.5) or numpy.any(g >= 1023.5):
                continue
            cell = tuple(int(v) for v in numpy.floor(g + 0.5))
            match = block.nearest(cell)
            if match is None:
                continue
            c = numpy.array(match[1], dtype=float)
            d = float(numpy.linalg.norm(c - g))
            if not (d <= gate_floor or (iteration == 0 and d <= gate_first)
                    or (iteration > 0 and d * n_prev <= multiple * s_prev)):
                continue
            p = g - GRID_CENTRE
            e = c - g
            skew = numpy.array([[0, -p[2], p[1]], [p[2], 0, -p[0]], [-p[1], p[0], 0]])
            jacobian = numpy.hstack([-skew, numpy.eye(3)])
            rows_a += jacobian.T @ jacobian
            rows_b += jacobian.T @ e
            n += 1
            s += d
        entry = {"iteration": iteration, "N": n, "S": s}
        history.append(entry)
        if n < 6:
            entry["stop"] = "few"
            break
        scale = numpy.diag([1 / 512.0] * 3 + [1.0] * 3)
        scaled = scale @ rows_a @ scale
        if min(float_pivots(scaled)) < max(pivot_floor * n / 256.0, 1 / 128.0):
            entry["stop"] = "pivot"
            break
        solution = numpy.linalg.solve(rows_a, rows_b)
        w, shift = solution[:3], solution[3:]
        if numpy.any(numpy.abs(w) * (1 << 17) > rot_max) or numpy.any(numpy.abs(shift) * (1 << 8) > trans_max):
            entry["stop"] = "step"
            break
        angle = float(numpy.linalg.norm(w))
        axis = w / angle if angle > 0 else numpy.zeros(3)
        k = numpy.array([[0, -axis[2], axis[1]], [axis[2], 0, -axis[0]], [-axis[1], axis[0], 0]])
        delta = numpy.eye(3) + math.sin(angle) * k + (1 - math.cos(angle)) * (k @ k)
        centre = numpy.full(3, float(GRID_CENTRE))
        r = delta @ r
        t = delta @ (t - centre) + centre + shift
        entry["rotation"], entry["translation"] = r.copy(), t.copy()
        if numpy.all(numpy.abs(w) * (1 << 17) < rot_eps) and numpy.all(numpy.abs(shift) * (1 << 8) < trans_eps):
            entry["stop"] = "converged"
            break
        if iteration + 1 >= limit:
            entry["stop"] = "limit"
            break
        s_prev, n_prev = s, n
        iteration += 1
    return r, t, history


def float_pivots(matrix):
    size = len(matrix)
    lower = [[0.0] * size for _ in range(size)]
    pivots = []
    for j in range(size):
        pivot = matrix[j][j] - sum(lower[j][k] ** 2 * pivots[k] for k in range(j))
        pivots.append(pivot)
        if pivot <= 0:
            break
        for i in range(j + 1, size):
            lower[i][j] = (matrix[i][j] - sum(lower[i][k] * lower[j][k] * pivots[k] for k in range(j))) / pivot
    return pivots


def pose_error(points, rotation, translation, true_rotation, true_translation):
    import numpy
    r = numpy.asarray(rotation, dtype=float)
    u, _, vt = numpy.linalg.svd(r)
    orthonormal = u @ vt
    relative = orthonormal @ numpy.asarray(true_rotation, dtype=float).T
    cosine = max(-1.0, min(1.0, (numpy.trace(relative) - 1) / 2))
    angle = math.degrees(math.acos(cosine))
    sensor = numpy.array(points, dtype=float).reshape(-1, 3)
    displacement = sensor @ r.T + translation - (sensor @ numpy.asarray(true_rotation).T + true_translation)
    rms = float(numpy.sqrt(numpy.mean(numpy.sum(displacement ** 2, axis=1)))) if len(sensor) else 0.0
    return angle, rms


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def load_case(directory):
    from pathlib import Path
    directory = Path(directory)
    tables = Tables.from_flat(read_hex(directory / "index.hex"), read_hex(directory / "banks.hex"))
    config = dict(zip(CONFIG_NAMES + (BUDGET_NAME,), read_hex(directory / "config.hex")))
    frames = []
    number = 0
    while (directory / f"frame{number}.hex").exists():
        words = read_hex(directory / f"frame{number}.hex")
        if words[0] != len(words) - 1:
            raise ValueError(f"frame{number}.hex gives {words[0]} pixels and holds {len(words) - 1}")
        frames.append(words[1:])
        number += 1
    expects = {}
    for number in range(len(frames)):
        path = directory / f"expect{number}.hex"
        if path.exists():
            expects[number] = read_hex(path)
    return config, tables, frames, expects
