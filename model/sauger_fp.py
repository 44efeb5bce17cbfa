"""Bit-exact reference model of the Sauger-FPU lane arithmetic.

Operands and results are IEEE 754 binary32 bit patterns held in Python ints. Every operation forms
its exact value with integers and rounds it once, so a fused operation never sees an intermediate
rounding. Tininess is detected after rounding, as though the exponent range were unbounded, and UF
is raised only for a tiny result that is also inexact. NV is raised for 0*inf even when the addend
is a quiet NaN.

FMUL is the IEEE 754 multiplication, so an exact zero product keeps the sign of a*b in every
rounding mode. Note that a*b + (-0) gives the same result except for a +0 product under RDN.
"""

import sys

RNE = 0
RTZ = 1
RDN = 2
RUP = 3

NV = 0x10
DZ = 0x08
OF = 0x04
UF = 0x02
NX = 0x01

DEFAULT_NAN = 0x7FC00000
MAX_FINITE = 0x7F7FFFFF
INFINITY = 0x7F800000
SIGN = 0x80000000

FMA = 0
FMS = 1
FNMA = 2
FNMS = 3
FMUL = 4
FMUL_RESERVED = 5
FADD = 6
FSUB = 7

ZERO = "zero"
FINITE = "finite"
INF = "inf"
QNAN = "qnan"
SNAN = "snan"


class Operand:
    __slots__ = ("kind", "sign", "significand", "exponent")

    def __init__(self, kind, sign, significand=0, exponent=0):
        self.kind = kind
        self.sign = sign
        self.significand = significand
        self.exponent = exponent

    @property
    def is_nan(self):
        return self.kind in (QNAN, SNAN)


def decode(bits):
    """Split a binary32 pattern into class, sign and significand * 2**exponent."""
    bits &= 0xFFFFFFFF
    sign = bits >> 31
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0xFF:
        if fraction == 0:
            return Operand(INF, sign)
        if fraction & 0x400000:
            return Operand(QNAN, sign)
        return Operand(SNAN, sign)
    if biased == 0:
        if fraction == 0:
            return Operand(ZERO, sign)
        return Operand(FINITE, sign, fraction, -149)
    return Operand(FINITE, sign, fraction | 0x800000, biased - 150)


def _round_integer(sign, significand, shift, rm):
    """Drop the low `shift` bits of significand under rm. Returns (value, inexact)."""
    if shift <= 0:
        return significand << -shift, False
    kept = significand >> shift
    remainder = significand & ((1 << shift) - 1)
    if remainder == 0:
        return kept, False
    half = 1 << (shift - 1)
    if rm == RNE:
        increment = remainder > half or (remainder == half and kept & 1)
    elif rm == RTZ:
        increment = False
    elif rm == RDN:
        increment = bool(sign)
    else:
        increment = not sign
    return kept + int(increment), True


def _overflow_result(sign, rm):
    to_infinity = rm == RNE or (rm == RUP and not sign) or (rm == RDN and sign)
    magnitude = INFINITY if to_infinity else MAX_FINITE
    return (sign << 31) | magnitude


def round_pack(sign, significand, exponent, rm):
    """Round the non-zero value (-1)**sign * significand * 2**exponent to binary32.

    Returns (bits, flags).
    """
    top = significand.bit_length() - 1 + exponent

    # tininess after rounding, unbounded exponent
    if top >= -126:
        tiny = False
    elif top == -127:
        unbounded, _ = _round_integer(sign, significand, top - 23 - exponent, rm)
        tiny = unbounded < (1 << 24)
    else:
        tiny = True

    # rounding on the binary32 grid
    quantum = max(top, -126) - 23
    rounded, inexact = _round_integer(sign, significand, quantum - exponent, rm)
    if rounded == 1 << 24:
        rounded >>= 1
        quantum += 1

    flags = NX if inexact else 0
    if tiny and inexact:
        flags |= UF

    if rounded < (1 << 23):
        return (sign << 31) | rounded, flags
    biased = quantum + 150
    if biased >= 0xFF:
        return _overflow_result(sign, rm), OF | NX
    return (sign << 31) | (biased << 23) | (rounded & 0x7FFFFF), flags


def _exact_sum(first_sign, first_significand, first_exponent,
               second_sign, second_significand, second_exponent, rm):
    """Round the exact sum of two finite signed values, either of which can be zero."""
    if first_significand == 0 and second_significand == 0:
        if first_sign == second_sign:
            return first_sign << 31, 0
        return SIGN if rm == RDN else 0, 0

    exponent = min(first_exponent, second_exponent)
    first = first_significand << (first_exponent - exponent)
    second = second_significand << (second_exponent - exponent)
    total = (-first if first_sign else first) + (-second if second_sign else second)

    # exact cancellation
    if total == 0:
        return SIGN if rm == RDN else 0, 0

    return round_pack(int(total < 0), abs(total), exponent, rm)


def _fused(a, b, c, rm, negate_product, negate_addend):
    x = decode(a)
    y = decode(b)
    z = decode(c)
    invalid_product = (x.kind == INF and y.kind == ZERO) or (x.kind == ZERO and y.kind == INF)

    # NaN operands
    if x.is_nan or y.is_nan or z.is_nan:
        signaling = SNAN in (x.kind, y.kind, z.kind)
        return DEFAULT_NAN, NV if signaling or invalid_product else 0

    product_sign = x.sign ^ y.sign ^ int(negate_product)
    addend_sign = z.sign ^ int(negate_addend)

    # infinities
    if invalid_product:
        return DEFAULT_NAN, NV
    if x.kind == INF or y.kind == INF:
        if z.kind == INF and addend_sign != product_sign:
            return DEFAULT_NAN, NV
        return (product_sign << 31) | INFINITY, 0
    if z.kind == INF:
        return (addend_sign << 31) | INFINITY, 0

    return _exact_sum(product_sign, x.significand * y.significand, x.exponent + y.exponent,
                      addend_sign, z.significand, z.exponent, rm)


def fma(a, b, c, rm):
    """a*b + c"""
    return _fused(a, b, c, rm, False, False)


def fms(a, b, c, rm):
    """a*b - c"""
    return _fused(a, b, c, rm, False, True)


def fnma(a, b, c, rm):
    """-(a*b) + c"""
    return _fused(a, b, c, rm, True, False)


def fnms(a, b, c, rm):
    """-(a*b) - c"""
    return _fused(a, b, c, rm, True, True)


def mul(a, b, rm):
    """a*b"""
    x = decode(a)
    y = decode(b)
    if x.is_nan or y.is_nan:
        return DEFAULT_NAN, NV if SNAN in (x.kind, y.kind) else 0
    sign = x.sign ^ y.sign
    if INF in (x.kind, y.kind):
        if ZERO in (x.kind, y.kind):
            return DEFAULT_NAN, NV
        return (sign << 31) | INFINITY, 0
    if ZERO in (x.kind, y.kind):
        return sign << 31, 0
    return round_pack(sign, x.significand * y.significand, x.exponent + y.exponent, rm)


def _add(a, b, rm, negate):
    x = decode(a)
    y = decode(b)
    if x.is_nan or y.is_nan:
        return DEFAULT_NAN, NV if SNAN in (x.kind, y.kind) else 0
    second_sign = y.sign ^ int(negate)
    if x.kind == INF:
        if y.kind == INF and second_sign != x.sign:
            return DEFAULT_NAN, NV
        return (x.sign << 31) | INFINITY, 0
    if y.kind == INF:
        return (second_sign << 31) | INFINITY, 0
    return _exact_sum(x.sign, x.significand, x.exponent,
                      second_sign, y.significand, y.exponent, rm)


def add(a, b, rm):
    """a + b"""
    return _add(a, b, rm, False)


def sub(a, b, rm):
    """a - b"""
    return _add(a, b, rm, True)


def fma_pipe(op, a, b, c, rm):
    """One FMA-pipe lane for operation code op (0 to 7). Unused operands are ignored."""
    if op == FMA:
        return fma(a, b, c, rm)
    if op == FMS:
        return fms(a, b, c, rm)
    if op == FNMA:
        return fnma(a, b, c, rm)
    if op == FNMS:
        return fnms(a, b, c, rm)
    if op in (FMUL, FMUL_RESERVED):
        return mul(a, b, rm)
    if op == FADD:
        return add(a, c, rm)
    if op == FSUB:
        return sub(a, c, rm)
    raise ValueError(f"operation code {op} out of range")


def add_pipe(op, a, b, rm):
    """One add-pipe lane: op 0 is FADD, 1 is FSUB."""
    if op == 0:
        return add(a, b, rm)
    if op == 1:
        return sub(a, b, rm)
    raise ValueError(f"operation code {op} out of range")


COMMANDS = {
    "fma": (fma, 3),
    "fms": (fms, 3),
    "fnma": (fnma, 3),
    "fnms": (fnms, 3),
    "fmul": (mul, 2),
    "fadd": (add, 2),
    "fsub": (sub, 2),
}

USAGE = "usage: python3 -m model.sauger_fp {fma|fms|fnma|fnms|fmul|fadd|fsub} OPERAND... [RM]"


def main(arguments):
    if not arguments or arguments[0] not in COMMANDS:
        print(USAGE, file=sys.stderr)
        return 2
    function, operand_count = COMMANDS[arguments[0]]
    values = arguments[1:]
    if len(values) not in (operand_count, operand_count + 1):
        print(USAGE, file=sys.stderr)
        return 2
    try:
        numbers = [int(value, 0) for value in values]
    except ValueError:
        print(USAGE, file=sys.stderr)
        return 2
    operands = numbers[:operand_count]
    rm = numbers[operand_count] if len(numbers) > operand_count else RNE
    if rm not in (RNE, RTZ, RDN, RUP) or any(not 0 <= value <= 0xFFFFFFFF for value in operands):
        print(USAGE, file=sys.stderr)
        return 2
    result, flags = function(*operands, rm)
    print(f"0x{result:08x} 0x{flags:02x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
