import cmath
import math
import random

from model.dbf_model import (
    Transfer, TileStimulus, array_sum, cmul, engine_weight, fft16, dft16_float, loop_update,
    pack_coef_words, pack_weight_transfer, polyphase_branch, psum_edge, rnd, run_tile, sat,
    tone_for_frame, twiddle, unpack_coef_words, unpack_weight_transfer,
)


def test_rnd_edges():
    assert rnd(5, 0) == 5
    assert rnd(1, 1) == 1
    assert rnd(-1, 1) == 0
    assert rnd(-3, 1) == -1
    assert rnd(3, 2) == 1
    assert rnd(-2, 2) == 0
    assert rnd(-3, 2) == -1
    assert rnd((1 << 30) - 1, 10) == 1 << 20


def test_sat_edges():
    assert sat(2047, 12) == 2047
    assert sat(2048, 12) == 2047
    assert sat(-2048, 12) == -2048
    assert sat(-2049, 12) == -2048
    assert sat(1 << 40, 20) == (1 << 19) - 1
    assert sat(-(1 << 40), 24) == -(1 << 23)


def test_twiddles():
    assert twiddle(0) == (16384, 0)
    assert twiddle(4) == (0, -16384)
    assert twiddle(2) == (11585, -11585)
    assert twiddle(1) == (15137, -6270)


def test_fft_against_dft():
    generator = random.Random(11)
    for trial in range(200):
        scale = [32767, 4000, 300][trial % 3]
        v = [(generator.randint(-scale - 1, scale), generator.randint(-scale - 1, scale))
             for _ in range(16)]
        exact = dft16_float(v)
        result = fft16(v)
        for k in range(16):
            assert abs(result[k][0] - exact[k].real / 32) <= 2.0
            assert abs(result[k][1] - exact[k].imag / 32) <= 2.0


def test_fft_single_tone():
    v = [(math.floor(8000 * math.cos(2 * math.pi * 3 * n / 16) + 0.5),
          math.floor(8000 * math.sin(2 * math.pi * 3 * n / 16) + 0.5)) for n in range(16)]
    result = fft16(v)
    assert abs(result[3][0] - 4000) <= 2 and abs(result[3][1]) <= 2
    for k in range(16):
        if k != 3:
            assert abs(result[k][0]) <= 2 and abs(result[k][1]) <= 2


def test_polyphase_rounding_and_saturation():
    assert polyphase_branch([(-2048, 2047)] * 8, [-8192] * 8) == (32767, -32752)
    assert polyphase_branch([(-2048, 2047)] * 9, [8191] * 9) == (-32768, 32767)
    assert polyphase_branch([(1, -1)], [2048]) == (1, 0)


def test_coef_and_weight_layouts():
    generator = random.Random(3)
    coefs = [[generator.randint(-8192, 8191) for _ in range(9)] for _ in range(16)]
    assert unpack_coef_words(pack_coef_words(coefs), 9) == coefs
    beams = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(4)]
    assert unpack_weight_transfer(pack_weight_transfer(beams)) == beams


def test_weight_saturation_above_unity_gain():
    gain = (math.floor(0.7071 * 16384 + 0.5), math.floor(0.7071 * 16384 + 0.5))
    assert engine_weight((32767, 32767), gain) == (0, 2047)
    assert engine_weight((32767, 32767), gain, correctable=False) == (0, 0)


def test_array_sum():
    assert array_sum([(524287, -524288)] * 8) == (524287, -524288)
    assert array_sum([(1, -1)] * 4 + [(0, 0)] * 4) == (1, 0)


def test_loop_convergence():
    for shift in (0, 1):
        for level in (150, 3_000_000):
            for degrees in (0, 45, 90, 180, 270):
                rotation = cmath.exp(1j * math.radians(degrees))
                value = level * rotation
                result = (round(value.real), round(value.imag))
                target = (round(0.9 * level), 0)
                gain = (16384, 0)
                errors = []
                for _ in range(300):
                    gain, saturated = loop_update(gain, result, target, shift)
                    assert not saturated
                    tone = cmul(gain, result)
                    errors.append(abs(complex(target[0] - tone[0] / 16384, target[1] - tone[1] / 16384)))
                # the rounding of the update leaves a dead zone of 2^(s + 2m - 12) / |R|
                m = max(abs(result[0]), abs(result[1])).bit_length() - 1
                tolerance = 2 + level / 8192 + 2 * 2 ** (shift + 2 * m - 12) / level
                factor = 1 - 1 / 2 ** (shift + 3)
                bound = math.ceil(math.log(tolerance / errors[0]) / math.log(factor)) + 2
                settled = next(n for n, error in enumerate(errors) if error <= tolerance)
                assert settled <= bound, (shift, level, degrees, settled, bound)
                assert max(errors[settled:]) <= tolerance, (shift, level, degrees)
                for before, after in zip(errors, errors[1:]):
                    assert after <= before + tolerance


def test_loop_holds_below_threshold():
    assert loop_update((16384, 0), (63, -63), (1000, 0), 0) == ((16384, 0), False)


def test_loop_gain_saturates():
    gain, saturated = loop_update((32000, 0), (100, 0), (8_000_000, 0), 0)
    assert saturated and gain[0] == 32767


def test_tone_table():
    assert tone_for_frame(0, 5) == (2047, 0)
    assert tone_for_frame(64 << 8, 1) == (0, 2047)
    assert tone_for_frame(0x8000, 1) == (-2047, 0)


def test_window_rule():
    elements = [(128 + 3, 0, 5, 6), (128 + 9, 0, 7, 8), (128 + 16 + 15, 1, 1, 2), (100, 2, 9, 9)]
    result = run_tile(TileStimulus(cycles=128 + 32, elements=elements))
    assert result.samples[0][0] == (7, 8) and result.samples[1][1] == (1, 2)
    assert result.samples[2][0] == (0, 0)
    assert (0, 0, 143) in result.errors and (0, 1, 143) in result.errors
    assert (1, 1, 159) not in result.errors and (1, 0, 159) in result.errors
    assert len(result.errors) == 7


def test_tile_impulse():
    # one unit sample on element 2, tap 0 coefficient 4096 on branch 5, unit weights on beam 1
    coefs = [[0] * 8 for _ in range(16)]
    coefs[5][0] = 4096
    transfers = []
    edge = 200
    for address, word in enumerate(pack_coef_words(coefs)):
        transfers.append(Transfer(edge, kind=1, addr=address, data=word, swap_coefs=(address == 31)))
        edge += 4
    for address in range(64):
        beams = [(0, 0), (1024, 0), (0, 0), (0, 0)]
        transfers.append(Transfer(edge, kind=0, addr=address, data=pack_weight_transfer(beams),
                                  swap_weights=(address == 63)))
        edge += 4
    elements = []
    for w in range(16 * 6):
        for element in range(4):
            value = (1000, -500) if (element == 2 and w == 16 * 2 + 5) else (0, 0)
            elements.append((128 + 16 * w + 3, element, value[0], value[1]))
    result = run_tile(TileStimulus(cycles=psum_edge(3, 63) + 1, taps=8, elements=elements,
                                   transfers=transfers))
    assert not result.errors
    frame = result.psum_frames[2]
    for channel in range(16):
        # the FFT scales by 1/32 and the weight by 1024/1024
        expected = complex(1000, -500) * cmath.exp(-2j * math.pi * 5 * channel / 16) / 32
        got = frame[4 * channel + 1]
        assert abs(got[0] - expected.real) <= 2 and abs(got[1] - expected.imag) <= 2
        assert frame[4 * channel] == (0, 0)


if __name__ == "__main__":
    import sys
    import traceback

    passed = 0
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
            except Exception:
                traceback.print_exc()
                print("FAILED", name)
                failed += 1
            else:
                print("passed", name)
                passed += 1
    print(f"model: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)
