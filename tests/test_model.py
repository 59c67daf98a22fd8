# Reference model tests

import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "model"
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import crosscheck  # noqa: E402
import mtr_model  # noqa: E402
from mtr_model import GREEN, RED, YELLOW, Profile, UndefinedState  # noqa: E402

GOOD_LOGS = sorted(path for path in CASES.glob("*.log") if not path.name.startswith("bad_"))
BAD_LOGS = sorted(CASES.glob("bad_*.log"))


# Polynomial remainder by long division, independent of the bitwise CRC
def remainder(value, poly, width):
    divisor = (1 << width) | poly
    value <<= width
    while value.bit_length() > width:
        value ^= divisor << (value.bit_length() - 1 - width)
    return value


def test_crc_catalogue_values():
    message = int.from_bytes(b"123456789", "big")
    assert mtr_model.crc(message, 72, 0x1021, 16) == 0x31C3
    assert mtr_model.crc(message, 72, 0x8005, 16) == 0xFEE8


def test_crc_single_bits():
    assert mtr_model.crc(1, 114, 0x1021, 16) == 0x1021
    assert mtr_model.crc(1, 114, 0x8005, 16) == 0x8005
    assert mtr_model.crc(1, 114, 0x0805, 14) == 0x0805
    assert mtr_model.crc(2, 114, 0x0805, 14) == 0x100A
    assert mtr_model.crc(1 << 113, 114, 0x0805, 14) == remainder(1 << 113, 0x0805, 14)


def test_crc_case_keys():
    # keys of tests/cases/model/rfc2698_basic.log
    tuple_value = (0x0A000001 << 72) | (0x0A000002 << 40) | (1234 << 24) | (80 << 8) | 6
    assert mtr_model.hash_key(9, 0) == (0x900A, 0x0909, 0x052D)
    assert mtr_model.hash_key(5, tuple_value)[2] == 0x0705


def test_crc_matches_long_division():
    generator = random.Random(7)
    for _ in range(200):
        key = generator.getrandbits(114)
        for poly, width in ((0x1021, 16), (0x8005, 16), (0x0805, 14)):
            assert mtr_model.crc(key, 114, poly, width) == remainder(key, poly, width)


def test_zero_signature_becomes_one():
    # The generator itself leaves remainder 0.
    assert mtr_model.crc((1 << 14) | 0x0805, 114, 0x0805, 14) == 0
    assert mtr_model.hash_key(0, (1 << 14) | 0x0805)[2] == 1


def test_crc_matrix_reproduces_crc():
    generator = random.Random(11)
    for poly, width in ((0x1021, 16), (0x8005, 16), (0x0805, 14)):
        matrix = mtr_model.crc_matrix(poly, width)
        assert len(matrix) == width
        assert 0 in matrix[0]
        for _ in range(50):
            key = generator.getrandbits(114)
            value = 0
            for bit, inputs in enumerate(matrix):
                parity = 0
                for position in inputs:
                    parity ^= (key >> position) & 1
                value |= parity << bit
            assert value == mtr_model.crc(key, 114, poly, width)


def test_wildcard_mask_fields():
    full = (1 << 104) - 1
    assert mtr_model.mask_tuple(full, 0b00001) == full & ~(0xFFFFFFFF << 72)
    assert mtr_model.mask_tuple(full, 0b00010) == full & ~(0xFFFFFFFF << 40)
    assert mtr_model.mask_tuple(full, 0b00100) == full & ~(0xFFFF << 24)
    assert mtr_model.mask_tuple(full, 0b01000) == full & ~(0xFFFF << 8)
    assert mtr_model.mask_tuple(full, 0b10000) == full & ~0xFF
    assert mtr_model.mask_tuple(full, 0b11111) == 0


def test_rfc2698_decisions():
    profile = Profile(cir=100, pir=200, cbs=1000, pbs=2000)
    assert mtr_model.rfc2698(1000, 2000, profile, 600, 1) == (GREEN, 400, 1400)
    assert mtr_model.rfc2698(400, 1400, profile, 600, 0) == (YELLOW, 400, 800)
    assert mtr_model.rfc2698(400, 200, profile, 600, 0) == (RED, 400, 200)
    assert mtr_model.rfc2698(400, 200, profile, 600, 5) == (GREEN, 300, 600)


def test_rfc2698_caps_above_burst():
    # A meter write may leave Tc above CBS; the refill minimum still caps it.
    profile = Profile(cir=0, pir=0, cbs=100, pbs=100)
    assert mtr_model.rfc2698(5000, 5000, profile, 50, 0) == (GREEN, 50, 50)


def test_tick_and_shift():
    model = mtr_model.Model()
    assert model.tick(0x1FF) == 1
    model.tick_shift = 0
    assert model.tick((1 << 24) + 5) == 5
    assert model.unwrapped_tick((1 << 24) + 5) == (1 << 24) + 5


def empty_tables(model, base=7):
    model.tenants[5] = base << 5 | 0x123 << 14 | 3 << 26
    for half in range(2):
        for index in range(512):
            model.buckets[half * 512 + index] = 0
    model.profiles[3] = Profile(10, 10, 1000, 1000).word()


def test_region_log2_above_nine_acts_as_nine():
    model = mtr_model.Model()
    empty_tables(model)
    descriptor = (5 << 104) | 0x1234567
    model.region_log2 = 9
    first = model.lookup(descriptor)
    model.region_log2 = 15
    assert model.lookup(descriptor) == first


def test_first_matching_way_wins():
    model = mtr_model.Model()
    empty_tables(model)
    model.region_log2 = 0
    signature = mtr_model.hash_key(5, 0)[2]
    way = lambda meter: signature | meter << 14 | 1 << 26
    model.buckets[7] = way(0x111) << 64 | way(0x222) << 96
    model.buckets[512 + 7] = way(0x333)
    assert model.lookup(5 << 104) == (0x111, 1, 1)
    model.buckets[7] = 0
    assert model.lookup(5 << 104) == (0x333, 1, 1)


def test_core_reset_loses_meters_and_keeps_tables():
    model = mtr_model.Model()
    empty_tables(model)
    model.operation(mtr_model.METER_WR, 0x123, 1000 | 1000 << 32, 0, 0)
    model.core_reset()
    assert 5 in model.tenants and 3 in model.profiles
    assert model.tick_shift == 8 and model.region_log2 == 9
    with pytest.raises(UndefinedState):
        model.descriptor(5 << 104 | 100 << 114, 0, 0)


def test_tick_shift_change_needs_meter_rewrite():
    model = mtr_model.Model()
    empty_tables(model)
    model.operation(mtr_model.METER_WR, 0x123, 0, 0, 0)
    model.operation(mtr_model.CONFIG_WR, 0, 0x904, 0, 0)
    with pytest.raises(UndefinedState):
        model.descriptor(5 << 104 | 100 << 114, 10, 10)
    model.operation(mtr_model.METER_WR, 0x123, 0, 10, 10)
    assert model.descriptor(5 << 104 | 10 << 114, 12, 12) >> 34 & 3 == GREEN


def test_meter_read_after_tick_shift_change():
    # Written at tick 300000 under TICK_SHIFT 0, read at tick 1200 under TICK_SHIFT 8
    model = mtr_model.Model()
    model.operation(mtr_model.CONFIG_WR, 0, 0x900, 0, 0)
    model.operation(mtr_model.METER_WR, 0x123, 700 | 900 << 32, 300000, 300000)
    model.operation(mtr_model.CONFIG_WR, 0, 0x908, 300010, 300010)
    expected = model.operation(mtr_model.METER_RD, 0x123, 0, 1200, 1200)
    as_written = 700 | 900 << 32 | 300000 << 64
    clamped = 700 | 900 << 32 | ((1200 - 5 - (1 << 23)) & mtr_model.TICK_MASK) << 64
    assert expected.matches(as_written)
    assert expected.matches(clamped)
    assert not expected.matches(clamped + 1)
    assert not expected.matches(700 | 900 << 32 | 1200 << 64)
    assert not expected.matches(((1200 - (1 << 23) - (1 << 22) - 2000) & mtr_model.TICK_MASK) << 64 | 700 | 900 << 32)


def test_uninitialised_table_is_undefined():
    model = mtr_model.Model()
    with pytest.raises(UndefinedState):
        model.lookup(5 << 104)
    with pytest.raises(UndefinedState):
        model.operation(mtr_model.PROFILE_RD, 1, 0, 0, 0)


@pytest.mark.parametrize("path", GOOD_LOGS, ids=lambda path: path.stem)
def test_stream_case_passes(path):
    tally = crosscheck.crosscheck(path.read_text().splitlines())
    assert tally.failed == 0
    assert tally.verdicts > 0


@pytest.mark.parametrize("path", BAD_LOGS, ids=lambda path: path.stem)
def test_bad_log_fails(path):
    tally = crosscheck.crosscheck(path.read_text().splitlines())
    assert tally.failed > 0


def test_crosscheck_exit_status():
    script = ROOT / "tests" / "crosscheck.py"
    good = subprocess.run([sys.executable, str(script), str(CASES / "d1_same_meter.log")],
                          capture_output=True, text=True)
    assert good.returncode == 0
    assert good.stdout.splitlines()[-1] == "12 passed, 0 failed"
    bad = subprocess.run([sys.executable, str(script)], input=(CASES / "bad_color.log").read_text(),
                         capture_output=True, text=True)
    assert bad.returncode == 1
    assert bad.stdout.splitlines()[-1] == "11 passed, 1 failed"
    empty = subprocess.run([sys.executable, str(script)], input="", capture_output=True, text=True)
    assert empty.returncode == 1


def test_cutoff_write_of_the_same_value_keeps_the_entry():
    # Tenant 5 is cut off while being written with its own value, and the next descriptor still uses it.
    lines = (CASES / "axi_cutoff.log").read_text().splitlines()
    tenant5 = next(line for line in lines if line.startswith("TRACE op opcode=1 index=5 "))
    data = tenant5.split("data=")[1].split()[0]
    kept = []
    for line in lines:
        if line.startswith("TRACE cutoff opcode=1 "):
            line = f"TRACE cutoff opcode=1 index=5 data={data} from=1 taken=0"
        if " n=1792 " in line or line == "TRACE verdict data=0032000003":
            continue
        kept.append(line.replace("opcode=2 index=6 ", "opcode=2 index=5 ").replace("0c8000e0", data[-8:]))
    assert crosscheck.crosscheck(kept).failed == 0
    changed = [line.replace(f"data={data} from=1", "data=000000000000000000000000000000e0 from=1") for line in kept]
    assert crosscheck.crosscheck(changed).failed > 0
