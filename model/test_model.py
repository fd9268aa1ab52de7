import glob
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import detector as det

CASE_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_NAMES = ("workload", "stalls", "config", "reload", "short", "isolated", "extreme", "reset",
              "reset_load", "preoffer")

# IEEE 802.11 Gray maps, bits b0 b1 ... per level from the most negative
GRAY_MAPS = {
    1: ("0", "1"),
    2: ("00", "01", "11", "10"),
    3: ("000", "001", "011", "010", "110", "111", "101", "100"),
    4: ("0000", "0001", "0011", "0010", "0110", "0111", "0101", "0100",
        "1100", "1101", "1111", "1110", "1010", "1011", "1001", "1000"),
}

IDENTITY_QH = (((256, 0), (0, 0)), ((0, 0), (256, 0)))
PHASE_QH = (((0, -256), (0, 0)), ((0, 0), (-256, 0)))  # Q = diag(j, -1)


# CHECKS TAKING THE FUNCTION UNDER TEST

def check_gray_maps(gray_bit):
    """Gray bits of every level of BPSK to 256-QAM against the 802.11 tables."""
    for m, table in GRAY_MAPS.items():
        for c, bits in enumerate(table):
            assert [gray_bit(c, m, p) for p in range(m)] == [int(b) for b in bits], (m, c)


def check_counter_hypotheses(counter_index):
    """Counter-hypotheses against the nearest 802.11 level with the other bit value."""
    for m, table in GRAY_MAPS.items():
        for c in range(len(table)):
            for p in range(m):
                others = [o for o in range(len(table)) if table[o][p] != table[c][p]]
                nearest = min(others, key=lambda o: abs(o - c))
                assert counter_index(c, m, p) == nearest, (m, c, p)


def noiseless_tone(rng, qh, r00, r11, code0, code1):
    """Observation and factor word of a random noiseless tone, with the sent bits by field."""
    indices = []
    points = []
    bits = {}
    for stream, code in enumerate((code0, code1)):
        m = det.bits_per_dimension(code)
        chosen = [rng.randrange(1 << m), rng.randrange(1 << m) if det.has_q(code) else None]
        indices.append(chosen)
        points.append([det.coordinate(chosen[0], m),
                       det.coordinate(chosen[1], m) if chosen[1] is not None else 0])
        for dimension, p, fieldnum in det.stream_bits(code):
            bits[det.STREAM_FIELDS * stream + fieldnum] = det.gray_bit(chosen[dimension], m, p)
    r01re = rng.choice((-128, -64, 0, 64, 128))
    r01im = rng.choice((-128, -64, 0, 64, 128))
    x0re, x0im = points[0]
    x1re, x1im = points[1]
    rotated = [(r00 * x0re + r01re * x1re - r01im * x1im) // 64,
               (r00 * x0im + r01re * x1im + r01im * x1re) // 64,
               r11 * x1re // 64,
               r11 * x1im // 64]
    if qh == IDENTITY_QH:
        samples = rotated
    else:
        samples = [-rotated[1], rotated[0], -rotated[2], -rotated[3]]
    factor = det.pack_factor(det.Factor(qh, r00, r11, r01re, r01im))
    return det.pack_observation(*samples), factor, bits


def check_noiseless(detect):
    """Noiseless tones give the sent bits on every valid field and zero elsewhere."""
    rng = random.Random(11)
    for code0 in range(7):
        for code1 in range(7):
            for trial in range(6):
                qh = IDENTITY_QH if trial % 2 else PHASE_QH
                r00 = 64 * rng.choice((4, 10, 20))
                r11 = 64 * rng.choice((4, 10, 20))
                observation, factor, bits = noiseless_tone(rng, qh, r00, r11, code0, code1)
                engines = 2 + trial % 3
                llrs = det.unpack_llr_word(detect(observation, factor,
                                                  det.pack_tone_cfg(code0, code1, 4096), engines))
                for fieldnum in range(det.LLR_FIELDS):
                    if fieldnum in bits:
                        want = 1 if bits[fieldnum] == 0 else -1
                        assert llrs[fieldnum] * want > 0, (code0, code1, fieldnum, llrs[fieldnum])
                    else:
                        assert llrs[fieldnum] == 0, (code0, code1, fieldnum)


def expect_failure(check, *arguments):
    """Run a check on a corrupted function and require it to fail."""
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError("%s passed a corrupted function" % check.__name__)


# CONSTELLATIONS

def test_gray_16qam():
    levels = [det.coordinate(c, 2) // 16 for c in range(4)]
    assert levels == [-3, -1, 1, 3]
    bits = ["".join(str(det.gray_bit(c, 2, p)) for p in range(2)) for c in range(4)]
    assert bits == ["00", "01", "11", "10"]


def test_gray_maps():
    check_gray_maps(det.gray_bit)


def test_coordinates():
    assert [det.coordinate(c, 6) for c in (0, 1, 62, 63)] == [-63, -61, 61, 63]
    assert [det.coordinate(c, 1) for c in (0, 1)] == [-32, 32]
    for m in range(1, 7):
        assert det.coordinate(0, m) == -det.coordinate((1 << m) - 1, m)


def test_counter_hypotheses():
    check_counter_hypotheses(det.counter_index)
    for m in range(1, 7):
        for c in range(1 << m):
            for p in range(m):
                other = det.counter_index(c, m, p)
                assert det.gray_bit(other, m, p) != det.gray_bit(c, m, p)


def test_stream_bits():
    assert det.stream_bits(0) == [(0, 0, 0)]
    assert det.stream_bits(1) == [(0, 0, 0), (1, 0, 1)]
    assert [f for _, _, f in det.stream_bits(6)] == list(range(12))
    assert det.stream_bits(3)[3] == (1, 0, 3)


# SLICING AND RESIDUALS

def test_slicing_boundaries():
    r = 640
    for k in range(1, 64):
        boundary = r * (2 * k - 64)
        assert det.slice_fine(boundary, r) == k
        assert det.slice_fine(boundary - 1, r) == k - 1
    assert det.slice_fine(-10 ** 7, r) == 0
    assert det.slice_fine(10 ** 7, r) == 63


def test_slicing_zero_r():
    assert det.slice_fine(0, 0) == 63
    assert det.slice_fine(1, 0) == 63
    assert det.slice_fine(-1, 0) == 0
    assert det.slice_index(-1, 0, 2) == 0
    assert det.slice_index(0, 0, 2) == 3


def test_slicing_constellations():
    rng = random.Random(3)
    for _ in range(3000):
        r = rng.randrange(1, 4096)
        z = rng.randrange(-64 * 8192, 64 * 8192)
        for m in range(1, 7):
            levels = range(1 << m)
            # nearest level, ties to the upper one as the boundary belongs to it
            nearest = min(levels, key=lambda c: (abs(z - r * det.coordinate(c, m)), -c))
            assert det.slice_index(z, r, m) == nearest, (z, r, m)


def test_residual():
    assert det.residual(64 * 5 + 63, 0, 0) == 5
    assert det.residual(-1, 0, 0) == -1
    assert det.residual(-64, 0, 0) == -1
    assert det.residual(-65, 0, 0) == -2
    assert det.residual(10 ** 7, 0, 0) == 511
    assert det.residual(-10 ** 7, 0, 0) == -511
    assert det.square(-511) == 261121


# ROTATION

def test_rotation_rounding():
    assert det.round_rotated(128) == 1
    assert det.round_rotated(127) == 0
    assert det.round_rotated(-128) == 0
    assert det.round_rotated(-129) == -1
    assert det.round_rotated(383) == 1
    assert det.round_rotated(384) == 2
    assert det.round_rotated(10 ** 9) == 8191
    assert det.round_rotated(-10 ** 9) == -8192


def test_rotation():
    factor = det.Factor((((256, 0), (0, 256)), ((-512, 511), (511, -512))), 0, 0, 0, 0)
    y0 = (3, -5)
    y1 = (-7, 11)
    rotated = det.rotate(y0 + y1, factor)
    want0 = complex(1, 0) * complex(*y0) + complex(0, 1) * complex(*y1)
    assert rotated[:2] == (int(want0.real), int(want0.imag)) == (-8, -12)
    extreme = det.rotate((-2048, -2048, -2048, -2048), det.Factor(
        (((-512, 511), (-512, 511)), ((511, 511), (511, 511))), 0, 0, 0, 0))
    assert extreme == (8191, 16, 0, -8192)


# WORDS

def test_word_round_trips():
    rng = random.Random(5)
    for _ in range(200):
        word = rng.getrandbits(128)
        assert det.pack_factor(det.unpack_factor(word)) == word
        observation = rng.getrandbits(48)
        assert det.pack_observation(*det.unpack_observation(observation)) == observation
        llrs = [rng.randrange(-32, 32) for _ in range(24)]
        assert det.unpack_llr_word(det.pack_llr_word(llrs)) == llrs
        stim = det.stim_word(rng.randrange(4), rng.getrandbits(128), rng.random() < 0.5,
                             rng.random() < 0.5)
        assert det.stim_word(*det.parse_stim_word(stim)) == stim
    assert det.unpack_observation(0x800_7FF_001_FFF) == (-1, 1, 2047, -2048)
    config = det.unpack_config(det.pack_config(5, 3, 200, 100, True, False, True))
    assert config == det.Config(5, 3, 200, 100, 1, 0, 1)
    assert det.unpack_tone_cfg(det.pack_tone_cfg(2, 6, 65025)) == det.ToneConfig(2, 6, 65025)


# LLRS

def test_llr_rounding():
    assert det.llr_value(0, 1, 32768) == 1
    assert det.llr_value(0, 1, 32767) == 0
    assert det.llr_value(1, 0, 32768) == 0
    assert det.llr_value(1, 0, 32769) == -1
    assert det.llr_value(0, 3, 65536 // 2) == 2
    assert det.llr_value(100, 100, 65025) == 0
    assert det.llr_value(0, 5, 0) == 0


def test_llr_saturation():
    assert det.llr_value(0, det.METRIC_MAX, 65025) == 31
    assert det.llr_value(det.METRIC_MAX, 0, 65025) == -31
    assert det.llr_value(0, 32, 65025) == 31
    assert det.llr_value(0, 31, 65536) == 31
    assert det.llr_value(0, 32, 65536) == 31
    assert det.llr_value(32, 0, 65536) == -31


def test_llr_sign_convention():
    minima = det.new_minima()
    minima[0] = [10, 5000]
    minima[1] = [5000, 10]
    llrs = det.llr_fields(minima, 1, 1, 65025)
    assert llrs[0] == 31 and llrs[1] == -31
    assert llrs[12] == 0 and llrs[13] == 0
    assert all(v == 0 for v in llrs[2:12])


# DETECTION

def test_noiseless_tones():
    check_noiseless(det.detect)


def test_candidates_prefix():
    rng = random.Random(9)
    for _ in range(100):
        code = rng.randrange(7)
        y1re, y1im, r11 = rng.randrange(-8192, 8192), rng.randrange(-8192, 8192), rng.randrange(4096)
        lists = [det.top_candidates(y1re, y1im, r11, code, e) for e in (2, 3, 4)]
        assert [len(c) for c in lists] == [24, 36, 48]
        assert lists[0] == lists[1][:24] and lists[1] == lists[2][:36]
        assert lists[0][0].valid
        assert sum(c.valid for c in lists[0][1:13]) == len(det.stream_bits(code))


def test_candidates_bpsk():
    candidates = det.top_candidates(100, -3000, 640, 0, 4)
    assert [c.slot for c in candidates if c.valid] == [0, 1, 14]
    assert all(c.coord_q == 0 for c in candidates if c.valid)


def test_metric_saturation():
    factor = det.pack_factor(det.Factor((((511, 0), (0, 0)), ((0, 0), (511, 0))), 0, 0, 0, 0))
    result = det.detect_tone(det.pack_observation(2047, 2047, 2047, 2047), factor,
                             det.pack_tone_cfg(6, 6, 65025))
    assert all(b.metric == det.METRIC_MAX for b in result.bottoms if b is not None)
    assert result.llrs == [0] * 24


# PORT-LEVEL MODEL

def tone_case(model, count, first=True):
    return [model.observation(i, False, first and i == 0) for i in range(count)]


def test_model_mapping():
    model = det.DetectorModel()
    for j in range(4096 + 8):
        model.factor(j, j == 0, j == 4096 + 7)
    assert model.memory[1][0] == 4097 and model.memory[3][1] == 4103 and model.memory[0][2] == 8
    outputs = tone_case(model, 4096 + 6)
    assert [o.tone for o in outputs[4094:]] == [4094, 4095, 0, 1, 2, 3, 4, 5]
    assert (outputs[4095].tile, outputs[4095].address) == (3, 1023)
    assert outputs[0].first and not any(o.first for o in outputs[1:])


def test_model_windows():
    model = det.DetectorModel()
    model.factor(111)
    model.factor(5, True)
    model.factor(6)
    model.factor(7, True)
    model.factor(8, False, True)
    model.factor(222)
    assert model.memory[0][0] == 7 and model.memory[1][0] == 8 and model.memory[2][0] is None
    assert not model.window_open
    model.factor(9, True, True)
    assert model.memory[0][0] == 9 and model.memory[1][0] == 8


def test_model_discard_and_reset():
    model = det.DetectorModel()
    for j in range(8):
        model.factor(det.pack_factor(det.Factor(IDENTITY_QH, 640, 640, 0, 0)), j == 0, j == 7)
    assert model.observation(1) is None
    assert model.observation(2, False, True).tone == 0
    assert model.observation(3).tone == 1
    model.configure(det.pack_config(2, 3, 1, 2, True, True, True))
    assert model.tone_cfg() == det.pack_tone_cfg(2, 3, 2)
    model.reset()
    assert model.tone_cfg() == det.pack_tone_cfg(6, 6, 256)
    assert model.observation(4) is None
    model.configure(det.pack_config(1, 1, 3, 0, True, True, False))
    assert model.tone_cfg() == det.pack_tone_cfg(1, 1, 48)
    try:
        model.observation(5, False, True)
    except det.CaseError:
        pass
    else:
        raise AssertionError("tone read an address not loaded since the reset")
    assert [o.segment for o in model.outputs] == [0, 0]


def test_model_configuration():
    model = det.DetectorModel()
    model.configure(det.pack_config(7, 2, 9, 9, True, True, False))
    assert (model.code0, model.code1, model.llr_scale, model.noise_scale) == (6, 6, 9, 16)
    model.configure(det.pack_config(3, 4, 0, 0, True, False, False, ignored=(1 << 48) - 1))
    assert (model.code0, model.code1, model.llr_scale, model.noise_scale) == (3, 4, 9, 16)
    model.configure(det.pack_config(0, 0, 1, 255, False, False, True))
    assert (model.code0, model.code1, model.llr_scale, model.noise_scale) == (3, 4, 9, 255)


def test_model_tone_inside_window():
    model = det.DetectorModel()
    model.factor(0, True)
    try:
        model.observation(0, False, True)
    except det.CaseError:
        return
    raise AssertionError("tone inside a factor window was admitted")


# CASE FILES

def test_case_files():
    for name in CASE_NAMES:
        stim = os.path.join(CASE_FOLDER, name + ".stim.hex")
        expect = os.path.join(CASE_FOLDER, name + ".expect.hex")
        assert os.path.isfile(stim) and os.path.isfile(expect), "missing case " + name
        with open(stim) as handle:
            assert "model/make_cases.py" in handle.readline()
        outputs = det.run_stim(det.read_hex_words(stim), det.case_engines(stim))
        words = det.read_hex_words(expect)
        assert words[-1] == det.EXPECT_END_SEGMENT << 148, name
        want = [det.expect_word(o.segment, o.first, o.data) for o in outputs]
        assert words[:-1] == want, name
    found = sorted(os.path.basename(p).split(".")[0] for p in glob.glob(os.path.join(CASE_FOLDER, "*.stim.hex")))
    assert found == sorted(CASE_NAMES), found


# THE SELF-CHECK CATCHES CORRUPTED FUNCTIONS

def test_catches_flipped_sign():
    def flipped(observation, factor, tone_cfg, engines=2):
        return det.pack_llr_word([-v for v in det.unpack_llr_word(det.detect(observation, factor,
                                                                             tone_cfg, engines))])
    expect_failure(check_noiseless, flipped)


def test_catches_binary_map():
    expect_failure(check_gray_maps, lambda c, m, p: (c >> (m - 1 - p)) & 1)


def test_catches_formula_counter():
    expect_failure(check_counter_hypotheses, lambda c, m, p: c ^ (1 << (m - 1 - p)))


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failures += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            print("pass %s" % name)
    print("%d of %d tests passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
