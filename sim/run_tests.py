#!/usr/bin/env python3
"""Build and run the unit testbenches and the top-level cases under Verilator."""
import argparse
import concurrent.futures
import functools
import heapq
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "sim"
CASES = ROOT / "tests" / "cases"
CASE_FILES = ("adc.hex", "ops.txt", "expect.txt", "case.txt", "records.txt")

VERILATOR_FLAGS = [
    "--binary", "--timing", "-O3", "--x-assign", "unique", "--x-initial", "unique",
    "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-TIMESCALEMOD", "-Werror-IMPLICITSTATIC", "-j", "8",
    "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1",
]

UNITS = {
    "ddc_tone": ["rtl/dsp/ddc_tone.sv"],
    "kernel_integrator": ["rtl/dsp/kernel_integrator.sv"],
    "discriminator": ["rtl/dsp/discriminator.sv", "rtl/dsp/margin_compare.sv", "sim/ecp5/CCU2C.sv"],
    "counter_read": ["rtl/regs/register_core.sv"],
    "bank_registers": ["rtl/regs/register_core.sv", "rtl/regs/settings_dsp.sv"],
    "sdram_model": ["sim/tb/sdram_model.sv"],
    "spi_flash_model": ["sim/tb/spi_flash_model.sv"],
    "flash_controller": ["rtl/host/flash_controller.sv", "sim/tb/spi_flash_model.sv"],
    "histogram_pipeline": ["rtl/dsp/histogram.sv", "sim/ecp5/DP16KD.sv"],
    "histogram": ["rtl/dsp/histogram_array.sv", "rtl/dsp/snapshot.sv", "rtl/dsp/dsp_units_regs.sv",
                  "sim/unit/tb_dsp_units.sv", "sim/ecp5/DP16KD.sv"],
    "snapshot": ["rtl/dsp/histogram_array.sv", "rtl/dsp/snapshot.sv", "rtl/dsp/dsp_units_regs.sv",
                 "sim/unit/tb_dsp_units.sv", "sim/ecp5/DP16KD.sv"],
    "trace_unit": ["rtl/trace/trace_unit.sv", "sim/tb/sdram_model.sv"],
    "trace_reset": ["rtl/trace/trace_unit.sv", "sim/tb/sdram_model.sv", "sim/unit/tb_trace_unit.sv"],
    "clock_monitor": ["rtl/capture/clock_monitor.sv"],
    "adc_capture": ["rtl/capture/adc_capture.sv", "sim/ecp5/DELAYF.sv", "sim/ecp5/IDDRX2F.sv", "sim/ecp5/CLKDIVF.sv"],
    "shot_control": ["rtl/shot/shot_record.sv", "rtl/shot/shot_control.sv", "rtl/shot/sequencer_link.sv"],
    "slot_ring": ["rtl/shot/shot_record.sv", "rtl/shot/shot_control.sv", "rtl/trace/trace_unit.sv", "sim/tb/sdram_model.sv"],
    "host_transmit": ["rtl/host/frame_fifo.sv", "rtl/host/feature_packetizer.sv", "rtl/host/mac_tx.sv"],
    "host_receive": ["rtl/host/rgmii_rx.sv"],
}

# Host model and PHY model against a behavioural front end, at both ends of the PHY clock range
ETH_MODEL_SOURCES = ["sim/tb/eth_phy_model.sv", "sim/tb/eth_host.sv", "sim/tb/eth_image_stub.sv",
                     "sim/tb/tb_eth_models.sv"]
ETH_MODEL_RUNS = [("model/eth_host", []), ("model/eth_host+ppm_plus100", ["+ppm=100"]),
                  ("model/eth_host+ppm_minus100", ["+ppm=-100"])]

# The image is reached over Ethernet once the front end is in the tree, else through the test bus port
ETHERNET = (ROOT / "rtl" / "host" / "bus_fabric.sv").exists()


def feature_port_tied():
    """True while the top level ties the packetizer's record input off (no shot control port yet)."""
    top = ROOT / "rtl" / "top" / "qrd_top.sv"
    return top.exists() and re.search(r"assign\s+feature_valid\s*=\s*1'b0", top.read_text()) is not None


FEATURE_STREAM = ETHERNET and not feature_port_tied()

# Cases whose access in the first ctl_clk cycle after a reset cannot be timed over Ethernet run
# again in a build with the testbench's bus port, which presents the access in that cycle.
# register_map runs there too, because the bus port walks the map in a fifth of the Ethernet time.
BUS_PORT_CASES = ["reset_dsp", "reset_sys", "reset_ctl", "reset_tx", "sys_reset_after_swap", "sys_reset_in_window",
                  "trigger_during_dsp_reset", "counters_through_resets", "trace_request_sys_reset", "trace_slots_sys_reset",
                  "ctl_reset_bank_write", "ctl_reset_after_bank_write", "swap_register_rules", "margin_reset_dsp",
                  "margin_reset_sys", "margin_reset_ctl", "register_map",
                  "link_sys_reset_frame", "link_sys_reset_before_frame"]
# Cases whose timing only the bus port can give run there alone
BUS_PORT_ONLY = ["link_sys_reset_frame", "link_sys_reset_before_frame"]

# Cases run a second time with random initial values in every flop and memory, or with skewed lanes
VARIANTS = [
    ("shots_l64_2p5us", "random_init", ["+verilator+rand+reset+2", "+verilator+seed+5"]),
    ("swap_window_lengths", "random_init", ["+verilator+rand+reset+2", "+verilator+seed+6"]),
    ("trigger_positions", "lane_skew", ["+lane_skew_ps=-400,300,0,500,-200,100,0,0,-400,250,600,-100,0"]),
    # every lane up to 1000 ps off, data lane 0 at the edge of the trigger's board rule
    ("trigger_positions", "lane_skew_rule_edge", ["+lane_skew_ps=500,-1000,1000,-700,800,-1000,1000,-300,900,-900,200,1000,-1000"]),
    ("ppm_plus100", "lane_skew_rule_edge", ["+lane_skew_ps=-500,1000,-700,800,-300,200,1000,-1000,500,-500,0,900,-900"]),
    ("ppm_minus100", "lane_skew_rule_edge", ["+lane_skew_ps=500,-1000,700,-800,300,-200,-1000,1000,-500,500,0,-900,900"]),
]

# Short dropouts across the phase of sys_clk against dsp_clk: the oscillator moves in steps over one
# dsp_clk period (8 ns), with steps that put a sys_clk edge exactly on a dsp_clk edge and 1 ps either
# side of it, and away from the trigger's bit boundaries.
DROPOUT_PHASES_PS = [7000 + offset for offset in
                     (-1, 0, 1, 500, 1500, 1999, 2000, 2001, 2500, 3500, 3999, 4000, 4001, 4500, 5500,
                      6000, 6500, 7500)]
for cycles in (1, 2, 3, 4):
    for where in ("start", "middle", "end"):
        phases = DROPOUT_PHASES_PS if where == "middle" else DROPOUT_PHASES_PS[::3]
        for phase in phases:
            VARIANTS.append((f"dropout_{cycles}cycle_{where}", f"osc{phase}", [f"+osc_phase_ps={phase}"]))
    # a random sampling outcome at each of the four dsp_clk edge positions that meet a sys_clk edge
    for phase in (7000, 9000, 11000, 13000):
        VARIANTS.append((f"dropout_{cycles}cycle_middle", f"osc{phase}+jitter",
                         [f"+osc_phase_ps={phase}", "+dco_jitter_ps=20", f"+verilator+seed+{phase + cycles}"]))

# one-cycle holes while the phase drifts, also with random sampling near the apertures
for case_name in ("dropout_ppm_plus100", "dropout_ppm_minus100"):
    VARIANTS.append((case_name, "jitter", ["+dco_jitter_ps=20", "+verilator+seed+17"]))

# Fixed latency through a relock, with the oscillator at phases over one sys_clk period
for case_name in ("relock_2000ns", "relock_2020ns", "trigger_positions"):
    for phase in (8250, 9500, 10750, 12000, 13250, 14500):
        VARIANTS.append((case_name, f"osc{phase}", [f"+osc_phase_ps={phase}"]))


class Result:
    def __init__(self, name, passed, detail, seconds):
        self.name = name
        self.passed = passed
        self.detail = detail
        self.seconds = seconds


# Known misses: a test listed here still runs and is reported, but its failure is expected.
# A listed test that passes fails the run, so the list is kept up to date.
KNOWN_FAILURES = ROOT / "tests" / "known_failures.txt"


def known_failures():
    listed = {}
    if KNOWN_FAILURES.exists():
        for line in KNOWN_FAILURES.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.partition(" ")
                listed[name] = reason.strip()
    return listed


KNOWN = known_failures()


def report(result):
    if result.name in KNOWN:
        status = "KNOWN FAIL" if not result.passed else "UNEXPECTED PASS"
        result.passed = not result.passed
    else:
        status = "PASS" if result.passed else "FAIL"
    print(f"{status} {result.name} ({result.seconds:.1f} s) {result.detail}", flush=True)
    return result


def packages():
    found = [ROOT / "rtl" / "qrd_pkg.sv"]
    found += sorted(p for p in (ROOT / "rtl").rglob("*_pkg.sv") if p != found[0])
    return [str(p) for p in found if p.exists()]


def library_dirs():
    dirs = sorted({str(p.parent) for p in (ROOT / "rtl").rglob("*.sv")})
    return [arg for d in dirs for arg in ("-y", d)]


def ecp5_models():
    models = ROOT / "sim" / "ecp5"
    return [str(p) for p in sorted(models.glob("*.sv")) + sorted(models.glob("*.v"))]


# C++ object cache (ccache) shared by every build that names the same folder, the planted-fault rows'
# builds among them. Verilator's makefiles run the compiler through OBJCACHE.
OBJECT_CACHE = os.environ.get("QRD_OBJECT_CACHE", "")


def tree_relative(argument):
    """A path inside the tree, also behind -I, made relative to it. Verilator writes its source names
    into the C++, so only then is a copy of the tree compiled to the same C++ and found in the cache."""
    root = f"{ROOT}{os.sep}"
    for prefix in ("-I", ""):
        if argument.startswith(prefix + root):
            return prefix + argument[len(prefix + root):]
    return argument


# Main loop of every testbench built here. Verilator's own (--binary) writes the coverage file only
# after $finish, so a run stopped by $error, $fatal or an assertion would add no counts.
MAIN = ROOT / "sim" / "verilator_main.cpp"


def verilate(top, sources, obj_dir, log_path, defines=(), extra_flags=(), libraries=True):
    flags = [flag for flag in VERILATOR_FLAGS if flag != "--binary"]
    command = ["verilator", "--cc", "--exe", "--build", *flags, *extra_flags, "--top-module", top,
               "--Mdir", str(obj_dir), "-o", top, "-CFLAGS", f"-DQRD_MODEL=V{top}",
               *[f"+define+{d}" for d in defines],
               *map(tree_relative, [*packages(), *(library_dirs() if libraries else []), *sources, str(MAIN)])]
    environment = dict(os.environ)
    if OBJECT_CACHE:
        if shutil.which("ccache") is None:
            log_path.write_text("QRD_OBJECT_CACHE is set, but ccache is not installed\n")
            return None, 0.0
        environment.update(OBJCACHE="ccache", CCACHE_DIR=str(Path(OBJECT_CACHE).absolute()))
    if obj_dir.exists():
        shutil.rmtree(obj_dir)
    obj_dir.mkdir(parents=True)
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        code = subprocess.call(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    binary = obj_dir / top
    if code != 0 or not binary.exists():
        return None, seconds
    return binary, seconds


def run_binary(command, log_path, timeout):
    """Runs a testbench; it passes only with exit code 0, a TB PASS line and no TB FAIL line."""
    start = time.time()
    try:
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            code = subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                   timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"wall-clock timeout {timeout} s", time.time() - start
    seconds = time.time() - start
    text = Path(log_path).read_text(errors="replace")
    passed = code == 0 and "TB PASS" in text and "TB FAIL" not in text
    detail = ""
    for line in text.splitlines():
        if "ERROR" in line or "TB FAIL" in line or "%Error" in line:
            detail = line.strip()
            break
    if not passed and not detail:
        detail = f"exit code {code}"
    latency = [line.strip()[4:] for line in text.splitlines() if line.startswith("TB: latency over")]
    if latency:
        detail = latency[0] if passed else f"{detail} | {latency[0]}"
    return passed, detail, seconds


# Unit tests

def unit_vectors(log_path):
    if not (ROOT / "model" / "unitvec.py").exists():
        return False, "model/unitvec.py missing"
    out_dir = BUILD / "unit" / "vectors"
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)
    with open(log_path, "w") as log:
        code = subprocess.call([sys.executable, "-m", "model.unitvec", "--out", str(out_dir)],
                               cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if code != 0:
        return False, f"model/unitvec.py exit code {code}"
    return True, ""


# set by --coverage: every testbench of rtl/ is built with line coverage
COVERAGE = False
# set by --build-only: every testbench is built and none is run
BUILD_ONLY = False


def build_result(name, build_seconds, start):
    return Result(f"build/{name}", True, f"built in {build_seconds:.0f} s", time.time() - start)


def unit_test(unit, vectors_ok, vectors_detail, timeout):
    start = time.time()
    name = f"unit/{unit}"
    if not vectors_ok:
        return Result(name, False, f"no vectors: {vectors_detail}", 0.0)
    testbench = ROOT / "sim" / "unit" / f"tb_{unit}.sv"
    if not testbench.exists():
        return Result(name, False, f"{testbench.relative_to(ROOT)} missing", 0.0)
    for source in UNITS[unit]:
        if not (ROOT / source).exists():
            return Result(name, False, f"{source} missing, not built", 0.0)
    work = BUILD / "unit" / unit
    work.mkdir(parents=True, exist_ok=True)
    (work / "coverage.dat").unlink(missing_ok=True)
    binary, build_seconds = verilate(f"tb_{unit}",
                                     [f"-I{ROOT / 'sim' / 'unit'}", f"-I{ROOT / 'sim' / 'tb'}", str(testbench),
                                      *UNITS[unit]],
                                     work / "obj", work / "build.log",
                                     extra_flags=["--coverage-line"] if COVERAGE else [])
    if binary is None:
        return Result(name, False, f"build failed, see {os.path.relpath(work / 'build.log', ROOT)}",
                      time.time() - start)
    if BUILD_ONLY:
        return build_result(name, build_seconds, start)
    # Random initial values show any dependence on flops that the reset does not clear
    command = [str(binary), f"+vectors={BUILD / 'unit' / 'vectors'}", "+verilator+rand+reset+2", "+verilator+seed+11"]
    if COVERAGE:
        command.append(f"+verilator+coverage+file+{work / 'coverage.dat'}")
    passed, detail, _ = run_binary(command, work / "run.log", timeout)
    text = (work / "run.log").read_text(errors="replace")
    summary = [line[4:] for line in text.splitlines() if line.startswith("TB: ")]
    if passed and summary:
        detail = summary[-1]
    return Result(name, passed, f"{detail} (build {build_seconds:.0f} s)", time.time() - start)


# Ethernet host and PHY models

def build_eth_models():
    work = BUILD / "eth_models"
    work.mkdir(parents=True, exist_ok=True)
    missing = [source for source in ETH_MODEL_SOURCES if not (ROOT / source).exists()]
    if missing:
        return None, f"{missing[0]} missing"
    sources = [f"-I{ROOT / 'sim' / 'tb'}", *(str(ROOT / source) for source in ETH_MODEL_SOURCES)]
    binary, seconds = verilate("tb_eth_models", sources, work / "obj", work / "build.log")
    if binary is None:
        return None, f"build failed, see {os.path.relpath(work / 'build.log', ROOT)}"
    return binary, ""


def eth_model_test(binary, build_detail, name, plusargs, timeout):
    if binary is None:
        return Result(name, False, build_detail, 0.0)
    work = BUILD / "eth_models" / name.split("/")[-1]
    work.mkdir(parents=True, exist_ok=True)
    passed, detail, seconds = run_binary([str(binary), *plusargs], work / "run.log", timeout)
    text = (work / "run.log").read_text(errors="replace")
    summary = [line[4:] for line in text.splitlines() if line.startswith("TB: Ethernet")]
    if passed and summary:
        detail = summary[-1]
    return Result(name, passed, detail, seconds)


def eth_model_check(binary, build_detail, check, timeout):
    label, plusargs, message = check
    name = f"check/{label}"
    if binary is None:
        return Result(name, False, build_detail, 0.0)
    work = BUILD / "checks" / label
    work.mkdir(parents=True, exist_ok=True)
    passed, _, seconds = run_binary([str(binary), *plusargs], work / "run.log", timeout)
    text = (work / "run.log").read_text(errors="replace")
    caught = not passed and re.search(message, text) is not None
    detail = f"caught on the host model test: '{message}'" if caught else "not caught on the host model test"
    return Result(name, caught, detail, seconds)


# Top-level cases

def case_is_long(case_dir):
    return case_dir.name.startswith("long_")


def list_cases(cases_dir, long_run, only):
    if not cases_dir.exists():
        return []
    cases = []
    for case_dir in sorted(p for p in cases_dir.iterdir() if p.is_dir()):
        # A folder with none of a case's files is something else (the unit vectors, for example)
        if not any((case_dir / f).exists() for f in CASE_FILES):
            continue
        if only and not any(pattern in case_dir.name for pattern in only):
            continue
        if case_is_long(case_dir) != long_run:
            continue
        cases.append(case_dir)
    return cases


def long_cases(cases_dir, only):
    """Long cases from the case folder, or written by the model's generator when none are there."""
    cases = list_cases(cases_dir, True, only)
    if cases:
        return cases, ""
    out_dir = BUILD / "cases_long"
    out_dir.mkdir(parents=True, exist_ok=True)
    with open(BUILD / "cases_long.log", "w") as log:
        code = subprocess.call([sys.executable, "-m", "model.cases", "--long", "--out", str(out_dir)],
                               cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if code != 0:
        return [], f"model/cases.py --long exit code {code}"
    return list_cases(out_dir, True, only), ""


# PHY reset of the short cases' build in ctl_clk cycles (model/host_cases.py writes phy_management for it).
# The long cases' build keeps the image's 10 ms.
SHORT_PHY_RESET_CYCLES = 20000


def build_top(log_path, coverage=False, bus_port=False, long_run=False):
    top = ROOT / "rtl" / "top" / "qrd_top.sv"
    if not top.exists():
        return None, "rtl/top/qrd_top.sv missing, not built", 0.0
    testbench = [str(ROOT / "sim" / "tb" / f)
                 for f in ("adc_spi_slave.sv", "eth_phy_model.sv", "eth_host.sv", "sdram_model.sv", "mdio_phy_model.sv",
                           "jtag_host.sv", "tb_top.sv")]
    folder = "top_bus_port" if bus_port else "top"
    obj_dir = BUILD / (f"{folder}_coverage" if coverage else folder) / "obj"
    binary, seconds = verilate("tb_top", [f"-I{ROOT / 'sim' / 'tb'}", *ecp5_models(), str(top), *testbench], obj_dir, log_path,
                               defines=([] if ETHERNET and not bus_port else ["QRD_HOST_BUS_PORT"]) +
                                       ([] if long_run else [f"QRD_PHY_RESET_CYCLES={SHORT_PHY_RESET_CYCLES}"]),
                               extra_flags=["--coverage-line"] if coverage else [])
    if binary is None:
        return None, f"build failed, see {os.path.relpath(log_path, ROOT)}", seconds
    return binary, "", seconds


# Smoke test on the synthesized netlist

NETLIST_CASES = ["shots_l1_2p5us"]


def yosys_datdir():
    try:
        return Path(subprocess.check_output(["yosys-config", "--datdir"], text=True).strip())
    except (OSError, subprocess.CalledProcessError):
        return None


def plant_netlist_fault(json_path, out_path, target):
    """Copies the netlist with the truth table of the first LUT4 under `target` inverted."""
    import json
    design = json.loads(Path(json_path).read_text())
    cells = design["modules"]["qrd_top"]["cells"]
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"] == "LUT4" and name.startswith(target):
            init = cell["parameters"]["INIT"]
            cell["parameters"]["INIT"] = "".join("1" if bit == "0" else "0" for bit in init)
            Path(out_path).write_text(json.dumps(design))
            return name
    return None


def build_netlist_top(json_path, log_path, plant=None):
    """tb_top around the synthesized netlist, written as Verilog by Yosys, with the ECP5 cell
    models that Yosys installs and the project's own models of the cells it has none for."""
    work = BUILD / "netlist"
    work.mkdir(parents=True, exist_ok=True)
    if not Path(json_path).exists():
        return None, f"{json_path} missing, run make synth first", 0.0
    datdir = yosys_datdir()
    if datdir is None:
        return None, "yosys-config not found", 0.0
    cells = [datdir / "ecp5" / "common_sim.vh", datdir / "ecp5" / "ccu2c_sim.vh", datdir / "simcells.v"]
    missing = [str(path) for path in cells if not path.exists()]
    if missing:
        return None, f"cell models missing: {', '.join(missing)}", 0.0
    source = Path(json_path)
    if plant:
        source = work / "planted.json"
        planted = plant_netlist_fault(json_path, source, plant)
        if planted is None:
            return None, f"no LUT4 under {plant} to plant a fault in", 0.0
        print(f"netlist: truth table of {planted} inverted", flush=True)
    netlist = work / "qrd_top_netlist.v"
    start = time.time()
    with open(work / "yosys.log", "w") as log:
        code = subprocess.call(["yosys", "-q", "-p", f"read_json {source}; write_verilog -noattr {netlist}"],
                               cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if code != 0 or not netlist.exists():
        return None, f"write_verilog failed, see {work / 'yosys.log'}", time.time() - start
    testbench = [str(ROOT / "sim" / "tb" / f)
                 for f in ("adc_spi_slave.sv", "eth_phy_model.sv", "eth_host.sv", "sdram_model.sv", "tb_top.sv")]
    # The netlist's C++ is large, so it is compiled at -O1 to keep the build within minutes
    flags = ["-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN"]
    binary, seconds = verilate("tb_top", [f"-I{ROOT / 'sim' / 'tb'}", *ecp5_models(), *map(str, cells), str(netlist),
                                          *testbench], work / "obj", log_path,
                               defines=["QRD_NETLIST", "NO_INCLUDES"], extra_flags=flags, libraries=False)
    seconds = time.time() - start
    if binary is None:
        return None, f"build failed, see {os.path.relpath(log_path, ROOT)}", seconds
    return binary, "", seconds


def case_test(binary, build_detail, case_dir, timeout, extra, name=None, out_dir=None):
    name = name or f"case/{case_dir.name}"
    if binary is None:
        return Result(name, False, build_detail, 0.0)
    missing = [f for f in CASE_FILES if not (case_dir / f).exists()]
    if missing:
        return Result(name, False, f"inputs missing: {', '.join(missing)}", 0.0)
    if case_dir.name.startswith("eth_") and not ETHERNET:
        return Result(name, False, "needs the Ethernet front end, which is not in the tree", 0.0)
    out_dir = out_dir or BUILD / case_dir.name
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in ("latency.txt", "coverage.dat"):
        if (out_dir / stale).exists():
            (out_dir / stale).unlink()
    command = [str(binary), f"+case={case_dir}", f"+outdir={out_dir}", *extra]
    # a case may ask for more simulated time than the testbench's default
    listed = re.search(r"^timeout_ns = (\d+)$", (case_dir / "case.txt").read_text(), re.M)
    if listed and not any(arg.startswith("+timeout_ns=") for arg in extra):
        command.append(f"+timeout_ns={listed.group(1)}")
    # a coverage build writes its counts next to the run log, never into the checkout
    if binary.parent.parent.name.endswith("_coverage"):
        command.append(f"+verilator+coverage+file+{out_dir / 'coverage.dat'}")
    passed, detail, seconds = run_binary(command, out_dir / "run.log", timeout)
    return Result(name, passed, detail, seconds)


# The recovery image in its own testbench

def recovery_test(timeout, root=ROOT):
    name = "top/recovery"
    start = time.time()
    image = root / "rtl" / "top" / "qrd_recovery.sv"
    if not image.exists():
        return Result(name, False, "rtl/top/qrd_recovery.sv missing, not built", 0.0)
    work = BUILD / "recovery"
    work.mkdir(parents=True, exist_ok=True)
    testbench = [str(ROOT / "sim" / "tb" / f)
                 for f in ("eth_phy_model.sv", "eth_host.sv", "spi_flash_model.sv", "tb_top_recovery.sv")]
    sources = [f"-I{ROOT / 'sim' / 'tb'}", *ecp5_models(), str(image), *testbench]
    (work / "coverage.dat").unlink(missing_ok=True)
    binary, build_seconds = verilate("tb_top_recovery", sources, work / "obj", work / "build.log",
                                     extra_flags=["--coverage-line"] if COVERAGE else [])
    if binary is None:
        return Result(name, False, f"build failed, see {work / 'build.log'}", time.time() - start)
    if BUILD_ONLY:
        return build_result(name, build_seconds, start)
    command = [str(binary)]
    if COVERAGE:
        command.append(f"+verilator+coverage+file+{work / 'coverage.dat'}")
    passed, detail, _ = run_binary(command, work / "run.log", timeout)
    return Result(name, passed, f"{detail} (build {build_seconds:.0f} s)", time.time() - start)


# Checker tests: each bad input must make the testbench fail with its own message

def read_lines(path):
    return path.read_text().splitlines(keepends=True)


def mutate_flip_state(case_dir):
    lines = read_lines(case_dir / "expect.txt")
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) >= 3 and fields[1] == "V":
            states = int(fields[2], 16) ^ 0x1
            if states & 0x3 == 0x3:
                states ^= 0x3
            fields[2] = f"{states:04x}"
            lines[index] = " ".join(fields) + "\n"
            (case_dir / "expect.txt").write_text("".join(lines))
            return True
    return False


def mutate_drop_expected(case_dir):
    lines = read_lines(case_dir / "expect.txt")
    data = [i for i, line in enumerate(lines) if not line.startswith("#")]
    if not data:
        return False
    del lines[data[-1]]
    (case_dir / "expect.txt").write_text("".join(lines))
    return True


def mutate_add_expected(case_dir):
    lines = read_lines(case_dir / "expect.txt")
    lines.append("15 V 0000" + " 0" * 16 + " 0000\n")
    (case_dir / "expect.txt").write_text("".join(lines))
    return True


def mutate_bad_read(case_dir):
    lines = read_lines(case_dir / "ops.txt")
    header = [i for i, line in enumerate(lines) if line.startswith("#")]
    lines.insert(header[-1] + 1 if header else 0, "0 R 000000 12345678 ffffffff\n")
    (case_dir / "ops.txt").write_text("".join(lines))
    return True


def mutate_refused_write(case_dir):
    lines = read_lines(case_dir / "ops.txt")
    header = [i for i, line in enumerate(lines) if line.startswith("#")]
    lines.insert(header[-1] + 1 if header else 0, "0 W 0000ff 00000000\n")
    (case_dir / "ops.txt").write_text("".join(lines))
    return True


def mutate_no_frame(case_dir):
    """Marks the first valid shot as one that gets no frame."""
    lines = read_lines(case_dir / "expect.txt")
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) >= 3 and fields[1] == "V":
            fields[1] = "N"
            fields[2] = "ffff"
            if len(fields) == 20:
                fields[19] = "0000"
            lines[index] = " ".join(fields) + "\n"
            (case_dir / "expect.txt").write_text("".join(lines))
            return True
    return False


def mutate_overrun(case_dir):
    """Lists the second trigger as dropped, so its overrun flag is missing."""
    with open(case_dir / "case.txt", "a") as handle:
        handle.write("overrun_triggers = 1\n")
    return True


def mutate_answer_latency(case_dir):
    """Moves one bank's listed ANSWER_LATENCY by three cycles in a case that uses both banks."""
    text = (case_dir / "case.txt").read_text()
    banks = re.search(r"^shot_banks = (.*)$", text, re.M)
    if not banks or len(set(banks.group(1).split())) < 2:
        return False
    match = re.search(r"^(bank0\w*_answer_latency) = (\d+)$", text, re.M)
    if not match:
        return False
    text = text.replace(match.group(0), f"{match.group(1)} = {int(match.group(2)) + 3}")
    (case_dir / "case.txt").write_text(text)
    return True


def mutate_trace_decision(case_dir):
    """Lists the first framed trigger as traced in slot 0 with label 5."""
    lines = read_lines(case_dir / "records.txt")
    data = [i for i, line in enumerate(lines) if not line.startswith("#")]
    if not data:
        return False
    fields = lines[data[0]].split()
    fields[0:4] = ["1", "0", "5", "0"]
    lines[data[0]] = " ".join(fields) + "\n"
    (case_dir / "records.txt").write_text("".join(lines))
    return True


def mutate_feature(case_dir):
    """Moves qubit 0's fI of the first valid shot by one."""
    lines = read_lines(case_dir / "expect.txt")
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) >= 19 and fields[1] == "V":
            fields[3] = str(int(fields[3]) + 1)
            lines[index] = " ".join(fields) + "\n"
            (case_dir / "expect.txt").write_text("".join(lines))
            return True
    return False


def mutate_staging_drop(case_dir):
    """Lists the first trigger's trace as dropped by the staging."""
    lines = read_lines(case_dir / "records.txt")
    data = [i for i, line in enumerate(lines) if not line.startswith("#")]
    if not data:
        return False
    fields = lines[data[0]].split()
    fields[6] = "1"
    lines[data[0]] = " ".join(fields) + "\n"
    (case_dir / "records.txt").write_text("".join(lines))
    return True


def mutate_flip_level(case_dir):
    """Flips the low level bit of qubit 0 in the first valid shot's levels."""
    lines = read_lines(case_dir / "expect.txt")
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 20 and fields[1] == "V":
            fields[19] = f"{int(fields[19], 16) ^ 0x1:04x}"
            lines[index] = " ".join(fields) + "\n"
            (case_dir / "expect.txt").write_text("".join(lines))
            return True
    return False


def mutate_drop_levels(case_dir):
    """Removes the levels column from every line, as in a case written before the margin."""
    lines = read_lines(case_dir / "expect.txt")
    changed = False
    for index, line in enumerate(lines):
        fields = line.split()
        if not line.startswith("#") and len(fields) == 20:
            lines[index] = " ".join(fields[:19]) + "\n"
            changed = True
    (case_dir / "expect.txt").write_text("".join(lines))
    return changed


CHECKS = [
    # name, mutation, plusargs, message the testbench must print, needs a two-bank case
    ("flipped_state", mutate_flip_state, [], r"expected valid", False),
    ("dropped_expected_frame", mutate_drop_expected, [], r"extra frame", False),
    ("missing_frame", mutate_add_expected, [], r"missing frames", False),
    ("corrupted_parity", None, ["+corrupt_frame=1"], r"parity error", False),
    ("register_read", mutate_bad_read, [], r"read 0x000000 = ", False),
    ("refused_write", mutate_refused_write, [], r"got an error", False),
    ("latency_limit", None, ["+latency_limit_ns=200"], r"latency above 200", False),
    ("answer_latency", mutate_answer_latency, [], r"does not follow ANSWER_LATENCY", True),
    ("timeout", None, ["+timeout_ns=30000"], r"timeout at", False),
    ("adc_spi", None, ["+adc_pattern_code=0b", "+timeout_ns=150000"], r"unsupported test pattern 0x08", False),
    ("frame_for_no_frame_trigger", mutate_no_frame, [], r"which expects no frame", False),
    ("overrun_flag", mutate_overrun, [], r"no overrun flag", False),
    ("lost_sample_in_span", None, ["+bad_sample_trigger=1"], r"of its span was lost", False),
    ("trigger_board_rule", None, ["+lane_skew_ps=-1000"], r"outside the board rule", False),
    ("record_trace_decision", mutate_trace_decision, [], r"record 0 \(trigger 0\): traced", False),
    ("record_feature", mutate_feature, [], r"qubit 0 feature", False),
    ("record_staging_drop", mutate_staging_drop, [], r"record 0 \(trigger 0\): staging drop 0, expected 1", False),
    ("flipped_level", mutate_flip_level, [], r"link frame \d+ \(shot \d+\): levels 0x[0-9a-f]{4}, expected", False),
    ("missing_levels_column", mutate_drop_levels, [], r"expect.txt line without its levels column", False),
    ("corrupted_level_bits", None, ["+corrupt_level_frame=1"], r"link frame 1 \(shot 1\): lane 1 bit-time 4 is", False),
]


# The same checkers at the top level, on the image's own frames
ETH_CHECKS = [
    ("eth_fcs", ["+eth_corrupt_tx_frame=2"], r"FCS error"),
    ("eth_interframe_gap", ["+eth_required_ifg=2000"], r"interframe gap of \d+ bytes"),
    ("eth_packet_sequence", ["+eth_plant_packet_gap=0"], r"a packet was lost"),
    ("eth_record_missing", ["+eth_plant_drop_record=3"], r"a record is missing"),
    ("eth_record_states", ["+eth_plant_record=2"], r"record of shot 2: states"),
    ("eth_record_levels", ["+eth_plant_record_levels=2"], r"record of shot 2: levels"),
]


def check_test(binary, build_detail, base_dir, base_log, check, timeout):
    label, mutation, plusargs, message, _ = check
    name = f"check/{label}"
    if binary is None or base_dir is None:
        return Result(name, False, build_detail or "no base case", 0.0)
    base_text = base_log.read_text(errors="replace") if base_log.exists() else ""
    if re.search(message, base_text):
        return Result(name, False, f"inconclusive: the unchanged {base_dir.name} already fails with '{message}'", 0.0)
    work = BUILD / "checks" / label
    if work.exists():
        shutil.rmtree(work)
    case_copy = work / base_dir.name
    shutil.copytree(base_dir, case_copy)
    if mutation is not None and not mutation(case_copy):
        return Result(name, False, f"{base_dir.name} has nothing to change", 0.0)
    result = case_test(binary, build_detail, case_copy, timeout, plusargs, name=name, out_dir=work)
    text = (work / "run.log").read_text(errors="replace") if (work / "run.log").exists() else ""
    caught = not result.passed and re.search(message, text) is not None
    detail = f"caught on {base_dir.name}: '{message}'" if caught else f"not caught on {base_dir.name}"
    return Result(name, caught, detail, result.seconds)


# Checks of the memory models: each planted fault must stop the model's own testbench with its message
MODEL_CHECKS = [
    ("sdram_model", "power_up", r"during the power-up wait"),
    ("sdram_model", "read_before_mode", r"READ before the mode register is set"),
    ("sdram_model", "trcd", r"tRCD on bank 0 short"),
    ("sdram_model", "trp", r"tRP short on bank 0"),
    ("sdram_model", "tras", r"tRAS short on bank 0"),
    ("sdram_model", "trrd", r"tRRD short"),
    ("sdram_model", "twr", r"tWR on bank 0 short"),
    ("sdram_model", "trfc", r"ACTIVE during tRFC"),
    ("sdram_model", "tmrd", r"after LOAD MODE REGISTER, tMRD"),
    ("sdram_model", "active_twice", r"ACTIVE to bank 2 while it is active"),
    ("sdram_model", "read_idle_bank", r"READ to bank 3 with no open row"),
    ("sdram_model", "refresh_open_bank", r"AUTO REFRESH to bank 1 while it is active"),
    ("sdram_model", "no_refresh", r"refresh interval exceeded"),
    ("sdram_model", "contention", r"DQ contention"),
    ("sdram_model", "tras_max", r"tRAS maximum exceeded on bank 0"),
    ("sdram_model", "command_cke_low", r"ACTIVE while CKE is low"),
    ("spi_flash_model", "program_without_wel", r"Page Program without Write Enable"),
    ("spi_flash_model", "command_while_busy", r"Read Data while busy"),
    ("spi_flash_model", "clock_while_cs_high", r"clock rise while chip select is high"),
    ("spi_flash_model", "cs_fall_clock_high", r"chip select fell with the clock high"),
    ("spi_flash_model", "short_deselect", r"chip select high for 5000 ps"),
    ("spi_flash_model", "write_enable_deselect", r"chip select high for 20000 ps"),
    ("spi_flash_model", "fast_read_clock", r"clock period 16000 ps, minimum 20000 ps"),
    ("spi_flash_model", "mosi_setup", r"MOSI changed 1000 ps before the clock rise"),
    ("spi_flash_model", "erase_frame_long", r"Sector Erase frame of 40 bits"),
    ("spi_flash_model", "unknown_command", r"unsupported code 0xab"),
    ("spi_flash_model", "protected_erase", r"Sector Erase at 0x800010 inside the protected region"),
    ("spi_flash_model", "protected_program", r"Page Program at 0xffff00 inside the protected region"),
]


def model_check(unit, fault, message, timeout):
    name = f"check/{unit}_{fault}"
    binary = BUILD / "unit" / unit / "obj" / f"tb_{unit}"
    if not binary.exists():
        return Result(name, False, f"tb_{unit} was not built", 0.0)
    work = BUILD / "checks" / f"{unit}_{fault}"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    command = [str(binary), f"+fault={fault}"]
    # the model's stop writes the counts too, so a coverage build is pointed away from the checkout
    if COVERAGE:
        command.append(f"+verilator+coverage+file+{work / 'coverage.dat'}")
    passed, _, seconds = run_binary(command, work / "run.log", timeout)
    text = (work / "run.log").read_text(errors="replace")
    caught = not passed and re.search(message, text) is not None
    detail = f"caught: '{message}'" if caught else f"not caught, see {work / 'run.log'}"
    return Result(name, caught, detail, seconds)


def pick_base(cases, two_banks):
    preferred = ["swap_window_lengths"] if two_banks else ["shots_l1_2p5us", "shots_l64_2p5us"]
    for name in preferred:
        for case_dir in cases:
            if case_dir.name == name:
                return case_dir
    for case_dir in cases:
        text = (case_dir / "case.txt").read_text() if (case_dir / "case.txt").exists() else ""
        banks = re.search(r"^shot_banks = (.*)$", text, re.M)
        if banks and (len(set(banks.group(1).split())) > 1) == two_banks:
            return case_dir
    return None


# Line coverage of rtl/ over every testbench

# release rule: the testbenches cover at least this share of the RTL's lines
COVERAGE_TARGET = 90


def read_info(path):
    """Line hit counts per source file from an lcov info file."""
    files = {}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("SF:"):
            current = files.setdefault(line[3:], {})
        elif line.startswith("DA:") and current is not None:
            number, hits = line[3:].split(",")[:2]
            current[int(number)] = max(current.get(int(number), 0), int(hits))
        elif line == "end_of_record":
            current = None
    return files


def sources_read(obj_dirs, root=ROOT):
    """Every file that Verilator read for these builds, from their dependency files."""
    read = set()
    for obj_dir in obj_dirs:
        for depend in Path(obj_dir).glob("V*__ver.d"):
            for name in depend.read_text().partition(":")[2].split():
                read.add((root / name).resolve())
    return read


def merge_coverage(run_dirs, obj_dirs, root=ROOT, out_dir=None):
    """Merges the runs' coverage into <build>/coverage and checks the line coverage of rtl/.
    Every file under rtl/ counts: one that no coverage build read counts every line as missed."""
    out_dir = out_dir or BUILD / "coverage"
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)
    inputs = [str(d / "coverage.dat") for d in run_dirs if (d / "coverage.dat").exists()]
    if not run_dirs:
        return Result("coverage", False, "no run to merge", 0.0)
    if len(inputs) != len(run_dirs):
        return Result("coverage", False, f"{len(run_dirs) - len(inputs)} of {len(run_dirs)} runs wrote no coverage", 0.0)
    merged = out_dir / "merged.dat"
    info = out_dir / "merged.info"
    with open(out_dir / "verilator_coverage.log", "w") as log:
        for command in (["verilator_coverage", "--write", str(merged), *inputs],
                        ["verilator_coverage", "--annotate", str(out_dir / "annotated"), "--annotate-min", "1",
                         str(merged)],
                        ["verilator_coverage", "--write-info", str(info), str(merged)]):
            log.write(" ".join(command) + "\n")
            log.flush()
            try:
                code = subprocess.call(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
            except FileNotFoundError:
                return Result("coverage", False, "verilator_coverage not found", 0.0)
            if code != 0:
                return Result("coverage", False, f"{command[1]} failed, see {out_dir / 'verilator_coverage.log'}", 0.0)

    rtl = (root / "rtl").resolve()
    # A file seen by several builds (a unit testbench and the top level) may come under two names;
    # its lines are joined, a line counting as hit if any build hit it.
    files = {}
    for source, lines in read_info(info).items():
        path = Path(source) if Path(source).is_absolute() else root / source
        try:
            relative = path.resolve().relative_to(rtl)
        except ValueError:
            continue
        joined = files.setdefault(f"rtl/{relative}", {})
        for line, hits in lines.items():
            joined[line] = max(joined.get(line, 0), hits)
    rows = [(name, len(lines), sum(1 for hits in lines.values() if hits > 0), "")
            for name, lines in files.items()]

    # A file that a build read without a coverage point (a package, a port list) has no line to count.
    # One that no build read was never simulated, so every line of it counts as missed.
    read = sources_read(obj_dirs, root)
    unread = sorted(path for path in rtl.rglob("*") if path.is_file() and path.resolve() not in read
                    and f"rtl/{path.relative_to(rtl)}" not in files)
    for path in unread:
        rows.append((f"rtl/{path.relative_to(rtl)}", len(path.read_text(errors="replace").splitlines()), 0,
                     " not built"))
    total = sum(row[1] for row in rows)
    hit = sum(row[2] for row in rows)
    if total == 0:
        return Result("coverage", False, "no rtl/ line in the coverage data", 0.0)
    # floored, so that a figure shown as 90.0 is never below the target
    percent = int(1000 * hit / total) / 10
    passed = 100 * hit >= COVERAGE_TARGET * total

    folders = {}
    for name, lines, covered, _ in rows:
        folder = str(Path(name).parent)
        folders[folder] = (folders.get(folder, (0, 0))[0] + lines, folders.get(folder, (0, 0))[1] + covered)
    report_lines = ["# Written by sim/run_tests.py --coverage",
                    f"runs = {len(inputs)}",
                    f"rtl_lines = {total}", f"rtl_lines_hit = {hit}", f"rtl_line_coverage = {percent:.1f}%",
                    f"target = {COVERAGE_TARGET}%", f"result = {'pass' if passed else 'FAIL'}",
                    "", "# folder lines hit percent"]
    for folder, (lines, covered) in sorted(folders.items()):
        report_lines.append(f"{folder} {lines} {covered} {100.0 * covered / lines if lines else 100.0:.1f}")
    report_lines += ["", "# file lines hit percent, least covered first (not built: read by no coverage build, "
                         "every line counted as missed)"]
    for name, lines, covered, note in sorted(rows, key=lambda row: (row[2] / row[1] if row[1] else 1.0, row[0])):
        report_lines.append(f"{name} {lines} {covered} {100.0 * covered / lines if lines else 100.0:.1f}{note}")
    (out_dir / "summary.txt").write_text("\n".join(report_lines) + "\n")
    print("\n".join(report_lines[2:]), flush=True)
    detail = (f"rtl/ line coverage {percent:.1f}% ({hit} of {total}), {'at or above' if passed else 'below'} "
              f"the {COVERAGE_TARGET}% target, {len(unread)} files not built, see {out_dir / 'summary.txt'}")
    return Result("coverage", passed, detail, 0.0)


def write_summary(results):
    lines = ["# Written by sim/run_tests.py"]
    for result in sorted(results, key=lambda r: r.name):
        if result.name in KNOWN:
            label = "KNOWN FAIL" if result.passed else "UNEXPECTED PASS"
        else:
            label = "PASS" if result.passed else "FAIL"
        lines.append(f"{label} {result.name}: {result.detail}")
    (BUILD / "summary.txt").write_text("\n".join(lines) + "\n")


def netlist_main(args):
    started = time.time()
    (BUILD / "netlist").mkdir(parents=True, exist_ok=True)
    (BUILD / "netlist" / "summary.txt").unlink(missing_ok=True)
    timeout = args.timeout or 5400
    binary, detail, seconds = build_netlist_top(args.netlist.absolute(), BUILD / "netlist" / "build.log",
                                                args.netlist_plant)
    print(f"netlist build: {seconds:.0f} s" if binary is not None else f"netlist build: {detail}", flush=True)
    wanted = args.only or NETLIST_CASES
    cases = [case_dir for case_dir in list_cases(args.cases_dir, False, []) if case_dir.name in wanted]
    results = []
    if len(cases) != len(wanted):
        results.append(report(Result("netlist/cases", False, f"cases {wanted}, found {[c.name for c in cases]}", 0.0)))
    label = "netlist_planted" if args.netlist_plant else "netlist"
    for case_dir in cases:
        results.append(report(case_test(binary, detail, case_dir, timeout, [f"+{p.lstrip('+')}" for p in args.plusarg],
                                        f"{label}/{case_dir.name}", BUILD / label / case_dir.name)))
    passed = sum(1 for r in results if r.passed)
    lines = ["# Written by sim/run_tests.py --netlist", f"netlist build {seconds:.0f} s"]
    lines += [f"{'PASS' if r.passed else 'FAIL'} {r.name} ({r.seconds:.0f} s): {r.detail}" for r in results]
    if not results:
        lines.append("FAIL netlist: no case ran")
    (BUILD / "netlist" / "summary.txt").write_text("\n".join(lines) + "\n")
    print(f"total time {time.time() - started:.0f} s")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if results and passed == len(results) else 1


class Scheduler:
    """One pool for every build and run. A job waits in a queue ordered by priority (lowest first)
    and is started when a worker is free, and each job can queue the jobs that need its result."""

    def __init__(self, jobs):
        self.jobs = max(1, jobs)
        self.queue = []
        self.count = 0
        self.running = {}

    def add(self, priority, then, function, *args):
        heapq.heappush(self.queue, (priority, self.count, then, function, args))
        self.count += 1

    def run(self):
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.jobs) as pool:
            while self.queue or self.running:
                while self.queue and len(self.running) < self.jobs:
                    _, _, then, function, args = heapq.heappop(self.queue)
                    self.running[pool.submit(function, *args)] = then
                done, _ = concurrent.futures.wait(self.running, return_when=concurrent.futures.FIRST_COMPLETED)
                for future in done:
                    then = self.running.pop(future)
                    then(future.result())


# Job priorities: builds first, then runs, longest first
BUILD_FIRST = 0
RUN_FIRST = 1


@functools.lru_cache(maxsize=None)
def case_settings(case_dir):
    """A case's case.txt, read once for both its weight and its time limit."""
    return (case_dir / "case.txt").read_text() if (case_dir / "case.txt").exists() else ""


def random_reset_seeds(case_dir):
    """Seeds listed in case.txt. Such a case runs once per seed with random initial values in every
    flop and memory, and not without them."""
    listed = re.search(r"^random_reset_seeds = (.*)$", case_settings(case_dir), re.M)
    return [int(seed) for seed in listed.group(1).split()] if listed else []


def main_build_runs(case_dir, extra):
    """(plusargs, name, output folder) of a case's runs in the main build."""
    if ETHERNET and case_dir.name in BUS_PORT_ONLY:
        return []
    seeds = random_reset_seeds(case_dir)
    if not seeds:
        return [(extra, None, None)]
    return [([*extra, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], f"case/{case_dir.name}+seed{seed}",
             BUILD / f"{case_dir.name}+seed{seed}") for seed in seeds]


def case_weight(case_dir):
    """Rough run time of a case: its register and host operations, its ADC samples, and a long
    simulated time where the case asks for one."""
    text = case_settings(case_dir)
    samples = re.search(r"^samples = (\d+)$", text, re.M)
    weight = int(samples.group(1)) // 50 if samples else 0
    if re.search(r"^timeout_ns = ", text, re.M):
        weight += 2000
    if (case_dir / "ops.txt").exists():
        weight += sum(1 for line in (case_dir / "ops.txt").read_text().splitlines() if not line.startswith("#"))
    return weight


def case_timeout(case_dir, timeout):
    """Wall-clock limit of a case: three times the default for one that simulates over 1 ms
    (long_phy_management runs the 10 ms PHY reset twice, about 150 s idle and 900 s on a loaded machine)."""
    text = case_settings(case_dir)
    simulated = re.search(r"^timeout_ns = (\d+)$", text, re.M)
    return 3 * timeout if simulated and int(simulated.group(1)) > 1_000_000 else timeout


def main():
    global BUILD, COVERAGE, BUILD_ONLY
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--long", action="store_true", help="run the long cases instead of the short ones")
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--timeout", type=int, help="wall-clock seconds per test (900, or 5400 with --long)")
    parser.add_argument("--only", nargs="*", default=[],
                        help="run the cases and units (unit_<name>) whose name contains one of these")
    parser.add_argument("--no-units", action="store_true")
    parser.add_argument("--no-cases", action="store_true")
    parser.add_argument("--no-checks", action="store_true", help="skip the checker tests")
    parser.add_argument("--cases-dir", type=Path, default=CASES, help="folder of case folders")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for every case")
    parser.add_argument("--build-only", action="store_true",
                        help="build the testbenches that the other options select, run none of them")
    parser.add_argument("--coverage", action="store_true",
                        help="build the top level with line coverage and merge it over the cases into <build>/coverage")
    parser.add_argument("--build-dir", type=Path, default=ROOT / "build" / "sim", help="output folder (default build/sim)")
    parser.add_argument("--netlist", type=Path,
                        help="run the smoke case on this synthesized netlist (synth_ecp5 JSON) instead of the RTL")
    parser.add_argument("--netlist-plant", metavar="PREFIX",
                        help="invert the first LUT4 under this hierarchy prefix first, to see the smoke case fail")
    args = parser.parse_args()

    if args.netlist:
        BUILD = args.build_dir.absolute()
        BUILD.mkdir(parents=True, exist_ok=True)
        return netlist_main(args)

    if args.timeout is None:
        args.timeout = 5400 if args.long else 900
    BUILD = args.build_dir.absolute()
    BUILD.mkdir(parents=True, exist_ok=True)
    COVERAGE = args.coverage
    BUILD_ONLY = args.build_only
    results = []
    started = time.time()
    scheduler = Scheduler(args.jobs)

    def record(result):
        results.append(report(result))

    cases, binary, build_detail, bus_port, recovery = [], None, "", False, False
    if not args.no_cases:
        (BUILD / "top").mkdir(parents=True, exist_ok=True)
        if args.long:
            cases, detail = long_cases(args.cases_dir, args.only)
            if detail:
                record(Result("cases", False, detail, 0.0))
        else:
            cases = list_cases(args.cases_dir, False, args.only)
        if not cases:
            record(Result("cases", False, f"no case found in {args.cases_dir}", 0.0))
        extra = [f"+{p.lstrip('+')}" for p in args.plusarg]
        if ETHERNET and not FEATURE_STREAM:
            extra.append("+no_feature_stream")
            record(Result("feature_stream", False,
                          "shot control drives no feature records in this tree, so no case checks the stream", 0.0))
        # the longest runs start first, so that none of them is left alone at the end
        cases_by_length = sorted(cases, key=case_weight, reverse=True)

        checks = []
        if not args.no_checks and not args.long:
            checks = list(CHECKS)
            if ETHERNET:
                checks += [(f"top_{label}", None, [*plusargs, *extra], message, False)
                           for label, plusargs, message in ETH_CHECKS]
        checks_after = {}

        def start_check(check):
            base = pick_base(cases, check[4])
            base_log = BUILD / base.name / "run.log" if base else Path("/nonexistent")
            scheduler.add((RUN_FIRST, 0), record, check_test, binary, build_detail, base, base_log, check,
                          args.timeout)

        def case_done(result):
            record(result)
            for check in checks_after.pop(result.name, []):
                start_check(check)

        def top_built(built):
            nonlocal binary, build_detail
            binary, build_detail, build_seconds = built
            print(f"top-level build: {build_seconds:.0f} s" if binary is not None
                  else f"top-level build: {build_detail}", flush=True)
            if args.build_only:
                record(Result("build/top", binary is not None, build_detail or f"built in {build_seconds:.0f} s",
                              build_seconds))
                return
            runs = [(case_dir, *run) for case_dir in cases for run in main_build_runs(case_dir, extra)]
            if not args.long:
                runs += [(case_dir, [*extra, *plusargs], f"case/{case_dir.name}+{suffix}",
                          BUILD / f"{case_dir.name}+{suffix}")
                         for case_dir in cases for variant_case, suffix, plusargs in VARIANTS
                         if case_dir.name == variant_case]
            for case_dir, plusargs, name, out_dir in runs:
                scheduler.add((RUN_FIRST, -case_weight(case_dir)), case_done, case_test, binary, build_detail,
                              case_dir, case_timeout(case_dir, args.timeout), plusargs, name, out_dir)
            # each check runs once its base case has run, since it reads the base case's log
            for check in checks:
                base = pick_base(cases, check[4])
                if base is None:
                    start_check(check)
                else:
                    checks_after.setdefault(f"case/{base.name}", []).append(check)

        def bus_port_built(built):
            bus_binary, bus_detail, bus_seconds = built
            print(f"top-level build with the bus port: {bus_seconds:.0f} s" if bus_binary is not None
                  else f"top-level build with the bus port: {bus_detail}", flush=True)
            if args.build_only:
                record(Result("build/top_bus_port", bus_binary is not None,
                              bus_detail or f"built in {bus_seconds:.0f} s", bus_seconds))
                return
            for case_dir in cases_by_length:
                if case_dir.name in BUS_PORT_CASES:
                    scheduler.add((RUN_FIRST, -case_weight(case_dir)), record, case_test, bus_binary, bus_detail,
                                  case_dir, args.timeout, [f"+{p.lstrip('+')}" for p in args.plusarg],
                                  f"case/{case_dir.name}+bus_port", BUILD / f"{case_dir.name}+bus_port")

        scheduler.add((BUILD_FIRST, 0), top_built, build_top, BUILD / "top" / "build.log", args.coverage, False,
                      args.long)
        # the bus port build serves only its own cases, so it is left out when none of them runs
        bus_port = ETHERNET and not args.long and any(case_dir.name in BUS_PORT_CASES for case_dir in cases)
        if bus_port:
            (BUILD / "top_bus_port").mkdir(parents=True, exist_ok=True)
            scheduler.add((BUILD_FIRST, 0), bus_port_built, build_top, BUILD / "top_bus_port" / "build.log",
                          args.coverage, True)
        recovery = not args.long and (not args.only or any(pattern in "recovery" for pattern in args.only))
        if recovery:
            scheduler.add((BUILD_FIRST, 1), record, recovery_test, args.timeout)

    units = []
    if not args.no_units:
        units = [unit for unit in UNITS if not args.only or any(pattern in f"unit_{unit}" for pattern in args.only)]

        def unit_done(result):
            record(result)
            unit = result.name[len("unit/"):]
            if not args.no_checks:
                for model_unit, fault, message in MODEL_CHECKS:
                    if model_unit == unit:
                        scheduler.add((RUN_FIRST, 0), record, model_check, model_unit, fault, message, args.timeout)

        def vectors_done(outcome):
            vectors_ok, vectors_detail = outcome
            for unit in units:
                scheduler.add((BUILD_FIRST, 2), unit_done, unit_test, unit, vectors_ok, vectors_detail, args.timeout)

        if units and args.build_only:
            for unit in units:
                scheduler.add((BUILD_FIRST, 2), record, unit_test, unit, True, "", args.timeout)
        elif units:
            (BUILD / "unit").mkdir(parents=True, exist_ok=True)
            scheduler.add((BUILD_FIRST, 1), vectors_done, unit_vectors, BUILD / "unit" / "unitvec.log")

        def eth_models_built(built):
            eth_binary, eth_detail = built
            if args.build_only:
                record(Result("build/eth_models", eth_binary is not None, eth_detail or "built", 0.0))
                return
            for name, plusargs in ETH_MODEL_RUNS:
                scheduler.add((RUN_FIRST, 0), record, eth_model_test, eth_binary, eth_detail, name, plusargs,
                              args.timeout)
            if not args.no_checks:
                for check in ETH_CHECKS:
                    scheduler.add((RUN_FIRST, 0), record, eth_model_check, eth_binary, eth_detail, check,
                                  args.timeout)

        if not args.only or any(pattern in "eth_models" for pattern in args.only):
            scheduler.add((BUILD_FIRST, 2), eth_models_built, build_eth_models)

    scheduler.run()

    if args.coverage and not args.build_only:
        run_dirs, obj_dirs = [], []
        if cases:
            run_dirs += [out_dir or BUILD / case_dir.name for case_dir in cases
                         for _, _, out_dir in main_build_runs(case_dir, [])]
            obj_dirs.append(BUILD / "top_coverage" / "obj")
        if bus_port:
            run_dirs += [BUILD / f"{case_dir.name}+bus_port" for case_dir in cases if case_dir.name in BUS_PORT_CASES]
            obj_dirs.append(BUILD / "top_bus_port_coverage" / "obj")
        if cases and not args.long:
            run_dirs += [BUILD / f"{case_dir.name}+{suffix}" for case_dir in cases
                         for variant_case, suffix, _ in VARIANTS if case_dir.name == variant_case]
        if recovery:
            run_dirs.append(BUILD / "recovery")
            obj_dirs.append(BUILD / "recovery" / "obj")
        for unit in units:
            run_dirs.append(BUILD / "unit" / unit)
            obj_dirs.append(BUILD / "unit" / unit / "obj")
        if cases and binary is None:
            record(Result("coverage", False, f"top-level coverage build failed: {build_detail}", 0.0))
        else:
            record(merge_coverage(run_dirs, obj_dirs))

    write_summary(results)
    known = [r.name for r in results if r.name in KNOWN and r.passed]
    passed = sum(1 for r in results if r.passed and r.name not in KNOWN)
    failed = len(results) - passed - len(known)
    print(f"total time {time.time() - started:.0f} s")
    if known:
        print(f"known failures, listed in tests/known_failures.txt: {' '.join(known)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
