#!/usr/bin/env python3
import argparse
import bisect
import os
import sys

ENGINES = 4
STREAMS = 4
SLOTS = 8
ELEMENTS = 64
WORDS_PER_ROW = 8
PAGE_WORDS = 256
RESULT_BEATS = 7
SCORE_SCALE = 11818
ONE = 32768

THR_RESET = 0x0040
RATIO_RESET = 0x0008
SLOTHALF_RESET = 0x00AA
ID_VALUE = 0x4154
LANES = 8

POLY_C0 = 32768
POLY_C1 = 22787
POLY_C2 = 7439
POLY_C3 = 2534


def bankmap_reset(stream):
    return (12 + stream) << 12 | (8 + stream) << 8 | (4 + stream) << 4 | stream


def slot_half(bankmap, slothalf, slot):
    return bankmap >> 4 * (slot // 2) & 15, slothalf >> slot & 1


def map_halves(bankmap, slothalf):
    return {slot_half(bankmap, slothalf, slot) for slot in range(SLOTS)}


def map_refused(bankmaps, slothalfs, stream, bankmap, slothalf):
    halves = map_halves(bankmap, slothalf)
    return any(halves & map_halves(bankmaps[other], slothalfs[other]) for other in range(STREAMS) if other != stream)


def mask_engines(pair, mask):
    return [2 * pair + bit for bit in range(2) if mask >> bit & 1]


# saturation and wrapping

def clamp16(x):
    return max(-32768, min(32767, x))


def sat24(x):
    return max(-(1 << 23), min((1 << 23) - 1, x))


def sat32(x):
    return min((1 << 32) - 1, x)


def to_signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


# fp8 e4m3

def decode(code):
    sign = code >> 7 & 1
    exponent = code >> 3 & 15
    fraction = code & 7
    if exponent == 0:
        return sign, fraction, 1
    return sign, 8 + fraction, exponent


def fp8_value(code):
    sign, magnitude, exponent = decode(code)
    value = magnitude * 2.0 ** (exponent - 10)
    return -value if sign else value


FINITE_CODES = sorted((fp8_value(code), code) for code in range(256) if code & 0x7F != 0x7F)
MAGNITUDES = [fp8_value(code) for code in range(0x7F)]


def encode(value):
    # nearest code of the same sign, ties to the smaller magnitude, never 480
    sign = 0x80 if value < 0 else 0
    magnitude = abs(value)
    upper = bisect.bisect_left(MAGNITUDES, magnitude)
    if upper == len(MAGNITUDES):
        return sign | upper - 1
    if upper > 0 and magnitude - MAGNITUDES[upper - 1] <= MAGNITUDES[upper] - magnitude:
        return sign | upper - 1
    return sign | upper


# score

def product(q, k):
    sq, mq, xq = decode(q)
    sk, mk, xk = decode(k)
    magnitude = ((mq * mk) << (xq + xk - 2)) >> 10
    return -magnitude if sq ^ sk else magnitude


PRODUCTS = [[product(q, k) for k in range(256)] for q in range(256)]


def dot(query, key):
    return sum(PRODUCTS[q][k] for q, k in zip(query, key))


def score(query, key):
    return clamp16((dot(query, key) * SCORE_SCALE) >> 16)


# exponential

def lut_entry(f):
    # largest x with x - 1/2 <= 2^(f/256) * 32768, compared exactly as (2x - 1)^256 <= 2^(4096 + f)
    x = int(2.0 ** (f / 256) * 32768 + 0.5)
    while (2 * (x + 1) - 1) ** 256 <= 1 << (4096 + f):
        x += 1
    while (2 * x - 1) ** 256 > 1 << (4096 + f):
        x -= 1
    return x


LUT = [lut_entry(f) for f in range(256)]


def poly_base(f):
    a3 = POLY_C3
    a2 = POLY_C2 + ((a3 * f) >> 8)
    a1 = POLY_C1 + ((a2 * f) >> 8)
    a0 = POLY_C0 + ((a1 * f) >> 8)
    return min(a0, 65535)


def bitrev4(n):
    return (n & 1) << 3 | (n & 2) << 1 | (n & 4) >> 1 | (n & 8) >> 3


def ratio_limit(ratio):
    return min(ratio & 0x1F, 16)


def uses_poly(token, ratio, schedule=bitrev4):
    return schedule(token & 15) < ratio_limit(ratio)


def exp2(d, poly):
    whole = d >> 8
    fraction = d & 255
    if whole < -16:
        return 0
    if whole > 0:
        raise ValueError("exponential input %d above 255" % d)
    base = poly_base(fraction) if poly else LUT[fraction]
    return base >> -whole


# running maximum

def track(scores, threshold):
    steps = []
    reference = maximum = None
    for token, s in enumerate(scores):
        old = reference
        if token == 0:
            reference = maximum = s
            rescale = False
        elif s > reference + threshold:
            reference = maximum = s
            rescale = True
        else:
            maximum = max(maximum, s)
            rescale = False
        steps.append((rescale, old, reference, maximum))
    return steps


# accumulation and drain

def value_product(p, v):
    sign, magnitude, exponent = decode(v)
    result = (p * magnitude) >> (15 - exponent)
    return -result if sign else result


class Result:
    def __init__(self, entries, total, maximum, reference, rescales, exponentials):
        self.entries = entries
        self.total = total
        self.maximum = maximum
        self.reference = reference
        self.rescales = rescales
        self.exponentials = exponentials

    def key(self):
        return (tuple(self.entries), self.total, self.maximum)


def accumulate(scores, values, threshold, ratio, schedule=bitrev4):
    if not scores or len(scores) != len(values):
        raise ValueError("need one value row for each of at least one score")
    acc = []
    total = 0
    rescales = 0
    exponentials = []
    for token, (step, row) in enumerate(zip(track(scores, threshold), values)):
        rescale, old, reference, maximum = step
        poly = uses_poly(token, ratio, schedule)
        if rescale:
            alpha = exp2(old - scores[token], poly)
            p = ONE
            exponentials.append(alpha)
        else:
            p = exp2(scores[token] - reference, poly)
            exponentials.append(p)
        products = [value_product(p, v) for v in row]

        if token == 0:
            acc = products
            total = p
            continue

        if rescale:
            rescales += 1
            alpha9 = alpha >> 7
            acc = [(a * alpha9) >> 8 for a in acc]
            total = (total * alpha9) >> 8

        acc = [sat24(a + x) for a, x in zip(acc, products)]
        total = sat32(total + p)

    f9 = exp2(reference - maximum, False) >> 7
    entries = [(a * f9) >> 8 for a in acc]
    return Result(entries, (total * f9) >> 8, maximum, reference, rescales, exponentials)


def attend(query, keys, values, threshold, ratio, schedule=bitrev4):
    return accumulate([score(query, k) for k in keys], values, threshold, ratio, schedule)


# beats and words

def pack_bytes(codes):
    word = 0
    for i, code in enumerate(codes):
        word |= (code & 0xFF) << 8 * i
    return word


def unpack_bytes(word, count):
    return [word >> 8 * i & 0xFF for i in range(count)]


def load_beats(engine, tag, query):
    header = 1 | (engine & 3) << 4 | (tag & 0xFFFF) << 16
    return [header, pack_bytes(query[:32]), pack_bytes(query[32:])]


def start_beat(pair, mask, tokens):
    return 2 | (pair & 1) << 4 | (mask & 3) << 8 | (tokens & 0xFFFF) << 16


def row_words(row):
    return [pack_bytes(row[8 * w:8 * w + 8]) for w in range(WORDS_PER_ROW)]


def result_beats(engine, tag, tokens, result):
    header = engine & 3
    header |= (tag & 0xFFFF) << 16
    header |= (result.maximum & 0xFFFF) << 32
    header |= (result.total & 0xFFFFFFFF) << 64
    header |= (tokens & 0xFFFF) << 96
    vector = 0
    for i, entry in enumerate(result.entries):
        vector |= (entry & 0xFFFFFF) << 24 * i
    mask = (1 << 256) - 1
    return [header] + [vector >> 256 * k & mask for k in range(6)]


def parse_result_beats(beats):
    header = beats[0]
    vector = 0
    for k, beat in enumerate(beats[1:]):
        vector |= beat << 256 * k
    return {
        "engine": header & 3,
        "tag": header >> 16 & 0xFFFF,
        "maximum": to_signed(header >> 32, 16),
        "total": header >> 64 & 0xFFFFFFFF,
        "tokens": header >> 96 & 0xFFFF,
        "entries": [to_signed(vector >> 24 * i, 24) for i in range(ELEMENTS)],
        "spare": header & ~(3 | 0xFFFF << 16 | 0xFFFF << 32 | 0xFFFFFFFF << 64 | 0xFFFF << 96),
    }


def hex64(value):
    return "%064x" % value


# tile transactions

class CaseError(Exception):
    pass


class Tile:
    def __init__(self):
        self.thr = [THR_RESET] * ENGINES
        self.ratio = [RATIO_RESET] * ENGINES
        self.bankmap = [bankmap_reset(j) for j in range(STREAMS)]
        self.slothalf = [SLOTHALF_RESET] * STREAMS
        self.used = [set() for _ in range(STREAMS)]
        self.status = 0
        self.loads = [[] for _ in range(ENGINES)]
        self.starts = []
        self.load_pending = None
        self.streams = [[] for _ in range(4)]
        self.word_starts = [[] for _ in range(4)]

    # register ring

    def ring_read(self, address):
        if address == 0x00:
            return ID_VALUE, False
        if address == 0x01:
            return self.status, False
        if address == 0x02:
            return LANES, False
        if 0x10 <= address < 0x14:
            return self.thr[address - 0x10], False
        if 0x14 <= address < 0x18:
            return self.ratio[address - 0x14], False
        if 0x18 <= address < 0x1C:
            return self.bankmap[address - 0x18], False
        if 0x1C <= address < 0x20:
            return self.slothalf[address - 0x1C], False
        if 0x20 <= address < 0x24:
            return self.tokens(address - 0x20), False
        return 0, True

    def ring_write(self, address, data):
        if address == 0x01:
            self.status &= ~data & 3
        elif 0x10 <= address < 0x14:
            self.thr[address - 0x10] = data & 0xFF
        elif 0x14 <= address < 0x18:
            self.ratio[address - 0x14] = data & 0x1F
        elif 0x18 <= address < 0x1C:
            stream = address - 0x18
            return self.map_write(stream, data & 0xFFFF, self.slothalf[stream])
        elif 0x1C <= address < 0x20:
            stream = address - 0x1C
            return self.map_write(stream, self.bankmap[stream], data & 0xFF)
        else:
            return True
        return False

    def map_write(self, stream, bankmap, slothalf):
        if map_refused(self.bankmap, self.slothalf, stream, bankmap, slothalf):
            return True

        # the open and full halves depend on timing, which the model does not have
        halves = map_halves(bankmap, slothalf)
        for other in range(STREAMS):
            if other != stream and halves & self.used[other]:
                raise CaseError("a map write for stream %d meets halves where stream %d may still hold a page, "
                                "so whether it is refused depends on timing" % (stream, other))

        self.bankmap[stream] = bankmap
        self.slothalf[stream] = slothalf
        if any(start["pair"] == stream >> 1 for start in self.starts):
            self.used[stream] |= halves
        return False

    def tokens(self, engine):
        return sum(start["tokens"] for start in self.starts if engine in start["engines"]) & 0xFFFF

    # command port

    def command(self, beat):
        if self.load_pending is not None:
            engine, tag, data = self.load_pending
            data.append(beat)
            if len(data) == 2:
                query = unpack_bytes(data[0], 32) + unpack_bytes(data[1], 32)
                self.loads[engine].append((tag, query))
                self.load_pending = None
            return
        opcode = beat & 15
        if opcode == 1:
            self.load_pending = (beat >> 4 & 3, beat >> 16 & 0xFFFF, [])
        elif opcode == 2:
            pair = beat >> 4 & 1
            mask = beat >> 8 & 3
            tokens = beat >> 16 & 0xFFFF
            if tokens == 0 or mask == 0:
                self.status |= 2
                return
            engines = mask_engines(pair, mask)
            for stream in (2 * pair, 2 * pair + 1):
                self.used[stream] |= map_halves(self.bankmap[stream], self.slothalf[stream])
            self.starts.append({
                "pair": pair,
                "mask": mask,
                "tokens": tokens,
                "engines": engines,
                "thr": {e: self.thr[e] for e in engines},
                "ratio": {e: self.ratio[e] for e in engines},
            })
        else:
            self.status |= 1

    # fill port

    def fill(self, keep, data, starts):
        for lane in range(4):
            lane_keep = keep >> 8 * lane & 0xFF
            if lane_keep not in (0, 0xFF):
                raise CaseError("lane %d keep %02x is neither all set nor all clear" % (lane, lane_keep))
            if lane_keep:
                self.streams[lane].append(data >> 64 * lane & (1 << 64) - 1)
                self.word_starts[lane].append(starts)
            elif data >> 64 * lane & (1 << 64) - 1:
                raise CaseError("lane %d carries data without keep" % lane)

    # results

    def run(self):
        if self.load_pending is not None:
            raise CaseError("load without its data beats")
        results = []
        taken = [0] * ENGINES
        position = [0, 0]
        for index, start in enumerate(self.starts):
            pair = start["pair"]
            count = WORDS_PER_ROW * start["tokens"]
            rows = {}
            for lane in (2 * pair, 2 * pair + 1):
                first = position[pair]
                words = self.streams[lane][first:first + count]
                if len(words) != count:
                    raise CaseError("stream %d ends inside start %d" % (lane, index))
                late = [s for s in self.word_starts[lane][first:first + count] if s < index + 1]
                if late:
                    raise CaseError("stream %d carries start %d's words after %d starts" % (lane, index, late[0]))
                rows[lane & 1] = [
                    sum((unpack_bytes(w, 8) for w in words[8 * t:8 * t + 8]), [])
                    for t in range(start["tokens"])
                ]
            position[pair] += count

            for engine in start["engines"]:
                if taken[engine] >= len(self.loads[engine]):
                    raise CaseError("start %d finds engine %d never loaded" % (index, engine))
                tag, query = self.loads[engine][taken[engine]]
                taken[engine] += 1
                result = attend(query, rows[0], rows[1], start["thr"][engine], start["ratio"][engine])
                results.append({
                    "engine": engine,
                    "tag": tag,
                    "tokens": start["tokens"],
                    "start": index,
                    "result": result,
                    "beats": result_beats(engine, tag, start["tokens"], result),
                })

        for lane in range(4):
            if len(self.streams[lane]) != position[lane >> 1]:
                raise CaseError("stream %d has %d words beyond its starts" % (lane, len(self.streams[lane]) - position[lane >> 1]))
        for engine in range(ENGINES):
            if taken[engine] != len(self.loads[engine]):
                raise CaseError("engine %d has a load that is never started" % engine)
        return results


# case files

def case_lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text and not text.startswith("#"):
                yield number, text.split()


def run_case(directory):
    tile = Tile()
    for number, fields in case_lines(os.path.join(directory, "cmd.txt")):
        if fields[0] == "C" and len(fields) == 2 and len(fields[1]) == 64:
            tile.command(int(fields[1], 16))
        elif fields[0] == "R" and len(fields) in (3, 4) and len(fields[1]) == 2 and len(fields[2]) == 4 and fields[3:] in ([], ["E"]):
            refused = tile.ring_write(int(fields[1], 16), int(fields[2], 16))
            if refused != (len(fields) == 4):
                raise CaseError("cmd.txt line %d expects %s, the model gives %s" % (
                    number, "an error" if len(fields) == 4 else "no error", "an error" if refused else "none"))
        elif fields[0] == "W" and len(fields) == 2 and fields[1].isdigit():
            pass
        else:
            raise CaseError("cmd.txt line %d is malformed" % number)

    for number, fields in case_lines(os.path.join(directory, "fill.txt")):
        if len(fields) != 3 or len(fields[0]) != 8 or len(fields[1]) != 64 or not fields[2].isdigit():
            raise CaseError("fill.txt line %d is malformed" % number)
        starts = int(fields[2])
        if starts > len(tile.starts):
            raise CaseError("fill.txt line %d waits for %d starts of %d" % (number, starts, len(tile.starts)))
        tile.fill(int(fields[0], 16), int(fields[1], 16), starts)
    return tile, tile.run()


def check_case(directory):
    tile, results = run_case(directory)
    expected = []
    for number, fields in case_lines(os.path.join(directory, "res.txt")):
        if len(fields) != 1 + RESULT_BEATS or not fields[0].isdigit() or any(len(f) != 64 for f in fields[1:]):
            raise CaseError("res.txt line %d is malformed" % number)
        expected.append((int(fields[0]), [int(f, 16) for f in fields[1:]]))
    computed = [(r["engine"], r["beats"]) for r in results]
    problems = []
    for engine in range(ENGINES):
        mine = [b for e, b in computed if e == engine]
        theirs = [b for e, b in expected if e == engine]
        if len(mine) != len(theirs):
            problems.append("engine %d: %d results computed, %d in res.txt" % (engine, len(mine), len(theirs)))
        for index, (a, b) in enumerate(zip(mine, theirs)):
            if a != b:
                beat = next(k for k in range(RESULT_BEATS) if a[k] != b[k])
                problems.append("engine %d result %d differs in beat %d" % (engine, index, beat))
    for engine, beats in expected:
        if parse_result_beats(beats)["engine"] != engine:
            problems.append("res.txt names engine %d for a result of engine %d" % (engine, parse_result_beats(beats)["engine"]))
    return problems


# self-test

class SelfTest:
    def __init__(self):
        self.failures = []
        self.checks = 0

    def equal(self, name, got, want):
        self.checks += 1
        if got != want:
            self.failures.append(("%s: got %r, want %r" % (name, got, want))[:240])

    def true(self, name, condition):
        self.equal(name, bool(condition), True)

    def raises(self, name, function):
        self.checks += 1
        try:
            function()
        except (CaseError, ValueError):
            return
        self.failures.append("%s: no error raised" % name)


def constant_row(code):
    return [code] * ELEMENTS


def self_test(inject_fault=False):
    test = SelfTest()

    # elements
    test.equal("decode 0x38", fp8_value(0x38), 1.0)
    test.equal("decode 0x30", fp8_value(0x30), 0.5)
    test.equal("decode 0x7f", fp8_value(0x7F), 480.0)
    test.equal("decode 0xff", fp8_value(0xFF), -480.0)
    test.equal("decode 0x7e", fp8_value(0x7E), 448.0)
    test.equal("decode 0x01", fp8_value(0x01), 2.0 ** -9)
    test.equal("decode 0x08", fp8_value(0x08), 2.0 ** -6)
    test.equal("encode 1.0", encode(1.0), 0x38)
    test.equal("encode -0.5", encode(-0.5), 0xB0)
    test.equal("encode 1000", encode(1000.0), 0x7E)
    test.true("encode round trip", all(encode(v) == c for v, c in FINITE_CODES if c not in (0x00, 0x80)))

    # products
    test.equal("product 1.0 x 1.0", product(0x38, 0x38), 256)
    test.equal("product 1.0 x -0.5", product(0x38, 0xB0), -128)
    test.equal("product 480 x 480", product(0x7F, 0x7F), 225 << 18)
    test.equal("product 2^-9 x 1.0 truncates", product(0x01, 0x38), 0)
    test.equal("product -2^-8 x 1.0", product(0x82, 0x38), -1)
    test.equal("product 2^-9 x -2^-9", product(0x01, 0x81), 0)

    # exponential units
    test.equal("LUT[0]", LUT[0], 32768)
    test.equal("LUT[1]", LUT[1], 32857)
    test.equal("LUT[128]", LUT[128], 46341)
    test.equal("LUT[255]", LUT[255], 65359)
    test.true("LUT rises", all(a < b for a, b in zip(LUT, LUT[1:])))
    test.equal("POLY[0]", poly_base(0), 32768)
    test.equal("POLY max deviation", max(abs(poly_base(f) - LUT[f]) for f in range(256)), 8)
    test.equal("E(0)", exp2(0, False), 32768)
    test.equal("E(-256)", exp2(-256, False), 16384)
    test.equal("E(-4352) is B >> 17", exp2(-4352, False), 0)
    test.equal("E(-4096) is B >> 16", exp2(-4096, True), 0)
    test.equal("E(-4095)", exp2(-4095, False), LUT[1] >> 16)
    test.equal("E(-3840) is B >> 15", exp2(-3840, False), 1)
    test.equal("E(-1)", exp2(-1, False), 65359 >> 1)
    test.raises("E(256) is outside the unit", lambda: exp2(256, False))

    # ratio schedule
    test.equal("bitrev4", [bitrev4(n) for n in range(16)], [0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15])
    test.equal("ratio 5 schedule", [n for n in range(16) if uses_poly(n, 5)], [0, 2, 4, 8, 12])
    test.equal("ratio 8 schedule", [n for n in range(16) if uses_poly(n, 8)], [0, 2, 4, 6, 8, 10, 12, 14])
    test.equal("ratio 31 acts as 16", sum(uses_poly(n, 31) for n in range(16)), 16)
    test.equal("ratio 0", sum(uses_poly(n, 0) for n in range(16)), 0)

    # single token: D = 64 x 0.5 = 8192, S = 8192 x 11818 >> 16 = 1477
    ones = constant_row(0x38)
    values = [0x38, 0xC0, 0x30, 0x7E] * 16
    single = attend(ones, [constant_row(0x30)], [values], THR_RESET, RATIO_RESET)
    test.equal("single score", score(ones, constant_row(0x30)), 1477)
    test.equal("single m", single.maximum, 1477)
    test.equal("single l", single.total, 32768)
    test.equal("single entries", single.entries[:4], [1024, -2048, 512, 458752])
    beats = result_beats(2, 0xBEEF, 1, single)
    test.equal("single header",
               hex64(beats[0]),
               "0000000000000000000000000000000000000001000080000000"
               "05c5beef0002")
    test.equal("single beat 1 low entries", beats[1] & (1 << 96) - 1, 0x070000_000200_fff800_000400)
    decoded = parse_result_beats(beats)
    test.equal("single round trip", (decoded["entries"], decoded["maximum"], decoded["total"], decoded["tokens"]),
               (single.entries, 1477, 32768, 1))

    # a rescale at t = 1: d = -1477, i = -6, f = 59, alpha = LUT[59] >> 6 = 600, alpha9 = 4
    two = attend(ones, [constant_row(0x00), constant_row(0x30)], [constant_row(0x38), constant_row(0x40)],
                 THR_RESET, RATIO_RESET)
    test.equal("rescale count", two.rescales, 1)
    test.equal("rescale alpha", two.exponentials, [32768, 600])
    test.equal("rescale m", two.maximum, 1477)
    test.equal("rescale entries", two.entries[0], 16 + 2048)
    test.equal("rescale l", two.total, 512 + 32768)

    # the same rescale with the polynomial: POLY[59] = 38445, alpha still 600
    test.equal("POLY[59]", poly_base(59), 38445)
    test.equal("rescale by polynomial", attend(ones, [constant_row(0x00), constant_row(0x30)],
                                                 [constant_row(0x38), constant_row(0x40)], THR_RESET, 16).exponentials,
               [32768, 600])

    # scores 0 and 1.5 (384) under a threshold of 2 (512), wider than THR can hold
    test.equal("DR-11 decision", track([0, 384], 512), [(False, None, 0, 0), (False, 0, 0, 384)])
    test.equal("DR-11 decision at the register limit", track([0, 384], 255)[1], (True, 0, 384, 384))

    # scores 0 and 230 (0.9) under THR = 255: p = LUT[230] = 61081, f9 = (LUT[26] >> 1) >> 7 = 137
    rise = accumulate([0, 230], [constant_row(0x38), constant_row(0x38)], 255, 0)
    test.equal("within threshold rescales", rise.rescales, 0)
    test.equal("within threshold r", rise.reference, 0)
    test.equal("within threshold m", rise.maximum, 230)
    test.equal("within threshold l", rise.total, ((32768 + 61081) * 137) >> 8)
    test.equal("within threshold entry", rise.entries[0], ((1024 + 1908) * 137) >> 8)

    test.equal("POLY[230]", poly_base(230), 61082)
    test.equal("within threshold by polynomial", accumulate([0, 230], [ones, ones], 255, 16).exponentials, [32768, 61082])

    # the same scores produced by keys: D = 1280 gives S = 230
    five = [0x4A] + [0x00] * 63
    test.equal("score 230", score(ones, five), 230)

    # the code 0x7f is 480, not a NaN: D = 480 x 256 = 122880, S = 122880 x 11818 >> 16 = 22158
    test.equal("score of 480", score(ones, [0x00] * 9 + [0x7F] + [0x00] * 54), 22158)

    # clamp, alpha of zero and saturation
    test.equal("sat24", (sat24(1 << 23), sat24(-(1 << 23) - 1), sat24(-5)), ((1 << 23) - 1, -(1 << 23), -5))
    test.equal("sat32", (sat32(1 << 32), sat32((1 << 32) - 1)), ((1 << 32) - 1, (1 << 32) - 1))
    test.equal("score clamps high", score(constant_row(0x7F), constant_row(0x7F)), 32767)
    test.equal("score clamps low", score(constant_row(0x7F), constant_row(0xFF)), -32768)
    jump = accumulate([-32768, 32767], [constant_row(0x38), constant_row(0x30)], 0, 0)
    test.equal("alpha of zero", (jump.exponentials, jump.entries[0], jump.total), ([32768, 0], 512, 32768))
    full = accumulate([0] + [255] * 10, [constant_row(0x7F)] * 11, 255, 0)
    test.equal("sat24 then drain", (full.entries[0], full.maximum, full.total),
               ((((1 << 23) - 1) * 128) >> 8, 255, ((32768 + 10 * 65359) * 128) >> 8))

    # transactions
    tile = Tile()
    tile.ring_write(0x10, 0x01FF)
    test.equal("THR keeps [7:0]", tile.ring_read(0x10), (0xFF, False))
    test.equal("ID", tile.ring_read(0x00), (0x4154, False))
    test.equal("BANKMAP[2] reset", tile.ring_read(0x1A), (0xEA62, False))
    test.equal("write to ID is an error", tile.ring_write(0x00, 1), True)
    query = [0x38] * 32 + [0x30] * 32
    for beat in load_beats(0, 0x1234, query):
        tile.command(beat)
    for beat in load_beats(1, 0x1235, [0x02] * 64):
        tile.command(beat)
    tile.command(0x3)
    tile.command(start_beat(0, 3, 0))
    tile.command(start_beat(0, 0, 2))
    tile.command(start_beat(0, 3, 2))
    test.equal("errors dropped", (len(tile.starts), tile.status), (1, 3))
    keys = [constant_row(0x38), constant_row(0xB8)]
    vals = [constant_row(0x40), constant_row(0x38)]
    for t in range(2):
        for k, v in zip(row_words(keys[t]), row_words(vals[t])):
            tile.fill(0x0000FFFF, k | v << 64, 1)
    results = tile.run()
    test.equal("transaction results", [(r["engine"], r["tag"]) for r in results], [(0, 0x1234), (1, 0x1235)])
    test.equal("transaction arithmetic", results[0]["result"].key(), attend(query, keys, vals, 0xFF, RATIO_RESET).key())
    test.equal("TOKENS", tile.ring_read(0x20), (2, False))

    # bank maps and refused writes
    maps = Tile()
    test.equal("SLOTHALF[2] reset", maps.ring_read(0x1E), (0x00AA, False))
    test.equal("KS reset slots", [slot_half(maps.bankmap[0], maps.slothalf[0], k) for k in range(SLOTS)],
               [(0, 0), (0, 1), (4, 0), (4, 1), (8, 0), (8, 1), (12, 0), (12, 1)])
    test.equal("KN onto the KS halves is refused", maps.ring_write(0x1A, 0xC840), True)
    test.equal("refused write leaves BANKMAP[2]", maps.ring_read(0x1A), (0xEA62, False))
    test.equal("SLOTHALF ignores [15:8]", (maps.ring_write(0x1C, 0xAB00), maps.ring_read(0x1C)), (False, (0x0000, False)))
    test.equal("KN onto half 1 of the KS banks", (maps.ring_write(0x1E, 0x00FF), maps.ring_write(0x1A, 0xC840)),
               (False, False))
    test.equal("KN slots", [slot_half(maps.bankmap[2], maps.slothalf[2], k) for k in range(SLOTS)],
               [(0, 1), (0, 1), (4, 1), (4, 1), (8, 1), (8, 1), (12, 1), (12, 1)])
    test.equal("one KS slot onto a KN half is refused", (maps.ring_write(0x1C, 0x0080), maps.ring_read(0x1C)),
               (True, (0x0000, False)))
    test.equal("KS onto the halves KN left", (maps.ring_write(0x18, 0x6E2A), maps.ring_read(0x18)), (False, (0x6E2A, False)))

    def traffic(write):
        tile = Tile()
        for beat in load_beats(0, 7, query) + [start_beat(0, 1, 2)]:
            tile.command(beat)
        refused = tile.ring_write(*write) if write else False
        for t in range(2):
            for k, v in zip(row_words(keys[t]), row_words(vals[t])):
                tile.fill(0x0000FFFF, k | v << 64, 1)
        return refused, [r["beats"] for r in tile.run()]
    test.equal("KS map reversed during traffic", traffic((0x18, 0x048C)), traffic(None))
    test.equal("VS map onto KN halves during traffic", traffic((0x19, 0x62EA))[0], True)

    # once KS has had traffic, its old halves may hold a page for an unknown time
    busy = Tile()
    busy.command(start_beat(0, 1, 1))
    test.equal("KS leaves half 1 during traffic", busy.ring_write(0x1C, 0x0000), False)
    test.equal("KN leaves half 0", busy.ring_write(0x1E, 0x00FF), False)
    test.raises("KN onto halves that KS may hold", lambda: busy.ring_write(0x1A, 0xC840))

    early = Tile()
    for beat in load_beats(0, 1, query) + [start_beat(0, 1, 1)]:
        early.command(beat)
    for k, v in zip(row_words(keys[0]), row_words(vals[0])):
        early.fill(0x0000FFFF, k | v << 64, 0)
    test.raises("fill before its start", early.run)

    # a deliberately wrong input must change the worked result
    wrong = list(values)
    wrong[1] ^= 0x01
    test.true("wrong value detected", attend(ones, [constant_row(0x30)], [wrong], THR_RESET, RATIO_RESET).key() != single.key())
    if inject_fault:
        test.equal("injected fault", attend(ones, [constant_row(0x31)], [values], THR_RESET, RATIO_RESET).key(), single.key())

    for failure in test.failures:
        print("FAIL " + failure)
    print("%d checks, %d failed" % (test.checks, len(test.failures)))
    return not test.failures


def main():
    parser = argparse.ArgumentParser(description="Helike-ATTN reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model against hand-computed values")
    parser.add_argument("--inject-fault", action="store_true", help="run the self-test on a wrong input, which must fail")
    parser.add_argument("--check-case", metavar="DIR", action="append", default=[],
                        help="recompute res.txt of a case from its cmd.txt and fill.txt")
    args = parser.parse_args()
    if not args.self_test and not args.check_case:
        parser.error("nothing to do")

    ok = True
    if args.self_test:
        ok = self_test(args.inject_fault)
    for directory in args.check_case:
        try:
            problems = check_case(directory)
        except (CaseError, OSError, ValueError) as error:
            problems = [str(error)]
        for problem in problems:
            print("FAIL %s: %s" % (directory, problem))
        if not problems:
            print("PASS %s" % directory)
        ok = ok and not problems
    print("SELF-TEST PASS" if ok and args.self_test else "PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
