"""Reference model of the Faenza-OCR output stream, one output word per sample set."""

from dataclasses import dataclass

from model import carrier
from model import select

NUM_CHANNELS = 64
NUM_LANES = 4
NUM_SLOTS = 4


def pack_slot_freq(frequencies):
    return sum((frequency & 0xFFFF) << (16 * slot) for slot, frequency in enumerate(frequencies))


# fields and reset values of faenza_pkg::config_t
@dataclass
class Config:
    run_enable: int = 0
    hold: int = 0
    lane_enable: int = 0xF
    slot_enable: int = 0xFFFF
    lock_threshold: int = select.LOCK_THRESHOLD_RESET
    hyst_margin: int = select.HYST_MARGIN_RESET
    loop_kp_shift: int = carrier.DEFAULT_KP_SHIFT
    loop_ki_shift: int = carrier.DEFAULT_KI_SHIFT
    amp_ka_shift: int = carrier.DEFAULT_KA_SHIFT
    slot_freq: int = pack_slot_freq((-5120, -1707, 1707, 5120))

    def slot_frequency(self, slot):
        return (self.slot_freq >> (16 * slot)) & 0xFFFF

    def loop(self):
        return carrier.LoopConfig(self.loop_kp_shift, self.loop_ki_shift, self.amp_ka_shift)


def unpack_composite(word):
    return select.signed16(word >> 16), select.signed16(word)


def track_word(phase, freq, integ, amp):
    return (phase & 0xFFFF) << 48 | (freq & 0xFFFF) << 32 | (integ & 0xFFFF) << 16 | (amp & 0xFFFF)


class FaenzaModel:
    """Track memories and selection state of the core, advanced one sample set at a time.

    Track words are 64-bit integers in faenza_pkg::track_word_t layout, held as
    tracks[lane][channel][slot]. Composites are 32-bit {I, Q} words, one per lane.
    """

    def __init__(self, cfg=None):
        self.cfg = cfg if cfg is not None else Config()
        self.selector = select.Selector()
        self.tracks = [[[0] * NUM_SLOTS for _ in range(NUM_CHANNELS)] for _ in range(NUM_LANES)]
        self.reset_core()

    def reset_core(self):
        for lane in range(NUM_LANES):
            for channel in range(NUM_CHANNELS):
                for slot in range(NUM_SLOTS):
                    frequency = self.cfg.slot_frequency(slot)
                    self.tracks[lane][channel][slot] = track_word(0, frequency, 0, 0)
        self.selector.reset()

    def run_set(self, channel, composites, active_lanes):
        """Output word of one set, or None when every context of the set is invalid."""
        lanes = range(NUM_LANES)
        slots = range(NUM_SLOTS)
        active = [bool((active_lanes >> lane) & 1) for lane in lanes]
        inputs = [unpack_composite(composites[lane]) if active[lane] else (0, 0) for lane in lanes]
        valid = [[active[lane] and bool((self.cfg.slot_enable >> (NUM_SLOTS * lane + slot)) & 1) for slot in slots] for lane in lanes]
        tracks = [[carrier.TrackWord.unpack(self.tracks[lane][channel][slot]) for slot in slots] for lane in lanes]

        new_tracks, results = carrier.process_set(inputs, tracks, valid, self.cfg.loop())

        # invalid contexts write nothing back
        for lane in lanes:
            for slot in slots:
                if valid[lane][slot]:
                    self.tracks[lane][channel][slot] = new_tracks[lane][slot].pack()

        return self.selector.select(channel, results, active_lanes, self.cfg)

    def track_read(self, lane, channel, slot):
        return self.tracks[lane][channel][slot]

    def track_write(self, lane, channel, slot, word):
        self.tracks[lane][channel][slot] = word & 0xFFFF_FFFF_FFFF_FFFF
