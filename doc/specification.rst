=====================================
Readout discriminator: specification
=====================================

The image reads a dual 12-bit ADC that delivers baseband I and Q at 250 MSPS,
mixes out eight readout tones, decimates each tone by eight and projects every
qubit against a complex kernel that spans all eight tone streams. A three-level
linear discriminant turns each qubit's complex feature into a state. For every
shot the state word goes to the pulse sequencer over a fixed-latency LVDS link,
the features go to the host over gigabit Ethernet, valid shots are added to
per-qubit IQ histograms and, on request, the decimated traces of labeled shots
are stored in SDRAM. The device is an LFE5U-85F, speed grade 8, in the CABGA554
package.

This document gives the numbers that the RTL, the reference model and the
testbenches share. What is seen at the pins and registers is in the interface
specification, and every fault found in the plan is in the design review.
Figures that are not measured yet are marked "to be measured".

Clocks
======

The datapath runs on the ADC's own divided clock, so the sample stream never
crosses a clock boundary on its way to the features. Everything that must keep
working when the ADC clock is lost (answering the sequencer, Ethernet, SDRAM,
registers) runs on the local PLL.

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 40

   * - Clock
     - Source
     - Frequency
     - Logic
   * - ``adc_eclk``
     - ``adc_dco`` on PCLKT6_0, ECLKSYNCB
     - 250 MHz
     - IDDRX2F gearing only
   * - ``dsp_clk``
     - CLKDIVF of ``adc_eclk``, divide by 2
     - 125 MHz
     - capture, downconverters, kernels, discriminators, histograms,
       snapshot and trace writes, DSP shot sequencer
   * - ``sys_clk``
     - EHXPLLL CLKOP from ``clk_50m`` (VCO 500 MHz, divide by 4)
     - 125 MHz
     - shot control, sequencer link, clock monitor, RGMII transmit,
       feature packetizer
   * - ``sdram_clk``
     - EHXPLLL CLKOS, divide by 5, and CLKOS2 with a phase shift for read
       capture
     - 100 MHz
     - SDRAM controller, trace drain
   * - ``ctl_clk``
     - EHXPLLL CLKOS3, divide by 10
     - 50 MHz
     - register bus, settings transfer, ADC SPI, flash SPI
   * - ``rx_clk``
     - ``rgmii_rxc`` on a PCLK pin of the top side
     - 125 MHz
     - RGMII receive

The IDDRX2F primitives of the capture take ``dsp_clk`` itself as their
SCLK, and the capture hands samples to the downconverters on the same net. No
unit uses a second copy of a divided clock, so every port on ``dsp_clk`` sees
the CLKDIVF output and its phase. The SDRAM read capture is the one port that
uses a shifted copy (CLKOS2), and only inside the SDRAM controller.

``sys_clk`` and ``dsp_clk`` have the same nominal frequency. When the board's
clock generator is locked to the ADC reference (an assumption, see `Board
assumptions`_) their phase is fixed, and the sequencer link has a fixed latency.
The design must still work, without the fixed-latency guarantee, when the two
differ by up to ±100 ppm, and the testbench runs that case.

The PLL divides the 50 MHz reference by 2 before its phase detector and feeds
back CLKOP divided by 5, so its 25 MHz comparison can start on either of two
reference edges. After each lock ``sys_clk`` therefore takes one of two phases
4 ns apart against the ADC's sample grid. The trigger-to-frame time at the pins
is fixed while the PLL stays locked, and it can differ by 4 ns after a relock.
The sequencer's receiver follows the forwarded clock, so only its trigger-to-
answer budget sees the 4 ns.

Data formats
============

Rounding is ``rnd_shr(x, s) = (x + 2^(s-1)) >> s`` with an arithmetic shift
(round half up) for ``s >= 1``, and ``rnd_shr(x, 0) = x``. ``sat16`` clamps to
[-32768, 32767]. Every width below is two's complement unless it says
otherwise. The model and the RTL must agree bit for bit on every row.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Stage
     - Width
     - Definition
   * - ADC sample
     - 12 bits I, 12 bits Q
     - Sample ``n`` counts ADC samples. ``dsp_clk`` cycle ``c`` carries
       samples ``2c`` (index 0, even) and ``2c+1`` (index 1, odd).
   * - NCO phase
     - 32 bits, unsigned, wraps
     - ``p(n) = (POFF + (n - W) * FTW) mod 2^32`` for ``n >= W - 24``, one
       FTW and POFF per tone and bank.
   * - NCO table address
     - 10 bits
     - ``p[31:22]``
   * - NCO amplitude
     - 16 bits
     - ``COS[k] = floor(32767 cos(2 pi k / 1024) + 0.5)``, ``SIN[k]``
       likewise.
   * - Mixer output
     - 16 bits re, 16 bits im
     - ``mre = rnd_shr(I*C + Q*S, 12)``, ``mim = rnd_shr(Q*C - I*S, 12)``,
       which is ``x * conj(exp(j phi))``. The RTL uses a three-multiplier
       form with the same integer result.
   * - Decimator integrators
     - 26 bits, wrapping
     - Third-order CIC, R = 8, M = 1, two samples per cycle.
   * - Decimated sample
     - 16 bits I, 16 bits Q
     - ``d_t[m] = sat16(rnd_shr(sum_k h[k] * mix_t(E_m - k), 10))`` for
       ``k = 0..21``, ``E_m = W + 8m + 7``, with
       ``h = [1, 3, 6, 10, 15, 21, 28, 36, 42, 46, 48, 48, 46, 42, 36, 28,
       21, 15, 10, 6, 3, 1]``.
   * - Kernel weight
     - 16 bits re, 16 bits im
     - ``w_q[m][t]``, one per qubit, decimated sample, tone and bank.
   * - Kernel accumulator
     - 44 bits re, 44 bits im
     - ``F_q = sum_m sum_t w_q[m][t] * d_t[m]``, exact.
   * - Feature
     - 16 bits fI, 16 bits fQ
     - ``fI = sat16(rnd_shr(Re F, S))``, ``fQ`` likewise, with
       ``FEATURE_SHIFT`` S = 0..31 per qubit and bank. The qubit's
       saturation flag is set if either part was clamped.
   * - Discriminant coefficients
     - A1, B1, A2, B2 16 bits, C1, C2 32 bits
     - ``g1 = A1*fI + B1*fQ + C1``, ``g2 = A2*fI + B2*fQ + C2``,
       ``s = g1 + g2``, all exact.
   * - State code
     - 2 bits
     - 2 if ``g2 >= 0`` and ``s >= 0``, else 1 if ``g1 >= 0``, else 0.
       Code 3 means invalid.
   * - State word
     - 16 bits
     - Qubit ``q`` in bits ``[2q+1:2q]``.
   * - Histogram bin
     - 12-bit address, 32-bit count
     - ``ibin = {~fI[15], fI[14:10]}``, ``qbin = {~fQ[15], fQ[14:10]}``,
       address ``qbin*64 + ibin``. Counters saturate at ``2^32 - 1``. Valid
       shots only.
   * - Trace word
     - 32 bits
     - ``{I[15:0], Q[15:0]}`` of one decimated sample. A trace is 64
       samples x 8 tones in sample-major order (word ``m*8 + t``), 2 KB.

``g1`` is the score of state 1 against state 0 and ``g2`` the score of state 2
against state 1, so the rule above is the argmax of three linear discriminant
scores. Ties go to the higher state.

Widths and headroom
-------------------

The widths follow from the full ranges of the inputs.

* Mixer. ``|I*C + Q*S|`` is at most ``sqrt(I^2 + Q^2) * sqrt(C^2 + S^2)``,
  which is below ``2048 * sqrt(2) * 32767.5 = 9.49e7``. After the 12-bit
  shift the magnitude stays below 23,171, so the 16-bit output never
  overflows. The three-multiplier form needs ``C + S`` and ``C - S`` (17 bits)
  times a 12-bit sample and ``I + Q`` (13 bits) times a 16-bit amplitude, which
  all fit the 18 x 18 multiplier.
* Decimator. The taps sum to 512, so the filter has a DC gain of 512 / 1024 =
  1/2 and a decimated sample is at most 11,586 in magnitude. ``sat16`` never
  acts on legal mixer outputs. The largest comb output is
  ``512 * 2^15 = 2^24``, so 26 wrapping bits carry it with a bit to spare.
* Kernel. Per product the real part ``wr*dr - wi*di`` lies within
  ``[-2^31 + 2^15, 2^31 - 2^15]``, but the imaginary part ``wr*di + wi*dr``
  reaches ``+2^31`` when all four values are -32768. A window has at most
  ``64 * 8 = 512`` products, so the sum reaches ``2^40`` and needs 42 bits.
  The accumulators keep 44 bits, two more than needed. Because the sum is
  exact modulo ``2^44``, the three-multiplier partial products may be added
  in any order.
* Discriminator. ``A1*fI + B1*fQ`` lies within ``[-2^31 + 2^16, 2^31]`` and C
  adds at most ``2^31``, so ``g1`` and ``g2`` fit 33 bits and ``s`` fits 34.
  The score outputs carry 35 bits for the later confidence margin.
* Histogram. One bin at 400,000 valid shots per second reaches ``2^32 - 1``
  after 10,737 s (about 3 h), where it saturates.

Units and ports
===============

Every unit on ``dsp_clk`` is a pipeline with a fixed latency and no stall. A
datapath tag travels with every decimated sample, then with the feature, then
with the state:

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Tag field
     - Bits
     - Meaning
   * - ``slot``
     - 1
     - Entry of the DSP shot sequencer's two-entry shot table.
   * - ``bank``
     - 1
     - Register bank of this shot. Every stage selects its settings by this
       bit, never by a global bank signal.
   * - ``first``
     - 1
     - First decimated sample of the window (m = 0).
   * - ``last``
     - 1
     - Last decimated sample of the window (m = L-1).
   * - ``index``
     - 6
     - m

The tag type ``tag_t`` (10 bits) and the sizes ``NUM_TONES = 8``,
``NUM_QUBITS = 8``, ``MAX_WINDOW = 64``, ``FILTER_SPAN = 24`` and
``MIN_DELAY = 64`` are in the shared package (``rtl/qrd_pkg.sv``).

Tone downconverter (``ddc_tone``)
---------------------------------

One per tone, on ``dsp_clk``. It holds the NCO, the sine and cosine tables,
the mixer for two samples a cycle and the decimation filter. Its latency from
the sample inputs to ``out_valid`` is fixed and stated in the module header.

.. list-table::
   :header-rows: 1
   :widths: 24 8 16 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - ``dsp_clk``, ``rst_dsp``
   * - ``sample_i``, ``sample_q``
     - in
     - 2 x 12
     - Samples ``2c`` ([0]) and ``2c+1`` ([1])
   * - ``ftw``, ``poff``
     - in
     - 2 x 32
     - Both banks' settings, static between writes
   * - ``nco_load``
     - in
     - 1
     - This cycle contains sample ``W - 24``
   * - ``nco_load_odd``
     - in
     - 1
     - ``W - 24`` is the odd sample of the cycle
   * - ``nco_load_bank``
     - in
     - 1
     - Bank whose FTW and POFF are loaded
   * - ``dec_strobe``
     - in
     - 1
     - This cycle contains a strobe sample ``E_m``
   * - ``dec_strobe_odd``
     - in
     - 1
     - ``E_m`` is the odd sample of the cycle
   * - ``dec_tag``, ``dec_tag_valid``
     - in
     - 10, 1
     - Tag of the strobe. ``dec_tag_valid`` is 0 for the three priming
       strobes (m = -3, -2, -1).
   * - ``out_valid``, ``out_i``, ``out_q``, ``out_tag``
     - out
     - 1, 16, 16, 10
     - Decimated sample and its tag

The table address truncates the phase, so FTW and POFF on multiples of
``2^22`` give every sample an exact table phase. Other values are legal and
add a phase error of up to one table step (0.35°). The model's tones, at odd
multiples of 15.625 MHz from -109.375 to 109.375 MHz, have FTW on multiples of
``2^28``, and the model keeps POFF on the ``2^22`` grid (design review,
finding 31).

At the load cycle the even-sample phase is ``POFF - 24*FTW`` when ``W - 24``
is even and ``POFF - 25*FTW`` when it is odd (the even sample of that cycle
then lies outside the shot). Between shots the NCO keeps running. The filter
reaches 21 samples back from its strobe, so the first decimated sample depends
on samples from ``W - 14`` on. The 24-sample span rounds this up to whole
cycles and contains the first priming strobe at ``W - 17``.

Kernel integrator (``kernel_integrator``)
-----------------------------------------

One per qubit, on ``dsp_clk`` with a write port on ``ctl_clk``. It takes two
tones a cycle over four cycles with a three-multiplier complex
multiply-accumulate, so one decimated sample of all eight tones (one every four
cycles) is absorbed before the next arrives. Two 512 x 36 EBRs hold both
banks' weights. The pair gives two complex weights (64 bits) a cycle, and the
EBR address is ``{bank, m[5:0], tone pair[1:0]}``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 16 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - ``dsp_clk``, ``rst_dsp``
   * - ``in_valid``, ``in_tag``
     - in
     - 1, 10
     - One decimated sample of all tones
   * - ``in_i``, ``in_q``
     - in
     - 8 x 16
     - Decimated samples of tones 0 to 7
   * - ``next_bank``
     - in
     - 1
     - Bank of the next window, valid from its NCO load, used only to
       prefetch the weights of m = 0
   * - ``feature_shift``
     - in
     - 2 x 5
     - S for both banks
   * - ``wr_clk``, ``wr_en``
     - in
     - 1
     - ``ctl_clk`` write port
   * - ``wr_addr``
     - in
     - 10
     - ``{bank, m[5:0], tone[2:0]}``
   * - ``wr_data``
     - in
     - 32
     - ``{re[15:0], im[15:0]}``
   * - ``feat_valid``, ``feat_i``, ``feat_q``
     - out
     - 1, 16, 16
     - One feature per window, after its last sample
   * - ``feat_sat``, ``feat_tag``
     - out
     - 1, 10
     - Saturation flag and the tag of the last sample

Discriminator (``discriminator``)
---------------------------------

One per qubit, on ``dsp_clk``. Two multipliers are shared over the two linear
functions, so the four products take two cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 8 16 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - ``dsp_clk``, ``rst_dsp``
   * - ``feat_valid``, ``feat_i``, ``feat_q``, ``feat_tag``
     - in
     - 1, 16, 16, 10
     - Feature from the kernel integrator
   * - ``a1``, ``b1``, ``a2``, ``b2``
     - in
     - 2 x 16
     - Both banks
   * - ``c1``, ``c2``
     - in
     - 2 x 32
     - Both banks
   * - ``state_valid``, ``state``, ``state_tag``
     - out
     - 1, 2, 10
     - Decision and tag
   * - ``score1``, ``score2``
     - out
     - 35 each
     - ``g1`` and ``g2`` for the later confidence margin

ADC capture (``adc_capture``) and clock monitor (``clock_monitor``)
-------------------------------------------------------------------

The capture places a DELAYF and an IDDRX2F on each of the 12 data lanes, the
frame lane and the trigger lane, aligns the lanes, checks the frame lane every
cycle, runs training and the periodic pattern check and keeps a Gray-coded
progress count. Its outputs are on ``dsp_clk``:

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sample_i``, ``sample_q``
     - out
     - 2 x 12
     - Aligned samples
   * - ``sample_good``
     - out
     - 1
     - The samples of this cycle are aligned and come from normal data
   * - ``trigger_hit``, ``trigger_odd``
     - out
     - 1, 1
     - A trigger sample lies in this cycle, and it is the odd one
   * - ``aligned``, ``training``
     - out
     - 1, 1
     - Status
   * - ``frame_error``, ``retrain``
     - out
     - 1, 1
     - Pulses
   * - ``progress_gray``
     - out
     - 4
     - Gray count of ``dsp_clk`` cycles, read by the clock monitor
   * - ``pattern_check_fail``
     - out
     - 1
     - Pulse, a periodic check found a mismatch
   * - ``retrain_request``, ``pattern_check_enable``, ``pattern_interval``
     - in
     - 1, 1, 32
     - From the registers (``CONTROL``, ``PATTERN_INTERVAL``)
   * - ``pattern_request``, ``pattern_select``, ``pattern_ack``
     - out, out, in
     - 1, 1, 1
     - Handshake with the ADC SPI master on ``ctl_clk`` (select 1 for the
       test pattern, 0 for normal data)

The clock monitor runs on ``sys_clk`` and samples ``progress_gray`` through
two flops, so a sampled count is exact or one count late. It tracks how far the
count falls behind ``sys_clk`` against a slowly following baseline. A deficit
of two counts is a stall (a pulse). Eight samples without progress (64 ns), or a
count more than 8 away from 125 over a microsecond, declare the clock lost (a
level, which asserts ``rst_dsp``). After 1,250 cycles (10 µs) of clean progress
the loss is lifted. The monitor is reset only by the PLL lock and starts in the
lost state, so the DSP side waits for 10 µs of good clock after power-up.

Clock monitor (``clock_monitor``)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sys_clk``, ``rst_monitor``
     - in
     - 1
     - ``sys_clk`` and a reset from the PLL lock only
   * - ``progress_gray``
     - in
     - 4
     - Gray count from the capture
   * - ``stall``
     - out
     - 1
     - Pulse, two or more ``dsp_clk`` cycles missing
   * - ``lost``
     - out
     - 1
     - Level, ADC clock lost. Asserts ``rst_dsp``.
   * - ``recovered``
     - out
     - 1
     - Pulse, 10 µs of clean progress after a loss

DSP shot sequencer (``dsp_shot_sequencer``)
-------------------------------------------

The sequencer queues captured triggers, pairs them with descriptors, applies
the spacing rule, loads the NCOs, issues the decimation strobes with their tags
and returns one result bundle per window, all on ``dsp_clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``trigger_hit``, ``trigger_odd``
     - in
     - 1, 1
     - From the capture
   * - ``sample_count``
     - in
     - 32
     - Cycle count of the samples, from ``rst_dsp``
   * - ``sample_good``
     - in
     - 1
     - From the capture
   * - ``desc_toggle``, ``desc_data``
     - in
     - 1, 2 x 49
     - Descriptors, bundled data with a toggle and two buffers
   * - ``window_delay``, ``window_length``
     - in
     - 2 x 16, 2 x 7
     - Both banks
   * - ``nco_load``, ``nco_load_odd``, ``nco_load_bank``
     - out
     - 1 each
     - To every ``ddc_tone``
   * - ``dec_strobe``, ``dec_strobe_odd``, ``dec_tag``, ``dec_tag_valid``
     - out
     - 1, 1, 10, 1
     - To every ``ddc_tone``
   * - ``next_bank``
     - out
     - 1
     - To every ``kernel_integrator``
   * - ``feat_valid``, ``feat_tag``, ``feat_i``, ``feat_q``, ``feat_sat``
     - in
     - 1, 10, 8 x 16, 8 x 16, 8
     - From the kernel integrators
   * - ``state_valid``, ``state_tag``, ``state``
     - in
     - 1, 10, 8 x 2
     - From the discriminators
   * - ``result_toggle``, ``result_data``
     - out
     - 1, 297
     - Result bundle to shot control
   * - ``pairing_errors_gray``, ``spacing_errors_gray``
     - out
     - 32 each
     - Counters in Gray code

Shot control (``shot_control``) and sequencer link (``sequencer_link``)
-----------------------------------------------------------------------

Shot control owns every shot on ``sys_clk``, and the link turns each frame
request into four cycles of ODDR inputs. Their behaviour is given in `Shot
flow`_ and the frame in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``trigger_sync``
     - in
     - 1
     - ``seq_trigger`` after the input flop and two synchronizer flops
   * - ``answer_latency``
     - in
     - 2 x 16
     - Both banks
   * - ``swap_request``, ``swap_target``
     - in
     - 1, 1
     - From the sys settings channel
   * - ``monitor_stall``, ``monitor_loss``
     - in
     - 1, 1
     - From the clock monitor
   * - ``dsp_in_reset``
     - in
     - 1
     - ``rst_dsp`` level, synchronized inside
   * - ``desc_toggle``, ``desc_data``
     - out
     - 1, 2 x 49
     - Descriptors
   * - ``result_toggle``, ``result_data``
     - in
     - 1, 297
     - Results
   * - ``frame_valid``, ``frame_overrun``, ``frame_shot``, ``frame_states``
     - out
     - 1, 1, 16, 16
     - Frame request to the link, one cycle before ``T_ans``
   * - ``status_req``, ``status_data``, ``status_ack``
     - out, out, in
     - 1, 11, 1
     - Bank status to the register core, four-phase
   * - ``active_bank``, ``swap_pending``, ``swap_draining``
     - out
     - 1 each
     - Bank state
   * - eight counters (``*_gray``)
     - out
     - 32 each
     - Triggers, valid and invalid answers, late and stale results, overruns, clock losses, stalls
   * - ``link_d0``, ``link_d1`` (link)
     - out
     - 5, 5
     - ODDRX1F inputs, first and second bit-time of each cycle
   * - ``frame_ready`` (link)
     - out
     - 1
     - A new frame may start

The register core (``register_core``, ``ctl_clk``) serves the register bus of
the interface specification and forwards settings over one four-phase channel
to each of ``dsp_clk`` and ``sys_clk``.

Histogram (``histogram``)
-------------------------

One per qubit, with the update port on ``dsp_clk`` and the host port on
``ctl_clk``. It is built but not yet wired to the register map.

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - ``dsp_clk``, ``rst_dsp``
   * - ``shot_valid``, ``feat_i``, ``feat_q``
     - in
     - 1, 16, 16
     - Feature of a valid shot, at most one every 2 cycles
   * - ``host_clk``, ``host_rst``
     - in
     - 1
     - ``ctl_clk``, ``rst_ctl``
   * - ``host_valid``, ``host_clear``, ``host_addr``
     - in
     - 1, 1, 12
     - Read or clear of one bin
   * - ``host_ready``, ``host_rdata``
     - out
     - 1, 32
     - Read data, one cycle later

Shot flow
=========

Trigger capture
---------------

The sequencer's trigger is fanned out on the board to two LVDS pairs. The copy
in bank 6 (``adc_trigger``) is sampled by the capture like a data lane, on
``adc_eclk`` behind a DELAYF. Each ADC sample has two bit slots and only slot 0
is used: the trigger sample ``s`` is the first sample whose slot-0 bit is high
while the previous sample's slot-0 bit was low. A trigger that rises in slot 1
of sample ``n`` therefore gives ``s = n + 1``.

The copy in bank 3 (``seq_trigger``) passes an input flop and a two-flop
synchronizer on ``sys_clk``. ``T_trig`` is the ``sys_clk`` cycle in which the
rising edge is registered. This copy keeps working while the ADC clock is
lost. A trigger less than 4 ``sys_clk`` cycles after the previous accepted
trigger is discarded, counted and reported with the overrun flag of the next
link frame.

Descriptor and pairing
----------------------

For every accepted trigger shot control assigns a descriptor and sends it to
the DSP side as bundled data with a toggle:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - ``shot``
     - 16
     - Shot number, counting from 0 after ``rst_sys``
   * - ``bank``
     - 1
     - Active bank at this trigger, after any swap applied at it
   * - ``trace_en``
     - 1
     - Trace this shot (0 until the trace unit exists)
   * - ``trace_slot``
     - 15
     - SDRAM slot of the trace
   * - ``label``
     - 16
     - Trace label from the host's request

The DSP side keeps captured triggers in a queue of 8 entries. In the RTL the
oldest unpaired trigger pairs with the oldest descriptor if the descriptor
arrived between 4 cycles before and 16 cycles after the trigger's capture
cycle. The Murphi model of the shot protocol shows that this window can pair a
descriptor with the wrong trigger when the two sides disagree about a trigger
near the 4-cycle spacing limit, and it passes only with the DSP side
discarding triggers closer than 8 samples like shot control and a descriptor
pairing only with the trigger captured in the 4-cycle slot in which it was
sent (design review, finding 27).
Descriptors cross through a two-entry buffer. Unpaired triggers and
descriptors are dropped and counted as pairing errors, and so is a trigger
that finds the queue full. An unpaired trigger gives no result, so shot
control answers it invalid at its answer time.

The descriptor normally arrives about 8 cycles after the trigger sample (3
cycles to ``T_trig``, one to send, 3 to cross), well inside the tolerance. The
tolerance still ends close to the earliest NCO load, 20 cycles after the
trigger sample with ``WINDOW_DELAY`` = 0. A paired shot whose NCO load is less
than 2 cycles ahead when it reaches the head of the queue is dropped and
counted as a pairing error, so a slow descriptor makes its shot invalid and
never a late load.

Window, bank switch and NCO load
--------------------------------

For a paired shot the window starts at ``W = s + 64 + WINDOW_DELAY`` (samples,
``WINDOW_DELAY`` from the shot's bank, 0 to 65535) and covers ``WINDOW_LENGTH``
L = 1 to 64 decimated samples (the sequencer takes 0 as 1 and values above 64
as 64), that is ADC samples ``W`` to ``W + 8L - 1``. The
fixed 64 samples (256 ns) cover the descriptor crossing and the filter span.
One filter span (24 samples, 12 cycles) before the window, at sample
``W - 24``, the sequencer loads every NCO with the shot's bank and phase. The
decimation strobes follow at ``E_m = W + 8m + 7`` for m = -3 to L-1, the first
three only priming the combs.

The validity interval of a shot is ``W - 24`` to ``W + 8L - 1``. A shot is
valid exactly when it was paired, it meets the spacing rule, and
``sample_good`` was 1 for every sample of its validity interval.

Spacing rule
^^^^^^^^^^^^

A shot is invalid if ``W - 24 <= W_prev + 8 L_prev - 1``, where ``W_prev`` and
``L_prev`` belong to the previous accepted shot. Its span would otherwise mix
the previous window's samples at a jumped phase. Two shots of one bank must
therefore be at least ``8L + 24`` samples apart. At a shot every 625 samples
(2.5 µs) and L = 64 that is 536 samples, so 89 samples (356 ns) remain
whatever the delay. Between banks with different delays the condition reads
``WINDOW_DELAY_prev - WINDOW_DELAY_next <= (s_next - s_prev) - 8 L_prev - 24``.

Worked example (bank 0, ``WINDOW_DELAY`` = 100, L = 64, trigger at
``s = 1000``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - Sample
     - ``dsp_clk`` cycle
   * - Trigger sample
     - 1000
     - 500
   * - NCO load, bank switch (``W - 24``, even)
     - 1140
     - 570
   * - First priming strobe (``E_-3``)
     - 1147
     - 573
   * - Window start ``W``
     - 1164
     - 582
   * - First decimated sample (``E_0``)
     - 1171
     - 585
   * - Last window sample (``E_63``)
     - 1675
     - 837
   * - Next trigger 2.5 µs later, its ``W - 24``
     - 1765
     - 882

The next shot's span starts 89 samples after the last window sample, so both
shots are valid.

Trigger queue depth
^^^^^^^^^^^^^^^^^^^

A trigger occupies a queue entry from its capture until its NCO load, about
``40 + WINDOW_DELAY`` samples later. With shots every 625 samples the 8 entries
hold every trigger while ``WINDOW_DELAY`` stays below about
``8 * 625 - 40 = 4,960`` samples (19.8 µs). A longer delay at that shot rate
fills the queue. The ninth trigger is then dropped as a pairing error and its
shot is answered invalid. The register accepts delays up to 65,535 samples for
slower shot rates.

Answer time and result acceptance
---------------------------------

Shot control keeps a pending-shot table of 32 entries, in trigger order, each
holding the shot number, answer time, bank, a result flag, the states and a
forced-invalid flag. The answer time is
``T_ans = T_trig + ANSWER_LATENCY[bank]`` in ``sys_clk`` cycles, and the
frame's first cycle is presented to the ODDR inputs in cycle ``T_ans``. At
``T_ans`` the frame carries the states of the result if a valid result for
that shot number has arrived and the shot was not forced invalid. Otherwise
every qubit is sent as 3 (invalid).

The result bundle crosses from ``dsp_clk`` to ``sys_clk`` as bundled data with
a toggle and a two-flop synchronizer. It carries the shot number, the valid
bit, the states, the eight features and the eight saturation flags. A result
is stored in the entry of its shot number if that shot is still in the
pending table and has no result yet. Matching takes two cycles after the
crossing, and the result is used if it is stored before the frame is decided,
2 cycles before ``T_ans``. A result for a
shot whose frame has gone is dropped and counted as late, and any other (a
number ahead of the table, or a second result) as stale. While ``rst_dsp`` is
asserted and for 4 ``sys_clk`` cycles after it ends, the result channel is
ignored. A stall or loss reported by the clock
monitor forces invalid every pending shot whose frame has not been sent.

Every accepted trigger therefore gets exactly one answer, exactly
``ANSWER_LATENCY`` cycles after it, and no state ever goes out under another
shot's number.

Answer latency setting
^^^^^^^^^^^^^^^^^^^^^^

The host sets ``ANSWER_LATENCY`` per bank as

``ANSWER_LATENCY = ceil((64 + WINDOW_DELAY + 8L) / 2) + K``

where ``64 + WINDOW_DELAY + 8L`` is the distance in samples from the start of
the trigger sample to the end of the last window sample, and K is a constant in
``sys_clk`` cycles. The trigger reaches ``T_trig`` about 2.5 cycles after the
pins (input flop, two synchronizer flops and the edge detector, with up to one
cycle of phase), and the last state bit leaves the pins about 3 cycles after
``T_ans`` (one for the ODDR, two frame cycles). The pin-to-pin latency is
therefore about ``K + 5.5`` cycles, so K = 30 meets the 36-cycle target and K
must not exceed 34 to stay within 320 ns. From below, the result must be
stored in the pending table before the frame is decided at ``T_ans - 2``,
about ``K + 0.5`` cycles after the end of the last sample. The capture (4),
the DSP units (20), the crossing (about 4) and the two matching stages of shot
control need about 30, so K = 30 leaves little or no slack. A setting below
the minimum sends every shot of the bank invalid and counts late results. The
exact minimum is to be measured.

Bank swap
---------

The host writes the shadow bank and requests a swap naming the target bank.
Shot control applies a pending swap to bank B at a trigger only if
``T_trig + ANSWER_LATENCY[B] >= T_last + 4``, where ``T_last`` is the answer
time of the last pending shot. Otherwise the swap stays pending for the next
trigger. This keeps answers in order and at least one frame apart. After the
swap is applied, the old bank drains until no pending shot uses it, then the
swap is complete and the old bank becomes the shadow bank. Host writes to the
active bank are refused, and from the swap request until the swap is complete
writes to both banks are refused.

For example, bank A with a 100-cycle delay and a 64-sample window has
``ANSWER_LATENCY`` near 392 and bank B with a short window near 80. A trigger
at cycle 0 on bank A answers at 392. A swap applied at a trigger at cycle 312
would answer at 392 as well, so the swap waits.

Note that a swap to a bank whose answer latency is shorter by more than the
trigger spacing less 4 cycles waits for a gap in the triggers. In the example
the gap must be at least ``392 - 80 + 4 = 316`` cycles after the last bank A
trigger, so a steady train of triggers every 312.5 cycles holds the swap
pending until the train pauses. ``SWAP`` shows it pending.

Protocol models
---------------

The shot protocol and the bank-swap and register-replay protocol are model
checked in Murphi (``formal/murphi``, run by ``make model`` outside CI) at the
smallest sizes at which requests collide. The shot model steps in slots of 4
``sys_clk`` cycles (one frame, the minimum trigger spacing) with locked
clocks. It has five trigger edges, two faults (stall, loss, DSP reset or sys
reset), a pending table of 3, a DSP queue of 2, shot numbers modulo 4 and two
banks of different answer latency. It checks that a valid frame carries the
state of its own trigger from an unbroken window, that an undisturbed shot is
answered valid, that frames leave in trigger order at their answer times, that
every accepted trigger is answered once, and that all triggers can always be
answered. The swap model lets the host, a lossy network, the register core,
both settings channels and shot control step independently, with three host
requests, one network fault and one reset. It checks that no write lands in a
bank in use, that no request runs twice, that a swap is applied only when both
copies hold every write, and that the host can always finish. Both models pass
at their default sizes (249,387 and 1,058,216 states), and each of their 14
planted faults is caught.

The shot model cannot show effects inside a slot (a stall under two cycles,
the exact cycle of the discard rule or of the pairing window), and it leaves
the ±100 ppm offset, ``sample_good``, the pattern check, traces, the overrun
flag, counters and the frame format to the testbench. The swap model has one
abstract setting per bank, no reads, no kernel weights and no PLL unlock.

The rules that the models fixed, and where the RTL stands:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - RTL
   * - The DSP side discards a trigger less than 8 samples after the
       previous accepted one, like shot control, and a descriptor pairs
       only with a trigger captured in a window narrower than the 4-cycle
       trigger spacing, at the fixed offset between the two trigger paths.
     - differs (finding 27)
   * - A result is matched to any pending entry by shot number. One that
       matches none is late if its shot was answered, else stale. A result
       for a shot forced invalid is stored and ignored.
     - as built
   * - A shot that fails the spacing rule runs no window and sends no
       result, so the result channel carries at most one bundle per window.
     - as built
   * - A stall reaches the pending table before any result computed across
       it, and a trigger taken while the monitor sees no progress is forced
       invalid as it enters the table.
     - only in the cycle of the stall pulse (finding 32)
   * - Every assertion of ``rst_dsp`` (loss, ``RESET_CONTROL[0]`` or
       ``rst_sys``) forces every pending shot invalid, and the result data
       is discarded while it is asserted and for 4 cycles after.
     - forced only by the monitor (results already stored stay valid)
   * - ``rst_sys`` also asserts ``rst_dsp``.
     - differs (finding 17)
   * - A trigger that finds the pending table full is discarded like an
       overrun.
     - as built
   * - A swap request during clock loss is accepted and applied by the
       usual rule.
     - as built
   * - A settings write is posted, and a transfer is complete only when the
       acknowledge has fallen again.
     - as built
   * - A swap request is accepted only if no swap is open, ``rst_sys`` is
       released, a bank status has arrived since the last ``rst_ctl``, and
       it names the bank that is not active. Otherwise it gets an error.
     - differs (findings 29, 30)
   * - A bank write is refused if it names the active bank, while any swap
       is open, while ``rst_dsp`` or ``rst_sys`` is asserted, or before a
       fresh status after ``rst_ctl``.
     - refused for the reset of its own side only, no fresh-status rule
       (finding 30)
   * - The replay cache has no reset. The kept number is replayed, only the
       next number executes, and any other number gets an error.
     - Ethernet not built
   * - A ``RESET_CONTROL`` write that resets ``ctl_clk`` waits until every
       settings transfer and swap forward has completed, and its response
       is kept in the replay cache before the pulse starts.
     - pulses at once (finding 26)
   * - Shot control keeps the active bank, a pending swap and the swap count
       through ``rst_sys``. A draining bank completes at once, and a swap
       request naming the active or the pending bank is acknowledged
       without action.
     - as built
   * - A settings receiver in reset does not acknowledge, and a request
       still held after the reset is written again.
     - as built
   * - A bank is free for writes once no pending shot uses it.
     - as built

Latency budget
==============

The 320 ns limit runs from the last window sample at the ADC pins to the last
bit of the state word at the link pins, with ``ANSWER_LATENCY`` at its minimum
for the window. That is 40 cycles of 8 ns. The base release targets 36 cycles
(288 ns), which leaves 4 cycles for the confidence margin of the later release.
The link row counts the whole 4-cycle frame, because the later release sends
the margin fields in bit-times 4 to 7. In this release the last state bit
leaves in bit-time 3, two cycles before the end of the frame.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 16 18

   * - Stage
     - Target
     - RTL
     - Measured
     - Unit
   * - Pins to IDDRX2F output, gearbox
     - 3
     - \-
     - to be measured
     - ``adc_capture``
   * - Lane alignment, sample select
     - 1
     - \-
     - to be measured
     - ``adc_capture``
   * - Mixer (NCO product, registered multiplier)
     - 4
     - 4
     - to be measured
     - ``ddc_tone``
   * - Decimation filter (integrators, combs, rounding)
     - 6
     - 4
     - to be measured
     - ``ddc_tone``
   * - Kernel multiply-accumulate of the last tone pair, combine
     - 7
     - 8 with scaling
     - to be measured
     - ``kernel_integrator``
   * - Feature scaling
     - 1
     - (above)
     - to be measured
     - ``kernel_integrator``
   * - Discriminator (two linear functions, decision)
     - 4
     - 4
     - to be measured
     - ``discriminator``
   * - Crossing to ``sys_clk``, answer-time quantization
     - 5
     - \-
     - to be measured
     - ``shot_control``
   * - Link frame
     - 4
     - 4
     - to be measured
     - ``sequencer_link``
   * - ODDR output
     - 1
     - \-
     - to be measured
     - top level
   * - Total
     - 36 (288 ns)
     - \-
     - to be measured
     -

The RTL column gives the fixed latencies stated by the units themselves
(``ddc_tone`` from the strobe sample at its inputs to ``out_valid``,
``kernel_integrator`` from the last ``in_valid`` to ``feat_valid``,
``discriminator`` from ``feat_valid`` to ``state_valid``). The DSP units
together take 20 cycles against a target of 22, and those two cycles are
slack for the crossing. Shot control decides each frame 2 cycles before
``T_ans``, so a result must have crossed by then.

The measured total is taken at the pins by the top-level testbench, from the
end of the last window sample at ``adc_data`` (the end of its slot-1 bit) to
the end of the last state bit at ``link_data``, over every valid shot and both
parities of the last sample. Taken from the start of that sample it would be
4 ns longer. If the measured
figure leaves less than the later release needs, the reserves are a
four-multiplier mixer (one cycle), decimator phases staggered by tone pair
(three cycles) and a link geared by two on a PLL-fed edge clock (two cycles).

Resets
======

Each domain has its own active-high reset, asserted asynchronously and released
synchronously through two flops. A PLL that is not locked holds ``rst_sys``,
``rst_ctl`` and ``rst_sdram``. The clock monitor asserts ``rst_dsp`` on loss of
the ADC clock. ``RESET_CONTROL`` pulses a domain's reset for 64 ``ctl_clk``
cycles, and its pulse generator is not cleared by ``rst_ctl``. Bank setting
flops and memories have no reset (the configuration loads them with zero), so
no reset changes a setting.

No port accepts a transfer while the logic behind it is in reset. A register
access that needs a domain in reset returns ``bus_error`` and changes nothing.
The register core sees each reset through a synchronizer, and it treats a
domain as in reset from the moment its ``RESET_CONTROL`` pulse starts, so an
access in the first cycles after a reset ends either completes normally or
returns ``bus_error``, never a partial result. The result channel into shot
control is ignored for 4 cycles after ``rst_dsp`` for the same reason.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - Reset
     - Causes
     - Own domain
     - Other domains
   * - ``rst_dsp``
     - ADC clock loss, ``RESET_CONTROL[0]``
     - Capture retrains, the trigger queue, shot table, pipelines and
       histogram update are cleared. Bank settings and weights are kept.
     - Shot control ignores the result channel while asserted and for 4
       cycles after, so every pending shot is answered invalid. Descriptors
       sent meanwhile are lost. Writes to DSP-side bank settings and reads
       of DSP counters return errors. Bank reads (from the ctl copy) and
       kernel weight writes (into the EBRs) still complete.
   * - ``rst_sys``
     - PLL unlock, ``RESET_CONTROL[1]``
     - Shot control, link, clock monitor, RGMII transmit and the packetizer
       are cleared. Pending shots are dropped without an answer, the link
       is idle, and the shot number restarts at 0. Triggers during the reset
       are not answered. The active bank and a pending swap are kept, and a
       drain completes at once.
     - The DSP side gets no descriptors, so its captured triggers become
       pairing errors. Shots already paired on the DSP side must not return
       a result after the reset, so ``rst_sys`` must also assert ``rst_dsp``
       (design review, finding 17; not yet so in the RTL). A PLL unlock
       does this already, through the clock monitor. Writes to
       ``ANSWER_LATENCY`` and ``SWAP`` and reads of sys counters return
       errors.
   * - ``rst_ctl``
     - PLL unlock, ``RESET_CONTROL[2]``
     - Register core, settings transfer, ADC SPI and the host read ports are
       cleared.
     - Settings already transferred are kept. A transfer cut by the reset is
       never applied in part. Shots go on with the settings they have. A
       pattern check waits for the ADC SPI. Bank writes must wait for a
       fresh bank status from shot control (design review, finding 30).
   * - ``rst_sdram``
     - PLL unlock, ``RESET_CONTROL[3]``
     - SDRAM controller and trace drain are cleared.
     - Traced shots whose data cannot be stored are flagged. Nothing else
       changes.
   * - ``rst_rx``
     - ``RESET_CONTROL[4]``
     - RGMII receive is cleared.
     - Requests in flight are lost, and the host repeats them.

Configuration and fallback
==========================

The SPI flash holds two images laid out with ``ecpmulti``: the fallback at
address 0 and the primary at a fixed offset behind it. The device boots the
primary and falls back to the image at address 0 when the primary fails its
check. The fallback is the same design built with the fallback flag, which
reads as ``ID[7]``, so the host can tell which image runs and rewrite the
primary over the register bus while the fallback runs. After configuration
the flash pins belong to the user logic (``flash_csn``, ``flash_mosi``,
``flash_miso``, and the clock through USRMCLK). The flash access unit and the
multi-boot packing are not built yet, and in this release ``flash_csn`` is
held at 1.

ADC faults
==========

The capture and the clock monitor mark shots invalid without the host and
retrain on their own. The frame lane carries 1 in slot 0 and 0 in slot 1 of
every sample, and is checked every cycle. The ADC's test pattern gives 0xAAA on
even samples and 0x000 on odd samples for both I and Q, so every aligned data
lane reads 1, 0, 0, 0 in each ``dsp_clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 24 22

   * - Fault
     - Detected by
     - Within
     - Shots marked invalid
     - Recovery
   * - ADC clock lost (64 ns or more without progress)
     - Clock monitor (loss)
     - 64 ns, a stall already after 2 to 3 missing cycles
     - Every pending shot not yet answered, and every trigger until the
       first shot whose validity interval follows realignment
     - ``rst_dsp`` asserted at once. After 10 µs of stable clock it is
       released, the capture trains, checks frame and pattern, and sets
       ``sample_good``.
   * - Short DCO dropout (2 to 7 cycles)
     - Clock monitor (stall)
     - 3 or more missing cycles always, 2 unless the ``dsp_clk`` edge sits
       in the synchronizer's window; 2 to 3 cycles plus the synchronizer
     - Every pending shot not yet answered
     - None needed unless the frame lane slipped (next row)
   * - Frame slip (odd bit offset)
     - Frame check, every cycle
     - One cycle, aligned with the samples
     - Every shot whose validity interval contains a sample with
       ``sample_good = 0``
     - Automatic retraining from the error
   * - Lone data lane slip
     - Periodic pattern check
     - ``PATTERN_INTERVAL`` (1 ms) plus one check (about 7 µs)
     - Shots overlapping the check. Shots between the slip and the check
       are not caught (known issue).
     - Retraining at the failed check

Frame errors are judged against the samples they concern, so a slip in the
last cycle of a window still makes that shot invalid.

Some faults can only be seen against the test pattern, because the frame
lane looks right during them: a lone data lane slipped by one or more bit
times, a data lane stuck at one level, a data pair with its polarity swapped,
and two data lanes exchanged. The pattern check catches every one of them. It
cannot see a lane that is a whole ``dsp_clk`` cycle (four bit times) late,
because the pattern repeats every cycle. No setting of the capture makes a
lane that late. Training picks each lane's offset among the four bit positions
of one cycle, and the DELAYF moves a lane by at most about 3.2 ns (128 taps,
less than two bit times).

A slip of all lanes together by one whole sample (two bit times) keeps the
frame lane in step. It moves the trigger lane with the data, so the window
stays on the right samples, and the sample lost in the slip shows as a stall.
A DCO hole of a single ``dsp_clk`` cycle is below the stall threshold and is
only caught if it slips the frame lane, and a two-cycle hole can be missed
when the ``dsp_clk`` edge sits in the synchronizer's window. These are listed
as known issues. The converse also holds: with the clocks up to ±100 ppm apart,
a phase slip that meets a late read can raise a false stall, which only
invalidates the open shots.

The pattern check runs every ``PATTERN_INTERVAL`` ``dsp_clk`` cycles (default
125,000, 1 ms) while ``CONTROL[1]`` is set (the default). The capture asks the
ADC SPI master for the test pattern, holds ``sample_good`` at 0 from the
request until normal data is back, waits 64 cycles for the ADC to switch,
compares every lane and the frame lane for 256 cycles, switches back, waits
another 64 cycles, and retrains on any mismatch. One SPI frame takes 24 bits at
``ctl_clk / 4`` = 12.5 MHz (1.92 µs), so a check keeps ``sample_good`` low for
about ``2 * 1.92 + (64 + 256 + 64) * 0.008 = 6.9`` µs plus the handshakes. Up
to four shots at 2.5 µs overlap it and are answered invalid, 0.3% of shots at
the default interval.

Training sweeps every DELAYF tap of every lane with the test pattern on, takes
the centre of each lane's widest eye, then picks each data lane's offset among
the four bit positions of a cycle against the 1, 0, 0, 0 pattern. The frame
pattern fits two offsets one sample apart, and the capture takes the one nearer
to data lane 0, so the frame and trigger lanes pair samples as the data lanes
do. The trigger lane copies the frame lane's tap and offset.

Rates and buffers
=================

Shot rate
---------

A shot every 2.5 µs is 312.5 ``dsp_clk`` cycles and 625 ADC samples. The
shorter figure of 312 cycles would let the sample count drift by one sample
every other shot, so 625 samples is used everywhere. Shot control sees
triggers alternately 312 and 313 ``sys_clk`` cycles apart. Shots may come
faster as long as the spacing rule holds, and every rate below is derived at
2.5 µs.

Feature stream
--------------

A feature record is 11 words of 32 bits, 352 bits (44 bytes); its fields are
in the interface specification. At 400,000 shots per second the records make
17.6 MB/s (140.8 Mb/s), within the 160 Mb/s that the requirements allow for
about 400 bits per shot.

A feature packet carries up to 33 records behind an 8-byte header:
``8 + 33 * 44 = 1,460`` bytes of UDP payload, 1,526 bytes on the wire with the
headers, preamble and gap, or 12.2 µs. A packet closes when it is full or
100 µs after its first record. At full rate a packet fills in 82.5 µs, so
packets close full and the stream takes ``12,121 * 1,526`` bytes per second,
18.5 MB/s of the 125 MB/s line. At low shot rates the time-out bounds the
delay to the host.

The feature FIFO is sized for the worst wait. A packet that has closed waits
for a bulk-read frame already on the wire (up to 1,538 bytes, 12.3 µs) and
then takes 12.2 µs itself. Five records arrive during each frame, so the FIFO
must hold the 33 records of that packet plus 10, 43 records or 473 words. It
is 1,024 x 32 bits (two EBRs), which holds 93 records. The margin also covers
the plan's estimate of about 460 bits per record (15 words, 68 records).

Ethernet split
--------------

A full-size frame carries 1,472 bytes of UDP payload in 1,538 bytes on the
wire, so the line gives 119.6 MB/s of UDP payload. The feature stream uses
18.5 MB/s of the line, which leaves 106.5 MB/s, or about 101 MB/s of bulk
payload (trace and snapshot reads) in full-size frames. The feature stream
has priority on transmit.

Traces and SDRAM
----------------

A decimated sample of all eight tones is 32 bytes and arrives every four
cycles, 1 GB/s during the window. The SDRAM gives 400 MB/s at best, so whole
traces (64 x 8 x 32 bits = 2,048 bytes) are staged on chip in eight 2 KB
buffers (eight EBRs of 512 x 32) and drained between windows. One trace drains
in 5.1 µs at 400 MB/s and in 7.3 µs at 70% efficiency. Traced shots are at
least 8 shots (20 µs) apart, so one staging buffer would do on average. The
other seven ride through about 140 µs of host reads holding the SDRAM.

At one traced shot in eight, 50,000 traces per second write 102.4 MB/s (the
requirements round this to 100 MB/s with 2 KB taken as 2,000 bytes). With
host reads at the remaining Ethernet rate of about 101 MB/s the SDRAM load is
about 203 MB/s, which is 72% of the 280 MB/s assumed at 70% efficiency.

The SDRAM has 4 banks of 8,192 rows of 512 columns of 32 bits, 64 MB. A 2 KB
slot is exactly one row, so 64 MB holds 32,768 slots (15-bit slot numbers) with
no room for headers. The feature record of a traced shot carries its slot and
label instead.

Snapshot
--------

The snapshot stores 48 bits a cycle (two samples of I and Q) for 10,240 cycles
(81.9 µs). In 1,024 x 18 mode three EBRs give 48 bits (18 + 18 + 12) for 1,024
cycles, so 10 groups take 30 EBRs and use 89% of their bits. The requirements
give the unit 32 EBRs, so 2 are spare.

Contradictions between figures
------------------------------

Where two figures disagree, the one given to the customer is kept and the
arithmetic is recorded here.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Quantity
     - Figures
     - Kept
     - Arithmetic
   * - Shot period
     - 312 and 312.5 cycles
     - 2.5 µs (312.5)
     - 2.5 µs x 125 MHz = 312.5 cycles = 625 samples
   * - Accumulator width
     - 42 and 44 bits
     - 44 bits
     - 512 products of up to ``2^31`` need 42 bits. 44 are kept, two more
       than needed, which the multipliers' 18-bit inputs do not affect.
   * - Snapshot EBRs
     - 30 and 32
     - 32 for the unit
     - 10,240 x 48 bits needs 30 EBRs in 1,024 x 18 mode
   * - Feature record
     - about 400 and about 460 bits
     - 160 Mb/s
     - The record is 352 bits (140.8 Mb/s). The FIFO is sized for 460 bits.
   * - Trace burst
     - 1 GB/s and 400 MB/s
     - 400 MB/s SDRAM
     - 32 bytes every 32 ns during the window, staged and drained
       between windows
   * - Trace writes
     - 100 MB/s, and 2 KB for each of 50,000 shots per second
     - 2 KB x 50,000
     - 50,000 x 2,048 bytes = 102.4 MB/s, used for the SDRAM load

Resources
=========

The device figures were checked against the Trellis database and a
nextpnr-ecp5 run for the LFE5U-85F in CABGA554: 83,640 LUT4s, 208 DP16KD
EBRs, 156 MULT18X18D, 259 bonded user I/O (365 I/O sites on the die).

.. list-table::
   :header-rows: 1
   :widths: 34 6 12 12 8 8 10 10

   * - Unit
     - Count
     - LUTs (budget)
     - LUTs (measured)
     - EBR
     - EBR (meas.)
     - Mult
     - Mult (meas.)
   * - ADC lane capture, alignment
     - 1
     - 1,200
     - to be measured
     - 0
     - to be measured
     - 0
     - to be measured
   * - Raw snapshot buffer, trigger
     - 1
     - 800
     - to be measured
     - 32
     - to be measured
     - 0
     - to be measured
   * - Tone downconverter, decimator
     - 8
     - 20,800
     - to be measured
     - 16
     - to be measured
     - 48
     - to be measured
   * - Multichannel kernel integrator
     - 8
     - 14,400
     - to be measured
     - 16
     - to be measured
     - 48
     - to be measured
   * - Three-level discriminator, histogram
     - 8
     - 7,200
     - to be measured
     - 64
     - to be measured
     - 16
     - to be measured
   * - Shot control, sequencer link
     - 1
     - 1,500
     - to be measured
     - 4
     - to be measured
     - 0
     - to be measured
   * - Trace capture, SDRAM controller
     - 1
     - 2,800
     - to be measured
     - 8
     - to be measured
     - 0
     - to be measured
   * - RGMII MAC, register bus, streaming
     - 1
     - 3,000
     - to be measured
     - 8
     - to be measured
     - 0
     - to be measured
   * - Total
     -
     - 51,700 (62%)
     - to be measured
     - 148 (71%)
     - to be measured
     - 112 (72%)
     - to be measured

The memory budget per unit follows from the formats:

* NCO tables: 1,024 x 16 bits for sine and one for cosine per tone, each read
  at two addresses a cycle through both ports, 2 EBRs per tone.
* Kernel weights: 2 banks x 64 samples x 8 tones x 32 bits = 32,768 bits per
  qubit, two 512 x 36 EBRs.
* Histograms: 4,096 bins x 32 bits per qubit, eight 512 x 36 EBRs.
* Multipliers: 6 per tone (three-multiplier complex product for two samples),
  6 per qubit in the kernel (two tones a cycle), 2 per qubit in the
  discriminator.

The later confidence margin may grow the discriminator and link units by a
tenth (720 and 150 LUTs), which the remaining 31,940 LUTs cover many times.

Pins and banks
==============

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 72

   * - Bank
     - Side
     - VCCIO
     - Signals
   * - 6
     - left
     - 2.5 V
     - ADC DCO on PCLKT6_0, frame and 12 data pairs, ``adc_trigger``. LVDS
       inputs with 100 Ω on-chip termination, 15 of 24 pairs.
   * - 7
     - left
     - 2.5 V
     - ADC SPI and reset (LVCMOS25), spare
   * - 3
     - right
     - 2.5 V
     - Sequencer link, clock and five data pairs on true-LVDS A/B pairs,
       ``seq_trigger``, 7 of 12 A/B pairs
   * - 2
     - right
     - 2.5 V
     - Status LEDs (LVCMOS25), spare
   * - 0, 1
     - top
     - 3.3 V
     - SDRAM (57 pins), RGMII (12 pins, ``rgmii_rxc`` on a PCLK pin),
       ``clk_50m`` on a GPLL input, 70 of 72 pins
   * - 4
     - bottom
     - 3.3 V
     - ``phy_mdc``, ``phy_mdio``, ``phy_resetn``, ``phy_intn``
   * - 8
     - bottom
     - 3.3 V
     - Configuration SPI flash

The package bonds 32, 40, 32, 48, 14, 48, 32 and 13 user I/O in banks 0, 1,
2, 3, 4, 6, 7 and 8. Bank 4 has no clock-capable pin in this package, so the
RGMII receive clock goes on the top side.

The pins come from the pin plan (``constraints/pinplan.csv``), which
``tools/pinplan.py`` makes from the Trellis package data together with the
LPF. The table below repeats it per port. LVDS ports are named by their P pin,
and the N pin is its complement in the same pair. Outputs marked 3.5 mA LVDS
are true-LVDS drivers on A/B pairs. The 3.3 V outputs use 8 mA with the slow
slew rate, which is ample for a 100 MHz SDRAM and 125 MHz RGMII on short
traces (a board assumption). The 2.5 V LVCMOS outputs (ADC SPI and reset,
LEDs) keep the default drive with the slow slew rate, because the toolchain
sets the drive only on 3.3 V pins. They run at 12.5 MHz at most.

.. list-table::
   :header-rows: 1
   :widths: 16 36 7 12 15 14

   * - Port
     - Pins (bit 0 first)
     - Bank
     - Standard
     - Termination
     - Drive
   * - ``clk_50m``
     - A2
     - 0
     - LVCMOS33
     - none
     - input
   * - ``adc_dco``
     - H2
     - 6
     - LVDS
     - 100 Ω differential
     - input
   * - ``adc_fco``
     - H3
     - 6
     - LVDS
     - 100 Ω differential
     - input
   * - ``adc_data``
     - K3, L2, K1, N1, P4, R4, V4, W4, T3, P2, V1, V3
     - 6
     - LVDS
     - 100 Ω differential
     - input
   * - ``adc_trigger``
     - K2
     - 6
     - LVDS
     - 100 Ω differential
     - input
   * - ``adc_spi_sclk``
     - J4
     - 7
     - LVCMOS25
     - none
     - default slow
   * - ``adc_spi_csn``
     - M4
     - 7
     - LVCMOS25
     - none
     - default slow
   * - ``adc_spi_mosi``
     - J6
     - 7
     - LVCMOS25
     - none
     - default slow
   * - ``adc_spi_miso``
     - K6
     - 7
     - LVCMOS25
     - none
     - input
   * - ``adc_resetn``
     - H4
     - 7
     - LVCMOS25
     - none
     - default slow
   * - ``seq_trigger``
     - V26
     - 3
     - LVDS
     - 100 Ω differential
     - input
   * - ``link_clk``
     - V23
     - 3
     - LVDS
     - none
     - 3.5 mA LVDS
   * - ``link_data``
     - P23, R23, W23, T24, P25
     - 3
     - LVDS
     - none
     - 3.5 mA LVDS
   * - ``led``
     - C23, C24, D23, D24
     - 2
     - LVCMOS25
     - none
     - default slow
   * - ``sdram_clk``
     - B11
     - 0
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``sdram_cke``
     - C11
     - 0
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``sdram_csn``
     - A11
     - 0
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``sdram_rasn``
     - A10
     - 0
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``sdram_casn``
     - B10
     - 0
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``sdram_wen``
     - C10
     - 0
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``sdram_ba``
     - D10, E10
     - 0
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``sdram_addr``
     - C9, D9, D8, E8, C8, B8, A9, A8, A6, A5, B6, C6, D6
     - 0
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``sdram_dqm``
     - E6, C5, D5, A4
     - 0
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``sdram_dq``
     - A14, A15, D16, E16, B16, C16, A16, A17, B17, C17, D17, E17, C18, D18, E19, D19, C19, B19, A18, A19, A21, A22, B21, C21, D21, E21, C22, D22, A23, B23, A24, A25
     - 1
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``rgmii_rxc``
     - A12
     - 0
     - LVCMOS33
     - none
     - input
   * - ``rgmii_rx_ctl``
     - E11
     - 0
     - LVCMOS33
     - none
     - input
   * - ``rgmii_rxd``
     - D11, A13, E13, E14
     - 0, 1
     - LVCMOS33
     - none
     - input
   * - ``rgmii_txc``
     - D13
     - 1
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``rgmii_tx_ctl``
     - D14
     - 1
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``rgmii_txd``
     - C13, C14, B13, B14
     - 1
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``phy_mdc``
     - AA22
     - 4
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``phy_mdio``
     - AA23
     - 4
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``phy_resetn``
     - AB24
     - 4
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``phy_intn``
     - AA24
     - 4
     - LVCMOS33
     - none
     - input
   * - ``flash_csn``
     - AA2
     - 8
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``flash_mosi``
     - AE2
     - 8
     - LVCMOS33
     - none
     - 8 mA slow
   * - ``flash_miso``
     - AD2
     - 8
     - LVCMOS33
     - none
     - input

The oscillator input ``clk_50m`` sits on the upper-left PLL input (A2). The
frame lane, the trigger and data lane 0 take the other clock-capable pins of
bank 6 (H3, K2, K3) as ordinary LVDS inputs. Two SDRAM data bits share the upper-right PLL
input pins (A24, A25), which are free because that PLL is not used.


Board assumptions
=================

These are assumed about the board and the parts around the FPGA. Each one is
marked where it is used.

* The sequencer's trigger is fanned out to two LVDS pairs (``adc_trigger`` in
  bank 6 and ``seq_trigger`` in bank 3) with matched delays.
* The trigger and the readout tones are locked to the ADC's reference, and the
  trigger meets the pin window given in the interface specification.
* The 50 MHz oscillator comes from a clock generator locked to the ADC's
  reference, so ``sys_clk`` and ``dsp_clk`` have the same frequency and a
  fixed phase while locked.
* The PHY adds the RGMII clock delays itself (internal delay on receive and
  transmit).
* The ADC sends DCO at 250 MHz DDR with data center-aligned between DCO edges,
  2 bits per lane per sample, MSB first. Lane k (0 to 5) carries I bits
  ``2k+1`` then ``2k``, and lane ``6+k`` carries the same bits of Q. The frame
  lane is 1 in slot 0 and 0 in slot 1.
* The ADC's test pattern is selected by writing 0x0A to its SPI register 0x0D
  (0x00 returns normal data). An SPI frame is 24 bits, MSB first, bit 23 = 1
  for a read, bits 22 to 8 the address and bits 7 to 0 the data, mode 0.
* The SDRAM is a 32-bit SDR part of 4 banks x 8,192 rows x 512 columns.
