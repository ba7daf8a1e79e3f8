"""Primary image update and the restart into it."""
import numpy as np
import pytest

import fake_board
from fake_board import FLASH_RECONFIGURE, GOLDEN, PRIMARY_ID, RECONFIGURE_KEY, RECOVERY_ID, FakeBoard
from qrdhost import flash
from qrdhost.protocol import Session
from qrdhost.transport import Transport

PROTECTED_PATTERN = bytes(range(256)) * ((len(range(GOLDEN, 1 << 24))) // 256)


def open_flash(fake, settings):
    session = Session(Transport(*fake.address, settings=settings), settings).open()
    return session, flash.Flash(session, settings)


def image(size, seed=3):
    return np.random.default_rng(seed).integers(0, 256, size, dtype=np.uint8).tobytes()


def key_datagrams(fake):
    return [request for request in fake.requests
            if any(write and address == FLASH_RECONFIGURE and data == RECONFIGURE_KEY
                   for write, address, data in request.operations)]


# Updating the primary

def test_update_writes_primary_only(fake, settings):
    fake.flash[GOLDEN:] = PROTECTED_PATTERN
    session, device = open_flash(fake, settings)
    data = image(0x10000 + 3000)
    report = device.update(data)

    assert bytes(fake.flash[:len(data)]) == data
    assert bytes(fake.flash[GOLDEN:]) == PROTECTED_PATTERN
    assert (report.blocks, report.pages, report.rewritten_blocks) == (2, 268, [])
    changing = [(code, start, count) for code, start, count, outcome in fake.flash_commands if code in (3, 4, 5)]
    assert all(start + (count if code == 5 else 1) <= GOLDEN for code, start, count in changing)
    assert [start for code, start, _ in changing if code == 4] == [0, 0x10000]
    session.close()


@pytest.mark.parametrize("attempt", [
    lambda device: device.update(image(GOLDEN + 1)),
    lambda device: device.command(flash.ERASE_BLOCK, GOLDEN),
    lambda device: device.command(flash.ERASE_SECTOR, 0xFFF000),
    lambda device: device.command(flash.ERASE_BLOCK, 0x8000FF),
    lambda device: device.command(flash.PROGRAM, 0x800000, 256),
    lambda device: device.write_page(0x3FFF80, image(256)),
    lambda device: device.write_page(0xFFFF00, image(256)),
], ids=["image", "erase_block", "erase_sector", "erase_spare", "program", "page_across", "page_jump"])
def test_protected_region_refused_before_any_datagram(fake, settings, attempt):
    session, device = open_flash(fake, settings)
    device.open()
    received = len(fake.received)
    with pytest.raises(flash.FlashError):
        attempt(device)
    assert len(fake.received) == received
    session.close()


def test_oversize_image_refused_before_opening(fake, settings):
    session, device = open_flash(fake, settings)
    received = len(fake.received)
    with pytest.raises(flash.FlashError):
        device.update(image(GOLDEN + 1))
    assert len(fake.received) == received
    session.close()


def test_golden_boundary_read_from_board(fake, settings):
    fake.golden = 0x200000
    session, device = open_flash(fake, settings)
    device.open()
    received = len(fake.received)
    with pytest.raises(flash.FlashError):
        device.update(image(0x200001))
    assert len(fake.received) == received
    session.close()


def test_verify_failure_rewrites_block(fake, settings):
    session, device = open_flash(fake, settings)
    data = image(3000)
    fake.corrupt_program = 1
    report = device.update(data)
    assert report.rewritten_blocks == [0]
    assert bytes(fake.flash[:len(data)]) == data
    session.close()


def test_persistent_verify_failure_reported(fake, settings):
    session, device = open_flash(fake, settings)
    fake.corrupt_program = 1000
    with pytest.raises(flash.FlashError):
        device.update(image(1000))
    session.close()


# Starting the new primary

def test_reconfiguration_write_never_sent_twice(fake, settings):
    fake.running = "spare"
    fake.reconfigure_seconds = 0.15
    session, _ = open_flash(fake, settings)
    fake.drop_next(when=lambda request: request.operations[0][1] == FLASH_RECONFIGURE)
    assert flash.reconfigure(session, settings) == PRIMARY_ID
    assert len(key_datagrams(fake)) == 1
    assert fake.configurations == 2
    probes = [request for request in fake.requests if request.time > key_datagrams(fake)[0].time]
    assert probes and all(not write for request in probes for write, _, _ in request.operations)
    session.close()


def test_start_primary_through_boot_chain(fake, settings):
    fake.reconfigure_seconds = 0.05
    session, _ = open_flash(fake, settings)
    assert flash.start_primary(session, settings) == [RECOVERY_ID, RECOVERY_ID, PRIMARY_ID]
    assert len(key_datagrams(fake)) == 3
    assert fake.configurations == 4
    session.close()


def test_failed_primary_reported_after_three_requests(settings):
    with FakeBoard(running="golden", reconfigure_seconds=0.05) as fake:
        fake.primary_good = False
        session, _ = open_flash(fake, settings)
        with pytest.raises(flash.ReconfigureError):
            flash.start_primary(session, settings)
        assert len(key_datagrams(fake)) == 3
        assert fake.image_id == RECOVERY_ID
        session.close()


def test_fake_flash_refuses_protected_commands(fake):
    fake.flash_address = GOLDEN
    assert fake.flash_run(4)[0] == fake_board.BUS_ERROR
    assert fake.flash_status & 0x6 == 0x6


def test_progress_reaches_the_image_end(fake, settings):
    session, device = open_flash(fake, settings)
    seen = []
    data = image(3 * 256 + 10)
    device.update(data, progress=lambda done, total: seen.append((done, total)))
    assert seen[0] == (256, len(data)) and seen[-1][0] >= len(data)
    assert all(later[0] > earlier[0] for earlier, later in zip(seen, seen[1:]))
    session.close()
