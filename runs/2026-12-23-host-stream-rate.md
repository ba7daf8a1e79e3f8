# Host stream and trace read rates on loopback

The host package (`software/qrdhost`) receives the feature stream in a process of its own and
hands records to the caller in chunks. These runs show whether it keeps up with 400,000 records/s
(a shot every 2.5 µs) when the caller stops reading for a second, and what the trace slot reads
reach with the package's window of outstanding bulk reads. Both run against Python stand-ins on
127.0.0.1, not against the image, so they measure the host side only.

```
PYTHONPATH=software:. python3 -m qrdhost.loopback stream --rate 400000 --seconds 10 --pause 1 --stall 0.1
PYTHONPATH=software:. python3 -m qrdhost.loopback traces --slots 4000 --window W
```

The generator sends 33 records per datagram at the given rate, paced against the clock. The
consumer pause stops the parent from reading the receiver's queue, and the stall stops the
receiver process itself with SIGSTOP, so that only the socket buffer holds the datagrams. The
receiver asks for a buffer of 0.25 s of full datagrams (3,556,445 bytes, which Linux doubles to
7,112,890), because the kernel counts 2,304 bytes per 1,464-byte datagram on this socket
(measured by filling a socket of known size). `net.core.rmem_max` is 4,194,304 here, so 8 MB is
the most a socket gets, about 0.26 s at this rate. A larger request is capped and the receiver
warns, for example "asked for 30000000 bytes of receive buffer, the kernel granted 8388608".

## Cause and fix

The first receiver parsed and copied each datagram and updated its shared counters per datagram.
On the machine with a load average of 15 to 24 (other builds running) it lost 0.8 to 1.9% of
the records even without any pause. It now receives straight into one arena, takes each
datagram's records as one NumPy view of it (a structured big-endian dtype) and updates the
shared counters once per chunk. Parsing with a copy takes 8.2 µs per datagram.

| Run (400,000 records/s, 10 s) | Load average | Lost records |
|---|---|---|
| First receiver, 1 s consumer pause | 15.6 | 31,581 (957 packets in 9 gaps) |
| First receiver, no pause | 15.4 | 75,834 |
| Arena receiver, 1 s consumer pause | 23.1 | 0 |
| Arena receiver, 1 s pause and 0.1 s stall, three runs | 14.8 to 19.9 | 0 |
| Arena receiver, 1 s pause and 0.1 s stall | 5.3 | 0 (4,000,000 of 4,000,000) |
| Arena receiver, 1 s pause and 0.2 s stall, two runs | 24.4 | 5,841 and 429 |
| Buffer of 65,536 bytes asked (131,072 granted), 1 s pause, 0.1 s stall | 5.0 | 486,717 (14,749 packets in 342 gaps), reported, exit status 1 |

A 0.2 s stall is close to the 0.26 s that the largest buffer holds, and the receiver must also
catch up while datagrams keep coming, so it lost records on the loaded machine.

## Trace reads

| Window | Slots/s | MB/s | Load average |
|---|---|---|---|
| 1 | 2,006 | 4.1 | 7.5 |
| 4 | 2,041 | 4.2 | 8.6 |
| 8 | 2,001 | 4.1 | 8.6 |
| 16 | 3,314 | 6.8 | 9.9 |

Every slot read back equal to what the fake board holds, with no resend. In an earlier run at a
load of 12.6 the window of 4 reached 6,920 slots/s (14.2 MB/s). A profile of the host side with a
window of 4 (2,000 slots) took 1.5 s for 4,000 requests, 0.6 s of it in `sendto`, which on
loopback includes the delivery to the fake board's socket. These figures are bounded by one
Python request per kilobyte on both sides rather than by the window. They are far below the
86.5 MB/s that the image's read-ahead gives, so the host cannot read the traces of a
one-in-eight run as fast as the image writes them.

Nothing here ran against the image or a board. The loss figures depend on the machine's load.
