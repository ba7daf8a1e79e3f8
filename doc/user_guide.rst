Readout discriminator: user guide
=================================

The board takes the feedline's baseband I and Q from the dual ADC, answers
every trigger with a state word on the sequencer link, and sends the host one
feature record per shot over gigabit Ethernet. The host reaches everything
else through the register protocol on the same link: the two settings banks,
the histograms, the raw snapshot, the trace ring in SDRAM, the counters and
the configuration flash. This guide shows how a lab brings up a new board and
runs it with the host package ``qrdhost`` and its command-line tool ``qrd``.
The registers and the protocol are specified in the interface document; the
commands below only drive them.

Installing the host package
---------------------------

The package needs Python 3.11 and NumPy. It imports the reference model for
bank files and training, and both install from a checkout::

    pip install ./software
    qrd --help

Every command takes ``--board`` (default 192.168.1.100) and ``--port``
(default 0x5152). ``--timeout`` and ``--retries`` set how long the tool waits
for a response and how often it sends a request again. The defaults suit a
board on a direct link; a board behind a switch rarely needs more.

One register session per board is allowed at a time. The tool takes a lock
named after the board's address and port under the runtime folder
(``--runtime-folder``), and a second ``qrd`` on the same board stops with an
error while the first runs. Two sessions would each take up the board's kept
sequence number and then take each other's responses.

Bringing up a new board
-----------------------

Power-up
~~~~~~~~

At power-up the device loads the primary image from flash, or the golden
(recovery) image when the primary fails its check. The PLL locks to the ADC
reference, the PHY is held in reset for 10 ms, the ADC SPI master loads the
user pattern and the capture trains every lane. The SDRAM controller runs its
start-up in about 105 µs. None of this needs the host.

Finding the board
~~~~~~~~~~~~~~~~~

Give the host's interface an address in 192.168.1.0/24 and check that the
board answers ARP and ICMP echo::

    ip addr add 192.168.1.1/24 dev eth1
    ping -c 3 192.168.1.100
    ip neigh show 192.168.1.100      # 02:51:52:44:00:01

The board answers only ARP, ICMP echo and UDP to its own address and port.
No answer at all means no link (check the PHY LEDs and the cable) or a board
still in the PHY reset; an ARP answer without an echo reply means a frame
fault, which the Ethernet counters show (below).

Identity and status
~~~~~~~~~~~~~~~~~~~

``qrd status`` reads ``ID``, ``STATUS``, the bank state, the trace pointers
and the image ID::

    qrd status
    qrd read ID                      # 0x51524401 (primary)
    qrd read FLASH_IMAGE_ID          # 0x51524481 in the golden or spare image

``STATUS`` shows the board's state in its low byte:

=====  ==========================================  ==========================
Bit    Meaning                                      Expected after bring-up
=====  ==========================================  ==========================
[0]    ADC aligned                                  1
[1]    ADC clock lost                               0
[2]    DSP in reset                                 0
[3]    Active bank                                  0 after power-up
[4]    Swap pending                                 0
[5]    Old bank draining                            0
[6]    Training                                     0
[7]    ``sys_clk`` phase trained since the lock      1
=====  ==========================================  ==========================

A board that stays with bit 0 low and bit 6 high cannot train its lanes: the
ADC is not sending the user pattern (check its SPI wiring and reset), or a lane
is broken. Bit 1 high means the ADC's DCO is missing.

ADC lanes
~~~~~~~~~

The capture retrains on its own after a frame error or a failed pattern check,
and the host can ask for a retraining with ``CONTROL[0]``. Pattern checks run
every ``PATTERN_INTERVAL`` ``dsp_clk`` cycles (1 ms by default)::

    qrd write CONTROL 3              # ask for a retraining, keep the pattern check on
    qrd read COUNTER --index retrains
    qrd read COUNTER --index "frame errors"
    qrd read COUNTER --index "pattern check failures"

A count of retrainings that keeps rising with the board idle points at a lane
at the edge of its eye (a board or cable fault), since a sound lane drifts by
far less than the check interval allows.

PHY management
~~~~~~~~~~~~~~

``PHY_CONTROL`` drives the PHY reset and one MDIO transaction at a time.
Wait until bit 31 reads 0 (the PHY is out of reset), start a read of a
clause 22 register, poll bit 30 and take the data from bits [15:0]. For
example, the basic status register (register 1) of the PHY at address 0::

    qrd write PHY_CONTROL 0x44010000     # start, read, PHY 0, register 1
    qrd read PHY_CONTROL                 # bit 30 clear, bits [15:0] = status

A read while the PHY is in reset returns 0xFFFF. Writing bit 31 resets the
PHY for 10 ms, which also drops the link, so the host loses the board for that
time and then finds it again by ARP.

SDRAM
~~~~~

``TRACE_UNIT_STATUS[0]`` reads 1 once the SDRAM controller has finished its
start-up, and ``SDRAM_REFRESHES`` rises by about 64,000 per second after it.
A controller that never gets ready leaves the trace ring empty: traced shots
then keep their records but their slots are never written.

The sequencer link
~~~~~~~~~~~~~~~~~~

Check the link from the sequencer side. Between frames every data lane is 0
and ``link_clk`` runs at 125 MHz. Each trigger gets exactly one 4-cycle frame,
starting with the start bit on lane 0, with even parity over all 40 bits, at
the bank's ``ANSWER_LATENCY`` after the trigger. With the board idle, send a
few triggers and compare the frame count and the low four shot bits with the
board's ``triggers`` counter. A frame with every state 3 is an invalid answer:
the records' flags tell why (below).

Running
-------

Loading a bank and swapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank file is the model's bank settings in JSON: tone frequencies and phase
offsets, window delay and length, answer latency, feature shifts, kernels,
discriminant coefficients and margin thresholds. ``qrd load`` writes the whole
shadow bank, reads back every readable register, and with ``--swap`` swaps
to it between shots and confirms the swap by the bank flag of the next
records::

    qrd load bank.json --swap

The load fails, and the tool writes the whole shadow bank again, when any entry
is refused or not executed, a request times out, the status registers show a
reset or a clock loss, or the feature stream restarts during the load. Kernel
weights cannot be read back, so they are checked only through the features of
the shots that follow. A bank of 64-sample kernels is about 4,200 register writes in
requests of up to 128 operations, which takes well under a second on a direct
link.

The feature stream
~~~~~~~~~~~~~~~~~~

``qrd stream`` enables the stream from its own socket, because the board sends
records to the address and port of the request that enabled it, and writes the
records to NumPy files in a folder::

    qrd stream --out run1 --seconds 60

At a shot every 2.5 µs the stream carries 400,000 records/s in about 12,000
datagrams/s. The receiver runs in a process of its own and asks the kernel for
a receive buffer of a quarter of a second of datagrams (``--buffer`` sets
another size). Linux caps that buffer at ``net.core.rmem_max``, so allow it
once as root::

    sysctl -w net.core.rmem_max=67108864

The tool reports the buffer size that it was granted, every gap in the packet
sequence (records lost on the way or in the host) and every restart of the
sequence at 0 (a reset of the board's transmit side).

Records carry the shot number, the state word, the margin levels, the features
of every qubit and flags. A valid record has flag [0] set; an invalid one says
why in flags [4] (ADC clock stall, loss or DSP reset) and [5] (no result by the
answer time). Flag [6] means a trigger was discarded since the previous record.

Histograms
~~~~~~~~~~

Every valid shot adds to a 64 x 64 histogram of its qubit's feature. A read
also gives the last shot counted, so the counts can be compared with the
streamed records::

    qrd histograms --out hist.npz            # all qubits
    qrd histograms --out hist.npz --qubits 0,2 --clear

Traces and calibration
~~~~~~~~~~~~~~~~~~~~~~

A trace request stores the decimated samples of labeled shots in SDRAM slots
(2 KB each, 32,768 slots). The tool reads the accepted trigger count and arms
the request a number of shots ahead of it (``--lead``), because a request
whose first shot is already past traces nothing until the 16-bit shot number
comes round. Then it reads the slots back and checks each slot's record::

    qrd traces --count 1000 --stride 8 --label 7 --out traces.npz

Calibration needs the prepared state of every shot. The sequencer prepares a
joint state per shot from a schedule of P rows, shot n taking row n mod P, and
``--pattern`` gives that schedule to the tool as a NumPy file of (P, 8) levels.
The tool joins it with the traced slots by shot number and trains new kernels,
shifts, discriminants and margin thresholds::

    qrd calibrate --count 3000 --stride 8 --pattern prepared.npy --out new_bank.json --load

The prepared states must vary from shot to shot so that every qubit's labels
are independent of every other's (uniform random joint states do). A run in
which all qubits are prepared alike would let each kernel fit its neighbours'
tones, so the tool refuses label sets whose qubits are correlated. The new bank
keeps the recording bank's tone frequencies, phase offsets, window delay,
window length and answer latency, because the traces were recorded with them.
Record the calibration with 64-sample windows: a shorter window stores zero
words in the rest of each slot.

Tracing one shot in eight at 2.5 µs writes 100 MB/s, more than the host can
read back over gigabit Ethernet beside the stream, so a long traced run is a
burst that the empty ring absorbs. Calibration reads a few thousand slots,
which takes seconds.

Updating the flash
------------------

The primary image is updated with the packed flash file that the build makes
(``multiboot.bin``), never with a bare bitstream. The tool erases and writes
only the primary region, verifies every page, and refuses a file that would
reach the golden image; the golden and spare regions are never written::

    qrd flash multiboot.bin

Then it starts the new primary. A reconfiguration request from the primary
starts the golden image, and it takes up to three requests to come back to the
primary, so the tool writes the request once, waits for the board to answer
ARP again, reads ``FLASH_IMAGE_ID`` and repeats while it reads 0x51524481. It
never sends a reconfiguration request again after a lost response, because
the first request after configuration runs whatever its sequence number.
``qrd reconfigure`` does the same without a flash update. A power cycle always
starts the primary, or the golden image when the primary fails its check.

The golden image answers the register protocol with the same addresses, so a
board that came up in it (``FLASH_IMAGE_ID`` reads 0x51524481 after a power
cycle) is updated in the same way.

When something is wrong
-----------------------

``qrd stats`` reads every counter. The counters saturate (the trace unit's
statistics wrap), so take differences over a run.

===================================  ==============================================================
Symptom                              Where to look
===================================  ==============================================================
Every answer invalid                 ``STATUS`` (aligned, clock lost, DSP in reset); the bank's
                                     ``ANSWER_LATENCY`` and window settings; counters
                                     ``late results`` and ``spacing errors``
Some answers invalid                 Record flags [4] and [5]; counters ``stalls``,
                                     ``clock losses``, ``pattern check failures``
Frames missing at the sequencer      Counter ``overruns`` (triggers closer than 32 ns), record
                                     flag [6]
Records missing at the host          Packet sequence gaps reported by the receiver; counter
                                     ``feature records lost``; the receive buffer size
No response to requests              ARP and ping; ``FCS errors``, ``runts``, ``receive
                                     overflows``; another session holding the board
Traces missing or incomplete         Record flags [1], [2] and [7]; counters ``traces without a
                                     slot`` and ``TRACES_DROPPED``; ``TRACE_UNIT_STATUS``
===================================  ==============================================================
