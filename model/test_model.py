#!/usr/bin/python3
# IRE model self-check

import argparse
import cmath
import math
import os
import random
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ire_model as model
import gen_vectors

RESET_FULL, RESET_PART = 0x30, 0x60
PHASE_TOLERANCE = 6
CORRUPTIONS = {
    "atan": ("ATAN[3]", lambda: model.ATAN.__setitem__(3, model.ATAN[3] + 1)),
    "recip": ("RECIP[8]", lambda: model.RECIP.__setitem__(8, model.RECIP[8] + 1)),
    "cos": ("COS[2]", lambda: model.COS.__setitem__(2, model.COS[2] - 1)),
}


def phase_error(phase, angle):
    expected = angle * 65536 / (2 * math.pi)
    return abs((phase - expected + 32768) % 65536 - 32768)


def float_result(samples, code_word, w_values):
    # Refit in floating point with the model's weights
    total = sum(w_values)
    refit = 0j
    for (sample_i, sample_q), code, w in zip(samples, model.code_values(code_word), w_values):
        refit += w * complex(sample_i, sample_q) * cmath.exp(-1j * code * math.pi / 8)
    return cmath.phase(refit), abs(refit) / total


def check_tables():
    formula = model.formula_tables()
    for name in ("COS", "SIN", "ATAN", "RECIP"):
        for index, (value, derived) in enumerate(zip(getattr(model, name), formula[name])):
            assert value == derived, "%s[%d] is %d, its formula gives %d" % (name, index, value, derived)
    assert abs(model.K - formula["K"]) < 1e-15, "K differs from its formula"
    return "COS, SIN, ATAN, RECIP and K match their formulas"


def check_packing():
    rng = random.Random(1)
    pixels = [[(rng.randrange(-4096, 4096), rng.randrange(-4096, 4096)) for _ in range(8)] for _ in range(128)]
    beats = model.strip_beats(pixels)
    assert model.strip_pixels(beats) == pixels, "strip beats do not unpack to their pixels"
    assert beats[33] & 0xFFFFFFFF == model.lane_word(*pixels[4][1]), "beat 33 lane 0 is not pixel 4 subframe 1"
    assert model.lane_word(-4096, 4095) == (0xFFF << 13) | 0x1000
    assert model.result_word(0xFFFF, 0, 0, 0) == 0xFFFF
    assert model.result_word(0, 0x3FFF, 0, 0) == 0x3FFF << 16
    assert model.result_word(0, 0, 0xFF, 0) == 0xFF << 30
    assert model.result_word(0, 0, 0, 1) == 1 << 38 and model.result_word(0, 0, 0, 2) == 1 << 39
    assert model.result_word(0, 0, 0, 0, pixel=127, freq=1, sof=1, stale=1) == 0x3FF << 40
    for code in range(16):
        word = model.coefficient_word(code)
        cos = (word & 0xFFF) - ((word & 0x800) << 1)
        sin = (word >> 12) - ((word & 0x800000) >> 11)
        assert (cos, sin) == model.coefficients(code), "coefficient word %d" % code
    return "lanes, beats, coefficient words and res_data fields in place"


def check_derotation():
    rng = random.Random(2)
    worst_rounding = 0.0
    worst_rotation = 0.0
    values = [-4096, -4095, -1, 0, 1, 4095] + [rng.randrange(-4096, 4096) for _ in range(300)]
    for code in range(16):
        cos, sin = model.coefficients(code)
        angle = code * math.pi / 8
        for sample_i in values[:40]:
            for sample_q in values:
                z_i, z_q = model.derotate(sample_i, sample_q, cos, sin)
                worst_rounding = max(worst_rounding, abs(z_i - (sample_i * cos + sample_q * sin) / 1024),
                                     abs(z_q - (sample_q * cos - sample_i * sin) / 1024))
                exact = complex(sample_i, sample_q) * cmath.exp(-1j * angle)
                worst_rotation = max(worst_rotation, abs(z_i - exact.real), abs(z_q - exact.imag))
    assert worst_rounding <= 0.5, "derotation rounding error %.3f LSB" % worst_rounding
    assert worst_rotation <= 3.5, "derotation error %.3f LSB against an exact rotation" % worst_rotation
    return "rounding within %.2f LSB, %.2f LSB from an exact rotation" % (worst_rounding, worst_rotation)


def check_cordic():
    rng = random.Random(3)
    worst_phase = 0.0
    worst_ratio = 0.0
    limit = 16 * model.Z_LIMIT
    points = [(limit, 0), (-limit, 0), (0, limit), (0, -limit), (-1, 0), (0, 1), (1, 1), (-limit, -1)]
    # Keep |P| at 1600 or more, since x and y carry only two fraction bits
    for _ in range(20000):
        radius = math.exp(rng.uniform(math.log(1600), math.log(limit)))
        angle = rng.uniform(-math.pi, math.pi)
        points.append((int(radius * math.cos(angle)), int(radius * math.sin(angle))))
    for p_i, p_q in points:
        total = rng.randrange(8, 17)
        phase, x, _ = model.cordic(p_i, p_q)
        amp = model.amplitude(x, total)
        magnitude = math.hypot(p_i, p_q) / total
        if magnitude >= 100:
            worst_phase = max(worst_phase, phase_error(phase, math.atan2(p_q, p_i)))
            worst_ratio = max(worst_ratio, abs(amp - magnitude) / magnitude)
    assert worst_phase <= PHASE_TOLERANCE, "CORDIC phase error %.2f LSB" % worst_phase
    assert worst_ratio <= 0.01, "CORDIC amplitude error %.3f%%" % (100 * worst_ratio)
    return "%d vectors, phase within %.2f LSB, amplitude within %.3f%%" % (len(points), worst_phase, 100 * worst_ratio)


def check_clean_pixels():
    rng = random.Random(4)
    codes = gen_vectors.make_codes(random.Random(gen_vectors.SEED))
    worst_strong = 0.0
    worst_weak = 0.0
    worst_ratio = 0.0
    for index in range(2000):
        code_word = codes[index % len(codes)]
        samples, truth = gen_vectors.itof_pixel(rng, code_word, hit_count=0)
        detail = model.pixel_detail(samples, code_word, RESET_FULL, RESET_PART)
        angle, magnitude = float_result(samples, code_word, detail["w"])
        error = phase_error(detail["phase"], angle)
        if truth["amplitude"] >= 1000:
            worst_strong = max(worst_strong, error)
        else:
            worst_weak = max(worst_weak, error)
        worst_ratio = max(worst_ratio, abs(detail["amp"] - magnitude) / magnitude)

    # Allow for integer z below an amplitude of 1000
    assert worst_strong <= PHASE_TOLERANCE, "phase error %.2f LSB at amplitude 1000 or more" % worst_strong
    assert worst_weak <= 2 * PHASE_TOLERANCE, "phase error %.2f LSB below amplitude 1000" % worst_weak
    assert worst_ratio <= 0.01, "pixel amplitude error %.3f%%" % (100 * worst_ratio)
    return "2000 pixels against a floating-point refit, phase within %.2f LSB (amplitude 1000 or more) " \
        "and %.2f LSB (below), amplitude within %.3f%%" % (worst_strong, worst_weak, 100 * worst_ratio)


def check_rejection():
    rng = random.Random(5)
    codes = gen_vectors.make_codes(random.Random(gen_vectors.SEED))
    hits = 0
    found = 0
    clean = 0
    clean_rejected = 0
    improved = 0
    pixels = 1000
    for index in range(pixels):
        code_word = codes[index % len(codes)]
        samples, truth = gen_vectors.itof_pixel(rng, code_word, hit_count=1 + index % 3)
        detail = model.pixel_detail(samples, code_word, RESET_FULL, RESET_PART)
        hits += len(truth["hits"])
        found += sum(1 for k in truth["hits"] if detail["w"][k] == 0)
        clean += 8 - len(truth["hits"])
        clean_rejected += sum(1 for k in range(8) if k not in truth["hits"] and detail["w"][k] == 0)

        # Compare with the unweighted mean
        m = detail["m"]
        plain = phase_error(int(math.atan2(m[1], m[0]) * 65536 / (2 * math.pi)) % 65536, truth["phase"])
        if phase_error(detail["phase"], truth["phase"]) <= plain:
            improved += 1
    assert found >= 0.8 * hits, "only %d of %d foreign-light subframes rejected" % (found, hits)
    assert clean_rejected <= 0.02 * clean, "%d of %d clean subframes rejected" % (clean_rejected, clean)
    assert improved >= 0.9 * pixels, "refit beats the mean in only %d of %d pixels" % (improved, pixels)
    return "%d of %d foreign-light subframes rejected, %d of %d clean ones, refit at least as close as the mean in %d of %d pixels" % (
        found, hits, clean_rejected, clean, improved, pixels)


def check_corners():
    codes = gen_vectors.make_codes(random.Random(gen_vectors.SEED))
    exact, plain = gen_vectors.corner_pixels(codes[0])
    runs = 0
    for samples in list(exact.values()) + list(plain.values()):
        for code_word in codes:
            for word in gen_vectors.THRESHOLD_POOL:
                model.pixel_detail(samples, code_word, *model.split_thresholds(word))
                runs += 1

    # Check the designed cases
    detail = model.pixel_detail(exact["identical, PI < 0, PQ = 0"], codes[0], RESET_FULL, RESET_PART)
    assert detail["median"] == 0 and detail["total"] == 16 and detail["p"] == (-16 * 1234, 0)
    assert abs(detail["phase"] - 32768) <= PHASE_TOLERANCE and abs(detail["amp"] - 1234) <= 1, "phase %d amp %d" % (
        detail["phase"], detail["amp"])
    detail = model.pixel_detail(exact["ties at 2.0 and 4.0"], codes[0], 0x40, 0x20)
    assert sorted(detail["r"]) == [1, 1, 25, 25, 50, 50, 100, 100] and detail["total"] == 16
    detail = model.pixel_detail(exact["ties at 1.0"], codes[0], 0x10, 0x10)
    assert detail["total"] == 16 and detail["flags"] == 0
    for word in gen_vectors.THRESHOLD_POOL:
        thresholds = model.split_thresholds(word)
        assert model.pixel_detail(exact["four outliers, W = 8"], codes[0], *thresholds)["total"] == 8
        assert model.pixel_detail(exact["equal residuals, W = 16"], codes[0], *thresholds)["total"] == 16
    detail = model.pixel_detail(plain["all zero"], codes[1], RESET_FULL, RESET_PART)
    assert detail["amp"] == 0 and detail["phase"] == sum(model.ATAN) % 65536

    # Drive every subframe to full scale
    rng = random.Random(6)
    for index in range(4000):
        samples = [(rng.choice((-4096, 4095)), rng.choice((-4096, 4095))) for _ in range(8)]
        model.pixel_detail(samples, codes[index % len(codes)], RESET_FULL, RESET_PART)
        runs += 1
    return "%d pixel runs at full scale and corners, every width assertion held" % runs


def check_vectors():
    files, _, _ = gen_vectors.build(log=lambda text: None)
    stale = []
    for name in sorted(files):
        path = os.path.join(gen_vectors.CASES, name)
        if not os.path.exists(path):
            stale.append("%s missing" % name)
            continue
        with open(path) as handle:
            committed = handle.read().split("\n")
        fresh = files[name].split("\n")
        if committed != fresh:
            line = next((n for n, (a, b) in enumerate(zip(committed, fresh)) if a != b), min(len(committed), len(fresh)))
            stale.append("%s differs from line %d" % (name, line + 1))
    assert not stale, "; ".join(stale)
    return "%d files in tests/cases match a fresh generation" % len(files)


def read_hex(name):
    with open(os.path.join(gen_vectors.CASES, name)) as handle:
        return [int(line, 16) for line in handle.read().splitlines() if line and not line.startswith("//")]


def signed12(value):
    return value - ((value & 0x800) << 1)


def check_layout():
    beats = read_hex("strip_beats.hex")
    codes = read_hex("codes.hex")
    thresholds = read_hex("thresholds.hex")
    coef = [(signed12(word & 0xFFF), signed12(word >> 12)) for word in read_hex("coef.hex")]
    expected = read_hex("expected.hex")
    with open(os.path.join(gen_vectors.CASES, "pools.txt")) as handle:
        pools = dict(line.split() for line in handle if not line.startswith("#"))
    strips, code_count, threshold_count = int(pools["D"]), int(pools["C"]), int(pools["T"])
    assert (len(beats), len(codes), len(thresholds), len(coef)) == (256 * strips, code_count, threshold_count, 16)
    assert len(expected) == strips * code_count * threshold_count * 128

    # Recompute every result from the files alone
    for strip in range(strips):
        pixels = model.strip_pixels(beats[256 * strip:256 * strip + 256])
        for code_index, code_word in enumerate(codes):
            pairs = [coef[(code_word >> (4 * subframe)) & 0xF] for subframe in range(8)]
            for threshold_index, word in enumerate(thresholds):
                thr_full, thr_part = word & 0xFF, word >> 8
                for pixel in range(128):
                    line = ((strip * code_count + code_index) * threshold_count + threshold_index) * 128 + pixel
                    phase, amp, mask, flags = model.pixel_result(pixels[pixel], pairs, thr_full, thr_part)
                    word40 = (flags << 38) | (mask << 30) | (amp << 16) | phase
                    assert expected[line] == word40, "expected.hex line %d" % (line + 2)
    return "%d results recomputed from the committed files and their layout" % len(expected)


def main():
    parser = argparse.ArgumentParser(description="Self-check of the IRE reference model and its committed vectors.")
    parser.add_argument("--corrupt", choices=sorted(CORRUPTIONS),
                        help="change one model constant before the checks (atan: ATAN[3] + 1, recip: RECIP[8] + 1, "
                             "cos: COS[2] - 1), to show that the checks catch it")
    arguments = parser.parse_args()

    # Apply the requested corruption
    if arguments.corrupt:
        name, corrupt = CORRUPTIONS[arguments.corrupt]
        corrupt()
        print("corrupted %s" % name)

    checks = [check_tables, check_packing, check_derotation, check_cordic, check_clean_pixels,
              check_rejection, check_corners, check_vectors, check_layout]
    passed = 0
    failed = 0
    for check in checks:
        name = check.__name__[len("check_"):]
        start = time.time()
        try:
            message = check()
        except Exception as error:
            where = traceback.extract_tb(error.__traceback__)[-1]
            detail = str(error) or "%s at %s line %d" % (type(error).__name__, os.path.basename(where.filename), where.lineno)
            print("FAIL %-13s %s" % (name, detail))
            failed += 1
        else:
            print("PASS %-13s %s (%.1f s)" % (name, message, time.time() - start))
            passed += 1
        sys.stdout.flush()

    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
