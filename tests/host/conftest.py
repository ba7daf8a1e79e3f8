import os
import sys
from pathlib import Path

# One BLAS thread: the trainer's small products run about a hundred times slower when its threads
# compete with other jobs on a shared machine.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

ROOT = Path(__file__).resolve().parents[2]
for path in (ROOT, ROOT / "software", Path(__file__).resolve().parent):
    if str(path) not in sys.path:
        sys.path.insert(0, str(path))

import pytest  # noqa: E402

from fake_board import FakeBoard  # noqa: E402
from qrdhost.transport import Settings  # noqa: E402


# Known misses

KNOWN_FAILURES = ROOT / "tests" / "known_failures.txt"


def listed_failures():
    listed = {}
    for line in KNOWN_FAILURES.read_text().splitlines():
        name, _, reason = line.partition(" ")
        if name.startswith("host/"):
            listed[name[len("host/"):]] = reason.strip()
    return listed


def pytest_collection_modifyitems(config, items):
    """A listed test still runs; its failure is expected, and a pass fails the run."""
    listed = listed_failures()
    for item in items:
        name = item.nodeid.split("tests/host/")[-1]
        if name in listed:
            item.add_marker(pytest.mark.xfail(reason=listed[name], strict=True))


@pytest.fixture
def settings(tmp_path):
    return Settings(timeout=0.03, retries=6, bulk_timeout=0.03, runtime_folder=str(tmp_path), bank_wait=0.3,
                    swap_timeout=0.5, reconfigure_time=1.5, flash_poll=0.0, flash_timeout=1.0)


@pytest.fixture
def fake():
    board = FakeBoard().start()
    yield board
    board.stop()
