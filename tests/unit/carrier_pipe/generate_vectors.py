#!/usr/bin/env python3
"""Generates the carrier_pipe unit vectors from model/carrier.py."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import carrier  # noqa: E402

# channels 0-2 carry real carriers, 3-5 random words and samples
SIGNAL_CHANNELS = 3
CHANNELS = 6

# (frequency Hz, amplitude, start phase) per lane of the pipe
LANE_CARRIERS = (
    ((-5000, 8000, 0.3), (5000, 6000, 1.0), (0, 4000, 2.0)),
    ((-5000, 2500, 1.1), (2500, 12000, 0.4)),
)


def composite_sample(lane, channel, index, rng):
    if channel >= SIGNAL_CHANNELS:
        edge = rng.random() < 0.1
        pick = (lambda: rng.choice((-32768, 32767))) if edge else (lambda: rng.randint(-32768, 32767))
        return pick(), pick()
    value = complex(0, 0)
    for frequency, amplitude, phase in LANE_CARRIERS[lane]:
        audio = 1 + 0.5 * math.sin(2 * math.pi * (300 + 100 * channel) * index / carrier.SAMPLE_RATE)
        angle = 2 * math.pi * frequency * index / carrier.SAMPLE_RATE + phase + channel
        value += amplitude * audio * complex(math.cos(angle), math.sin(angle))
    value += complex(rng.gauss(0, 30), rng.gauss(0, 30))
    return (max(-32768, min(32767, round(value.real))), max(-32768, min(32767, round(value.imag))))


def initial_word(lane, channel, slot, rng):
    if channel >= SIGNAL_CHANNELS:
        return carrier.TrackWord.unpack(rng.getrandbits(64))
    carriers = LANE_CARRIERS[lane]
    if slot < len(carriers):
        frequency, amplitude, _ = carriers[slot]
        freq = round(frequency * 65536 / carrier.SAMPLE_RATE) + rng.randint(-40, 40)
        return carrier.TrackWord(rng.getrandbits(16), freq & 0xFFFF, rng.getrandbits(16), amplitude + rng.randint(-500, 500))
    return carrier.TrackWord(0, 1707, 1707, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parents[2] / "cases" / "unit" / "carrier_pipe")
    parser.add_argument("--sets", type=int, default=400)
    parser.add_argument("--pipe", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    memory = [[carrier.TrackWord.unpack(rng.getrandbits(64)) for _ in range(256)] for _ in range(2)]
    for lane in range(2):
        for channel in range(CHANNELS):
            for slot in range(4):
                memory[lane][channel * 4 + slot] = initial_word(lane, channel, slot, rng)
    track_lines = [f"{word.pack():016x}" for lane in range(2) for word in memory[lane]]

    control_lines = []
    composite_lines = []
    wb_lines = []
    result_lines = []
    visits = [0] * CHANNELS
    for set_index in range(args.sets):
        channel = set_index % CHANNELS
        idle = rng.choice((0, 0, 0, 1, 2))
        if rng.random() < 0.7:
            cfg = carrier.LoopConfig()
        else:
            cfg = carrier.LoopConfig(rng.randint(0, 15), rng.randint(0, 15), rng.randint(0, 15))
        valid = []
        for lane in range(2):
            active = rng.random() < 0.9
            valid.append([active and rng.random() < 0.8 for _ in range(4)])
        composites = []
        for lane in range(2):
            active = any(valid[lane]) or rng.random() < 0.5
            sample = composite_sample(lane, channel, visits[channel], rng)
            composites.append(sample if active else (0, 0))
        visits[channel] += 1

        tracks = [[memory[lane][channel * 4 + slot] for slot in range(4)] for lane in range(2)]
        new_tracks, results = carrier.process_set(composites, tracks, valid, cfg)

        mask = sum(1 << (4 * lane + slot) for lane in range(2) for slot in range(4) if valid[lane][slot])
        control_lines.append(f"{(idle << 28) | (channel << 22) | (cfg.kp_shift << 18) | (cfg.ki_shift << 14) | (cfg.ka_shift << 10) | mask:08x}")
        packed = [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in composites]
        composite_lines.append(f"{(packed[1] << 32) | packed[0]:016x}")

        for lane in range(2):
            for slot in range(4):
                if new_tracks[lane][slot] is None:
                    continue
                address = channel * 4 + slot
                memory[lane][address] = new_tracks[lane][slot]
                wb_lines.append(f"{(lane << 72) | (address << 64) | new_tracks[lane][slot].pack():020x}")
                amp, inphase = results[lane][slot]
                global_lane = 2 * args.pipe + lane
                word = (global_lane << 40) | (slot << 38) | (channel << 32) | (amp << 16) | (inphase & 0xFFFF)
                result_lines.append(f"{word:012x}")

    args.out.mkdir(parents=True, exist_ok=True)
    files = {
        "track_init.hex": track_lines,
        "set_control.hex": control_lines,
        "set_composite.hex": composite_lines,
        "expect_wb.hex": wb_lines,
        "expect_result.hex": result_lines,
        "counts.hex": [f"{len(control_lines):08x}", f"{len(wb_lines):08x}", f"{len(result_lines):08x}"],
    }
    for name, lines in files.items():
        (args.out / name).write_text("// generated by tests/unit/carrier_pipe/generate_vectors.py\n" + "\n".join(lines) + "\n")
    print(f"{len(control_lines)} sets, {len(wb_lines)} write-backs, {len(result_lines)} results in {args.out}")


if __name__ == "__main__":
    main()
