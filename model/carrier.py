"""Bit-exact model of the Faenza-OCR carrier datapath and notch."""

from dataclasses import dataclass
import math

SAMPLE_RATE = 96000
NUM_SLOTS = 4

# quarter-wave table, sampled at the middle of each of 256 steps
SINE_TABLE = tuple(round(32767 * math.sin(math.pi / 2 * (k + 0.5) / 256)) for k in range(256))

# amplitudes below 2**AMP_FLOOR_BITS normalize the phase error as if they were 2**AMP_FLOOR_BITS
AMP_FLOOR_BITS = 6
AMP_MAX = 32767

DEFAULT_KP_SHIFT = 7
DEFAULT_KI_SHIFT = 10
DEFAULT_KA_SHIFT = 8


@dataclass(frozen=True)
class TrackWord:
    phase: int
    freq: int
    integ: int
    amp: int

    def pack(self):
        return (self.phase << 48) | (self.freq << 32) | (self.integ << 16) | self.amp

    @staticmethod
    def unpack(value):
        return TrackWord((value >> 48) & 0xFFFF, (value >> 32) & 0xFFFF, (value >> 16) & 0xFFFF, value & 0xFFFF)


@dataclass(frozen=True)
class LoopConfig:
    kp_shift: int = DEFAULT_KP_SHIFT
    ki_shift: int = DEFAULT_KI_SHIFT
    ka_shift: int = DEFAULT_KA_SHIFT


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def shift_round(value, shift):
    # arithmetic right shift, rounding half up
    if shift == 0:
        return value
    return (value >> shift) + ((value >> (shift - 1)) & 1)


def sine_cosine(theta):
    quadrant = theta >> 14
    index = (theta >> 6) & 0xFF
    forward = SINE_TABLE[index]
    mirror = SINE_TABLE[255 - index]
    sine = mirror if quadrant & 1 else forward
    cosine = forward if quadrant & 1 else mirror
    # negative half waves use the one's complement
    if quadrant & 2:
        sine = ~sine
    if (quadrant ^ (quadrant >> 1)) & 1:
        cosine = ~cosine
    return cosine, sine


def normalize_shift(amp):
    lead = max(amp.bit_length() - 1, AMP_FLOOR_BITS)
    return 14 - min(lead, 14)


@dataclass(frozen=True)
class ContextOut:
    word: TrackWord
    inphase: int
    carrier: tuple


def run_context(sample, word, cfg):
    """One pass of one context: derotate, update the loop, rebuild the carrier."""
    x_i, x_q = sample

    # NCO
    theta = (word.phase + word.freq) & 0xFFFF
    cosine, sine = sine_cosine(theta)

    # derotation
    y_i = (x_i * cosine + x_q * sine) >> 15
    y_q = (x_q * cosine - x_i * sine) >> 15

    # errors
    phase_error = saturate(y_q << normalize_shift(word.amp), 16)
    amp_error = y_i - word.amp

    # loop update
    amp = max(0, min(AMP_MAX, word.amp + shift_round(amp_error, cfg.ka_shift)))
    phase = (theta + shift_round(phase_error, cfg.kp_shift)) & 0xFFFF
    frequency = (word.freq << 16) | word.integ
    frequency = (frequency + shift_round(phase_error << 12, cfg.ki_shift)) & 0xFFFFFFFF
    new_word = TrackWord(phase, frequency >> 16, frequency & 0xFFFF, amp)

    # rebuild, rounded to nearest
    carrier_i = -((2**14 - amp * cosine) >> 15)
    carrier_q = -((2**14 - amp * sine) >> 15)
    return ContextOut(new_word, saturate(y_i, 16), (carrier_i, carrier_q))


def as_word(track):
    return track if isinstance(track, TrackWord) else TrackWord(*track)


def process_set(composites, tracks, valid, cfg):
    """One sample set over all lanes given: pass 1, notch, pass 2.

    composites[lane] = (I, Q); tracks[lane][slot] = TrackWord or 4-tuple;
    valid[lane][slot] = bool; returns new_tracks (None where nothing is
    written) and results[lane][slot] = (amp, inphase) or None.
    """
    new_tracks = []
    results = []
    for lane, composite in enumerate(composites):
        words = [as_word(track) for track in tracks[lane]]
        carriers = []
        for slot in range(NUM_SLOTS):
            if valid[lane][slot]:
                carriers.append(run_context(composite, words[slot], cfg).carrier)
            else:
                carriers.append((0, 0))
        cancelled_i = composite[0] - sum(carrier[0] for carrier in carriers)
        cancelled_q = composite[1] - sum(carrier[1] for carrier in carriers)

        lane_tracks = []
        lane_results = []
        for slot in range(NUM_SLOTS):
            if not valid[lane][slot]:
                lane_tracks.append(None)
                lane_results.append(None)
                continue
            sample = (saturate(cancelled_i + carriers[slot][0], 16), saturate(cancelled_q + carriers[slot][1], 16))
            out = run_context(sample, words[slot], cfg)
            lane_tracks.append(out.word)
            lane_results.append((out.word.amp, out.inphase))
        new_tracks.append(lane_tracks)
        results.append(lane_results)
    return new_tracks, results


def cancelled_composite(composite, words, valid, cfg):
    """Composite of one lane with every valid carrier notched out."""
    cancelled_i, cancelled_q = composite
    for word, enabled in zip(words, valid):
        if enabled:
            carrier = run_context(composite, as_word(word), cfg).carrier
            cancelled_i -= carrier[0]
            cancelled_q -= carrier[1]
    return cancelled_i, cancelled_q


def float_context(sample, state, cfg):
    """Unquantized version of run_context on state [phase rad, freq rad/sample, amp]."""
    phase, frequency, amp = state
    theta = phase + frequency
    rotation = complex(math.cos(theta), -math.sin(theta))
    y = complex(*sample) * rotation
    lead = max(math.floor(math.log2(amp)) if amp >= 1 else 0, AMP_FLOOR_BITS)
    lead = min(lead, 14)
    # same loop gains as the fixed-point loop, in radians
    phase_error = max(-1.0, min(1.0, y.imag / 2**lead / 2)) * 2**15
    gain = 2 * math.pi / 65536
    new_amp = max(0.0, min(AMP_MAX, amp + (y.real - amp) / 2**cfg.ka_shift))
    new_phase = theta + phase_error / 2**cfg.kp_shift * gain
    new_frequency = frequency + phase_error / 2**(cfg.ki_shift + 4) * gain
    carrier = (new_amp * math.cos(theta), new_amp * math.sin(theta))
    return [new_phase, new_frequency, new_amp], y.real, carrier


def float_set(composite, states, valid, cfg):
    """Float reference of process_set for one lane; updates states in place."""
    carriers = []
    for state, enabled in zip(states, valid):
        carriers.append(float_context(composite, state, cfg)[2] if enabled else (0.0, 0.0))
    cancelled = (composite[0] - sum(c[0] for c in carriers), composite[1] - sum(c[1] for c in carriers))
    results = []
    for slot, enabled in enumerate(valid):
        if not enabled:
            results.append(None)
            continue
        sample = (cancelled[0] + carriers[slot][0], cancelled[1] + carriers[slot][1])
        new_state, inphase, _ = float_context(sample, states[slot], cfg)
        states[slot][:] = new_state
        results.append((new_state[2], inphase))
    return results


def demo(samples=24000, seed=1):
    """Three carriers on one lane: lock, amplitude and notch depth, fixed point against float."""
    import cmath
    import random

    rng = random.Random(seed)
    carriers = ((-5000, 8000, 0.3), (5000, 6000, 1.0), (0, 4000, 2.0))
    starts = (-5000 + 500, 5000 - 500, 300, 2500)
    valid = (True, True, True, False)
    cfg = LoopConfig()

    words = [TrackWord(0, round(f * 65536 / SAMPLE_RATE) & 0xFFFF, 0, 0) for f in starts]
    states = [[0.0, 2 * math.pi * f / SAMPLE_RATE, 0.0] for f in starts]
    window = samples // 4
    fixed_residual = [0j] * len(carriers)
    float_residual = [0j] * len(carriers)
    for n in range(samples):
        value = sum(a * (1 + 0.5 * math.sin(2 * math.pi * 400 * n / SAMPLE_RATE)) * cmath.exp(1j * (2 * math.pi * f * n / SAMPLE_RATE + p))
                    for f, a, p in carriers)
        value += complex(rng.gauss(0, 20), rng.gauss(0, 20))
        sample = (saturate(round(value.real), 16), saturate(round(value.imag), 16))

        if n >= samples - window:
            notched = complex(*cancelled_composite(sample, words, valid, cfg))
            carriers_float = [float_context(sample, state, cfg)[2] for state in states[:3]]
            notched_float = complex(*sample) - sum(complex(*c) for c in carriers_float)
            for k, (f, _, _) in enumerate(carriers):
                rotation = cmath.exp(-2j * math.pi * f * n / SAMPLE_RATE)
                fixed_residual[k] += notched * rotation / window
                float_residual[k] += notched_float * rotation / window

        new_words, _ = process_set([sample], [words], [valid], cfg)
        words = [new or old for new, old in zip(new_words[0], words)]
        float_set(sample, states, valid, cfg)

    print("slot  start Hz  fixed Hz  float Hz  fixed amp  float amp")
    for slot in range(3):
        fixed_hz = signed(words[slot].freq, 16) * SAMPLE_RATE / 65536
        float_hz = states[slot][1] * SAMPLE_RATE / (2 * math.pi)
        print(f"{slot:4d}  {starts[slot]:8d}  {fixed_hz:8.1f}  {float_hz:8.1f}  {words[slot].amp:9d}  {states[slot][2]:9.1f}")
    print("carrier Hz  amplitude  notch depth fixed dB  float dB")
    for k, (f, a, _) in enumerate(carriers):
        print(f"{f:10d}  {a:9d}  {20 * math.log10(abs(fixed_residual[k]) / a):20.1f}  {20 * math.log10(abs(float_residual[k]) / a):8.1f}")


if __name__ == "__main__":
    demo()
