=================================
Readout discriminator: interfaces
=================================

The image is seen from outside through its pins and a register bus. The pins
carry the ADC stream and the trigger in and the state word to the sequencer
out. The register bus reaches the settings, the two register banks, the status,
the counters, the histograms, the snapshot, the trace unit and the configuration
flash. The host reaches the bus over gigabit Ethernet (`Ethernet register
protocol`_), and the image sends the feature stream on the same link. The JTAG
port stays as a maintenance master (`JTAG access`_), and the top-level
testbench may drive a third master port directly (define ``QRD_HOST_BUS_PORT``).
Formats, the shot flow and timing are in the specification.

Top-level ports
===============

The same ports and pins serve the primary and the recovery image. LVDS pairs
are one port, named by the P side, and the inputs have 100 Ω differential
termination on chip. Pins are in the specification (Pins and banks). A pin
rule is what the board must give the pin beyond its bank and standard.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 14 5 22 22

   * - Port
     - Dir
     - Width
     - Standard
     - Bank
     - Pin rule
     - Use
   * - ``clk_50m``
     - in
     - 1
     - LVCMOS33
     - 0
     - GPLL input (A2)
     - PLL reference, 50 MHz
   * - ``adc_dco``
     - in
     - 1
     - LVDS, 100 Ω
     - 6
     - PCLKT6_0, feeds the edge clock
     - ADC data clock, 250 MHz DDR
   * - ``adc_fco``
     - in
     - 1
     - LVDS, 100 Ω
     - 6
     - Bank 6 pair
     - Frame lane
   * - ``adc_data``
     - in
     - 12
     - LVDS, 100 Ω
     - 6
     - Bank 6 pairs
     - Lanes 0 to 5 carry I, 6 to 11 carry Q
   * - ``adc_trigger``
     - in
     - 1
     - LVDS, 100 Ω
     - 6
     - Edges within 0.5 ns of ``adc_data[0]`` at the pins
     - Trigger copy, sample-exact
   * - ``adc_spi_sclk``, ``adc_spi_csn``, ``adc_spi_mosi``
     - out
     - 1 each
     - LVCMOS25, slow
     - 7
     - \-
     - ADC configuration
   * - ``adc_spi_miso``
     - in
     - 1
     - LVCMOS25
     - 7
     - \-
     - ADC configuration, not read by the image
   * - ``adc_resetn``
     - out
     - 1
     - LVCMOS25, slow
     - 7
     - \-
     - ADC reset, low until the PLL locks
   * - ``seq_trigger``
     - in
     - 1
     - LVDS, 100 Ω
     - 3
     - Matched in delay to ``adc_trigger``
     - Trigger copy for shot control
   * - ``link_clk``
     - out
     - 1
     - LVDS, 3.5 mA
     - 3
     - True-LVDS A/B pair
     - Forwarded link clock
   * - ``link_data``
     - out
     - 5
     - LVDS, 3.5 mA
     - 3
     - True-LVDS A/B pairs
     - Link lanes 0 to 4
   * - ``led``
     - out
     - 4
     - LVCMOS25, slow
     - 2
     - \-
     - [0] PLL locked, [1] ADC clock present, [2] ADC aligned, [3] heartbeat (about 1.5 Hz)
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_csn``
     - out
     - 1 each
     - LVCMOS33, 8 mA slow
     - 0
     - \-
     - SDRAM clock and control
   * - ``sdram_rasn``, ``sdram_casn``, ``sdram_wen``
     - out
     - 1 each
     - LVCMOS33, 8 mA slow
     - 0
     - \-
     - SDRAM command
   * - ``sdram_ba``, ``sdram_addr``, ``sdram_dqm``
     - out
     - 2, 13, 4
     - LVCMOS33, 8 mA slow
     - 0
     - \-
     - SDRAM address and byte masks
   * - ``sdram_dq``
     - inout
     - 32
     - LVCMOS33, 8 mA slow
     - 1
     - Bits 30 and 31 on the unused upper-right PLL inputs
     - SDRAM data
   * - ``rgmii_rxc``
     - in
     - 1
     - LVCMOS33
     - 0
     - PCLKT0_0
     - RGMII receive clock
   * - ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in
     - 1, 4
     - LVCMOS33
     - 0, 1
     - \-
     - RGMII receive, ``rgmii_rxd[2]`` and ``[3]`` in bank 1
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - out
     - 1, 1, 4
     - LVCMOS33, 8 mA fast
     - 1
     - Same slew rate on clock and data
     - RGMII transmit
   * - ``phy_mdc``, ``phy_resetn``
     - out
     - 1 each
     - LVCMOS33, 8 mA slow
     - 4
     - \-
     - PHY management clock and reset
   * - ``phy_mdio``
     - inout
     - 1
     - LVCMOS33, 8 mA slow
     - 4
     - \-
     - PHY management data
   * - ``phy_intn``
     - in
     - 1
     - LVCMOS33
     - 4
     - \-
     - PHY interrupt, read in ``PHY_CONTROL``
   * - ``flash_csn``, ``flash_mosi``
     - out
     - 1 each
     - LVCMOS33, 8 mA slow
     - 8
     - Configuration SPI pins
     - Configuration flash, clock through USRMCLK
   * - ``flash_miso``
     - in
     - 1
     - LVCMOS33
     - 8
     - Configuration SPI pin
     - Configuration flash
   * - ``config_programn``
     - out
     - 1
     - LVCMOS33, 8 mA slow, pull-up
     - 4
     - Wired to ``PROGRAMN`` only, board pull-up of 4.7 kΩ or less
     - Reconfiguration request, driven low or released

With ``QRD_HOST_BUS_PORT`` defined, for the top-level testbench only, the
top level also has the bus master ports ``host_bus_valid``, ``host_bus_write``,
``host_bus_addr``, ``host_bus_wdata``, ``host_bus_ready``, ``host_bus_error``
and ``host_bus_rdata``, with the widths and meaning of the register bus
signals (`Register bus`_). They have no pins.

The flash controller keeps ``flash_csn`` at 1 and the flash clock low between
commands.

RGMII and PHY management
------------------------

The Ethernet port runs 1000BASE-T only, over RGMII at 125 MHz with data on both
clock edges. On each edge of ``rgmii_rxc`` and ``rgmii_txc`` the rising edge
carries bits [3:0] of a byte and the control line the enable, and the falling
edge bits [7:4] and the enable XOR error. The image sends no error and treats
a received error as a bad frame.

``rgmii_txc`` leaves through an ODDRX1F on ``sys_clk`` like the data, so clock
and data change together at the pins. The receive inputs go through IDDRX1F
clocked by ``rgmii_rxc``. The PHY must add the RGMII clock delay in both
directions (its internal delay mode), so the board routes clock and data with
matched lengths and no added skew.

==================================  ==========  =========================================================
Pin rule                            Value       Reason
==================================  ==========  =========================================================
``rgmii_rxc``                       125 MHz     1000BASE-T, 10 and 100 Mb/s are not supported
``rgmii_rxc`` edge after the RX     about 2 ns  PHY internal delay, data centred on the clock edges
data and control change
TX data and control against         aligned     PHY internal delay centres its sampling
``txc``
Interframe gap sent, minimum        12 bytes    96 bit-times with ``rgmii_tx_ctl`` low
``phy_mdc``                         2.5 MHz     ``ctl_clk`` / 20, only during an MDIO transaction
``phy_resetn`` after PLL lock       10 ms low   Released once, again after a pulse from ``PHY_CONTROL``
==================================  ==========  =========================================================

``phy_mdc`` is 0 and ``phy_mdio`` is released between MDIO transactions.
A transaction is a clause 22 frame of 32 preamble ones, start 01, opcode (10
read, 01 write), PHY address, register address, turnaround and 16 data bits.
The image changes ``phy_mdio`` 200 ns after a rising edge of ``phy_mdc``, and
it samples read data at the rising edge, so the PHY may take up to 300 ns from
the rising edge to drive it. ``phy_intn`` is only readable in ``PHY_CONTROL``.

ADC lanes and trigger
=====================

Every ADC lane carries two bits per sample at 500 Mb/s, most significant bit
first. Lane k (0 to 5) carries I bits ``2k+1`` then ``2k``, and lane ``6+k``
the same bits of Q. The first bit of each sample is slot 0. The frame lane is 1
in slot 0 and 0 in slot 1, so an aligned frame lane reads 1, 0, 1, 0 in each
``dsp_clk`` cycle. Data and frame change midway between DCO edges. The
capture trains a DELAYF per lane and a bit offset of 0 to 7 against the ADC's
user pattern, which gives every data lane a sequence of its own (table below),
and it puts data lanes up to 3 bit-times apart on one sample grid. The
specification (ADC faults) gives the training and the periodic check.

The ADC SPI master loads four user words per channel after each ADC reset and
then writes only the test mode register. Registers, codes and the time a test
mode write takes to reach the ADC's outputs are assumed about the part
(specification, Board assumptions).

=======  ============================  ==============================
Channel  User words 0, 1, 2, 3         Written to
=======  ============================  ==============================
I        0x000, 0xE00, 0xBA5, 0xFDD    0x19 to 0x20 with 0x05 = 0x01
Q        0x101, 0x955, 0xAA5, 0xFDF    0x19 to 0x20 with 0x05 = 0x02
=======  ============================  ==============================

Word n keeps bits 7:0 at ``0x19 + 2n`` and bits 11:8 at ``0x1A + 2n``. Writing
0x08 to 0x0D sends words 0, 1, 2, 3 repeatedly on both channels, and 0x00
returns normal data. Over one pattern period data lane 0 then reads 0, 0, 0,
0, 0, 1, 0, 1 and lane 5 reads 0, 0, 1, 1, 1, 0, 1, 1. No lane's sequence is
a rotation of its own, of another lane's or of another lane's complement.

``adc_trigger`` is sampled with data lane 0's trained delay tap and bit offset,
so the trigger always lands on the data's sample grid. Only slot-0 bits are used. The
trigger sample is the first sample whose slot-0 bit is high while the previous
sample's slot-0 bit was low, so a rise in slot 1 of sample ``n`` counts at
sample ``n + 1``.

====================================================  =============  ============================
Trigger requirement at the pins                       Value          Reason
====================================================  =============  ============================
``adc_trigger`` transitions, against ``adc_data[0]``  within 0.5 ns  Sampled at lane 0's tap
``adc_trigger`` and ``seq_trigger`` high, minimum     16 ns          Seen by the ``sys_clk`` flop
Both copies low between pulses, minimum               16 ns          Seen by the ``sys_clk`` flop
Rising edges of consecutive triggers, minimum apart   72 ns          Closer ones are not answered valid
Skew between the two copies, maximum                  4 ns           Matched fan-out
====================================================  =============  ============================

The first row is a board rule of the pin plan, which also puts both pairs in
bank 6. In simulation, data lane 0 arriving 1,000 ps early against the trigger
sent a wrong state as valid, and at 500 ps, the edge of the rule, every case
run with it passes. The high and low minimums keep every level for two ``sys_clk``
periods, so the ``seq_trigger`` flop sees each level at least once with its
setup and hold met. A trigger less than 4 ``sys_clk`` cycles (32 ns) after the
previous accepted one is discarded by shot control, gets no frame, is counted
as an overrun and is flagged in the next frame. The DSP side drops a trigger
less than 18 samples (72 ns) after the previous trigger edge, so a trigger 32
to 71 ns after the previous one gets a frame with every qubit invalid and
counts two pairing errors (the trigger and its descriptor). Near either limit
the two sides may disagree only in a way that gives pairing errors and invalid
shots, never a shifted window.

``seq_trigger`` is not timed against any pin clock. While the board's clock
generator is locked to the ADC reference its edges arrive at a fixed phase to
the ADC's bit grid. After every PLL lock the phase trainer puts the ``sys_clk``
rising edge 2 ns (8 PLL steps of 250 ps, to within one step) after a
``dsp_clk`` rising edge, which at the pins is the middle of a trigger bit, so
the ``seq_trigger`` edges stay 1 ns clear of the input flop and ``T_trig``
follows each trigger by the same number of cycles after every lock. The
routed difference between the trigger's pin-to-flop delay and the two clock
networks moves this point. It has not been taken from a routed design yet,
and ``TARGET_STEPS`` of the trainer is where it would be corrected.

Sequencer link
==============

The link has a forwarded clock and five data lanes on ``sys_clk`` through
ODDRX1F, so each lane sends two bit-times per cycle (D0 first), 4 ns each. A
frame is 4 cycles, bit-times b = 0 to 7, where bit-time b is sent in frame
cycle ``b >> 1`` and half ``b & 1``. ``link_clk`` is sent with D0 = 1 and
D1 = 0, a 125 MHz clock whose rising edge starts every even bit-time,
edge-aligned with the data. The receiver centres it with its own 90° shift.

=====  =========  =========  ===========  ===========  =========  =========  ===========  ===========
Lane   b0         b1         b2           b3           b4         b5         b6           b7
=====  =========  =========  ===========  ===========  =========  =========  ===========  ===========
0      start (1)  overrun    shot [3]     shot [2]     shot [1]   shot [0]   0            parity
1 + j  S(2j) [1]  S(2j) [0]  S(2j+1) [1]  S(2j+1) [0]  M(2j) [1]  M(2j) [0]  M(2j+1) [1]  M(2j+1) [0]
=====  =========  =========  ===========  ===========  =========  =========  ===========  ===========

S(q) is the state of qubit q and M(q) its margin level (0 to 3), with j = 0 to
3, so lanes 1 to 4 carry qubits 0 and 1, 2 and 3, 4 and 5, and 6 and 7. An
invalid answer sends every M(q) as 0, and so does a valid one whose levels did
not reach shot control by ``T_ans`` (specification, Margin levels). Parity
(b7 of lane 0) makes the number of ones in the 40-bit frame even. The state
bits end with bit-time 3.

Between frames every data lane is 0 and ``link_clk`` keeps running. Frames may
follow each other with no idle cycle, and the receiver finds each one by its
start bit. The overrun flag is 1 if a trigger was discarded since the previous
frame. The shot field is the low four bits of the shot number, which lets the
sequencer check the order of answers.

For example, shot 5 with qubits 0 to 7 in states 0, 1, 2, 0, 1, 1, 0, 2 (state
word 0x8524), no overrun and every margin level 0 sends the frame below. It
has 8 ones before parity, so the parity bit is 0. With levels 3 and 2 on qubits
0 and 1 and 0 on the others (levels word 0x000B), lane 1 carries 1, 1, 1, 0 in
b4 to b7. That makes 11 ones before parity, so the parity bit is 1 instead.

===============  ==  ==  ==  ==  ==  ==  ==  ==
Lane             b0  b1  b2  b3  b4  b5  b6  b7
===============  ==  ==  ==  ==  ==  ==  ==  ==
0                1   0   0   1   0   1   0   0
1 (qubits 0, 1)  0   0   0   1   0   0   0   0
2 (qubits 2, 3)  1   0   0   0   0   0   0   0
3 (qubits 4, 5)  0   1   0   1   0   0   0   0
4 (qubits 6, 7)  0   0   1   0   0   0   0   0
===============  ==  ==  ==  ==  ==  ==  ==  ==

An answer leaves in cycle ``T_ans = T_trig + ANSWER_LATENCY[bank]``, when its
first cycle reaches the ODDR inputs, for ``ANSWER_LATENCY`` of 4 or more. A
smaller value is stored as written, and the frame leaves in ``T_trig + 4``.
Every accepted trigger gets exactly one frame, in trigger order, and an invalid
shot sends state 3 for every qubit. A frame whose first cycle has reached the
ODDR inputs when ``rst_sys`` asserts goes out whole with its levels, and its
feature record is sent as well. Every other shot pending at the reset gets
neither a frame nor a record, so the host and the sequencer see the same shots.

Margin level example
--------------------

A level takes the discriminator's scores, picks the two candidates of the
state, keeps the smaller as the margin m and counts the thresholds that its
coarse value u reaches. Take qubit 0 with thresholds 54, 89, 118 and qubit 2
with 47, 86, 130 (values of the range that the margin fidelity run trains):

=====  ============  ===========  =====  ==================================  ===========  ===  ==========  =====
Qubit  g1            g2           State  Candidates x, y                     m            u    T1 T2 T3    Level
=====  ============  ===========  =====  ==================================  ===========  ===  ==========  =====
0      -120,000,000  -30,000,000  0      ``~g1`` = 119,999,999,              119,999,999  114  54 89 118   2
                                         ``~s`` = 149,999,999
2      95,000,000    61,000,000   2      ``g2`` = 61,000,000,                61,000,000   58   47 86 130   1
                                         ``s`` = 156,000,000
=====  ============  ===========  =====  ==================================  ===========  ===  ==========  =====

For qubit 0, u = floor(119,999,999 / 2^20) = 114 reaches 54 and 89 but not
118. Suppose the other qubits of the shot of the frame example above give
levels 0, 3, 3, 1, 0 and 3 (qubits 1, 3, 4, 5, 6, 7), so the levels word is
0xC7D2. The state bits and the early part of lane 0 are those of that example
and hold 8 ones, the levels add 9, so the parity bit is now 1:

===============  ==  ==  ==  ==  ==  ==  ==  ==
Lane             b0  b1  b2  b3  b4  b5  b6  b7
===============  ==  ==  ==  ==  ==  ==  ==  ==
0                1   0   0   1   0   1   0   1
1 (qubits 0, 1)  0   0   0   1   1   0   0   0
2 (qubits 2, 3)  1   0   0   0   0   1   1   1
3 (qubits 4, 5)  0   1   0   1   1   1   0   1
4 (qubits 6, 7)  0   0   1   0   0   0   1   1
===============  ==  ==  ==  ==  ==  ==  ==  ==

The shot's feature record carries the same word in word 2 [15:0]: an untraced
shot has word 2 = 0x0000C7D2. Had the shot been answered invalid, every state
would be 3 and every level 0.

Configuration flash
===================

After configuration the flash controller owns the configuration flash, a
128 Mbit SPI NOR part (Winbond W25Q128JV, data sheet "W25Q128JV 3V 128M-bit
Serial Flash Memory with Dual/Quad SPI"). The flash clock leaves through the
USRMCLK primitive on the dedicated configuration clock pin, and ``flash_csn``,
``flash_mosi`` and ``flash_miso`` are the bank-8 pins. The controller speaks
single-bit SPI mode 0 at ``ctl_clk / 4`` and uses only the commands below, with
their codes from the data sheet's instruction set table.

======  ==================  ========================================================================
Code    Command             Use
======  ==================  ========================================================================
0x03    Read Data           Read and verify, 24-bit address, then data bytes
0x02    Page Program        Program 1 to 256 bytes inside one 256-byte page
0x20    Sector Erase        4 KB sector holding the address
0xD8    Block Erase (64KB)  64 KB block holding the address
0x06    Write Enable        Sent in its own frame before every erase and program
0x05    Read Status Reg. 1  Busy poll: status bytes are read in one frame until bit 0 (BUSY) is 0
0x9F    JEDEC ID            Manufacturer, memory type and capacity bytes
======  ==================  ========================================================================

Each frame lowers ``flash_csn``, sends the code, the address (most significant
byte first, for the codes that take one) and the data, every byte most
significant bit first and with no gap between bytes, and raises ``flash_csn``.
The timing at the FPGA side of the pins is set in whole ``ctl_clk`` cycles of
20 ns:

=================================================  ========================
Quantity                                           Value
=================================================  ========================
Clock period, high and low                         80 ns (12.5 MHz), 40, 40
``flash_mosi`` changes                             with the clock's fall
``flash_mosi`` setup and hold to the clock's rise  40 ns, 40 ns
``flash_miso`` taken                               at the next clock fall
``flash_csn`` fall to the first clock rise         40 ns
Last clock fall to ``flash_csn`` rise              20 ns
Last clock rise to ``flash_csn`` rise              60 ns
``flash_csn`` high between frames                  at least 80 ns
=================================================  ========================

These are well inside the data sheet's limits, which allow Read Data at up to
50 MHz, 5 ns of chip-select setup and hold around the clock and 50 ns of
``flash_csn`` high after a command.

The flash puts a data bit out after a clock fall and the controller takes it
with the ``ctl_clk`` edge that makes the next fall, so the bit has a whole
clock period (80 ns) to cross the pins and the USRMCLK path, and the flash's
own output hold is not needed. The clock idles low with ``flash_csn`` high.

In simulation the USRMCLK model drives a net named ``cclk`` inside the
instance (``flash_clock.cclk`` in ``qrd_top``), which a testbench takes as the
flash clock because the configuration clock pin is not a port of the design.

Recovery image
==============

The golden image of the flash is a recovery image (``qrd_recovery``). It has
the ports and pins of ``qrd_top`` and keeps only what the host needs to
rewrite the primary and start it: the PLL with its domain resets, the
Ethernet host front end with the register protocol, ARP and ICMP, the JTAG
bridge, the bus fabric and the flash controller. It does not capture, decide
or stream anything, and it never sends a link frame.

The register map is that of the primary, but only these addresses answer:

======================  ===================================================================
Address                 In the recovery image
======================  ===================================================================
0x000020                ``STREAM_CONTROL``, as in the primary. The stream sends no record.
0x000040 to 0x00004F    Host front end: addresses, ``PHY_CONTROL`` and counters, as in the
                        primary
0x000050 to 0x000057    Flash registers, with ``FLASH_IMAGE_ID`` = 0x51524481
0x000100 to 0x00013F    Flash page buffer
======================  ===================================================================

Every other access ends with ``bus_error`` and read data 0, one ``ctl_clk``
cycle after the fabric passes it on, so the master sees it two cycles after it
is taken, as for an unmapped address. That includes ``ID``, ``STATUS``,
``RESET_CONTROL`` and the rest of 0x00 to 0x1F, 0x21 to 0x2F, the DSP units
at 0x30 to 0x3F, the trace statistics at 0x60 to 0x6F, both banks and the
kernel weights, and every address that is unmapped in the primary too. A read
of ``ID`` that fails is therefore a second sign, beside ``FLASH_IMAGE_ID[7]``,
that the recovery image runs. Bulk reads (trace, snapshot, histogram) are
answered with status 1 and no data. There is no ``RESET_CONTROL``, so the
domains are reset only by the PLL lock.

The pins of the absent units are held at these levels from configuration on:

=============================================  ==============================================
Pins                                           Level
=============================================  ==============================================
``adc_resetn``                                 0, the ADC is held in reset
``adc_spi_sclk``, ``adc_spi_mosi``             0
``adc_spi_csn``                                1
``link_clk``, ``link_data``                    LVDS 0, no clock and no frame
``sdram_clk``, ``sdram_cke``                   0, the SDRAM clock is stopped with CKE low
``sdram_csn``, ``sdram_rasn``                  1, command inhibit
``sdram_casn``, ``sdram_wen``                  1
``sdram_ba``, ``sdram_addr``                   0
``sdram_dqm``                                  1 (0xF)
``sdram_dq``                                   not driven
``led``                                        [0] PLL locked, [1] and [2] 0, [3] heartbeat
                                               as in the primary
=============================================  ==============================================

The Ethernet pins, ``phy_mdc``, ``phy_mdio``, ``phy_resetn`` (10 ms low after
PLL lock) and the flash pins behave as in the primary, and ``config_programn``
is pulled low only after a ``FLASH_RECONFIGURE`` request. The sequencer sees
neither a link clock nor a start bit while the recovery image runs, so it can
tell the board is not deciding shots.

Register bus
============

Every register is reached over one bus on ``ctl_clk``, through the bus fabric
(`Masters and slaves`_). The master raises ``bus_valid`` with ``bus_write``,
``bus_addr`` and, for a write, ``bus_wdata``, and holds them until it sees
``bus_ready`` for one cycle. That cycle completes the request with
``bus_error`` and, for a read, ``bus_rdata``. The next request may start in the
cycle after ``bus_ready``.

=============  ===  =====  =======================================================
Signal         Dir  Width  Meaning
=============  ===  =====  =======================================================
``bus_valid``  in   1      Request present
``bus_write``  in   1      1 for a write
``bus_addr``   in   24     Word address
``bus_wdata``  in   32     Write data
``bus_ready``  out  1      Completes the request, one cycle
``bus_error``  out  1      With ``bus_ready``: refused, nothing changed
``bus_rdata``  out  32     With ``bus_ready``: read data, 0 on an error or a write
=============  ===  =====  =======================================================

Each slave answers a number of cycles after ``bus_valid`` reaches it, as
below, and the master sees the answer one cycle later. Several accesses wait
for the logic behind them, so the master must not rely on a fixed latency.

=========================  ==========================  ==================================================
Slave                      ``bus_ready`` after         Accesses that wait longer
                           ``bus_valid``, cycles
=========================  ==========================  ==================================================
Register core              3                           A bank write while its settings channel is busy, a
                                                       write of 0x21 to 0x25 while the sys channel is busy
                                                       or a swap forward is waiting, and a
                                                       ``RESET_CONTROL`` write with bit 2 set until both
                                                       channels and any swap forward are idle
Host front end             2                           None
DSP units                  2                           Histogram bins, ``HISTOGRAM_CLEAR`` writes and
                                                       reads of 0x39 and 0x3A wait for the answer from
                                                       ``sys_clk``, ``SNAPSHOT_CONTROL`` writes for the
                                                       new state (`Snapshot`_), and sample reads for the
                                                       snapshot buffer
Flash controller           2                           None
Trace unit statistics      1                           None
Fabric, unmapped address   1                           None
=========================  ==========================  ==================================================

A request is refused with ``bus_error`` for an unmapped address, a write to a
read-only register, a read of a kernel weight, an access that needs a domain
in reset, and the further cases given with each register. A refused request
changes nothing, except a refused flash command (`Flash registers`_). A read
of a write-only register (``RESET_CONTROL``, ``TRACE_START``,
``HISTOGRAM_CLEAR``) completes and returns 0. Unused bits read as 0 and are
ignored on write.

Masters and slaves
------------------

The bus fabric (``bus_fabric``, ``ctl_clk``) takes requests from up to three
masters and passes each to one slave by its address. The masters are, highest
priority first, the Ethernet host engine, the JTAG bridge and, in testbench
builds with ``QRD_HOST_BUS_PORT``, the top-level bus port. When the fabric is
idle it takes the highest-priority master with ``bus_valid`` high and passes
its request to the slave in the same cycle. The slave's ``bus_ready``,
``bus_error`` and ``bus_rdata`` are registered in the fabric, so the master sees
them one cycle after the slave gave them, and every access takes exactly one
cycle more than it would with the master on the slave alone. A register core
access therefore normally completes at the master four cycles after
``bus_valid`` rises, and a flash access three cycles after. The master holds
its request until it sees ``bus_ready``, as on a slave alone, but the fabric is
free from the cycle in which the slave answered, so another master can be
granted in the cycle in which the first one takes its response. One access is
in flight at a time.

Every master sees the same response timing: the Ethernet host engine, the JTAG
bridge and the testbench's bus port. A ``RESET_CONTROL`` write is answered by
the register core together with its request to the pulse generator, which
starts the pulse two cycles later, so the master of a write that resets ctl
sees the write complete in the cycle before ``rst_ctl`` asserts.

=====================  =======================================================
Word addresses         Slave
=====================  =======================================================
0x000000 to 0x00001F   register core
0x000020               host front end (``STREAM_CONTROL``)
0x000021 to 0x00002F   register core (trace request registers)
0x000030 to 0x00003F   snapshot and histogram control
0x000040 to 0x00004F   host front end (addresses, PHY, counters)
0x000050 to 0x00005F   flash controller
0x000060 to 0x00006F   trace and SDRAM statistics
0x000100 to 0x00013F   flash page buffer
0x100000 to 0x11FFFF   register core (banks)
0x200000 to 0x207FFF   histogram bins
0x300000 to 0x304FFF   snapshot samples
anything else          error, seen by the master two cycles after it is taken
=====================  =======================================================

Every slave answers every access. A slave that is not built answers every
access with an error.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Two masters raise ``bus_valid`` in the same cycle
     - The higher-priority master goes first, and the other waits until the
       first access has completed.
   * - Two masters access one register
     - Each access is whole. The order between masters is free, and each
       master reads back its own write only if no other master wrote the
       register in between. There is no lock, so a read-modify-write by one
       master can lose a write by another.
   * - One Ethernet request with several operations while JTAG is active
     - Another master's access may fall between two operations of the
       request. The request's operations still run in their order.
   * - The Ethernet host engine and JTAG both write ``STREAM_CONTROL``
     - The last write wins. Only an Ethernet write of a 1 changes the stream
       destination (`Feature stream`_).
   * - ``rst_ctl`` while an access is in flight
     - The fabric, every slave on ``ctl_clk`` and the bus side of both
       masters are reset, and the access gets no answer. Whether a write
       was applied depends on the slave (`Register map`_). An Ethernet
       request keeps status 2 for it, and a JTAG request shows done with
       error once the reset has ended, so the host sends it again.
   * - Access in the first cycle after ``rst_ctl`` ends
     - Taken. The fabric, the masters and the slaves leave reset on the
       same ``ctl_clk`` edge. For the first few cycles the DSP units'
       slave refuses the snapshot registers and samples, and the trace
       unit its SDRAM counters, because both start from "in reset" until
       they have sampled the other domain. The register core refuses bank
       writes, ``SWAP`` and ``TRACE_STATUS`` until a fresh bank status has
       arrived.
   * - Access in the cycle after a ``RESET_CONTROL`` write is answered
     - May still be served as before the reset. Later accesses that need
       the domain are refused until it has left reset.

The host engine raises a request whenever it has an operation ready, so a
JTAG request waits at most for one Ethernet access, not for a whole
request.

JTAG access
-----------

The JTAG port's ER1 instruction masters the bus for maintenance
(``jtag_bridge``, ``jtck``), for example when the Ethernet link is down. The
host loads ER1 (0x32 in the device's 8-bit instruction register) and shifts a
64-bit word into it, least significant bit first, with TCK up to 25 MHz.
Update-DR hands a word with go set to ``ctl_clk``, which runs one bus access,
and the next Capture-DR of ER1 returns the response. A scan with go clear only
reads the response, so the host polls until done is set. A request sent
before the previous one shows done is ignored, so every request that is taken
shows done exactly once, and its response belongs to it.

An access that the fabric has taken when ``rst_ctl`` asserts is cut. Once the
reset has ended it shows done with error set, and the host sends it again
(whether a cut write was applied depends on the slave). A request whose
Update-DR falls while ``rst_ctl`` is asserted, or while ``ctl_clk`` is stopped
by a PLL unlock, runs when the reset ends and then shows done. A host that sent
it again in the meantime has had the repeat ignored. A ``RESET_CONTROL`` write
with the ctl bit through JTAG completes and shows done, because the reset
starts after its answer.

=======  ====================  =====================================
Bits     Shifted in (request)  Captured (response)
=======  ====================  =====================================
[63]     go                    done (the last request has completed)
[62]     write                 error
[61:56]  ignored               0
[55:32]  word address          0
[31:0]   write data            read data
=======  ====================  =====================================

Register map
============

Global registers
----------------

====================  ====================  ======  ==========  ======  =================================================================
Address               Name                  Access  Reset       Domain  Fields
====================  ====================  ======  ==========  ======  =================================================================
0x000000              ``ID``                RO      0x51524401  ctl     [31:8] 0x515244, [7] 0, [6:0] version 1
0x000001              ``STATUS``            RO      \-          ctl     [0] ADC aligned, [1] ADC clock lost, [2] DSP in reset, [3] active
                                                                        bank, [4] swap pending (from the ``SWAP`` write until it is
                                                                        applied), [5] old bank draining, [6] training, [7] ``sys_clk``
                                                                        phase trained since the last PLL lock
0x000002              ``CONTROL``           RW      0x00000002  ctl     [0] retrain (write 1, reads 0), [1] pattern check enable. A
                                                                        retrain request made during a pattern check or a training is
                                                                        kept until the next training starts, at the latest when the
                                                                        check or the training ends.
0x000003              ``SWAP``              RW      0           sys     Write: [0] target bank, requests a swap. Read: [0] active bank,
                                                                        [1] pending, [2] draining, [3] held (a trigger came and could
                                                                        not take the pending swap), [15:8] completed swaps
0x000004              ``RESET_CONTROL``     WO      0           ctl     [0] dsp, [1] sys, [2] ctl, [3] sdram, [4] rx, [5] tx. Each set bit
                                                                        pulses that domain's reset for 64 ``ctl_clk`` cycles. Reads
                                                                        return 0.
0x000005              ``PATTERN_INTERVAL``  RW      125000      ctl     ``dsp_clk`` cycles between pattern checks, 0 for never. At most
                                                                        498,000 for the drift bound of the specification (a larger
                                                                        value is refused)
0x000010 to 0x00001D  counters              RO      0           below   32 bits each, saturating
====================  ====================  ======  ==========  ======  =================================================================

========  ======================  ======  ================================================================
Address   Counter                 Domain  Counts
========  ======================  ======  ================================================================
0x000010  triggers                sys     Accepted triggers
0x000011  valid answers           sys     Frames sent with states from a valid result
0x000012  invalid answers         sys     Frames sent with every qubit invalid
0x000013  late results            sys     Results dropped because their frame was already decided
                                          (``T_ans - 1``)
0x000014  stale results           sys     Results for a shot number not pending, and second results
0x000015  pairing errors          dsp     Triggers discarded (closer than 18 samples or queue full),
                                          triggers and descriptors left unpaired, and shots whose NCO load
                                          time had passed
0x000016  spacing errors          dsp     Shots invalid by the spacing rule
0x000017  overruns                sys     Triggers discarded (closer than 4 cycles or table full)
0x000018  retrains                ctl     Retrainings after a frame error, a failed pattern check or a
                                          host request
0x000019  frame errors            ctl     Frame lane errors
0x00001A  clock losses            sys     ADC clock losses declared. After every PLL lock the clock
                                          monitor starts in the lost state, which counts as one loss.
0x00001B  stalls                  sys     ADC clock stalls (holes of one or more ``dsp_clk`` cycles)
0x00001C  pattern check failures  ctl     Pattern checks that found a mismatch at the trained taps or at
                                          a guard position
0x00001D  traces without a slot   sys     Traced shots that found the slot ring full
========  ======================  ======  ================================================================

Addresses 0x06 to 0x0F and 0x1E to 0x1F are unmapped. ``CONTROL`` and
``PATTERN_INTERVAL`` return to their reset values with ``rst_ctl``. ``STATUS``
and the state fields of ``SWAP`` are taken from the other domains at every read
and have no reset of their own. The state fields show a swap within 0.5 µs of
the trigger that applies it.

Counters count from 0 after their domain's reset. The capture's three counters
count on ``ctl_clk`` from toggles that no reset touches, so a DSP reset, a sys
reset or a clock loss leaves them as they were, and they read normally in the
first cycle after such a reset ends. A read of a dsp or sys counter is refused
from the moment its domain's reset is seen, and never returns a value taken
while the reset was clearing the count. Once no shot is pending, the valid and
invalid answers add up to the triggers. Results that arrive while ``rst_dsp``
is asserted, or in the 4 ``sys_clk`` cycles after, are dropped and not
counted.

Bank registers
--------------

There are two banks. Bank b starts at word address ``0x100000 + b * 0x10000``.
Every bank register is kept in the register core (for reads) and, in flops
without reset, on the side that uses it.

========================  ==============================================  =========================  ======  =========
Offset                    Name                                            Width                      Access  Used on
========================  ==============================================  =========================  ======  =========
0x0000 + t                ``FTW`` of tone t (0 to 7)                      32, unsigned               RW      dsp
0x0008 + t                ``POFF`` of tone t                              32, unsigned               RW      dsp
0x0010                    ``WINDOW_DELAY``                                16, samples                RW      dsp
0x0011                    ``WINDOW_LENGTH``                               7, 1 to 64                 RW      dsp
0x0012                    ``ANSWER_LATENCY``                              16, ``sys_clk`` cycles     RW      sys
0x0018 + q                ``FEATURE_SHIFT`` of qubit q                    5                          RW      dsp
0x0020 + 8q + 0 to 5      ``A1``, ``B1``, ``C1``, ``A2``, ``B2``, ``C2``  16, 16, 32, 16, 16, 32     RW      dsp
0x0080 + 4q + k - 1       ``T1``, ``T2``, ``T3`` of qubit q (k = 1 to 3)  8, units of 2^20           RW      dsp
0x1000 + 0x200q + 8m + t  kernel weight, qubit q, sample m, tone t        ``{re[31:16], im[15:0]}``  WO      dsp (EBR)
========================  ==============================================  =========================  ======  =========

Offsets 0x0013 to 0x0017, entries 6 and 7 of each coefficient group,
0x0060 to 0x007F, entry 3 of each threshold group (0x0083, 0x0087 and so on),
0x00A0 to 0x0FFF and 0x2000 to 0xFFFF are unmapped. The thresholds of the
confidence margin (specification, Confidence margin) follow the rules of the
other bank registers: they are written in the bank not in use and swapped with
it. A threshold of 0, the power-up value, is never reached, so a bank whose
thresholds were never written sends every level as 0. Bank registers power up as 0 and no reset changes them. Each keeps
only its width and reads back with zeros above it (signed fields are not
sign-extended). A ``WINDOW_LENGTH`` write outside 1 to 64 is refused, and the
DSP sequencer takes the power-up value 0 as 1.

Settings reach their users by a four-phase handshake of address and data, one
channel from ``ctl_clk`` to ``dsp_clk`` and one to ``sys_clk``
(``ANSWER_LATENCY`` and swap requests). A write is answered when its transfer
starts, and the ctl copy is updated then, so a read that follows returns the
new value at once. A second write to the same side waits on the bus until the
first transfer has completed, about 3 cycles of each clock each way. Kernel
weights are written straight into the dual-clock EBRs of the kernel
integrators. Bank reads come from the ctl copy and never fail.

Trace request registers
-----------------------

The register core holds the trace request registers and sends every write of
0x21 to 0x25 to shot control on the sys settings channel, in order, so a
``TRACE_START`` always finds the request registers written before it. Like the
banks they are configuration state: no reset changes them on either side.
``STREAM_CONTROL`` (0x20) belongs to the host front end (`Host front end
registers`_), the snapshot and histogram registers (0x30 on) to the DSP
units, and the trace unit's statistics (0x60 to 0x69) to the trace unit
(`Trace unit statistics`_).

========  =======================  ======  =====  ======  ======================================================
Address   Name                     Access  Reset  Domain  Fields
========  =======================  ======  =====  ======  ======================================================
0x000021  ``TRACE_FIRST``          RW      0      sys     [15:0] first shot number
0x000022  ``TRACE_STRIDE``         RW      8      sys     [15:0] stride, at least 8 (smaller values are refused)
0x000023  ``TRACE_COUNT``          RW      0      sys     [15:0] number of shots to trace
0x000024  ``TRACE_START``          WO      \-     sys     [15:0] label, the write arms the request. Reads return 0.
0x000025  ``TRACE_READ_POINTER``   RW      0      sys     [15:0] first slot not yet freed by the host
0x000026  ``TRACE_WRITE_POINTER``  RO      0      sys     [15:0] next slot to assign
0x000027  ``TRACE_DONE_POINTER``   RO      0      sdram   [15:0] every slot before it holds its whole trace
0x000028  ``TRACE_STATUS``         RO      0      sys     [0] request active, [31:16] shots left to trace
========  =======================  ======  =====  ======  ======================================================

A write to 0x21 to 0x25 is refused while ``rst_sys`` is asserted, a
``TRACE_STRIDE`` below 8 is refused, and a ``TRACE_READ_POINTER`` outside
[read pointer, done pointer] (16-bit distances from the current read pointer)
is refused. ``TRACE_STATUS`` is refused while ``rst_sys`` is asserted and after
a ``rst_ctl`` until a fresh status has arrived, like a bank write. The write
and done pointers cross as Gray counts, so a read never returns a torn value,
and their reads are never refused. Addresses 0x29 to 0x2F are unmapped. A
write of 0x21 to 0x25 waits on the bus while the sys settings channel is busy
or a swap forward is waiting, so it always reaches shot control after the
writes and the swap before it.

Flash registers
---------------

The flash controller is a register slave of its own at 0x50 to 0x5F and
0x100 to 0x13F, on ``ctl_clk``. The host fills or reads the page buffer,
sets the address and the byte count, and starts a command by writing its code
to ``FLASH_COMMAND``. The controller then runs the command on the flash while
``FLASH_STATUS[0]`` (busy) is set, and the host polls that bit. The same
registers, with the same behaviour, are in the primary and in the recovery
image (`Recovery image`_).

====================  ======================  ======  ==========  =====================================================
Address               Name                    Access  Reset       Fields
====================  ======================  ======  ==========  =====================================================
0x000050              ``FLASH_COMMAND``       RW      0           Write: [3:0] command, starts it. Read: [3:0] the last
                                                                  command written, refused ones included
0x000051              ``FLASH_ADDRESS``       RW      0           [23:0] flash byte address
0x000052              ``FLASH_COUNT``         RW      256         [8:0] bytes to read, verify or program, 1 to 256 (other
                                                                  values are refused)
0x000053              ``FLASH_STATUS``        RO      0           Below
0x000054              ``FLASH_JEDEC_ID``      RO      0           [23:16] manufacturer, [15:8] memory type,
                                                                  [7:0] capacity, from the last command 6
0x000055              ``FLASH_IMAGE_ID``      RO      below       [31:8] 0x515244, [7] recovery image, [6:0] version 1.
                                                                  0x51524401 in the primary, 0x51524481 in the
                                                                  recovery image
0x000056              ``FLASH_GOLDEN``        RO      0x00400000  [23:0] first byte of the golden image, where the
                                                                  protected region starts
0x000057              ``FLASH_RECONFIGURE``   RW      0           Write 0x50524F47 to request a reconfiguration.
                                                                  Read: [0] request taken
0x000100 to 0x00013F  page buffer             RW      \-          Word k holds buffer bytes 4k to 4k+3, byte 4k in
                                                                  [31:24] and byte 4k+3 in [7:0]
====================  ======================  ======  ==========  =====================================================

Addresses 0x58 to 0x5F are unmapped. The page buffer has no reset, so it
powers up with unknown contents and keeps them through ``rst_ctl``.

===========  ============================================================================================
Bits         ``FLASH_STATUS``
===========  ============================================================================================
[0]          busy: a command is running
[1]          error: the last command was refused or timed out
[2]          protected: refused because it would erase or program at or above ``FLASH_GOLDEN``
[3]          argument: refused for an unknown command or a program that crosses a 256-byte page
[4]          timeout: the flash stayed busy for 2^23 status reads (5.4 s)
[5]          mismatch: the last verify found at least one byte that differs from the buffer
[15:8]       flash status register 1 as last read by a busy poll
[24:16]      number of bytes that differed in the last verify, 0 to 256
===========  ============================================================================================

A new command clears bits [1] to [5] and [24:16] when it is accepted or
refused. A command refused for both reasons sets [2] only. Byte i of an operation is buffer byte i and flash byte ``address +
i``, so the buffer always starts at its byte 0, whatever the address.

==========  ==============  ================================================================================
Command     Name            Flash frames
==========  ==============  ================================================================================
1           read            Busy poll, Read Data of ``FLASH_COUNT`` bytes into buffer bytes 0 to count-1.
                            The other buffer bytes keep their values.
2           verify          Busy poll, Read Data of ``FLASH_COUNT`` bytes, each compared with its buffer byte.
                            The buffer does not change.
3           erase 4 KB      Busy poll, Write Enable, Sector Erase, busy poll until the erase is done
4           erase 64 KB     Busy poll, Write Enable, Block Erase, busy poll until the erase is done
5           program         Busy poll, Write Enable, Page Program of ``FLASH_COUNT`` buffer bytes, busy poll
                            until the program is done
6           read JEDEC ID   Busy poll, JEDEC ID into ``FLASH_JEDEC_ID``
7           wait ready      Busy poll only
==========  ==============  ================================================================================

Every command starts with a busy poll, so a flash that is still erasing or
programming, for example after a ``rst_ctl`` cut a command short, finishes
first. An erase or program keeps ``FLASH_STATUS[0]`` set until the flash
reports that it is done, so a clear busy bit with a clear error bit means the
operation is complete in the flash. Erases take the sector or block that
holds ``FLASH_ADDRESS``, whatever its low bits.

The primary image owns 0x000000 to 0x3FFFFF. Everything from ``FLASH_GOLDEN``
(0x400000) up is protected: the golden image, the spare image and the jump
command in the last sector (`Flash layout`_). An erase whose sector or block
starts at or above ``FLASH_GOLDEN``, or a program whose address is at or
above it, is refused. Because ``FLASH_GOLDEN`` is a multiple of 64 KB and a
program never crosses a page, every accepted operation lies wholly in the
primary's region. Reads and verifies may cover the whole flash.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``FLASH_COMMAND`` write of an erase or program at or above
       ``FLASH_GOLDEN``, an unknown code, or a program with
       ``(address mod 256) + count > 256``
     - ``bus_error``. Nothing is sent to the flash. ``FLASH_STATUS``
       shows error and the reason, and ``FLASH_COMMAND`` reads the code.
       These are the only refusals that change a register.
   * - ``FLASH_COUNT`` write of 0 or above 256 (bits [8:0])
     - ``bus_error``, nothing changes.
   * - ``FLASH_COMMAND``, ``FLASH_ADDRESS`` or ``FLASH_COUNT`` write while
       busy
     - ``bus_error``, nothing changes. The running command keeps its
       operands.
   * - Page buffer read or write while busy
     - ``bus_error``, nothing changes, so a read never sees a half-filled
       buffer.
   * - ``FLASH_STATUS``, ``FLASH_JEDEC_ID``, ``FLASH_RECONFIGURE`` or the
       other reads while busy
     - Complete normally.
   * - ``FLASH_RECONFIGURE`` write of 0x50524F47
     - Completes, busy or not. ``FLASH_RECONFIGURE[0]`` reads 1 from the
       next access. ``config_programn`` is pulled low 65,536 ``ctl_clk``
       cycles (1.31 ms) after the write is answered, so the response can
       leave the board first, and is held low until the device
       reconfigures. A further key write while the request is taken
       completes and changes nothing.
   * - ``FLASH_RECONFIGURE`` write of any other value
     - ``bus_error``, nothing changes.
   * - Write to another read-only flash register, access to 0x58 to 0x5F
     - ``bus_error``, nothing changes.
   * - The flash stays busy for 2^23 status reads
     - The command ends with error and timeout set. If the timeout came
       in the first poll, the operation was not sent.
   * - ``rst_ctl`` while a command runs
     - ``flash_csn`` rises at once and the registers return to their reset
       values. An erase or program that the flash had already taken goes
       on inside the flash, and the next command's first busy poll waits
       for it. A Page Program cut after some whole data bytes programs
       those bytes, and one cut inside a byte or an erase cut before its
       last address bit is ignored by the flash, so the host erases and
       programs that page or sector again. A read cut short leaves the
       buffer with the bytes read so far.
   * - ``rst_ctl`` while a reconfiguration request is taken
     - The request is dropped and ``config_programn`` is released at once.
       A request is therefore lost if a PLL unlock comes before the pull.

A command runs for roughly its frames at 32 ``ctl_clk`` cycles per byte
(0.64 µs) plus the flash's own time. A 256-byte read or verify takes about
170 µs. A page program adds the flash's page program time (0.4 ms typical,
3 ms maximum in the data sheet), a 4 KB erase 45 ms typical and 400 ms
maximum, and a 64 KB erase 150 ms typical and 2 s maximum.

Flash layout
^^^^^^^^^^^^

The flash holds the device's dual-boot layout, as ``ecpmulti --golden``
writes it (specification, `Configuration and fallback`). The device starts
from address 0 at every power-up. When that image fails its check, the device
reads the jump command in the last 256 bytes of the flash and loads the golden
image from the jump's target. Each image also carries a boot address, the image
that the device loads on its next ``PROGRAMN`` request.

====================  ==========================  ============  ==============================
Flash bytes           Contents                    Boot address  Host
====================  ==========================  ============  ==============================
0x000000 to 0x3FFFFF  Primary image               0x400000      erases and programs
0x400000 to 0x7FFFFF  Golden image (recovery)     0x800000      reads only
0x800000 to 0xBFFFFF  Spare image (recovery)      0x000000      reads only
0xC00000 to 0xFFFEFF  Erased                      \-            reads only
0xFFFF00 to 0xFFFFFF  Jump command to 0x400000    \-            reads only
====================  ==========================  ============  ==============================

Each image region starts with 256 bytes of 0xFF and then the bitstream. The
golden and the spare image are the same recovery bitstream. The spare is there
because the installed ``ecpmulti`` places at least three images when it writes
a jump command, and making it a recovery image keeps every step of the boot
address chain on a working image.

Updating the primary image
^^^^^^^^^^^^^^^^^^^^^^^^^^

The host writes the bytes of the packed flash file that ``make full`` makes
(``multiboot.bin``) from 0 to the end of the primary, which is at most
0x3FFFFF. These are not the bytes of the primary's own bitstream file,
because the packer adds 256 bytes of 0xFF in front and sets the image's boot
address. Either image can update the primary. Every step waits for
``FLASH_STATUS[0]`` to clear and checks that ``FLASH_STATUS[1]`` is clear.

#. Write 6 to ``FLASH_COMMAND`` and check that ``FLASH_JEDEC_ID`` reads
   0xEF4018 (Winbond, SPI NOR, 128 Mbit).
#. Read ``FLASH_GOLDEN`` and check that the new primary ends below it.
#. For every 64 KB block from 0 up to the end of the new image, write its
   address to ``FLASH_ADDRESS`` and 4 to ``FLASH_COMMAND``.
#. For every 256-byte page of the image, write its bytes to the page buffer,
   its address to ``FLASH_ADDRESS``, its length to ``FLASH_COUNT`` and 5 to
   ``FLASH_COMMAND``. Then write 2 to ``FLASH_COMMAND`` and check that
   ``FLASH_STATUS[5]`` is clear.
#. Start the new primary (below).

For example, the primary of multi-boot run 2 is 2,268,467 bytes, so with
its pad it covers 0x000000 to 0x229E32. It takes 35 block erases (0x000000 to
0x22FFFF, about 5.3 s at the typical erase time) and 8,863 pages. The last
page starts at 0x229E00 and is written with ``FLASH_COUNT`` = 51. The pages
take about 3.5 s in the flash plus two 170 µs frames each. A page whose program or verify
fails is erased with its whole block and written again. A primary cut short
by a power loss fails the device's check at the next power-up, and the device
falls back to the golden image.

Starting the new primary
^^^^^^^^^^^^^^^^^^^^^^^^

A power cycle always starts the image at address 0, or the golden image when
that one fails. Without a power cycle the host asks for a reconfiguration
with ``FLASH_RECONFIGURE``. The board wires ``config_programn`` to the
device's ``PROGRAMN`` pin, which has a pull-up on the board, and the image only
ever pulls the line low. The device then loads the image at the running
image's boot address, so a request from the primary starts the golden image,
and it takes up to three requests to come back to the primary:

=============================  ===================  ==========================
Running image                  ``FLASH_IMAGE_ID``   A request starts
=============================  ===================  ==========================
Primary                        0x51524401           Golden image
Golden image                   0x51524481           Spare image
Spare image                    0x51524481           Primary, or the golden
                                                    image if the primary fails
=============================  ===================  ==========================

The host writes 0x50524F47 to ``FLASH_RECONFIGURE``, waits until the board
answers an ARP request again and reads ``FLASH_IMAGE_ID``. The device reads
the uncompressed image at its master SPI clock, which the flow leaves at the
device's default (2.4 MHz, assumed), so the primary of multi-boot run 2 takes
about 8 s, and the host allows 20 s for each step. It repeats this while the ID reads
0x51524481, at most three times. If the third request still answers with
0x51524481, the primary failed the device's check and the host writes it
again. The golden and the spare image answer with the same ID, so the host
cannot tell them apart, and the rule of three covers both. The register
protocol starts afresh after every configuration (`Ethernet register
protocol`_, the first request after configuration).

Histogram and snapshot registers
--------------------------------

These registers belong to the DSP units' own bus slave on ``ctl_clk``. Every
access to the histogram registers and the bin words returns ``bus_error``
while ``rst_sys`` is asserted, and every access to the snapshot registers and
the sample words while ``rst_dsp`` is asserted, except the three snapshot
settings at 0x32 to 0x34, which are held on ``ctl_clk``. An access that starts
in the first ``ctl_clk`` cycle after the reset ends may still get the error. Fields are defined in
`Histograms`_ and `Snapshot`_.

========  ===========================  ======  =====  ======  ==========================================================
Address   Name                         Access  Reset  Domain  Fields
========  ===========================  ======  =====  ======  ==========================================================
0x000030  ``SNAPSHOT_CONTROL``         RW      0      dsp     Write: [0] arm, [1] host trigger, [2] stop. Read: [0] armed,
                                                              [1] filling, [2] done, [3] pre-trigger part not yet full
0x000031  ``SNAPSHOT_STATUS``          RO      0      dsp     Marks of the last record: [0] ``sample_good`` low, [1]
                                                              capture training, [2] ``rst_dsp`` asserted, [3] ADC clock
                                                              lost. [5:4] trigger that fired: 0 host, 1 shot, 2 level
0x000032  ``SNAPSHOT_TRIGGER``         RW      0      ctl     [1:0] source: 0 host only, 1 shot trigger, 2 level on I,
                                                              3 level on Q. [2] falling edge (0 rising)
0x000033  ``SNAPSHOT_LEVEL``           RW      0      ctl     [11:0] level, two's complement like the samples
0x000034  ``SNAPSHOT_PRETRIGGER``      RW      1024   ctl     [13:0] pre-trigger depth P in ``dsp_clk`` cycles, 0 to
                                                              10,239 (a larger value is refused)
0x000035  ``SNAPSHOT_TRIGGER_SAMPLE``  RO      0      dsp     [14:0] index n of the trigger sample in the record
0x000036  ``SNAPSHOT_TRIGGER_TIME``    RO      0      dsp     ADC sample number of the trigger sample, counted from the
                                                              end of ``rst_dsp`` (low 32 bits)
0x000038  ``HISTOGRAM_CLEAR``          WO      \-     sys     [7:0] qubit mask, bit q clears qubit q. Reads return 0.
0x000039  ``HISTOGRAM_STATUS``         RO      0      sys     [0] scrub running, [1] a record has arrived since the last
                                                              clear, [15:8] mask of the last clear, [31:16] F, the shot
                                                              number of the first record after the last clear
0x00003A  ``HISTOGRAM_READ_SHOT``      RO      0      sys     [16] R is valid (a record had arrived since ``rst_sys``), [15:0]
                                                              R, the shot number of the last record before the last bin
                                                              read or bulk read
========  ===========================  ======  =====  ======  ==========================================================

Addresses 0x37 and 0x3B to 0x3F are unmapped. A write to a read-only register
returns ``bus_error``. Registers marked sys are cleared by ``rst_sys``, and
those marked dsp keep their state and record through ``rst_dsp``
(`Snapshot`_).

Host front end registers
------------------------

These registers live in the host front end on ``ctl_clk``. The address and
stream registers have no reset, so they keep their values through every reset
and only configuration sets their defaults. The counters are 32 bits,
saturating, and count from 0 after their domain's reset. A read of a counter
whose domain is in reset gets an error.

========  ===========================  ======  ==========  ======  ==============================================================
Address   Name                         Access  Default     Domain  Fields
========  ===========================  ======  ==========  ======  ==============================================================
0x000020  ``STREAM_CONTROL``           RW      0           ctl     [0] feature stream enable
0x000040  ``ADDRESS_HIGH``             RW      0x51520251  ctl     [31:16] UDP port of the register protocol, [15:0] MAC [47:32]
0x000041  ``MAC_LOW``                  RW      0x52440001  ctl     MAC [31:0] (MAC 02:51:52:44:00:01)
0x000042  ``IP_ADDRESS``               RW      0xC0A80164  ctl     IPv4 address (192.168.1.100)
0x000043  ``PHY_CONTROL``              RW      below       ctl     Below
0x000044  ``STREAM_DESTINATION_HIGH``  RO      0           ctl     [31:16] UDP port, [15:0] MAC [47:32] of the feature stream
0x000045  ``STREAM_DESTINATION_MAC``   RO      0           ctl     MAC [31:0] of the feature stream
0x000046  ``STREAM_DESTINATION_IP``    RO      0           ctl     IPv4 address of the feature stream
0x000047  frames received              RO      0           rx      Frames with a good FCS and a legal length, any destination
0x000048  FCS errors                   RO      0           rx      Frames dropped for a bad FCS or a receive error
0x000049  runts                        RO      0           rx      Frames dropped for fewer than 64 bytes
0x00004A  oversize frames              RO      0           rx      Frames dropped for more than 1,518 bytes
0x00004B  receive overflows            RO      0           rx      Good frames dropped because the receive FIFO was full
0x00004C  IP checksum errors           RO      0           ctl     IPv4 headers to any address dropped for a bad checksum
0x00004D  frames sent                  RO      0           tx      Every frame sent, feature packets included
0x00004E  feature packets sent         RO      0           tx      Feature packets sent
0x00004F  feature records lost         RO      0           tx      Records that found the feature FIFO full
========  ===========================  ======  ==========  ======  ==============================================================

A dropped frame is counted once, in the first of these that applies: runt,
oversize, FCS error, overflow. The rx counters are in reset while ``rst_rx``
is asserted, and the tx counters while ``rst_tx`` is asserted.

``PHY_CONTROL`` drives the PHY reset and the MDIO master. A write with bit 31
set pulls ``phy_resetn`` low for 10 ms and then releases it. A write with bit
30 set starts one MDIO transaction from bits [26:0]. While a transaction is
running, a write with bit 30 set is refused with an error and changes nothing,
so its bit 31 does not pulse the PHY reset either. Other bits are ignored on
write.

=======  ======================================  ======================================================
Bits     Write                                   Read
=======  ======================================  ======================================================
[31]     1 pulses ``phy_resetn`` low for 10 ms   ``phy_resetn`` is low
[30]     1 starts an MDIO transaction            MDIO transaction running
[29]     ignored                                 ``phy_intn`` is low
[26]     1 read, 0 write                         Of the last transaction started
[25:21]  PHY address                             Of the last transaction started
[20:16]  register address                        Of the last transaction started
[15:0]   data for a write                        Data of the last read, or the last write data
=======  ======================================  ======================================================

A transaction takes 64 ``phy_mdc`` periods (25.6 µs). The host polls bit 30
until it is 0 and then takes the read data from bits [15:0]. A write without
bit 30 leaves bits [26:0] as they were. ``rst_ctl`` ends a transaction at once,
releases ``phy_mdio`` and clears bits [26:0], but it does not touch the PHY
reset, which is timed from the PLL lock. Bit 31 reads 1 for the first 10 ms
after every PLL lock, and a pulse written during that time starts the 10 ms
again. The PHY ignores MDIO frames while its reset is asserted, so the host
waits until bit 31 reads 0 before it starts a transaction, and a read started
earlier returns 0xFFFF from the board's pull-up, as does a read from a PHY
address that nothing answers.

Shadow and active banks
=======================

One bank is active (in use by shots) and the other is the shadow that the host
loads in the background. ``SWAP`` and ``STATUS`` show which is which.

#. The host writes the shadow bank (settings and weights).
#. The host writes ``SWAP`` naming the shadow bank. The register core forwards
   the request to shot control once both settings channels are idle, so the
   swap never overtakes a write.
#. Shot control applies the swap at the first trigger whose answer time is at
   least 4 cycles after the last pending answer (specification, bank swap).
   That trigger's shot and every later one use the new bank.
#. The old bank drains until no pending shot uses it. Then the swap is
   complete, ``SWAP[15:8]`` goes up by one, and the old bank becomes the
   shadow bank.

The register core knows the bank state from a status that shot control sends
again after every transfer. After a ``rst_ctl`` it trusts only the second
status that arrives, because the first may have been sampled before a swap
forwarded just ahead of the reset reached shot control.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Bank or weight write to the active bank
     - Error.
   * - Bank or weight write to either bank from the ``SWAP`` write until
       the swap is complete (pending, forwarded or draining)
     - Error. No write can land on the target after the swap is applied
       or on the old bank while a shot still uses it.
   * - Bank or weight write while ``rst_dsp`` or ``rst_sys`` is
       asserted, as the register core sees it
     - Error.
   * - Bank or weight write, or ``SWAP``, after ``rst_ctl`` and before a
       fresh bank status
     - Error.
   * - ``SWAP`` naming the active bank
     - Error. Nothing changes and no swap is counted.
   * - ``SWAP`` while a swap is pending or draining, or while
       ``rst_sys`` is asserted
     - Error. At most one swap is in progress.
   * - Swap pending when ``rst_dsp`` is asserted (ADC clock loss)
     - Stays pending and is applied by the usual rule. No DSP reset
       changes the bank in use or the settings.
   * - ``rst_sys`` while a swap is pending or draining
     - The active bank, the pending swap and the swap count are kept.
       The pending swap is applied at the first trigger after the reset,
       and a drain completes at once because no shot is pending.
   * - ``RESET_CONTROL`` ctl write while a settings transfer or swap
       forward is in flight
     - The write waits until every transfer has completed, then the
       pulse starts. A PLL unlock can still cut a transfer. The
       receiving side applies a word only when the whole of it has
       arrived, so the setting is either unchanged or fully written, but
       the ctl copy already holds the new value, so after a PLL unlock
       the host writes the shadow bank again before swapping to it.
   * - Read of a bank register right after a write to it
     - Returns the new value, because the ctl copy is updated when the
       transfer starts and the bus carries one request at a time.

Kernel weights cannot be read back because the EBR read ports belong to the
datapath. The host checks weights through the features of a known stimulus.

Ethernet register protocol
==========================

The host front end answers ARP and ICMP echo on its own and carries register
and bulk-read requests in UDP, one request per datagram and one response per
request. Multi-byte fields are big-endian. The board's MAC address, IPv4
address and UDP port are the registers ``ADDRESS_HIGH``, ``MAC_LOW`` and
``IP_ADDRESS`` (default 02:51:52:44:00:01, 192.168.1.100 and port 0x5152).

Frames
------

The MAC takes frames of 64 to 1,518 bytes, counted from the destination
address through the FCS, after a preamble of 0x55 bytes and the 0xD5 start
delimiter. Shorter and longer frames and frames with a bad FCS or a receive
error are dropped and counted (`Host front end registers`_). A good frame is
handled only if it is addressed to the board's MAC address, or to the
broadcast address for ARP. Everything else is ignored without a count.

=========================================================  ====================================================
Frame                                                      Handling
=========================================================  ====================================================
ARP request (hardware 1, protocol 0x0800, lengths 6 and    ARP reply from the board's MAC and IP address to the
4) for the board's IP address                              sender's hardware and protocol address
IPv4 with a bad header checksum                            Dropped and counted as an IP checksum error
IPv4 to the board's IP address with options, a fragment    Dropped
(more-fragments flag or an offset) or a total length
outside 20 to the frame's length
ICMP echo request to the board's IP address                Echo reply with the same identifier, sequence and
                                                           data (up to 1,472 bytes)
UDP to the board's IP address and port                     Register protocol (below)
Anything else                                              Ignored
=========================================================  ====================================================

Frames the board sends are padded to 60 bytes before the FCS and keep an
interframe gap of at least 12 bytes. Every IPv4 header it sends has no
options, identification 0, the don't-fragment flag, time to live 64 and a
correct header checksum. The UDP checksum is sent as 0 and not checked on
receive. An ICMP echo reply is the request with the type set to 0, the
addresses swapped and the ICMP checksum updated. An echo request bigger than
1,472 bytes of data does not fit in a frame of 1,518 bytes, so it is dropped
as oversize.

Requests and responses
----------------------

======  ==========  =========================================================================
Bytes   Field       Meaning
======  ==========  =========================================================================
0 to 1  magic       0x5152
2       opcode      0x01 register operations, 0x02 trace read, 0x03 snapshot read, 0x05
                    histogram read
3       count       Number of operations, 1 to 128 for 0x01 and 1 for the reads
4 to 5  sequence    16-bit sequence number chosen by the host (register operations only)
6 to 7  reserved    0
8 on    operations  ``count`` entries of 8 bytes: ``[63]`` write, ``[55:32]`` word address,
                    ``[31:0]`` data (0 for a read)
======  ==========  =========================================================================

A datagram with another magic or opcode, a count out of range or fewer than
``8 + 8 * count`` bytes of UDP payload gets no response and changes nothing.
Bytes beyond the last operation are ignored.

The response goes from the board's address and port to the source MAC, IP
address and UDP port of the request. It has the request's header with bit 7 of
the opcode set and one 8-byte entry per operation: ``[63:56]`` status,
``[55:32]`` the address and ``[31:0]`` data. The data is the read data of a
completed read, 0 for a completed write or an error, and the request's own
data field for an operation that was not executed (status 2 or 3). The status is 0 done, 1 bus error, 2 not executed or 3 out of
sequence. Operations run in order on the register bus, and after an error the
rest are not executed.

For example, a read of ``ID`` with sequence number 7 sends the 16 bytes
``51 52 01 01 00 07 00 00 00 00 00 00 00 00 00 00``, and the board answers
``51 52 81 01 00 07 00 00 00 00 00 00 51 52 44 01``.

Sequence numbers and the kept response
--------------------------------------

The front end keeps the sequence number and the response of the last register
request that it executed (up to 1,032 bytes) in memory and flops that no reset
clears. A request executes only if its number is the kept one plus 1 (modulo
``2^16``), or if nothing is kept yet after configuration. The response is kept
as the request executes: it is kept with every entry at status 2 before the
first operation starts, and each entry takes its status and data when its
operation completes. A request with the kept number is not executed again and
gets the kept response. Any other number is a late duplicate: it is not
executed, and its response has status 3 in every entry, the request's number
in bytes 4 to 5 and the kept number in bytes 6 to 7, so a restarting host can
take up the count.

A write to ``RESET_CONTROL`` with bit 2 (ctl) set ends its request. Its entry
is kept with status 0 in the cycle in which the bus completes it, before the
reset pulse starts, and the operations after it are not executed (status 2).
The response is lost with the reset, and the host gets it by repeating the
request.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A request is repeated because its response was lost
     - The kept response is sent. A write, swap or reset in it is not
       done twice.
   * - A copy arrives while the original still executes
     - Requests are taken one at a time in arrival order, so the copy
       gets the kept response.
   * - A request is repeated after ``rst_ctl``, ``rst_rx`` or ``rst_tx``
     - The kept response survives every reset and is sent again.
   * - An old request arrives after a newer one has executed
     - Out of sequence, not executed.
   * - ``rst_ctl`` (a JTAG ``RESET_CONTROL`` write or a PLL unlock) in the
       middle of a request
     - Operations not yet completed are not executed, and the kept
       response shows status 2 for them. A repeat of the request gets that
       response and does not run them, so the host sends them again under
       the next number.
   * - The first request after configuration
     - Executes, whatever its number.

Bulk reads
----------

Opcodes 0x02 (trace), 0x03 (snapshot) and 0x05 (histogram) read 256 words
(1,024 bytes) from a unit through its bulk read port. The request has count 1
and one operation, whose address field is the bulk address below and whose
write bit and data are ignored. The response is the 8-byte header, the
operation echoed with its status (0, or 1 when the unit refused the read) and,
with status 0, the 1,024 bytes of data in word order, each word big-endian.
With status 1 no data follows. Bulk reads are not kept and neither use nor
change the sequence number, because they have no side effect, so a repeat
reads again. Bytes 4 to 7 of the response are those of the request.

======  ==========  =================================================================
Opcode  Unit        Address
======  ==========  =================================================================
0x02    trace       ``{8'b0, slot[14:0], half}``, words ``half * 256`` to
                    ``half * 256 + 255`` of the 2 KB slot, so a slot takes two requests
0x03    snapshot    Sample index n, a multiple of 256, samples n to n + 255 as
                    ``{I, Q}``
0x05    histogram   ``0x200000 + 0x1000 q + a``, a a multiple of 256, bins a to a + 255
                    of qubit q
======  ==========  =================================================================

The unit refuses a read while it is in reset, while the snapshot is armed or
filling, for an address that is not a multiple of 256 and for one out of range.
A trace read outside the slots between the read and done pointers is refused.
Bulk and register requests are served one at a time in arrival order, so a
bulk read in progress delays the next register request until its response has
been composed.

Feature stream
==============

Shot control writes one record for every frame, valid or not, so the host
sees every shot number that the sequencer sees. It hands the record to the
packetizer eight ``sys_clk`` cycles after the shot's frame request, at most one
every 4 cycles and with no back-pressure. Records are 11 words of 32 bits (44
bytes):

=====  ===============  ===================================================================================
Word   Bits             Field
=====  ===============  ===================================================================================
0      [31:16]          Shot number
0      [15:0]           State word (qubit q in ``[2q+1:2q]``, 3 when invalid)
1      [31:16]          Trace label (0 if not traced)
1      [15:8]           Feature saturation flags, bit q for qubit q
1      [7:0]            Flags: [0] valid, [1] traced (a slot was assigned), [2] picked by the trace request
                        but no free slot, [3] bank, [4] forced invalid by an ADC clock stall, loss or DSP
                        reset, [5] no result by the answer time, [6] a trigger was discarded since the
                        previous record, [7] trace incomplete ([1] with [4], [5] or word 2 [31])
2      [31]             Trace not stored because no staging buffer was free (only with flags [1] set and [5]
                        clear)
2      [30:16]          Trace slot (valid when flag [1] is set)
2      [15:0]           Margin levels, qubit q in ``[2q+1:2q]``, 0 in every answer sent invalid
3 + q  [31:16], [15:0]  fI and fQ of qubit q (0 when the shot has no result)
=====  ===============  ===================================================================================

While ``STREAM_CONTROL[0]`` is 1 the records are sent in UDP datagrams from
the board's MAC and IP address and port 0x5153 to the destination taken from
the last register request that wrote a 1 to ``STREAM_CONTROL[0]``: its source
MAC, IP address and UDP port. ``STREAM_DESTINATION_HIGH``,
``STREAM_DESTINATION_MAC`` and ``STREAM_DESTINATION_IP`` read that destination
back. A write of 1 from JTAG or the testbench port enables the stream and keeps
the destination. Records that arrive while the stream is disabled are
discarded without a count. A packet already open when ``STREAM_CONTROL[0]`` is
written 0 is still sent, to the old destination. A packet takes the
destination that holds when it closes, so a write of 1 from another host
before then sends it to that host.

Each datagram carries an 8-byte header and 1 to 33 records:

===========  ===============  =======================================================
UDP bytes    Field            Meaning
===========  ===============  =======================================================
0 to 1       magic            0x5153
2 to 3       record count     1 to 33
4 to 7       packet sequence  0 for the first packet after ``rst_tx``, then one more
                              for every packet
8 on         records          44 bytes each, words in order, each word big-endian
===========  ===============  =======================================================

A packet closes when it holds 33 records, or 100 µs (12,500 ``sys_clk``
cycles) after its first record arrived, whichever comes first. Records leave in
the order of arrival and none is sent twice. A full packet is 1,506 bytes on
the line and 1,526 bytes with preamble and gap. Feature packets go ahead of
every response frame, and a response frame waits for them. A frame already on
the line is never cut.

The FIFO holds 128 records. A record that finds it full is lost and counted
(``feature records lost``), which no rate allowed by the specification can
cause. While ``rst_tx`` is asserted records are discarded, and the packet
sequence restarts at 0 after it, so the host sees the reset as a restart of the
sequence.

A ``rst_sys`` leaves the packetizer and the stream settings alone. The record
of a frame sent through the reset (`Sequencer link`_) reaches the packetizer up
to eight cycles into the reset and is streamed as usual, but the histograms,
which are in reset then, do not count it. The next record carries shot 0, so
the host sees the reset as a restart of the shot numbers. For example, with a
``rst_sys`` that asserts two cycles after the frame request of shot 41, the
host receives the records of shots 40, 41, 0, 1 and so on, and the shots after
41 that were pending at the reset have no record and no frame.

Trace requests and the slot ring
================================

A trace request gives the first shot number (``TRACE_FIRST``), a stride of at
least 8 (``TRACE_STRIDE``), a count (``TRACE_COUNT``) and a 16-bit label, whose
write to ``TRACE_START`` arms the request. Shot control traces shots ``first``,
``first + stride`` and so on, ``count`` of them, comparing 16-bit shot numbers,
and sends the decision, the slot and the label with the shot's descriptor. A
``TRACE_COUNT`` of 0 arms nothing. The request takes effect from the first
trigger that comes two ``sys_clk`` cycles or more after ``TRACE_START``
reaches ``sys_clk``, which is about when the master sees the write answered.
A ``rst_sys`` cancels the request because shot numbers restart. The write
pointer is kept through every reset. For example, first 3, stride 8, count 3
and label 0x1234 trace shots 3, 11 and 19 in slots 0, 1 and 2 of an empty
ring, and ``TRACE_STATUS`` reads 0x00010001 between shots 11 and 19.

When a traced shot's frame is issued, shot control also sends the trace unit a
slot event with the slot and a complete bit, which is 1 when the shot's DSP
result arrived and the staging kept its trace. A traced shot that was still
pending when ``rst_sys`` asserted gets no frame and no record. Its slot is
released after the reset with a slot event of complete = 0, so the done
pointer moves past it without the host. The host tells such a slot by the
missing record: every other slot between the read and done pointers is named
by exactly one record with flag [1] set.

For example, with shots 1, 9 and 17 traced in slots 0, 1 and 2, a ``rst_sys``
that comes after the frame of shot 1 and before those of shots 9 and 17 leaves
the records of shots 9 and 17 out. Slots 1 and 2 are released, and the done
pointer reaches 3 once slot 0 is written. Slot 1 may hold shot 9's trace if its
window was staged before the reset. Slot 2 keeps its old contents.

Slots form a ring of 32,768 in the SDRAM. The write pointer (next slot to
assign) and the read pointer (first slot the host has not freed) are 16 bits
and the slot number is their low 15 bits, so a full ring (difference 32,768)
differs from an empty one. ``TRACE_DONE_POINTER`` marks the slots that are
done, in slot order: stored, dropped by the staging, or given up with a slot
event of complete = 0.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Traced shot finds no free slot
     - Not stored. Counted at 0x1D, and flag [2] of its feature record is
       set. The shot still counts toward the request's count. A slot is
       also not free while 32 or more slots wait for the done pointer
       (``TRACE_WRITE_POINTER - TRACE_DONE_POINTER`` of 32 or more), which
       the specified rates never reach.
   * - Traced shot is invalid
     - Stored in its slot. The record's valid flag tells the host.
   * - ``rst_dsp`` during a traced window
     - The slot is used, and the record flags the trace as incomplete.
   * - Host frees a slot (advances the read pointer)
     - The slot may be reused by the next traced shot. The host must
       have finished reading it.
   * - Host reads a slot outside ``[read pointer, done pointer)``
     - Refused with an error. A slot in that range is never being
       written, because shot control assigns it again only after the
       read pointer has passed it, so a read never returns a trace that
       is being overwritten.
   * - Host advances the read pointer past a slot while its own read of
       that slot is in flight
     - The range is checked when the read is accepted, so the read
       goes on. If the slot is reassigned and written meanwhile, the
       words may mix two traces. The Ethernet host engine runs one
       request at a time, so only a second master can do this.
   * - Every staging buffer holds a trace when a traced window starts
     - The trace is dropped and counted (``TRACES_DROPPED``), its slot
       is marked done and keeps its old contents. The record sets word 2
       [31] and flag [7] if the shot's result arrived, and flag [7] alone
       otherwise. The slot event has complete = 0.
   * - Slot event with complete = 0
     - The slot is done at once and its contents are undefined. If the
       whole window was staged after all, the drain still writes it,
       possibly while the host reads it.
   * - Window shorter than 64 samples
     - Samples 0 to L-1 are stored and the words of samples L to 63
       are 0.
   * - Read pointer written beyond the done pointer, or behind itself
     - Error.
   * - New request while one is active
     - Replaces it from the next trigger on. Slots already assigned keep
       their traces.
   * - ``rst_sys`` while a request is active
     - The request is cancelled, because shot numbers restart.
       ``TRACE_STATUS`` reads 0, and the write pointer and the slots
       already assigned are kept.
   * - ``rst_sys`` while traced shots are pending
     - They get no frame and no record. Their slots are released with
       complete = 0 from the seventh ``sys_clk`` cycle after the reset,
       one every 4 cycles, and are done as soon as the trace unit sees
       the events. A staged trace of such a shot may still be written
       into its slot afterwards.
   * - A second ``rst_sys`` before the release of the first has ended
     - The release goes on up to the write pointer at the second reset.
       Slots assigned between the two resets get a second event, with
       complete = 0, which the trace unit ignores because only a slot's
       first event counts. A complete trace among them is done once it
       is written, as usual.
   * - First shot already past when the request arrives
     - Nothing is traced until the shot number comes round again. The
       host chooses a first shot ahead of the ``triggers`` counter.

Trace slots are read through the bulk read port of the trace unit (opcode 0x02
of the Ethernet register protocol). The bulk address is ``{8'b0, slot[14:0],
half}``, and a request returns words ``half*256`` to ``half*256 + 255`` of the
slot, where word ``m*8 + t`` is ``{I, Q}`` of sample m of tone t. A request is
refused with one error beat when bits 23 to 16 are not 0, when the slot is
outside ``[read pointer, done pointer)``, and while the SDRAM controller is in
reset or initializing. Responses leave in request order. After each fetched
request the unit reads the next half in slot order ahead, so a host that reads
both halves of each slot in slot order gets each response without waiting for
the SDRAM. A request for any other half waits for a read-ahead in progress to
end (normally a trace write, a refresh and the read, about 8 µs) and is
then served as usual. No response ever comes from a read-ahead of a slot that
has left ``[read pointer, done pointer)`` since.

Trace unit statistics
---------------------

The trace unit answers word addresses 0x000060 to 0x00006F on ``ctl_clk``.
Counters are 32 bits, count up from 0 after their domain's reset and wrap, so
a host that reads them at least every 40 s can take differences. A read of a
counter whose domain is in reset, any access to ``STAGING_FILL`` while
``rst_dsp`` is asserted, a write to a read-only register and an access to 0x6A
to 0x6F end with an error. ``TRACE_UNIT_STATUS`` is never refused. The
deepest staging fill and ``READS_REFUSED`` are kept on ``ctl_clk`` and cleared
by ``rst_ctl``. The ``sdram_core_clk`` counters
count cycles of 10 ns.

========  =====================  ======  ======  ===================================================================
Address   Name                   Access  Domain  Fields
========  =====================  ======  ======  ===================================================================
0x000060  ``SDRAM_CYCLES``       RO      sdram   Cycles since the controller's reset
0x000061  ``SDRAM_BUSY``         RO      sdram   Cycles inside a write, read or refresh, from its first command to
                                                 its last wait
0x000062  ``SDRAM_REFRESHES``    RO      sdram   AUTO REFRESH commands, those of the initialization included
0x000063  ``WORDS_WRITTEN``      RO      sdram   Trace words written
0x000064  ``WORDS_READ``         RO      sdram   Words read for the host, read-aheads that no request took included
0x000065  ``TRACES_WRITTEN``     RO      sdram   Slots written (rows closed after a trace write)
0x000066  ``TRACES_DROPPED``     RO      dsp     Traced windows that found every staging buffer in use
0x000067  ``STAGING_FILL``       RW      dsp     Read: [3:0] buffers in use now, [11:8] deepest since the last
                                                 write. Any write clears the deepest value.
0x000068  ``TRACE_UNIT_STATUS``  RO      ctl     [0] controller ready, [1] controller in reset, [31:16] done pointer
0x000069  ``READS_REFUSED``      RO      ctl     Bulk read requests refused with an error
========  =====================  ======  ======  ===================================================================

For a run, the efficiency of the SDRAM is ``4 * WORDS`` bytes over
``SDRAM_BUSY`` cycles, with WORDS the sum of ``WORDS_WRITTEN`` and
``WORDS_READ``, and its load is ``SDRAM_BUSY / SDRAM_CYCLES``. The deepest
staging fill is out of 8 buffers. The deepest value is taken on ``ctl_clk``
from the current fill, which changes at most every few microseconds, so no peak
is missed.

SDRAM pins
----------

The controller drives the SDRAM as the specification describes in its section
on the trace path and SDRAM. What a model of the part sees at its pins:

* Commands are sampled on the rising edge of ``sdram_clk``, half a
  ``sdram_core_clk`` period after they leave the FPGA.
* ``sdram_cke`` is 0 and ``sdram_csn`` 1 while ``rst_sdram`` is asserted and
  for one cycle after, with ``sdram_dqm`` = 0xF and ``sdram_dq`` released.
  ``sdram_clk`` keeps running.
* After the first reset since configuration: 10,240 cycles of NOP with
  ``sdram_cke`` = 1, PRECHARGE ALL (A10 = 1), 16 AUTO REFRESH, LOAD MODE
  REGISTER with 0x023 on bank 0. After every later reset the same without the
  10,240 cycles of NOP: PRECHARGE ALL comes two cycles after the release.
* Every WRITE and READ is a burst of 8 with A10 = 0. Every row is closed by an
  explicit PRECHARGE of its bank. ``sdram_dqm`` is 0 outside reset and
  initialization.
* Slot s is row ``s[14:2]`` of bank ``s[1:0]``, word w is column w.

Histograms
==========

Every qubit has a histogram of 64 x 64 bins of 32 bits in eight EBRs on
``sys_clk``. Each shot whose feature record has the valid flag (word 1 bit
[0]) adds one to the bin of its record's fI and fQ (bin rule in the
specification, data formats), and a count stops at ``2^32 - 1``. A shot
answered invalid never counts, whatever made it invalid, so the histograms
hold exactly the valid records that the host receives on the feature stream.
All host accesses go through the update pipeline, so they are ordered with the
shots and the two EBR ports never meet on one address.

Every feature record, valid or not, first enters a 64-entry queue. The
pipeline takes one operation per cycle, in this order of priority: the rest of
a bulk read, the head of the queue, a host operation, a scrub step. A valid
record adds to the bin of every qubit in the same cycle. A host operation
waits until the queue is empty, and a bulk read takes its 256 bins in 256
consecutive cycles while records wait in the queue. Records arrive at least 4
cycles apart, so the queue holds at most 64 of them.

============================  ======  ===================================================================
Address                       Access  Meaning
============================  ======  ===================================================================
0x200000 + 0x1000q + a        RW      Bin ``a = qbin * 64 + ibin`` of qubit q. A read returns the count, a
                                      write sets the bin to the written value (0 clears it).
============================  ======  ===================================================================

A bin read or a bulk read is ordered between two records. It returns the count
of every bin it reads after exactly the records up to and including the one
numbered R, and no later one. R is kept in ``HISTOGRAM_READ_SHOT`` until the
next bin read, so a host reads a bin or a block of 256 bins and then R, and
compares the counts with the valid shots up to R. For example, a bulk read of
qubit 2 taken while shots 700 to 705 arrive may give R = 702, and then all 256
words count shot 702 and none counts shot 703.

``HISTOGRAM_CLEAR`` clears the qubits of its mask at once, between two
records. Every valid shot from the first record after the clear on counts, and
no earlier shot does. The number F of that first record appears in
``HISTOGRAM_STATUS`` as soon as it arrives, with bit [1] set. A test of a clear
during traffic checks each cleared histogram against the valid shots numbered
F and later. Each bin holds an epoch bit beside its count, and the clear only
flips the qubit's epoch, so a bin whose epoch differs reads as 0. A scrub then
rewrites every bin with the current epoch in the pipeline's free cycles (4,096
cycles, 33 µs without traffic). A clear written while a scrub runs waits for
it, and the write completes once the clear is applied, so a read that follows
sees the cleared histogram. A bin write is ordered between two records in the
same way.

Shot numbers restart at 0 after ``rst_sys``, and ``rst_sys`` clears F and R,
so they compare with the shots of the current numbering only.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Two shots land in one bin, or in one bin with a host access between
     - Each counts exactly once. The pipeline forwards a count that is
       still being written.
   * - Bin at ``2^32 - 1``
     - Stays there.
   * - Bin read or bulk read during traffic
     - Counts after exactly the records up to R (``HISTOGRAM_READ_SHOT``).
       The 256 words of a bulk read share one R.
   * - Clear during traffic
     - Valid shots from the first record after the clear (F in
       ``HISTOGRAM_STATUS``) count, earlier ones do not.
   * - Clear while the previous clear's scrub runs
     - The write waits until the scrub has finished (at most the scrub's
       4,096 free cycles), then the clear is applied.
   * - Bin write during traffic
     - Ordered between two records like a read. Shots after it add to the
       written value.
   * - Shot forced invalid on ``sys_clk`` (flag [4] or [5] of its feature
       record) whose DSP result was valid
     - Not counted, because its record's valid flag is 0.
   * - Records 4 cycles apart while a bulk read runs
     - Up to 64 wait in the queue and are counted after the bulk read, so
       they follow its R.
   * - Bus access and bulk read request waiting on ``ctl_clk`` at once
       (for example JTAG during an Ethernet bulk read)
     - The slave sends one command at a time to ``sys_clk``, the bus
       access first when both wait. The other waits until the first has
       its answer, so each is ordered between two records on its own.
   * - Host access or bulk read while ``rst_sys`` is asserted
     - Error, at once. An access that was waiting when the reset came ends
       with an error too, and a clear or bin write cut this way may or may
       not have been applied, so the host repeats it.
   * - ``rst_sys`` alone
     - Counts are kept. The queue, the pipeline, F and R are cleared, and a
       scrub of every bin runs after the reset before a clear can be
       applied. A valid record still in the queue or in the pipeline's
       last 7 cycles when the reset asserts is lost. The queue holds
       records only behind a bulk read.
   * - ``rst_dsp`` alone, or an ADC clock loss
     - No effect on the histograms, and host accesses are served. The shots
       that the reset or loss makes invalid do not count.
   * - Access in the first cycle after ``rst_sys`` ends
     - Served normally or refused with an error, as at the register
       core. The slave takes its ``sys_in_reset`` input through one
       register, so every access that starts from the second ``ctl_clk``
       cycle after that input falls is served.
   * - ``rst_ctl`` during an access
     - The access is dropped. It may still be applied on ``dsp_clk``, and
       its answer is ignored after the reset.

Snapshot
========

The snapshot records the raw ADC samples of both channels, 48 bits a
``dsp_clk`` cycle (two samples of I and Q), for 10,240 cycles (20,480 samples,
81.9 µs) around a trigger. Sample n of the record (n = 0 to 20,479) is at
``0x300000 + n`` and reads as ``{I, Q}``, each 12-bit sample sign-extended to
16 bits. Even n is the first sample of its cycle.

A write of ``SNAPSHOT_CONTROL[0]`` arms the snapshot with the settings of
``SNAPSHOT_TRIGGER``, ``SNAPSHOT_LEVEL`` and ``SNAPSHOT_PRETRIGGER`` at that
moment. The buffer first records P cycles (the pre-trigger part, bit [3] of
``SNAPSHOT_CONTROL``), then waits for a trigger, recording all the time. The
first cycle after that holding a trigger event is the trigger cycle, and the
record is the P cycles before it, the trigger cycle and the 10,239 - P cycles
after it. So the trigger sample is ``n = 2P`` or ``2P + 1``, given in
``SNAPSHOT_TRIGGER_SAMPLE``. The arm write completes once the armed state is
visible, and the snapshot is done 10,239 - P cycles after the trigger cycle.
A write with several bits set applies the arm, else the stop, and a host
trigger written together with the arm waits for the pre-trigger part. A stop
completes once the idle state is visible. For example, with P = 1,024 and a
shot trigger on the odd sample of its cycle, ``SNAPSHOT_TRIGGER_SAMPLE`` reads
2,049, and the record holds 2,049 samples before the trigger sample and
18,430 after it.

==========================  ====================================================================
Trigger event               Sample
==========================  ====================================================================
Shot trigger (source 1)     The trigger sample of the capture (``trigger_hit``), the one that the
                            shot's window counts from
Level (sources 2 and 3)     Sample x[n] of the chosen channel with x[n-1] < level <= x[n]
                            (rising) or x[n-1] >= level > x[n] (falling), signed. The earlier of
                            the two in a cycle.
Host (any source)           The first sample of the cycle in which the ``SNAPSHOT_CONTROL[1]``
                            write takes effect. A host trigger during the pre-trigger part
                            takes effect in the first cycle after it.
==========================  ====================================================================

When the snapshot is done, ``SNAPSHOT_STATUS`` marks the record if, in any of
its cycles, ``sample_good`` was low ([0]) or the capture was training ([1]), or
if ``rst_dsp`` was asserted between two of its cycles ([2]). Bit [3] is set if
the ADC clock was declared lost at any time between the arm and the end of the
record, as seen on ``ctl_clk``. A clock loss also asserts ``rst_dsp`` and so
sets [2]. ``SNAPSHOT_TRIGGER_TIME`` gives the trigger sample's number, counted
like the ``sample_count`` of the DSP shot sequencer, so it can be compared with
a shot's trigger sample.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Sample read or bulk read while armed or filling
     - Error, so a read never mixes two records. ``SNAPSHOT_STATUS``,
       ``SNAPSHOT_TRIGGER_SAMPLE`` and ``SNAPSHOT_TRIGGER_TIME`` are
       refused in the same way.
   * - Sample read before the first arm or after a stop
     - Served, with undefined data.
   * - Arm while armed or filling
     - Restarts the snapshot. The earlier record is lost.
   * - Host trigger while idle or done, or stop while idle
     - Nothing happens, and the write completes.
   * - Trigger event during the pre-trigger part
     - Ignored, except a host trigger, which waits for the part to fill.
   * - Arm or sample read while a snapshot bulk read is streaming
     - Waits until the bulk read has sent its last beat, so the bulk read
       returns the record it started on.
   * - ``rst_dsp`` while armed or filling
     - The snapshot goes on recording while ``dsp_clk`` runs and is marked
       ([2], and [0] because ``sample_good`` is low during the reset). A
       clock loss stops the recording until the clock returns and marks
       [3] too.
   * - Any access to 0x30, 0x31, 0x35, 0x36 or a sample while ``rst_dsp``
       is asserted
     - Error. A waiting arm or stop ends with an error and may or may
       not have been applied.
   * - ``rst_ctl``
     - The settings return to their reset values. A snapshot in progress
       goes on, and so does the mark of a clock loss.

Bulk read ports
===============

The histograms and the snapshot each have a bulk read port on ``ctl_clk``,
through which the Ethernet front end reads 256 words (1,024 bytes) a request.

=====================  ===  =====  ================================================================
Signal                 Dir  Width  Meaning
=====================  ===  =====  ================================================================
``bulk_req_valid``     in   1      Request present, held until ``bulk_req_ready``
``bulk_req_addr``      in   24     Bulk address
``bulk_req_ready``     out  1      Takes the request, one cycle
``bulk_data_valid``    out  1      A data beat
``bulk_data``          out  32     Bin count or sample
``bulk_data_last``     out  1      The last beat of the request
``bulk_data_error``    out  1      With ``bulk_data_valid``: refused. That beat is also the last.
``bulk_data_ready``    in   1      The front end takes the beat
=====================  ===  =====  ================================================================

A taken request returns exactly 256 beats in address order, the last with
``bulk_data_last``, or exactly one beat with ``bulk_data_error`` and
``bulk_data_last``. Either side may pause. The histogram address is
``0x200000 + 0x1000q + a`` (bins ``a`` to ``a + 255`` of qubit q). The snapshot
address is the sample number n or ``0x300000 + n`` (samples n to n + 255). A
request is refused when its address is not a multiple of 256 or out of range,
while ``rst_sys`` (histogram) or ``rst_dsp`` (snapshot) is asserted, for the
snapshot while armed or filling, and when ``rst_sys`` comes while the
histogram's 256 bins are being read on ``sys_clk``. Beats are sent only after
that, from a transfer buffer or the snapshot EBRs on ``ctl_clk``, so a later
reset does not cut them.
