"""Stuck-at faults in the Booth rows of the LLR unit's lanes, counted by whether the case files show them."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import detector as det

WIDTH = 23
MASK = (1 << WIDTH) - 1
LANES = 6
GROUPS = 4
ROWS = 9
CASE_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Bit h = 12 s + 6 d + p that each lane takes in each group, as slot_bit in the RTL
SLOT_BITS = ((2, 3, 4, 5, 6, 7), (8, 9, 10, 14, 15, 16), (17, 18, 19, 20, 21, 22), (0, 1, 11, 12, 13, 23))


# FAULT LIST

def row_sites(row):
    """Bits of a Booth row that are not tied to zero: rows 0 to 7 from bit 2k up, row 8 its digit and
    constants."""
    if row < 8:
        return list(range(2 * row, WIDTH))
    return list(range(0, 16, 2)) + list(range(15, WIDTH))


def fault_list(rows=range(ROWS)):
    """Every (row, bit, stuck value) of the given rows."""
    return [(row, bit, value) for row in rows for bit in row_sites(row) for value in (0, 1)]


# LANE PRODUCT AS THE RTL FORMS IT

def booth_rows(difference, scale):
    """Nine rows of (m1 - m0) S modulo 2^23, with the increments and 2^15 in row 8."""
    bits = (scale & 0xFFFF) << 1
    wide = difference & MASK
    rows = []
    constant = 1 << 15
    for k in range(8):
        triple = (bits >> (2 * k)) & 7
        one = (triple ^ (triple >> 1)) & 1
        two = triple in (3, 4)
        negative = triple >> 2
        part = (wide if one else 0) | ((wide << 1) & MASK if two else 0)
        if negative:
            part ^= MASK
            constant |= 1 << (2 * k)
        rows.append((part << (2 * k)) & MASK)
    top = (wide << 16) & MASK if scale >> 15 & 1 else 0
    rows.append(top | constant)
    return rows


def add3(a, b, c):
    """3:2 compressor, carries dropped above bit 22."""
    return a ^ b ^ c, (((a & b) | (a & c) | (b & c)) << 1) & MASK


def carry_save_total(rows):
    """Sum and carry words of the RTL's compressor tree, added."""
    a = add3(rows[0], rows[1], rows[2])
    b = add3(rows[3], rows[4], rows[5])
    c = add3(rows[6], rows[7], rows[8])
    d = add3(a[0], a[1], b[0])
    e = add3(b[1], c[0], c[1])
    f = add3(d[0], d[1], e[0])
    t = add3(f[0], f[1], e[1])
    return (t[0] + t[1]) & MASK


def beyond(value, negative):
    """Rounded value outside -31 to 31, judged on its low 7 bits."""
    if negative:
        return bool(value & 64) and (not value & 32 or value & 31 == 0)
    return bool(value & 96)


def lane_llr(difference, scale, total):
    """6-bit lane result of a difference whose rows add up to total."""
    negative = difference < 0
    magnitude_bits = ((difference & 0x7FFFF) >> 6 & 0xFFF) ^ (0xFFF if negative else 0)
    range_mask = sum(1 << (b - 6) for b in range(6, 18) if scale >> (21 - b))
    value = (total >> 16) & 127
    if magnitude_bits & range_mask or beyond(value, negative):
        return (-det.LLR_MAX if negative else det.LLR_MAX) & 63
    return value & 63


# OUTPUT REGISTER

def slot_present(h, codes):
    """False where the RTL zeroes the lane's difference for an absent bit."""
    code = codes[h // 12]
    p = h % 6
    if h % 12 < 6:
        return p == 0 or code > p
    return 1 <= p <= 4 or code > p


def model_field(h, codes):
    """Field of the reference model that RTL bit h carries, or None where no field selects it."""
    stream = h // 12
    dimension = (h % 12) // 6
    p = h % 6
    m = det.bits_per_dimension(codes[stream])
    if dimension == 0:
        return det.STREAM_FIELDS * stream + p if p < m else None
    if not det.has_q(codes[stream]) or p >= m:
        return None
    return det.STREAM_FIELDS * stream + m + p


def output_fields(bit_llr, codes):
    """24 fields of the output register from the 24 lane results by bit h."""
    fields = []
    for s in range(2):
        m = det.bits_per_dimension(codes[s])
        for k in range(12):
            field = bit_llr[12 * s + k] if k < 6 else 0
            for p in range(6):
                if p < k - p <= 6 and (m == k - p or p == 5):
                    field |= bit_llr[12 * s + 6 + p]
            fields.append(field)
    return tuple(fields)


# TONES OF THE CASES

class Tone:
    """One accepted tone as the LLR unit sees it: differences, rows and results by bit h."""

    def __init__(self, result, tile):
        self.tile = tile
        self.codes = (result.config.code0, result.config.code1)
        self.scale = result.config.scale
        self.differences = []
        for h in range(24):
            field = model_field(h, self.codes)
            if field is None or not slot_present(h, self.codes):
                self.differences.append(0)
            else:
                m0, m1 = result.minima[field]
                self.differences.append(m1 - m0)
        self.rows = [booth_rows(d, self.scale) for d in self.differences]
        self.totals = [carry_save_total(rows) for rows in self.rows]
        self.bit_llr = [lane_llr(d, self.scale, t) for d, t in zip(self.differences, self.totals)]
        self.fields = output_fields(self.bit_llr, self.codes)
        self.expected = tuple(v & 63 for v in result.llrs)

    def shows(self, lane, fault):
        """True if the fault in this lane changes a field of the word."""
        row, bit, value = fault
        changed = list(self.bit_llr)
        for group in range(GROUPS):
            h = SLOT_BITS[group][lane]
            rows = self.rows[h]
            if (rows[row] >> bit & 1) == value:
                continue
            total = (self.totals[h] + ((value << bit) - (rows[row] & (1 << bit)))) & MASK
            changed[h] = lane_llr(self.differences[h], self.scale, total)
        return changed != self.bit_llr and output_fields(changed, self.codes) != self.fields


def case_tones(name, folder):
    """Tones of a case, checked against its expect file and, through the lane model, against the model."""
    stim_path = os.path.join(folder, name + ".stim.hex")
    expect_path = os.path.join(folder, name + ".expect.hex")
    model = det.DetectorModel(det.case_engines(stim_path), keep_results=True)
    for word in det.read_hex_words(stim_path):
        if not model.apply(word):
            break
    words = det.read_hex_words(expect_path)[:-1]
    if [det.expect_word(o.segment, o.first, o.data) for o in model.outputs] != words:
        raise det.CaseError("%s does not match the model" % expect_path)
    tones = []
    for output, result in zip(model.outputs, model.results):
        tone = Tone(result, output.tile)
        if tone.fields != tone.expected:
            raise det.CaseError("%s tone %d: lane model %s, model %s" % (name, len(tones), tone.fields,
                                                                          tone.expected))
        for h in range(24):
            exact = (tone.differences[h] * tone.scale + 32768) & MASK
            if tone.totals[h] != exact or sum(tone.rows[h]) & MASK != exact:
                raise det.CaseError("%s tone %d bit %d: rows do not add to the product"
                                    % (name, len(tones), h))
        tones.append(tone)
    return tones


# FAULT SIMULATION

def unseen_faults(tones, faults):
    """(tile, lane, fault) of every fault that no tone on its tile shows."""
    unseen = []
    for tile in range(det.TILES):
        own = [tone for tone in tones if tone.tile == tile]
        for lane in range(LANES):
            for fault in faults:
                if not any(tone.shows(lane, fault) for tone in own):
                    unseen.append((tile, lane, fault))
    return unseen


def main():
    parser = argparse.ArgumentParser(description="Count the LLR lanes' Booth row faults that the cases show.")
    parser.add_argument("cases", nargs="*", help="case names, default every case in the folder")
    parser.add_argument("--folder", default=CASE_FOLDER)
    parser.add_argument("--rows", default="0-8", help="first and last row, as 0-5")
    parser.add_argument("--list", action="store_true", help="print every unseen fault")
    parser.add_argument("--require", help="rows, as 0-5, in which every fault must be seen")
    arguments = parser.parse_args()

    first, last = (int(v) for v in arguments.rows.split("-"))
    names = arguments.cases or sorted(f.split(".")[0] for f in os.listdir(arguments.folder)
                                      if f.endswith(".stim.hex"))
    tones = []
    for name in names:
        tones += case_tones(name, arguments.folder)
    faults = fault_list(range(first, last + 1))
    unseen = unseen_faults(tones, faults)

    print("cases: %s (%d tones, lane model equal to the model in every field)" % (" ".join(names), len(tones)))
    print("faults: each row bit not tied to zero, stuck at 0 and at 1, in each of 6 lanes of 4 tiles")
    print("%4s %6s %7s %7s %7s" % ("row", "sites", "faults", "seen", "unseen"))
    for row in range(first, last + 1):
        total = 2 * len(row_sites(row)) * LANES * det.TILES
        missed = sum(1 for _, _, fault in unseen if fault[0] == row)
        print("%4d %6d %7d %7d %7d" % (row, len(row_sites(row)), total, total - missed, missed))
    total = len(faults) * LANES * det.TILES
    print("%4s %6s %7d %7d %7d" % ("all", "", total, total - len(unseen), len(unseen)))
    if arguments.list:
        for tile, lane, (row, bit, value) in unseen:
            print("unseen: tile %d lane %d row %d bit %d stuck at %d" % (tile, lane, row, bit, value))

    if arguments.require:
        low, high = (int(v) for v in arguments.require.split("-"))
        missed = [u for u in unseen if low <= u[2][0] <= high]
        print("PROBE %s: %d faults of rows %d to %d unseen" % ("FAIL" if missed else "PASS", len(missed),
                                                                low, high))
        return 1 if missed else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
