Selection and output
====================

The selection unit (``carrier_select``) takes the pass-2 results of both
carrier pipelines, picks one carrier for the channel, demodulates it and puts
the output word into the audio queue. It has three parts: the choice logic
with its per-channel store of kept carriers, the AM detector
(``am_detector`` with ``reciprocal_table``) and the queue (``audio_queue``).
The bit-exact model is ``model/select.py``, and ``model/faenza_ocr.py`` wraps
it with the carrier datapath into the model of the whole output stream.

Result window
-------------

Each pipeline delivers the results of one set on eight consecutive cycles,
lane 2p then lane 2p+1, slots 0 to 3, and both pipelines use the same cycles.
Invalid contexts give ``valid`` low. We do not rely on the cycle in which
results arrive, nor on their order. The first cycle with a valid result on
either bus opens a window of eight cycles, and every result of the set falls
inside it, because a set's results span eight cycles from its first result
cycle. The channel of the set is taken from that first valid result. Sets come
at least 18 cycles apart, so the window of one set has closed before the
first result of the next.

A set in which no context is valid (no active lane with an enabled slot) gives
no result and so no output word. A set with valid results but no locked
carrier gives a word with quality 0.

The lock test uses ``active_lanes``, ``cfg_slot_enable`` and
``cfg_lock_threshold`` in the cycle after each result arrives, and
``cfg_hyst_margin`` in the cycle after the window closes. Configuration is
expected to change between sets. A change while a set is in the unit may
apply to part of it.

Choice and hysteresis
---------------------

A result's amplitude is amp' of its pass-2 update. The lock test, the choice
and the detector below all use it.

A result counts as locked when it is valid, its lane is active, its slot is
enabled (``cfg_slot_enable`` bit 4 x lane + slot) and its amplitude is above
``LOCK_THRESHOLD``. The reset value of ``LOCK_THRESHOLD`` is 1024 (0x0400),
about 30 dB under a full-scale carrier (32767). In the carrier model with the reset loop
gains and noise of 200 rms on each of I and Q, empty slots stay under 31.

For every channel we keep the carrier chosen last time (valid, lane, slot).
Among the locked results the strongest is the one with the largest amplitude,
ties going to the lower lane and then the lower slot. Then:

* If the kept carrier is locked in this set, it stays chosen unless the
  strongest carrier's amplitude exceeds ``kept + ((kept * HYST_MARGIN) >> 8)``.
* Otherwise (nothing kept yet, or the kept carrier is not locked) the
  strongest carrier is chosen.
* With no locked carrier nothing is chosen and the kept entry is unchanged.

For example, with ``HYST_MARGIN`` at 48 and a kept carrier at 10000, the
limit is 10000 + 1875 = 11875. A rival at 11875 leaves the choice where it
is, and a rival at 11876 takes over. Two carriers within 0.5 dB of each other
therefore never swap (DR-5). The kept entries are cleared by reset.

AM detection and AGC
--------------------

The audio is the in-phase sample less the carrier amplitude, divided by that
amplitude, in Q2.14. A full-scale sine modulation at 100% depth gives peaks of
+-16384, and the format has 6 dB of headroom for overmodulation and noise.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ``amp``
     - unsigned 16 bits, scale of the composite I and Q
   * - ``inphase``
     - signed 16 bits, same scale
   * - audio
     - signed 16 bits, 16384 = the carrier amplitude

The arithmetic, which the model follows bit for bit:

1. ``shift`` is the number of leading zeros of ``amp`` (a locked amplitude is
   at least 1) and ``normal = amp << shift``, so bit 15 of ``normal`` is set.
2. The reciprocal ``r`` of the mantissa comes from a 64-entry table indexed by
   ``normal[14:9]``. Entry i holds 256 / (1 + (i + 0.5) / 64), rounded, which
   runs from 254 down to 129.
3. ``d = (inphase - amp) << shift``, held in 18 bits. It is clamped to the
   18-bit range when the shift overflows, which happens only when the audio
   saturates anyway, since a clamped value times 129 / 512 is beyond 16 bits.
4. ``audio = (d * r) >> 9``, rounded toward minus infinity and saturated to
   16 bits.

The gain error of the table is under 0.08 dB. For example, ``amp`` = 1000 and
``inphase`` = 1500 give ``shift`` = 6, ``normal`` = 64000, index 61,
``r`` = 131, ``d`` = 32000 and audio = 8187 against an exact 8192.

Quality byte
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7
     - 1 when a carrier is locked
   * - 6:3
     - ``15 - shift``, the position of the leading one of ``amp``
   * - 2:0
     - ``normal[14:12]``, the next three bits of ``amp``

Bits 6:0 are the carrier level on a log scale with 8 steps per octave, so one
step is about 0.75 dB. With no locked carrier the whole byte is 0, and so are
the lane field and the audio.

Output queue
------------

The queue holds eight words. Entry 0 drives ``aud_data`` straight from its
flops and ``aud_valid`` is its fill flag, so both are registered and hold
still until ``aud_ready`` takes the word. When the head leaves, the other
entries move down by one. A new word is dropped when eight words are waiting
and none leaves in the same cycle. ``ev_drop`` then pulses for one cycle, one
cycle after the dropped word arrived. Reset empties the queue, and
``aud_valid`` is low while ``rst_n`` is low.

Timing as built
---------------

The table counts cycles from the first cycle of the window, which is the
cycle after the first valid result is on ``result``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0 to 7
     - lock test, strongest locked carrier per pipeline, kept carrier caught
   * - 8
     - strongest of both pipelines, ``kept * HYST_MARGIN`` in two partial products
   * - 9
     - margin, strongest minus kept
   * - 10
     - keep or move, kept entry written
   * - 11
     - difference, leading zeros, reciprocal, quality
   * - 12
     - shifted and clamped difference
   * - 13
     - two partial products of the audio
   * - 14
     - sum, saturation, word into the queue

So ``aud_valid`` rises 16 cycles after the first valid result when the queue
is empty. The registers of one set are not held against the next. Every one
is read by cycle 10 of its window, and windows open at least 11 cycles apart
(sets 18 cycles apart, a window at most 7 cycles into its set). The kept
entry written in cycle 10 can meet the lookup for the next set's first result,
which happens only when a channel comes straight back, and the lookup takes
the written entry in that case. The lookup is registered beside the incoming
result, so the 64-entry read is off the window's critical path.

Synthesis with Yosys and ABC on the slow corner (1.08 V, 125 C), before
placement, gives these sizes. The 64-entry store (320 flops) and the queue
(265 flops) are more than half of the flops.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Flops
   * - ``carrier_select`` in total
     - 5,968
     - 1,053
   * - ``am_detector`` with ``reciprocal_table``
     - 1,465
     - 106
   * - ``audio_queue``
     - 1,073
     - 265

With buffering by ``repair_design`` and no wires, the latest path between
flops arrives 5.1 ns after the clock edge, in the partial products of the
audio. The latest from an input is the ``HYST_MARGIN`` product, 4.7 ns after
a 1 ns input delay, and ``aud_ready`` reaches its flops 1.4 ns after its
3.2 ns input delay. These figures leave about 1 ns for wires and placement.
