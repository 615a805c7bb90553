#!/usr/bin/env python3
"""Unit testbench of the correlator."""

import argparse
import os
import shutil
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)

import correlator_reference as reference  # noqa: E402

RTL = ["rtl/correlator/correlator_pkg.sv", "rtl/correlator/correlator_mean.sv",
       "rtl/correlator/correlator_multiplier.sv", "rtl/correlator/correlator_lane.sv",
       "rtl/correlator/correlator.sv"]
MODELS = ["tb/ecp5/LUT4.sv", "tb/ecp5/MULT18X18D.sv"]
WORDS = 28800
TAIL_LIMIT = 200

results = []
planted_inputs = set()


def check(name, ok, detail=""):
    results.append((name, ok))
    print(("PASS " if ok else "FAIL ") + name + (": " + detail if detail else ""))


def build(build_dir, top, sources, host, jobs, source_root=ROOT):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise RuntimeError("verilator not found")
    out = os.path.join(build_dir, top)
    cmd = [verilator, "--cc", "--exe", "--build", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-j", str(jobs), "--top-module", top, "-Mdir", out, "-o", "V" + top,
           "-CFLAGS", "-O2 -std=c++17"]
    cmd += [os.path.join(source_root, s) for s in sources] + [os.path.join(HERE, host)]
    log = os.path.join(build_dir, top + "_build.log")
    with open(log, "w") as handle:
        done = subprocess.run(cmd, stdout=handle, stderr=subprocess.STDOUT, cwd=build_dir)
    if done.returncode != 0:
        raise RuntimeError("verilator build of %s failed, see %s" % (top, log))
    return os.path.join(out, "V" + top)


# images and references

def texture(rng, size, low, high, smooth):
    noise = rng.normal(size=(size + 8, size + 8))
    kernel = np.ones(smooth) / smooth
    for axis in (0, 1):
        noise = np.apply_along_axis(lambda v: np.convolve(v, kernel, mode="same"), axis, noise)
    noise = noise[4:4 + size, 4:4 + size]
    noise = (noise - noise.min()) / (np.ptp(noise) + 1e-9)
    return (low + noise * (high - low)).round().astype(np.int64)


def edge_image(rng, base):
    """Every subimage is the base texture moved by its own shift, edges and corners included."""
    shifts = [(dx, dy) for dx in (-4, 4) for dy in range(-4, 5)]
    shifts += [(dx, dy) for dy in (-4, 4) for dx in range(-3, 4)]
    if "no_edges" in planted_inputs:
        shifts = []
    shifts += [(int(rng.integers(-3, 4)), int(rng.integers(-3, 4))) for _ in range(144 - len(shifts))]
    image = np.zeros((240, 240), dtype=np.int64)
    for k, (dx, dy) in enumerate(shifts):
        row, column = divmod(k, 12)
        image[20 * row:20 * row + 20, 20 * column:20 * column + 20] = \
            base[4 - dy:24 - dy, 4 - dx:24 - dx]
    return image, shifts


def tie_sum_image(rng):
    """Random subimages whose sums all meet sum mod 400 = 200."""
    image = rng.integers(300, 3800, size=(240, 240))
    for k in range(144):
        row, column = divmod(k, 12)
        sub = image[20 * row:20 * row + 20, 20 * column:20 * column + 20]
        delta = 200 - int(sub.sum()) % 400
        for y in range(20):
            for x in range(20):
                step = max(-200, min(200, delta))
                if step == 0:
                    break
                sub[y, x] += step
                delta -= step
    return image


def make_inputs(rng):
    images = []
    images.append(rng.integers(0, 4096, size=(240, 240)))                         # 0 random
    base = texture(rng, 28, 200, 3900, 3)
    edge, shifts = edge_image(rng, base)
    images.append(edge)                                                            # 1 edge minima
    images.append(np.full((240, 240), 1000))                                       # 2 flat
    images.append(np.full((240, 240), 4095))                                       # 3 saturated
    images.append(np.zeros((240, 240), dtype=np.int64))                            # 4 black
    images.append(tie_sum_image(rng))                                              # 5 sum mod 400 = 200
    checker = np.indices((240, 240)).sum(axis=0) % 2 * 4095
    images.append(checker)                                                         # 6 extremes
    for _ in range(6):
        images.append(texture(rng, 240, 0, 4095, int(rng.integers(2, 6))))         # 7.. textures

    references = []
    ref0 = rng.integers(-1500, 1500, size=(12, 12))
    references.append(ref0 - int(round(ref0.mean())))
    centre = base[8:20, 8:20]
    references.append(centre - (int(centre.sum()) + 72) // 144)
    references.append(np.where(np.indices((12, 12)).sum(axis=0) % 2 == 0, -8192, 8191))
    ref3 = texture(rng, 12, -3000, 3000, 2)
    references.append(ref3 - int(round(ref3.mean())))
    for image in images:
        assert image.min() >= 0 and image.max() <= 4095
    return images, references, shifts


# plan of the run

class Plan:
    def __init__(self):
        self.frames = []
        self.actions = []
        self.expect_clean = set()
        self.timed = set()
        self.overrun_frame = None
        self.first_stall = None

    def frame(self, image, mode="normal", k=0, hblank=1, vblank=2, clean=True, timed=True):
        index = len(self.frames)
        context = (index * 0x2468ACF + 0x1234567) & ((1 << 35) - 1)
        self.frames.append(dict(image=image, context=context, hblank=hblank, vblank=vblank,
                                mode=mode, k=k))
        if clean:
            self.expect_clean.add(index)
        if clean and timed:
            self.timed.add(index)
        return index

    def at(self, frame, word, name, argument=0):
        assert not (100 <= word < 600) or name not in ("refload", "refgarbage", "swap")
        self.actions.append((frame, word, name, argument))

    def write(self, path, seed):
        with open(path, "w") as handle:
            handle.write("seed %d\n" % seed)
            for f in self.frames:
                handle.write("frame %d %x %d %d %s %d\n" % (f["image"], f["context"], f["hblank"],
                                                             f["vblank"], f["mode"], f["k"]))
            for frame, word, name, argument in sorted(self.actions, key=lambda a: (a[0], a[1])):
                handle.write("at %d %d %s %d\n" % (frame, word, name, argument))


def main_plan():
    plan = Plan()
    plan.at(-1, 0, "refload", 0)
    plan.at(-1, 0, "swap")
    f = plan.frame(0)                                   # random image, reference 0
    plan.at(f, 1000, "refload", 1)
    plan.at(f, 20000, "swap")
    f = plan.frame(1)                                   # edge minima, reference 1
    plan.at(f, 25000, "refload", 2)
    plan.at(f, 27000, "swap")
    plan.at(f, 28000, "refgarbage")                     # refused, a swap is pending
    plan.frame(2)                                       # flat, extreme reference
    plan.frame(3)                                       # saturated
    plan.frame(4)                                       # black
    f = plan.frame(6)                                   # checkerboard of 0 and 4095
    plan.at(f, 1000, "refload", 0)
    plan.at(f, 20000, "swap")
    plan.frame(5)                                       # sums at a rounding tie
    plan.frame(7, mode="abort", k=5000)                 # abort after two bands
    plan.frame(8, mode="abort", k=50)                   # abort inside the first line
    plan.frame(0, mode="cut", k=12345)                  # ends without a marker, the next sof aborts it
    f = plan.frame(9)
    plan.at(f, 0, "ready", 70)
    f = plan.frame(10, clean=False)                     # results held back until the queues fill
    plan.overrun_frame = f
    plan.at(f, 0, "ready", 100)
    plan.at(f, 2400, "stall", 0 if "no_stall" in planted_inputs else 8000)
    f = plan.frame(11)
    plan.at(f, 5000, "pixelhold", 300)
    f = plan.frame(12, clean=False)                     # processing reset in mid-frame
    plan.at(f, 9000, "reset", 40)
    plan.at(f, 9000, "refload", 3)                      # the first 40 writes meet the reset
    plan.at(f, 15000, "swap")
    f = plan.frame(7)
    plan.at(f, 20000, "resetsof")                       # reset until the next sof waits
    plan.frame(8)
    plan.frame(9, mode="early", k=15000)                # last marker on the wrong word
    plan.frame(10, mode="nolast")                       # word 28,800 without a last marker
    f = plan.frame(11, mode="abortidle")                # an abort word between frames
    plan.frame(12)
    plan.frame(0)
    return plan


# reading the simulation log

def read_log(path):
    log = dict(records=[], markers=[], resets=[], writes=[], changes=[], stalls={}, overruns=[],
               actions=[], final=None, stall_lines=[])
    with open(path) as handle:
        for line in handle:
            f = line.split()
            if not f:
                continue
            if f[0] == "R":
                values = [int(v) for v in f[1:12]] + [int(f[12], 16), int(f[13])]
                log["records"].append(values)
            elif f[0] == "M":
                log["markers"].append((int(f[1]), f[2], int(f[3]), int(f[4]) if len(f) > 4 else 0))
            elif f[0] == "X":
                log["resets"].append((int(f[1]), int(f[2])))
            elif f[0] == "W":
                log["writes"].append(tuple(int(v) for v in f[1:]))
            elif f[0] == "Q":
                log["changes"].append((int(f[1]), int(f[2]), int(f[3])))
            elif f[0] == "T":
                log["stalls"][int(f[1])] = int(f[2])
            elif f[0] == "S":
                log["stall_lines"].append((int(f[1]), int(f[2]), int(f[3])))
            elif f[0] == "O":
                log["overruns"].append(int(f[1]))
            elif f[0] == "A":
                log["actions"].append((int(f[1]), int(f[2]), int(f[3]), f[4], int(f[5])))
            elif f[0] == "F":
                log["final"] = tuple(int(v) for v in f[1:])
    return log


def signed4(value):
    return value - 16 if value >= 8 else value


def run_case(name, plan, images, references, binary, work, seed, require_edges=False):
    case_dir = os.path.join(work, name)
    os.makedirs(case_dir, exist_ok=True)
    plan_path = os.path.join(case_dir, "plan.txt")
    plan.write(plan_path, seed)
    np.concatenate([img.astype("<u2").reshape(-1) for img in images]).tofile(
        os.path.join(case_dir, "pixels.bin"))
    np.concatenate([r.astype("<i2").reshape(-1) for r in references]).tofile(
        os.path.join(case_dir, "references.bin"))
    out_path = os.path.join(case_dir, "out.txt")
    if os.path.exists(out_path):
        os.remove(out_path)
    try:
        done = subprocess.run([binary, plan_path, os.path.join(case_dir, "pixels.bin"),
                               os.path.join(case_dir, "references.bin"), out_path],
                              capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        check(name + ": testbench protocol checks", False, "time-out")
        return
    print(done.stdout.strip())
    check(name + ": testbench protocol checks", done.returncode == 0 and os.path.exists(out_path),
          done.stderr.strip()[-300:])
    if not os.path.exists(out_path):
        return
    log = read_log(out_path)
    check(name + ": simulation finished", log["final"] is not None)
    if log["final"] is None:
        return

    # frames as the correlator saw them
    sof_cycle, last_cycle, ends = {}, {}, {}
    for cycle, kind, frame, index in log["markers"]:
        if kind == "sof":
            sof_cycle[frame] = cycle
        elif kind == "last":
            last_cycle[frame] = cycle
    reset_starts = [c for c, level in log["resets"] if level == 1]

    # reference state along the run
    buffers = [np.zeros(144, dtype=np.int64), np.zeros(144, dtype=np.int64)]
    active, pending = 0, False
    events = []
    for cycle, address, data, pending_seen, in_reset in log["writes"]:
        events.append((cycle, 1, ("write", address, data, pending_seen, in_reset)))
    for cycle in reset_starts:
        events.append((cycle, 0, ("reset",)))
    for frame, cycle in sof_cycle.items():
        mode = plan.frames[frame]["mode"]
        k = plan.frames[frame]["k"]
        if mode in ("abort", "cut", "early") and k < 120:
            continue
        events.append((cycle + 300, 2, ("row0", frame)))
    events.sort(key=lambda e: (e[0], e[1]))
    frame_reference = {}
    swap_frames = []
    pending_mismatch = 0
    for cycle, _, event in events:
        if event[0] == "reset":
            active, pending = 0, False
        elif event[0] == "write":
            _, address, data, pending_seen, in_reset = event
            if in_reset:
                continue
            if pending_seen != int(pending):
                pending_mismatch += 1
            if address < 0:
                pending = True
            elif not pending:
                buffers[1 - active][address] = data
        else:
            frame = event[1]
            cut = any(sof_cycle[frame] < r < sof_cycle[frame] + 300 for r in reset_starts)
            if cut:
                continue
            if pending:
                active, pending = 1 - active, False
                swap_frames.append(frame)
            frame_reference[frame] = buffers[active].copy()
    check(name + ": ref_pending seen at every write as predicted", pending_mismatch == 0,
          "%d writes differ" % pending_mismatch)
    changes = [c for c, p, a in log["changes"]]
    active_changes = []
    previous = 0
    for cycle, p, a in log["changes"]:
        if a != previous:
            active_changes.append(cycle)
        previous = a
    swap_ok = True
    swap_cycles = [sof_cycle[f] for f in swap_frames]
    real = [c for c in active_changes if not any(abs(c - r) < 3 for r in reset_starts)]
    if len(real) != len(swap_cycles):
        swap_ok = False
    else:
        for c, s in zip(real, swap_cycles):
            if not (s < c < s + 2000):
                swap_ok = False
    check(name + ": ref_active changes at the first row of the predicted frames", swap_ok,
          "changes %s, frames %s" % (real, swap_frames))
    del changes

    # expected record stream
    records = log["records"]
    position = 0
    mismatches = []
    compared = 0
    tails = []
    edge_seen = set()
    flat_zero = 0
    tie_checked = 0
    frames_seen = sorted(sof_cycle, key=lambda f: sof_cycle[f])
    overrun_ok = True
    clean_ok = True

    def expected_results(frame):
        image = images[plan.frames[frame]["image"]]
        return reference.frame_results(image, frame_reference[frame])

    for order, frame in enumerate(frames_seen):
        spec = plan.frames[frame]
        context = spec["context"]
        start = sof_cycle[frame]
        following = sof_cycle[frames_seen[order + 1]] if order + 1 < len(frames_seen) else None
        cut_by_reset = [r for r in reset_starts if r > start and (following is None or r < following)]
        mode = spec["mode"]
        normal = mode in ("normal", "abortidle") and not cut_by_reset
        expected = expected_results(frame) if frame_reference.get(frame) is not None else None

        def subap_record(k, values, rec):
            got = (rec[1], rec[2], signed4(rec[3]), signed4(rec[4]), rec[5], rec[6], rec[7], rec[8],
                   rec[9], rec[10], rec[11])
            want = (reference.KIND_SUBAP, k) + tuple(values) + (context,)
            return got == want, got, want

        if normal:
            for k in range(144):
                if position >= len(records):
                    mismatches.append((frame, k, "missing"))
                    break
                ok, got, want = subap_record(k, expected[k], records[position])
                compared += 1
                if not ok:
                    mismatches.append((frame, k, got, want))
                else:
                    dx, dy = want[2], want[3]
                    if spec["image"] == 1 and (abs(dx) == 4 or abs(dy) == 4):
                        edge_seen.add((dx if abs(dx) == 4 else 0, dy if abs(dy) == 4 else 0))
                    if spec["image"] in (2, 3, 4) and (dx, dy) == (0, 0):
                        flat_zero += 1
                    if spec["image"] == 5:
                        tie_checked += 1
                position += 1
            if position < len(records):
                rec = records[position]
                stalled = log["stalls"].get(frame, 0) > 0
                if rec[1] != reference.KIND_END or rec[11] != context or rec[12] != int(stalled):
                    mismatches.append((frame, "end", rec))
                    overrun_ok = False
                if frame in last_cycle:
                    tails.append((frame, rec[0] - last_cycle[frame], records[position - 1][0] - last_cycle[frame]))
                position += 1
            else:
                mismatches.append((frame, "end missing"))
            if frame in plan.expect_clean and log["stalls"].get(frame, 0):
                clean_ok = False
        else:
            # partial frame: whole bands of correct results, then an abort record unless a reset cut it
            band_records = 0
            stop = min(cut_by_reset) if cut_by_reset else None
            while (position < len(records) and records[position][1] == reference.KIND_SUBAP
                   and (stop is None or records[position][0] < stop)):
                if expected is None:
                    mismatches.append((frame, "unexpected result", records[position]))
                    position += 1
                    continue
                k = band_records
                ok, got, want = subap_record(k, expected[k], records[position]) if k < 144 else (False, 0, 0)
                compared += 1
                if not ok:
                    mismatches.append((frame, k, got, want))
                band_records += 1
                position += 1
            if not cut_by_reset:
                if band_records % 12:
                    mismatches.append((frame, "partial band before abort", band_records))
                limit = WORDS - 1 if mode == "nolast" else spec["k"]
                if band_records > 12 * (limit // 2400):
                    mismatches.append((frame, "results beyond the abort", band_records))
                if position >= len(records):
                    mismatches.append((frame, "abort missing"))
                else:
                    rec = records[position]
                    if rec[1] != reference.KIND_ABORT or rec[11] != context or rec[12] != 0:
                        mismatches.append((frame, "abort record", rec))
                    position += 1
    if position != len(records):
        mismatches.append(("extra records", len(records) - position))
    check(name + ": %d result records equal to the reference" % compared, not mismatches,
          "; ".join(str(m) for m in mismatches[:6]))
    check(name + ": frame end carries the overrun exactly when the frame stalled", overrun_ok)
    check(name + ": no stall at the minimum blanking", clean_ok,
          str({f: n for f, n in log["stalls"].items() if f in plan.expect_clean}))
    stalled_frames = [f for f, n in log["stalls"].items() if n > 0]
    if plan.overrun_frame is not None:
        check(name + ": held-back results overran the queue of frame %d" % plan.overrun_frame,
              plan.overrun_frame in stalled_frames, "stalled frames %s" % stalled_frames)
    if plan.first_stall is not None:
        frame, index = plan.first_stall
        first = [i for c, f, i in log["stall_lines"] if f == frame][:1]
        check(name + ": an abort frees the queue, frame %d first stalls at word %d" % (frame, index),
              first == [index], "first stall at %s" % first)
    if getattr(plan, "events_wait", None) is not None:
        frame = plan.events_wait
        waits = [i for c, f, i in log["stall_lines"] if f == frame]
        context = plan.frames[frame]["context"]
        marks = [r[12] for r in records if r[1] == reference.KIND_END and r[11] == context]
        check(name + ": the sof of frame %d waited on the event queue and marked it" % frame,
              waits[:1] == [0] and marks == [1], "waits at words %s, frame end overrun %s" % (waits[:3], marks))
    if require_edges:
        check(name + ": every edge of the shift range seen as a minimum of the edge frame",
              {(-4, 0), (4, 0), (0, -4), (0, 4), (-4, -4), (4, 4), (-4, 4), (4, -4)} <= edge_seen,
              str(sorted(edge_seen)))
        check(name + ": flat, saturated and black frames resolve to (0, 0)", flat_zero == 3 * 144,
              "%d of %d" % (flat_zero, 3 * 144))
        check(name + ": subimages with sum mod 400 = 200 compared", tie_checked == 144)
    clean_tails = [t for f, t, _ in tails if f in plan.timed]
    result_tails = [t for f, _, t in tails if f in plan.timed]
    if clean_tails:
        worst = max(clean_tails)
        print("%s: last word to last result %d to %d cycles, to frame end %d to %d cycles, %d frames" %
              (name, min(result_tails), max(result_tails), min(clean_tails), worst, len(clean_tails)))
        check(name + ": frame end within %d cycles of the last word" % TAIL_LIMIT, worst <= TAIL_LIMIT,
              "worst %d" % worst)


def flush_plan():
    # Results are held back from the start of frame 1, so its rows wait behind the first
    # combine. The abort in line 23 must free every row still queued, which leaves only
    # row 21 (taken by the sequencer) and lets frame 2 fill rows 0 to 2 before it stalls.
    plan = Plan()
    plan.at(-1, 0, "refload", 3)
    plan.at(-1, 0, "swap")
    plan.frame(7, timed=False)
    f = plan.frame(8, mode="abort", k=120 * 23 + 60)
    plan.at(f, 0, "stall", 150000)
    f = plan.frame(9, clean=False)
    plan.first_stall = (f, 360)
    plan.frame(10, clean=False)
    plan.frame(11, clean=False)
    return plan


def sof_full_plan():
    # As in the flush case the results are held back, so all four slots are
    # taken when the sof of frame 2 arrives in the middle of line 24 of frame 1.
    # Frame 2 is the edge image on its own reference, so a stale first word of
    # row 0 moves the minimum of subaperture 0 at (-4, -4).
    plan = Plan()
    plan.at(-1, 0, "refload", 1)
    plan.at(-1, 0, "swap")
    plan.frame(7, timed=False)
    f = plan.frame(8, mode="cut", k=120 * 24 + 60, clean=False)
    plan.at(f, 0, "stall", 150000)
    plan.frame(1, clean=False)
    plan.frame(1, clean=False)
    return plan


def sof_wait_plan():
    # The sof of frame 2 waits at a line start for a slot. The results are
    # released when the camera sends it, so only the wait marks frame 2.
    plan = Plan()
    plan.at(-1, 0, "refload", 3)
    plan.at(-1, 0, "swap")
    plan.frame(7, timed=False)
    f = plan.frame(8, mode="cut", k=120 * 25, clean=False)
    plan.at(f, 0, "stall", 150000)
    f = plan.frame(9, clean=False, timed=False)
    plan.at(f, 0, "stall", 0)
    plan.frame(10)
    return plan


def events_full_plan():
    # Results are held back while the aborts of frames 1 to 8 fill the event
    # queue, so the sof of frame 9 waits with free slots and marks frame 9.
    plan = Plan()
    plan.at(-1, 0, "refload", 3)
    plan.at(-1, 0, "swap")
    plan.frame(7, timed=False)
    f = plan.frame(8, mode="abort", k=120 * 24 + 60)
    plan.at(f, 0, "stall", 150000)
    for index in range(7):
        plan.frame(9 + index % 4, mode="abort", k=3, vblank=40)
    f = plan.frame(10, clean=False, timed=False)
    plan.at(f, 0, "stall", 0)
    plan.frame(11)
    plan.events_wait = f
    return plan


# Each plant is one wrong line, in the design or in the stimulus, with the check that
# must catch it.
PLANTS = [
    ("mean_divisor", "rtl/correlator/correlator_mean.sv",
     "divisor <= 20'd400 << 11;", "divisor <= 20'd399 << 11;", "mean divider exact"),
    ("mean_bias", "rtl/correlator/correlator_lane.sv",
     "command.sum_clear ? 21'd200 : sum", "command.sum_clear ? 21'd199 : sum", "sum mod 400 = 200"),
    ("tie_rule", "rtl/correlator/correlator_lane.sv",
     "{ssd, distance_7} < {best_value, best_distance}", "ssd < best_value",
     "flat, saturated and black"),
    ("edge_neighbour", "rtl/correlator/correlator_lane.sv",
     "in_range[DIRECTION_X_MINUS] <= best_dx != -4'sd4;",
     "in_range[DIRECTION_X_MINUS] <= 1'b1;", "result records equal"),
    ("reference_sum", "rtl/correlator/correlator.sv",
     "{reference_sum_enable[0], prep_dy == 5'sd0}", "{reference_sum_enable[0], prep_dy == 5'sd1}",
     "result records equal"),
    ("pending_write", "rtl/correlator/correlator.sv",
     "if (ref_write && !ref_pending && !rst_input)", "if (ref_write && !rst_input)", "result records equal"),
    ("start_pulse", "rtl/correlator/correlator.sv",
     "frame_start <= take_sof;", "frame_start <= take_sof && in_frame;", "testbench protocol checks"),
    ("record_hold", "rtl/correlator/correlator.sv",
     "else if (result_pop)\n      record_out <= results[result_read];",
     "else if (result_pop || !result_ready)\n      record_out <= results[result_read];",
     "testbench protocol checks"),
    ("ready_in_reset", "rtl/correlator/correlator.sv",
     "assign pix_ready = !rst_input && !queue_full", "assign pix_ready = !queue_full",
     "testbench protocol checks"),
    ("overrun_flag", "rtl/correlator/correlator.sv",
     "if (in_frame && !(pix_sof && !pix_abort))\n          frame_overrun <= 1'b1;",
     "if (in_frame && !(pix_sof && !pix_abort))\n          frame_overrun <= 1'b0;",
     "frame end carries the overrun"),
    ("queue_depth", "rtl/correlator/correlator.sv",
     "wire queue_full = at_line_start && slots_full;", "wire queue_full = at_line_start && slots_used != 3'd0;",
     "no stall at the minimum blanking"),
    ("full_flag", "rtl/correlator/correlator.sv",
     "events_full_next = count_next == 4'(EVENT_DEPTH);", "events_full_next = count_next == 4'(EVENT_DEPTH - 1);",
     "events_full: testbench protocol checks"),
    ("swap_row", "rtl/correlator/correlator.sv",
     "prep_count == 4'd0 && prep_event.first && ref_pending", "prep_count == 4'd0 && ref_pending",
     "ref_active changes"),
    ("pending_never", "rtl/correlator/correlator.sv",
     "ref_pending <= swap_now ? 1'b0 : (ref_pending || ref_swap);", "ref_pending <= 1'b0;",
     "ref_pending seen"),
    ("lazy_flush", "rtl/correlator/correlator.sv",
     "assign event_rewind = rows_cover ? event_count : abort_rows;\n"
     "  assign abort_index = rows_cover ? event_read : event_write - 3'(abort_rows);",
     "assign event_rewind = 4'd0;\n  assign abort_index = event_write;",
     "an abort frees the queue"),
    ("tail_gap", "rtl/correlator/correlator.sv",
     "if (exec_count == 7'd7) begin\n            exec_count <= '0;\n            exec_state <= EXEC_NEIGHBOUR;",
     "if (exec_count == 7'd60) begin\n            exec_count <= '0;\n            exec_state <= EXEC_NEIGHBOUR;",
     "frame end within"),
    ("model_setting", "rtl/correlator/correlator_multiplier.sv",
     '.REG_PIPELINE_CLK ("CLK0")', '.REG_PIPELINE_CLK ("NONE")', "result records equal"),
    ("sof_slot", "rtl/correlator/correlator.sv",
     "assign open_slot = sof_held ? write_slot - 2'(event_rewind) : write_slot;",
     "assign open_slot = write_slot;", "sof_full: 444 result records equal"),
    ("sof_mark", "rtl/correlator/correlator.sv",
     "if (in_frame && !(pix_sof && !pix_abort))\n          frame_overrun <= 1'b1;",
     "if (in_frame)\n          frame_overrun <= 1'b1;", "sof_wait: frame end carries the overrun"),
    ("events_wait", "rtl/correlator/correlator.sv",
     "(queue_full || events_full);\n\n  assign pix_ready", "queue_full;\n\n  assign pix_ready",
     "waited on the event queue and marked it"),
    ("no_edges", None, None, None, "every edge of the shift range"),
    ("no_stall", None, None, None, "held-back results overran"),
]


def run_plants(args):
    caught = 0
    for name, path, old, new, target in PLANTS:
        if args.plant and name not in args.plant:
            continue
        plant_root = os.path.join(args.build, "plant_" + name)
        shutil.rmtree(plant_root, ignore_errors=True)
        for source in RTL + MODELS:
            os.makedirs(os.path.dirname(os.path.join(plant_root, source)), exist_ok=True)
            shutil.copy(os.path.join(ROOT, source), os.path.join(plant_root, source))
        planted_inputs.clear()
        if path is None:
            planted_inputs.add(name)
        else:
            with open(os.path.join(plant_root, path)) as handle:
                text = handle.read()
            if text.count(old) != 1:
                check("plant %s applies to %s" % (name, path), False, "text found %d times" % text.count(old))
                continue
            with open(os.path.join(plant_root, path), "w") as handle:
                handle.write(text.replace(old, new))
        before = len(results)
        try:
            mean_binary = build(plant_root, "correlator_mean", ["rtl/correlator/correlator_mean.sv"],
                                "tb_mean.cpp", args.jobs, plant_root)
            binary = build(plant_root, "correlator", RTL + MODELS, "tb_correlator.cpp", args.jobs, plant_root)
        except RuntimeError as error:
            check("plant %s builds" % name, False, str(error))
            continue
        if "mean" in name:
            done = subprocess.run([mean_binary], capture_output=True, text=True, timeout=600)
            check("mean divider exact for every sum 0 to 1,638,000", done.returncode == 0)
        rng = np.random.default_rng(args.seed)
        images, references, _ = make_inputs(rng)
        run_case("main", main_plan(), images, references, binary, plant_root, args.seed, require_edges=True)
        if name in ("lazy_flush",):
            run_case("flush", flush_plan(), images, references, binary, plant_root, args.seed + 2)
        if name in ("sof_slot", "sof_mark", "events_wait", "overrun_flag", "full_flag"):
            run_case("sof_full", sof_full_plan(), images, references, binary, plant_root, args.seed + 3)
            run_case("sof_wait", sof_wait_plan(), images, references, binary, plant_root, args.seed + 4)
            run_case("events_full", events_full_plan(), images, references, binary, plant_root, args.seed + 5)
        failed = [n for n, ok in results[before:] if not ok]
        hit = any(target in n for n in failed)
        del results[before:]
        caught += hit
        check("plant %s caught by '%s'" % (name, target), hit, "failed checks: %s" % failed[:4])
    planted_inputs.clear()
    return caught


def random_plan(rng, count):
    plan = Plan()
    plan.at(-1, 0, "refload", 3)
    plan.at(-1, 0, "swap")
    for index in range(count):
        hblank = int(rng.choice([1, 1, 2, 5]))
        vblank = int(rng.choice([2, 2, 3, 40]))
        f = plan.frame(7 + index % 6, hblank=hblank, vblank=vblank)
        if index % 2 == 0:
            plan.at(f, 0, "ready", int(rng.integers(50, 101)))
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "cor", "tb"))
    parser.add_argument("--seed", type=int, default=20240611)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--quick", action="store_true", help="skip the exhaustive mean check")
    parser.add_argument("--plants", action="store_true", help="show that every check catches its plant")
    parser.add_argument("--plant", action="append", help="with --plants, only this plant (repeatable)")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)

    os.makedirs(args.build, exist_ok=True)
    if args.plants:
        run_plants(args)
        passed = sum(1 for _, ok in results if ok)
        print("%d passed, %d failed" % (passed, len(results) - passed))
        return 0 if passed == len(results) and passed > 0 else 1

    try:
        mean_binary = build(args.build, "correlator_mean", ["rtl/correlator/correlator_mean.sv"],
                            "tb_mean.cpp", args.jobs)
        binary = build(args.build, "correlator", RTL + MODELS, "tb_correlator.cpp", args.jobs)
    except (RuntimeError, OSError) as error:
        check("build", False, str(error))
        binary = None

    if binary:
        if not args.quick:
            try:
                done = subprocess.run([mean_binary], capture_output=True, text=True, timeout=600)
                print(done.stdout.strip())
                check("mean divider exact for every sum 0 to 1,638,000", done.returncode == 0)
            except subprocess.TimeoutExpired:
                check("mean divider exact for every sum 0 to 1,638,000", False, "time-out")

        rng = np.random.default_rng(args.seed)
        images, references, _ = make_inputs(rng)
        run_case("main", main_plan(), images, references, binary, args.build, args.seed, require_edges=True)
        run_case("flush", flush_plan(), images, references, binary, args.build, args.seed + 2)
        run_case("sof_full", sof_full_plan(), images, references, binary, args.build, args.seed + 3)
        run_case("sof_wait", sof_wait_plan(), images, references, binary, args.build, args.seed + 4)
        run_case("events_full", events_full_plan(), images, references, binary, args.build, args.seed + 5)
        run_case("random", random_plan(rng, 6), images, references, binary, args.build, args.seed + 1)

    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
