"""qrd: command line over the board operations."""
import argparse
import json
import sys
import time

import numpy as np

from model.bank import Bank
from qrdhost import calibrate, regs
from qrdhost.board import Board
from qrdhost.transport import REGISTER_PORT, STREAM_SOURCE_PORT, QrdError, Settings


def number(text):
    return int(text, 0)


def index_value(text):
    try:
        return int(text, 0)
    except ValueError:
        return text


def settings_from(args):
    settings = Settings(timeout=args.timeout, retries=args.retries, bulk_window=args.bulk_window,
                        bulk_timeout=args.bulk_timeout or args.timeout, runtime_folder=args.runtime_folder or "")
    return settings.scaled(args.time_scale) if args.time_scale != 1.0 else settings


def show(values):
    for name, value in values.items():
        print(f"{name:28s} {'-' if value is None else f'{value:#010x} {value}'}")


def command_status(board, args):
    show(board.status())
    print(f"register map: {regs.SOURCE}")


def command_stats(board, args):
    show(board.statistics())


def command_read(board, args):
    value = board.read(args.name, bank=args.bank, index=args.index)
    print(f"{args.name} = {value:#010x} ({value})")


def command_write(board, args):
    board.write(args.name, args.value, bank=args.bank, index=args.index)


def read_bank_file(path):
    with open(path) as handle:
        return Bank.from_json(handle.read())


def command_load(board, args):
    settings = read_bank_file(args.bank_file)
    if args.swap:
        board.start_stream(receive_buffer=args.buffer, stream_port=args.stream_port)
    report = board.load_bank(settings)
    print(f"bank {report.bank} loaded in {report.attempts} attempts: {report.writes} writes, {report.reads} reads")
    for failure in report.failures:
        print(f"  failed attempt: {failure}")
    if args.swap:
        swap = board.swap()
        print(f"swapped to bank {swap.bank}, first shot {swap.first_shot} ({swap.confirmed_by})")


def command_swap(board, args):
    if not args.no_stream:
        board.start_stream(receive_buffer=args.buffer, stream_port=args.stream_port)
    swap = board.swap()
    print(f"swapped to bank {swap.bank}, first shot {swap.first_shot} ({swap.confirmed_by})")


def command_stream(board, args):
    receiver = board.start_stream(receive_buffer=args.buffer, folder=args.out, stream_port=args.stream_port)
    print(f"receive buffer: asked {receiver.requested}, granted {receiver.granted}")
    ended = time.monotonic() + args.seconds
    while time.monotonic() < ended:
        receiver.collect(timeout=0.2)
        receiver.chunks = []
    summary = board.stop_stream()
    print(f"{summary['records']} records, {summary['gaps']} gaps ({summary['lost_packets']} packets lost), "
          f"{summary['restarts']} restarts, files in {args.out}")
    return 1 if summary["gaps"] else 0


def command_histograms(board, args):
    qubits = [int(text) for text in args.qubits.split(",")] if args.qubits else list(range(8))
    counts, read_shot = board.histograms(qubits)
    np.savez(args.out, counts=counts, qubits=np.array(qubits), read_shot=-1 if read_shot is None else read_shot)
    print(f"{counts.sum(axis=(1, 2)).tolist()} counts per qubit, R = {read_shot}, saved in {args.out}")
    if args.clear:
        board.clear_histograms(sum(1 << qubit for qubit in qubits))


def command_snapshot(board, args):
    snapshot = board.snapshot(args.trigger, args.level, args.pretrigger, args.falling, args.wait)
    np.savez(args.out, i=snapshot.in_phase, q=snapshot.quadrature, trigger_sample=snapshot.trigger_sample,
             trigger_time=snapshot.trigger_time, status=snapshot.status)
    print(f"trigger sample {snapshot.trigger_sample}, time {snapshot.trigger_time}, "
          f"status {snapshot.status:#04x}, saved in {args.out}")


def command_traces(board, args):
    board.start_stream(receive_buffer=args.buffer, stream_port=args.stream_port)
    request = board.arm_traces(args.count, args.stride, args.label, args.lead)
    print(f"tracing {request.count} shots from {request.first}, stride {request.stride}")
    prepared = np.load(args.pattern) if args.pattern else np.zeros((1, 8), dtype=np.int64)
    trace_set = board.collect_traces(request, prepared, args.wait)
    np.savez(args.out, shots=trace_set.shots, slots=trace_set.slots, traces=trace_set.traces,
             levels=trace_set.levels)
    print(f"{len(trace_set.shots)} traces saved in {args.out}, {trace_set.skipped_invalid} invalid shots left out")


def command_calibrate(board, args):
    prepared = np.load(args.pattern)
    calibrate.check_labels(prepared)
    active = board.bank_state()[0]
    recording = board.read_bank(active)
    board.start_stream(receive_buffer=args.buffer, stream_port=args.stream_port)
    request = board.arm_traces(args.count, args.stride, args.label, args.lead)
    trace_set = board.collect_traces(request, prepared, args.wait)
    bank, report = calibrate.retrain(recording, trace_set)
    with open(args.out, "w") as handle:
        handle.write(bank.to_json())
    for row in report:
        print(f"qubit {row['qubit']}: shift {row['shift']}, training accuracy {row['train_accuracy']:.4f}")
    print(f"bank written to {args.out} from {len(trace_set.shots)} traces")
    if args.load:
        board.load_bank(bank)
        swap = board.swap()
        print(f"loaded and swapped to bank {swap.bank}, first shot {swap.first_shot}")


def command_flash(board, args):
    with open(args.image, "rb") as handle:
        image = handle.read()

    def progress(done, total):
        if done % 0x40000 < 256 or done >= total:
            print(f"  {min(done, total)} of {total} bytes", flush=True)

    report, images = board.flash_update(image, restart=not args.no_restart, progress=progress)
    print(f"{report.image_bytes} bytes in {report.blocks} blocks and {report.pages} pages, "
          f"{len(report.rewritten_blocks)} blocks written again, {report.seconds:.1f} s")
    if images:
        print("images after each request: " + ", ".join(f"{image:#010x}" for image in images))


def command_reconfigure(board, args):
    from qrdhost import flash
    images = flash.start_primary(board.session, board.settings)
    print("images after each request: " + ", ".join(f"{image:#010x}" for image in images))


def parser():
    top = argparse.ArgumentParser(prog="qrd", description="host tool of the readout discriminator")
    top.add_argument("--board", default="192.168.1.100", help="board IPv4 address")
    top.add_argument("--port", type=number, default=REGISTER_PORT, help="register protocol UDP port")
    top.add_argument("--timeout", type=float, default=0.05, help="register response time-out, s")
    top.add_argument("--retries", type=int, default=8, help="sends of a request after the first")
    top.add_argument("--bulk-window", type=int, default=4, help="bulk reads outstanding")
    top.add_argument("--bulk-timeout", type=float, default=None, help="bulk response time-out, s")
    top.add_argument("--time-scale", type=float, default=1.0, help="multiplies every time (simulated board)")
    top.add_argument("--runtime-folder", default=None, help="folder of the session lock files")
    top.add_argument("--buffer", type=int, default=None, help="feature stream receive buffer, bytes")
    top.add_argument("--stream-port", type=number, default=STREAM_SOURCE_PORT,
                     help="UDP port the board sends the feature stream from")
    commands = top.add_subparsers(dest="command", required=True)

    commands.add_parser("status", help="ID, status, bank state, trace pointers")
    commands.add_parser("stats", help="every counter")
    for name in ("read", "write"):
        sub = commands.add_parser(name, help=f"{name} a register by name")
        sub.add_argument("name")
        if name == "write":
            sub.add_argument("value", type=number)
        sub.add_argument("--bank", type=int, default=None)
        sub.add_argument("--index", type=index_value, default=None, help="entry number or name")
    sub = commands.add_parser("load", help="load a bank file (model Bank JSON) into the shadow bank")
    sub.add_argument("bank_file")
    sub.add_argument("--swap", action="store_true", help="swap to it and confirm by the records")
    sub = commands.add_parser("swap", help="swap to the shadow bank")
    sub.add_argument("--no-stream", action="store_true", help="confirm by SWAP alone")
    sub = commands.add_parser("stream", help="feature records to .npy chunks")
    sub.add_argument("--out", required=True)
    sub.add_argument("--seconds", type=float, default=10.0)
    sub = commands.add_parser("histograms", help="read histograms")
    sub.add_argument("--out", required=True)
    sub.add_argument("--qubits", default=None, help="comma-separated, default all")
    sub.add_argument("--clear", action="store_true")
    sub = commands.add_parser("snapshot", help="arm the raw snapshot and read it")
    sub.add_argument("--out", required=True)
    sub.add_argument("--trigger", choices=sorted(Board.TRIGGER_SOURCES), default="host")
    sub.add_argument("--level", type=int, default=0)
    sub.add_argument("--pretrigger", type=int, default=1024)
    sub.add_argument("--falling", action="store_true")
    sub.add_argument("--wait", type=float, default=1.0)
    for name in ("traces", "calibrate"):
        sub = commands.add_parser(name, help="trace labeled shots" if name == "traces"
                                  else "trace labeled shots, retrain and write a bank file")
        sub.add_argument("--count", type=int, required=True)
        sub.add_argument("--stride", type=int, default=8)
        sub.add_argument("--label", type=number, default=1)
        sub.add_argument("--lead", type=int, default=None, help="shots ahead of the trigger count")
        sub.add_argument("--pattern", required=name == "calibrate",
                         help=".npy (P, 8) of prepared levels, shot n prepared as row n mod P")
        sub.add_argument("--wait", type=float, default=2.0)
        sub.add_argument("--out", required=True)
        if name == "calibrate":
            sub.add_argument("--load", action="store_true", help="load the new bank and swap to it")
    sub = commands.add_parser("flash", help="write the primary image (packed flash file) with verify")
    sub.add_argument("image")
    sub.add_argument("--no-restart", action="store_true")
    commands.add_parser("reconfigure", help="restart into the primary")
    return top


COMMANDS = {"status": command_status, "stats": command_stats, "read": command_read, "write": command_write,
            "load": command_load, "swap": command_swap, "stream": command_stream,
            "histograms": command_histograms, "snapshot": command_snapshot, "traces": command_traces,
            "calibrate": command_calibrate, "flash": command_flash, "reconfigure": command_reconfigure}


def main(argv=None):
    args = parser().parse_args(argv)
    try:
        with Board(args.board, args.port, settings_from(args)) as board:
            return COMMANDS[args.command](board, args) or 0
    except (QrdError, ValueError, KeyError, OSError) as error:
        print(f"qrd: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
