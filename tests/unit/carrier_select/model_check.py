#!/usr/bin/env python3
"""Checks of the top-level model's bookkeeping around the carrier datapath and the selection."""

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import carrier, faenza_ocr, select  # noqa: E402

# Every call of the carrier datapath is recorded with its outcome.
calls = []
datapath = carrier.process_set


def recording_process_set(composites, tracks, valid, cfg):
    outcome = datapath(composites, tracks, valid, cfg)
    calls.append((composites, valid, outcome))
    return outcome


carrier.process_set = recording_process_set


def main():
    failures = []
    locked_words = 0
    rng = random.Random(7)
    model = faenza_ocr.FaenzaModel()
    cfg = model.cfg

    # track clear
    for slot in range(4):
        expected = faenza_ocr.track_word(0, cfg.slot_frequency(slot), 0, 0)
        if model.track_read(2, 33, slot) != expected:
            failures.append(f"slot {slot} cleared to {model.track_read(2, 33, slot):016x}")
    if cfg.slot_frequency(0) != 0x10000 - 5120 or cfg.slot_frequency(3) != 5120:
        failures.append("slot frequency reset values")

    # window access
    model.track_write(1, 10, 2, 0x1234_5678_9ABC_DEF0)
    if model.track_read(1, 10, 2) != 0x1234_5678_9ABC_DEF0:
        failures.append("track write not read back")

    # sets: write-back of valid contexts only, zero composites on inactive lanes, words as select
    reference = select.Selector()
    cfg.slot_enable = 0xF7FE
    cfg.lock_threshold = 40
    for index in range(300):
        channel = index % 8
        active = rng.choice((0xF, 0xF, 0x5, 0x0))
        composites = [rng.getrandbits(32) >> rng.randint(0, 20) for _ in range(4)]
        before = [[model.track_read(lane, channel, slot) for slot in range(4)] for lane in range(4)]
        word = model.run_set(channel, composites, active)

        inputs, valid, (new_tracks, results) = calls[-1]
        for lane in range(4):
            if not (active >> lane) & 1 and inputs[lane] != (0, 0):
                failures.append(f"set {index}: composite of inactive lane {lane} not zero")
            if (active >> lane) & 1 and inputs[lane] != faenza_ocr.unpack_composite(composites[lane]):
                failures.append(f"set {index}: composite of lane {lane} is {inputs[lane]}")
            for slot in range(4):
                enabled = bool((active >> lane) & 1 and (cfg.slot_enable >> (4 * lane + slot)) & 1)
                if valid[lane][slot] != enabled:
                    failures.append(f"set {index}: valid of lane {lane} slot {slot}")
                after = model.track_read(lane, channel, slot)
                expected = new_tracks[lane][slot].pack() if enabled else before[lane][slot]
                if after != expected:
                    failures.append(f"set {index}: track of lane {lane} slot {slot} is {after:016x}")

        expected_word = reference.select(channel, results, active, cfg)
        if word != expected_word:
            failures.append(f"set {index}: word {word}, expected {expected_word}")
        locked_words += word is not None and word >> 31

    # core reset clears the kept choices as well as the tracks
    model.reset_core()
    if any(choice is not None for choice in model.selector.kept):
        failures.append("kept choices survive reset_core")
    if model.track_read(1, 10, 2) != faenza_ocr.track_word(0, cfg.slot_frequency(2), 0, 0):
        failures.append("track write survives reset_core")

    if locked_words < 50:
        failures.append(f"only {locked_words} words with a locked carrier")

    for failure in failures[:20]:
        print("FAIL", failure)
    print("model check", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
