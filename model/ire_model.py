#!/usr/bin/python3
# IRE reference model

import math
import sys

# Derotation coefficients
COS = [1024, 946, 724, 392, 0, -392, -724, -946, -1024, -946, -724, -392, 0, 392, 724, 946]
SIN = [0, 392, 724, 946, 1024, 946, 724, 392, 0, -392, -724, -946, -1024, -946, -724, -392]

# CORDIC constants
ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
K = 1.6467602578654548
RECIP = [79594, 70750, 63675, 57886, 53063, 48981, 45482, 42450, 39797]

SUBFRAMES = 8
ITERATIONS = 16
Z_LIMIT = 5792


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


def code_values(word):
    assert fits_unsigned(word, 32)
    return [(word >> (4 * subframe)) & 0xF for subframe in range(SUBFRAMES)]


def coefficients(code):
    assert 0 <= code < 16
    return COS[code], SIN[code]


def derotate(sample_i, sample_q, cos, sin):
    assert fits_signed(sample_i, 13) and fits_signed(sample_q, 13)
    assert fits_signed(cos, 12) and fits_signed(sin, 12)
    z_i = (sample_i * cos + sample_q * sin + 512) >> 10
    z_q = (sample_q * cos - sample_i * sin + 512) >> 10
    assert abs(z_i) <= Z_LIMIT and abs(z_q) <= Z_LIMIT
    return z_i, z_q


def mean(z_values):
    assert len(z_values) == SUBFRAMES
    m_i = (sum(z[0] for z in z_values) + 4) >> 3
    m_q = (sum(z[1] for z in z_values) + 4) >> 3
    assert fits_signed(m_i, 14) and fits_signed(m_q, 14)
    return m_i, m_q


def residuals(z_values, m):
    result = []
    for z_i, z_q in z_values:
        d_i = z_i - m[0]
        d_q = z_q - m[1]
        assert fits_signed(d_i, 15) and fits_signed(d_q, 15)
        r = d_i * d_i + d_q * d_q
        assert fits_unsigned(r, 28)
        result.append(r)
    return result


def lower_median(r_values):
    assert len(r_values) == SUBFRAMES
    return sorted(r_values)[3]


def weights(r_values, median, thr_full, thr_part):
    assert 16 <= thr_full <= 255 and 16 <= thr_part <= 255
    full_limit = thr_full * median
    part_limit = thr_part * median
    assert fits_unsigned(full_limit, 36) and fits_unsigned(part_limit, 36)
    result = []
    for r in r_values:
        scaled = 16 * r
        assert fits_unsigned(scaled, 36)
        if scaled <= full_limit:
            result.append(2)
        elif scaled <= part_limit:
            result.append(1)
        else:
            result.append(0)
    return result


def refit(z_values, w_values):
    p_i = sum(w * z[0] for w, z in zip(w_values, z_values))
    p_q = sum(w * z[1] for w, z in zip(w_values, z_values))
    total = sum(w_values)
    assert abs(p_i) < (1 << 17) and abs(p_q) < (1 << 17)
    assert 8 <= total <= 16
    return p_i, p_q, total


def cordic(p_i, p_q):
    # Pre-rotate the left half-plane
    if p_i < 0:
        x, y, angle = -4 * p_i, -4 * p_q, 32768
    else:
        x, y, angle = 4 * p_i, 4 * p_q, 0
    assert fits_signed(x, 22) and fits_signed(y, 22)

    # Rotate towards the x axis
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
        assert fits_signed(x, 22) and fits_signed(y, 22)

    assert x >= 0
    return angle % 65536, x, y


def amplitude(x, total):
    assert 8 <= total <= 16
    recip = RECIP[total - 8]
    assert fits_unsigned(recip, 17)
    amp = (x * recip + (1 << 21)) >> 22
    assert fits_unsigned(amp, 14)
    return amp


def resolve_coefficients(code):
    if isinstance(code, int):
        return [coefficients(value) for value in code_values(code)]
    assert len(code) == SUBFRAMES
    return list(code)


def pixel_detail(samples, code, thr_full, thr_part):
    assert len(samples) == SUBFRAMES
    pairs = resolve_coefficients(code)

    z_values = [derotate(i, q, cos, sin) for (i, q), (cos, sin) in zip(samples, pairs)]
    m = mean(z_values)
    r_values = residuals(z_values, m)
    median = lower_median(r_values)
    w_values = weights(r_values, median, thr_full, thr_part)
    p_i, p_q, total = refit(z_values, w_values)
    phase, x, y = cordic(p_i, p_q)
    amp = amplitude(x, total)

    # Pack mask and flags
    mask = sum(1 << k for k, w in enumerate(w_values) if w != 0)
    partial = int(any(w == 1 for w in w_values))
    rejected = int(any(w == 0 for w in w_values))
    flags = (rejected << 1) | partial

    return {
        "z": z_values, "m": m, "r": r_values, "median": median, "w": w_values,
        "p": (p_i, p_q), "total": total, "x": x, "y": y,
        "phase": phase, "amp": amp, "mask": mask, "flags": flags,
    }


def pixel_result(samples, code, thr_full, thr_part):
    detail = pixel_detail(samples, code, thr_full, thr_part)
    return detail["phase"], detail["amp"], detail["mask"], detail["flags"]


def split_thresholds(word):
    assert fits_unsigned(word, 16)
    return word & 0xFF, (word >> 8) & 0xFF


def lane_word(sample_i, sample_q):
    assert fits_signed(sample_i, 13) and fits_signed(sample_q, 13)
    return ((sample_q & 0x1FFF) << 13) | (sample_i & 0x1FFF)


def lane_samples(word):
    sample_i = word & 0x1FFF
    sample_q = (word >> 13) & 0x1FFF
    return sample_i - ((sample_i & 0x1000) << 1), sample_q - ((sample_q & 0x1000) << 1)


def strip_beats(pixels):
    # Order subframe-major, four pixels a beat
    assert len(pixels) == 128
    beats = []
    for beat in range(256):
        subframe = beat // 32
        group = beat % 32
        word = 0
        for lane in range(4):
            sample_i, sample_q = pixels[4 * group + lane][subframe]
            word |= lane_word(sample_i, sample_q) << (32 * lane)
        beats.append(word)
    return beats


def strip_pixels(beats):
    assert len(beats) == 256
    pixels = [[None] * SUBFRAMES for _ in range(128)]
    for beat, word in enumerate(beats):
        for lane in range(4):
            pixels[4 * (beat % 32) + lane][beat // 32] = lane_samples((word >> (32 * lane)) & 0xFFFFFFFF)
    return pixels


def coefficient_word(code):
    cos, sin = coefficients(code)
    return ((sin & 0xFFF) << 12) | (cos & 0xFFF)


def result_word(phase, amp, mask, flags, pixel=0, freq=0, sof=0, stale=0):
    assert fits_unsigned(phase, 16) and fits_unsigned(amp, 14)
    assert fits_unsigned(mask, 8) and fits_unsigned(flags, 2)
    assert fits_unsigned(pixel, 7) and freq in (0, 1) and sof in (0, 1) and stale in (0, 1)
    tag = (stale << 9) | (sof << 8) | (freq << 7) | pixel
    return (tag << 40) | (flags << 38) | (mask << 30) | (amp << 16) | phase


def formula_tables():
    cos = [math.floor(1024 * math.cos(math.radians(22.5 * c)) + 0.5) for c in range(16)]
    sin = [math.floor(1024 * math.sin(math.radians(22.5 * c)) + 0.5) for c in range(16)]
    atan = [math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5) for i in range(ITERATIONS)]
    gain = 1.0
    for i in range(ITERATIONS):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    recip = [math.floor(2 ** 22 / (4 * gain * total) + 0.5) for total in range(8, 17)]
    return {"COS": cos, "SIN": sin, "ATAN": atan, "K": gain, "RECIP": recip}


def print_tables():
    print("K     = %.16f" % K)
    print("ATAN  = %s" % ATAN)
    print("RECIP = %s  (W = 8..16)" % RECIP)
    print("COS   = %s" % COS)
    print("SIN   = %s" % SIN)
    print("coef  = %s" % " ".join("%06x" % coefficient_word(c) for c in range(16)))


if __name__ == "__main__":
    if sys.argv[1:] == ["--tables"]:
        print_tables()
    else:
        print("usage: ire_model.py --tables")
        sys.exit(2)
