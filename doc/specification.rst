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

In this release every unit of the image, the confidence margin included, is
built: the ADC capture, the downconverters, kernel integrators and
discriminators, the histograms, the raw snapshot, the shot flow, the sequencer
link, the register core, the Ethernet host front end, the trace capture with
its SDRAM controller, the configuration flash access and the recovery image.
What is seen at the pins and registers is in the interface specification.

Clocks
======

The datapath runs on the ADC's own divided clock, so the samples never cross a
clock boundary on their way to the features. Everything that must keep working
when the ADC clock is lost (answering the sequencer, Ethernet, SDRAM,
registers) runs on the PLL.

==================  ===========================================  ===  =========================================================
Clock               Source                                       MHz  Logic
==================  ===========================================  ===  =========================================================
``adc_eclk``        ``adc_dco`` on PCLKT6_0, ECLKSYNCB           250  IDDRX2F gearing only
``dsp_clk``         CLKDIVF of ``adc_eclk``, divide by 2         125  capture, downconverters, kernels, discriminators,
                                                                      DSP shot sequencer, snapshot and trace writes
``sys_clk``         EHXPLLL CLKOP from ``clk_50m`` (VCO 500      125  shot control, sequencer link, clock monitor, RGMII
                    MHz, CLKOP by 4), phase trained against           transmit, feature packetizer, histograms
                    ``dsp_clk``                                       (update pipeline and transfer buffer writes)
``sdram_core_clk``  EHXPLLL CLKOS, divide by 5, and CLKOS2       100  SDRAM controller and trace drain, ``sdram_clk`` at the
                    (``sdram_read_clk``) 90° later                    pin (inverted), read capture. The shifted copy is
                                                                      not used (`Pins and read timing`_).
``ctl_clk``         EHXPLLL CLKOS3, divide by 10, the PLL's      50   bus fabric and every register slave, settings
                    feedback                                          transfer, host engine, ADC SPI, flash SPI, MDIO,
                                                                      phase trainer, reset pulses
``rx_clk``          ``rgmii_rxc`` on a PCLK pin of the top side  125  RGMII receive
``jtck``            JTAGG primitive (TCK of the JTAG port)       25   JTAG register-bus bridge. The host's cable must stay
                                                                      at or below the constraint.
==================  ===========================================  ===  =========================================================

The IDDRX2F primitives take ``dsp_clk`` itself as their SCLK, and the capture
hands samples to the downconverters on the same net, so every port on
``dsp_clk`` sees the CLKDIVF output and its phase. The SDRAM read capture
uses ``sdram_core_clk`` itself.

``sys_clk`` and ``dsp_clk`` have the same nominal frequency. While the board's
clock generator is locked to the ADC reference (`Board assumptions`_) their
phase is fixed and the link has a fixed latency. The design must still work,
without the fixed-latency guarantee, when they differ by up to ±100 ppm.

``sys_clk`` and the 50 MHz reference share only a 40 ns period, so the PLL can
lock with ``sys_clk`` in either of two phases 4 ns apart against the ADC's
sample grid. The phase trainer (``phase_trainer``, ``ctl_clk``) therefore moves
``sys_clk`` after every lock to a fixed phase against ``dsp_clk``. It delays
CLKOP in dynamic phase steps of 250 ps (an eighth of the VCO period) until the
clock monitor sees a ``dsp_clk`` edge pass the ``sys_clk`` rising edge, and
then by 8 more steps, so the rising edge comes 2.0 to 2.25 ns after a
``dsp_clk`` edge. That is the middle of a trigger bit at the pins, and it keeps
both of the monitor's samplers 2 ns clear of the ``dsp_clk`` edges. ``ctl_clk``
is the PLL's feedback because a step of the fed-back output would only move
the loop. Training waits for a running ADC clock, takes at most 48 steps of 33
``ctl_clk`` cycles (32 µs) and shows in ``STATUS[7]``. It is not repeated after
an ADC clock loss, because ``sys_clk`` still samples the trigger well then,
and moving it would move the link against the triggers.

The reference is ``dsp_clk`` as it stands at the lock. When the DCO restarts
CLKDIVF may start on the other DCO edge, which moves ``dsp_clk`` and the DSP's
sample pairs by 4 ns against the ADC's own samples. The link and the trigger
sampling keep their timing then, and the monitor's samplers stay 2 ns clear.

The recovery image has the same PLL and ADC clock primitives, but only
``sys_clk`` (RGMII transmit), ``ctl_clk``, ``rx_clk`` and ``jtck`` clock any
logic. Its phase trainer sees no ADC clock and never steps ``sys_clk``, which
nothing in that image needs.

Data formats
============

``rnd_shr(x, s) = (x + 2^(s-1)) >> s`` with an arithmetic shift (round half
up) for ``s >= 1``, and ``rnd_shr(x, 0) = x``. ``sat16`` clamps to [-32768,
32767]. Widths are two's complement unless marked, and the model and the RTL
agree bit for bit on every row.

=========================  ======================  ===================================================
Stage                      Width                   Definition
=========================  ======================  ===================================================
ADC sample                 12 bits I, 12 bits Q    Sample ``n`` counts ADC samples. ``dsp_clk`` cycle ``c`` carries
                                                   samples ``2c`` (index 0, even) and ``2c+1`` (index 1, odd).
NCO phase                  32 bits, unsigned       ``p(n) = (POFF + (n - W_t) * FTW) mod 2^32`` for ``n >= W_t - 24``,
                                                   one FTW and POFF per tone and bank, with the tone's
                                                   window start ``W_t = W - 2 (3 - floor(t / 2))``
NCO table address          10 bits                 ``p[31:22]``
NCO amplitude              16 bits                 ``COS[k] = floor(32767 cos(2 pi k / 1024) + 0.5)``, ``SIN[k]``
                                                   likewise
Mixer output               16 bits re, 16 bits im  ``mre = rnd_shr(I*C + Q*S, 12)``, ``mim = rnd_shr(Q*C - I*S,
                                                   12)``, that is ``x * conj(exp(j phi))``. The RTL uses a
                                                   three-multiplier form with the same integer result.
Decimator integrators      26 bits, wrapping       Third-order CIC, R = 8, M = 1, two samples a cycle
Decimated sample           16 bits I, 16 bits Q    ``d_t[m] = sat16(rnd_shr(sum_k h[k] * mix_t(E_m - k), 10))``
                                                   for ``k = 0..21``, ``E_m = W_t + 8m + 7``, ``h = [1, 3, 6, 10,
                                                   15, 21, 28, 36, 42, 46, 48, 48, 46, 42, 36, 28, 21, 15, 10, 6,
                                                   3, 1]``
Kernel weight              16 bits re, 16 bits im  ``w_q[m][t]`` per qubit, decimated sample, tone and bank
Kernel accumulator         42 bits re, 42 bits im  ``F_q = sum_m sum_t w_q[m][t] * d_t[m]``, exact
Feature                    16 bits fI, 16 bits fQ  ``fI = sat16(rnd_shr(Re F, S))``, ``fQ`` likewise, with
                                                   ``FEATURE_SHIFT`` S = 0..31 per qubit and bank. The qubit's
                                                   saturation flag is set if either part was clamped.
Discriminant coefficients  A, B 16, C 32 bits      ``g1 = A1*fI + B1*fQ + C1``, ``g2 = A2*fI + B2*fQ + C2``,
                                                   ``s = g1 + g2``, all exact
State code                 2 bits                  2 if ``g2 >= 0`` and ``s >= 0``, else 1 if ``g1 >= 0``, else 0.
                                                   Code 3 means invalid.
State word                 16 bits                 Qubit ``q`` in bits ``[2q+1:2q]``
Histogram bin              12-bit address, 32-bit  ``ibin = {~fI[15], fI[14:10]}``, ``qbin = {~fQ[15],
                           count                   fQ[14:10]}``, address ``qbin*64 + ibin``. Counters saturate at
                                                   ``2^32 - 1``. Valid records only.
Trace word                 32 bits                 ``{I[15:0], Q[15:0]}`` of one decimated sample. A trace is 64
                                                   samples x 8 tones in sample-major order (word ``m*8 + t``),
                                                   2 KB.
=========================  ======================  ===================================================

``g1`` scores state 1 against state 0 and ``g2`` state 2 against state 1, so
the rule is the argmax of three linear discriminant scores, with ties going to
the higher state.

Each tone pair has its own window. Tones 6 and 7 start at ``W`` and end with
the shot's last window sample ``W + 8L - 1``, tones 4 and 5 start 2 samples
earlier, tones 2 and 3 4 samples earlier and tones 0 and 1 6 samples earlier.
The pairs' decimated samples therefore leave the downconverters a cycle apart,
pair 0 first, and the kernel takes each pair as it arrives, which saves the 3
cycles that the last pair would otherwise wait. Every window of a pair is still
8L samples long with its NCO phase referred to its own start, so a pair's
samples are those of release 1.0 moved by ``W - W_t``. The trained kernels
take the fixed shift of each pair into account like any other property of the
tone streams.

The widths follow from the full input ranges:

* Mixer. ``|I*C + Q*S| < 2048 * sqrt(2) * 32767.5 = 9.49e7``, which is below
  23,171 after the 12-bit shift, so the output never overflows. The
  three-multiplier form needs ``C + S`` and ``C - S`` (17 bits) times a 12-bit
  sample and ``I + Q`` (13 bits) times a 16-bit amplitude, which fit the
  18 x 18 multiplier.
* Decimator. The taps sum to 512, a DC gain of 1/2 after the 10-bit shift, so
  a decimated sample stays below 11,586 and ``sat16`` never acts on legal
  mixer outputs. The largest comb output is ``2^24``, which 26 wrapping bits
  carry.
* Kernel. The imaginary part of one product reaches ``+2^31`` (all four values
  -32768), and a window has at most 512 products, so the sum reaches ``2^40``
  and needs 42 bits. With the rounding half of at most ``2^30`` it stays below
  ``2^41`` in magnitude, so 42 bits are exact. The sum is exact modulo
  ``2^42``, so the partial products may be added in any order, and each
  accumulator may wrap on its own.
* Discriminator. ``g1`` and ``g2`` fit 33 bits and ``s`` 34. The score outputs
  carry 35 bits for the later confidence margin.
* Histogram. One bin at 400,000 valid shots per second saturates after
  10,737 s (about 3 h).

Units and ports
===============

Every unit on ``dsp_clk`` is a pipeline with a fixed latency and no stall. A
10-bit tag (``tag_t``) travels with every decimated sample, then with the
feature, then with the state, and every stage selects its settings by the
tag's bank, never by a global bank signal:

=========  ====  ==============================================================
Field      Bits  Meaning
=========  ====  ==============================================================
``slot``   1     Entry of the DSP shot sequencer's two-entry shot table
``bank``   1     Register bank of the shot
``first``  1     First decimated sample of the window (m = 0)
``last``   1     Last decimated sample of the window (m = L-1)
``index``  6     m
=========  ====  ==============================================================

The sizes ``NUM_TONES = 8``, ``NUM_QUBITS = 8``, ``MAX_WINDOW = 64``,
``FILTER_SPAN = 24``, ``MIN_DELAY = 64`` and ``STAGGER = 3`` (the cycles by
which tone pair 0 leads the last pair) are in the shared package
(``rtl/qrd_pkg.sv``).

Tone downconverter (``ddc_tone``)
---------------------------------

One per tone. It holds the NCO with its sine and cosine tables, the mixer for
two samples a cycle and the decimation filter. The sequencer's loads and
strobes are those of tone pair 0, and the downconverter of a tone in pair p
(parameter ``DELAY`` = p) holds them back by p cycles before its NCO and
filter, so its window starts ``2 (3 - p)`` samples before ``W``. ``out_valid``
follows the cycle that carried the strobe sample at the inputs by exactly 8
cycles (5 for the mixer, 3 for the filter), and so pair 0's strobe by
``8 + DELAY``. ``lead_valid`` and ``lead_tag`` are pair 0's ``out_valid`` and
``out_tag``, taken from the tone's own delay line, so every kernel can take
its timing from its own tone. ``ahead_valid`` and ``ahead_tag`` are the same
valid and tag exactly 4 cycles before ``lead_valid``, so that a kernel can
read the weights of a window's first sample for the right bank. ``out_sum``
is ``out_i + out_q``, formed once per tone for the common product of every
kernel. The outputs hold until the next strobe's output, at least 4 cycles.

================================================  ===  =============  ======================================================
Port                                              Dir  Width          Meaning
================================================  ===  =============  ======================================================
``clk``, ``rst``                                  in   1              ``dsp_clk``, ``rst_dsp``
``sample_i``, ``sample_q``                        in   2 x 12         Samples ``2c`` ([0]) and ``2c+1`` ([1])
``ftw``, ``poff``                                 in   2 x 32         Both banks, static between writes
``nco_load``                                      in   1              The next cycle carries sample ``W - 30``
``nco_load_odd``                                  in   1              ``W - 30`` is the odd sample, from the cycle before
                                                                      ``nco_load`` to the cycle after it
``nco_load_bank``                                 in   1              Bank whose FTW and POFF are loaded, held as
                                                                      ``nco_load_odd``
``dec_strobe``, ``dec_strobe_odd``                in   1, 1           This cycle carries pair 0's ``E_m``, and it is the odd
                                                                      sample
``dec_tag``, ``dec_tag_valid``                    in   10, 1          Tag of the strobe, ``dec_tag_valid`` 0 for the priming
                                                                      strobes m = -3, -2, -1
``ahead_valid``, ``ahead_tag``                    out  1, 10          ``lead_valid`` and ``lead_tag`` 4 cycles early
``lead_valid``, ``lead_tag``                      out  1, 10          ``out_valid`` and ``out_tag`` of pair 0, ``DELAY``
                                                                      cycles early
``out_valid``, ``out_i``, ``out_q``, ``out_tag``  out  1, 16, 16, 10  Decimated sample and its tag
``out_sum``                                       out  17             ``out_i + out_q``, with ``out_i``
================================================  ===  =============  ======================================================

The table address truncates the phase, so FTW and POFF on multiples of
``2^22`` give every sample an exact table phase. Other values are legal and add
a phase error of up to one table step (0.35°). The model's tones, odd
multiples of 15.625 MHz from -109.375 to 109.375 MHz, have FTW on multiples of
``2^28``, and the model keeps POFF on the ``2^22`` grid (design review, finding
31).

At the load cycle the even-sample phase is ``POFF - 24*FTW`` when ``W_t - 24``
is even and ``POFF - 25*FTW`` when it is odd (that even sample lies outside the
shot). Pair p's load sits p cycles after pair 0's, so ``W_t - 24`` has the
parity of ``W - 30``. Both banks' start phases are kept ready, so a bank's FTW
and POFF must be steady for 5 cycles before a load from it, which holds
because only the shadow bank is written. The load's values (phases, first carries and step) are
selected by the load's parity and bank a cycle ahead of the load into flops of
their own, so that the load itself only chooses between them and the running
phases. The sequencer therefore sets ``nco_load_odd`` and ``nco_load_bank`` when
it takes the shot, at least a cycle before ``nco_load``, and holds them until it
takes the next, at least two cycles after; a simulation assertion in the
sequencer checks this. Each downconverter copies them into flops of its own
that drive only that selection. In full-size run 17 the selection sat behind the
downconverter's parity flop in the load's cycle, and seed 3 missed ``dsp_clk``
on that flop's 8 ns route to its loads (design review, finding 167).

Between shots the NCO keeps running. The filter reaches 21 samples back from
its strobe, so the first decimated sample depends on samples from ``W - 14``
on. The 24-sample span rounds this up to whole cycles and contains the first
priming strobe at ``W - 17``.

Kernel integrator (``kernel_integrator``)
-----------------------------------------

One per qubit, with a write port on ``ctl_clk``. Two three-multiplier complex
multiply-accumulates take two tones a cycle, so one decimated sample of all
eight tones (one every four cycles) is absorbed before the next arrives. The
tone pairs of a sample arrive a cycle apart, pair 0 with ``in_valid``, and
each pair is picked straight from the downconverter outputs into the
multipliers in the cycle it arrives, by a 2-bit counter of its own. So no
sample is queued, and the last pair's product follows its arrival at once.
``feat_valid`` follows the ``in_valid`` of the window's last sample by exactly
8 cycles, which is 5 after its last pair. Two 512 x 36 EBRs hold both banks' weights, even tones in one and odd
tones in the other, at ``{bank, m[5:0], tone pair[1:0]}``.

With ``k1 = wr (dr + di)``, ``k2 = dr (wi - wr)`` and ``k3 = di (wr + wi)``
the product is ``k1 - k3 + j (k1 + k2)``. The weights are pre-added as they
are read, and ``dr + di`` comes from the downconverter. Each of the three
products of each multiplier pair has its own accumulator, so every
accumulator adds one product to its sum. The six sums are combined in the
cycle after the window's last product, the rounding half of ``rnd_shr``
having been loaded with the first product, and the next cycle shifts and
clamps. The accumulators other than the one that takes the rounding half are
cleared in every cycle without a product. Products run without a gap through
a window, and the spacing rule leaves at least 12 idle cycles between windows.

The weights of a sample's tone pairs 0 to 2 are read during the burst of the
sample before it, and pair 3 as the sample arrives. For the window's first
sample the downconverter's ``ahead_valid`` with ``first`` set starts a burst
without products 4 cycles early, which reads pairs 0 to 2 of m = 0 from the
bank in ``ahead_tag``. A window whose first sample came without that
announcement would use stale weights for those pairs. It cannot occur because
both signals come from one fixed pipeline, and the testbench asserts it.

======================================  ===  =========  ==========================================================
Port                                    Dir  Width      Meaning
======================================  ===  =========  ==========================================================
``clk``, ``rst``                        in   1          ``dsp_clk``, ``rst_dsp``
``ahead_valid``, ``ahead_tag``          in   1, 10      ``in_valid`` and ``in_tag`` 4 cycles early
``in_valid``, ``in_tag``                in   1, 10      Pair 0 of one decimated sample
``in_i``, ``in_q``                      in   8 x 16     Tones 0 to 7, pair p from p cycles after ``in_valid``
``in_sum``                              in   8 x 17     ``in_i + in_q`` of each tone
``next_bank``                           in   1          Bank of the next window, not used
``feature_shift``                       in   2 x 5      S for both banks
``wr_clk``, ``wr_en``                   in   1          ``ctl_clk`` write port
``wr_addr``                             in   10         ``{bank, m[5:0], tone[2:0]}``
``wr_data``                             in   32         ``{re[15:0], im[15:0]}``
``feat_valid``, ``feat_i``, ``feat_q``  out  1, 16, 16  One feature per window
``feat_sat``, ``feat_tag``              out  1, 10      Saturation flag, tag of the last sample
======================================  ===  =========  ==========================================================

Discriminator (``discriminator``)
---------------------------------

One per qubit. Two multipliers are shared over the two linear functions, so
features must come at least 2 cycles apart (the kernel gives one per window).
``state_valid`` follows ``feat_valid`` by exactly 4 cycles, and ``level_valid``
follows ``state_valid`` by exactly 2 (`Confidence margin`_). ``state_load`` and
``level_load`` are asserted in the cycle before each of them, at whose end the
state and level flops load, so that a crossing can flip its toggle with those
flops. The multipliers
register their operands in the DSP block and their products in fabric flops,
which the placer puts beside the score adders, because each score adds both
products and an offset in one cycle and that cycle cannot be split without
adding one to the latency.

====================================================  ===  =============  ======================================
Port                                                  Dir  Width          Meaning
====================================================  ===  =============  ======================================
``clk``, ``rst``                                      in   1              ``dsp_clk``, ``rst_dsp``
``feat_valid``, ``feat_i``, ``feat_q``, ``feat_tag``  in   1, 16, 16, 10  Feature from the kernel integrator
``feat_sat``                                          in   1              Its saturation flag
``a1``, ``b1``, ``a2``, ``b2``                        in   2 x 16         Both banks
``c1``, ``c2``                                        in   2 x 32         Both banks
``threshold_code``                                    in   2 x 3 x 9      T1 to T3 of both banks as ``-T mod 512``
``state_load``, ``state_load_tag``                    out  1, 10          The state flops load, and the tag they take
``state_valid``, ``state``, ``state_tag``             out  1, 2, 10       Decision and tag
``score1``, ``score2``                                out  35 each        ``g1`` and ``g2``
``level_load``                                        out  1              The level flops load
``level_valid``, ``level``                            out  1, 2           Margin level of the same feature
====================================================  ===  =============  ======================================

Confidence margin
-----------------

The later release sends a two-bit confidence level per qubit in the link's
M(q) fields and in record word 2 [15:0], so that the sequencer can repeat a
reset after a doubtful shot. The discriminators compute the levels, the DSP
sequencer sends them to shot control with the shot number, and shot control
stores them in the pending table for the link and the feature record. The
arithmetic and the registers below were fixed before the work, so that the
model, the RTL and the testbench could be written against them.

The margin is taken from the discriminator's scores, with ``s = g1 + g2``. For
each state two candidates are compared, and a negated score is formed as its
one's complement (``~v = -v - 1``), because a true negation would cost a
35-bit adder per candidate:

=====  ===========  ===========
State  x            y
=====  ===========  ===========
0      ``~g1``      ``~s``
1      ``g1``       ``~g2``
2      ``g2``       ``s``
=====  ===========  ===========

By the state rule both candidates are never negative. The margin
``m = min(x, y)`` equals the winning score minus the best other score, or is
one less where the smaller candidate is a negated score. The coarse margin is
``u = min(floor(m / 2^20), 255)``, so it saturates from ``m >= 2^28``. On
64-sample windows the model's margins run from ``2^23.2`` (first percentile)
to ``2^27.9`` (99th), with a median of ``2^26.8``, and the misassigned shots
have a median of ``2^25.4`` (run record "Margin fidelity run", 100,000 shots
of all eight qubits). The trained thresholds lie between 24 and 157 units.

Each qubit has three 8-bit thresholds T1, T2 and T3 in each bank, in units of
``2^20``. The level is the number of thresholds with ``T != 0`` and
``u >= T``, so a threshold that was never written is never reached and a bank
loaded with release 1.0's registers alone sends level 0. Thresholds out of
order still count one by one (T1 = 40, T2 = 10, T3 = 0 and u = 20 give
level 1). The level is 0 for a qubit whose feature saturated and for every
answer sent invalid. A shot whose result was stored but whose levels never
came, because the ADC clock stopped between the two bundles, is answered valid
with every level 0, since its states are sound and its margins unknown, and
level 0 asks the sequencer for the cautious action. The thresholds go at bank offsets ``0x80 + 4q + k - 1``
(k = 1 to 3, offset ``0x80 + 4q + 3`` unmapped), because the DSP settings copy
decodes offsets 0x60 to 0x7F as coefficients.

The widths follow from the margins above. Scores carry their feature and
coefficient scale, so m is in the same units as ``g1`` and ``g2`` and needs no
scaling of its own. A unit of ``2^20`` is about 1/40 of the misassigned median
and 1/9 of the first percentile, fine enough to place thresholds among the
dense margins where the errors lie (the lowest trained threshold is 24
units). Eight bits in these units reach ``255 * 2^20``, just
below ``2^28`` and above the 99th percentile. A larger margin clamps to 255,
which reaches every threshold, so the clamp never changes a level. A unit of
``2^19`` would need 9 bits for the same reach, and ``2^21`` would coarsen the
lowest thresholds to about 10 steps. Because the thresholds are whole units,
``u >= T`` holds exactly when ``m >= T * 2^20``, so the units add no rounding.
The fixed-point level differs from the floating-point one on 0.031 to 0.051%
of shots per qubit, all with agreeing states, from the rounding of features
and coefficients. That is a model figure only, and the 0.1% bound applies to
the states alone. The thresholds take 24 bits per qubit and bank, 384 flops
for both banks of the eight qubits.

The model trains the thresholds of each qubit with its kernels. T1, T2 and T3
are the 50th, 75th and 90th percentiles (nearest rank) of u over the training
shots that the fixed-point discriminant assigns wrongly, clamped to 1 to 255,
and 1, 1, 1 where no training shot is wrong.

The discriminator gives the level 2 cycles after the state. The DSP sequencer
sends the levels as a second bundle with the shot number on its own toggle,
2 cycles after the result, and shot control stores them in the entry whose
result it stored. The link sends them two cycles after the states, so they may
arrive up to two cycles later without moving the answer time, and the parity
bit is formed last. The frame then ends 16 ns after the last state bit, so the
pipeline must give up at least two cycles for the 320 ns limit at the device
pins and three for the 312 ns target. The decimators' phases are staggered by
tone pair, so that the kernel multiplies each pair as it arrives, which saves
three (`Latency`_).

Level in the discriminator
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every threshold is below 256, so only ``m[27:20]`` and whether ``m`` reaches
``2^28`` decide the level, and ``u >= T`` is the same as ``m >= T * 2^20``. We
reduce each candidate to 9 bits: its bits 27 to 20 and a top bit that is set
when it reaches ``2^28``. The top bit is taken from the score before the one's
complement, as ``v[33:28] != {6{v[34]}}``, which gives the candidate's own
reach because the state rule fixes the sign of every score that a state uses.
No minimum is formed, since ``min(x, y) >= T`` exactly when ``x >= T`` and
``y >= T``. Three compares (``margin_compare``, one per threshold) test x in
the cycle of ``state_valid`` and y in the next, and a threshold counts when
both tests pass. A saturated feature clears the first tests, so its level is
0. The count does not depend on the order of the thresholds.

Each compare gives ``missed`` (candidate below the threshold) from the half
after its last bit, a LUT of constant 1 whose sum is the inverted carry. The first
test's flags are set by a saturated feature and the second's by a first test
missed, each through its flop's synchronous set, which an ECP5 flop applies
before its enable. These sets can also act in cycles where the flags are not
read, which changes nothing: the first flags are read only in the cycle after
``state_valid`` and the second only in the cycle of ``level_valid``, and
features are at least 2 cycles apart. The level is the number of thresholds
whose second flag is clear. The 9-bit candidate carries a ``keep`` that holds
it as one net for the three compares; packed whole-design comparisons with and
without it differed by no more than their noise (design review, finding 169).

Both candidates have the form ``(p ? g1 or s : g2) ^ f``, with ``p`` and ``f``
decoded once from the three sign flags and the cycle. A candidate bit is then
one LUT behind a shared choice of ``g1`` (first cycle) or ``s`` (second). ``s``
is registered beside the scores, bits 34 to 20 only.

==========================  ====================================================================
Cycle after ``feat_valid``  Step
==========================  ====================================================================
3                           ``s[34:20]`` and the top bit of ``g1`` registered with the scores
4                           ``state``, x against T1 to T3, top bit of ``s`` registered
5                           y against T1 to T3
6                           ``level_valid`` and ``level`` (the count of thresholds passed twice)
==========================  ====================================================================

The DSP settings copy keeps each threshold as the code ``-T mod 512`` (9
bits). The negation is made once, where the word arrives, for all qubits.
Each compare is six CCU2C cells whose carry out is that of ``c + code`` for a
9-bit candidate ``c``. The first half is a LUT of constant 0, whose carry out
is 0 whatever comes in on the carry input, and the spare half after the output
gives a carry of 0 as well. A qubit's three compares therefore run as one
chain of 18 cells with no carry passing between them. nextpnr adds a feed-in
cell to every chain whose CIN is tied to a constant and a feed-out cell to
every chain whose COUT has a net, and read_slang gives every unconnected port
one or the other, so one chain a qubit has 4 LUT4 of feed cells where three
had 12 (design review, finding 218). The timing analysis counts the carry path
through all three compares, which no carry takes. For T of 1 to 255 the code is ``512 - T``, so the carry is
``c >= T``, and the code of T = 0 is 0, which no candidate below 512 carries
over. For example, T = 90 is kept as 422, and a candidate of 90 gives
``90 + 422 = 512`` (reached) while 89 gives 511 (not reached). A value never
written powers up as 0 in both copies, so it is never reached. Each of the 48
threshold registers has a write enable flop that its qubit's decode flop clears
through the synchronous reset unless the word writes that qubit, so the
enables take no LUT.

Each chain LUT also picks its code bit by the tag's bank, ``a ^ (bank ? d :
c)`` on inputs A to D. This costs nothing, because the carry logic of a CCU2C
half reads the LUT's lowest quarter (C = D = 0) as its generate term, and with
both code bits 0 the LUT gives the candidate bit ``a``, which is the generate
term of an add. Yosys does not fold logic into carry cells, so
``margin_compare`` instantiates the CCU2C cells with this INIT (0x569A) and
reads a black box of the cell (``flow/ccu2c_blackbox.v``). Simulation uses
the project's own model (``sim/ecp5/CCU2C.sv``).

The DSP sequencer sends the margin bundle ``{shot, levels}`` on its own toggle
2 cycles after the result bundle, with the shot number and validity taken from
the result's buffer and every level 0 when the result is invalid. Each toggle
flips at the edge that loads the discriminators' state or level flops, and the
states and levels cross decoded from those flops, which saves the cycle of a
register of their own. The flops and the buffer hold until the next shot's
scores, and results are at least 16 cycles apart, so one buffer is enough.

The margin's growth was measured before shot control stores the levels. On
that tree synthesis removes the levels as unused, so the whole-design figures
below come from a copy whose ``margin_data`` carries a ``keep`` attribute,
synthesized with and without ``SYNTH_DEFINES=QRD_NO_MARGIN`` (``flow/synth.sh
qrd_top``). A LUT4 count there takes a CCU2C as two LUT4, as the routed count
does.

======================================  ============  =========  ======  ======
Part                                    Without       With       LUT4    FF
======================================  ============  =========  ======  ======
Discriminators with histograms (8)      10,819        11,376     +557    +518
Settings copies and the rest            885           792        -93     +543
Whole design                            56,142        56,859     +717    +1,110
======================================  ============  =========  ======  ======

These are the figures of commit c919d10. The margin adds no EBR or
multiplier (147 and 112 in both builds). Counted as ``flow/margin_growth.py``
counts it, the growth is 557 LUT4 of the 720 allowed. The same measurement on
the settings copy of commit 9ffe64e, the same logic in another form, gave
+571 for the discriminators and +29 for the rest, 600 in all. Units that the
margin does not touch moved by -183 to +316 LUT4 between the two builds, which
is ABC's mapping and not RTL, so the whole-design figures hold only to about
that much. Each changed unit placed and routed alone (``flow/ooc.sh``,
nextpnr's default seed) gives figures without that noise:

======================  ==================  ==================  ======================  ======
Unit alone              LUT4, before/after  FF, before/after    Fmax MHz, before/after  Target
======================  ==================  ==================  ======================  ======
``discriminator``       651 / 730           375 / 403           242.7 / 201.5           166
``dsp_shot_sequencer``  1,305 / 1,308       1,061 / 1,111       190.0 / 199.4           166
``register_core``       950 / 947           1,626 / 1,627       136.8 / 133.7           67
======================  ==================  ==================  ======================  ======

"Before" is the tree at commit 76b6062. In synthesis alone the discriminator
goes from 457 LUT4 and 86 CCU2C to 494 LUT4 and 101 CCU2C, 67 LUT4 more, and
placing it adds 12 more. If the full device behaves the same, the routed growth
that the allowance counts is about 8 x 79 = 632 LUT4 plus the settings copy,
so about 660 of the 720. These estimates came before the first full-size run
with the margin; the measured growth of each release is in `Resources and
timing`_.

ADC capture (``adc_capture``)
-----------------------------

The capture puts a DELAYF and an IDDRX2F on each of the 12 data lanes, the
frame lane and the trigger lane, picks each lane's 4-bit word out of its last
three IDDRX2F words, checks the frame lane every cycle, trains and checks the
lanes against the ADC's user pattern without the host, and keeps a Gray-coded
progress count for the clock monitor. Training and the checks are in `ADC
faults`_.

The eye search observes all 13 trained lanes at once, but each lane's current
run and widest eye (start and length, 30 bits) sit in a ring of registers that
turns once after every tap. One compare and one adder at the head of the ring
serve every lane, and a turn of 13 cycles ends before the next tap is
observed. After the sweep two more turns close the last runs and replace each
eye's start by its centre, and the head also collects the verdict of every
lane (eye wide enough and centre clear of both ends). The sequence reads the
frame lane through two registers and the pattern comparison through three,
so that the lanes at the left edge and the sequence can be placed apart. The
frame check therefore acts on the sequence two cycles after the frame, and
``sample_good`` is gated by both registers, so it stays low until the sequence
has left the run state. The samples themselves take the same cycles as before.

The training sequence is coded one-hot. Its waits end on flags that the
timer sets a cycle ahead of the count they stand for, and clearing the timer
clears the flags with it, so no compare of the count sits in front of a state
flop. The frame lane's offset is worked out for both sample grids while the
sequence waits in ``S_OFFSET_GRID``, and the pick only selects one of the two.
The work takes four registered steps: lane 0's offset and the frame lane's
lowest fit in each half of the offsets, then each grid's fits at or below
lane 0 and the frame lane's lowest fit overall, then each grid's highest fit
in each half, then the choice. No step has more than four inputs, so each is
a single LUT. Wider terms come out shallow when the unit is synthesized alone,
but in the whole design Yosys's area recovery stretched them into chains of
nine or ten LUTs. The candidates are final in the first cycle of the wait and
the pick comes four cycles later, one cycle later than before the steps. The
steps rely on lane 0 having exactly one candidate and the frame lane at least
one, which ``offsets_found`` requires before the pick takes the choice. In
simulation the capture stops with an error if the pick comes less than four
cycles after the candidates were last written.

==============================================  ===  ======  ==========================================================
Port                                            Dir  Width   Meaning
==============================================  ===  ======  ==========================================================
``sample_i``, ``sample_q``                      out  2 x 12  Aligned samples
``sample_good``                                 out  1       The cycle's samples are aligned normal data and the frame
                                                             lane is right
``trigger_hit``, ``trigger_odd``                out  1, 1    A trigger sample lies in this cycle, and it is the odd one
``aligned``, ``training``                       out  1, 1    Status
``frame_error``, ``retrain``                    out  1, 1    Pulses of one cycle
``pattern_check_fail``                          out  1       Pulse of one cycle, a periodic check found a mismatch
``progress_gray``                               out  4       Gray count of ``dsp_clk`` cycles, no reset
``retrain_request``                             in   1       From ``CONTROL[0]`` (``ctl_clk``)
``pattern_check_enable``, ``pattern_interval``  in   1, 32   From ``CONTROL[1]`` and ``PATTERN_INTERVAL`` (``ctl_clk``)
``pattern_request``, ``pattern_select``         out  1, 1    Four-phase request to the ADC SPI master (select 1 for
                                                             the user pattern)
``pattern_ack``                                 in   1       Its acknowledge (``ctl_clk``)
==============================================  ===  ======  ==========================================================

Clock monitor (``clock_monitor``)
---------------------------------

A flop toggles on every ``dsp_clk`` edge (``dsp_toggle``), and the monitor
samples it through two flops on the rising edge of ``sys_clk`` and through two
flops on the falling edge. The falling-edge sample is taken 4 ns before the
rising one, so a ``dsp_clk`` edge can sit in the aperture of one sampler at
most, and the other reads the toggle exactly. A missing ``dsp_clk`` edge shows
as a toggle that did not change between two samples (a miss). A hole is a
stall when both samplers miss within three cycles, or when one sampler that
has had no unexplained miss for 1,024 cycles misses while the other has had
one in that time, which is the sampler sitting in its aperture. A lone miss of
a clean sampler while the other is clean too is a phase slip at ±100 ppm, not
a hole, because a hole takes its edge from both samplers. The stall pulse
comes within five cycles of the missing edge (synchronizer, miss register and
decision, 42 ns in the unit test), and ``hold`` stays high from it until the trusted samplers have
seen eight clean cycles.

For example, with the ``dsp_clk`` edge on the rising sampler's edge, that
sampler reads early or late at random and misses about every other cycle. A
one-cycle hole makes the falling sampler miss once, and since the rising one
has missed within the last 1,024 cycles and the falling one has not, the hole
is a stall even if the rising one happens to read a change.

The Gray-coded progress count gives the loss. Eight samples without progress
(64 ns), or a count more than 8 away from 125 in one of the monitor's
back-to-back windows of 125 cycles (1 µs), declare the clock lost, a cycle
later, which asserts ``rst_dsp``. After 1,250 cycles (10 µs) of clean progress
the loss is lifted. The recovery count looks at the
unsteady flag (a hole, or progress that has stopped for a sample) one cycle
late, which keeps the hole logic off the count's enables. A hole in the very
cycle that lifts the loss is then not seen by the count, so that hole is
reported as a stall (and raises ``hold``) although ``lost`` was still high when
it came. The loss itself is asserted in the same cycle as before. The monitor is reset only by the
PLL lock and starts in the lost state. ``edge_before`` tells the phase
trainer whether a ``dsp_clk`` edge lies between the two sampling points.

============================  ===  =====  ==============================================
Port                          Dir  Width  Meaning
============================  ===  =====  ==============================================
``sys_clk``, ``rst_monitor``  in   1      ``sys_clk`` and a reset from the PLL lock only
``progress_gray``             in   4      From the capture
``dsp_toggle``                in   1      Toggles every ``dsp_clk`` cycle, no reset
``stall``                     out  1      Pulse, one or more ``dsp_clk`` cycles missing
``hold``                      out  1      Level, from the stall until the clock runs cleanly
``lost``                      out  1      Level, ADC clock lost
``recovered``                 out  1      Pulse, 10 µs of clean progress after a loss
``edge_before``               out  1      A ``dsp_clk`` edge in the 4 ns before a rising edge
============================  ===  =====  ==============================================

Routed checks of the monitor and the trainer
--------------------------------------------

Two figures of the clock monitor and the phase trainer depend on the routed
design, and ``flow/routed_clock_checks.py`` checks both on a place-and-route
folder. It reads nextpnr's ``report.json`` (written with
``--detailed-timing-report``) and ``clock_delays.json``, which the nextpnr
script ``flow/clock_delays.py`` writes after routing (``--post-route``, file
named by ``QRD_CLOCK_DELAYS``). It prints every figure it uses and exits with
1 when a figure is outside its bound and with 2 when a figure cannot be found.

The samplers must read the toggle 4 ns apart. With ``R`` the route from the
toggle flop to a sampler's first flop and ``G`` the ``sys_clk`` arrival at
that flop, the separation is off 4 ns by
``d = (G_fall - G_rise) - (R_fall - R_rise)``. In the trained phase the rise
sampler sits 2.0 to 2.25 ns after its toggle edge, so the fall sampler sits
``2.0 - |d|`` from the nearer edge at worst. We require it to stay 1 ns clear,
which is ``|d| + 0.2 <= 1.0`` ns, where 0.2 ns is the skew between two sinks of
one global net (assumed, because nextpnr times every sink of a global net at
0). Then a ``dsp_clk`` edge in one sampler's aperture is at least 3 ns from the
other sampler at every phase.

The trainer stops where the ``sys_clk`` edge at the rise sampler meets the
toggle there, and ``TARGET_STEPS`` steps later it samples ``seq_trigger``. At
the pins the sampling point lies ``e + 0.25 TARGET_STEPS`` to
``e + 0.25 (TARGET_STEPS + 1)`` ns after a DCO edge, with

``e = A + U + t_co + R_rise + G_trig - G_rise - P_trig``

where ``A`` is the routed ``dsp_clk`` path from ``adc_dco`` to the toggle
flop, ``U`` the delay of the cells on that path that nextpnr does not time
(the DCO input buffer, ECLKSYNCB, the edge clock buffer, CLKDIVF and DCCA)
less the ``seq_trigger`` input buffer, ``t_co`` the toggle flop's clock to
output, ``G_trig`` the ``sys_clk`` arrival at the ``seq_trigger`` input
register and ``P_trig`` the route from its pin. A bit centre lies on every DCO
edge, because the data is centre-aligned. The check requires the sampling
window, widened by 0.2 ns of skew on each side, to stay within 0.5 ns of one
bit centre, so the trigger edges stay at least 0.5 ns clear of the input
register. In simulation ``e`` is 0 and ``TARGET_STEPS`` = 8 puts the window on
the centre at 2 ns.

nextpnr-ecp5 0.11.1 gives every route delay above, but no delay for the cells
in ``U`` and 0 for every sink of a global net, so ``U`` cannot be taken from
the routed design. The check then prints ``e`` without ``U`` and exits with 2.
Given a figure for ``U`` (``--edge-clock-ns``), or a range ``LOW:HIGH``, it
checks ``TARGET_STEPS`` over the whole range and lists every value within the
bound.

Only part of ``U`` has a figure. The DCO and ``seq_trigger`` both enter
through LVDS input buffers, which the Project Trellis timing database gives
as 0.437 ns from pad to fabric (ECP5, speed grade 8, cell ``PIO`` with
``IOTYPE=LVDS``), so those two cancel. For ECLKSYNCB, the edge clock buffer,
CLKDIVF and DCCA, and for the primary clock tree behind DCCA, neither that
database nor nextpnr has a delay, and we have no data-sheet figure for them.
The full-size runs therefore pass ``U`` as 0 to 2.0 ns (assumed), from no
delay at all up to one bit time. Over that range the sampling window is
2.65 ns wide against the 1.0 ns that the bound leaves, so no
``TARGET_STEPS`` passes and the check fails. It can only pass once ``U`` is
measured on the board to within about 0.35 ns.

``flow/routed_clock_selftest.sh`` runs the check on figures cut from the
routed design of run 6, seed 1 (``tests/cases/flow/routed_clocks``, written
by ``tools/routed_clock_cases.py``), which pass with a test value of 0.25 ns
for ``U`` and with a test range of 0.2 to 0.3 ns, and on planted faults, each
of which must fail: the assumed range of 0 to 2.0 ns, a fall sampler route
2.5 ns too long, a ``sys_clk`` route to the ``seq_trigger`` register 1 ns
late, ``TARGET_STEPS`` = 6, a report without net timings, and no figure for
``U``.

On that design the routed figures are these.

=============================================================  ============  =====================================
Figure                                                         Value, ns     Source
=============================================================  ============  =====================================
Toggle to rise and fall sampler                                0.775, 0.908  ``report.json``, net ``dsp_toggle``
``sys_clk`` to both samplers and the ``seq_trigger`` register  0.150         routed clock path, global spine at 0
Toggle clock to output                                         0.395         ``report.json``
``dsp_clk`` from ``adc_dco`` to the toggle                     0.500         routed clock path, five cells untimed
``seq_trigger`` pin to its register                            0.050         routed
Sampler separation off 4 ns, with skew                         0.399         bound 1.0, met
Routed offset ``e`` without ``U``                              1.620         ``TARGET_STEPS`` not checked
Sampling window with ``U`` of 0 to 2.0 ns, with skew           3.42 to 6.07  bound 0.5 from a bit centre, missed
=============================================================  ============  =====================================

So ``TARGET_STEPS`` = 8 samples ``seq_trigger`` 3.62 to 3.87 ns after a DCO
edge plus ``U``, near the centre of the bit after the one that simulation
samples, and the ``sys_clk`` grid, with the link, sits at least 1.6 ns later
against the ADC pins than in simulation. Where in that bit it samples is
unknown until ``U`` is measured.

DSP shot sequencer (``dsp_shot_sequencer``)
-------------------------------------------

The sequencer queues captured triggers, pairs them with descriptors, applies
the spacing rule, loads the NCOs, issues the decimation strobes with their tags
and returns one result bundle per window (`Shot flow`_).

=================================================  ===  =================  ==================================================
Port                                               Dir  Width              Meaning
=================================================  ===  =================  ==================================================
``trigger_hit``, ``trigger_odd``, ``sample_good``  in   1, 1, 1            From the capture
``sample_count``                                   in   32                 Index of the cycle's even sample, from ``rst_dsp``
``desc_toggle``, ``desc_data``                     in   1, 2 x 49          Descriptors, toggle with two buffers
``window_delay``, ``window_length``                in   2 x 16, 2 x 7      Both banks
``nco_load``, ``nco_load_odd``, ``nco_load_bank``  out  1 each             To every ``ddc_tone``
``dec_strobe``, ``dec_strobe_odd``                 out  1, 1               To every ``ddc_tone``
``dec_tag``, ``dec_tag_valid``                     out  10, 1              To every ``ddc_tone``
``next_bank``                                      out  1                  To every ``kernel_integrator``
``feat_valid``, ``feat_tag``                       in   1, 10              From the kernel integrators
``feat_i``, ``feat_q``, ``feat_sat``               in   8 x 16, 8 x 16, 8  From the kernel integrators
``state_load``, ``state_load_tag``, ``state``      in   1, 10, 8 x 2       From the discriminators
``level_load``, ``levels``                         in   1, 8 x 2           Margin levels from the discriminators
``result_toggle``, ``result_data``                 out  1, 297             Result bundle to shot control
``margin_toggle``, ``margin_data``                 out  1, 32              Margin bundle, 2 cycles after the result
``pairing_errors_gray``, ``spacing_errors_gray``   out  32 each            Counters in Gray code
=================================================  ===  =================  ==================================================

Shot control (``shot_control``) and sequencer link (``sequencer_link``)
-----------------------------------------------------------------------

Shot control owns every shot on ``sys_clk``. The link turns a frame request in
cycle T into ODDR inputs for bit-times 0 and 1 in cycle T+1 and the rest in the
following cycles (frame format in the interface specification). It reads the
frame's margin levels in cycle T+2, puts them into bit-times 4 to 7 and forms
the parity from the parity of the early bits and that of the levels. Shot
control's levels part sees ``rst_sys`` a cycle late, as the link saw it at the
issue, and its entries and levels register have no reset, so a frame in flight
at a sys reset still takes levels stored in ``T_ans`` and goes out with them.

Shot control is built in two parts that meet only at flops, so that each can be
placed beside its partners. The trigger input, the bank and trace decisions,
the pending table with result matching and the frame issue stay together in
``shot_control`` and are placed with the link at the link's pins. The feature
store and the record (``shot_record``, instance ``core.control.record``) have a
box of their own between that box and the histograms (`Floorplan`_). The record
part takes the features from the result bundle on its own toggle receiver, the
store of a result from a register behind the store decision, and the issue from
a register behind the issue together with the frame header, drop mark and
levels that shot control registers at the issue. Result matching, the store
decision and the head registers are not split, so the boundary adds no cycle to
the result's path and matching still reads the current head.

====================================================  ===  =========  ===============================================================
Port                                                  Dir  Width      Meaning
====================================================  ===  =========  ===============================================================
``trigger_sync``                                      in   1          ``seq_trigger`` after the input flop and two synchronizer flops
``answer_latency``                                    in   2 x 16     Both banks
``swap_request``, ``swap_target``                     in   1, 1       From the sys settings channel
``monitor_stall``, ``monitor_loss``                   in   1, 1       From the clock monitor
``monitor_hold``                                      in   1          From the clock monitor, triggers enter forced invalid
``dsp_in_reset``                                      in   1          ``rst_dsp`` level, synchronized inside
``desc_toggle``, ``desc_data``                        out  1, 2 x 49  Descriptors
``result_toggle``, ``result_data``                    in   1, 297     Results
``margin_toggle``, ``margin_data``                    in   1, 32      Margin levels with their shot number, 2 ``dsp_clk``
                                                                      cycles behind the result
``frame_valid``, ``frame_overrun``                    out  1, 1       Frame request, one cycle before ``T_ans``
``frame_shot``, ``frame_states``                      out  16, 16     Its shot number and states
``frame_levels``                                      out  16         Its levels, final two cycles after ``frame_valid``, when
                                                                      the link reads them
``status_req``, ``status_data``                       out  1, 11      Bank status to the register core, four-phase, sent again
                                                                      after every transfer
``status_ack``                                        in   1          Its acknowledge
``active_bank``, ``swap_pending``, ``swap_draining``  out  1 each     Bank state
``trace_first``, ``trace_stride``, ``trace_count``    in   16 each    Trace request registers, sys copy
``trace_start``, ``trace_label``                      in   1, 16      ``TRACE_START`` written, with its label
``trace_read_pointer``                                in   16         ``TRACE_READ_POINTER``, sys copy
``trace_done_pointer_gray``                           in   16         Done pointer, Gray code (``sdram_core_clk``)
``trace_write_pointer``, ``..._gray``                 out  16, 16     Next slot to assign, binary and Gray (Gray one
                                                                      cycle behind)
``drop_toggle``, ``drop_data``                        in   1, 2 x 15  Slots of traces that the staging dropped (``dsp_clk``)
``feature_valid``, ``feature_record``                 out  1, 352     Feature record (11 words), 8 cycles after the frame
                                                                      request
``slot_event_valid``, ``slot_event_slot``             out  1, 15      Slot event of a traced shot, 2 to 5 cycles after its
                                                                      frame request, or a release after ``rst_sys``
``slot_event_complete``                               out  1          The shot's DSP result arrived and its trace was staged
nine ``*_gray`` counters                              out  32 each    Triggers, valid and invalid answers, late and stale
                                                                      results, overruns, clock losses, stalls, traces
                                                                      without a slot
``link_d0``, ``link_d1`` (link)                       out  5, 5       ODDRX1F inputs, first and second bit-time of each cycle
``frame_ready`` (link)                                out  1          A new frame may start (no frame in flight, no ``rst_sys``)
``rst``, ``sys_reset`` (link)                         in   1, 1       Reset from the PLL lock only (``rst_monitor``), and
                                                                      ``rst_sys`` taken as data
====================================================  ===  =========  ===============================================================

The register core (``register_core``, ``ctl_clk``) serves the register bus and
forwards settings over one four-phase channel to each of ``dsp_clk``
(``settings_dsp``) and ``sys_clk`` (``settings_sys``). Its rules are in the
interface specification. The JTAG bridge (``jtag_bridge``) is the maintenance
master. The top-level testbench reaches it through its own model of the JTAGG
TAP, as a cable would.

Flash controller (``flash_controller``)
---------------------------------------

A register slave on ``ctl_clk`` that runs the host's flash commands as SPI
frames (`Configuration and fallback`_, registers and frames in the interface
specification). The page buffer is one 64 x 32 EBR with byte write enables,
shared by the bus and the SPI engine, because the bus may touch it only while
no command runs. A bus access is answered in the second cycle after
``bus_valid`` rises.

==========================================  ===  ======  ===========================================================
Port                                        Dir  Width   Meaning
==========================================  ===  ======  ===========================================================
``clk``, ``rst``                            in   1       ``ctl_clk``, ``rst_ctl``
``bus_*``                                   \-   \-      Register bus slave, the handshake of the register core
``spi_clk``                                 out  1       To ``USRMCLKI``, ``ctl_clk / 4`` during a frame, else low
``spi_csn``, ``spi_mosi``, ``spi_miso``     \-   1 each  ``flash_csn``, ``flash_mosi``, ``flash_miso``
``reconfigure_n``                           out  1       Low pulls ``config_programn`` (an open-drain pull in the top)
``IMAGE_ID``                                par  32      ``FLASH_IMAGE_ID``, 0x51524401, or 0x51524481 in the recovery
``GOLDEN_OFFSET``                           par  24      First protected byte, the golden image's address, 0x400000
``POLL_LIMIT``                              par  32      Status reads before a busy poll times out, 2^23
``RECONFIGURE_DELAY``                       par  32      ``ctl_clk`` cycles from the key write's answer to the pull, 2^16
==========================================  ===  ======  ===========================================================

Histograms (``histogram``, ``histogram_array``)
-----------------------------------------------

``histogram`` holds one qubit's 4,096 bins as 33-bit words (count and epoch
bit) in eight DP16KD EBRs in their 2,048 x 9 mode, two banks of four selected
by bin[11], and runs every operation as a read-modify-write. An operation is
registered on entry in cycle t, and its bin is read at the end of t. The EBRs'
own output registers (REGMODE OUTREG) hold the word in t + 2, a fabric
register after the bank multiplexer holds it in t + 3, where the new count is
computed, the write registers hold it in t + 4, and the last registers write
it into the EBR at the end of t + 5. The five older operations that may still
be on their way to the EBR are compared with the bin on entry, and the newest
match gives the count. Every candidate count is incremented before the
selection (the older counts keep the copy made while they were in the write
registers), so the loop from the write registers back to themselves is one
carry chain and an AND-OR. The read port is not enabled when the write port
writes the same bin in that cycle, which a simulation assertion checks.
``read_count`` is the count before the operation, 6 cycles after the operation
is at the ports. The operation passes two entry registers. The first compares
its bin with the operations ahead of it, so each bank's read enable and the
forwarding flags leave flops, and the second lets the placer put each qubit's
copy of the bin beside its EBRs. The EBR word's epoch match is registered
beside the count, and its count plus one is formed from that register in t + 3
like the write registers' own. Formed straight from the EBR output, it put the
block's route and the increment into one cycle, the worst ``sys_clk`` path of
full-size run 20 (7.85 ns). Out of context the unit went from 173.1 to
180.9 MHz with 384 fewer LUT4, and no stage or latency changed. A count whose epoch is not the qubit's current one
counts as 0, and ``clear`` flips the epoch for the operations from the next
cycle on.

The EBR's clock-to-output without its register, with one route, was the unit's
worst path (run record "Histograms, snapshot and their bus slave out of
context"), so we use the output register in the cell. It deepens the loop by
one stage, and one more older count is forwarded. There is no multicycle path
in the loop. Yosys does not infer the output register, so the EBRs are
instantiated, and ``rtl/dsp/dp16kd_cell.sv`` gives Yosys the cell's interface,
which the installed cell library declares only among its simulation models.
The 2,048 x 9 mode needs a 2-to-1 multiplexer after the EBRs where the
512 x 36 mode needs 8-to-1. Its pseudo-dual-port primitive PDPW16KD was tried
first, but nextpnr's static placer did not legalize it (run record
"Histograms on sys_clk out of context").

``histogram_array`` runs on ``sys_clk`` beside shot control. It owns the eight
histograms, the 64-entry record queue, the scrub counter and a 256 x 32
dual-clock transfer buffer (one EBR), and it gives each cycle's pipeline slot
as the interface specification says. Every feature record that shot control
hands to the packetizer (``feature_valid`` and ``feature_record`` in
``readout_core``) also enters the queue with its shot number, its valid flag
(word 1 bit [0]) and the bin of each qubit from words 3 to 10, and only a
record with the flag set adds to the bins. The histograms therefore hold
exactly the shots whose record says valid, and a shot that shot control
answers invalid (a stall, a clock loss, a DSP reset or a result later than its
answer time) never counts. A record reaches the histograms' ports 2 cycles
after it enters an empty queue. A host command arrives over a four-phase
handshake and is answered over another with its 2-bit tag. A bulk read's
answer follows its 256th count into the buffer, about 261 cycles after it
starts. After ``rst_sys`` the scrub runs once over every bin (4,096 free
cycles), so a scrub cut by the reset never lets a stale epoch come back.

We put the array on ``sys_clk`` rather than behind a crossing back to
``dsp_clk`` for three reasons. The records and the array share one clock and
one reset, so no valid record is lost in a crossing or to a ``rst_dsp`` that
holds the receiving side. A ``rst_dsp`` or an ADC clock loss no longer stops
the host from reading the histograms. And no new clock pair is needed, because
the host channel moves from the ``ctl_clk`` and ``dsp_clk`` pairs to the
``ctl_clk`` and ``sys_clk`` pairs, which carry handshakes already.

Records leave shot control at most one every 4 cycles. A bulk read holds the
slot for 256 cycles, so at most 64 records wait behind it, and the queue holds
64. A full queue still takes a record in a cycle in which its head leaves.
After the bulk read the queue drains one record a cycle, faster than it fills,
and a host command waits until it is empty.

==================================================  ===  ===========  ========================================
Port                                                Dir  Width        Meaning
==================================================  ===  ===========  ========================================
``clk``, ``rst``                                    in   1            ``sys_clk``, ``rst_sys``
``record_valid``, ``record_shot``, ``record_good``  in   1, 16, 1     A feature record with its shot number
                                                                      and valid flag, at least 4 cycles apart
``feat_i``, ``feat_q``                              in   8 x 16 each  Its features
``command_req``, ``command_data``                   in   1, 52        Four-phase request from ``ctl_clk``
``command_ack``                                     out  1            Its acknowledge
``response_req``, ``response_data``                 out  1, 34        Tagged answer to ``ctl_clk``
``response_ack``                                    in   1            Its acknowledge
``buffer_clk``, ``buffer_addr``                     in   1, 8         Transfer buffer read port on ``ctl_clk``
``buffer_data``                                     out  32           Its data, one cycle after the address
==================================================  ===  ===========  ========================================

Snapshot (``snapshot``)
-----------------------

The snapshot registers the capture's outputs once, finds the trigger events
in a second register stage and writes that stage's 48-bit word into ten groups
of three 1,024 x 18 EBRs (30 EBRs), one group per 1,024 cycles of a circular
write address. The recording state (idle, pre-trigger, armed, filling, done),
the settings taken at the arm and the record's start address have no reset.
Three 14-bit run counters count the recorded cycles since ``sample_good`` was
last low, since training was last high and since ``rst_dsp`` (the last is
reset by ``rst_dsp`` itself), and they stop at 10,239. When the last cycle of
a record is written, a counter below 10,239 or a bad current cycle sets the
mark. The read port on ``ctl_clk`` adds the start address modulo 10,240 and
returns the 48-bit word 4 cycles after the record cycle. The state leaves on
flops for ``ctl_clk`` (busy, pre-trigger, filling, done), and the record's
fields stay steady while done.

==============================================  ===  ==============  ===========================================================
Port                                            Dir  Width           Meaning
==============================================  ===  ==============  ===========================================================
``clk``, ``rst``                                in   1               ``dsp_clk``, ``rst_dsp``
``sample_i``, ``sample_q``, ``sample_good``     in   2 x 12 each, 1  From the capture
``training``, ``trigger_hit``, ``trigger_odd``  in   1 each          From the capture
``sample_count``                                in   32              As for the DSP shot sequencer (always even)
``command_req``, ``command_data``               in   1, 32           Four-phase control from ``ctl_clk``
``command_ack``                                 out  1               Its acknowledge
``busy``, ``prefill``, ``filling``, ``done``    out  1 each          State levels
``marks``, ``fired``                            out  3, 2            ``SNAPSHOT_STATUS`` [2:0] and [5:4]
``trigger_sample``, ``trigger_time``            out  15, 32          ``SNAPSHOT_TRIGGER_SAMPLE`` and ``SNAPSHOT_TRIGGER_TIME``
``read_clk``, ``read_cycle``                    in   1, 14           Record read on ``ctl_clk``, cycle 0 to 10,239 of the record
``read_data``                                   out  48              Its word ``{I1, Q1, I0, Q0}``, 4 cycles later
==============================================  ===  ==============  ===========================================================

DSP units' bus slave (``dsp_units_regs``)
-----------------------------------------

The slave on ``ctl_clk`` decodes 0x30 to 0x3F, the bins and the samples, and
it serves the two bulk read ports with ``bulk_reader``, which runs up to eight
reads ahead into an eight-word FIFO. Histogram accesses from the bus and the
histogram bulk port share one command channel to ``sys_clk``, the bus first,
with one command in flight. The slave treats the histograms as in reset from
the cycle after ``sys_in_reset`` is high and the snapshot from the cycle after
``dsp_in_reset`` is high. It answers every access that needs a side in reset
with an error, holds that side's command sender in reset so a waiting request
is withdrawn, and ends a waiting access with an error. ``RESET_CONTROL``, PLL
unlock and clock loss hold ``rst_sys`` and ``rst_dsp`` for 64 ``ctl_clk``
cycles at least, so the withdrawn request has left the other side's
synchronizer before that side leaves reset. The command
tag has no reset, so an answer that a ``rst_ctl`` left behind never completes
a later command. In simulation a register held on ``ctl_clk`` is answered 2
cycles after ``bus_valid`` rises, a bin, ``HISTOGRAM_STATUS`` or
``HISTOGRAM_READ_SHOT`` access in 10 to 12 cycles, a sample read in 8 and an
arm in 15. ``HISTOGRAM_CLEAR`` waits for a running scrub (up to 1,641 cycles
were seen right after ``rst_dsp``).

Until the bus fabric exists, ``readout_core`` routes 0x30 to 0x3F,
0x200000 to 0x207FFF and 0x300000 to 0x304FFF of its register bus to this
slave (parameter ``UNITS_ON_CORE_BUS`` = 1). With 0 the register core gets the
whole bus and the slave the ``units_bus`` ports. The bulk read ports are ports
of ``readout_core`` and are tied off in ``qrd_top`` until the Ethernet front
end reads them.

Shot flow
=========

Triggers and descriptors
------------------------

The sequencer's trigger is fanned out on the board to two LVDS pairs. The copy
in bank 6 (``adc_trigger``) is sampled by the capture like a data lane. Only
slot 0 of each sample is used: the trigger sample ``s`` is the first sample
whose slot-0 bit is high while the previous sample's slot-0 bit was low, so a
trigger that rises in slot 1 of sample ``n`` gives ``s = n + 1``.

The copy in bank 3 (``seq_trigger``) passes an input flop and a two-flop
synchronizer on ``sys_clk``, and ``T_trig`` is the cycle in which shot control
sees the rising edge. This copy keeps working while the ADC clock is lost. A
trigger less than 4 cycles after the previous accepted trigger, or one that
finds the 32-entry pending table full, is discarded, counted as an overrun and
flagged in the next frame. For every accepted trigger shot control assigns a
descriptor and sends it to the DSP side as bundled data with a toggle and two
buffers:

==============  ====  ====================================================
Field           Bits  Meaning
==============  ====  ====================================================
``shot``        16    Shot number, counting from 0 after ``rst_sys``
``bank``        1     Active bank at this trigger, after a swap applied at it
``trace_en``    1     Trace this shot, a slot was assigned
``trace_slot``  15    SDRAM slot of the trace
``label``       16    Trace label from the host's request, 0 if not traced
==============  ====  ====================================================

The DSP side drops a trigger less than 18 samples after the previous trigger
edge of any kind, and queues the others in an 8-entry queue. The distance test
is registered from the next cycle distance and parity, so only the new
trigger's own parity is left behind the capture's trigger flop. Because shot
control discards only triggers less than 4 cycles after its last accepted one,
every trigger kept by the DSP side is also kept by shot control.

The descriptor is delayed by 4 cycles and pairs only with a trigger captured 3
cycles before to 4 cycles after it arrives at the DSP side. The offset between
the two (trigger capture cycle less descriptor arrival cycle) depends on the
clock phase, the skew between the two copies, the lane set and the gearing
depth. With the gearing bound of note a of `Latency`_, which the simulation
models carry, the top-level cases measure:

==================================================  ==================
Copies, lanes and clocks (cases ``answer_skew_*``)  Offset (cycles)
==================================================  ==================
``seq_trigger`` 4 ns behind, straddling lanes       0 to 2 at ±100 ppm
``seq_trigger`` 4 ns ahead, lanes in step           1 to 2 at ±100 ppm
``seq_trigger`` 4 ns ahead, straddling lanes        1 to 3 at ±100 ppm
==================================================  ==================

Gearing of no extra depth moves the DSP trigger 2 cycles earlier, so the
offset spans -2 to 3 over every legal combination. The window covers -3 to 4,
a cycle more at each end. It is 8 cycles wide and kept triggers are at least 9
cycles apart, so at most one trigger is open at a time and a descriptor never
pairs with a neighbour's trigger. The 18-sample rule costs nothing, because
shots of one bank closer than ``8L + 24`` samples (32 for L = 1) break the
spacing rule anyway. A shot 32 to 71 ns after the previous trigger is
accepted by shot control and answered invalid, because its descriptor finds no
open trigger. A descriptor with no open trigger, a trigger whose window closes
without one, a trigger dropped by the 18-sample rule or by a full queue, and a
paired shot whose NCO load time has already passed are all dropped and counted
as pairing errors. A trigger with no result is answered invalid at its answer
time.

Window, NCO load and validity
-----------------------------

For a paired shot the window starts at ``W = s + 64 + WINDOW_DELAY`` (samples,
``WINDOW_DELAY`` 0 to 65535 from the shot's bank) and covers ``WINDOW_LENGTH``
L = 1 to 64 decimated samples, ADC samples ``W`` to ``W + 8L - 1``. The
sequencer takes L = 0 as 1 and values above 64 as 64. The fixed 64 samples
cover the descriptor crossing and the filter span of tone pair 0, whose window
starts 6 samples before ``W``. At ``WINDOW_DELAY`` 0 pair 0's NCO load falls 17
cycles after the trigger's capture cycle, and the shot must be in the
next-shot register by cycle 15. A trigger paired at the end of its window, 8
cycles after its capture, is there by cycle 12. The sequencer runs on pair 0's window ``W_0 =
W - 6``. At sample ``W_0 - 24`` it loads the NCOs with the shot's bank and
phase, and the decimation strobes follow at ``E_m = W_0 + 8m + 7`` for m = -3
to L-1, the first three only priming the combs. Pair p's downconverters take
the load and the strobes p cycles later (`Data formats`_), so the last pair
loads at ``W - 24`` and strobes at ``W + 8m + 7`` as in release 1.0.

A shot is valid exactly when it was paired, meets the spacing rule, and
``sample_good`` was 1 for every sample of its validity interval ``W - 30`` to
``W + 8L - 1``, which covers the spans of all four pairs. The sequencer checks
``sample_good`` for three cycles after pair 0's last strobe and one more, as
before, so up to the last pair's last sample.

The spacing rule makes a shot invalid if ``W - 24 <= W_prev + 8 L_prev - 1``,
where the previous shot is the last paired shot that met this rule. Every
pair has the same rule on its own window, and the sequencer tests it on pair
0's (``W_0 - 24 <= W_0,prev + 8 L_prev - 1``), so the rule moves with pair 0
and its limit stays that of release 1.0. Such a shot runs no window and sends
no result, so the result channel carries at most one bundle per window. Two
shots of one bank must be at least ``8L + 24`` samples apart. At a shot every
625 samples (2.5 µs) and L = 64 that is 536 samples, so 89 samples (356 ns)
remain whatever the delay. Between banks the condition reads
``WINDOW_DELAY_prev - WINDOW_DELAY_next <= (s_next - s_prev) - 8 L_prev - 24``.

For example, bank 0 with ``WINDOW_DELAY`` = 100 and L = 64, trigger at
``s = 1000``:

=================================================  ======  ================
Event                                              Sample  ``dsp_clk`` cycle
=================================================  ======  ================
Trigger sample                                     1000    500
Pair 0 NCO load, bank switch (``W - 30``, even)    1134    567
Pair 0 first priming strobe                        1141    570
Pair 3 NCO load (``W - 24``)                       1140    570
Pair 3 first priming strobe                        1147    573
Window start ``W``                                 1164    582
Pair 0 first decimated sample                      1165    582
Pair 3 first decimated sample (``E_0``)            1171    585
Pair 0 last decimated sample                       1669    834
Last window sample (pair 3, ``E_63``)              1675    837
Next trigger 2.5 µs later, its ``W - 30``          1759    879
=================================================  ======  ================

A trigger waits about ``34 + WINDOW_DELAY`` samples from its capture to its
NCO load, first in the queue and then, once the shot ahead of it has loaded,
in the register that holds the next shot. At a shot every 625 samples the 8
entries and that register hold every trigger while ``WINDOW_DELAY`` stays
below about ``9 * 625 - 34 = 5,591`` samples (22.4 µs). Beyond that the tenth
trigger finds the queue full and is a pairing error.

The queue head's ready, reject and spacing flags are registered a cycle ahead
for the entry that will be the head. Each cycle the head and the entry behind
it are both followed through that cycle's capture and resolution, and the
head's take only selects between them, in the same way as shot control's
head entry. The hand-over to the next shot therefore starts from flops and
takes no extra cycle. A simulation check compares the flags with the queue
every cycle.

Answer time and results
-----------------------

The pending table holds 32 entries in trigger order, each with the shot
number, answer time, bank, a result flag, the states, their parity and a
forced-invalid flag. The answer time is ``T_ans = T_trig + ANSWER_LATENCY[bank]``, and the
frame's first cycle is at the ODDR inputs in cycle ``T_ans``. Shot control
decides the frame in ``T_ans - 2`` and issues it in ``T_ans - 1``, when the
link registers the frame's first cycle straight from the head registers. The
states' parity is formed when the result is placed and read with them, so the
link's parity bit takes one term for the states instead of a tree over them
(an invalid answer's states have even parity). The frame carries the stored states if a valid result for that shot number was
stored by ``T_ans - 2`` and the shot was not forced invalid, and otherwise
every qubit is sent as 3. An accepted trigger is written into the table one
cycle after ``T_trig`` from an insertion stage, so that the trigger edge
drives only the stage's enables and not the table's write data, and answers
are exact for ``ANSWER_LATENCY >= 4``. A smaller value sends the frame in
``T_trig + 4``, if no other frame is in the way. The bank and
answer time of the new entry are selected by the registered swap terms alone,
because they are only used with an accepted trigger.

The result bundle (shot number, valid bit, states, eight features and
saturation flags) crosses to ``sys_clk`` as bundled data with a toggle. Shot
control matches it against every pending entry by shot number in a two-stage
pipeline. A result for a pending entry without a result is stored, even behind
the head. A result whose shot was already answered is dropped and counted as
late, and any other (a number ahead of the table, or a second result) as
stale. While ``rst_dsp`` is asserted and for 4 cycles after, the result data
is ignored.

Every pending shot is forced invalid by a stall pulse, by clock loss and by
any assertion of ``rst_dsp`` (loss, ``RESET_CONTROL[0]`` or ``rst_sys``).
Shot control registers the monitor's stall and loss levels, so they force the
table one cycle after the monitor reports them. A trigger in that cycle enters
forced anyway, because the monitor raises ``hold`` with the stall and a loss
lasts microseconds. A shot issued in that cycle keeps its states. Its result
was stored before the issue, at least 17 cycles after its last window sample,
while the stall follows the start of the hole by about 5 cycles, so its window
ended well before the hole.
A trigger accepted while one of these holds, or while the monitor holds
``hold`` after a stall, enters the table forced invalid, because the ADC clock
may still be stopped then and the DSP side may capture that trigger late. Every accepted
trigger therefore gets exactly one answer, exactly ``ANSWER_LATENCY`` cycles
after it, and no state goes out under another shot's number.

The host sets ``ANSWER_LATENCY`` per bank as

``ANSWER_LATENCY = ceil((64 + WINDOW_DELAY + 8L) / 2) + K``

where the first term is the distance in ``sys_clk`` cycles from the trigger
sample to the end of the window, and K = 28. ``T_trig`` comes 2 to 3 cycles
after the trigger at the pins, and the frame's last bit-time ends 5 cycles
after ``T_ans`` (ODDR and four frame cycles), so the pin-to-pin latency to the
end of the frame is about ``K + 7`` to ``K + 8`` cycles. A bank set below the
minimum answers its shots invalid and counts late results.

K follows from the result's path. The table below takes the worst of each
term from the RTL (`Latency`_), counted from the end of the last window
sample at the ADC pins to the end of the cycle in which the result is written
into the pending table:

=====================================================  ======
Term                                                   Cycles
=====================================================  ======
Pins to IDDRX2F output, two word registers (note a)    4
Lane set straddling bit offsets 3 and 4 (note b)       1
Lane alignment, sample register                        1
Mixer and decimation filter, last tone pair            8
Kernel, last tone pair                                 5
Discriminator, to the result toggle                    4
Synchronizer to ``sys_clk``, worst phase               2
Capture, placing, store                                3
Total                                                  28
=====================================================  ======

On the other side, ``seq_trigger`` up to 4 ns ahead of ``adc_trigger`` puts
``T_trig`` as early as 1.5 cycles after the trigger sample at the pins, so the
end of ``T_ans - 2`` comes at least ``K + 0.5`` cycles after the end of the
last window sample. K must therefore be at least 27.5, and the sub-cycle
phases do not all add: in the cases that combine the terms
(``answer_skew_worst_ppm_plus100`` and ``_minus100``) the last results are
placed in ``T_ans - 2`` at K = 28, exactly the deadline, and at K = 27 some
of their answers go out invalid. The levels follow by at most 2 cycles
(`Margin levels`_) and their deadline, ``T_ans``, is 2 cycles later too. K =
28 leaves the late copy's frame 7.4 ns inside the 320 ns at the pins
(`Latency`_), and K = 29 would put it 0.6 ns over, so K = 28 is the only
value that meets both the answer time and the limit, and a larger spread of
any term needs a shorter path.

Margin levels
-------------

The DSP sequencer sends each result's margin levels as a second bundle, the
shot number and ``levels[15:0]`` with qubit q in bits 2q+1 and 2q, on its own
toggle 2 ``dsp_clk`` cycles behind the result. Shot control receives it like the
result, ignoring it while ``rst_dsp`` is asserted and for 4 cycles after, and
registers it once. The levels are stored only if their shot number equals that
of the result placed last and that result is stored, in the same cycle or
before, and only once per stored result. The full shot number is compared,
because the entry index alone would take the levels of shot n + 32 into shot
n's entry. Each entry holds 16 bits of levels in distributed RAM. The result's
store writes 0 there, and the levels are written in the cycle their store is
decided, so an entry never shows the levels of an earlier shot. Both writes
take the received levels register, which holds 0 unless a bundle arrived in
the cycle before. If it did, the levels are stored in the result's own cycle
and on its own entry. Results come a window apart, so the two writes share one
write port and never meet otherwise.

The levels' deadline is ``T_ans``, two cycles after the states', because
the link sends them in the frame's last two cycles. The frame's levels
register reads the issued entry every cycle and takes a store decided in the
same cycle directly, so in ``T_ans + 1``, when the link and the record part
read it, it holds every store decided by ``T_ans``. The bundle is seen 1 to 3 cycles after its
result at any clock phase and its store is decided a cycle after it is seen,
so that decision comes 0 to 2 cycles after the result's store. A result stored
by its own deadline therefore always brings its levels in time. Later levels
miss the frame, which then sends level 0, read as doubtful. Every
answer sent invalid, for any reason, sends level 0 on every qubit, and record
word 2 [15:0] carries the levels of the frame.

For example, with ``ANSWER_LATENCY`` = 200 and ``T_trig`` = 1000, a result
stored in cycle 1198 and its levels stored in 1200 both go out in the frame that
starts at 1200. Levels whose store is decided in 1201 are too late, and the
frame sends 0.

Trace decision and feature record
---------------------------------

Shot control takes the trace decision at each accepted trigger: the shot is
picked if a request is active and its shot number equals the request's next
shot. A picked shot takes slot ``write_pointer[14:0]`` if the ring has room
(``write_pointer - read_pointer`` below 32,768 in 16 bits) and the slot lies
within 31 of the done pointer (``write_pointer - done_pointer`` below 32), and
the write pointer moves on. Otherwise it is flagged without a slot and counted
at 0x1D. The done pointer comes from the trace unit in Gray code through a
synchronizer and a register, so shot control sees it at least three cycles
late, which only holds a slot back longer. The second limit exists because the
trace unit's scoreboard covers only 32 slots from the done pointer
(`Done pointer`_), and at the specified rates it is never reached. Either way
the request moves on by its stride and counts down. The descriptor carries
``trace_en``, the slot and the label to the DSP side. The request, the ring
and the register rules are in the interface specification.

A pending entry's features go into two 128 x 33 EBRs in the record part
(qubit 2k in the first and 2k+1 in the second, at ``{entry, k}``). A result
stored in cycle s is written over s+2 to s+5, from the registered store and the
part's own word counter, and an entry issued in cycle Y is read over Y+2 to
Y+5, from the registered issue. An entry cannot be issued before s+1, so every
word is written at least a cycle before it is read. Both sides are one cycle
later than a single unit would need, and they must stay equal: with the store
registered and the issue not, a result stored at ``T_ans - 2`` has its words
read in the cycles they are written, and its record carries the entry's old
features. The record leaves eight cycles after the frame request, which keeps
the EBR outputs behind a register.

The frame decision reads the head entry, its answer time included, from
registers loaded every cycle from the entry at the head pointer, and a result
stored in that cycle for the head is taken from the store. The registers are
used only in a cycle of issue. Issues are at least 4 cycles apart, so the new
head has been read two cycles after an issue, and an entry inserted into an
empty table has its answer time taken from the insertion stage, so its frame can
be decided from the cycle after the insertion on (simulation assertions check
both). The frame therefore still carries a result stored in ``T_ans - 2``, and
no cycle is added to the answer.

The slot event of a traced shot is decided with the frame request, or up to 3
cycles later if a release event has just been sent, because slot events must
be 4 ``sys_clk`` cycles apart for the trace unit's crossing, and it leaves 2
cycles after that decision. Its slot and result flag come from the frame's
header and its staging mark is read from the registered slot a cycle after the
issue, before a slot with the same low bits can be assigned again. Its
complete bit is 1 when the result arrived and the staging did not drop the
trace. Every assigned slot gets an event, and only its first one counts in the
trace unit. The slots of the traced shots still pending at a ``rst_sys``,
``[event_pointer, write_pointer)`` at the reset, where the event pointer
counts the frames' events, are taken in the second cycle after the reset and
released with complete = 0, one every 4 cycles, in the free cycles between the
frames' events. The first release leaves in the seventh cycle after the reset,
because the release waits until its registered busy flag has seen the new
pointers. The pointers of this release have no reset. A second ``rst_sys``
while a release is still running extends it to the new write pointer, over
slots that have had their events. Those slots get a second event with
complete = 0, which the trace unit ignores. Keeping one release range is simpler than a
list of ranges, and a third or later reset is handled the same way.

The event logic has its own copy of the head's traced flag, because the
other copy sits with the frame and record logic across the die. The send
decisions only select between a pointer and its increment, so the carry
chains start from flops. The Gray copy of the write pointer is taken from the
binary pointer every cycle, one cycle behind it, because its flops sit beside
the crossing to ``ctl_clk`` and an enable from the trigger decision would
cross the die. The host only reads it for status, so the extra cycle is not
seen.

The staging sends the slot of every dropped trace to shot control as well,
and shot control keeps a mark per ``slot[4:0]``, cleared a cycle after the
slot is assigned. The drop is sent at the first sample of the window and the
result at least 12 ``dsp_clk`` cycles after the last sample, through
synchronizers of the same depth, so the mark is set before the result is
stored. A record with a result therefore reports the drop exactly (word 2
[31] and flag [7]). A record without a result has flag [7] set in any case
and leaves word 2 [31] at 0, because the drop's arrival is not bounded
against the answer time then.

Bank swap
---------

The host writes the shadow bank and requests a swap naming the target bank.
Shot control applies a pending swap to bank B at a trigger only if
``T_trig + ANSWER_LATENCY[B] >= T_last + 4``, where ``T_last`` is the last
pending answer time, and only from the fourth cycle after the request reached
shot control, because the target's answer time and this test are registered
and take three cycles to follow a new target. Otherwise it stays pending for
the next trigger. This keeps answers in order and at least one frame apart. After the swap is applied
the old bank drains until no pending shot uses it. Then the swap is complete,
the swap count goes up by one and the old bank becomes the shadow bank. The
host-side rules (which writes and swaps are refused) are in the interface
specification.

For example, bank A with ``WINDOW_DELAY`` = 200 and L = 64 has
``ANSWER_LATENCY`` = 388 + 28 = 416, and bank B with ``WINDOW_DELAY`` = 0 and
L = 1 has 36 + 28 = 64. A trigger at cycle 0 on bank A answers at 416. A swap
at the next trigger, at cycle 312, would answer at 376, so the swap waits for a
trigger at least ``416 - 64 + 4 = 356`` cycles after the last bank A trigger.
A steady train every 312.5 cycles holds it pending until the train pauses, and
``SWAP`` shows it pending meanwhile.

So the wait is bounded by the sequencer, not by shot control. A swap from bank
A to bank B is applied at the first trigger that comes at least
``ANSWER_LATENCY[A] - ANSWER_LATENCY[B] + 4`` cycles after the previous
accepted trigger, or finds no answer pending. If that figure is at most the
trigger spacing, the swap is applied at the next trigger. Otherwise the
sequencer must leave that gap once before it expects shots on bank B, and a
steady train that never leaves it holds the swap pending for ever. The
register side shows the waiting swap: ``SWAP[1]`` and ``STATUS[4]`` are set
from the ``SWAP`` write, and ``SWAP[3]`` from the first trigger that could not
take it, until it is applied. With the example above a train every 312.5
cycles keeps ``SWAP[3:0]`` at 0xB until a gap of 356 cycles.

Shot control keeps the active bank, a pending swap and the swap count in flops
that no reset clears. A sys reset empties the pending table, so a draining
bank completes at once, and a pending swap is applied at the first trigger
after the reset. A swap request naming the active or the pending bank is taken
without action, because the register core may still hold a request that shot
control took before its reset.

Protocol models
---------------

The shot protocol, the bank-swap and register-replay protocol and the trace
slot ring are model checked in Murphi (``formal/murphi``, ``make model``,
outside CI) at the smallest sizes at which requests collide. The shot model
steps in slots of 4 ``sys_clk`` cycles with locked clocks and has five trigger edges, two faults
(stall, loss, DSP reset or sys reset), a pending table of 3, a DSP queue of 2,
shot numbers modulo 4 and two banks of different answer latency. It checks that
a valid frame carries the state of its own trigger from an unbroken window,
that an undisturbed shot is answered valid, that frames leave in order at their
answer times, that every accepted trigger is answered once, and that all
triggers can always be answered. The swap model lets the host, a lossy
network, the register core, both settings channels and shot control step
independently with three host requests, one network fault and one reset. It
checks that no write lands in a bank in use, that no request runs twice, that a
swap is applied only when both copies hold every write, and that the host can
always finish. Both pass at these sizes (249,387 and 1,058,216 states), and
each of their 14 planted faults is caught.

The slot ring model lets shot control, the DSP side with the staging, the
drain with the done pointer and the host step independently, with four traced
shots, a ring of 3 slots, a scoreboard of 2 entries, one staging buffer and two
resets of sys, dsp or sdram at any point. It checks that a slot whose record
says complete is done, read or overwritten only with its whole trace in it,
that no mark falls beyond the scoreboard, that the frames' events and the
pointers keep their order, and that the done pointer can always catch up with
the write pointer. It found two faults, both fixed in the RTL: a second
``rst_sys`` during a release marked a complete slot done before its trace was
written (fixed by the taken bits, `Done pointer`_), and marks ran beyond the
scoreboard when slots were assigned far ahead of the done pointer (fixed by
the limit in shot control). The done
scoreboard model runs the two stages and the tables cycle by cycle with slot
numbers modulo 8 and 4 entries, marks free in every cycle and slot events at
least 3 cycles apart, and
checks that the pointer passes only marked slots, that no late mark lands on a
later slot's entry, that no mark ahead of the pointer is lost and that only a
slot's first event counts. Both pass (4,870,501 and 315,472 states), and each
of their 15 planted faults is caught.

The shot model cannot show effects inside a slot (a stall under two cycles,
the exact cycle of the discard rule or the pairing window), and it leaves the
±100 ppm offset, ``sample_good``, the pattern check, traces, the overrun flag,
counters and the frame format to the testbench. The swap model has one
abstract setting per bank, no reads, no kernel weights and no PLL unlock. The
slot ring model has no host read-ahead, one staging buffer, no event timing
and no wrap of the slot numbers, and it leaves untraced shots, labels and
``rst_ctl`` out.

Every rule that the models fixed is built and stated in this document or the
interface specification. The replay cache of the Ethernet register protocol
follows the model's decisions 13 and 14 (`Host front end`_).

Latency
=======

The 320 ns limit runs from the end of the last window sample at the ADC pins
to the end of the last bit of the link frame at the link pins (bit-time 7,
because the margin fields are part of the result word), with
``ANSWER_LATENCY`` at its minimum for the window. That is 40 cycles of 8 ns.
The design target is 312 ns at the device pins. The last state bit ends 16 ns
before the end of the frame. The stage targets below are the plan's, which
counted the whole frame and no pin figures.

=================================================  ======  ===============  ==================
Stage                                              Target  RTL              Measured
=================================================  ======  ===============  ==================
Pins to IDDRX2F output, two word registers         3       4 (note a)       in the total
Lane alignment, sample register                    1       1 (note b)       in the total
Mixer                                              4       5                8 with the filter
Decimation filter                                  6       3
Kernel, last tone pair, combine, scaling           8       5 (note c)       5
Discriminator                                      4       4                4
Result crossing, matching, frame decision          5       5 to 6 (note d)  in the total
Link frame to the end of bit-time 7                4       4                in the total
ODDR output                                        1       2 (note a)       in the total
Total                                              36      about 33 to 35   35.2 to 38.0
                                                                            (282.0 to 304.0 ns)
=================================================  ======  ===============  ==================

The RTL column gives the units' fixed latencies, from the cycle that carries
the last window sample at the last tone pair's ``ddc_tone`` inputs to its
``out_valid``, from that pair's arrival to ``feat_valid`` and from
``feat_valid`` to ``state_valid``. The unit testbenches measure exactly these
(8, 8 after pair 0 and so 5 after the last pair, and 4 cycles). The notes:

a. The technical note "ECP5 and ECP5-5G High-Speed I/O Interface" gives the
   setup and hold of the gearing but not its depth in cycles. We assume the
   IDDRX2F holds a word for at most 2 ``dsp_clk`` cycles more than its
   shortest reading (the word closed at an ECLK edge and registered at the next
   SCLK edge) and the ODDRX1F for at most 1 ``sys_clk`` cycle more, and the
   simulation models carry exactly these extra stages (``EXTRA_SCLK``), so the
   measured figure includes the bound. The IDDRX2F depth moves the DSP trigger
   and the samples together, so it changes when results arrive but not the
   answer time. The ODDRX1F stage moves the frame at the pins by 8 ns.
b. A lane set that straddles bit offsets 3 and 4 takes its words one cycle
   later (`ADC faults`_).
c. The tone pairs are decimated a cycle apart, pair 0 first, and the kernel
   multiplies each pair as it arrives (`Data formats`_). In release 1.0 the
   four pairs arrived together and the last one waited 3 cycles, so this stage
   took 8.
d. The result toggle flips with the discriminators' state flops, so it adds
   no cycle. Then 1 to 2 for the synchronizer depending on
   the clock phase, 3 for capture, matching and storing in the pending table,
   and 1 for the frame decision, from whose registers the link takes the
   frame's first cycle, at the earliest answer time. ``ANSWER_LATENCY`` rounds
   this to the trigger's cycle, and K covers the worst of every term
   (`Answer time and results`_), so at the host's minimum the frame leaves up
   to 2 cycles after this sum. Splitting the feature record off shot control
   and the trigger's insertion stage add no cycle to this path, and the margin
   levels keep their own deadline two cycles after it (`Margin levels`_).

The measured total is taken at the link pins of the top-level testbench over
every valid shot, with K = 28 and the gearing bound of note a, of the cases
``answer_skew_*``, ``answer_bound_*``, ``back_to_back_*``, ``ppm_*``, ``dropout_ppm_*``,
``eth_ppm_*``, ``trigger_positions`` with its variants, ``spacing_violation``,
``pending_table_full``, ``discarded_trigger_pairing`` and
``result_behind_head``. Those with the trigger copies in step end their frames
287.3 to 296.0 ns after the last window sample. ``seq_trigger`` up to 4 ns
behind ``adc_trigger`` moves ``T_trig``, and the frame with it, up to a cycle
later. With a clock offset the late copy meets the ``seq_trigger`` flop at
every phase, and the longest figure comes where the first term of the host's
rule is odd and rounded up, in ``answer_bound_l16_delay213_ppm_plus100``. The
testbench models neither the pad delays nor the routed offset of the trigger
sampling point, so the figure at the device pins adds them, each an
assumption:

=============================================================  ==========  ==========================================
Figure                                                         ns          Source
=============================================================  ==========  ==========================================
Simulation, last window sample to the end of bit-time 7        304.02      late copy, K = 28
LVDS input buffer ahead of the DELAYF                          2.0         assumed (the DELAYF is modelled)
LVDS output buffer                                             3.0         assumed
Routed trigger sampling offset, timed part                     1.62        routed seeds (design review, finding 97)
Untimed clock cells (DCO buffer, ECLKSYNCB, CLKDIVF, DCCA)     2.0         assumed maximum (finding 97)
At the device pins                                             312.64
=============================================================  ==========  ==========================================

The trigger offset counts because it puts the ``sys_clk`` grid, and the link
with it, later against the ADC pins than in simulation. At the pins the frame
thus ends at most 312.64 ns after the last window sample, 7.36 ns inside the
limit, and the last state bit ends at most 296.64 ns after it. That misses the
312 ns design target by 0.64 ns, and with the copies in step the frame ends by
304.6 ns. K = 29 would give 320.64 ns, so K = 28 is the only value that meets
both the answer time and the limit. The testbench fails every valid shot whose
frame ends more than 320 - 8.62 = 311.38 ns after its last window sample. Release 1.0 (K =
31, the four pairs together) ended the last state bit up to 304.0 ns after the
last window sample, so bit-time 7 up to 320.0 ns, 328.6 ns at the device
pins, and it fails that check (319.25 ns in the two cases that were run
again with the new check).

Host front end
==============

The host front end joins the Ethernet port to the register bus and sends the
feature stream. It receives on ``rx_clk``, does everything that needs the
register bus on ``ctl_clk`` and transmits on ``sys_clk``. Frames cross between
the clocks whole, through dual-clock EBR FIFOs whose write side commits a frame
only when it is complete, so a reset of one side never leaves half a frame on
the other.

=======================  =============  ==================================================================
Block                    Clock          Job
=======================  =============  ==================================================================
``rgmii_io``             ``rx_clk``,    IDDRX1F on ``rgmii_rx_ctl`` and ``rgmii_rxd``, ODDRX1F on the
                         ``sys_clk``    transmit pins and ``rgmii_txc`` (in the top level)
``rgmii_rx``             ``rx_clk``     Preamble and start delimiter, FCS check, runt and oversize checks,
                                        rx counters
receive FIFO             ``rx_clk``,    ``frame_fifo``, 1,024 x 36 (two EBRs), 4 KB of frames
                         ``ctl_clk``
``host_engine``          ``ctl_clk``    ARP, ICMP echo, IPv4 checks, the register protocol with its kept
                                        response, bulk reads, response frames
kept-response memory     ``ctl_clk``    512 x 36 (one EBR), two halves of 128 entries, no reset
``bus_fabric``           ``ctl_clk``    Arbiter of the three masters, address decoder, response register
``host_registers``       ``ctl_clk``    ``STREAM_CONTROL``, addresses, ``PHY_CONTROL`` with the MDIO master
                                        and PHY reset, counters
transmit FIFO            ``ctl_clk``,   ``frame_fifo``, 512 x 36 (one EBR), 2 KB of response frames
                         ``sys_clk``
``feature_packetizer``   ``sys_clk``    Feature FIFO (three 512 x 32 lanes, three EBRs), packet timer and
                                        header
``mac_tx``               ``sys_clk``    Frame arbiter, preamble, padding, FCS, gap
=======================  =============  ==================================================================

Receive
-------

``rgmii_rx`` assembles one byte per ``rx_clk`` cycle from the two IDDRX1F
outputs of each pin, which ``rgmii_io`` holds in the top level so that the
front end can be placed and timed on its own. It finds the start delimiter after one or more preamble
bytes, checks the CRC-32 over the frame and counts its length, and writes the
frame into the receive FIFO one 32-bit word every four bytes. The FIFO words
hold the frame from byte offset 2, so that the IPv4 header and the register
protocol's operations fall on word boundaries. The first word of each frame
holds its length and is written last, and then the frame is committed. A
frame that fails a check or does not fit is dropped by moving the write
pointer back to the last commit.

A receive error (RX_DV and RX_ER together) on any byte from the first preamble
byte on drops the frame, which is counted as an FCS error unless it is a runt
or oversize. A preamble byte with RX_ER is taken whatever its value, and a
burst with an error that ends before a start delimiter is counted in the same
way. RX_ER without RX_DV (false carrier) belongs to no frame and is ignored.

Each FIFO has a committed write pointer and a read pointer, both without
reset. A commit moves the write pointer by a whole frame at once, so a Gray
code would change in many bits. Each pointer therefore crosses as a whole
binary snapshot over a four-phase handshake that starts again as soon as it
ends (``cdc_handshake_tx`` and ``cdc_handshake_rx``). One round of the
handshake takes 160 ns in simulation (8 ``ctl_clk`` cycles), and its phase is
fixed from start-up, so every single-operation request reaches the register
bus on one 160 ns grid. The reader sees only committed frames. While the writer's
reset is asserted its tentative pointer follows the committed one, and while
the reader's reset is asserted its read pointer follows the committed pointer
of the other side, so the FIFO empties and no word of an old frame is ever
read after a reset. The EBR's write of a word happens at least one writer cycle
before the pointer that covers it changes, so the reader never sees a word
before it is written.

Host engine
-----------

The engine takes one frame at a time from the receive FIFO and reads its first
13 words (52 bytes, the Ethernet, IPv4 and UDP headers and the protocol
header) into flops. It then decides from them and, for a register request,
copies the operations into the free half of the kept-response memory as
entries of status 2. The sequence number picks one of three paths:

* execute: the free half becomes the kept half, with the number and the count,
  and the operations run one at a time on the bus. Each completed operation
  writes its status word in the cycle in which the bus completes it, and its
  data word in the next cycle (a write's data word is cleared while the access
  waits, so a write needs no second cycle).
* replay: the kept half is sent as it is.
* out of sequence: the free half is sent with status 3 in every entry.

The response is composed in the transmit FIFO in frame order, headers first,
because every length is known before the data: a register response has
``8 + 8 * count`` bytes of UDP payload, an ARP reply 28 bytes of ARP and an
echo reply the request's IPv4 total length. The engine waits for enough free
space for the whole frame before it starts. A bulk read's length depends on
whether the unit refuses it, so its headers are written last, which the FIFO
allows because the writer owns every word up to its commit.

The kept half, the kept number, the count and the "something kept" flag are
flops and memory without reset, so they survive every reset and only
configuration clears them. This is the rule of the register-replay model
(`Protocol models`_): the cache has no reset, the response is kept before a
``RESET_CONTROL`` ctl pulse starts, and only the kept number plus 1 executes.
Committing before the first operation adds one rule that the model leaves out:
a ctl reset from another source (JTAG or a PLL unlock) that cuts a request
leaves a kept response that shows exactly which operations ran.

Transmit
--------

``mac_tx`` sends one frame at a time. After each frame and its 12-byte gap it
takes a closed feature packet if there is one, else a committed response
frame. Both sources hand it 32-bit words starting at byte offset 2, one word
every four cycles, and give the length in bytes, and the MAC adds the
preamble, pads to 60 bytes and appends the FCS. The feature packetizer builds
its 52-byte header from the stream settings, which reach ``sys_clk`` from the
host registers over a four-phase handshake that repeats continuously, so a
reset on either side needs no resend. The IPv4 header checksum of a feature
packet is computed while the previous frame is sent.

Feature records arrive as 11 words at most every 4 cycles, faster than one
32-bit memory port can take them, so the feature FIFO has three 32-bit lanes
and a record takes four rows (12 word slots, 11 used). A holding register
takes the whole record in the cycle of ``feature_valid`` and writes its four
rows in the next four cycles, so the write enables wait on no pointer
arithmetic. The IPv4 lengths and header checksum of a packet are computed over
seven register stages, and the MAC takes each word from a register, which adds
2 ``sys_clk`` cycles to a response frame and 6 to a feature packet.

Sizes
-----

The receive FIFO holds 4 KB. The engine serves one request at a time, and the
longest is a register request of 128 operations (1,074 bytes), which takes
about 128 x 10 cycles (26 µs) to execute. The engine has read the request out
of the FIFO before its first operation runs, and the line brings at most 3.2 KB
in that time, so the FIFO holds everything the host can send meanwhile. A host
that sends more is told by the overflow counter.

The transmit FIFO holds 2 KB, one response of at most 1,520 bytes with room to
compose the next. A bulk-read response is 1,084 bytes (271 words). The engine
composes at one word per ``ctl_clk`` cycle (200 MB/s), faster than the line,
so while one response is sent the next one is written behind it and bulk reads
follow each other at close to the line rate.

The feature FIFO holds 128 records. The specification's worst wait (`Rates and
buffers`_) needs 43 records, and a burst of 32 records 4 cycles apart, which
shot control can send when its pending table drains after an ADC clock loss,
adds at most 32 more, so 75 records can wait at once.

The kept-response memory needs 2 x 128 entries of 8 bytes, 16 Kbit, and takes
one EBR as 512 x 36, each entry in two rows: a status word ``{write, status,
address}`` and a data word. The four spare bits of the status row hold the
write flag of the request, which the engine needs after the status has been
set to 2.

Latency of a register request
-----------------------------

From the last FCS byte at ``rgmii_rxd`` to the first preamble byte at
``rgmii_txd`` a register request takes the sum of these steps. The cycle
counts come from the RTL, and the pointer handshakes take about 4 cycles of
each of their two clocks.

=====================================================  =============================
Step                                                   Cycles
=====================================================  =============================
Pin registers, FCS check, length word and commit       6 ``rx_clk``
Pointer handshake into ``ctl_clk``                     up to 12 ``ctl_clk``
Length and header words, checks, dispatch              17 ``ctl_clk``
Copy of the operations, rest of the frame              ``2n + 6`` ``ctl_clk``
Each operation: fetch, bus access, data word           about 10 ``ctl_clk``
Response headers and entries, commit                   ``2n + 16`` ``ctl_clk``
Pointer handshake into ``sys_clk``, frame start        up to 18 ``sys_clk``
=====================================================  =============================

With n operations that is about ``60 + 14n`` ``ctl_clk`` cycles and 0.2 µs
of the other clocks, or about 1.7 µs for a single operation. One of the 10
cycles of an operation is the bus fabric's response register. A repeated
request skips the operations and is about 0.2 µs faster. A bulk read adds the
unit's time to deliver 256 words, at least 256 ``ctl_clk`` cycles (5.1 µs).
The top-level testbench does not measure this latency yet.

Resets
======

Each domain has its own active-high reset, asserted asynchronously and released
synchronously through two flops. The exception is a ``RESET_CONTROL`` pulse of
``rst_sys``, which enters through two ``sys_clk`` flops and so asserts
``rst_sys`` on a clock edge. The link is reset by the PLL lock alone and takes
``rst_sys`` as data, so it starts no frame while the reset is asserted and
finishes the one in flight. The feature store and the record pipeline of
``shot_record`` have no reset and take every issue, so that frame's record
leaves too. A PLL that is not locked holds ``rst_sys``,
``rst_ctl``, ``rst_sdram``, ``rst_rx`` and ``rst_tx``. ``rst_dsp`` is asserted by clock loss, by
``RESET_CONTROL[0]`` and by ``rst_sys``. ``RESET_CONTROL`` pulses a domain's
reset for 64 ``ctl_clk`` cycles. The pulse generator, the clock monitor, the
phase trainer, ``adc_resetn`` with the ADC SPI's user-word load, and the PHY
reset timer are reset only by the PLL lock, so no ``RESET_CONTROL`` write
resets the ADC or the PHY. Bank setting flops and memories, the capture's
progress count and the CDC toggles have no reset (the configuration loads
them), so no reset changes a setting or fakes a transfer.

The configuration starts every flop at its reset value, before any reset acts.
Simulation sees the same only through initial values, so every
asynchronous-reset flop whose value a flop without reset, a memory write port
or a primitive's input can take in its first cycle has an initial value equal
to its reset value. A state register that nothing samples so keeps none,
because Yosys does not recode a state register that has one. ``make lint``
checks the rule on the elaborated design.

No port accepts a transfer while the logic behind it is in reset. A register
access that needs a domain in reset returns ``bus_error`` and changes nothing.
The register core treats a domain as in reset from the cycle in which the
pulse generator takes its ``RESET_CONTROL`` request until its synchronized
reset has fallen, so an access in the first cycles after a reset either
completes normally or gets an error. The pulse starts two cycles after the
register core answers, which the bus fabric's registered response turns into
one cycle after the master sees the answer.

=============  =====================  ========================================  =======================================
Reset          Causes                 Own domain                                Other domains
=============  =====================  ========================================  =======================================
``rst_dsp``    ADC clock loss,        The capture retrains, and the trigger     Shot control forces every pending shot
               ``RESET_CONTROL[0]``,  queue, shot table, pipelines and the      invalid and ignores results while
               ``rst_sys``            DSP counters are cleared. Bank settings   asserted and for 4 cycles after.
                                      and weights and the capture's counters    Descriptors sent meanwhile are lost.
                                      are kept.                                 Bank writes and reads of DSP counters
                                                                                get errors.
``rst_sys``    PLL unlock,            Shot control and the sys counters are     Asserts ``rst_dsp``, so no shot paired
               ``RESET_CONTROL[1]``   cleared. A frame that has reached the     before the reset returns a result after
                                      link goes out whole, and its feature      it, and the capture retrains. Bank
                                      record leaves during the reset but is     writes, ``SWAP`` and reads of sys
                                      not counted by the histograms. The other  counters get errors.
                                      pending shots get no frame and no
                                      record, triggers during the reset are
                                      not answered, and the shot number
                                      restarts at 0. The active bank, a
                                      pending swap, the swap count and both
                                      answer latencies are kept, and a drain
                                      completes at once.
``rst_ctl``    PLL unlock,            Register core, the ctl ends of the        Settings already transferred are kept.
               ``RESET_CONTROL[2]``   settings channels, the JTAG bridge's bus  A ``RESET_CONTROL`` ctl write waits for
                                      side, the ADC SPI, the capture's          idle settings channels, so it cuts no
                                      counters, the flash controller, the host  transfer. A pattern check waits for the
                                      engine, the bus fabric, the DSP units'    ADC SPI. An SPI frame that the reset cuts
                                      slave, the trace unit's ctl side and the  is sent again in full. An erase or
                                      MDIO master are cleared. ``CONTROL``      program already in the flash goes on,
                                      returns to 0x2 and ``PATTERN_INTERVAL``   and the next flash command waits for it.
                                      to 125,000. Bank writes and ``SWAP`` get  Frames that reach the receive FIFO
                                      errors until a bank status sampled after  before the last 12 or so cycles of the
                                      the reset has arrived. The host           reset are dropped, later ones are served
                                      addresses, the stream settings and the    after it, and a response being composed
                                      kept response are kept.                   is not sent.
``rst_sdram``  PLL unlock,            SDRAM controller, trace drain and the     Staged traces are kept and written
               ``RESET_CONTROL[3]``   controller end of the host reads. The     after the initialization. Host reads
                                      staging, ring pointers and done pointer   waiting for the SDRAM and statistics
                                      are kept (`Trace path and SDRAM`_).       reads of its counters get errors.
``rst_rx``     PLL unlock,            RGMII receive and its counters. A frame   Frames committed before the reset are
               ``RESET_CONTROL[4]``   being received is dropped.                still served. Requests in flight are
                                                                                lost and the host repeats them.
``rst_tx``     PLL unlock,            MAC transmit, feature packetizer, the     Committed response frames not yet sent
               ``RESET_CONTROL[5]``   feature FIFO and the tx counters. A       are dropped, and the host repeats their
                                      frame on the line is cut short, so the    requests. Records are discarded during
                                      PHY sends it with a bad FCS. The packet   the reset. The stream settings are
                                      sequence restarts at 0.                   kept.
=============  =====================  ========================================  =======================================

``rst_sys`` keeps the histogram counts and the qubits' epochs, empties the
record queue and the pipeline, and starts a scrub. ``rst_dsp`` leaves the
histograms alone. The snapshot goes on recording through ``rst_dsp`` and marks
the record. ``rst_ctl`` returns the snapshot settings to their reset values and
drops the access in progress, whose command may still run on ``dsp_clk`` or
``sys_clk``. The outcomes seen at the registers are
in the interface specification.

The recovery image has no ``RESET_CONTROL``, so only the PLL lock resets its
domains. Without a clock monitor it holds ``rst_dsp`` asserted, which nothing
in that image uses.

Clock crossings
===============

Every crossing is listed in ``flow/crossings.tsv`` with its method and the
bound on its routed data delay, and ``flow/crossings.py`` checks the worst
routed path of every clock pair in the nextpnr report against it on every
full-size run. A pair over its bound or not listed fails the run.

==================  ==================  ==========================================  =============================  =========
From                To                  Data                                        Method                         Bound, ns
==================  ==================  ==========================================  =============================  =========
``ctl_clk``         ``dsp_clk``         settings words, capture controls, snapshot  four-phase handshake, reset    15.5
                                        commands, reset release                     synchronizer
``ctl_clk``         ``sys_clk``         settings words, swap and trace requests,    four-phase handshake, reset    15.5
                                        stream settings, transmit FIFO pointer,     synchronizer
                                        histogram commands, reset releases, sys
                                        reset pulse
``sys_clk``         ``dsp_clk``         shot descriptors, loss reset                toggle, ping-pong buffers      15.5
``dsp_clk``         ``sys_clk``         shot results and margin levels, trace       toggle, ping-pong buffers,     8.0
                                        drops, progress count, clock toggle,        Gray count, level
                                        aligned level
``dsp_clk``         ``ctl_clk``         status levels, counters, pattern            levels, Gray count,            8.0
                                        handshake, capture event toggles, snapshot  handshake, toggle, held data
                                        state and record fields, trace drops and
                                        staging fill, reset level
``sys_clk``         ``ctl_clk``         bank status, counters, transmit FIFO read   handshake, Gray count, level   8.0
                                        pointer, trace write pointer, phase and
                                        clock loss levels, histogram answers,
                                        reset levels
``ctl_clk``         ``sdram_core_clk``  reset release, trace read requests          reset synchronizer, four-      10.0
                                                                                    phase handshake
``dsp_clk``         ``sdram_core_clk``  staging write pointer, buffer descriptors,  Gray count, toggle             8.0
                                        dropped slots
``sdram_core_clk``  ``dsp_clk``         staging read pointer                        Gray count                     10.0
``sys_clk``         ``sdram_core_clk``  slot events                                 toggle, ping-pong buffers      8.0
``sdram_core_clk``  ``ctl_clk``         done pointer, statistics, ready and reset   Gray count, levels, toggle     10.0
                                        levels, read completions
``sdram_core_clk``  ``sys_clk``         done pointer                                Gray count                     10.0
``jtck``            ``ctl_clk``         bus request                                 toggle, data held              39.5
``ctl_clk``         ``jtck``            bus response                                toggle, data held              79.5
``rx_clk``          ``ctl_clk``         receive FIFO pointer, rx counters, reset    handshake, Gray count, level   8.0
                                        level
``ctl_clk``         ``rx_clk``          receive FIFO read pointer, reset release    four-phase handshake, reset    15.5
                                                                                    synchronizer
==================  ==================  ==========================================  =============================  =========

Every send into a toggle crossing is a pulse of exactly one source cycle,
because a send held for two cycles flips the toggle back and the receiver then
sees no event, or two. In simulation ``cdc_toggle_tx`` stops with an error on a
send held for two cycles.
Handshakes and toggles launch data and request in the same source cycle. The
receiver catches the request in its first synchronizer flop, sees it a cycle
later and registers the data at the end of that cycle, so the data has two
destination periods less 0.5 ns of setup margin (15.5 ns into a 125 MHz
domain). A Gray count may skew between its bits by less than one source
period, so a pair that carries one takes that bound (8 ns from a 125 MHz
source). Every reset release enters its domain through a two-flop
synchronizer, so it needs no bound of its own and shares its pair's. The pair
into ``sdram_core_clk`` is held to one destination period all the same.
The event counters (``cdc_gray_counter``) pay several events of one cycle out
one per cycle, so their Gray copy also changes by one bit a cycle. A counter
registers its events twice so that it can sit beside its reader, and takes
each step from a flop a cycle after the step leaves the backlog, so that the
backlog's adder does not also drive the 32-bit count's enable (seed 4 of
full-size run 17 missed ``dsp_clk`` on that path in the DSP sequencer's
pairing counter, design review, finding 168). A count therefore shows an event
four cycles after it, and a step still in that flop when the count saturates
at 2^32 - 1 is dropped.
The trace path's Gray counts and levels change at most once a source cycle, so
they take one source period (8 ns from ``dsp_clk`` and ``sys_clk``, 10 ns from
``sdram_core_clk``). The slot events from ``sys_clk`` carry no Gray count, and
their pair takes 8 ns to stay well inside the toggle's 19.5 ns. The shot
result has two receivers on ``sys_clk``, shot control's for the shot number,
valid bit and states and its record part's for the features, each with its own
synchronizer of the toggle, and each registers its part of the bundle in its
own valid cycle. The buffer
descriptors and the read words cross through the staging and read buffers and
are read only after the Gray pointer or the completion toggle that follows
them has been synchronized.

The clock monitor's ``dsp_clk`` toggle is a single level, sampled on both
edges of ``sys_clk``. The falling-edge sample reaches the rising edge in half a
cycle, a path inside ``sys_clk`` that nextpnr times against 4 ns. The phase
trainer reads the monitor's ``edge_before`` and ``lost`` levels through a
synchronizer on ``ctl_clk``.

The kernel weights cross from ``ctl_clk`` to ``dsp_clk`` through the
dual-clock EBRs, and the bank discipline keeps a weight from being written
while a shot can read it. ``adc_eclk`` carries only IDDRX2F gearing.

Frames cross in the dual-clock EBRs of the receive and transmit FIFOs, and
their pointers cross over four-phase handshakes (`Host front end`_), so they
take the handshake bound, or the tighter Gray-count bound where the same pair
carries counters. The EBR's own write-to-read path is not a timed path, and
every word is written at least one writer cycle before the pointer that covers
it is sent.

The histogram commands and answers and the snapshot commands cross by
four-phase handshakes, and the snapshot state by a synchronized level word
that ``ctl_clk`` takes only when two samples agree. The snapshot's record fields
and start address are read on ``ctl_clk`` as held data, because they change
only while the snapshot is armed or filling, when every read that uses them is
refused, and the state word reaches ``ctl_clk`` at least two cycles after they
settle. The histogram transfer buffer is a dual-clock EBR written on
``sys_clk``, and the snapshot buffer one written on ``dsp_clk``, both read on
``ctl_clk``. The transfer buffer is read only after the answer that follows
its last write, and the snapshot buffer only while the snapshot is neither
armed nor filling.

The bus fabric, the register slaves and the masters' bus sides are all on
``ctl_clk``, so the fabric's registered response adds no crossing. In the
recovery image only the pairs between ``ctl_clk``, ``sys_clk``, ``rx_clk`` and
``jtck`` carry logic.

Configuration and fallback
==========================

The configuration flash is a 128 Mbit SPI NOR part (Winbond W25Q128JV) and
holds the device's dual-boot layout: the primary image at 0, the golden image
behind it and a jump command in the last 256 bytes, which the device follows
to the golden image when the image at 0 fails to load. The golden image is the
recovery image ``qrd_recovery`` (interface specification, `Recovery image`),
a design of its own on the same pins. It keeps the host front end, the JTAG
bridge, the bus fabric and the flash controller, so the host can always reach
the flash and rewrite the primary, and it holds every other pin at a fixed
level. ``make full`` builds it on seed 1 and packs it with the primary of
seed 1 (``flow/multiboot.sh``):

========================  ===============================================  ============
Flash bytes               Contents                                         Boot address
========================  ===============================================  ============
0x000000 to 0x0000FF      0xFF, written by the packer in front of every
                          image
0x000100 to 0x229E32      Primary image, uncompressed                      0x400000
0x229E33 to 0x3FFFFF      0xFF
0x400000 to 0x4000FF      0xFF
0x400100 to 0x5DB398      Golden image (recovery), uncompressed            0x800000
0x800000 to 0x8000FF      0xFF
0x800100 to 0x9DB398      Spare image, the same recovery bitstream         0x000000
0x9DB399 to 0xFFFEFF      0xFF
0xFFFF00 to 0xFFFF39      Jump command to 0x400000
========================  ===============================================  ============

The end addresses are those of multi-boot run 2 (run record "Multi-boot run
2"), where the primary is 2,268,467 bytes and the recovery image 1,946,265
bytes, so the primary's 4 MB region has 1.9 MB to spare. The packer takes
addresses in 64 KB steps, writes its images uncompressed whatever ``ecppack``
gave it, and writes into each image its boot address, the image that the
device loads on the next ``PROGRAMN`` request. An image's boot address is
always the next image's address, and the last one's is 0.

The packed file is made by::

  ecpmulti --flashsize 128 --input primary.bit --address 0x800000 --input recovery.bit \
    --golden recovery.bit --goldenaddr 0x400000 --output multiboot.bin

The installed ``ecpmulti`` (Project Trellis 1.4-12) counts the golden image
among the placed images: it inserts it after the first input and its address
before the first ``--address``, and it needs one address for every image after
the first. With only a primary and a golden image that count comes out right
without any ``--address``, but the tool then stops with an uncaught
``std::out_of_range`` (it reads the missing option), and with one
``--address`` it asks for a third input. The third image can therefore not be
avoided with this tool. We make it a second copy of the recovery image at
0x800000, because it sits in the boot address chain (primary to golden to
spare to primary), and a request from the golden image then lands on a working
image. Address 0x800000 also cannot be replaced by 0 to close the chain
earlier, because the packer rejects 0 and an address below the previous image.
The jump command is the packer's own: 16 bytes of 0xFF, the preamble
0xFFFFBDB3, four bytes of 0xFF, a write of 0 to control register 0 (0x22),
the jump (0x7E, three zero bytes, the read code 0x03 and the 24-bit address)
and 18 bytes of 0xFF, 58 bytes at 0xFFFF00.

The offset 0x400000 is ``flash_controller``'s ``GOLDEN_OFFSET``, which
``FLASH_GOLDEN`` shows and which the flow reads from the RTL, so the packed
layout and the protected region cannot drift apart. The controller refuses
every erase and program at or above it, which covers the golden image, the
spare image and the jump sector, so no register access can change them. The
host rewrites the primary through the page buffer (interface specification,
`Updating the primary image`), whichever image is running, and starts it with
a power cycle or ``FLASH_RECONFIGURE``, which pulls the board's ``PROGRAMN``
line through ``config_programn``. The pull starts 2^16 ``ctl_clk`` cycles
(1.31 ms) after the register write is answered, so the Ethernet response has
left the board.

A ``rst_ctl`` raises ``flash_csn`` at once, so the flash takes a cut Page
Program only up to its last whole byte and ignores an erase cut before its last
address bit. An operation that the flash has already taken goes on inside it,
and the first busy poll of the next command waits for it. A ``rst_ctl`` also
drops a reconfiguration request and releases ``config_programn``.

The recovery image meets all of its clocks by more than a third on seed 1
without ``--timing-allow-fail`` (``make recovery``, run record "Multi-boot
run 2"):

================  ==========  ===========
Clock             Target MHz  Seed 1 MHz
================  ==========  ===========
``ctl_clk``       50.0        74.9
``sys_clk``       125.0       189.0
``rx_clk``        125.0       181.9
``jtck``          25.0        437.5
================  ==========  ===========

``dsp_clk`` and the SDRAM clocks carry no logic in the recovery image, and
nextpnr reports the ``dsp_clk`` constraint of the shared LPF as a net that
does not exist. It uses 6,500 LUT4, 4,396 FFs and 8 EBRs, and nextpnr's hold
check reports no violation. The six clock crossings that remain are within
their bounds.

The project's own runs show the following, and the rest is left to the device:

* The flow checks the packed file on every ``make full``
  (``flow/check_multiboot.py``): 256 bytes of 0xFF and then a bitstream header
  and preamble at 0, at the golden address and at the spare address, the jump
  command decoded from the last 256 bytes and pointing at the golden image,
  the file no larger than the flash, and the boot address of every image read
  back with ``ecpunpack`` (0x400000, 0x800000, 0). The check is seen to fail on
  planted files whose jump points elsewhere (0x500000, 0 and the spare),
  whose jump page is missing or holds another command, and which lack the
  golden or the primary image (``make multiboot-check``).
* The protection, the commands, the SPI frames, the reconfiguration request
  and the image ID are covered by the flash controller's unit test against the
  SPI NOR model, and the model itself fails any erase or program of the golden
  image or the jump sector.
* Only the device can show the configuration itself: that the image at
  address 0 loads at power-up, that a failed primary makes the device follow
  the jump command to the golden image, that a ``PROGRAMN`` request loads the
  image at the running image's boot address (the chain above), that the
  device's own weak pull on the ``config_programn`` pin during configuration
  does not hold ``PROGRAMN`` low against the board's pull-up, the USRMCLK path
  and the real flash's timing. None of this is simulated, because the
  primitive models hold no configuration logic. The vendor's technical note on
  dual and multiple boot was not among the project's references, so the boot
  address and jump behaviour above rest on what ``ecpmulti`` and ``ecppack``
  write.

ADC faults
==========

The capture and the clock monitor mark shots invalid and realign without the
host. The frame lane carries 1 in slot 0 and 0 in slot 1 of every sample and is
checked every cycle. For training and the checks the ADC sends its user
pattern, four words per channel that repeat every two ``dsp_clk`` cycles. The
words are chosen so that every data lane carries an 8-bit sequence of its own
(the words are in the interface specification). No sequence is a rotation of
itself, of another lane's or of another lane's complement, so a lane read at
the wrong offset, an exchanged pair and an inverted lane all fail to match.

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 24 20

   * - Fault
     - Detected by
     - Within
     - Shots invalid
     - Recovery
   * - ADC clock lost (64 ns or more without progress, or more than 8
       cycles missing in one of the monitor's 1 µs windows)
     - clock monitor (loss)
     - 64 ns, a stall after 2 to 3 missing cycles, or the end of the
       window
     - every pending shot, and every trigger until the first shot whose
       validity interval follows realignment
     - ``rst_dsp`` at once, released after 10 µs of stable clock, then
       training
   * - Short DCO dropout (1 to 7 cycles, at most 8 missing in one
       window)
     - clock monitor (stall)
     - 5 cycles after the missing edge, at every phase
     - every pending shot, and triggers while ``hold`` is high
     - none unless the frame lane slipped
   * - Frame slip (odd bit offset)
     - frame check
     - the same cycle
     - every shot whose interval has a sample with ``sample_good`` = 0
     - retraining at once
   * - Data lane drifting towards its eye edge (at most the assumed drift
       rate)
     - margin check
     - before the eye edge reaches the sampling point
     - shots overlapping the check or the retraining
     - retraining at the failed check
   * - Sudden lane step by 1 to 7 bit-times, stuck lane, swapped polarity,
       two exchanged lanes
     - periodic pattern check
     - ``PATTERN_INTERVAL`` (1 ms) plus one check (about 8 µs)
     - shots overlapping the check (shots before it are not caught)
     - retraining at the failed check

Short dropouts add up. Two that miss more than 8 cycles between them in one
window are a loss, declared at the end of the window after each has been
reported as a stall.

Training switches the ADC to its user pattern, sweeps all 128 DELAYF taps on
every lane at once and centres each lane on its widest eye (at least 16 taps,
with the centre at least 4 taps from either end of the range).
Each lane then looks for the offset among 0 to 7 bits, taken from its last
three IDDRX2F words, at which it reads its first four bits in one cycle and
the other four in the next. Every data lane must fit exactly one offset, and all
data lanes must fit within four neighbouring offsets, so lanes up to 3
bit-times apart are put on one sample grid. A spread of 4 bit-times or more is
refused and training starts again, because a lane 4 bit-times late reads the
same as one 4 bit-times early. When the set fits either way, offsets 4 to 7
are kept because they are a cycle earlier. The frame lane takes the highest fit
at or below data lane 0's offset, or the lowest fit when there is none. The
trigger lane copies data lane 0's tap and offset, so a trigger always lands on
the data's sample grid. The trigger carries no pattern, so its own eye cannot be
found, and the pin plan makes it a board rule that ``adc_trigger`` reaches its
pin within 500 ps of ``adc_data[0]`` in the same bank. With lane 0 at -1000 ps
and the trigger at 0 a wrong state went out as valid in simulation. At ±500 ps
with every other lane up to 1000 ps off, the skewed runs of
``trigger_positions``, ``ppm_plus100`` and ``ppm_minus100`` pass.
Training then returns the ADC to normal data, waits 64 cycles and confirms the
frame lane for 16 cycles before it sets ``sample_good``.

The pattern check runs every ``PATTERN_INTERVAL`` ``dsp_clk`` cycles (default
125,000, 1 ms) while ``CONTROL[1]`` is set, which is its reset value. The
capture asks the ADC SPI master for the user pattern, holds ``sample_good`` at
0 from the request until normal data is back and waits 64 cycles. It then
compares for 128 cycles at the trained taps, moves every data lane and the
frame lane 4 taps (the guard) later and compares for 64 cycles, moves them 8
taps earlier and compares for 64 cycles, and moves them back. It switches the
ADC back, waits another 64 cycles and retrains on any mismatch. The trigger
lane keeps its tap. The frame lane is watched throughout, and a frame error at
a guard position retrains as well. Every data lane must read its own word in a
cycle, and the words must alternate between each lane's first and second
word.

A lane whose delay against the DCO drifts is therefore retrained while the
sampling point is still at least one guard inside its eye. We assume the drift
of any lane against the DCO is at most 20 ps per ms, and a DELAYF step between
20 and 30 ps (`Board assumptions`_). A passing check shows at least 4 x 20 =
80 ps of margin on both sides. The next check comes ``PATTERN_INTERVAL`` cycles
after this one ends, 1 ms plus the check's 8 µs at the default, in which the
lane moves at most 20.2 ps. The margin is then still at least 59.8 ps, so the
lane cannot slip between two checks, and the check that finds it under 80 to
120 ps retrains it at once. The bound holds for any ``PATTERN_INTERVAL`` up to
80 ps / (20 ps/ms) less the check, 3.99 ms, which the interface specification
rounds to 498,000 cycles. The top-level case ``lane_drift_1bit`` scales the
drift and the interval together by 100 (2 ps/µs, 1,250 cycles), so its lane
moves about 36 ps between two checks, and the long cases drift by two and three
bit-times.

The cost is counted in shots. One SPI frame takes 24 bits at ``ctl_clk / 4`` =
12.5 MHz plus its handshakes, about 2.1 µs, so a check keeps ``sample_good``
low for about ``2 * 2.1 + (64 + 128 + 83 + 91 + 19 + 64) * 0.008 = 7.8`` µs. A
shot is invalid when its interval of up to 2.14 µs touches that, so up to four
shots at 2.5 µs are answered invalid per check, 4,000 of 400,000 shots per
second (1%) at the default interval. At the assumed drift a lane needs at
least about 500 ps of drift, 25 ms, to come within the guard of an eye of
1.2 ns or more, and the retraining then invalidates about 20 shots, so the
margin retrainings add at most about 800 shots per second.

The SPI master registers ``pattern_select`` in ``ctl_clk`` every cycle and
reads the copy only once its two-flop synchronizer shows the request. The
capture changes the select only in the cycle that raises the request, so the
copy has then held the new select for at least a cycle. The capture's select
and request flops each drive one flop of the master, which lets them stay with
the capture's logic (design review, finding 171).

The ADC needs time to apply a write to its test mode register, into the
pattern and back alike. The switch time we assume for it
(`Board assumptions`_) is the latest that the capture's checks allow. The
capture's wait of 64 cycles (``SWITCH_CYCLES``) starts only when it sees
``pattern_ack`` fall, so the handshake adds to it. The SPI master raises the
acknowledge one ``ctl_clk`` cycle after CSB rises. The capture sees it through
two flops and drops the request, the master sees that through two flops of its
own and drops the acknowledge in the next cycle, and the capture sees the fall
two flops later. This takes at least 84 ns, at the phase of ``ctl_clk``
against ``dsp_clk`` that favours it, and the settle state then lasts 65 cycles,
so the first compared cycle starts at least 620 ns after CSB rises. Its oldest
bit left the ADC up to 65 ns earlier plus the lane's DELAYF delay. That is
eight cycles and half a bit: the IDDRX2F gathers the word and passes it through
the two gearing stages assumed in its model and its output register (three
cycles), the word history holds it for three more at an offset of 0 to 3, and
the lane and verdict registers take two. With the DELAYF at up to 3.8 ns (127
taps of 30 ps), a switch within 551 ns is enough. We keep 11 ns of that for the
board's traces and the clock tree between CSB, the ADC and the sampling flops,
which gives the 540 ns.

The return to normal data has three cycles more room, because the first sample
marked good after a check is taken from the word history three cycles after
the first compared word would be. Training has more room on both sides,
because its sweep observes the lanes from 9 cycles after its wait at the
earliest, and it confirms the frame lane for 16 cycles before it sets
``sample_good``. These figures are worked out from the RTL and the primitive
models. The testbench's ADC model applies each write exactly 540 ns after CSB
rises (``+adc_pattern_switch_ns`` moves it). In the run record "ADC test mode
switch time" the checks pass with the switch at up to 564 ns, at a phase where
the compare starts 622 ns after CSB rises.

Some faults come suddenly and show only against the pattern, because the
frame lane stays right. The check catches a lone data lane stepped by 1 to 7
bit-times (4 is a whole cycle, caught because the lanes must agree), a lane
stuck at one level, a pair with swapped polarity and two exchanged data lanes.
An exchange also refuses every training until the lanes are back, so every
shot is invalid meanwhile. A step of 8 bit-times (two cycles, the pattern's
period) is not caught. Shots between a sudden step and the next check can
carry wrong states marked valid; such a step is outside the assumed drift.

A slip of all lanes together by one whole sample keeps the frame lane in step.
It moves the trigger lane with the data, so the window stays on the right
samples, and the lost sample shows as a stall. A DCO hole of whole
``dsp_clk`` cycles cannot be seen on the DSP side: the ADC stream carries no
sample count and the frame lane repeats every sample, so the monitor on
``sys_clk`` is the only witness. A hole of a single DCO period (half a
``dsp_clk`` cycle) moves ``dsp_clk`` by 4 ns, takes the edge from one sampler
only and is not reported.

Rates and buffers
=================

A shot every 2.5 µs is 312.5 ``dsp_clk`` cycles and 625 ADC samples, so shot
control sees triggers alternately 312 and 313 cycles apart. Shots may come
faster within the bounds of `Shots closer than 2.5 µs`_. Every rate below is
at 2.5 µs.

A feature record is 11 words of 32 bits, 352 bits (44 bytes, fields in the
interface specification). At 400,000 shots per second the records make
17.6 MB/s (140.8 Mb/s), within the 160 Mb/s allowed for about 400 bits per
shot. A feature packet carries up to 33 records behind an 8-byte header,
1,460 bytes of UDP payload and 1,526 bytes on the wire (12.2 µs). It closes
when full or 100 µs after its first record. At full rate a packet fills in
82.5 µs, so the stream takes 18.5 MB/s of the 125 MB/s line.

The feature FIFO is sized for the worst wait. A closed packet waits for a
bulk-read frame already on the wire (up to 1,538 bytes, 12.3 µs) and then takes
12.2 µs itself. Five records arrive during each, so the FIFO must hold 33 + 10
= 43 records (473 words). Two EBRs (1,024 x 32 bits, 93 records, or 68 at the
plan's estimate of 460 bits per record) would hold them, but a record of 11
words can come every 4 cycles, which needs three words written per cycle. The
FIFO therefore has three 512 x 32 lanes (three EBRs) and holds 128 records
(`Host front end`_).

The feature stream uses 18.5 MB/s of the 125 MB/s line and has priority on
transmit. What is left carries 98.6 MB/s of bulk payload (trace, histogram and
snapshot reads), as derived in `Gigabit link`_ below.

A decimated sample of all eight tones is 32 bytes every four cycles, 1 GB/s
during the window, against the SDRAM's 400 MB/s. Whole traces (2,048 bytes)
are staged in eight 2 KB buffers (eight 512 x 32 EBRs) and drained between
windows, 5.2 µs each (`Trace path and SDRAM`_). Traced shots are at least 8
shots (20 µs) apart, so one buffer would do on average and the other seven ride
through about 140 µs of host reads or a controller reset. At one traced shot in
eight, 50,000 traces per second write 102.4 MB/s. With host reads at the link's
98.6 MB/s the SDRAM load is about 201 MB/s, 72% of the 280 MB/s assumed at 70%
efficiency, and the controller's own figures give a bus load of 52.8% at an
efficiency of 95%. The SDRAM has 4 banks of 8,192 rows of 512 columns of 32 bits
(64 MB). A 2 KB slot is one row, so 64 MB holds exactly 32,768 slots (15-bit
slot numbers) and no headers, and a traced shot's feature record carries its
slot and label instead.

The snapshot stores 48 bits a cycle (two samples of I and Q) for 10,240 cycles
(81.9 µs). Three 1,024 x 18 EBRs give 48 bits for 1,024 cycles, so 10 groups
take 30 EBRs at 89% of their bits, and 2 of the unit's 32 are spare.

The histogram pipeline takes one operation a cycle, 125 million a second,
against 400,000 records a second at a shot every 2.5 µs, so the host's reads
and the scrub have almost every cycle. A bulk read holds the slot for 256
cycles (2.05 µs), in which at most 64 records arrive 4 cycles apart, and the
queue holds 64. The bulk reader issues reads up to eight words ahead, so a
1,024-byte bulk read can leave the slave at one word a ``ctl_clk`` cycle when
the front end does not pause, 5.1 µs or 200 MB/s, above the 98.6 MB/s of bulk
payload that Ethernet leaves. A scrub of 4,096 cycles takes 33 µs without
traffic. A bulk read every 5 µs leaves it 369 of every 625 cycles, so it then
takes about 56 µs.

Shots closer than 2.5 µs
------------------------

The image keeps up with shots closer than 2.5 µs, which is how the stream
reaches the 160 Mb/s of the requirement with its 352-bit records (one record
every 2.2 µs). The smallest spacing ``T`` of shots of one bank with window
length L is the largest of three bounds:

=================  ===================================  ==================================
Bound              Smallest ``T``                       Reason
=================  ===================================  ==================================
Spacing rule       ``(8L + 24)`` samples of 4 ns        A closer shot runs no window
Feature stream     0.39 µs                              Feature FIFO, see below
Shot control       4 ``sys_clk`` cycles (32 ns)         A closer trigger is discarded
=================  ===================================  ==================================

The spacing rule dominates from L = 10 up, and for L = 64 it gives 536
samples (2.144 µs, 164.2 Mb/s of records). Between banks the spacing rule
takes its form with the two window delays (`Window, NCO load and validity`_).

The feature stream bound comes from the FIFO. The worst wait of a closed
packet is 24.5 µs (a bulk-read frame already on the wire, then the packet
itself), during which ``24.5 µs / T`` records arrive. The FIFO holds 128
records, which must cover a full packet (33), those arrivals and the burst of
32 that shot control can send after a clock loss, so ``T >= 24.5 / (128 - 65)
µs = 0.39 µs``. On the line a record costs 1,526 / 33 = 46.2 bytes, so at
``T`` the stream takes ``46.2 B / T`` of the 125 MB/s and leaves the rest to
bulk reads (21.2 MB/s at 2.176 µs, which leaves about 98 MB/s).

Two more limits hold for traced shots, and breaking them loses traces, never
records. A staging buffer drains in about 5.2 µs, so traced shots (at least 8
shots apart) closer than 5.2 µs on average fill the eight buffers, and a
traced window that finds none free is dropped and flagged in its record. At
one traced shot in eight the trace writes are ``2,048 B / 8T``, which with the
host's 101 MB/s of reads stays within the 280 MB/s assumed for the SDRAM for
``T >= 1.43 µs``.

Where two figures disagree, the one given to the customer is kept:

=================  ============================  =================  ==========================================
Quantity           Figures                       Kept               Arithmetic
=================  ============================  =================  ==========================================
Shot period        312 and 312.5 cycles          2.5 µs (312.5)     2.5 µs x 125 MHz = 312.5 cycles = 625
                                                                    samples
Accumulator width  42 and 44 bits                42 bits            512 products of up to ``2^31`` and the
                                                                    rounding half stay below ``2^41``
Snapshot EBRs      30 and 32                     32 for the unit    10,240 x 48 bits needs 30 EBRs in
                                                                    1,024 x 18 mode
Feature record     about 400 and about 460 bits  160 Mb/s           The record is 352 bits (140.8 Mb/s), and
                                                                    the FIFO is sized for 460
Trace burst        1 GB/s and 400 MB/s           400 MB/s SDRAM     32 bytes every 32 ns in the window, staged
                                                                    and drained between windows
Trace writes       100 MB/s, and 2 KB for each   2 KB x 50,000      50,000 x 2,048 bytes = 102.4 MB/s, used
                   of 50,000 shots per second                       for the SDRAM load
=================  ============================  =================  ==========================================

Gigabit link
------------

The link carries 125 MB/s, one byte every 8 ns. Every frame costs 8 bytes of
preamble and 12 bytes of interframe gap on top of its own bytes, and a frame of
the board has 14 bytes of Ethernet header, 20 of IPv4, 8 of UDP and 4 of FCS,
so each frame takes 66 bytes more on the wire than its UDP payload.

====================  ===========  =====================  =================  ============================
Frame                 UDP payload  On the wire            Time               Carried
====================  ===========  =====================  =================  ============================
Feature packet, full  1,460 bytes  1,526 bytes            12.2 µs            33 records, 1,452 bytes
Bulk-read response    1,040 bytes  1,106 bytes            8.85 µs            1,024 bytes of data (92.6%)
Register response     8 + 8n       74 + 8n, at least 84   0.67 µs for n = 1  n operations
Full-size frame       1,472 bytes  1,538 bytes            12.3 µs            the largest standard frame
====================  ===========  =====================  =================  ============================

At a shot every 2.5 µs the records fill 400,000 / 33 = 12,121 feature packets
a second, which take 12,121 x 1,526 bytes = 18.5 MB/s of the line (14.8%).
The other 106.5 MB/s carry responses. In bulk-read responses that is
106.5 x 1,024 / 1,106 = 98.6 MB/s of bulk payload, or 96,300 responses a
second, before any register traffic. Shots 2.2 µs apart make 21.0 MB/s of
feature packets and leave 96.3 MB/s of bulk payload.

Reading every trace of one shot in eight is not possible over this link. The
50,000 traces a second need 100,000 bulk-read responses, 110.6 MB/s on the
wire, and with the feature stream that is 129.1 MB/s, 3.3% more than the link
carries, even with no register traffic at all. Larger frames do not help,
because a 2,048-byte trace needs two standard frames at any split and each
brings 82 bytes of headers, preamble and gap, so 2,212 bytes is the least a
trace can take on the wire. At the 98.6 MB/s ceiling the host reads 48,150
traces a second, so during a one-in-eight run the ring gains at least 1,850
slots a second.

The slot ring therefore takes a one-in-eight run as a burst. A host that reads
traces at R MB/s frees 488 R slots a second (R x 10^6 / 2,048), the ring gains
50,000 - 488 R slots a second, and an empty ring of 32,768 slots absorbs a
burst of 32,768 / (50,000 - 488 R) seconds. That is 17.7 s at the ceiling,
3.0 s at 80 MB/s, and 4.2 s at the 86.5 MB/s that the host reader of the
10 ms release case reaches with the read-ahead of `Host reads`_ (run record
"Host trace reads: read-ahead in the trace unit"). That reader also reads a
histogram block after every four slots, about 10.7 MB/s of the line, so its
traces, histograms and register responses and the feature packets together
take nearly the whole line during the shots.

A traced shot that finds the ring full is handled as the interface
specification gives for a traced shot with no free slot. Its trace is not
stored, the shot is counted in the counter of traces without a slot and
flagged in its feature record, and it still counts toward the request's count.
Nothing else waits for the ring, so the shots, the link frames and the feature
stream go on unchanged. For sustained tracing the host picks a stride of at
least 10. Then 40,000 traces a second take 88.5 MB/s of the line and the
feature stream 18.5 MB/s, which leaves 18.0 MB/s for register requests and
histogram reads. A stride of 9 leaves 8.2 MB/s.

Trace path and SDRAM
====================

A traced shot's decimated samples are staged in block RAM on ``dsp_clk`` while
its window runs, then drained into one row of the SDRAM on ``sdram_core_clk``
between windows. The host reads stored slots back through the bulk read port
on ``ctl_clk``. The unit (``trace_unit``) has three parts: the staging
(``trace_staging``), the SDRAM controller with the drain and the done pointer
(``trace_sdram``), and the host side with the statistics registers
(``trace_host``).

==============================================================  ===  ==============  =====================================================
Port                                                            Dir  Width           Meaning
==============================================================  ===  ==============  =====================================================
``dsp_clk``, ``rst_dsp``                                        in   1               Staging clock and reset
``sample_valid``, ``sample_tag``                                in   1, 10           Downconverter output handshake and tag
``sample_i``, ``sample_q``                                      in   8 x 16 each     Decimated sample of tones 0 to 7
``table_enable``, ``table_slot``                                in   2 x 1, 2 x 15   Trace enable and slot of each shot-table entry, from
                                                                                     the DSP shot sequencer
``sys_clk``, ``slot_event_valid``, ``slot_event_slot``,         in   1, 1, 15, 1     Slot events from shot control
``slot_event_complete``
``sdram_core_clk``, ``rst_sdram``                               in   1               Controller clock and reset
``trace_done_pointer_gray``                                     out  16              Done pointer, Gray code, ``sdram_core_clk``
``ctl_clk``, ``rst_ctl``, ``dsp_in_reset``                      in   1               Host clock and reset, ``rst_dsp`` as the register
                                                                                     core sees it
``trace_read_pointer``                                          in   16              ``TRACE_READ_POINTER``, ``ctl_clk`` copy
``bulk_*``                                                      \-   \-              Bulk read port of the interface contract
``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``       in   1, 1, 4, 32     Register bus for 0x60 to 0x6F (low address bits)
``reg_ready``, ``reg_error``, ``reg_rdata``                     out  1, 1, 32        Its response, one cycle after ``reg_valid``
``sdram_*``, ``sdram_dq_out``, ``sdram_dq_enable``,             \-   \-              SDRAM pins. The top level drives ``sdram_dq`` from
``sdram_dq_in``                                                                      ``sdram_dq_out`` while ``sdram_dq_enable`` is 1.
==============================================================  ===  ==============  =====================================================

Parameters: ``INIT_CYCLES`` (10,240, shortened only by unit testbenches) and
``IO_REGISTERS`` (1 in the top level, 0 when the unit is timed alone, where it
has no pins).

The part
--------

The board carries one 512 Mbit x32 SDR SDRAM of 4 banks x 8,192 rows x 512
columns, such as the ISSI IS42S32160F (data sheet "IS42R32160F, IS45R32160F,
IS42S32160F, IS45S32160F", features and address table). Rows are A0 to A12,
columns A0 to A8 and A10 selects auto precharge. The part supports CAS latency
2 or 3 and bursts of 1, 2, 4, 8 or a full page, and it needs 8,192 refresh
commands every 64 ms. At 100 MHz CAS latency 2 is allowed, because the
family's clock cycle minimum at CL = 2 is 10 ns (IS42S32160C data sheet, key
timing parameters, which also gives the access time ``tAC`` = 6.5 ns at
CL = 2). The AC table of the F-die part could not be read for this release, so
the controller counts cover the slowest figures of the ISSI x32 SDRAM data
sheets that were read: "IS42S81600A, IS42S16800A, IS42S32400A" (AC electrical
characteristics, grade -7) and "IS42/45VM32160D" (AC characteristic, grade
-75). The board's part must meet the counts below. Every count is a parameter
of ``trace_sdram``.

==============  =========================  =========  ======  ===========================================
Figure          Meaning                    Used, ns   Cycles  Source
==============  =========================  =========  ======  ===========================================
``tRCD``        ACTIVE to READ or WRITE    22.5       3       IS42VM32160D -75 (IS42S32400A -7: 15)
``tRP``         PRECHARGE to next command  22.5       3       IS42VM32160D -75 (IS42S32400A -7: 15)
``tRAS``        ACTIVE to PRECHARGE        45, max    5       IS42VM32160D -75, max 100 µs
                                           100,000
``tRC``         ACTIVE to ACTIVE, one      67.5       7       IS42VM32160D -75 (IS42S32400A -7: 63)
                bank
``tWR``         last write data to         15         2       IS42VM32160D ``tDPL``, IS42S32400A 2 CLK
                PRECHARGE
``tRFC``        REFRESH to next command    110        11      IS42VM32160D -75
``tMRD``        LOAD MODE to next command  2 CLK      2       IS42VM32160D
``tREF``        8,192 refreshes            64 ms      \-      IS42S32160F address table
CL              CAS latency                \-         2       IS42S32160C key timing, 10 ns at CL = 2
``tAC``         CLK to data out, CL = 2    6.5 max    \-      IS42S32160C key timing
``tOH``         data out hold              2.5 min    \-      IS42S32400A -7
``tIS, tIH``    input setup and hold       1.5, 0.8   \-      IS42S32400A -7
==============  =========================  =========  ======  ===========================================

The mode register is written with 0x023 on bank 0: burst length 8, sequential
bursts, CAS latency 2, programmed-length write bursts.

After the first release of ``rst_sdram`` since configuration the controller
holds NOP for 10,240 cycles (102.4 µs, the data sheet asks for 100 µs after
power and clock are stable), then issues PRECHARGE ALL, 16 AUTO REFRESH
commands ``tRFC`` apart and LOAD MODE REGISTER, and is ready ``tMRD`` later.
A later ``rst_sdram`` finds the part powered, perhaps with the row of a cut
write still open, so the controller issues PRECHARGE ALL two cycles after the
release and then the same refreshes and mode register. Waiting 100 µs there
would hold the open row past its ``tRAS`` maximum of 100 µs. A flop without
reset, set at the end of the first initialization, tells the two apart.

Commands and data
-----------------

Slot s is row ``s[14:2]`` of bank ``s[1:0]``, so consecutive slots fall in
different banks. Word w of the slot (``w = m*8 + t``, as in `Data formats`_)
is column w. Every transaction opens one row, moves its data with bursts of 8
and closes the row again, so no row stays open between transactions and a
refresh can follow any transaction at once. Cycle numbers count from the
ACTIVE command.

============  =======================================================================  ======  =========
Transaction   Commands                                                                 Words   Cycles
============  =======================================================================  ======  =========
Trace write   ACTIVE at 0, WRITE at 3, 11, ... 507 (64 bursts), data in cycles 3 to    512     519
              514, PRECHARGE at 516, next command at 519
Host read     ACTIVE at 0, READ at 3, 11, ... 251 (32 bursts), data captured in        256     262
              cycles 8 to 263, PRECHARGE at 259, next command at 262
Refresh       AUTO REFRESH at 0, next command at 11                                    0       11
============  =======================================================================  ======  =========

The drain sends the staging address of word w in cycle w, three cycles ahead
of the word: two for the staging read and one for the register that zeroes the
words beyond the window. The first address thus goes out with the ACTIVE
command. This needs ``tRCD`` of at least 3 cycles, and ``trace_sdram`` stops at
elaboration for a shorter one.

The scheduler picks
the next transaction when the previous one has ended: a refresh if one is
owed, else a trace write if a staged trace is complete, else a host read if
one is waiting. Trace writes are therefore served ahead of host reads, and a
host read waits behind every staged trace.

A refresh becomes owed every 700 cycles (7.0 µs). A refresh waits at most for
one write (519 cycles), so the gap between two refreshes never exceeds 12.2 µs
and the average stays at 7.0 µs. A row is then refreshed at least every 8,192
x 7.0 µs + 5.2 µs = 57.4 ms, within the 64 ms of the part, and a reset with
its initialization adds at most about 107 µs once.

Pins and read timing
--------------------

Commands, addresses, byte masks and write data leave from output registers in
the I/O cells (``syn_useioff``), and read data enter through the I/O cells'
input registers, all on ``sdram_core_clk``. ``sdram_clk`` comes from an
ODDRX1F that sends 0 then 1, so the part's rising edge comes half a period
after the edge that launched a command. The board figures below are
assumptions, marked A, and the routed design's I/O delays must be checked
against them.

==================================================  ==============  ====
Figure                                              Value           Mark
==================================================  ==============  ====
Clock at the PLL to an SDRAM output pin (clock,     3.5 to 5.5 ns   A
command, data), I/O register, LVCMOS33 8 mA slow
Skew between these outputs                          1.0 ns max      A
Board trace, each way                               0.5 ns          A
Input register setup and hold at the pin against    0.5, 1.5 ns     A
``sdram_core_clk`` at the PLL
==================================================  ==============  ====

Commands and write data reach the part half a period before its clock edge,
so setup is ``5 - 1.0 = 4.0`` ns against ``tIS`` = 1.5 ns and hold is
``5 - 1.0 = 4.0`` ns against ``tIH`` = 0.8 ns.

For a READ launched at core edge c, the part samples it at ``c + 5 + d + 0.5``
ns, where d is the clock output delay, and with CL = 2 the word is valid at the
part from ``T + tAC`` to ``2T + tOH`` after that edge. Back at the FPGA pin it
is valid from ``c + 5 + d + 1 + 16.5`` to ``c + 5 + d + 1 + 22.5`` ns. Over d =
3.5 to 5.5 ns every corner has the word between ``c + 28.0`` and ``c + 32.0``
ns, so the core edge ``c + 30`` (three cycles after the READ) takes it with 1.5
ns of setup margin and 0.5 ns of hold margin under the assumptions. The 90°
copy (``sdram_read_clk``) would sample at ``c + 32.5``, after the earliest end
of the word, so it is not used. A READ in issue cycle i has its word in the
input register's output in cycle ``i + 4`` (parameter ``READ_CAPTURE``).

In simulation the top-level testbench delays every SDRAM output of the FPGA by
5.0 ns and ``sdram_dq`` back to the FPGA by 1.0 ns, and the SDRAM model drives
a word from ``tAC`` after its clock edge until ``tOH`` after the next one. This
puts the word at the FPGA between ``c + 27`` and ``c + 33.5`` ns for the model
values ``tAC`` = 6 ns and ``tOH`` = 2.5 ns.

Staging
-------

Each tone's decimated samples come with their tag (``out_valid``, one sample of
all eight tones every 4 cycles during a window). The DSP shot sequencer keeps
the trace enable and slot of the shot in each of its two shot-table entries,
and the staging selects them by the tag's slot. At the first sample of a traced
shot the staging claims the next of eight 2 KB buffers, or counts the trace as
dropped when all eight hold traces. It writes the 8 words of each sample in 4
cycles, two a cycle, and at the last sample it records the window length L
and the slot and commits the buffer.

The eight buffers are eight 512 x 32 EBRs in pairs. Pair p holds buffers
``2p`` and ``2p + 1``, with even tones in one EBR and odd tones in the other,
at address ``{buffer[0], m[5:0], t[2:1]}``. Two words a cycle are needed
because a window delivers 32 bytes every 4 cycles (1 GB/s). Each EBR has a
write port on ``dsp_clk`` and a read port on ``sdram_core_clk``. The read port
is used without the EBR's output register, and its clock-to-out of 4.3 ns
(nextpnr's figure for speed grade 8) leaves too little of the cycle for the
select over four pairs and the route to the drain. Each pair's word is
therefore registered beside its EBRs before the select, and a read returns its
word two cycles after the address.

The buffers form a ring. The write pointer (buffers committed) and the read
pointer (buffers drained) are 4-bit counts that cross in Gray code, so the
drain reads a buffer only after its commit has been seen and the staging
reuses it only after the drain has finished with it. Neither pointer is reset
by ``rst_dsp`` or ``rst_sdram``, because either side alone must not lose the
other's place. A window shorter than 64 samples stores samples 0 to L-1 and
the drain writes zero words for samples L to 63, so a slot always holds 2 KB
with defined contents.

The deepest number of buffers in use (claimed and not yet drained) is kept for
the statistics registers. A trace dropped by the staging is not in the SDRAM,
so its slot keeps old contents. The staging sends the slot number to the drain,
which marks the slot done, and to shot control, which flags it in the shot's
feature record, and the drop is counted. The slot goes in ping-pong buffers,
because two traced windows can start 6 ``dsp_clk`` cycles apart when a new
trace request picks the next shot, closer than a single buffer allows into
``sdram_core_clk``.

Done pointer
------------

The done pointer advances in slot order over slots that are done. A slot is
done when the drain has closed its row, when its first slot event says
complete = 0, or when the staging dropped its trace. A 32-entry scoreboard
indexed by ``slot[4:0]`` holds these marks for slots from the done pointer up
to 31 ahead, and a mark for a slot behind the pointer is ignored, so a trace
that arrives after its slot was given up never marks a later slot. This
relies on such a late mark being less than 2^15 - 32 slots old, and the drain
is never that far behind.

Each entry also has a taken bit, set by the first slot event of its slot and
cleared with the mark when the pointer passes. A later event for the same slot
is ignored, whatever its complete bit. The bit is read in the second stage and
written at its end, which is enough because slot events arrive at least 3
``sdram_core_clk`` cycles apart (4 ``sys_clk`` cycles). Without it, the second
event that a second ``rst_sys`` sends to a slot whose frame has sent
complete = 1 would mark the slot done while its trace still waits in the staging, and
the host would read old or partly written contents under a record that says
complete.

Nothing in the trace unit bounds how far ahead of the done pointer the marks
can run. While one staged trace waits for the drain (behind up to 7 others,
and up to about 106 µs more when the controller is reset and initialized),
later traced shots whose staging was full or whose result was lost send drops
and complete = 0 events at the trigger rate. At the specified rate of one
traced shot every 20 µs that is 8 slots in 150 µs, but with shots every 500 ns
and a stride of 8 it is about 37. A mark 32 or more ahead would be lost and
the done pointer would stop for good, so shot control assigns a slot only
while it lies within 31 of the done pointer (`Trace decision and feature
record`_), and every mark then falls within the scoreboard. Simulation stops
with an error on a mark 32 to 16,383 ahead.

The done pointer, the scoreboard and the receivers of the slot events and
drops have no reset, so no event is lost at a ``rst_sdram``, and the pointer
crosses to ``ctl_clk`` and to ``sys_clk`` in Gray code.

Every slot assigned by shot control must receive a slot event, or the done
pointer stops at it (design review, finding 52). Shot control sends one for
every traced frame and releases the slots of the shots that a ``rst_sys``
leaves without a frame (`Trace decision and feature record`_).

Host reads
----------

The host side accepts a bulk read request on ``ctl_clk`` and checks it at once.
It refuses the request with one error beat when address bits 23 to 16 are not
0, when the slot is outside ``[read pointer, done pointer)``, or when the
controller is in reset or not yet initialized. The range check is
``(slot - read[14:0]) mod 2^15 < done - read``. An accepted request is passed
to the controller with a four-phase handshake, and the controller writes the
256 words into one half of a 512 x 32 dual-clock EBR and returns a toggle with
the request number. The host side streams a half only after its completion
has arrived, so the words never wait for the SDRAM and a paused host never
holds a row open. Two halves let the next request be fetched while the
previous one streams. Responses leave in request order.

The host engine serves one request at a time, so without help the fetch of a
request (2.6 µs, and up to 5.2 µs more behind a trace write) would only start
after the previous response had been composed. After each fetched request the
host side therefore reads the next half in slot order ahead (``{slot, half}``
plus 1) into the free half, as soon as no fetch is open and that slot is in
``[read pointer, done pointer)``. A request for exactly that address claims
the read-ahead and streams as soon as its fetch has completed, and the
read-ahead of the half after it starts. Any other request waits until
the read-ahead's fetch has ended, drops it, and is then checked and fetched as
usual. A read-ahead is also dropped when its slot leaves the range or a reset
of the controller cuts it, so a slot that is freed and assigned again is never
answered from an old fetch. A host that reads slots in order, both halves each,
as the long run's reader does, gets every request after the first from a
read-ahead. A dropped read-ahead still counts in ``WORDS_READ``, so for other
orders the SDRAM can read up to one half more per request than the host takes.

Rates and efficiency
--------------------

At the specified rates (50,000 traced shots per second and host reads at the
98.6 MB/s that the link allows) the SDRAM is busy for:

================  ==================================  ===============  ===========
Transaction       Rate                                Cycles each      Busy
================  ==================================  ===============  ===========
Trace write       50,000 /s                           519              26.0%
Host read         98.6 MB/s / 1,024 B = 96,300 /s     262              25.2%
Refresh           1 / 7.0 µs = 142,900 /s             11               1.6%
Total                                                                  52.8%
================  ==================================  ===============  ===========

The busy cycles move 50.2 million words per second in 52.8 million cycles, an
efficiency of 95% (381 MB/s while busy), and the load is 52.8% of the 100 MHz
bus and below the 72% of the 280 MB/s that
the requirements assume at 70% efficiency. The statistics registers give the
same figures for a run: efficiency is words over busy cycles, and load is busy
cycles over cycles.

A trace is staged in 256 ``dsp_clk`` cycles and drained in 519 ``sdram_core_clk`` cycles
(5.2 µs). At one traced shot every 20 µs one buffer is enough, and the staging
rides through a stall of 7 x 20 µs = 140 µs, which covers a reset with its
initialization (about 106 µs). During a burst of host reads a trace waits for
at most one read block (2.6 µs) and one refresh. A host read waits behind the
staged traces, at most eight writes and their refreshes (about 43 µs) after a
stall, and otherwise at most one write and one refresh (5.3 µs). Traced shots
closer than one per 5.3 µs on average fill the staging, and the overflow is
dropped and counted.

Resets
------

``rst_sdram`` resets the controller, the drain and the host side's
controller end. It does not touch the staging, the ring pointers, the done
pointer or the scoreboard.

=========================================  ========================================================
Case                                       Outcome
=========================================  ========================================================
Trace being drained at ``rst_sdram``       Its row is cut off and its buffer stays in the ring.
                                           After the initialization the drain writes it again from
                                           word 0, so the slot ends up whole. The done pointer has
                                           not passed it.
Traces staged during the reset             Kept, up to 8 buffers (about 160 µs at the specified
                                           rate), and written after the initialization.
Host read whose fetch has not completed    Ends with one error beat as soon as the host side sees
                                           the reset. The host repeats it.
Host read whose fetch has completed        Completes, because its 256 words are already in the
                                           ``ctl_clk`` buffer.
Bulk read request during the reset and     Refused with one error beat. The controller is seen as
the initialization                         ready about 2 ``ctl_clk`` cycles after its
                                           initialization ends.
Statistics read of an ``sdram_core_clk``   Error while the controller is in reset. The counters
counter                                    restart at 0.
``rst_dsp`` during a traced window         The buffer is not committed and is reused. Shot control
                                           sends complete = 0, which marks the slot done.
``rst_ctl``                                The host side and the statistics registers are reset.
                                           A fetch in flight completes in the controller and is
                                           ignored.
=========================================  ========================================================

While ``rst_sdram`` is asserted the command outputs hold ``sdram_cke`` = 0,
``sdram_csn`` = 1 and the byte masks at 1, and ``sdram_dq`` is released, so a
write burst cut off by the reset writes nothing more. ``sdram_clk`` keeps
running.

Resources and timing
====================

The LFE5U-85F in CABGA554 has 83,640 LUT4s, 208 DP16KD EBRs, 156 MULT18X18D
and 259 bonded user I/O (365 I/O sites). The memory budget follows from the
formats: 2 EBRs per tone for the NCO tables (1,024 x 16 sine and cosine, read
at two addresses a cycle), 2 per qubit for both banks of kernel weights
(32,768 bits), and 8 per qubit for the histograms (4,096 x 32 bits). The
multipliers are 6 per tone (two three-multiplier products a cycle), 6 per qubit
in the kernel and 2 per qubit in the discriminator.

====================================  =====  ============  =========  =========  =========  ==========
Unit                                  Count  LUTs          EBR        EBR built  Mult       Mult built
====================================  =====  ============  =========  =========  =========  ==========
ADC lane capture, alignment           1      1,200         0          0          0          0
Raw snapshot buffer, trigger          1      800           32         30         0          0
Tone downconverter, decimator         8      20,800        16         16         48         48
Multichannel kernel integrator        8      14,400        16         16         48         48
Three-level discriminator, histogram  8      7,200         64         65         16         16
Shot control, sequencer link          1      1,500         4          0          0          0
Trace capture, SDRAM controller       1      2,800         8          9          0          0
RGMII MAC, register bus, streaming    1      3,000         8          9          0          0
Total                                        51,700 (62%)  148 (71%)  145        112 (72%)  112
====================================  =====  ============  =========  =========  =========  ==========

The budget columns are the requirements' estimates. The built columns count
the EBRs and multipliers of the RTL per unit, and their totals are the measured
ones. The histograms take 8 EBRs per qubit and one more for the transfer
buffer of their bulk reads, which no budget row foresaw, and the snapshot uses
30 of its 32. The trace unit has one EBR above its budget, the read buffer
that lets a host read stream without holding an SDRAM row open. The last row
counts the register core's ctl copy of both banks (one EBR), the flash page
buffer (one) and the host front end's seven: two for the receive FIFO, one for
the transmit FIFO, one for the kept responses and three for the feature FIFO.

Synthesized alone (``synth_ecp5`` of ``host_front_end``), the host front end
takes 4,116 LUT4 and 680 carry cells (5,476 LUTs in all, a carry cell counting
as two), 4,141 flip-flops and 7 EBRs, 83% over the plan's 3,000 LUTs. The host
engine takes about 2,290 LUTs (its 13 header words, the checks of every header
field and the reply header multiplexer), the feature packetizer 967, the
receive MAC 742 (five 32-bit counters with their Gray copies), the host
registers about 745 (the MDIO master, the address registers and the counter
synchronizers) and the bus fabric about 430. These figures are from the
synthesis of the front end alone after the transmit pipelining (run record
"Host front end timing").

The capture, synthesized alone (``flow/synth.sh adc_capture``), took 1,837
LUT4 and 247 carry cells (2,331 LUTs), 1,552 flip-flops and no EBR with its
eye search on every lane at once (commit e54cbcb). With the run and eye
registers in a ring that one compare and one adder serve, it takes 1,537 LUT4
and 103 carry cells (1,743 LUTs), 1,363 flip-flops and no EBR, still 45% over
the plan's 1,200. With the one-hot sequence and its wait flags (commit
b0f96cf) it takes 1,520 LUT4 and 104 carry cells (1,728 LUTs), 1,421
flip-flops and no EBR, and with the four-step frame choice (commit 4edbd2e)
1,522 LUT4 and 104 carry cells (1,730 LUTs) and 1,472 flip-flops. Most of the
rest is the offset search (8 candidates on each of 13 lanes), the one-hot
offset selection of 14 lanes and the sequence.

Release 1.0 (commit 7feb014, full-size run 15, whose seed 1 gave run 14's figures
exactly) measured 61,432 of 83,640 LUT4 (73.4%), 44,385
flip-flops, 147 EBRs, 112 multipliers and 109 I/O on seed 1, 19% more LUTs than
the plan. ``flow/unit_sizes.py`` counts the routed cells of each unit of the
requirement's table (seed 1, plan figures in parentheses). A cell goes by the
source file it came from where only one unit uses that file, by its hierarchical
name otherwise, and nextpnr's own carry cells go with the cell at the other end
of their carry chain, because Yosys names a mapped cell after a net that may
belong to another unit (design review, finding 164). Counted by name alone, as
first published, the rest held 4,479 LUT4, most of them carry cells, the
discriminators with the histograms 11,556 and shot control with the link 3,605.
The same routed design, placed again from release 1.0's netlist on seed 1 with
identical timing, counts as follows:

================================================  ================  ==========  =============  =============
Unit                                              LUT4 (plan)       FF          EBR (plan)     Mult (plan)
================================================  ================  ==========  =============  =============
ADC lane capture, alignment                       2,332 (1,200)     1,617       0 (0)          0 (0)
Raw snapshot buffer, trigger                      954 (800)         971         30 (32)        0 (0)
Tone downconverter, decimator (8)                 17,888 (20,800)   11,062      16 (16)        48 (48)
Multichannel kernel integrator (8)                13,158 (14,400)   7,335       16 (16)        48 (48)
Three-level discriminator, histogram (8)          11,804 (7,200)    6,684       65 (64)        16 (16)
Shot control, sequencer link                      3,819 (1,500)     3,769       2 (4)          0 (0)
Trace capture, SDRAM controller                   2,302 (2,800)     2,119       9 (8)          0 (0)
RGMII MAC, register bus, streaming                8,316 (3,000)     6,744       9 (8)          0 (0)
Settings copies, counters, clocks and the rest    859               4,084       0              0
Total                                             61,432 (51,700)   44,385      147 (148)      112 (112)
================================================  ================  ==========  =============  =============

Run 7 (commit 6a3f717) had 61,443 LUT4 with shot control at 3,626 and the
discriminators with the histograms at 11,415, counted by name.

Release 1.1, with the confidence margin, the shot record split and the
staggered tone pairs, measured 62,814 LUT4 (75.1%), 44,337 flip-flops, 147
EBRs and 112 multipliers on seed 1 of full-size run 20 (commit b64ee7b, the
release run):

================================================  ================  ==========  =============  =============
Unit                                              LUT4 (plan)       FF          EBR (plan)     Mult (plan)
================================================  ================  ==========  =============  =============
ADC lane capture, alignment                       2,163 (1,200)     1,618       0 (0)          0 (0)
Raw snapshot buffer, trigger                      1,271 (800)       970         30 (32)        0 (0)
Tone downconverter, decimator (8)                 18,073 (20,800)   11,873      16 (16)        48 (48)
Multichannel kernel integrator (8)                13,242 (14,400)   5,017       16 (16)        48 (48)
Three-level discriminator, histogram (8)          12,428 (7,200)    7,205       65 (64)        16 (16)
Shot control, sequencer link                      4,196 (1,500)     4,067       2 (4)          0 (0)
Trace capture, SDRAM controller                   2,151 (2,800)     2,131       9 (8)          0 (0)
RGMII MAC, register bus, streaming                8,397 (3,000)     6,790       9 (8)          0 (0)
Settings copies, counters, clocks and the rest    893               4,666       0              0
Total                                             62,814 (51,700)   44,337      147 (148)      112 (112)
================================================  ================  ==========  =============  =============

The margin's own growth is measured on its two charged units alone
(``flow/margin_units.sh``, ``make margin-units``, part of ``make full``). Each
is cut out of the readout core with the rest of the core's instances removed
and their connections made ports, then synthesized by ``flow/synth.sh`` with
the same ``synth_ecp5 -nowidelut`` script as the whole design, once as is and
once with ``QRD_NO_MARGIN``, and packed by nextpnr. The discriminator unit
keeps the eight discriminators with their ``margin_compare`` chains, the
histograms, the DSP settings copy with the threshold copies and the register
core with the threshold decode. Shot control keeps the DSP sequencer, shot
control with its record and the link. Because no other logic is mapped with
them, the units that the margin does not touch cannot move the figure.
``flow/margin_growth.py`` fails the run when a unit grows by more than its
allowance, adds an EBR or a multiplier, does not grow at all (the macro did not
reach it) or was not counted. On the release code (commit b64ee7b's RTL):

================================================  ============  ============  ========  ========  ===========
Unit alone                                        LUT4 without  LUT4 with     LUT4 +    FF +      EBR, mult +
================================================  ============  ============  ========  ========  ===========
Three-level discriminator, histogram (8)          12,793        13,437        +644      +1,106    +0 +0
Shot control, sequencer link                      4,110         4,257         +147      +173      +0 +0
================================================  ============  ============  ========  ========  ===========

The discriminators grow by 644 LUT4 against their 720 and shot control with the
link by 147 against 150. Mapping still moves a little inside a unit: without
the histograms the discriminator unit grows by 678, and the eight
discriminators alone by 641, so the figure holds to a few tens of LUT4.
Shot control and its record grow by 149 alone and by 137 with the link, so its
3 LUT4 to spare are smaller than that spread. The
added flip-flops are about half in the DSP settings copy (its thresholds, three
of 9 bits per qubit and bank) and half in the discriminators' level stages.

The flow also counts the growth in the whole design, against the same netlist
built with ``QRD_NO_MARGIN``. The threshold decode of the DSP settings copy
counts in the rest, and the rest's growth is charged to the discriminators.
The design without the margin is packed, not placed and routed: placement and
routing add and remove no cell, which the tool checks on the release build by
comparing seed 1's routed counts with its packed netlist unit by unit before it
counts (design review, finding 170). Run 20 gave:

================================================  ============  ============  ========  ========  ========
Unit                                              LUT4 without  LUT4 with     LUT4 +    FF +      EBR, mult +
================================================  ============  ============  ========  ========  ========
ADC lane capture, alignment                       2,150         2,163         +13       +0        +0 +0
Raw snapshot buffer, trigger                      934           1,271         +337      +0        +0 +0
Tone downconverter, decimator (8)                 18,073        18,073        +0        +0        +0 +0
Multichannel kernel integrator (8)                13,177        13,242        +65       +0        +0 +0
Three-level discriminator, histogram (8)          11,791        12,428        +637      +521      +0 +0
Shot control, sequencer link                      4,049         4,196         +147      +172      +0 +0
Trace capture, SDRAM controller                   2,193         2,151         -42       -1        +0 +0
RGMII MAC, register bus, streaming                8,700         8,397         -303      +13       +0 +0
Settings copies, counters, clocks and the rest    823           893           +70       +579      +0 +0
================================================  ============  ============  ========  ========  ========

Here the discriminators grow by 637 LUT4 and, with the rest's 70, by 707; shot
control with the link by 147. Units that the margin does not touch move by -303
to +337 LUT4, and most of that is how the cells are named, not how they are
mapped. ABC's LUTs carry no source attribute (45,174 of run 20's 62,814 LUT4),
so ``flow/unit_sizes.py`` gives them the unit of the name that Yosys's
``autoname`` pass made for them from a neighbouring net. The register core's
counter read multiplexer (224 LUT4 that read ``counter_sync``, about 340 with
their cone) is named after the snapshot's ``marks`` port in the build with the
margin and after the unit registers' ``hist_request_bus`` in the build without
it: cells named after ``marks`` go from 55 to 394 and those named after
``hist_request_bus`` lose 345. The snapshot's +337 and the host's -303 are
that one multiplexer changing name. The smaller moves of the kernels (+65), the
capture (+13) and the trace unit (-42) are of the same kind or are mapping
noise, and cannot be told apart in the whole design. The figures of the units
alone are therefore the margin's growth, and the whole-design figures are kept
as a second check that must also pass. That check depends on the rule: with
each nameless LUT given the unit of the cells it drives, the same two designs
give shot control +163 and the untouched units -14 to +54 (run record "Margin
growth of the charged units alone"). Run 18, with the same
margin logic, gave 661 and 146 in the whole design. The allowance was first
missed there (run 16: 732, run 17: 742); the margin then lost LUTs where the
whole design had mapped it worse than one discriminator alone (design review,
finding 169). Alone, one discriminator goes from 651 to 732 LUT4 and 201.3 MHz.
Against release 1.0 (seed 1 of run 14 counted the same way) the discriminators
with the histograms grew by 624 LUT4 and shot control with the link by 377,
which includes the record split, the insertion stage and the slot ring bound.

Version 1.4 (commit 7d48ad9, full-size run 28) grows by less, mostly because a
qubit's three compares share one carry chain (design review, finding 218):

================================================  ============  ============  ========  ========
Margin growth, run 28                             LUT4 without  LUT4 with     LUT4 +    Allowed
================================================  ============  ============  ========  ========
Discriminators with histograms, unit alone        12,667        13,261        +594      720
Shot control with the link, unit alone            4,115         4,256         +141      150
Discriminators with histograms, whole design      11,684        12,250        +566      720
Shot control with the link, whole design          4,073         4,202         +129      150
================================================  ============  ============  ========  ========

The whole design takes 62,556 LUT4 (74.8%) on seed 1. Run 27, with separate
chains and otherwise the same margin logic, counted +721 alone, and run 26
+604, so a unit's figure moves by about a hundred LUT4 with mapping elsewhere
in it.

The capture, shot control and the host front end are over their estimates
for the reasons given above, and the histograms' queue of feature records
(added when they moved to ``sys_clk``) takes about 1,200 LUT4. The downconverters
and the kernels are below theirs. The later confidence margin may grow the
discriminator and link units by a tenth of their budget (720 and 150 LUTs).

The full-size runs (``make full``) place and route seeds 1 to 4 of the whole
design, check hold and every clock crossing, and time each unit out of context.
In run 14 (``make full`` from a fresh clone of the release commit, no
``--timing-allow-fail``) seeds 1 and 4 meet every clock, and seed 3 misses
``sys_clk`` by 0.14 ns on three endpoints in shot control. Seed 2 was stopped
by hand after 55 minutes of routing, against 18 to 19 minutes for the others,
and in run 15 (the same commit, left to the flow's 3-hour limit) it routed in
4,828 s and met every clock. On the
routed seeds every crossing is within its bound and no hold violation is
reported. Every late ``sys_clk`` path since run 8 lies in shot control, whose
cells the static placer spreads over much of the die, so each seed leaves a
different one of its paths near the limit. The run records of runs 7, 8, 10,
11, 13 and 14 give the closure attempts with their causes.

In run 16, the first of release 1.1 (commit 1471bab), ``sys_clk`` meets on
every seed (133.3 to 140.6 MHz), with shot control's feature record split off,
and the seeds route in 1,126 to 2,936 s. ``dsp_clk`` misses on every seed
(112.9 to 118.4 MHz), each on the route from a downconverter's NCO load flop to
its table EBRs, which commit 50735ff gives select flops of their own (design
review, finding 166). In run 17 of that code seeds 1 and 2 meet every clock
(``dsp_clk`` 136.5 and 126.5, ``sys_clk`` 146.9 and 137.3 MHz), and seeds 3 and
4 miss ``dsp_clk`` on the NCO's load parity flop and on an event counter
(findings 167 and 168). Run 18 (commit 4bd9047) misses ``sys_clk`` on every
seed on a Gray decode written as a chain (finding 172) and ``dsp_clk`` on seed
1 in the capture (finding 171), and run 19 (commit 65f2a0c) still misses on
seeds 3 and 4. Run 20 (commit b64ee7b), the release run of version 1.1, meets
every clock on all four seeds (``dsp_clk`` 130.2 to 136.4, ``sys_clk`` 127.4 to
131.6 MHz), with hold clean, 17 of 17 crossings and 20 of 20 regions on every
seed and routing times of 1,238 to 1,679 s.

nextpnr has also stalled. In run 19 the static placer of seed 2 held at 17.4%
RAM overlap from about its 900th iteration and was stopped by hand after 3,321
iterations (76 minutes), and the router of seed 1 stayed at 200 arcs from
2,754 s on with no progress for 18 minutes. The design without the margin
stayed on its last 17 arcs for about 25 minutes in run 16 and was stopped by
hand in its routing again in run 17. Before, such a seed ran until the flow's
3-hour limit. ``flow/pnr.sh`` now runs nextpnr
under ``flow/pnr_watchdog.py``, which reads nextpnr's log from its unbuffered
standard error as it is written and stops nextpnr on either of two rules:

- Placer: the worst group's overlap (the largest of COMB, FF, RAM and MUL on
  an ``overlap:`` line) has not fallen 1 point below its best in 200
  iterations.
- Router: the arcs left have not gone below their last minimum for 10
  minutes, on the wall clock or on the router's own total time.

The limits come from the four seeds of run 20, placed and routed under load:

=======================================================  =================  ===============================  =====
Figure                                                   Run 20 (4 seeds)   Stall                            Limit
=======================================================  =================  ===============================  =====
Static placer iterations                                 571 to 575         3,321, stopped (run 19, seed 2)  --
Longest run of iterations without a 1-point lower best   71 to 76           about 2,400 (run 19, seed 2)     200
Longest wait for fewer arcs left, seconds                16 to 171          over 1,080 (run 19, seed 1)      600
=======================================================  =================  ===============================  =====

The longest wait in run 20 is seed 2's last batch, from 925 arcs at 1,453 s
to 469 at 1,624 s. A placer stall like run 19's is stopped at about iteration
1,100 (under 5 minutes after it began, at run 19's 1.4 s per iteration) and a
router stall 10 minutes after its last progress. The watchdog writes the
reason to ``stall.txt`` as a ``STALL`` line, ``flow/pnr.sh`` fails the seed's
route check with it, and ``flow/collect.py`` lists the seed under "Stopped in
place and route for want of progress" and fails the run, even when the release
rule holds on the other seeds. The 3-hour limit stays as the last resort. The
logs of run 20's four seeds and of its recovery image (450 iterations, at most
62 without a lower best) replayed through the watchdog raise no stall, and the
flow
tests play a normal log shaped on run 20, seed 2 (no stall), run 19's placer
and router stalls through ``flow/pnr.sh`` with a stand-in nextpnr that then
waits (each stopped and reported) and a silent router (stopped on the clock).
On a live nextpnr (the discriminator out of context) the watchdog passes with
these limits and stops nextpnr with limits of 5 iterations or 6 ms. The
annealing refinement after the static placer prints a line only every few
iterations and is not watched, and no full-size run has used the watchdog yet.

Each check of a seed leaves its verdict in ``checks.json`` in the seed's
folder, one entry per check with a pass or fail and a one-line reason.
``flow/pnr.sh`` writes it from the check's exit status and its report, so a
check that crashed, left an empty report or never ran counts as failed. The
checks are the route itself, hold (``flow/report.py``), the bitstream, the
floorplan regions, the clock crossings, the listing of late endpoints and the
routed clock checks. ``flow/collect.py`` reads these verdicts and the Fmax of
every clock, and the release rule holds only when seed 1 and at least one other
seed meet every clock and pass every check. Its summary has a table of the
verdicts and names every failed check with its reason. A seed without
``checks.json`` (stopped, not routed, or from a run before the file existed)
fails. The routed clock check is kept apart because it fails on every seed
until ``U`` is measured on the board (`Routed checks of the monitor and the
trainer`_). A failure there on any seed fails ``make full``, but does not take
the seed out of the release rule's count.

nextpnr checks hold on every register-to-register path, within a clock and
between clocks, with the routed clock arrival at each flop, and it prints the
failing paths only. The flow counts them (``flow/report.py``) and fails a run
that has any. ``flow/hold_selftest.sh`` (``make test`` and ``make full``)
places a planted pair of flops on a clock and on a copy of it delayed by four
LUTs, one path each way, and fails unless the check reports a violation. In
that planted pair nextpnr 0.11.1 reports the path launched by the late clock,
which in fact has extra hold margin, and not the path into the late clock,
which is the real hazard, because it applies the clock-to-clock delay of two
clocks from one driver with the wrong sign. The design has no clock made in
the fabric (every clock comes from the PLL, the CLKDIVF, the ECLKSYNCB, the
JTAG port or a pin on a global net), so the check only meets the skew of
global nets. It does not cover the IO registers and the ECLK gearing
(IDDRX2F, ODDRX1F and input flops packed into the IO cell), whose timing is
fixed in the IO cell. Those are budgeted in `I/O timing`_.

==================  ===========  ======  ======  ======  ======
Clock               Target, MHz  Seed 1  Seed 2  Seed 3  Seed 4
==================  ===========  ======  ======  ======  ======
``dsp_clk``         125          138.7   --      140.4   131.5
``sys_clk``         125          130.1   --      122.9   133.7
``ctl_clk``         50           60.8    --      66.2    61.8
``sdram_core_clk``  100          133.7   --      128.9   138.0
``rx_clk``          125          164.7   --      161.1   166.5
``jtck``            25           443.5   --      489.5   485.4
==================  ===========  ======  ======  ======  ======

These are the figures of run 14 (seed 2 not routed).

Each unit is also placed and routed alone at 166 MHz, a third above 125 MHz,
to leave room for the routing of the full device (133 MHz for the
``sdram_core_clk`` part of the trace unit and 67 MHz for ``ctl_clk``). The
figures are from run 14 (``make full``), on nextpnr's default seed. The capture is timed with fabric stand-ins for its IO primitives
(``flow/ooc.sh adc_capture``).

With the ring of the eye search the capture reached 152.6 MHz alone (``flow/ooc.sh
adc_capture 166`` on the tree after commit e54cbcb, which gives 183.4 MHz with
the same command). The late path was the training sequence's next-state
logic, eight LUTs from its timer to a state flop. The steps below were each
timed with the same command on nextpnr's default seed, and some also on seeds 2 and 3.

============================================================  =========  ============================================
Capture step                                                  Fmax, MHz  Worst path after the step
============================================================  =========  ============================================
Ring of the eye search                                        152.6      timer to a state flop, 8 LUTs
Sequence coded one-hot                                        177.4      candidates to the frame lane's offset, 7 LUTs
Wait flags a cycle ahead, frame offset for both grids         182.5      lane 0 candidates to the frame choice, 5 LUTs
Lane 0 offset registered (commit b0f96cf)                     207.7      lane 0 offset to the frame choice, 4 LUTs
Same tree, ``--seed 2``                                       196.6      to the frame choice, 5 LUTs
Same tree, ``--seed 3``                                       189.9      to the frame choice
Frame choice in three steps (commit d49f0d1)                  214.5      eye search ring head, 6 LUTs
Same tree, ``--seed 2``                                       209.9      eye search ring head, 6 LUTs
Four steps of one LUT each (commit ded1478)                   210.6      eye search ring head, 6 LUTs
Same tree, ``--seed 2``                                       189.3      eye search ring head, 6 LUTs
Same steps in a generate loop (commit 4edbd2e)                204.7      ring head's centre to ``eyes_found``
Same tree, ``--seed 2``                                       223.2      eye search to ``eyes_found``, 5 LUTs
============================================================  =========  ============================================

On the default seed the frame choice group arrived at 4.81 ns after commit
b0f96cf, 3.95 ns after commit d49f0d1 and 2.83 ns after commit ded1478
(``flow/ooc.sh adc_capture 166`` with ``--detailed-timing-report``, latest
arrival among the frame choice flops and their steps). In the synthesis of
the whole design (``flow/synth.sh qrd_top``) the three-step terms were up to
nine LUTs deep and the four steps are one LUT each. After commit ded1478 both
seeds are set by the eye search ring head, which the frame choice does not
touch, at 4.75 and 5.28 ns. Commit 4edbd2e only writes the per-grid steps as a
generate loop, which Icarus needs, and yet gives 204.7 and 223.2 MHz, so
placement alone moves this unit's figure by up to 18%. There the frame
choice group arrives at 3.43 and 2.80 ns.

========================  ============================  ===========
Unit                      Fmax, MHz                     Target, MHz
========================  ============================  ===========
``ddc_tone``              194.7                         166
``kernel_integrator``     189.0                         166
``discriminator``         242.7                         166
``dsp_shot_sequencer``    199.7                         166
``histogram_array``       173.1 (``sys_clk``)           166
``snapshot``              195.2, read port 189.1        166
``shot_control``          181.5                         166
``clock_monitor``         206.2                         166
``sequencer_link``        495.8                         166
``adc_capture``           204.7                         166
``host_front_end``        rx 184.9, sys 189.0,          166, 166, 67
                          ctl 86.5
``trace_unit``            dsp 235.8, sdram 154.6,       166, 133, 67
                          ctl 86.9
``register_core``         136.8                         67
``dsp_units_regs``        190.3                         67
``flash_controller``      109.4                         67
``phase_trainer``         285.7                         67
========================  ============================  ===========

The table is run 14's. Since then shot control has had its feature record
split off, an insertion stage and the margin levels. Out of context it reaches
184.2 MHz with the record part (185.8 MHz alone) and the link 375.4 MHz. The
margin adds 122 TRELLIS_COMB to shot control, against the same tree built with
``QRD_NO_MARGIN``, and 14 to the link, 136 of the 150 allowed (run record
"Shot control split and margin levels").
With the staggered tone pairs the downconverter, the kernel integrator and the
DSP sequencer were timed again with ``flow/ooc.sh`` (run record "Staggered tone
pairs"): ``ddc_tone`` 188.8 MHz with ``DELAY`` 0 and 189.8 MHz with 3,
``kernel_integrator`` 176.9 MHz (178.7 on seed 2) and ``dsp_shot_sequencer``
202.2 MHz. The kernel lost 292 flip-flops and the last pair's downconverter
gained 48.

Floorplan
=========

The LFE5U-85F has its multipliers and EBRs in rows that run across the whole
die, not in columns. nextpnr's chip database gives a grid of 127 x 96 tiles
with Y0 at the top, and the rows below. The remaining rows from Y2 to Y93 are logic,
123 tiles wide (X2 to X124), with 8 LUT4s and 8 flip-flops per tile.

=============  ==================  =============  ===============================================
Site           Rows                Sites per row  Columns
=============  ==================  =============  ===============================================
MULT18X18D     Y10, Y34, Y58       52             In pairs from X4/X5 to X118/X119, 28 left of
                                                  the centre clock column (X64 to X68) and 24
                                                  right of it
ALU54B         Y10, Y34, Y58       26             Between the pairs (X7, X11, ...)
DP16KD         Y22, Y46, Y70, Y82  52             X4 to X120, every second or third column
=============  ==================  =============  ===============================================

The pins fix the ends of the datapath (`Pins and banks`_). The ADC lanes enter
on the left edge from Y47 to Y92, the sequencer link leaves on the right edge
from Y71 to Y89, and the SDRAM (X6 to X121) and RGMII pins (X63 to X76) are on
the top edge. The samples therefore flow from left to right, and the
downconverters should sit near the lower left, where the lanes come in.

The unit sizes below are counted by hierarchy in the routed netlist of
full-size run 6, seed 1. A tone needs 6 multipliers (three adjacent pairs in one
row) and a qubit 8 (kernel and classifier, four pairs).

==================================  ========  ============  =====  ====  =================================
Unit                                LUT4      Flip-flops    EBR    Mult  Placed in run 6, seed 1
==================================  ========  ============  =====  ====  =================================
Downconverter (each of 8)           2,006     1,294         2      6     Tone 0 over X13 to X89
Kernel (each of 8)                  2,120     1,355         2      6     Qubit 0 over Y10 to Y64
Classifier (each of 8)              627       173           0      2     Multipliers up to 48 rows from
                                                                         the kernel's
Capture                             2,373     1,579         0      0     X2 to X100
Shot control and link               2,526     2,689         2      0     X67 to X123
Histograms                          5,198     3,586         65     0
Snapshot                            902       911           30     0
Host front end, fabric, JTAG        4,168     4,076         7      0
Trace unit and SDRAM controller     1,968     1,967         9      0
==================================  ========  ============  =====  ====  =================================

The two lower multiplier rows are the nearest to the ADC pins, but they hold
104 sites for 112 multipliers, so two qubits go to the top row. We give each
unit a run of consecutive multiplier sites and its EBRs in the memory row below
that multiplier row, inside its columns:

* tones 0 to 3 on row Y58 and tones 4 to 7 on row Y34, sites 4 to 27 from the
  left (X13 to X63), so the capture keeps the first columns;
* qubits 0 to 2 on row Y34 and qubits 3 to 5 on row Y58, sites 28 to 51
  (X69 to X119);
* qubits 6 and 7 on row Y10, sites 36 to 51 (X87 to X119), the end nearest to
  shot control.

The pre-place script ``flow/floorplan.py`` reads the rows from the chip
database and the cells from the packed design, and binds each unit's
multipliers and EBRs to its sites. nextpnr keeps bound cells where they are, so
the rest of each unit is drawn to its own multipliers. The script also draws a
box for each unit that spans the columns of its multipliers and grows up and
down from its row until the unit's LUTs fill 70% of it. The design fills 77% of
the device, so the boxes cannot be sparse, and those of neighbouring rows
overlap by a few rows. The capture, shot control with the link, and the host
front end with the trace unit have fixed boxes at their pins. The boxes are
listed in ``regions.tsv`` beside each placed design, and
``flow/check_regions.py`` fails a placement in which a bound multiplier or EBR
is outside its box or a unit has lost cells, and reports the share of each
unit's other cells inside its box.

=============  ======================================  =======  ===============  ========
Boxes          Columns                                 Rows     Cells each       LUT fill
=============  ======================================  =======  ===============  ========
tones 0 to 3   X12-24, X25-37, X39-51, X52-64          Y41-75   3,503 to 3,595   68-69%
tones 4 to 7   X12-24, X25-37, X39-51, X52-64          Y18-51   3,476 to 3,518   68-69%
qubits 0 to 2  X68-84, X86-102, X104-120               Y18-51   4,335 to 4,410   68-70%
qubits 3 to 5  X68-84, X86-102, X104-120               Y42-75   4,391 to 4,418   68-70%
qubits 6, 7    X86-102, X104-120                       Y2-35    4,392, 4,422     68-70%
capture        X2-11                                   Y26-93   4,219            52%
shot control   X100-124                                Y60-93   3,161            30%
host           X24-86                                  Y2-22    12,012           70%
=============  ======================================  =======  ===============  ========

The histograms, the snapshot, the sequencer, the register core and the other
small units have no region and fill the space left, mostly the band below Y75
and the right edge.

Shot control's feature record (``core.control.record``) has its own box, X76 to
X99 and Y62 to Y93, left of shot control's box at the right end of the band
below Y75 where the histograms sit, with the memory rows Y70 and Y82 for its 2
EBRs. Every late ``sys_clk``
path of the full-size runs 8 to 15 lay in shot control, whose cells the placer
spread over much of the die, and the record with its EBRs, its 264 feature
flops and its 352-bit output is the part whose partners (the result bundle,
the histograms and the feature packetizer) lie away from the link. Shot
control's box keeps the rest of the unit and the link. The record's box, like
the others, is a plan that ``flow/check_regions.py`` measures, and it has not
yet been placed in a full-size run. In the synthesized whole design the box
takes 1,385 cells, which fill 4.9% of its LUTs, and shot control's box takes
4,392.

Run 11 also bound each histogram's eight EBRs to neighbouring sites in the two
lowest memory rows and shot control's feature store inside its box. The
histograms came together, but shot control split into two clusters, one at its
box and one near the register core at the top left, and ``sys_clk`` fell from
123 to 129 MHz on run 10's routed seeds to 97 to 108 MHz. Those sites were taken out again, so the
histograms' EBRs are placed by nextpnr.

Placement with the floorplan
----------------------------

The boxes are not given to nextpnr as regions by default
(``FLOORPLAN_LOGIC_REGIONS=1`` does so), because neither placer of nextpnr
0.11.1 could finish with them. The static placer ignores regions in its global
placement and checks them only in its final legaliser. With the boxes as
regions its spreading stalled at 29% LUT overlap for more than 1,400
iterations, and it only legalises the logic below 10%. The heap placer stopped
with "Unable to find legal placement" on a carry chain, because its legaliser
searches a window around the cell's current place, at most half a region wide,
and discards every site outside the region. A carry chain then follows the
region of its named cells (its head and tail cells are unnamed), and the script
stops when a region holds fewer sites of a kind than its cells need, since the
static legaliser searches without end for such a cell. An early box for the
host above Y22 held no EBR and hung the legaliser in that way.

The run record "Floorplan 1" has the placements of the run 6 netlist on seed 1
unless named (placement only, no routing). In run 6 seeds 2 and 4 ended at
690,771 and 704,129 after logic legalisation.

=============================  ================  ==============  ==============  ===========  ============
Placement                      Time              HPWL after DSP  HPWL after      Final        Estimated
                                                 and EBR         logic           wirelength   dsp, sys MHz
                                                 legalise        legalise
=============================  ================  ==============  ==============  ===========  ============
Run 6, static, no floorplan    25 min            609,634 (+63%)  659,291         560,651      81.4, 88.1
Static, fixed sites            14 min 52 s       416,465 (+5%)   483,526         438,660      85.8, 84.2
Heap, fixed sites              18 min 6 s        (one step)      624,628         520,185      79.5, 82.7
Static, fixed sites, seed 2    17 min 31 s       418,402 (+5%)   488,546         433,499      79.4, 66.5
Static, fixed sites, seed 4    17 min 34 s       425,379 (+7%)   487,794         432,059      70.3, 97.2
Static, fixed sites, regions   stopped, 31 min   431,599 (+12%)  not reached
=============================  ================  ==============  ==============  ===========  ============

With fixed sites the static placer keeps each qubit's logic 67% to 85% inside
its box, the capture 69% and shot control 90%, but a tone only 7% to 18%. We
have not yet looked at where the rest of the tone logic goes. The estimates after placement are those nextpnr
prints before routing. In run 6 they were 35 to 40 MHz below the routed
figures, so they do not yet show whether the floorplan closes timing.

I/O timing
==========

The IO registers and the edge-clock gearing sit in the IO cells, outside the
timing analysis of nextpnr, so each external interface has a budget of its own
here. Figures marked (assumed) are not taken from a data sheet and must be
confirmed on the board.

==================  ==========================================  ===============================================
Interface           Budget                                      Figures
==================  ==========================================  ===============================================
ADC lanes           Bit time 2.0 ns at 500 Mb/s. Training       Eye at least 8 DELAYF taps at training. Drift
                    centres each lane and the frame lane on     between checks as in `ADC faults`_ (assumed
                    its own eye, so static skew between pins,   rate).
                    package and board drops out.
``adc_trigger``     Sampled like a data lane, slot 0 only.      Board rule in `Board assumptions`_.
``seq_trigger``     One ``sys_clk`` flop in the IO cell.        16 ns minimum high and low (interface
                    Levels last two periods, so one sample      specification).
                    meets setup and hold whatever the phase.
Sequencer link      ODDRX1F on ``sys_clk``, clock and data      Output skew within bank 3 at most 0.2 ns
                    from the same edge, bit time 4.0 ns. The    (assumed), so at least 1.8 ns of setup and of
                    receiver centres the clock by 90°.          hold at the receiver less its own window.
ADC SPI             12.5 MHz, launched on ``ctl_clk`` and        40 ns half period against a few ns of pad and
                    sampled a full ``ctl_clk`` period later.     board delay.
RGMII receive       IDDRX1F on ``rx_clk`` from the PCLK pin.    Data valid 1.0 ns before and after each
                    The PHY delays the clock by about 2 ns      ``rgmii_rxc`` edge (assumed, PHY internal delay
                    (internal delay mode), so each data edge    mode). The clock insertion to the IDDRX1F
                    sits between clock edges.                   against the data input delay is not analysed
                                                                and must stay within that 1.0 ns (assumed).
RGMII transmit      ODDRX1F on ``sys_clk`` for data, control    Data phase 4.0 ns less the edge time (1.2 ns,
                    and ``rgmii_txc``, so they change           fast slew) and the output skew of the bank
                    together at the pins. The PHY's internal    (0.5 ns) leaves 2.3 ns against the PHY's 1.0 ns
                    delay puts its sampling edge 2 ns into      setup and 1.0 ns hold (all assumed). With the
                    each data phase.                            slow slew (3.0 ns) only 0.5 ns would be left.
SDRAM               Commands and write data half a period       Setup and hold 4.0 ns at the part against
                    before the part's clock edge. Read data     ``tIS`` and ``tIH`` of 2.5 and 1.8 ns, derated
                    taken by the IO register three core         for the slow edges. Read word taken with 1.5 ns
                    cycles after the READ.                      setup and 0.5 ns hold under the stated delays
                                                                (`Pins and read timing`_, all assumed).
Flash SPI           12.5 MHz through USRMCLK, MISO taken a      80 ns against the part's clock-to-output and
                    whole SPI clock period after its launch     about 10 ns of pad and board delay.
                    edge.
PROGRAMN request    ``config_programn`` is pulled low once per  No timing. The device takes any low level
                    request and held until the device           longer than its minimum ``PROGRAMN`` pulse.
                    reconfigures.
==================  ==========================================  ===============================================

The 3.3 V outputs run at 8 mA, and the slew rate is chosen per interface from
the edge time each one leaves in its budget. The edge times below are for
10 to 90% of the swing into about 10 pF of trace and input load. They are
assumed (A), because no data sheet among the project's references gives them,
and must be confirmed on the board.

=================  ============  ==============  ==============================================
Output             Edge time     Output delay    Used on
=================  ============  ==============  ==============================================
LVCMOS33, 8 mA     3.0 ns (A)    3.5 to 5.5 ns   SDRAM (clock, command, address, masks, data),
slow                             (A)             PHY management, flash, ``config_programn``
LVCMOS33, 8 mA     1.2 ns (A)    1.0 ns less     ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
fast                             than slow (A)
=================  ============  ==============  ==============================================

RGMII transmit needs the fast edges. Its data phase is 4.0 ns, and a slow
3.0 ns edge with the bank's 0.5 ns of skew leaves 0.5 ns in which data and
control are settled, against the 2.0 ns that the PHY's setup and hold take
around its delayed clock. With fast edges 2.3 ns are left. Clock, data and
control use the same slew rate, so the PHY's clock and data edges move
together and only their skew counts.

The SDRAM keeps the slow edges, the clock included. Its AC figures are given
for a 1 ns input transition, and a slower one adds ``(tT - 1) / 2`` to ``tIS``
and ``tIH`` (assumed rule, because the part's table could not be read), so
the 3.0 ns edges raise them to 2.5 and 1.8 ns, well inside the 4.0 ns that
commands and write data have on either side of the clock. A fast
``sdram_clk`` would not help there, but it would reach the part 1.0 ns
earlier, and the read word would then end 0.5 ns before the input register
has finished holding it at the core edge three cycles after the READ
(`Pins and read timing`_). The PHY management, flash, ADC control and
``config_programn`` outputs run at 12.5 MHz or less, or are static.

Pins and banks
==============

=====  ======  =====  ============================================================================
Bank   Side    VCCIO  Signals
=====  ======  =====  ============================================================================
6      left    2.5 V  ADC DCO on PCLKT6_0, frame and 12 data pairs, ``adc_trigger``, LVDS inputs
                      with 100 Ω on-chip termination, 15 of 24 pairs
7      left    2.5 V  ADC SPI and reset (LVCMOS25), spare
3      right   2.5 V  Sequencer link, clock and five data pairs on true-LVDS A/B pairs,
                      ``seq_trigger``, 7 of 12 A/B pairs
2      right   2.5 V  Status LEDs (LVCMOS25), spare
0, 1   top     3.3 V  SDRAM (57 pins), RGMII (12 pins, ``rgmii_rxc`` on a PCLK pin), ``clk_50m``
                      on a GPLL input, 70 of 72 pins
4      bottom  3.3 V  ``phy_mdc``, ``phy_mdio``, ``phy_resetn``, ``phy_intn``, ``config_programn``
8      bottom  3.3 V  Configuration SPI flash
=====  ======  =====  ============================================================================

The package bonds 32, 40, 32, 48, 14, 48, 32 and 13 user I/O in banks 0, 1, 2,
3, 4, 6, 7 and 8. Bank 4 has no clock-capable pin in this package, so the RGMII
receive clock goes on the top side. ``config_programn`` takes a plain bank-4
pin rather than a spare of bank 8, because the bank-8 spares are configuration
pins that the device may drive while it configures, and a low there would
hold ``PROGRAMN`` down. The image drives it low or releases it, it has a weak
pull-up in the LPF besides the board's pull-up, and the board must wire it to
``PROGRAMN`` only.

``tools/pinplan.py`` assigns the pins from the Trellis package data, checks
bank, standard, pair and pin function for every port, and writes both the pin
plan (``constraints/pinplan.csv``) and the LPF (``constraints/qrd.lpf``).
``flow/check_constraints.sh`` fails when the committed files differ from its
output.
LVDS ports are named by their P pin. Link outputs are true-LVDS drivers
(3.5 mA) on A/B pairs. The 3.3 V outputs use 8 mA with the slow slew rate,
except the RGMII transmit pins, which need the fast one (`I/O timing`_). The
2.5 V LVCMOS outputs keep the default drive with the slow
slew rate, because the toolchain sets the drive only on 3.3 V pins, and run at
12.5 MHz at most. The 2.5 V inputs have no termination except the LVDS pairs
(100 Ω differential).

====================  ==============================================================  ======  ========  ===========
Port                  Pins (bit 0 first)                                              Bank    Standard  Drive
====================  ==============================================================  ======  ========  ===========
``clk_50m``           A2                                                              0       LVCMOS33  input
``adc_dco``           H2                                                              6       LVDS      input
``adc_fco``           H3                                                              6       LVDS      input
``adc_data``          K3, L2, K1, N1, P4, R4, V4, W4, T3, P2, V1, V3                  6       LVDS      input
``adc_trigger``       K2                                                              6       LVDS      input
``adc_spi_sclk``      J4                                                              7       LVCMOS25  default slow
``adc_spi_csn``       M4                                                              7       LVCMOS25  default slow
``adc_spi_mosi``      J6                                                              7       LVCMOS25  default slow
``adc_spi_miso``      K6                                                              7       LVCMOS25  input
``adc_resetn``        H4                                                              7       LVCMOS25  default slow
``seq_trigger``       V26                                                             3       LVDS      input
``link_clk``          V23                                                             3       LVDS      3.5 mA
``link_data``         P23, R23, W23, T24, P25                                         3       LVDS      3.5 mA
``led``               C23, C24, D23, D24                                              2       LVCMOS25  default slow
``sdram_clk``         B11                                                             0       LVCMOS33  8 mA slow
``sdram_cke``         C11                                                             0       LVCMOS33  8 mA slow
``sdram_csn``         A11                                                             0       LVCMOS33  8 mA slow
``sdram_rasn``        A10                                                             0       LVCMOS33  8 mA slow
``sdram_casn``        B10                                                             0       LVCMOS33  8 mA slow
``sdram_wen``         C10                                                             0       LVCMOS33  8 mA slow
``sdram_ba``          D10, E10                                                        0       LVCMOS33  8 mA slow
``sdram_addr``        C9, D9, D8, E8, C8, B8, A9, A8, A6, A5, B6, C6, D6              0       LVCMOS33  8 mA slow
``sdram_dqm``         E6, C5, D5, A4                                                  0       LVCMOS33  8 mA slow
``sdram_dq``          A14, A15, D16, E16, B16, C16, A16, A17, B17, C17, D17, E17,     1       LVCMOS33  8 mA slow
                      C18, D18, E19, D19, C19, B19, A18, A19, A21, A22, B21, C21,
                      D21, E21, C22, D22, A23, B23, A24, A25
``rgmii_rxc``         A12                                                             0       LVCMOS33  input
``rgmii_rx_ctl``      E11                                                             0       LVCMOS33  input
``rgmii_rxd``         D11, A13, E13, E14                                              0, 1    LVCMOS33  input
``rgmii_txc``         D13                                                             1       LVCMOS33  8 mA fast
``rgmii_tx_ctl``      D14                                                             1       LVCMOS33  8 mA fast
``rgmii_txd``         C13, C14, B13, B14                                              1       LVCMOS33  8 mA fast
``phy_mdc``           AA22                                                            4       LVCMOS33  8 mA slow
``phy_mdio``          AA23                                                            4       LVCMOS33  8 mA slow
``phy_resetn``        AB24                                                            4       LVCMOS33  8 mA slow
``phy_intn``          AA24                                                            4       LVCMOS33  input
``flash_csn``         AA2                                                             8       LVCMOS33  8 mA slow
``flash_mosi``        AE2                                                             8       LVCMOS33  8 mA slow
``flash_miso``        AD2                                                             8       LVCMOS33  input
``config_programn``   AB25                                                            4       LVCMOS33  8 mA slow, pull-up
====================  ==============================================================  ======  ========  ===========

``clk_50m`` sits on the upper-left PLL input (A2). The frame lane, the trigger
and data lane 0 take the other clock-capable pins of bank 6 (H3, K2, K3) as
ordinary LVDS inputs. Two SDRAM data bits use the upper-right PLL input pins
(A24, A25), which are free because that PLL is not used.

The pin plan carries two board rules, which `Board assumptions`_ repeats:
``adc_trigger`` edges within 500 ps of ``adc_data[0]`` at the pins, and a
pull-up of 4.7 kΩ or less on ``PROGRAMN``. The recovery image uses the same
pins and LPF.

Board assumptions
=================

These are assumed about the board and the parts around the FPGA.

* The sequencer's trigger is fanned out to two LVDS pairs (``adc_trigger`` in
  bank 6 and ``seq_trigger`` in bank 3) with matched delays.
* ``adc_trigger`` reaches its pin within 500 ps of data lane 0
  (``adc_data[0]``), because the capture samples it with that lane's delay tap
  and offset. The pin plan carries this as a board rule.
* The delay of any ADC lane against the DCO at the FPGA pins drifts by at most
  20 ps per ms (assumed, not measured), and one DELAYF step is between 20 and
  30 ps (assumed for the device, 25 ps nominal).
* The trigger and the readout tones are locked to the ADC's reference, and the
  trigger meets the pin window in the interface specification.
* The 50 MHz oscillator comes from a clock generator locked to the ADC's
  reference, so ``sys_clk`` and ``dsp_clk`` have the same frequency and a fixed
  phase while locked.
* The PHY adds the RGMII clock delays itself.
* The device's ``PROGRAMN`` pin has a pull-up of 4.7 kΩ or less on the board
  and is wired to ``config_programn`` (AB25) and to nothing else that drives
  it low while the image runs.
* The ADC sends DCO at 250 MHz DDR with data centre-aligned between DCO edges,
  2 bits per lane per sample, MSB first. Lane k (0 to 5) carries I bits
  ``2k+1`` then ``2k``, and lane ``6+k`` the same bits of Q. The frame lane is
  1 in slot 0 and 0 in slot 1.
* The ADC offers a user pattern as parts of its kind do (assumed register map).
  Register 0x05 selects the channels that later writes go to (bit 0 I, bit 1
  Q). User word n (0 to 3) of the selected channels keeps bits 7:0 at
  ``0x19 + 2n`` and bits 11:8 at ``0x1A + 2n``. Writing 0x08 to register 0x0D
  sends words 0, 1, 2, 3 repeatedly on each channel, and 0x00 returns normal
  data. The user pattern may start at any of its words. The registers keep their values until the ADC is reset. An SPI frame is
  24 bits, MSB first, bit 23 = 1 for a read, bits 22 to 8 the address and bits 7
  to 0 the data, mode 0.
* Every sample that the ADC starts 540 ns or more after CSB rises at the end
  of a write to register 0x0D is in the new mode, into the test pattern and
  back (assumed, the latest time that the capture's wait allows, derived in
  `ADC faults`_).
* The SDRAM is a 32-bit SDR part of 4 banks x 8,192 rows x 512 columns.
