/* Reference results for the FP unit testbenches, from the C library in round to nearest even */
#include <math.h>
#include <stdint.h>
#include <string.h>

#define CANONICAL_NAN 0x7FC00000u

static float to_float(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, sizeof value);
    return value;
}

static uint32_t to_bits(float value)
{
    uint32_t bits;
    if (isnan(value))
        return CANONICAL_NAN;
    memcpy(&bits, &value, sizeof bits);
    return bits;
}

uint32_t ref_fma(uint32_t a, uint32_t b, uint32_t c)
{
    return to_bits(fmaf(to_float(a), to_float(b), to_float(c)));
}

/* the product rounded once, for vectors that cancel it */
uint32_t ref_mul(uint32_t a, uint32_t b)
{
    return to_bits(to_float(a) * to_float(b));
}

/* minimumNumber and maximumNumber: a NaN loses to a number and -0 is below +0 */
static uint32_t min_max(uint32_t a, uint32_t b, int want_max)
{
    float x = to_float(a);
    float y = to_float(b);
    int a_first;

    if (isnan(x) && isnan(y))
        return CANONICAL_NAN;
    if (isnan(x))
        return b;
    if (isnan(y))
        return a;
    if (x == y)
        a_first = signbit(x) ? !want_max : want_max;
    else
        a_first = want_max ? (x > y) : (x < y);
    return a_first ? a : b;
}

static uint32_t to_int(uint32_t a)
{
    float x = to_float(a);
    float rounded;

    if (isnan(x))
        return 0;
    rounded = nearbyintf(x);
    if (rounded >= 2147483648.0f)
        return 0x7FFFFFFFu;
    if (rounded < -2147483648.0f)
        return 0x80000000u;
    return (uint32_t)(int32_t)rounded;
}

uint32_t ref_cmp(uint32_t opcode, uint32_t a, uint32_t b)
{
    float x = to_float(a);
    float y = to_float(b);
    int32_t i = (int32_t)a;
    int32_t j = (int32_t)b;

    switch (opcode) {
    case 0x04:
        return a;
    case 0x08:
        return x == y;
    case 0x09:
        return x < y;
    case 0x0A:
        return x <= y;
    case 0x0B:
        return min_max(a, b, 0);
    case 0x0C:
        return min_max(a, b, 1);
    case 0x0D:
        return i == j;
    case 0x0E:
        return i < j;
    case 0x0F:
        return i <= j;
    case 0x10:
        return (uint32_t)(i < j ? i : j);
    case 0x11:
        return (uint32_t)(i > j ? i : j);
    case 0x12:
        return to_bits((float)i);
    case 0x13:
        return to_int(a);
    default:
        return 0;
    }
}
