#!/usr/bin/env python3
"""Lane stimulus and expected audio streams for the top-level testbench."""

import pathlib
import sys

# Run as a script, this folder would come first on the path and its select.py
# would hide the standard library module of that name.
HERE = pathlib.Path(__file__).resolve().parent
sys.path = [entry for entry in sys.path if pathlib.Path(entry or ".").resolve() != HERE]
sys.path.append(str(HERE.parent))

import argparse  # noqa: E402
import copy  # noqa: E402
import math  # noqa: E402
import random  # noqa: E402
from concurrent.futures import ProcessPoolExecutor  # noqa: E402

from model import faenza_ocr  # noqa: E402

CHANNELS = 64
LANES = 4
SLOTS = 4

# stimulus frames, by frame index from the start of a run
FRAMES = 96

SLOT_FREQ = (-5120, -1707, 1707, 5120)

# station level on each lane, by rank (lane minus main lane, modulo 4)
RANK_LEVEL = (1.0, 0.2, 0.4, 0.1)
MAIN_AMPLITUDE = 6000
MODULATION_DEPTH = 0.3
NOISE = 30

# second station of a climax channel, on every lane at this part of the main level
CLIMAX_LEVEL = 0.7
# equal pair: station B starts 0.45 dB under station A and steps to 0.42 dB over it
PAIR_LEVEL_BEFORE = 0.95
PAIR_LEVEL_AFTER = 1.05
PAIR_STEP_FRAME = 12

# candidate start frames of the first alignment and of the one after a core reset
CANDIDATES = range(1, 9)
LATE_CANDIDATES = range(12, 21)

# track window trials: first frame after the start frame, frames, start frames
WINDOW_FIRST = 6
WINDOW_FRAMES = 20
WINDOW_CANDIDATES = range(2, 6)


def is_climax(channel):
    return channel % 8 == 3


def is_pair(channel):
    return channel % 16 == 9


def main_lane(channel):
    return channel % LANES


def main_frequency(channel):
    # neighbouring channels sit 5 kHz apart, so a lane that slips by one
    # channel loses its carrier instead of tracking the neighbour
    return SLOT_FREQ[1] if channel % 2 == 0 else SLOT_FREQ[2]


def other_frequency(channel):
    return SLOT_FREQ[2] if channel % 2 == 0 else SLOT_FREQ[1]


def stations(channel, frame):
    """(lane levels, frequency, audio tone, tone phase, carrier phase) of each station."""
    rng = random.Random(1000 + channel)
    tone = 300.0 + 37.0 * channel
    tone_phase = rng.uniform(0, 2 * math.pi)
    offset = rng.randint(-6, 6)
    main = main_lane(channel)
    result = []
    if is_pair(channel):
        level_a = [0.15] * LANES
        level_b = [0.0] * LANES
        level_a[main] = 1.0
        level_b[(main + 1) % LANES] = PAIR_LEVEL_BEFORE if frame < PAIR_STEP_FRAME else PAIR_LEVEL_AFTER
        level_a[(main + 1) % LANES] = 0.0
        result.append((level_a, main_frequency(channel) + offset, tone, tone_phase, rng.uniform(0, 2 * math.pi)))
        result.append((level_b, main_frequency(channel) - offset, tone, tone_phase, rng.uniform(0, 2 * math.pi)))
        return result
    levels = [RANK_LEVEL[(lane - main) % LANES] for lane in range(LANES)]
    result.append((levels, main_frequency(channel) + offset, tone, tone_phase, rng.uniform(0, 2 * math.pi)))
    if is_climax(channel):
        second = [CLIMAX_LEVEL * level for level in levels]
        result.append((second, other_frequency(channel) - offset, tone, tone_phase, rng.uniform(0, 2 * math.pi)))
    return result


def saturate16(value):
    return max(-32768, min(32767, value))


def lane_samples():
    """samples[frame][lane][channel] as 32-bit {I, Q} words."""
    noise = random.Random(7)
    samples = []
    for frame in range(FRAMES):
        per_lane = [[0] * CHANNELS for _ in range(LANES)]
        for channel in range(CHANNELS):
            for lane in range(LANES):
                value = complex(0, 0)
                for levels, frequency, tone, tone_phase, phase in stations(channel, frame):
                    if levels[lane] == 0:
                        continue
                    envelope = 1 + MODULATION_DEPTH * math.sin(2 * math.pi * tone * frame / 96000 + tone_phase)
                    # each lane sees the station with its own path phase
                    angle = phase + 2 * math.pi * frequency * frame / 65536 + 0.9 * lane
                    value += MAIN_AMPLITUDE * levels[lane] * envelope * complex(math.cos(angle), math.sin(angle))
                i = saturate16(round(value.real) + noise.randint(-NOISE, NOISE))
                q = saturate16(round(value.imag) + noise.randint(-NOISE, NOISE))
                per_lane[lane][channel] = (i & 0xFFFF) << 16 | (q & 0xFFFF)
        samples.append(per_lane)
    return samples


# Scenarios: register settings and active lanes. Fast loop gains and a low
# lock threshold are used because a run sees only about 30 samples of each
# channel, and the weakest planned carrier is 0.4 of the main level.
FAST_GAIN = dict(loop_kp_shift=4, loop_ki_shift=9, amp_ka_shift=4, lock_threshold=256)
SCENARIOS = [
    dict(name="base", lanes=0xF, **FAST_GAIN),
    dict(name="lane2_off", lanes=0xB, **FAST_GAIN),
    dict(name="alternate", lanes=0xF, lock_threshold=400, hyst_margin=96, loop_kp_shift=4, loop_ki_shift=8, amp_ka_shift=4),
    dict(name="reset_values", lanes=0xF),
]


def config_of(scenario):
    cfg = faenza_ocr.Config()
    for key, value in scenario.items():
        if key not in ("name", "lanes"):
            setattr(cfg, key, value)
    cfg.lane_enable = scenario["lanes"]
    cfg.run_enable = 1
    return cfg


def window_word(channel):
    """Track word that the window trial writes to channel's trial context."""
    phase = (0x1357 * (channel + 1)) & 0xFFFF
    frequency = (3000 + 97 * channel) & 0xFFFF
    return faenza_ocr.track_word(phase, frequency, 0x8000 + channel, 900 + 11 * channel)


def trial_context(channel):
    return channel % LANES, (channel // LANES) % SLOTS


def run_frame(model, samples, frame, lanes):
    words = []
    for channel in range(CHANNELS):
        composites = [samples[frame % FRAMES][lane][channel] for lane in range(LANES)]
        word = model.run_set(channel, composites, lanes)
        if word is None:
            raise RuntimeError(f"set of channel {channel} in frame {frame} gives no word")
        words.append(word)
    return words


def write_trials(model):
    for channel in range(CHANNELS):
        lane, slot = trial_context(channel)
        model.track_write(lane, channel, slot, window_word(channel))


def read_trials(model):
    result = []
    for channel in range(CHANNELS):
        lane, slot = trial_context(channel)
        result.append(model.track_read(lane, channel, slot))
    return result


def stream_job(job):
    """Expected words of one candidate start frame, and window trial words."""
    scenario_index, start, frames, window = job
    scenario = SCENARIOS[scenario_index]
    samples = SAMPLES
    model = faenza_ocr.FaenzaModel(config_of(scenario))
    words = []
    snapshots = {}
    for frame in range(start, start + frames):
        if window:
            snapshots[frame] = copy.deepcopy(model)
        words.extend(run_frame(model, samples, frame, scenario["lanes"]))

    # Trial words as read after the set of frame n+1: the write taken by the
    # sets of frames n and n+1, by the set of frame n+1 only, or lost.
    trials = []
    if window:
        for frame in range(start + WINDOW_FIRST, start + WINDOW_FIRST + WINDOW_FRAMES):
            early = copy.deepcopy(snapshots[frame])
            write_trials(early)
            run_frame(early, samples, frame, scenario["lanes"])
            run_frame(early, samples, frame + 1, scenario["lanes"])
            late = copy.deepcopy(snapshots[frame + 1])
            write_trials(late)
            run_frame(late, samples, frame + 1, scenario["lanes"])
            lost = copy.deepcopy(snapshots[frame + 1])
            run_frame(lost, samples, frame + 1, scenario["lanes"])
            written = [window_word(channel) for channel in range(CHANNELS)]
            trials.append((read_trials(early), read_trials(late), read_trials(lost), written))
    return job, words, trials


def init_worker(samples):
    global SAMPLES
    SAMPLES = samples


def lane_plan(mask, channel):
    """Expected lane of the selected carrier: bits 1:0 lane, 2 expected, 3 equal pair."""
    active = [lane for lane in range(LANES) if (mask >> lane) & 1]
    if not active:
        return 0
    main = main_lane(channel)
    if is_pair(channel):
        pair = [lane for lane in (main, (main + 1) % LANES) if lane in active]
        if len(pair) == 2:
            return 0xC | main
        if pair:
            return 0x4 | pair[0]
    levels = [RANK_LEVEL[(lane - main) % LANES] if lane in active else -1 for lane in range(LANES)]
    return 0x4 | levels.index(max(levels))


def header(name):
    return f"// generated by model/vectors.py: {name}\n"


def write_hex(path, name, values, digits):
    with open(path, "w") as out:
        out.write(header(name))
        for value in values:
            out.write(f"{value:0{digits}x}\n")


def jobs():
    result = []
    for start in CANDIDATES:
        result.append((0, start, 34, start in WINDOW_CANDIDATES))
        result.append((1, start, 24, False))
        result.append((2, start, 16, False))
        result.append((3, start, 16, False))
    for start in LATE_CANDIDATES:
        result.append((2, start, 14, False))
    return result


def check_plan(words, mask):
    """Words of a stream off the lane plan or unlocked, from its seventh frame."""
    wrong = 0
    unlocked = 0
    for index, word in enumerate(words):
        if index < 6 * CHANNELS:
            continue
        channel = index % CHANNELS
        plan = lane_plan(mask, channel)
        quality = word >> 24
        lane = (word >> 22) & 3
        if not plan & 4:
            continue
        if quality == 0:
            unlocked += 1
        elif not plan & 8 and lane != plan & 3:
            wrong += 1
    return wrong + unlocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    samples = lane_samples()
    flat = [samples[frame][lane][channel] for frame in range(FRAMES) for lane in range(LANES) for channel in range(CHANNELS)]
    write_hex(out / "lane_samples.hex", "lane samples, frame by lane by channel, {I, Q}", flat, 8)

    with ProcessPoolExecutor(args.jobs, initializer=init_worker, initargs=(samples,)) as pool:
        results = list(pool.map(stream_job, jobs()))

    # streams and their index: scenario, start frame, frames, word offset
    stream_words = []
    index = []
    windows = []
    off_plan = 0
    for (scenario, start, frames, window), words, trials in results:
        index.append(scenario << 56 | start << 48 | frames << 40 | len(stream_words))
        stream_words.extend(words)
        if scenario != 3:
            misses = check_plan(words, SCENARIOS[scenario]["lanes"])
            if misses:
                print(f"{SCENARIOS[scenario]['name']}, start {start}: {misses} words off the lane plan")
            off_plan += misses
        if window:
            for early, late, lost, written in trials:
                for channel in range(CHANNELS):
                    windows.extend((early[channel], late[channel], lost[channel], written[channel]))
    write_hex(out / "streams.hex", "expected audio words of every stream", stream_words, 8)
    write_hex(out / "stream_index.hex", "streams: scenario, start frame, frames, offset", index, 16)
    write_hex(out / "window_trials.hex", "track window trials: start, frame, channel, (early, late, lost, written)", windows, 16)

    plan = [lane_plan(mask, channel) for mask in range(16) for channel in range(CHANNELS)]
    write_hex(out / "lane_plan.hex", "planned lane by lane mask and channel", plan, 2)

    # register values of each scenario, in bench order
    settings = []
    for scenario in SCENARIOS:
        cfg = config_of(scenario)
        settings.extend([
            cfg.slot_enable,
            cfg.lock_threshold,
            cfg.hyst_margin,
            cfg.loop_kp_shift | cfg.loop_ki_shift << 8 | cfg.amp_ka_shift << 16,
            *[cfg.slot_frequency(slot) for slot in range(SLOTS)],
            scenario["lanes"],
            0, 0, 0, 0, 0, 0, 0,
        ])
    write_hex(out / "scenarios.hex", "register settings of each scenario, 16 words each", settings, 8)

    # the bench's lane checks rest on the model following the plan
    if off_plan:
        sys.exit(1)


if __name__ == "__main__":
    main()
