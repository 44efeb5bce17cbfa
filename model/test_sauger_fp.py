"""Tests of the reference model against hand-derived answers and a float64 oracle."""

import importlib.util
import struct
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

from model import sauger_fp as model
from model.known_answers import KNOWN_ANSWERS, TININESS_FACTOR_A, TININESS_FACTOR_B

REPOSITORY = Path(__file__).resolve().parents[1]
CASES = REPOSITORY / "tests" / "cases"

MAX_FINITE = float(np.finfo(np.float32).max)
MIN_NORMAL = 2.0 ** -126


def value_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


# hand-derived answers

@pytest.mark.parametrize("case", KNOWN_ANSWERS, ids=lambda case: case[7])
def test_known_answer(case):
    op, rm, a, b, c, result, flags, _ = case
    assert model.fma_pipe(op, a, b, c, rm) == (result, flags)


def test_add_pipe_matches_fma_pipe_add():
    for op, rm, a, _, c, result, flags, _ in KNOWN_ANSWERS:
        if op in (model.FADD, model.FSUB):
            assert model.add_pipe(op - model.FADD, a, c, rm) == (result, flags)


def test_hand_encodings():
    assert value_of(TININESS_FACTOR_A) == 18631 * 2.0 ** -75
    assert value_of(TININESS_FACTOR_B) == 1801 * 2.0 ** -76
    assert 18631 * 1801 == 2 ** 25 - 1
    assert value_of(0x0BFFFFFE) == (2 ** 23 - 1) * 2.0 ** -126
    assert value_of(0x00400001) == 2.0 ** -127 + 2.0 ** -149
    assert value_of(0x3F800800) == 1 + 2.0 ** -12
    assert value_of(0x3F801001) == 1 + 2.0 ** -11 + 2.0 ** -23
    for bits, exponent in ((0x34800000, -22), (0x34000000, -23), (0x33800000, -24),
                           (0x33000000, -25), (0x30800000, -30), (0x28800000, -46),
                           (0x73000000, 103)):
        assert value_of(bits) == 2.0 ** exponent


def test_command_line():
    output = subprocess.run(
        [sys.executable, "-m", "model.sauger_fp", "fma", "0x3f800000", "0x40000000",
         "0x40400000", "0"],
        cwd=REPOSITORY, capture_output=True, text=True, check=True).stdout
    assert output.split() == ["0x40a00000", "0x00"]


# float64 oracle
#
# A binary32 product is exact in float64. A float64 sum is rounded, so its error is
# recovered with TwoSum and the sum is turned into round-to-odd, which a second rounding
# to 24 bits leaves correct in every mode.

def to_double(bits):
    with np.errstate(invalid="ignore"):
        return np.asarray(bits, dtype=np.uint32).view(np.float32).astype(np.float64)


def two_sum(x, y):
    total = x + y
    partial = total - x
    error = (x - (total - partial)) + (y - partial)
    return total, error


def round_to_odd(total, error):
    even = (total.view(np.int64) & 1) == 0
    toward = np.where(error > 0, np.inf, -np.inf)
    return np.where((error != 0) & even, np.nextafter(total, toward), total)


def round_float32(exact, rm):
    result = exact.astype(np.float32)
    back = result.astype(np.float64)
    if rm == model.RTZ:
        result = np.where(np.abs(back) > np.abs(exact), np.nextafter(result, np.float32(0)), result)
    elif rm == model.RDN:
        result = np.where(back > exact, np.nextafter(result, np.float32(-np.inf)), result)
    elif rm == model.RUP:
        result = np.where(back < exact, np.nextafter(result, np.float32(np.inf)), result)
    return result.astype(np.float32)


def oracle(exact, rm):
    """Expected bits and flags NX, OF, UF for exact values held exactly (or rounded to odd)."""
    result = round_float32(exact, rm)
    back = result.astype(np.float64)
    finite = np.isfinite(exact)
    magnitude = np.abs(exact)

    inexact = finite & (back != exact)

    toward_zero = {model.RNE: np.zeros_like(exact, dtype=bool),
                   model.RTZ: np.ones_like(exact, dtype=bool),
                   model.RDN: exact > 0,
                   model.RUP: exact < 0}[rm]
    overflow = finite & ((magnitude >= 2.0 ** 128) | ((magnitude > MAX_FINITE) & ~toward_zero
                                                      & np.isinf(result)))

    scaled = np.abs(round_float32(exact * 2.0 ** 100, rm).astype(np.float64))
    near = (magnitude >= 2.0 ** -127) & (magnitude < MIN_NORMAL)
    tiny = finite & (magnitude > 0) & (magnitude < MIN_NORMAL) & ~(near & (scaled >= 2.0 ** -26))

    flags = (np.where(inexact, model.NX, 0) | np.where(overflow, model.OF | model.NX, 0)
             | np.where(tiny & inexact, model.UF, 0))
    return result.view(np.uint32), flags


def random_operands(generator, count):
    sign = generator.integers(0, 2, count, dtype=np.uint32) << 31
    fraction = generator.integers(0, 1 << 23, count, dtype=np.uint32)
    category = generator.integers(0, 10, count)
    exponent = np.select(
        [category < 2, category < 6, category < 7, category < 8, category < 9],
        [generator.integers(0, 256, count),
         generator.integers(100, 155, count),
         np.zeros(count, dtype=np.int64),
         generator.integers(1, 30, count),
         generator.integers(225, 255, count)],
        generator.integers(0, 256, count))
    bits = sign | (exponent.astype(np.uint32) << 23) | fraction
    special = np.array([0x00000000, 0x80000000, 0x00000001, 0x007FFFFF, 0x00800000,
                        0x7F7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
                        0x3F800000, 0xBF800000], dtype=np.uint32)
    pick = generator.random(count) < 0.05
    bits[pick] = generator.choice(special, pick.sum())
    return bits


def near_negated_product(generator, a, b):
    """Addends close to -(a*b), shifted by a few exponents, so that the sum cancels."""
    with np.errstate(all="ignore"):
        product = (to_double(a) * to_double(b)).astype(np.float32).view(np.uint32)
    shift = generator.choice(np.array([0, 0, 0, 1, -1, 2, -2, 24, -24, 25, -25, 26, -26]),
                             a.size)
    exponent = ((product >> 23) & 0xFF).astype(np.int64) + shift
    exponent = np.clip(exponent, 1, 254).astype(np.uint32)
    wiggle = generator.integers(-3, 4, a.size).astype(np.int64)
    fraction = ((product & 0x7FFFFF).astype(np.int64) + wiggle) & 0x7FFFFF
    return ((product ^ 0x80000000) & 0x80000000) | (exponent << 23) | fraction.astype(np.uint32)


def run_against_oracle(op, rm, a, b, c):
    x, y, z = to_double(a), to_double(b), to_double(c)
    negate_product = op in (model.FNMA, model.FNMS)
    negate_addend = op in (model.FMS, model.FNMS, model.FSUB)
    with np.errstate(all="ignore"):
        if op in (model.FMUL, model.FMUL_RESERVED):
            exact = x * y
            plain = exact
            zero_sum = np.zeros(a.size, dtype=bool)
        else:
            first = x if op in (model.FADD, model.FSUB) else x * y
            first = -first if negate_product else first
            second = -z if negate_addend else z
            total, error = two_sum(first, second)
            exact = np.where(np.isfinite(total), round_to_odd(total, np.nan_to_num(error)), total)
            plain = first + second
            zero_sum = exact == 0
        expected, flags = oracle(exact, rm)

    if op in (model.FMUL, model.FMUL_RESERVED):
        used = (x, y)
    elif op in (model.FADD, model.FSUB):
        used = (x, z)
    else:
        used = (x, y, z)
    nan_operand = np.logical_or.reduce([np.isnan(operand) for operand in used])
    flags = flags | np.where(np.isnan(plain) & ~nan_operand, model.NV, 0)

    # the float64 sum of zeros follows RNE, so RDN zero signs are left to the known answers
    checked = ~(zero_sum & (rm == model.RDN))

    failures = []
    for index in np.nonzero(checked)[0]:
        operands = (int(a[index]), int(b[index]), int(c[index]))
        got = model.fma_pipe(op, *operands, rm)
        if np.isnan(plain[index]):
            # NV from NaN operands is left to the known answers
            want = (model.DEFAULT_NAN, int(flags[index]))
            good = got[0] == want[0] and (got[1] & 0x0F) == 0
            good = good and (nan_operand[index] or got[1] == want[1])
        else:
            want = (int(expected[index]), int(flags[index]))
            good = got == want
        if not good:
            failures.append((op, rm, *map(hex, operands), *map(hex, got), *map(hex, want)))
    return failures


@pytest.mark.parametrize("op", range(8))
@pytest.mark.parametrize("rm", range(4))
def test_against_float64_oracle(op, rm):
    generator = np.random.default_rng(1000 + 8 * rm + op)
    count = 4000
    a = random_operands(generator, count)
    b = random_operands(generator, count)
    if op in (model.FMUL, model.FMUL_RESERVED):
        c = random_operands(generator, count)
    elif op in (model.FADD, model.FSUB):
        c = near_negated_product(generator, a, np.full(count, 0x3F800000, dtype=np.uint32))
        c = np.where(op == model.FSUB, c ^ 0x80000000, c).astype(np.uint32)
        c = np.where(generator.random(count) < 0.5, random_operands(generator, count), c)
    else:
        c = near_negated_product(generator, a, b)
        if op in (model.FMS, model.FNMA):
            c ^= np.uint32(0x80000000)
        c = np.where(generator.random(count) < 0.3, random_operands(generator, count), c)
    c = c.astype(np.uint32)
    failures = run_against_oracle(op, rm, a, b, c)
    assert not failures, f"{len(failures)} mismatches, first {failures[:5]}"


# vector files

def load_generator():
    specification = importlib.util.spec_from_file_location("make_cases", CASES / "make_cases.py")
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module


def parse_vectors(path):
    lines = path.read_text().splitlines()
    assert lines[0] == "// generated by tests/cases/make_cases.py; do not edit"
    vectors = []
    for line in lines[1:]:
        if line.startswith("//"):
            continue
        assert len(line) == 36 and all(digit in "0123456789abcdef" for digit in line), line
        word = int(line, 16)
        vectors.append(((word >> 140) & 0xF, (word >> 136) & 0xF, (word >> 104) & 0xFFFFFFFF,
                        (word >> 72) & 0xFFFFFFFF, (word >> 40) & 0xFFFFFFFF,
                        (word >> 8) & 0xFFFFFFFF, word & 0xFF))
    return vectors


@pytest.mark.parametrize("name", ["fp_directed.hex", "fp_random.hex"])
def test_vector_file_matches_model(name):
    vectors = parse_vectors(CASES / name)
    assert vectors
    for op, rm, a, b, c, result, flags in vectors:
        assert op < 8 and rm < 4
        assert model.fma_pipe(op, a, b, c, rm) == (result, flags), (op, rm, hex(a), hex(b), hex(c))


def test_vector_files_are_current():
    generator = load_generator()
    for name, text in generator.render_files().items():
        assert (CASES / name).read_text() == text, f"{name} differs from the generator"
    total = sum((CASES / name).stat().st_size for name in ("fp_directed.hex", "fp_random.hex"))
    assert total < 400 * 1024


def test_directed_file_holds_every_known_answer():
    vectors = {vector[:5] for vector in parse_vectors(CASES / "fp_directed.hex")}
    for op, rm, a, b, c, *_ in KNOWN_ANSWERS:
        assert (op, rm, a, b, c) in vectors
