#!/usr/bin/env python3
"""Run nextpnr, follow its log and stop it when the placer or the router stops making progress."""
import argparse
import os
import re
import selectors
import signal
import subprocess
import sys
import time

OVERLAP = re.compile(r"Info: overlap: (.*)")
ITERATION = re.compile(r"Info: iter=(\d+) ")
GROUP = re.compile(r"(\w+)=([\d.]+)%")
# Router1's progress line: iterations | with and without ripup | deltas | arcs left | batch and total seconds
ROUTER = re.compile(r"Info:\s+\d+\s+\|\s+\d+\s+\d+\s+\|\s+-?\d+\s+-?\d+\s+\|\s+(\d+)\|\s+[\d.]+\s+([\d.]+)\|")


class Watch:
    def __init__(self, placer_iterations, placer_points, router_seconds):
        self.placer_iterations = placer_iterations
        self.placer_points = placer_points
        self.router_seconds = router_seconds
        self.iteration = None
        self.best = None
        self.best_iteration = None
        self.routing = False
        self.fewest = None
        self.fewest_clock = None
        self.fewest_log = None
        self.last_log = None

    def line(self, text, now):
        """Read one log line; the reason for a stall, or None."""
        found = ITERATION.match(text)
        if found:
            self.iteration = int(found.group(1))
            return None

        found = OVERLAP.match(text)
        if found and self.iteration is not None:
            groups = {name: float(value) for name, value in GROUP.findall(found.group(1))}
            if not groups:
                return None
            group, worst = max(groups.items(), key=lambda item: item[1])
            if self.best is None or worst <= self.best[1] - self.placer_points:
                self.best = (group, worst)
                self.best_iteration = self.iteration
            elif self.iteration - self.best_iteration >= self.placer_iterations:
                return (f"placer overlap held at {worst:.1f}% {group} (best {self.best[1]:.1f}% {self.best[0]} "
                        f"at iteration {self.best_iteration}), not {self.placer_points:g} point lower in "
                        f"{self.placer_iterations} iterations, stopped at iteration {self.iteration}")
            return None

        if text.startswith("Info: Routing complete"):
            self.routing = False
            return None
        found = ROUTER.match(text)
        if found:
            arcs, total = int(found.group(1)), float(found.group(2))
            self.last_log = total
            if self.fewest is None:
                self.routing = True
                self.fewest, self.fewest_clock, self.fewest_log = arcs, now, total
            # the time since the last minimum is judged before this line can set a new one
            reason = self.check(now)
            if arcs < self.fewest:
                self.fewest, self.fewest_clock, self.fewest_log = arcs, now, total
            return reason
        return None

    def check(self, now):
        """The router's stall, judged on the wall clock and on the router's own seconds."""
        if not self.routing:
            return None
        held = max(now - self.fewest_clock, self.last_log - self.fewest_log)
        if held >= self.router_seconds:
            return (f"router held at {self.fewest} arcs or more for {held:.0f} s "
                    f"(limit {self.router_seconds:.0f} s), {self.last_log:.0f} s into routing")
        return None


def stop(process):
    process.send_signal(signal.SIGTERM)
    try:
        process.wait(timeout=30)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()


def follow(process, watch):
    """Echo nextpnr's output and return the first stall found, or None when nextpnr has ended."""
    selector = selectors.DefaultSelector()
    selector.register(process.stdout, selectors.EVENT_READ)
    pending = b""

    # nextpnr's stderr is unbuffered, unlike its --log file, so a silent router is seen as such
    while True:
        ready = selector.select(timeout=5)
        now = time.monotonic()
        if not ready:
            reason = watch.check(now)
            if reason:
                return reason
            continue
        chunk = os.read(process.stdout.fileno(), 65536)
        if not chunk:
            return None
        sys.stderr.buffer.write(chunk)
        sys.stderr.flush()
        pending += chunk
        *lines, pending = pending.split(b"\n")
        for raw in lines:
            reason = watch.line(raw.decode(errors="replace").rstrip(), now)
            if reason:
                return reason


def terminated(number, frame):
    raise SystemExit(128 + number)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stall", required=True, help="file that receives the STALL line")
    parser.add_argument("--placer-iterations", type=int, default=200)
    parser.add_argument("--placer-points", type=float, default=1.0)
    parser.add_argument("--router-minutes", type=float, default=10.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("pnr_watchdog: no command")
    if os.path.exists(args.stall):
        os.remove(args.stall)

    watch = Watch(args.placer_iterations, args.placer_points, args.router_minutes * 60)
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)

    # a stop of the flow itself takes nextpnr with it, which runs in a process group of its own
    # under timeout
    signal.signal(signal.SIGTERM, terminated)
    try:
        reason = follow(process, watch)
    except (KeyboardInterrupt, SystemExit):
        stop(process)
        raise

    if reason:
        stop(process)
        with open(args.stall, "w") as handle:
            handle.write(f"STALL: {reason}\n")
        print(f"pnr_watchdog: STALL: {reason}", file=sys.stderr)
        return 1
    return process.wait()


if __name__ == "__main__":
    sys.exit(main())
