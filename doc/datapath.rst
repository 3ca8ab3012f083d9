Carrier datapath
================

Each carrier pipeline (``carrier_pipe``) takes one carrier context a cycle.
The context's NCO phase selects a sine and cosine, the lane's sample is
derotated by them, and the derotated sample gives an amplitude error and a
phase error that update the slot's second-order loop. Pass 1 works on the raw
composite and hands its rebuilt carrier to the notch (``notch``), which keeps
a running cancelled composite per lane. Pass 2 works on the cancelled
composite plus its own pass-1 carrier, sends the result to selection and
writes the track word back. The Python model ``model/carrier.py`` is the
bit-exact reference for everything below.

Fixed-point formats
-------------------

All values are two's complement unless the table says unsigned. Amplitudes
and samples share one unit, the LSB of the composite, so a full-scale carrier
has an amplitude of 32767.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Meaning
   * - composite I, Q
     - 16
     - sample of one lane, ``{I, Q}`` in ``composite[31:0]``
   * - ``phase``
     - 16, unsigned
     - NCO phase after the last update, 65536 = one turn
   * - ``freq``
     - 16
     - NCO increment per sample, 1.46 Hz per LSB at 96 ksps
   * - ``integ``
     - 16, unsigned
     - fraction of the frequency, ``{freq, integ}`` is the 32-bit loop integrator
   * - ``amp``
     - 16, unsigned
     - carrier amplitude, kept in 0 to 32767
   * - theta
     - 16, unsigned
     - NCO phase of this sample, ``phase + freq``
   * - sine, cosine
     - 16
     - Q1.15, magnitude at most 32767
   * - y_i, y_q
     - 17
     - derotated sample, ``(x * exp(-j theta)) >> 15``, floor
   * - phase error e
     - 16
     - ``y_q * 2^(14 - lead(amp))``, saturated
   * - amplitude error
     - 18
     - ``y_i - amp``
   * - rebuilt carrier
     - 16
     - ``amp' * (cos theta, sin theta) / 2^15``, rounded half down
   * - cancelled composite
     - 18
     - composite less the carriers of the lane's valid slots. It wraps if the
       carriers of the lane's valid slots sum above 98,303.
   * - pass-2 input
     - 16
     - the cancelled composite plus the context's own pass-1 carrier, saturated
       to 16 bits

The sine table holds a quarter wave of 256 entries sampled at the middle of
each step, ``round(32767 * sin(pi/2 * (k + 0.5) / 256))``. Bits [15:14] of
theta pick the quadrant and bits [13:6] the entry. Because the entries sit at
mid-step, the second and fourth quadrants read the table backwards
(entry ``255 - k``) and no entry equals one. The negative half waves take the
one's complement of the magnitude, which costs no adder and biases the value
by half an LSB.

Loop
----

For one context with track word (phase, freq, integ, amp), sample x and the
gain shifts kp, ki and ka, the datapath computes the following. Here
``>>`` is an arithmetic shift and ``rs(v, k)`` is ``(v >> k) + bit k-1 of v``,
a right shift rounded half up (``rs(v, 0) = v``).

.. code-block:: text

   theta   = phase + freq
   y_i     = (x_i * cos + x_q * sin) >> 15
   y_q     = (x_q * cos - x_i * sin) >> 15
   e       = sat16(y_q << (14 - min(max(lead(amp), 6), 14)))
   amp'    = clamp(amp + rs(y_i - amp, ka), 0, 32767)
   phase'  = theta + rs(e, kp)
   {freq', integ'} = {freq, integ} + rs(e << 12, ki)
   carrier = -((2^14 - amp' * (cos, sin)) >> 15)

``lead(amp)`` is the position of the leading one. Normalizing by a power of
two avoids a divider and leaves the phase detector gain between 1 and 2 times
2^14 per radian. The floor at 6 caps the gain of a slot that has no carrier
yet (amplitude 0), which then acts as a saturating phase detector and still
pulls in. The proportional path goes to the phase and the integral path to
the 32-bit frequency, so the loop keeps 16 fractional bits of frequency and
locks without a dead zone. The frequency wraps at the sample rate like the
phase.

.. list-table::
   :header-rows: 1

   * - Shift
     - Default
     - Effect at the default
   * - ``kp_shift``
     - 7
     - with ``ki_shift`` gives a natural frequency of 150 to 210 Hz and damping 0.6 to 0.9
   * - ``ki_shift``
     - 10
     - integral gain ``(pi/2) * g / 2^14`` per sample, g in [1, 2) from the normalization
   * - ``ka_shift``
     - 8
     - amplitude time constant 256 samples (2.7 ms, 60 Hz corner)

The ``LOOP_GAIN`` reset value is therefore 0x00080A07. A smaller ``ka_shift``
follows low audio frequencies into the amplitude and so into the AGC
reference, and a larger one leaves a rounding dead zone of
``2^(ka_shift - 1)`` LSB on an unmodulated carrier.

The amplitude is in composite LSB, so ``LOCK_THRESHOLD`` compares against the
peak carrier amplitude. In the model a slot without a carrier stays below 600
with carriers of 4000 to 8000 on the lane, and we suggest a reset value of
1024 (0x0400, about -30 dBFS).

Running ``python3 model/carrier.py`` puts three carriers (-5 kHz at 8000,
+5 kHz at 6000, 0 Hz at 4000, 50% AM at 400 Hz, noise 20 LSB rms) on one lane
with slots started 300 to 500 Hz away. It prints the locked frequencies and
the notch depth of the fixed-point model next to the float reference
(``float_set``). The last quarter of 24,000 samples gives:

.. list-table::
   :header-rows: 1

   * - Carrier
     - Depth, fixed point
     - Depth, float
   * - -5 kHz
     - -56.1 dB
     - -56.0 dB
   * - +5 kHz
     - -42.5 dB
     - -42.6 dB
   * - 0 Hz
     - -38.0 dB
     - -38.9 dB

The rebuild uses the full 15-bit amplitude and 16-bit sine, so no depth is
lost to narrow operands. The depth is set by the amplitude following the AM.

Stages as built
---------------

A context issued in cycle t (``ctx_*`` valid in cycle t, read address at the
track memory) is worked on in stage k during cycle t + k.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - context registered
   * - 1
     - track word captured in ``track_q`` at the macro pins, no logic before the flops
   * - 2
     - lane select, theta, own carrier read from the notch store (pass 2)
   * - 3
     - sine table, quadrant, input sample (composite, or cancelled composite plus own carrier)
   * - 4
     - eight 16x8 partial products, sine and cosine split at the byte
   * - 5
     - sums to y_i and y_q, normalization shift from the amplitude
   * - 6
     - phase error, amplitude error shifted by ka (``amp_step_6``), saturated in-phase sample
   * - 7
     - new amplitude (add and clamp), phase and frequency steps, low half of the integrator
   * - 8
     - four 16x8 rebuild partial products, high half of the integrator, new phase
   * - 9
     - notch: carrier into the store, cancelled composite updated (pass 1)
   * - 10
     - ``result`` registered (pass 2)
   * - 11
     - write-back registered (pass 2)
   * - 12
     - ``wb_*`` at the track memory

Every 16x16 product is split at the byte of its sine or cosine operand, so a
stage holds at most a 16x8 product (a 16x9 signed one for the unsigned low
byte) and the partial products are summed in the next stage. The sample (stage
3) and the new amplitude (stage 7) are registered twice, once for the cosine
products and once, inverted, for the sine products, so each copy drives half
of the multiplier inputs. Synthesis would merge two identical flops. The
loop's 32-bit integrator is added in two halves in stages 7 and 8, because
pass 1 needs only the new amplitude by stage 8. The amplitude error is shifted
by ka in stage 6, a stage ahead of its add, so stage 7 holds only the add with
its rounding carry and the clamp on the amplitude path.

Notch and write-back timing
---------------------------

Pass-1 contexts of lane 2p are issued in cycles 0-3 and reach the notch in
cycles 9-12, those of lane 2p+1 in cycles 13-16. The cancelled composite of
lane 2p is therefore final at the end of cycle 12 and that of lane 2p+1 at the
end of cycle 16, ten cycles after the last read. The pass-2 contexts read it
in stage 3, cycles 13-16 and 17-20. Each pass-2 context reads its own carrier
from the store one cycle earlier, in stage 2, which is three cycles after the
pass-1 context of the same slot wrote it. If the first context of a set clears
the entry in that same cycle, the clear is forwarded into the read. The notch
keeps each carrier negated and rounded as
``floor((2^14 - amp' * cos) / 2^15)``, so a stage-9 update is one carry-save
sum of the running value, the two partial products and a constant.

A valid pass-1 context with no valid pass-1 context of the same lane in the
three cycles before it starts a new set for that lane. It then takes the
composite as its base and clears the other three store entries of the lane,
so a disabled or inactive slot contributes zero. We do not key on slot 0
because slot 0 may be disabled. The fields of an invalid context are never
used, so the scheduler may leave them at any value.

The composite is used in stage 3 of pass 1 (cycles 3-10) and in stage 9 of a
lane's first valid context (cycles 9-16), which the reader's composite, held
from cycle 3 until cycle 3 of the next set, covers. Each pipeline registers
its own copy of the gain shifts from the core's configuration copy.
``ka_shift`` is used in stage 6, and ``kp_shift`` and ``ki_shift`` are
registered once more and used in stage 7, so all three gains of a context
come from the configuration copy of the same cycle. A context in stage 6
during cycle c uses the gains that the configuration copy held in cycle c - 1.
The first context of a set reaches stage 6 in cycle 6, so a set uses the
gains that the copy held in cycle 5 when the copy does not change during the
set. A change during the set reaches its later contexts only.

.. list-table::
   :header-rows: 1

   * - Output
     - Valid in cycle
     - Lane 2p (frame cycle of next frame)
     - Lane 2p+1
   * - ``result``
     - t + 11
     - 3-6
     - 7-10
   * - ``wb_*``
     - t + 12
     - 4-7
     - 8-11

``wb_valid``, ``wb_lane_odd``, ``wb_addr`` and ``wb_data`` come from flops
and are valid during the write cycle itself. The scheduler must pass them to
the track memory pins in that cycle without another register, so the memory
writes at the edge that ends cycle t + 12. ``result.lane`` is
``2 * PIPE + lane_odd``.

Size and timing
---------------

These are estimates from the unit's own synthesis, not from the full design.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Flops
     - Area
   * - ORFS synthesis (``ABC_AREA = 1``)
     - 18,547
     - 1,983
     - 256,000 um2

The flop count is above the plan's 1,250. The track word and its updates are
carried from stage 2 to stage 11 (about 650 flops), the partial products of
stages 4 and 8 take 288, the sine and cosine carried to the rebuild 128, the
track capture 128, and the notch keeps 256 flops of carriers, 72 of
cancelled composites and 32 of the own carrier read for pass 2. The second
copies of the sample and the amplitude take 47. The run predates the move of
the ka shift into stage 6, which adds 9 flops a pipeline. The second copies
of ``kp_shift`` and ``ki_shift`` take 8 of them, and the registered amplitude
step is one bit wider than the error it replaces (19 bits against 18).

We check each stage after ORFS synthesis and global placement with estimated
parasitics, ideal clocks, a 7.142 ns period, 0.214 ns uncertainty and a 5%
late derate. The table gives the worst clock-to-data time of each stage,
including the clock-to-output time, wires and setup. One placement run varies
by about 0.2 ns from the next, so small differences are noise.

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoint
     - Time
   * - 2
     - ``theta_2``
     - 5.4 ns
   * - 3
     - ``sample_3``
     - 5.8 ns
   * - 4
     - partial products
     - 6.0 ns
   * - 5
     - ``y_i_5``, ``y_q_5``
     - 5.0 ns
   * - 6
     - ``amp_step_6``
     - not measured
   * - 7
     - ``amp_7``, from ``amp_step_6``
     - not measured
   * - 8
     - rebuild partial products
     - 5.8 ns
   * - 9
     - notch store and cancelled composite
     - 5.8 ns

Every stage meets setup, but stages 3, 4, 7, 8 and 9 are still above the
5.5 ns of logic we aim for. After global routing the stage-7 paths were the
worst of the design, because the gain shifts came straight from the core's
configuration copy across the die. The pipeline now registers its own copy of
the gains, which moves that wire into a cycle of its own.

The amplitude update still missed setup at the slow corner at sign-off of run
``wire_model``, by 0.342 ns in pipeline 1 and 0.084 ns in pipeline 0 (on
``amp_inverted_7``). Its path ran from ``ka_shift_q`` through the 19-bit
shift, the 20-bit add and the clamp, about 40 gate levels with no long wire.
We therefore moved the ka shift into stage 6, which now registers the 19-bit
step in place of the 18-bit error (Design review, Findings of the
implementation, IF-3). Every output keeps its cycle and its value, and only
the gain timing above changed with it. Before the move, stage 6 ended at
``amp_error_6`` in 4.4 ns and stage 7 at ``amp_7``, from the gain shift, in
6.0 ns. Rows 6 and 7 will be filled in from the next placement run. Note that
the stage-6 amplitude path had only 0.424 ns of slack at sign-off and the
shift lengthens it, so the ``y_i_5`` nets that feed the subtract must be
repaired in layout to keep stage 6 from missing instead.

Verification
------------

The unit testbench in ``tests/unit/carrier_pipe`` runs the frame schedule
with its own track memory model for 400 sets and compares every write-back
and result bit for bit against vectors that ``generate_vectors.py`` writes
from the model. It also checks that each write-back lands in its write slot
and each result in its cycle. Channels 0-2 carry real carriers near lock and
channels 3-5 random words and samples, including full-scale values, with
random gains, random slot enables and inactive lanes. Invalid contexts carry
random fields and the track memory returns random data when it is not read.
The gains change in cycle 5 of every set. With sets back to back, the last
context of a set (issued in cycle 17) is in stage 6 in cycle 5 of the next
set, so cycle 5 is the only cycle in which a change gives each set its own
gains.
Run it with ``make -C tests/unit/carrier_pipe``.
