"""Exact IEEE 754 binary32 arithmetic on 32-bit integer encodings."""

CANONICAL_NAN = 0x7FC00000
POS_INF = 0x7F800000
SIGN = 0x80000000
ONE = 0x3F800000
NEG_ZERO = 0x80000000
MASK32 = 0xFFFFFFFF


def is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x7FFFFF) != 0


def is_inf(x):
    return (x & 0x7FFFFFFF) == POS_INF


def is_zero(x):
    return (x & 0x7FFFFFFF) == 0


def to_signed(x):
    return x - (1 << 32) if x & SIGN else x


def _unpack(x):
    # finite value is mant * 2**exp
    field = (x >> 23) & 0xFF
    frac = x & 0x7FFFFF
    if field == 0:
        return frac, -149
    return frac | 0x800000, field - 150


def round_pack(sign, mant, exp):
    """Round sign * mant * 2**exp (mant > 0) to binary32, nearest even."""
    length = mant.bit_length()
    lsb = exp + length - 24
    if lsb < -149:
        lsb = -149
    if lsb > exp:
        shift = lsb - exp
        rest = mant & ((1 << shift) - 1)
        mant >>= shift
        half = 1 << (shift - 1)
        if rest > half or (rest == half and mant & 1):
            mant += 1
            if mant == 1 << 24:
                mant >>= 1
                lsb += 1
    else:
        mant <<= exp - lsb
    top = sign << 31
    if mant == 0:
        return top
    if mant >= 1 << 23:
        field = lsb + 150
        if field >= 255:
            return top | POS_INF
        return top | (field << 23) | (mant & 0x7FFFFF)
    return top | mant


def fma(a, b, c):
    """a * b + c with one rounding; NaN results are canonical."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN
    sign_p = (a ^ b) >> 31
    sign_c = c >> 31

    # infinities
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        if is_inf(c) and sign_c != sign_p:
            return CANONICAL_NAN
        return (sign_p << 31) | POS_INF
    if is_inf(c):
        return c

    mant_a, exp_a = _unpack(a)
    mant_b, exp_b = _unpack(b)
    mant_c, exp_c = _unpack(c)
    mant_p = mant_a * mant_b
    exp_p = exp_a + exp_b

    # zero operands
    if mant_p == 0:
        if mant_c == 0:
            return (sign_p & sign_c) << 31
        return c
    if mant_c == 0:
        return round_pack(sign_p, mant_p, exp_p)

    # exact sum on a common exponent
    prod = -mant_p if sign_p else mant_p
    addend = -mant_c if sign_c else mant_c
    if exp_p >= exp_c:
        total = (prod << (exp_p - exp_c)) + addend
        exp = exp_c
    else:
        total = prod + (addend << (exp_c - exp_p))
        exp = exp_p
    if total == 0:
        return 0
    if total < 0:
        return round_pack(1, -total, exp)
    return round_pack(0, total, exp)


def fadd(a, c):
    return fma(a, ONE, c)


def fmul(a, b):
    return fma(a, b, NEG_ZERO)


# ordering keys

def _order_key(x):
    # -0 and +0 equal, for compares
    magnitude = x & 0x7FFFFFFF
    return -magnitude if x & SIGN else magnitude


def _min_key(x):
    # -0 below +0, for minimumNumber and maximumNumber
    magnitude = x & 0x7FFFFFFF
    return -magnitude - 1 if x & SIGN else magnitude


def feq(a, b):
    if is_nan(a) or is_nan(b):
        return 0
    return int(_order_key(a) == _order_key(b))


def flt(a, b):
    if is_nan(a) or is_nan(b):
        return 0
    return int(_order_key(a) < _order_key(b))


def fle(a, b):
    if is_nan(a) or is_nan(b):
        return 0
    return int(_order_key(a) <= _order_key(b))


def fmin(a, b):
    nan_a = is_nan(a)
    nan_b = is_nan(b)
    if nan_a and nan_b:
        return CANONICAL_NAN
    if nan_a:
        return b
    if nan_b:
        return a
    return a if _min_key(a) <= _min_key(b) else b


def fmax(a, b):
    nan_a = is_nan(a)
    nan_b = is_nan(b)
    if nan_a and nan_b:
        return CANONICAL_NAN
    if nan_a:
        return b
    if nan_b:
        return a
    return a if _min_key(a) >= _min_key(b) else b


def min_less(a, b):
    """True when a wins a minimum against b (strictly below it)."""
    if is_nan(a):
        return False
    if is_nan(b):
        return True
    return _min_key(a) < _min_key(b)


def max_greater(a, b):
    if is_nan(a):
        return False
    if is_nan(b):
        return True
    return _min_key(a) > _min_key(b)


# conversions

def cvtif(a):
    value = to_signed(a)
    if value == 0:
        return 0
    if value < 0:
        return round_pack(1, -value, 0)
    return round_pack(0, value, 0)


def cvtfi(a):
    if is_nan(a):
        return 0
    negative = a >> 31
    if is_inf(a):
        return 0x80000000 if negative else 0x7FFFFFFF
    mant, exp = _unpack(a)
    if exp >= 0:
        value = mant << exp
    else:
        shift = -exp
        value = mant >> shift
        rest = mant & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and value & 1):
            value += 1
    if negative:
        value = -value
    if value > 0x7FFFFFFF:
        return 0x7FFFFFFF
    if value < -0x80000000:
        return 0x80000000
    return value & MASK32


# integer operations on 32-bit two's complement

def ieq(a, b):
    return int(a == b)


def ilt(a, b):
    return int(to_signed(a) < to_signed(b))


def ile(a, b):
    return int(to_signed(a) <= to_signed(b))


def imin(a, b):
    return a if to_signed(a) <= to_signed(b) else b


def imax(a, b):
    return a if to_signed(a) >= to_signed(b) else b
