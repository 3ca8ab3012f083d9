"""Carrier selection, AM detection and output word of Faenza-OCR, bit-exact with carrier_select."""

NUM_CHANNELS = 64
NUM_LANES = 4
NUM_SLOTS = 4

LOCK_THRESHOLD_RESET = 1024
HYST_MARGIN_RESET = 48

# 1/m at the middle of each of the 64 mantissa intervals of [1, 2), scaled by 256 and rounded
RECIPROCAL = tuple((65536 + (129 + 2 * index)) // (2 * (129 + 2 * index)) for index in range(64))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def output_word(quality, lane, channel, audio):
    return (quality & 0xFF) << 24 | (lane & 3) << 22 | (channel & 63) << 16 | (audio & 0xFFFF)


def is_locked(result, lane, slot, active_lanes, cfg):
    if result is None:
        return False
    if not (active_lanes >> lane) & 1:
        return False
    if not (cfg.slot_enable >> (NUM_SLOTS * lane + slot)) & 1:
        return False
    return result[0] > cfg.lock_threshold


def normalize(amp):
    """Leading-zero count of a 16-bit amplitude and the amplitude shifted up by it."""
    shift = 16 - amp.bit_length()
    return shift, (amp << shift) & 0xFFFF


def detect(amp, inphase):
    """Audio (Q2.14 of the carrier level, as 16 bits) and quality byte of a chosen carrier."""
    shift, normal = normalize(amp)
    reciprocal = RECIPROCAL[(normal >> 9) & 63]
    # The unit clamps the shifted difference to 18 bits, which only ever happens when the
    # audio saturates anyway, so the clamp is left out here.
    product = ((signed16(inphase) - amp) << shift) * reciprocal
    audio = max(-32768, min(32767, product >> 9))
    quality = 0x80 | (15 - shift) << 3 | (normal >> 12) & 7
    return audio & 0xFFFF, quality


class Selector:
    def __init__(self):
        self.reset()

    def reset(self):
        self.kept = [None] * NUM_CHANNELS

    def select(self, channel, results, active_lanes, cfg):
        """Output word of one set, or None when no context of the set gave a result.

        results[lane][slot] is (amp, inphase) or None.
        """
        if all(results[lane][slot] is None for lane in range(NUM_LANES) for slot in range(NUM_SLOTS)):
            return None

        candidates = []
        for lane in range(NUM_LANES):
            for slot in range(NUM_SLOTS):
                if is_locked(results[lane][slot], lane, slot, active_lanes, cfg):
                    candidates.append((results[lane][slot][0], -lane, -slot))
        if not candidates:
            return output_word(0, 0, channel, 0)

        best_amp, best_lane, best_slot = max(candidates)
        choice = (-best_lane, -best_slot)

        # hysteresis against the carrier kept for this channel
        kept = self.kept[channel]
        if kept is not None and is_locked(results[kept[0]][kept[1]], kept[0], kept[1], active_lanes, cfg):
            kept_amp = results[kept[0]][kept[1]][0]
            if best_amp <= kept_amp + ((kept_amp * cfg.hyst_margin) >> 8):
                choice = kept
        self.kept[channel] = choice

        amp, inphase = results[choice[0]][choice[1]]
        audio, quality = detect(amp, inphase)
        return output_word(quality, choice[0], channel, audio)
