# Four-state run 2: through a traced case

The first four-state run (record "Four-state run of the top level in Icarus") ended at 100 µs with
idle ADC data and no host, and it had the SDRAM start-up cut to 256 cycles. So no SDRAM write or
read, register response, feature packet or state word was ever sampled with unknowns possible. We
extended it to play case `trace_request_stride` over Ethernet with the full SDRAM start-up and to
end only after the host has read back a whole trace:

```
make four-state            # flow/four_state.sh build/four_state, 600 us limit
```

## Testbench

The Verilator testbench's host, PHY, SDRAM and ADC port models use constructs that Icarus 13.0
does not elaborate (reference ports, associative arrays, unpacked structs, declared lifetimes and a
variable index into an outer packed dimension), so
`sim/icarus` has small models of its own:

| File | What it does |
|---|---|
| `tb_x_check.sv` | clocks, the ADC (user pattern from the SPI writes to registers 0x05, 0x19 to 0x20 and 0x0D, then the case's samples and triggers), the case's writes over Ethernet, the output checks and the step checks |
| `icarus_rgmii_host.sv` | RGMII PHY and host: RXC 100 ppm slow, register requests with sequence numbers, bulk reads, feature packets counted |
| `icarus_sdram.sv` | SDRAM part behind 5 ns of board delay out and 1 ns back: stores writes, answers reads at the CAS latency, and reads X from any word never written |
| `countones_probe.sv` | tells whether the installed Icarus still needs the workaround below |

Only the PHY reset is still cut (`PHY_RESET_CYCLES` 200 instead of 500,000), because 10 ms cannot be
simulated here. The trace unit's `INIT_CYCLES` keeps its 10,240 cycles. The case's set-up writes go
in requests of up to 128 writes (two for its 140), the writes during the stream at their sample, and the case's
five reads are left out, because a request over Ethernet lands some hundred samples after it is
sent and the Verilator case already checks them. The SDRAM data bus is checked as the FPGA drives
it, since the part drives it during reads.

The run fails on any X (or Z, except on `phy_mdio` and `sdram_dq`) at a board output after its
domain's reset, and also unless each of these happened: the capture aligned, the SDRAM took at
least 100 µs from `rst_sdram` to its first idle state, a whole trace (512 words) was written after
that, the trace request assigned three slots, the host read slot 0 back (512 words, none unknown,
not all zero) after the first trace write, a feature packet reached the host, the link sent one
frame for every trigger, and RXC ran between -150 and -50 ppm.

## Capture offset pick in Icarus

An earlier try at this extension, not committed, was reported never to align the capture in Icarus:
at `S_OFFSET_PICK` the flops `offset_unique` read 0 on every data lane although each lane had
exactly one candidate bit, while the Verilator cases align. We did not have its testbench. The RTL is

```
offset_unique[lane] <= ($countones(candidate_ok[lane]) == 1);
```

This is an Icarus fault, not an X source or a construct open to two readings. Icarus 13.0 hands
`$countones` a part-select with a variable index through a scratch buffer and fills only its low
8 bits, and the stale upper bits of that word are counted too (Icarus issue "$countones() gives
wrong result when used inline in an expression", which names `$onehot` and `$countbits` as well).
The probe has the capture's form and 0x20 on every lane, as in this run:

```
countones probe: offset_unique 000000000000 where every lane has one candidate, so the testbench's workaround is needed
```

Verilator 5.046 gives 111111111111 on the same file. Yosys 0.69 with `read_slang` proves the same
loop equal to a one-hot test of each lane (`sat -prove ok 1 -verify` on a scratch module, which
fails against a wrong reference), and the netlist smoke test, which needs an aligned capture,
passes on the netlists of the full-size runs (not rerun here). So the RTL stays as it is. The testbench forces `offset_unique` to the same
test counted bit by bit on `dsp_clk` (`+no_countones_workaround` turns the force off). What the stale
bits hold depends on what Icarus evaluated before, so the fault does not always show in the whole
testbench. With the force off (`flow/four_state.sh build/fs_noworkaround 600000
+no_countones_workaround`, testbench of cd8af40) this testbench aligned on the first attempt as well, the pick printed
`offset_unique 111111111111`, and the whole run passed with the same figures. So the capture
failure of the earlier try was not reproduced here, and the force stays because nothing in
Icarus 13.0 keeps those bits clean.

## Result

`make four-state` on the tree of commit 4f1099a passed. From its log:

```
countones probe: offset_unique 000000000000 where every lane has one candidate, so the testbench's workaround is needed
case tests/cases/trace_request_stride: 7940 samples, 150 ops, ends at sample 7939
[23137.4 ns] ID 51524401
[76962.8 ns] STATUS 00000081 after 21 polls
[135368.6 ns] set-up done, 140 ops
[135371.0 ns] stream starts at ADC sample 33838
[167127.0 ns] stream ends at sample 7939
run ends at 260765.2 ns: case done
sdram reset ends            687.5 ns
PHY reset ends             4717.0 ns
ADC aligned               75493.0 ns (attempt 1, 21 SPI frames)
SDRAM idle               104917.0 ns
first trace write        147802.0 ns (WRITE at the pins)
first SDRAM read         173782.0 ns (READ at the pins)
first host read          190920.6 ns (response at the host)
first feature packet     255765.2 ns (at the host)
SDRAM part: 6 activates, 1536 words written, 768 read, 38 refreshes, 0 rows above 511
trace pointers: write 3, done 3; 512 words read, 0 unknown, 8 not zero
link: 26 frames for 26 triggers
host: 33 frames received, 1 feature packets, 0 errors; 5 case reads left out
clock edges: ctl 13037, sys 32590, dsp 32594, sdram 26073, rx 32592
RXC offset -100.0 ppm over 32592 rising edges
group samples taken: 2600732
X-CHECK PASS
```

| Step | Time (ns) |
|---|---|
| `rst_sdram` ends | 687.5 |
| ADC aligned, first attempt | 75,493.0 |
| SDRAM idle after the full start-up | 104,917.0 |
| first trace write (WRITE at the pins, shot 3 in slot 0) | 147,802.0 |
| first SDRAM read at the pins | 173,782.0 |
| first host read (slot 0, words 0 to 255, response at the host) | 190,920.6 |
| first feature packet at the host (26 records, closed by its 100 µs time-out) | 255,765.2 |

No board output was unknown after its domain's reset in 2,600,732 group samples, and the link sent
26 frames for the case's 26 triggers. The case's
windows are one decimated sample long, so 8 of slot 0's 512 words hold samples and the rest are 0.

| | Run 1 | Run 2 |
|---|---|---|
| Length | 100 µs | 260.8 µs |
| SDRAM start-up | cut to 256 cycles, idle at 5.07 µs | 10,240 cycles, idle at 104.9 µs (104.2 µs after `rst_sdram`) |
| ADC | idle data, not aligned | pattern, aligned at 75.5 µs, case samples |
| Host traffic | none | register requests, 2 bulk reads, 1 feature packet (33 frames received) |
| SDRAM writes and reads | none | 1,536 words written, 768 read |
| Link frames | none | 26, one for each trigger |
| Unknown outputs | none | none |
| Time | 5 minutes | 6.6 minutes wall and 6.3 minutes CPU at a load average of 19 to 27, 11.5 minutes wall at 44 to 55 (commit 7227a3b, without the link count) |

## Checks seen to fail

The first two ran on this testbench before the RXC and link checks were added.

- The run cut at 180 µs (`flow/four_state.sh build/fs_short 180000`) failed with exit status 1:
  `FAIL: the host did not read back a whole trace after the first trace write`, and the trace and
  packet checks.
- With the SDRAM part reading X from every word (a throwaway edit of `icarus_sdram.sv`) the run
  failed with `FAIL: rgmii_txd unknown in 27412 samples, first at 182599.8 ns` and `FAIL: the trace
  read back is unknown or all zero`.
- The run cut at 150 µs (`flow/four_state.sh build/fs_cut150 150000`) printed `link: 7 frames for
  8 triggers` and failed with `FAIL: the link did not answer every trigger once`, among five others.
- With the host's RXC period set to 8.000 ns a 10 µs run printed `RXC offset 0.0 ppm` and
  `FAIL: RXC is not 100 ppm slow`.

## Correction to the first record

The first record says the testbench ran RXC at 125 MHz less 100 ppm. Its half period of
`#4.0004` is rounded to the testbench's 1 ps precision, so RXC ran at exactly 125 MHz (12,500 rising
edges in 100 µs, and 10,000 in 80 µs when we repeated it on commit 3f8d234), and the receive side
saw no offset.
The corrected text is: "The testbench drives clk_50m, a 250 MHz ADC DCO with a running frame clock
and idle (all zero) data, and RXC at exactly 125 MHz (the intended 100 ppm offset was lost to the
1 ps time precision)." Run 2 schedules RXC from an absolute time and measured -100.0 ppm.

## Not checked

The case's reads were not compared, and the trace read back was not compared with the model (the
Verilator case `trace_request_stride` does both). No reset of a single domain was requested, MDIO,
the flash and JTAG stayed idle, and the capture's periodic pattern check (every 1 ms) did not come
round. The PHY reset was cut as before. The run is not in CI.
