"""Hand-derived binary32 cases with their expected results and flags, by IEEE 754-2008."""

# operation codes and rounding modes
FMA = 0
FMS = 1
FNMA = 2
FNMS = 3
FMUL = 4
FMUL_RESERVED = 5
FADD = 6
FSUB = 7

RNE = 0
RTZ = 1
RDN = 2
RUP = 3
MODES = (RNE, RTZ, RDN, RUP)

NV = 0x10
OF = 0x04
UF = 0x02
NX = 0x01

# operands
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000
ONE_PLUS_ULP = 0x3F800001
ONE_MINUS_ULP = 0x3F7FFFFF
MINUS_ONE_MINUS_ULP = 0xBF7FFFFF
TWO = 0x40000000
THREE = 0x40400000
FIVE = 0x40A00000
MINUS_FIVE = 0xC0A00000
FIFTEEN = 0x41700000
MINUS_FIFTEEN = 0xC1700000
HALF = 0x3F000000
THREE_QUARTERS = 0x3F400000
ONE_AND_HALF = 0x3FC00000
TWO_POW_23 = 0x4B000000
MIN_SUBNORMAL = 0x00000001
MINUS_MIN_SUBNORMAL = 0x80000001
MAX_SUBNORMAL = 0x007FFFFF
MIN_NORMAL = 0x00800000
MAX_FINITE = 0x7F7FFFFF
MINUS_MAX_FINITE = 0xFF7FFFFF
INFINITY = 0x7F800000
MINUS_INFINITY = 0xFF800000
DEFAULT_NAN = 0x7FC00000
MINUS_QUIET_NAN = 0xFFC00000
QUIET_NAN_PAYLOAD = 0xFFC12345
SIGNALING_NAN = 0x7F800001
SIGNALING_NAN_MAX = 0x7FBFFFFF
MINUS_SIGNALING_NAN = 0xFF800001

# 18631 * 2**-75 and 1801 * 2**-76, whose product is (2**25 - 1) * 2**-151
TININESS_FACTOR_A = 0x21118E00
TININESS_FACTOR_B = 0x1EE12000

# powers of two
TWO_POW_MINUS_22 = 0x34800000
TWO_POW_MINUS_23 = 0x34000000
TWO_POW_MINUS_24 = 0x33800000
TWO_POW_MINUS_25 = 0x33000000
MINUS_TWO_POW_MINUS_25 = 0xB3000000
TWO_POW_MINUS_30 = 0x30800000
TWO_POW_MINUS_46 = 0x28800000
TWO_POW_103 = 0x73000000
BELOW_TWO_POW_103 = 0x72FFFFFF


def _zero_of_cancellation(rm):
    return NEGATIVE_ZERO if rm == RDN else POSITIVE_ZERO


def _cases():
    # (op, rm, a, b, c, result, flags, note)
    cases = [
        (FMA, RNE, ONE, TWO, THREE, FIVE, 0, "1*2+3"),
        (FMS, RNE, ONE, TWO, THREE, MINUS_ONE, 0, "1*2-3"),
        (FNMA, RNE, ONE, TWO, THREE, ONE, 0, "-(1*2)+3"),
        (FNMS, RNE, ONE, TWO, THREE, MINUS_FIVE, 0, "-(1*2)-3"),
        (FMUL, RNE, THREE, FIVE, SIGNALING_NAN, FIFTEEN, 0, "FMUL ignores c"),
        (FMUL_RESERVED, RNE, THREE, FIVE, DEFAULT_NAN, FIFTEEN, 0, "code 5 is FMUL"),
        (FADD, RNE, TWO, SIGNALING_NAN, THREE, FIVE, 0, "FADD ignores b"),
        (FSUB, RNE, FIVE, POSITIVE_ZERO, TWO, THREE, 0, "5-2"),

        # subnormal operands and results
        (FADD, RNE, MIN_SUBNORMAL, 0, MIN_SUBNORMAL, 0x00000002, 0, "exact tiny sum"),
        (FADD, RNE, MAX_SUBNORMAL, 0, MIN_SUBNORMAL, MIN_NORMAL, 0, "subnormal carry into normal"),
        (FSUB, RNE, MIN_NORMAL, 0, MIN_SUBNORMAL, MAX_SUBNORMAL, 0, "normal minus ulp"),
        (FMUL, RNE, MIN_NORMAL, HALF, 0, 0x00400000, 0, "exact subnormal product"),
        (FMUL, RNE, MIN_SUBNORMAL, TWO_POW_23, 0, MIN_NORMAL, 0, "subnormal factor"),
        (FMUL, RNE, MAX_SUBNORMAL, TWO_POW_23, 0, 0x0BFFFFFE, 0, "subnormal factor renormalized"),
        (FMA, RNE, MIN_NORMAL, HALF, MIN_SUBNORMAL, 0x00400001, 0, "exact subnormal sum"),
        (FMUL, RNE, MIN_SUBNORMAL, ONE_AND_HALF, 0, 0x00000002, UF | NX, "1.5 ulp tie to even"),
        (FMUL, RTZ, MIN_SUBNORMAL, ONE_AND_HALF, 0, MIN_SUBNORMAL, UF | NX, "1.5 ulp truncated"),
        (FMUL, RNE, MIN_SUBNORMAL, THREE_QUARTERS, 0, MIN_SUBNORMAL, UF | NX, "0.75 ulp"),
        (FMUL, RTZ, MIN_SUBNORMAL, THREE_QUARTERS, 0, POSITIVE_ZERO, UF | NX, "0.75 ulp truncated"),

        # single rounding
        (FMA, RNE, ONE_PLUS_ULP, ONE_PLUS_ULP, 0xBF800002, TWO_POW_MINUS_46, 0,
         "low product bits survive, rounding a*b first gives 0"),
        (FMS, RNE, ONE_PLUS_ULP, ONE_PLUS_ULP, 0x3F800002, TWO_POW_MINUS_46, 0,
         "same through FMS"),
        (FMA, RNE, 0x3F800800, 0x3F800800, TWO_POW_MINUS_30, 0x3F801001, NX,
         "product on a tie, addend breaks it, rounding a*b first gives 0x3f801000"),
        (FMA, RNE, ONE_PLUS_ULP, ONE_PLUS_ULP, MINUS_ONE, TWO_POW_MINUS_22, NX,
         "2**-22 * (1 + 2**-24) ties to even"),
        (FMA, RUP, ONE_PLUS_ULP, ONE_PLUS_ULP, MINUS_ONE, 0x34800001, NX,
         "2**-22 * (1 + 2**-24) rounded up"),
        (FMA, RNE, MAX_FINITE, TWO, MINUS_MAX_FINITE, MAX_FINITE, 0,
         "no overflow of the intermediate product"),
        (FMA, RNE, MAX_FINITE, MAX_FINITE, MINUS_INFINITY, MINUS_INFINITY, 0,
         "finite product, infinite addend"),

        # far-path rounding
        (FADD, RNE, ONE, 0, TWO_POW_MINUS_25, ONE, NX, "quarter ulp"),
        (FADD, RUP, ONE, 0, TWO_POW_MINUS_25, ONE_PLUS_ULP, NX, "quarter ulp rounded up"),
        (FADD, RNE, ONE, 0, TWO_POW_MINUS_24, ONE, NX, "half ulp to even, down"),
        (FADD, RNE, ONE_PLUS_ULP, 0, TWO_POW_MINUS_24, 0x3F800002, NX, "half ulp to even, up"),
        (FADD, RNE, ONE, 0, MINUS_TWO_POW_MINUS_25, ONE, NX, "half ulp below 1, to even"),
        (FADD, RTZ, ONE, 0, MINUS_TWO_POW_MINUS_25, ONE_MINUS_ULP, NX, "below 1 truncated"),
        (FADD, RDN, ONE, 0, MINUS_TWO_POW_MINUS_25, ONE_MINUS_ULP, NX, "below 1 rounded down"),
        (FADD, RUP, ONE, 0, MINUS_TWO_POW_MINUS_25, ONE, NX, "below 1 rounded up"),
        (FSUB, RNE, ONE_PLUS_ULP, 0, ONE, TWO_POW_MINUS_23, 0, "close path cancellation"),
        (FADD, RNE, ONE, 0, MIN_SUBNORMAL, ONE, NX, "sticky only"),
        (FADD, RUP, ONE, 0, MIN_SUBNORMAL, ONE_PLUS_ULP, NX, "sticky rounded up"),
        (FSUB, RTZ, ONE, 0, MIN_SUBNORMAL, ONE_MINUS_ULP, NX, "sticky borrow truncated"),
        (FSUB, RNE, ONE, 0, MIN_SUBNORMAL, ONE, NX, "sticky borrow to nearest"),

        # addend far above the product
        (FMA, RNE, MIN_SUBNORMAL, MIN_SUBNORMAL, ONE, ONE, NX, "product is sticky"),
        (FMA, RUP, MIN_SUBNORMAL, MIN_SUBNORMAL, ONE, ONE_PLUS_ULP, NX, "product is sticky, up"),
        (FMS, RNE, MIN_SUBNORMAL, MIN_SUBNORMAL, ONE, MINUS_ONE, NX, "borrow to nearest"),
        (FMS, RTZ, MIN_SUBNORMAL, MIN_SUBNORMAL, ONE, MINUS_ONE_MINUS_ULP, NX, "borrow truncated"),
        (FMS, RDN, MIN_SUBNORMAL, MIN_SUBNORMAL, ONE, MINUS_ONE, NX, "borrow rounded down"),
        (FMS, RUP, MIN_SUBNORMAL, MIN_SUBNORMAL, ONE, MINUS_ONE_MINUS_ULP, NX, "borrow rounded up"),

        # tiny results that round to zero keep the sign of the exact result
        (FMA, RNE, MIN_SUBNORMAL, HALF, NEGATIVE_ZERO, POSITIVE_ZERO, UF | NX, "2**-150 + -0"),
        (FMA, RNE, MINUS_MIN_SUBNORMAL, HALF, POSITIVE_ZERO, NEGATIVE_ZERO, UF | NX, "-2**-150 + 0"),
        (FMA, RNE, MIN_SUBNORMAL, MIN_SUBNORMAL, POSITIVE_ZERO, POSITIVE_ZERO, UF | NX, "2**-298"),
        (FMA, RDN, MIN_SUBNORMAL, MIN_SUBNORMAL, NEGATIVE_ZERO, POSITIVE_ZERO, UF | NX,
         "2**-298 rounded down"),
        (FMA, RUP, MIN_SUBNORMAL, MIN_SUBNORMAL, POSITIVE_ZERO, MIN_SUBNORMAL, UF | NX,
         "2**-298 rounded up"),

        # invalid operations
        (FMUL, RNE, POSITIVE_ZERO, INFINITY, 0, DEFAULT_NAN, NV, "0*inf"),
        (FMUL, RNE, MINUS_INFINITY, NEGATIVE_ZERO, 0, DEFAULT_NAN, NV, "-inf*-0"),
        (FMA, RNE, POSITIVE_ZERO, INFINITY, ONE, DEFAULT_NAN, NV, "0*inf+1"),
        (FMA, RNE, INFINITY, POSITIVE_ZERO, DEFAULT_NAN, DEFAULT_NAN, NV, "inf*0+qNaN"),
        (FMA, RNE, POSITIVE_ZERO, MINUS_INFINITY, QUIET_NAN_PAYLOAD, DEFAULT_NAN, NV,
         "0*-inf+qNaN"),
        (FMA, RNE, POSITIVE_ZERO, INFINITY, SIGNALING_NAN, DEFAULT_NAN, NV, "0*inf+sNaN"),
        (FMA, RNE, INFINITY, ONE, MINUS_INFINITY, DEFAULT_NAN, NV, "inf-inf"),
        (FMS, RNE, INFINITY, ONE, INFINITY, DEFAULT_NAN, NV, "inf-inf through FMS"),
        (FNMA, RNE, INFINITY, ONE, INFINITY, DEFAULT_NAN, NV, "-inf+inf through FNMA"),
        (FNMS, RNE, INFINITY, ONE, MINUS_INFINITY, DEFAULT_NAN, NV, "-inf+inf through FNMS"),
        (FMA, RNE, MINUS_INFINITY, MIN_SUBNORMAL, INFINITY, DEFAULT_NAN, NV, "-inf+inf"),
        (FADD, RNE, INFINITY, 0, MINUS_INFINITY, DEFAULT_NAN, NV, "inf+-inf"),
        (FSUB, RNE, INFINITY, 0, INFINITY, DEFAULT_NAN, NV, "inf-inf"),

        # valid infinities
        (FMA, RNE, INFINITY, ONE, INFINITY, INFINITY, 0, "inf+inf"),
        (FNMS, RNE, INFINITY, ONE, INFINITY, MINUS_INFINITY, 0, "-inf-inf"),
        (FMA, RNE, INFINITY, TWO, ONE, INFINITY, 0, "inf*2+1"),
        (FMA, RNE, TWO, THREE, MINUS_INFINITY, MINUS_INFINITY, 0, "6-inf"),
        (FADD, RNE, INFINITY, 0, INFINITY, INFINITY, 0, "inf+inf"),
        (FSUB, RNE, MINUS_INFINITY, 0, INFINITY, MINUS_INFINITY, 0, "-inf-inf"),
        (FADD, RNE, MAX_FINITE, 0, INFINITY, INFINITY, 0, "max+inf"),
        (FMUL, RNE, INFINITY, MIN_SUBNORMAL, 0, INFINITY, 0, "inf*tiny"),
        (FMUL, RNE, MINUS_INFINITY, TWO, 0, MINUS_INFINITY, 0, "-inf*2"),

        # NaN operands
        (FADD, RNE, DEFAULT_NAN, 0, ONE, DEFAULT_NAN, 0, "qNaN+1"),
        (FADD, RNE, ONE, 0, QUIET_NAN_PAYLOAD, DEFAULT_NAN, 0, "payload dropped"),
        (FADD, RNE, SIGNALING_NAN, 0, ONE, DEFAULT_NAN, NV, "sNaN+1"),
        (FSUB, RNE, ONE, 0, MINUS_SIGNALING_NAN, DEFAULT_NAN, NV, "1-sNaN"),
        (FADD, RNE, DEFAULT_NAN, 0, SIGNALING_NAN_MAX, DEFAULT_NAN, NV, "qNaN+sNaN"),
        (FADD, RNE, DEFAULT_NAN, 0, INFINITY, DEFAULT_NAN, 0, "qNaN+inf"),
        (FMUL, RNE, SIGNALING_NAN, POSITIVE_ZERO, 0, DEFAULT_NAN, NV, "sNaN*0"),
        (FMUL, RNE, DEFAULT_NAN, INFINITY, 0, DEFAULT_NAN, 0, "qNaN*inf"),
        (FMUL, RNE, DEFAULT_NAN, POSITIVE_ZERO, 0, DEFAULT_NAN, 0, "qNaN*0"),
        (FMA, RNE, ONE, ONE, SIGNALING_NAN, DEFAULT_NAN, NV, "1*1+sNaN"),
        (FMA, RNE, DEFAULT_NAN, POSITIVE_ZERO, INFINITY, DEFAULT_NAN, 0, "qNaN*0+inf"),
        (FMA, RNE, ONE, QUIET_NAN_PAYLOAD, ONE, DEFAULT_NAN, 0, "1*qNaN+1"),
        (FMA, RNE, SIGNALING_NAN_MAX, ONE, DEFAULT_NAN, DEFAULT_NAN, NV, "sNaN*1+qNaN"),
        (FNMS, RNE, ONE, ONE, MINUS_QUIET_NAN, DEFAULT_NAN, 0, "negative qNaN addend"),
        (FMA, RNE, INFINITY, ONE, DEFAULT_NAN, DEFAULT_NAN, 0, "inf*1+qNaN"),

        # overflow threshold
        (FADD, RNE, MAX_FINITE, 0, TWO_POW_103, INFINITY, OF | NX, "max + half ulp, to even"),
        (FADD, RTZ, MAX_FINITE, 0, TWO_POW_103, MAX_FINITE, NX, "max + half ulp, truncated"),
        (FADD, RDN, MAX_FINITE, 0, TWO_POW_103, MAX_FINITE, NX, "max + half ulp, down"),
        (FADD, RUP, MAX_FINITE, 0, TWO_POW_103, INFINITY, OF | NX, "max + half ulp, up"),
        (FADD, RNE, MAX_FINITE, 0, BELOW_TWO_POW_103, MAX_FINITE, NX, "max + below half ulp"),
        (FADD, RUP, MAX_FINITE, 0, BELOW_TWO_POW_103, INFINITY, OF | NX, "max + below half ulp, up"),
    ]

    # overflow in each mode
    for rm, positive, negative in (
        (RNE, INFINITY, MINUS_INFINITY),
        (RTZ, MAX_FINITE, MINUS_MAX_FINITE),
        (RDN, MAX_FINITE, MINUS_INFINITY),
        (RUP, INFINITY, MINUS_MAX_FINITE),
    ):
        cases.append((FMUL, rm, MAX_FINITE, TWO, 0, positive, OF | NX, "max*2"))
        cases.append((FMUL, rm, MINUS_MAX_FINITE, TWO, 0, negative, OF | NX, "-max*2"))

    # underflow of 2**-150 in each mode
    for rm, positive, negative in (
        (RNE, POSITIVE_ZERO, NEGATIVE_ZERO),
        (RTZ, POSITIVE_ZERO, NEGATIVE_ZERO),
        (RDN, POSITIVE_ZERO, MINUS_MIN_SUBNORMAL),
        (RUP, MIN_SUBNORMAL, NEGATIVE_ZERO),
    ):
        cases.append((FMUL, rm, MIN_SUBNORMAL, HALF, 0, positive, UF | NX, "2**-150"))
        cases.append((FMUL, rm, MINUS_MIN_SUBNORMAL, HALF, 0, negative, UF | NX, "-2**-150"))

    # tininess after rounding at 2**-126 - 2**-150 (tiny in every mode) and
    # 2**-126 - 2**-151 (tiny only where the 24-bit rounding goes down)
    for rm, first, first_flags, second, second_flags in (
        (RNE, MIN_NORMAL, UF | NX, MIN_NORMAL, NX),
        (RTZ, MAX_SUBNORMAL, UF | NX, MAX_SUBNORMAL, UF | NX),
        (RDN, MAX_SUBNORMAL, UF | NX, MAX_SUBNORMAL, UF | NX),
        (RUP, MIN_NORMAL, UF | NX, MIN_NORMAL, NX),
    ):
        cases.append((FMUL, rm, ONE_MINUS_ULP, MIN_NORMAL, 0, first, first_flags,
                      "2**-126 - 2**-150"))
        cases.append((FMUL, rm, TININESS_FACTOR_A, TININESS_FACTOR_B, 0, second, second_flags,
                      "2**-126 - 2**-151"))

    # exact zeros in each mode
    for rm in MODES:
        cancelled = _zero_of_cancellation(rm)
        cases += [
            (FADD, rm, ONE, 0, MINUS_ONE, cancelled, 0, "1+-1"),
            (FSUB, rm, ONE, 0, ONE, cancelled, 0, "1-1"),
            (FMA, rm, THREE, FIVE, MINUS_FIFTEEN, cancelled, 0, "3*5-15"),
            (FMS, rm, THREE, FIVE, FIFTEEN, cancelled, 0, "3*5-15 through FMS"),
            (FNMA, rm, THREE, FIVE, FIFTEEN, cancelled, 0, "-(3*5)+15"),
            (FNMS, rm, THREE, FIVE, MINUS_FIFTEEN, cancelled, 0, "-(3*5)-(-15)"),
            (FADD, rm, POSITIVE_ZERO, 0, NEGATIVE_ZERO, cancelled, 0, "+0+-0"),
            (FADD, rm, NEGATIVE_ZERO, 0, NEGATIVE_ZERO, NEGATIVE_ZERO, 0, "-0+-0"),
            (FADD, rm, POSITIVE_ZERO, 0, POSITIVE_ZERO, POSITIVE_ZERO, 0, "+0++0"),
            (FSUB, rm, POSITIVE_ZERO, 0, POSITIVE_ZERO, cancelled, 0, "+0-+0"),
            (FSUB, rm, NEGATIVE_ZERO, 0, POSITIVE_ZERO, NEGATIVE_ZERO, 0, "-0-+0"),
            (FMA, rm, POSITIVE_ZERO, ONE, NEGATIVE_ZERO, cancelled, 0, "+0*1+-0"),
            (FMA, rm, NEGATIVE_ZERO, ONE, NEGATIVE_ZERO, NEGATIVE_ZERO, 0, "-0*1+-0"),
            (FNMA, rm, POSITIVE_ZERO, ONE, POSITIVE_ZERO, cancelled, 0, "-(+0*1)++0"),
            (FNMS, rm, POSITIVE_ZERO, ONE, POSITIVE_ZERO, NEGATIVE_ZERO, 0, "-(+0*1)-+0"),
            (FMS, rm, NEGATIVE_ZERO, ONE, POSITIVE_ZERO, NEGATIVE_ZERO, 0, "-0*1-+0"),
            (FMUL, rm, POSITIVE_ZERO, FIVE, 0, POSITIVE_ZERO, 0, "+0*5"),
            (FMUL, rm, NEGATIVE_ZERO, FIVE, 0, NEGATIVE_ZERO, 0, "-0*5"),
            (FMUL, rm, POSITIVE_ZERO, MINUS_FIVE, 0, NEGATIVE_ZERO, 0, "+0*-5"),
        ]

    return cases


KNOWN_ANSWERS = _cases()
