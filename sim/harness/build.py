#!/usr/bin/env python3
"""Verilator build of harness_top, with the top-level testbench's flags, sources and models."""
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "sim"))
import run_tests  # noqa: E402

JOBS = "4"
BOARD_MODELS = ["adc_spi_slave.sv", "eth_phy_model.sv", "sdram_model.sv", "mdio_phy_model.sv", "spi_flash_model.sv"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: build.py <build folder>")
    work = Path(sys.argv[1]).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # the testbench's flags, with the machine's job limit
    flags = list(run_tests.VERILATOR_FLAGS)
    flags[flags.index("-j") + 1] = JOBS
    sources = [f"-I{ROOT / 'sim' / 'tb'}", *run_tests.ecp5_models(), str(ROOT / "rtl" / "top" / "qrd_top.sv"),
               *(str(ROOT / "sim" / "tb" / name) for name in BOARD_MODELS),
               str(ROOT / "sim" / "harness" / "harness_top.sv"), str(ROOT / "sim" / "harness" / "harness.cpp")]
    command = ["verilator", *flags, "--top-module", "harness_top", "--Mdir", str(work / "obj"), "-o", "harness_top",
               *run_tests.packages(), *run_tests.library_dirs(), *sources]
    start = time.time()
    with open(work / "build.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        code = subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    binary = work / "obj" / "harness_top"
    if code != 0 or not binary.exists():
        print(f"harness build failed after {seconds:.0f} s, see {work / 'build.log'}")
        return 1
    print(f"harness built in {seconds:.0f} s: {binary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
