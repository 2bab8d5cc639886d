import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asv_model as model  # noqa: E402

TEST_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests")
MAGIC = 0x41535643
KIND_SEARCH = 0
KIND_MEASURE = 1
PASS_CYCLES = 1037
FILL_CYCLES = 13
HEADER_WORDS = 32


def config(**fields):
    cfg = model.Config()
    for name, value in fields.items():
        setattr(cfg, name, list(value) if isinstance(value, (list, tuple)) else value)
    return cfg


def bounded(cfg, axis, low, high, start, step):
    cfg.axis_min[axis] = low
    cfg.axis_max[axis] = high
    cfg.axis_start[axis] = start
    cfg.axis_step[axis] = step
    return cfg


def pinned(cfg, axes):
    for axis in axes:
        value = cfg.axis_start[axis]
        bounded(cfg, axis, value, value, value, 0)
    return cfg


def main_config():
    return config(axis_start=[32, 16, -4, 0, 0, 12])


def short_config(phase=40):
    cfg = config(axis_start=[phase, 19, 2, -2, 0, 10], sweeps=1)
    pinned(cfg, [model.PHASE, model.C0, model.C3])
    bounded(cfg, model.C1, -8, 8, 2, 1)
    bounded(cfg, model.C2, -8, 8, -2, 0)
    bounded(cfg, model.H1, 0, 20, 10, 0)
    return cfg


def gain_config(start, level_a, **fields):
    cfg = config(axis_start=[40, start, 0, -2, 0, 12], level_a=level_a, sweeps=1, **fields)
    pinned(cfg, [model.PHASE, model.C1, model.C2, model.C3, model.H1])
    bounded(cfg, model.C0, 1, 31, start, 4)
    return cfg


def bounds_config():
    cfg = config(axis_start=[48, 24, -4, 0, 0, 12], sweeps=1)
    bounded(cfg, model.PHASE, 0, 63, 48, 5)
    bounded(cfg, model.C0, -32, 31, 24, 4)
    bounded(cfg, model.C1, -1, 9, 4, 3)
    bounded(cfg, model.C2, -1, 1, 0, 3)
    bounded(cfg, model.C3, 0, 0, 0, 2)
    bounded(cfg, model.H1, 8, 16, 12, 5)
    return cfg


def retake_config():
    return config(axis_start=[36, 16, 0, -2, 0, 10], sweeps=1, axis_step=[2, 2, 2, 2, 2, 2])


def stale_config():
    cfg = config(axis_start=[40, 1, 0, 0, 0, 0], level_a=1024, bin_shift=3, occupancy=0, sweeps=1)
    pinned(cfg, [model.PHASE, model.C0, model.C1, model.C2, model.C3])
    bounded(cfg, model.H1, -32, 31, 0, 5)
    return cfg


# the centre c0 = 0 (all taps 0) puts every symbol on level 2 and starves, while c0 = -8 and c0 = +8 both cost 0
# with bins too wide for any tail, so they tie below the centre; the phase axis has only c + S in bounds, and
# c1 and h1 have step exponents 6 and 7, which count as 5
def tie_config():
    cfg = config(axis_start=[40, 0, 0, 0, 0, 0], level_a=208, bin_shift=13, sweeps=1)
    bounded(cfg, model.PHASE, 40, 63, 40, 3)
    bounded(cfg, model.C0, -32, 31, 0, 3)
    bounded(cfg, model.C1, -32, 31, 0, 6)
    pinned(cfg, [model.C2, model.C3])
    bounded(cfg, model.H1, -32, 31, 0, 7)
    return cfg


# Each seed's capture at phase 40 holds fewer symbols of one level than of the others: seed 71 1,959 of level 0,
# seed 133 1,970 of level 1, seed 49 1,852 of level 2 and seed 57 1,949 of level 3, and at least 89 more of
# every other level. OCCUPANCY puts the limit a few symbols above that level's count (62: 1,983.3, 58: 1,855.5,
# 61: 1,951.3 symbols), so a setting that decides well starves that level alone, by a few symbols, in every
# replica.
def occupancy_edge_config(occupancy):
    cfg = config(axis_start=[40, 19, 2, -2, 0, 10], sweeps=1, occupancy=occupancy)
    pinned(cfg, [model.PHASE, model.C2, model.C3])
    bounded(cfg, model.C0, 12, 28, 19, 2)
    bounded(cfg, model.C1, -6, 6, 2, 2)
    bounded(cfg, model.H1, 0, 20, 10, 2)
    return cfg


# unevenly weighted narrow tails with the occupancy test off give a rugged cost that keeps the tap sweeps moving
# from the corners of the range: 527 records at 4 replicas, so the log wraps
def log_wrap_config():
    cfg = config(axis_start=[40, 31, 31, 30, -32, -31], level_a=192, bin_shift=5, occupancy=0, sweeps=15,
                 weights=[163, 36, 59, 182, 57, 60, 203, 158], axis_step=[0, 5, 5, 5, 5, 5])
    return pinned(cfg, [model.PHASE])


def pinned_config(start, **fields):
    cfg = config(axis_start=start, **fields)
    return pinned(cfg, range(6))


def measure_config(captures, **fields):
    cfg = config(axis_start=[40, 19, 2, -2, 0, 10], captures_less_one=captures - 1, **fields)
    return cfg


CASES = {
    # name: (kind, seed, config, options)
    "workload": (KIND_SEARCH, 3, main_config, {}),
    "noisy": (KIND_SEARCH, 9, main_config, {}),
    "short_a": (KIND_SEARCH, 11, short_config, {}),
    "short_b": (KIND_SEARCH, 12, lambda: short_config(38), {}),
    "short_c": (KIND_SEARCH, 13, lambda: short_config(41), {}),
    "retake": (KIND_SEARCH, 5, retake_config, {}),
    "bounds": (KIND_SEARCH, 6, bounds_config, {}),
    "gain_x3": (KIND_SEARCH, 4, lambda: gain_config(8, 208), {}),
    "gain_x3_weights": (KIND_SEARCH, 4, lambda: gain_config(8, 208, occupancy=0), {}),
    "gain_x3_occupancy": (KIND_SEARCH, 4, lambda: gain_config(8, 208, weights=[0, 1, 1, 1, 1, 1, 1, 0]), {}),
    "gain_third": (KIND_SEARCH, 4, lambda: gain_config(24, 624), {}),
    "tiny": (KIND_SEARCH, 16, lambda: pinned_config([40, 19, 2, -2, 0, 10]), {}),
    "tiny_b": (KIND_SEARCH, 18, lambda: pinned_config([40, 19, 2, -2, 0, 10]), {}),
    "start21": (KIND_SEARCH, 17, lambda: pinned_config([21, 5, -7, 3, 9, -13], level_a=300, bin_shift=4,
                                                        occupancy=17, weights=[3, 1, 4, 1, 5, 9, 2, 6]), {}),
    "timeout": (KIND_SEARCH, 8, lambda: config(axis_start=[32, 16, -4, 0, 0, 12], timeout=64),
                {"fail_request": 1}),
    "measure_128": (KIND_MEASURE, 7, lambda: measure_config(128, bin_shift=0, weights=[255] * 8), {}),
    "measure_full": (KIND_MEASURE, 10, lambda: measure_config(3, occupancy=255), {}),
    "measure_stale": (KIND_MEASURE, 14, lambda: config(axis_start=[40, 1, 0, 0, 0, -32], level_a=1024, bin_shift=3,
                                                       occupancy=0), {}),
    "stale": (KIND_SEARCH, 15, stale_config, {}),
    "tie": (KIND_SEARCH, 19, tie_config, {}),
    "occupancy_l0": (KIND_SEARCH, 71, lambda: occupancy_edge_config(62), {}),
    "occupancy_l1": (KIND_SEARCH, 133, lambda: occupancy_edge_config(62), {}),
    "occupancy_l2": (KIND_SEARCH, 49, lambda: occupancy_edge_config(58), {}),
    "occupancy_l3": (KIND_SEARCH, 57, lambda: occupancy_edge_config(61), {}),
    "log_wrap": (KIND_SEARCH, 1740, log_wrap_config, {}),
}


# release 1.3: a phase axis with WRAP set, whose bounds would stop it if they were used
def wrap_config(start, step, low, high, taps=(19, 2, -2, 0, 10), **fields):
    cfg = config(axis_start=[start, *taps], sweeps=1, **fields)
    pinned(cfg, model.TAP_AXES)
    bounded(cfg, model.PHASE, low, high, start, step)
    cfg.wrap = True
    return cfg


def wrap_sweep_config():
    cfg = short_config(14)
    bounded(cfg, model.PHASE, 20, 10, 14, 4)
    bounded(cfg, model.H1, 0, 20, 10, 1)
    cfg.wrap = True
    return cfg


# Codes 47 and 15 cost 0, with bins too wide for any tail, while the centre 63 starves levels 0 and 3 (about 16
# of 256 each against OCCUPANCY 32), so the tie below the centre must go to c - S = 47 where a comparator by
# value takes 15.
def wrap_tie_config():
    return wrap_config(63, 4, 0, 63, taps=(16, -4, 0, 0, 12), bin_shift=13)


def wrap_measure_config():
    cfg = measure_config(2)
    bounded(cfg, model.PHASE, 50, 5, 63, 4)
    cfg.wrap = True
    return cfg


# The bench's PHY samples code p at the channel's phase p + rotation, which moves the best code to 40 - rotation
# mod 64. That is code 0 for wrap_up and wrap_down, 48 for wrap_start0 and wrap_half, 15 for wrap_start63 and 1
# for wrap_tiny. Request 2 of wrap_timeout is the wrapped c + S = 2.
CASES_ECO1 = {
    "wrap_up": (KIND_SEARCH, 21, lambda: wrap_config(50, 4, 50, 50), {"rotation": 40}),
    "wrap_down": (KIND_SEARCH, 22, wrap_sweep_config, {"rotation": 40}),
    "wrap_start0": (KIND_SEARCH, 25, lambda: wrap_config(0, 4, 1, 63), {"rotation": 56}),
    "wrap_start63": (KIND_SEARCH, 26, lambda: wrap_config(63, 4, 0, 62), {"rotation": 25}),
    "wrap_half": (KIND_SEARCH, 23, lambda: wrap_config(16, 5, 0, 20), {"rotation": 56}),
    "wrap_tie": (KIND_SEARCH, 24, wrap_tie_config, {"rotation": 19}),
    "wrap_tiny": (KIND_SEARCH, 27, lambda: wrap_config(63, 1, 40, 30), {"rotation": 39}),
    "wrap_timeout": (KIND_SEARCH, 21, lambda: wrap_config(50, 4, 50, 50, timeout=64),
                     {"rotation": 40, "fail_request": 2}),
    "wrap_measure": (KIND_MEASURE, 28, wrap_measure_config, {"rotation": 40}),
}

# release 1.4: a search with WRAP clear and the phase axis at its reset values but for the start, which the
# testbench runs after hresetn has cut a wrapped search. Its first step skips c + S = 66, which a WRAP left set
# would cost as code 2.
def unwrapped_config(start):
    cfg = wrap_config(start, 4, 0, 63)
    cfg.wrap = False
    return cfg


CASES_B = {
    "unwrapped_up": (KIND_SEARCH, 29, lambda: unwrapped_config(50), {}),
}

CASE_SETS = (("cases", CASES), ("cases_eco1", CASES_ECO1), ("cases_b", CASES_B))


def run_case(kind, seed, cfg, replicas, options, stale_state=None):
    search = model.Search(cfg, replicas, seed, stale_state=stale_state is not None, **options)
    if stale_state is not None:
        search.replica_state = [stale_state] * replicas
    return search.measure() if kind == KIND_MEASURE else search.search()


# records of one setting on one capture, costed in two replicas after different candidates
def equal_pairs(search):
    pairs = []
    seen = {}
    previous = {}
    for index, (_pass, replica, capture, setting) in enumerate(search.slots):
        key = (capture, setting)
        before = previous.get(replica)
        for other_index, other_replica, other_before in seen.get(key, []):
            if other_replica != replica and other_before != before:
                pairs.append((other_index, index))
        seen.setdefault(key, []).append((index, replica, before))
        previous[replica] = setting
    return pairs


def check_replicas(name, kind, seed, make_config, options):
    runs = {replicas: run_case(kind, seed, make_config(), replicas, options) for replicas in range(2, 6)}
    reference = runs[2]
    for replicas, search in runs.items():
        assert search.decisions == reference.decisions, f"{name}: decisions differ at {replicas} replicas"
        assert search.words == reference.words, f"{name}: settings words differ at {replicas} replicas"
        assert search.best == reference.best, f"{name}: result differs at {replicas} replicas"
        assert search.result == reference.result, f"{name}: result code differs at {replicas} replicas"
    assert runs[3].records == runs[2].records, f"{name}: records differ between 2 and 3 replicas"
    assert runs[5].records == runs[4].records, f"{name}: records differ between 4 and 5 replicas"
    return runs


def case_words(kind, seed, cfg, search, replicas):
    setting = model.encode_setting(search.best[0])
    cost = search.best[1] if search.best[1] is not None else 0
    pairs = equal_pairs(search)
    registers = sorted(cfg.registers().items())
    header = [0] * HEADER_WORDS
    header[0] = MAGIC
    header[1] = kind
    header[2] = seed
    header[3] = replicas
    header[4] = search.result
    header[5] = setting & 0xFFFFFFFF
    header[6] = setting >> 32
    header[7] = cost
    header[8] = len(search.records)
    header[9] = search.passes
    header[10] = len(registers)
    header[11] = len(search.words)
    header[12] = len(search.records)
    header[13] = len(search.trace)
    header[14] = len(pairs)
    header[15] = PASS_CYCLES | (FILL_CYCLES << 16)
    header[16] = search.passes - search.phase_passes if kind == KIND_SEARCH else 0
    header[17] = search.phase_passes
    header[18] = search.rotation
    body = []
    for address, value in registers:
        body += [address, value]
    for word in search.words:
        body += [word & 0xFFFFFFFF, word >> 32]
    for record in search.records:
        body += [(record >> (32 * i)) & 0xFFFFFFFF for i in range(4)]
    for written, best_setting, best_cost in search.trace:
        encoded = model.encode_setting(best_setting)
        body += [written, encoded & 0xFFFFFFFF, encoded >> 32, best_cost]
    for first, second in pairs:
        body += [first, second]
    return header + body


# each review case must be able to fail: these notes name the wrong designs that it catches
def notes_of(name, kind, seed, make_config, options, search):
    notes = []
    if "fail_request" not in options:
        changed = 0
        for state in (([0, 0, 0], 0), ([-128, 127, -128], 2), ([127, 127, 127], 3)):
            stale = run_case(kind, seed, make_config(), 4, options, stale_state=state)
            changed = max(changed, sum(1 for a, b in zip(search.records, stale.records) if a != b))
        notes.append(f"records changed by a stale replica state: {changed}")
    if kind == KIND_SEARCH and search.result == model.RESULT_DONE:
        capture = "kept" if search.tap_capture_kept else "taken again"
        notes.append(f"phase {search.best[0][model.PHASE]}, tap capture {capture}, "
                     f"centre cost {search.phase_cost} then {search.centre_cost}")
        for reading, option, value in (
                ("a pass for c-S/2 and c+S/2 when c-S and c+S are out of bounds", "speculate_past_bounds", True),
                ("no centre pass on a kept capture", "centre_pass_when_kept", False)):
            other = run_case(kind, seed, make_config(), 4, dict(options, **{option: value}))
            if other.records != search.records:
                notes.append(f"records depend on the reading: {reading}")
    if name.startswith("gain_"):
        bad = make_config()
        bad.occupancy = 0
        bad.weights = [0, 1, 1, 1, 1, 1, 1, 0]
        chosen = run_case(kind, seed, bad, 4, options).best[0][model.C0]
        notes.append(f"c0 chosen without the occupancy test and the outward weights: {chosen}")
    return notes


# the wrong designs that a release 1.3 case catches
def wrap_notes(kind, seed, make_config, options, search):
    notes = []
    plain = make_config()
    plain.wrap = False
    if not plain.start_accepted():
        notes.append(f"refused without WRAP: phase min {plain.axis_min[model.PHASE]}, "
                     f"max {plain.axis_max[model.PHASE]}, start {plain.axis_start[model.PHASE]}")
    else:
        other = run_case(kind, seed, plain, 4, options)
        changed = sum(1 for a, b in zip(search.records, other.records) if a != b)
        notes.append(f"records changed without WRAP: {changed + abs(len(search.records) - len(other.records))}")
    if kind == KIND_SEARCH:
        for reading, option in (("a tie below the centre taken by the lower code", "tie_by_value"),
                                ("c + S costed as well as c - S at S = 32", "both_at_half")):
            other = run_case(kind, seed, make_config(), 4, dict(options, **{option: True}))
            if other.records != search.records or other.words != search.words:
                notes.append(f"{reading}: phase {other.best[0][model.PHASE]}, {len(other.words)} words, "
                             f"{len(other.records)} records")
    return notes


# the wrong design that a release 1.4 case catches: WRAP left set by hresetn
def kept_wrap_notes(kind, seed, make_config, options, search):
    wrapped = make_config()
    wrapped.wrap = True
    other = run_case(kind, seed, wrapped, 4, options)
    changed = sum(1 for a, b in zip(search.records, other.records) if a != b)
    changed += abs(len(search.records) - len(other.records))
    return [f"records changed with WRAP set: {changed}, phase {other.best[0][model.PHASE]}"]


def case_text(words, notes):
    lines = ["// generated by model/make_cases.py from the reference model, do not edit"]
    lines += [f"// {note}" for note in notes]
    lines += [f"{word:08x}" for word in words]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="expected results of the testbench's cases")
    parser.add_argument("--check", action="store_true", help="compare with tests/ instead of writing")
    args = parser.parse_args()

    stale = []
    for folder, cases in CASE_SETS:
        case_dir = os.path.join(TEST_DIR, folder)
        os.makedirs(case_dir, exist_ok=True)
        for name, (kind, seed, make_config, options) in cases.items():
            assert make_config().start_accepted(), f"{name}: START would be refused"
            runs = check_replicas(name, kind, seed, make_config, options)
            search = runs[4]
            notes = notes_of(name, kind, seed, make_config, options, search)
            if make_config().wrap:
                notes += wrap_notes(kind, seed, make_config, options, search)
            elif cases is CASES_B:
                notes += kept_wrap_notes(kind, seed, make_config, options, search)
            for replicas, result in runs.items():
                text = case_text(case_words(kind, seed, make_config(), result, replicas), notes)
                path = os.path.join(case_dir, f"{name}_r{replicas}.hex")
                if args.check:
                    if not os.path.exists(path) or open(path).read() != text:
                        stale.append(path)
                else:
                    with open(path, "w") as out:
                        out.write(text)
            setting, cost = search.best
            print(f"{name}: result {search.result} setting {setting} cost {cost} records {len(search.records)} "
                  f"passes {search.passes} words {len(search.words)}; " + "; ".join(notes))
    for path in stale:
        print(f"out of date: {os.path.relpath(path)}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
