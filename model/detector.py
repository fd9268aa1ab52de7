import functools
from collections import namedtuple

ROTATED_MIN = -8192
ROTATED_MAX = 8191
RESIDUAL_MAX = 511
METRIC_MAX = 262143
LLR_MAX = 31
LLR_FIELDS = 24
STREAM_FIELDS = 12
TILES = 4
TILE_WORDS = 1024
TONE_COUNT_WRAP = 4096
FACTOR_COUNT_WRAP = 4096
RESERVED_CODE = 7
CONFIG_RESET = (6, 6, 16, 16)  # stream 0 code, stream 1 code, LLR scale, noise scale

# Neighbour offsets (dI, dQ) of slots 13 and up
NEIGHBOUR_OFFSETS = (
    (1, 0), (-1, 0), (0, 1), (0, -1),
    (1, 1), (1, -1), (-1, 1), (-1, -1),
    (2, 0), (-2, 0), (0, 2), (0, -2),
    (2, 1), (2, -1), (-2, 1), (-2, -1), (1, 2), (1, -2), (-1, 2), (-1, -2),
    (2, 2), (2, -2), (-2, 2), (-2, -2),
    (3, 0), (-3, 0), (0, 3), (0, -3),
    (3, 1), (3, -1), (-3, 1), (-3, -1), (1, 3), (1, -3), (-1, 3),
)


class CaseError(Exception):
    """An event sequence that the specification does not allow or that cannot complete at the ports."""


# BIT FIELDS

def to_signed(value, width):
    """Two's complement value of the low width bits of value."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def bit_field(word, lsb, width, signed=False):
    """Field of width bits at lsb, unsigned or two's complement."""
    value = (word >> lsb) & ((1 << width) - 1)
    return to_signed(value, width) if signed else value


def put_field(value, lsb, width):
    """Value placed at lsb in width bits (two's complement for negatives)."""
    return (value & ((1 << width) - 1)) << lsb


def saturate(value, low, high):
    """Value clamped to low .. high."""
    return max(low, min(high, value))


# WORD LAYOUTS

Factor = namedtuple("Factor", "qh r00 r11 r01re r01im")
Factor.__doc__ = "Factor word fields: qh[k][n] = (re, im) of Q^H row k column n, R in Q6.6 integers."

Config = namedtuple("Config", "code0 code1 llr_scale noise_scale write_codes write_llr write_noise")
Config.__doc__ = "Configuration word fields."

ToneConfig = namedtuple("ToneConfig", "code0 code1 scale")
ToneConfig.__doc__ = "Configuration carried by a tone (tone_cfg)."


def unpack_observation(word):
    """Samples (y0re, y0im, y1re, y1im) of a 48-bit observation word."""
    return tuple(bit_field(word, 12 * n, 12, signed=True) for n in range(4))


def pack_observation(y0re, y0im, y1re, y1im):
    """48-bit observation word of four 12-bit samples."""
    return sum(put_field(value, 12 * n, 12) for n, value in enumerate((y0re, y0im, y1re, y1im)))


def unpack_factor(word):
    """Factor of a 128-bit factor word."""
    parts = [bit_field(word, 10 * n, 10, signed=True) for n in range(8)]
    qh = (((parts[0], parts[1]), (parts[2], parts[3])),
          ((parts[4], parts[5]), (parts[6], parts[7])))
    return Factor(qh,
                  bit_field(word, 80, 12),
                  bit_field(word, 92, 12),
                  bit_field(word, 104, 12, signed=True),
                  bit_field(word, 116, 12, signed=True))


def pack_factor(factor):
    """128-bit factor word of a Factor."""
    word = 0
    n = 0
    for k in range(2):
        for column in range(2):
            for part in factor.qh[k][column]:
                word |= put_field(part, 10 * n, 10)
                n += 1
    word |= put_field(factor.r00, 80, 12)
    word |= put_field(factor.r11, 92, 12)
    word |= put_field(factor.r01re, 104, 12)
    word |= put_field(factor.r01im, 116, 12)
    return word


def unpack_config(word):
    """Config of a configuration word (obs_data with obs_cfg high)."""
    return Config(bit_field(word, 0, 3), bit_field(word, 4, 3), bit_field(word, 8, 8),
                  bit_field(word, 16, 8), bit_field(word, 40, 1), bit_field(word, 41, 1),
                  bit_field(word, 42, 1))


CONFIG_IGNORED_MASK = ((1 << 48) - 1) & ~(0x7 | 0x7 << 4 | 0xFF << 8 | 0xFF << 16 | 0x7 << 40)


def pack_config(code0=0, code1=0, llr_scale=0, noise_scale=0,
                write_codes=False, write_llr=False, write_noise=False, ignored=0):
    """48-bit configuration word; ignored is ORed in on the bits that the decoder ignores."""
    word = (put_field(code0, 0, 3) | put_field(code1, 4, 3) | put_field(llr_scale, 8, 8)
            | put_field(noise_scale, 16, 8) | int(bool(write_codes)) << 40
            | int(bool(write_llr)) << 41 | int(bool(write_noise)) << 42)
    return word | (ignored & CONFIG_IGNORED_MASK)


def pack_tone_cfg(code0, code1, scale):
    """22-bit tone_cfg of two codes and the combined scale."""
    return put_field(code0, 0, 3) | put_field(code1, 3, 3) | put_field(scale, 6, 16)


def unpack_tone_cfg(word):
    """ToneConfig of a 22-bit tone_cfg."""
    return ToneConfig(bit_field(word, 0, 3), bit_field(word, 3, 3), bit_field(word, 6, 16))


def pack_llr_word(llrs):
    """144-bit LLR word of 24 signed 6-bit fields."""
    return sum(put_field(value, 6 * k, 6) for k, value in enumerate(llrs))


def unpack_llr_word(word):
    """24 signed LLR fields of a 144-bit LLR word."""
    return [bit_field(word, 6 * k, 6, signed=True) for k in range(LLR_FIELDS)]


# CONSTELLATIONS

def bits_per_dimension(code):
    """Bits per dimension m of a constellation code."""
    if not 0 <= code <= 6:
        raise ValueError("constellation code %d is never in force" % code)
    return max(1, code)


def has_q(code):
    """True if the constellation has a Q dimension (all but BPSK)."""
    return code != 0


def coordinate(c, m):
    """Lattice coordinate of index c in a dimension of m bits."""
    return (2 * c + 1 - (1 << m)) << (6 - m)


def gray_bit(c, m, p):
    """Gray bit p (0 = b0, the MSB) of index c in a dimension of m bits."""
    return ((c >> (m - 1 - p)) ^ (c >> (m - p))) & 1


@functools.lru_cache(maxsize=None)
def counter_index(c, m, p):
    """Index nearest to c whose Gray bit p differs, by direct search."""
    own = gray_bit(c, m, p)
    for distance in range(1, 1 << m):
        found = [other for other in (c - distance, c + distance)
                 if 0 <= other < (1 << m) and gray_bit(other, m, p) != own]
        if len(found) > 1:
            raise AssertionError("counter-hypothesis of c=%d m=%d p=%d is not unique" % (c, m, p))
        if found:
            return found[0]
    raise AssertionError("no counter-hypothesis for c=%d m=%d p=%d" % (c, m, p))


def stream_bits(code):
    """Valid bits of a stream as (dimension, p, field), dimension 0 = I, 1 = Q."""
    m = bits_per_dimension(code)
    bits = [(0, p, p) for p in range(m)]
    if has_q(code):
        bits += [(1, p, m + p) for p in range(m)]
    return bits


# ROTATION

def round_rotated(total):
    """Rotation sum with 8 fractional bits, rounded half up and saturated to 14 bits."""
    return saturate((total + 128) // 256, ROTATED_MIN, ROTATED_MAX)


def rotate(samples, factor):
    """Rotated samples (y0re, y0im, y1re, y1im) = Q^H y."""
    y = ((samples[0], samples[1]), (samples[2], samples[3]))
    rotated = []
    for k in range(2):
        real = 0
        imag = 0
        for n in range(2):
            q_re, q_im = factor.qh[k][n]
            y_re, y_im = y[n]
            real += q_re * y_re - q_im * y_im
            imag += q_re * y_im + q_im * y_re
        rotated += [round_rotated(real), round_rotated(imag)]
    return tuple(rotated)


# SLICING

def slice_fine(z, r):
    """Fine index 0 .. 63 of z (Q.6) against diagonal r (Q6.6)."""
    return sum(1 for k in range(1, 64) if z >= r * (2 * k - 64))


def slice_index(z, r, m):
    """Index of z against diagonal r in a dimension of m bits."""
    return slice_fine(z, r) >> (6 - m)


def residual(z, r, a):
    """Residual floor((z - r a) / 64) saturated to -511 .. 511."""
    return saturate((z - r * a) // 64, -RESIDUAL_MAX, RESIDUAL_MAX)


def square(d):
    """Square of a residual."""
    return d * d


def saturate_metric(total):
    """Metric sum saturated to 18 bits."""
    return min(total, METRIC_MAX)


# TOP LAYER

Candidate = namedtuple("Candidate", "slot valid index_i index_q coord_i coord_q top_metric")
Candidate.__doc__ = "Top-layer candidate of one slot; index_q is None for BPSK, fields None when invalid."


def top_ml(y1re, y1im, r11, code1):
    """ML indices (cI, cQ) of the top layer, cQ None for BPSK."""
    m = bits_per_dimension(code1)
    index_i = slice_index(64 * y1re, r11, m)
    index_q = slice_index(64 * y1im, r11, m) if has_q(code1) else None
    return index_i, index_q


def slot_indices(slot, ml_i, ml_q, code1):
    """Indices (cI, cQ) of a slot, or None if the slot is invalid."""
    m = bits_per_dimension(code1)
    levels = 1 << m
    if slot == 0:
        return ml_i, ml_q
    if slot <= 12:
        j = slot - 1
        dimension = j // 6
        p = j % 6
        if p >= m:
            return None
        if dimension == 0:
            return counter_index(ml_i, m, p), ml_q
        if not has_q(code1):
            return None
        return ml_i, counter_index(ml_q, m, p)
    offset_i, offset_q = NEIGHBOUR_OFFSETS[slot - 13]
    index_i = ml_i + offset_i
    if not 0 <= index_i < levels:
        return None
    if not has_q(code1):
        return (index_i, None) if offset_q == 0 else None
    index_q = ml_q + offset_q
    if not 0 <= index_q < levels:
        return None
    return index_i, index_q


def top_candidates(y1re, y1im, r11, code1, engines=2):
    """The 12E top-layer candidates of a tone, in slot order."""
    if not 2 <= engines <= 4:
        raise ValueError("NUM_ENGINES must be 2 to 4")
    m = bits_per_dimension(code1)
    ml_i, ml_q = top_ml(y1re, y1im, r11, code1)
    candidates = []
    for slot in range(12 * engines):
        indices = slot_indices(slot, ml_i, ml_q, code1)
        if indices is None:
            candidates.append(Candidate(slot, False, None, None, None, None, None))
            continue
        index_i, index_q = indices
        coord_i = coordinate(index_i, m)
        coord_q = coordinate(index_q, m) if index_q is not None else 0
        top_metric = (square(residual(64 * y1re, r11, coord_i))
                      + square(residual(64 * y1im, r11, coord_q)))
        candidates.append(Candidate(slot, True, index_i, index_q, coord_i, coord_q, top_metric))
    return candidates


# BOTTOM LAYER

Bottom = namedtuple("Bottom", "z_i z_q index_i index_q metric counters")
Bottom.__doc__ = "Bottom layer of one candidate: counters lists (field, ML bit value, counter metric)."


def cancel_interference(y0re, y0im, r01re, r01im, coord_i, coord_q):
    """Bottom-layer values (zI, zQ) in Q.6 after cancelling the top candidate."""
    z_i = 64 * y0re - (r01re * coord_i - r01im * coord_q)
    z_q = 64 * y0im - (r01re * coord_q + r01im * coord_i)
    return z_i, z_q


def bottom_metrics(y0re, y0im, r00, r01re, r01im, code0, candidate):
    """Own metric and bottom-layer counter-hypothesis metrics of a valid candidate."""
    m = bits_per_dimension(code0)
    z_i, z_q = cancel_interference(y0re, y0im, r01re, r01im, candidate.coord_i, candidate.coord_q)
    index_i = slice_index(z_i, r00, m)
    square_i = square(residual(z_i, r00, coordinate(index_i, m)))
    if has_q(code0):
        index_q = slice_index(z_q, r00, m)
        square_q = square(residual(z_q, r00, coordinate(index_q, m)))
    else:
        index_q = None
        square_q = square(residual(z_q, r00, 0))
    top = candidate.top_metric
    metric = saturate_metric(top + square_i + square_q)

    counters = []
    for dimension, p, fieldnum in stream_bits(code0):
        if dimension == 0:
            other = counter_index(index_i, m, p)
            counter = top + square(residual(z_i, r00, coordinate(other, m))) + square_q
            value = gray_bit(index_i, m, p)
        else:
            other = counter_index(index_q, m, p)
            counter = top + square_i + square(residual(z_q, r00, coordinate(other, m)))
            value = gray_bit(index_q, m, p)
        counters.append((fieldnum, value, saturate_metric(counter)))
    return Bottom(z_i, z_q, index_i, index_q, metric, counters)


def engine_metrics(bottom, code0):
    """13 engine outputs: own metric, then counter metrics of bits j = 0 .. 11 (I b0 .. b5, Q b0 .. b5), None if invalid."""
    metrics = [bottom.metric] + [None] * 12
    for (dimension, p, _), (_, _, counter) in zip(stream_bits(code0), bottom.counters):
        metrics[1 + 6 * dimension + p] = counter
    return metrics


# MINIMUM TRACKING

def new_minima():
    """48 running minima at their start value: minima[field][bit value]."""
    return [[METRIC_MAX, METRIC_MAX] for _ in range(LLR_FIELDS)]


def track_candidate(minima, candidate, bottom, code1):
    """Update the minima with one valid candidate and its bottom-layer metrics."""
    m = bits_per_dimension(code1)
    for dimension, p, fieldnum in stream_bits(code1):
        index = candidate.index_i if dimension == 0 else candidate.index_q
        entry = minima[STREAM_FIELDS + fieldnum]
        value = gray_bit(index, m, p)
        entry[value] = min(entry[value], bottom.metric)
    for fieldnum, value, counter in bottom.counters:
        entry = minima[fieldnum]
        entry[value] = min(entry[value], bottom.metric)
        entry[1 - value] = min(entry[1 - value], counter)


# LLRS

def llr_value(m0, m1, scale):
    """LLR of one bit from its minima, rounded half up and saturated to +-31."""
    return saturate(((m1 - m0) * scale + 32768) // 65536, -LLR_MAX, LLR_MAX)


def llr_fields(minima, code0, code1, scale):
    """24 LLR fields of a tone, zero where the constellation has no bit."""
    llrs = [0] * LLR_FIELDS
    for stream, code in ((0, code0), (1, code1)):
        for _, _, fieldnum in stream_bits(code):
            m0, m1 = minima[STREAM_FIELDS * stream + fieldnum]
            llrs[STREAM_FIELDS * stream + fieldnum] = llr_value(m0, m1, scale)
    return llrs


# ONE TONE

ToneResult = namedtuple("ToneResult", "samples factor config rotated candidates bottoms minima llrs word")
ToneResult.__doc__ = "Every intermediate of one tone; bottoms[s] is None for an invalid slot."


def detect_tone(observation_word, factor_word, tone_cfg, engines=2):
    """Full detection of one tone with every intermediate value."""
    samples = unpack_observation(observation_word)
    factor = unpack_factor(factor_word)
    config = unpack_tone_cfg(tone_cfg)
    y0re, y0im, y1re, y1im = rotate(samples, factor)
    candidates = top_candidates(y1re, y1im, factor.r11, config.code1, engines)
    minima = new_minima()
    bottoms = []
    for candidate in candidates:
        if not candidate.valid:
            bottoms.append(None)
            continue
        bottom = bottom_metrics(y0re, y0im, factor.r00, factor.r01re, factor.r01im,
                                config.code0, candidate)
        track_candidate(minima, candidate, bottom, config.code1)
        bottoms.append(bottom)
    llrs = llr_fields(minima, config.code0, config.code1, config.scale)
    return ToneResult(samples, factor, config, (y0re, y0im, y1re, y1im), candidates, bottoms,
                      minima, llrs, pack_llr_word(llrs))


def detect(observation_word, factor_word, tone_cfg, engines=2):
    """144-bit LLR word of one tone."""
    return detect_tone(observation_word, factor_word, tone_cfg, engines).word


# PORT-LEVEL MODEL

LlrWord = namedtuple("LlrWord", "segment first data tone tile address")
LlrWord.__doc__ = "One expected LLR word with the tone index, tile and factor address that made it."


class DetectorModel:
    """Port-level model of mimo_detector: events in, expected LLR words out."""

    def __init__(self, engines=2, keep_results=False):
        """Model after the first reset, for NUM_ENGINES = engines; keep_results also keeps every ToneResult."""
        if not 2 <= engines <= 4:
            raise ValueError("NUM_ENGINES must be 2 to 4")
        self.engines = engines
        self.keep_results = keep_results
        self.memory = [[None] * TILE_WORDS for _ in range(TILES)]
        self.outputs = []
        self.results = []
        self.segment = 0
        self._clear()

    def _clear(self):
        """State of the top after a reset; SRAM contents count as undefined."""
        self.code0, self.code1, self.llr_scale, self.noise_scale = CONFIG_RESET
        self.discarding = True
        self.tone_count = 0
        self.window_open = False
        self.factor_count = 0
        self.loaded = [[False] * TILE_WORDS for _ in range(TILES)]

    def reset(self):
        """Reset point: the following events belong to the next segment."""
        self.segment += 1
        if self.segment >= 15:
            raise CaseError("more than 15 segments")
        self._clear()

    def tone_cfg(self):
        """tone_cfg of the configuration in force."""
        return pack_tone_cfg(self.code0, self.code1, self.llr_scale * self.noise_scale)

    def configure(self, word):
        """Configuration word: takes effect at once."""
        config = unpack_config(word)
        if config.write_codes and RESERVED_CODE not in (config.code0, config.code1):
            self.code0 = config.code0
            self.code1 = config.code1
        if config.write_llr:
            self.llr_scale = config.llr_scale
        if config.write_noise:
            self.noise_scale = config.noise_scale

    def observation(self, data, cfg=False, first=False):
        """Observation word; returns the LlrWord of an accepted tone, else None."""
        if cfg:
            self.configure(data)
            return None
        if self.window_open:
            raise CaseError("tone offered inside a factor window, which is never admitted")
        if first:
            self.discarding = False
            self.tone_count = 0
        if self.discarding:
            return None
        tone = self.tone_count
        self.tone_count = (self.tone_count + 1) % TONE_COUNT_WRAP
        tile = tone % TILES
        address = tone // TILES
        if not self.loaded[tile][address]:
            raise CaseError("segment %d tone %d reads tile %d address %d, not loaded since reset"
                            % (self.segment, tone, tile, address))
        tone_result = detect_tone(data, self.memory[tile][address], self.tone_cfg(), self.engines)
        if self.keep_results:
            self.results.append(tone_result)
        result = LlrWord(self.segment, bool(first), tone_result.word, tone, tile, address)
        self.outputs.append(result)
        return result

    def factor(self, data, first=False, last=False):
        """Factor word: written inside a window, discarded outside."""
        if first:
            self.window_open = True
            self.factor_count = 0
        if not self.window_open:
            return
        tile = self.factor_count % TILES
        address = self.factor_count // TILES
        self.memory[tile][address] = data
        self.loaded[tile][address] = True
        self.factor_count = (self.factor_count + 1) % FACTOR_COUNT_WRAP
        if last:
            self.window_open = False

    def apply(self, stim):
        """One 136-bit stimulus word; returns False at the end marker."""
        kind, data, high_flag, first = parse_stim_word(stim)
        if kind == STIM_OBSERVATION:
            self.observation(data & ((1 << 48) - 1), high_flag, first)
        elif kind == STIM_FACTOR:
            self.factor(data, first, high_flag)
        elif kind == STIM_RESET:
            self.reset()
        elif kind == STIM_END:
            return False
        else:
            raise CaseError("unknown event kind %d" % kind)
        return True

    def finish(self):
        """Check that the event sequence can complete at the ports."""
        if self.window_open:
            raise CaseError("factor window still open at the end")


# CASE FILES

STIM_END = 0
STIM_OBSERVATION = 1
STIM_FACTOR = 2
STIM_RESET = 3
EXPECT_END_SEGMENT = 15


def stim_word(kind, data=0, high_flag=False, first=False):
    """136-bit stimulus word; high_flag is obs_cfg or fac_last, first is obs_first or fac_first."""
    return kind << 132 | int(bool(high_flag)) << 129 | int(bool(first)) << 128 | data


def parse_stim_word(word):
    """(kind, data, obs_cfg or fac_last, obs_first or fac_first) of a stimulus word."""
    return (word >> 132 & 0xF, word & ((1 << 128) - 1), bool(word >> 129 & 1), bool(word >> 128 & 1))


def expect_word(segment, first, data):
    """152-bit expected word."""
    return segment << 148 | int(bool(first)) << 144 | data


def parse_expect_word(word):
    """(segment, llr_first, llr_data) of an expected word."""
    return word >> 148 & 0xF, bool(word >> 144 & 1), word & ((1 << 144) - 1)


def read_hex_words(path):
    """Words of a $readmemh file, comments and blank lines skipped."""
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def case_engines(path):
    """NUM_ENGINES named in the header comment of a case file."""
    with open(path) as handle:
        for line in handle:
            if not line.startswith("//"):
                break
            if "NUM_ENGINES = " in line:
                return int(line.split("NUM_ENGINES = ")[1].split()[0])
    raise CaseError("%s names no NUM_ENGINES" % path)


def run_stim(words, engines=2):
    """Expected LlrWords of a stimulus word list."""
    model = DetectorModel(engines)
    for word in words:
        if not model.apply(word):
            break
    else:
        raise CaseError("stimulus has no end marker")
    model.finish()
    return model.outputs
