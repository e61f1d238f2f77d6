"""Binary16 and FP32 conversions"""

HALF_NAN = 0x7E00
HALF_INFINITY = 0x7C00
SINGLE_INFINITY = 0x7F800000


def widen_binary16(half):
    sign = (half >> 15) & 1
    exponent = (half >> 10) & 0x1F
    fraction = half & 0x3FF

    # infinities and NaNs, payload moved to the top of the fraction
    if exponent == 0x1F:
        return (sign << 31) | SINGLE_INFINITY | (fraction << 13)

    if exponent == 0:
        if fraction == 0:
            return sign << 31

        # normalize a subnormal, whose leading one sits at bit length - 1
        length = fraction.bit_length()
        single_exponent = length + 102
        single_fraction = (fraction << (24 - length)) & 0x7FFFFF
        return (sign << 31) | (single_exponent << 23) | single_fraction

    return (sign << 31) | ((exponent + 112) << 23) | (fraction << 13)


def round_to_binary16(single):
    sign = (single >> 31) & 1
    exponent = (single >> 23) & 0xFF
    fraction = single & 0x7FFFFF

    # every NaN gives the one quiet NaN
    if exponent == 0xFF:
        if fraction:
            return HALF_NAN
        return (sign << 15) | HALF_INFINITY

    # take the value as significand * 2**power
    if exponent == 0:
        if fraction == 0:
            return sign << 15
        significand = fraction
        power = -149
    else:
        significand = fraction | (1 << 23)
        power = exponent - 150

    # pick the binary16 quantum, 2**-24 throughout the subnormal range
    leading = power + significand.bit_length() - 1
    quantum = max(leading, -14) - 10
    shift = quantum - power

    # round to nearest, ties to even
    kept = significand >> shift
    remainder = significand & ((1 << shift) - 1)
    halfway = 1 << (shift - 1)
    if remainder > halfway or (remainder == halfway and kept & 1):
        kept += 1

    # encode; a carry out of the fraction moves into the exponent by itself
    if leading < -14:
        magnitude = kept
    else:
        magnitude = ((leading + 15) << 10) + kept - 1024

    return (sign << 15) | min(magnitude, HALF_INFINITY)


def is_half_nan(half):
    return (half & 0x7C00) == 0x7C00 and (half & 0x3FF) != 0


def is_single_nan(single):
    return (single & 0x7F800000) == 0x7F800000 and (single & 0x7FFFFF) != 0
