"""Reference model of the niobrara-lmf scan slice.

The model is exact for what the ports show: the H3 hash and Bloom test, the
page encodings, the fetch and skip answers, the selection bits, the survivor
and row-position streams with their window marks, and the counters that the
register ring reads. It keeps no cycle timing.
"""

WINDOW_ROWS = 16384
DECODE_ROWS = 4
FILTER_BLOCKS = 512
MASK32 = (1 << 32) - 1
MASK49 = (1 << 49) - 1
MASK64 = (1 << 64) - 1

ENC_PLAIN32 = 0
ENC_PLAIN64 = 1
ENC_DICT32 = 2
ENC_DICT64 = 3
ENC_RLE = 4

ROLE_IDLE = 0
ROLE_VALUE = 1
ROLE_KEY = 2

ANSWER_SKIP = 0
ANSWER_FETCH = 1
ANSWER_NONE = 2

# data kinds of a record, as the testbench reads them
DATA_STORED = 0
DATA_PLAIN32 = 1
DATA_PLAIN64 = 2
DATA_RAW = 3

# survivor column kinds
COLUMN_NONE = 0
COLUMN_PLAIN32 = 1
COLUMN_PLAIN64 = 2
COLUMN_CODES = 3


# procedural values, computed the same way by the testbench

def mix32(row, seed):
    h = (row * 0x9E3779B1 + seed * 0x85EBCA77 + 0x165667B1) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    return h


def mix64(row, seed):
    return (mix32(row, seed ^ 0x5555) << 32) | mix32(row, seed)


# H3 hash

def matrix_rows(seed):
    rows = []
    s = seed
    for _ in range(32):
        s ^= (s << 13) & MASK64
        s ^= s >> 7
        s ^= (s << 17) & MASK64
        rows.append(s & MASK49)
    return rows


MATRIX_A = matrix_rows(0x9E3779B97F4A7C15)
MATRIX_B = matrix_rows(0xD1B54A32D192ED03)


def h3(key, wide):
    h = 0
    low = key & MASK32
    for i in range(32):
        if (low >> i) & 1:
            h ^= MATRIX_A[i]
    if wide:
        high = (key >> 32) & MASK32
        for i in range(32):
            if (high >> i) & 1:
                h ^= MATRIX_B[i]
    return h


def block_and_bits(h):
    block = h & 0x1FF
    bits = [32 * j + ((h >> (9 + 5 * j)) & 31) for j in range(8)]
    return block, bits


def bank_of(key, wide):
    return h3(key, wide) & 7


class BloomFilter:
    def __init__(self):
        self.blocks = [0] * FILTER_BLOCKS

    def insert(self, key, wide=False):
        block, bits = block_and_bits(h3(key, wide))
        for b in bits:
            self.blocks[block] |= 1 << b

    def test(self, key, wide=False):
        block, bits = block_and_bits(h3(key, wide))
        word = self.blocks[block]
        return all((word >> b) & 1 for b in bits)

    def beats(self):
        return list(self.blocks)


# byte streams and beats

def bytes_to_beats(data):
    beats = []
    for start in range(0, max(len(data), 1), 32):
        chunk = data[start:start + 32]
        beats.append(int.from_bytes(bytes(chunk).ljust(32, b"\0"), "little"))
    return beats


def plain_bytes(values, wide):
    size = 8 if wide else 4
    out = bytearray()
    for v in values:
        out += (v & ((1 << (8 * size)) - 1)).to_bytes(size, "little")
    return out


def leb128(value, length=None):
    out = []
    while True:
        byte = value & 0x7F
        value >>= 7
        out.append(byte)
        if value == 0:
            break
    if length is not None:
        while len(out) < length:
            out.append(0)
    for i in range(len(out) - 1):
        out[i] |= 0x80
    return out


def rle_encode(codes, width, rng, options=None):
    """Encode codes in the RLE/bit-packed hybrid form.

    Returns the byte stream and the byte offsets and lengths of the run
    headers. Options: pad (share of headers written longer than needed),
    zero_runs (share of empty runs), overshoot (let the last repeated run
    claim more rows than are left), bitpack (share of bit-packed runs),
    stop (chance that a bit-packed run ends after a group), junk (bytes after
    the last run: True for 0 to 40, or an exact count).
    """
    opts = {"pad": 0.1, "zero_runs": 0.03, "overshoot": True, "bitpack": 0.5,
            "max_groups": 24, "junk": True, "stop": 0.08}
    if options:
        opts.update(options)
    code_bytes = (width + 7) // 8
    mask = (1 << width) - 1
    out = bytearray()
    headers = []

    def header(value):
        length = None
        minimal = len(leb128(value))
        if rng.random() < opts["pad"] and minimal < 5:
            length = rng.randint(minimal + 1, 5)
        headers.append((len(out), len(leb128(value, length))))
        out.extend(leb128(value, length))

    i = 0
    n = len(codes)
    while i < n:
        if rng.random() < opts["zero_runs"]:
            if rng.random() < 0.5:
                header(0)
                out.extend(rng.getrandbits(width).to_bytes(code_bytes, "little"))
            else:
                header(1)
        run = 1
        while i + run < n and codes[i + run] == codes[i]:
            run += 1
        if run >= 8 or (run > 1 and rng.random() > opts["bitpack"]):
            count = run
            if i + run == n and opts["overshoot"] and rng.random() < 0.5:
                count = run + rng.randint(1, 300)
            header(count << 1)
            out.extend((codes[i] & mask).to_bytes(code_bytes, "little"))
            i += run
            continue
        # bit-packed: take groups until a long repeat starts
        groups = 0
        j = i
        while j < n and groups < opts["max_groups"]:
            groups += 1
            j = min(n, j + 8)
            k = j
            rep = 1
            while k + rep < n and codes[k + rep] == codes[k]:
                rep += 1
            if rep >= 16 and rng.random() < 0.8:
                break
            if rng.random() < opts["stop"]:
                break
        header((groups << 1) | 1)
        packed = 0
        for g in range(groups * 8):
            if i + g < n:
                value = codes[i + g] & mask
            else:
                value = rng.getrandbits(width)
            packed |= value << (g * width)
        out.extend(packed.to_bytes(groups * width, "little"))
        i = min(n, i + groups * 8)
    if opts["junk"] is True:
        out.extend(bytes(rng.getrandbits(8) for _ in range(rng.randint(0, 40))))
    elif opts["junk"]:
        out.extend(bytes(rng.getrandbits(8) for _ in range(opts["junk"])))
    return out, headers


def rle_decode(data, width, row_count):
    """Decode a page; returns the codes and whether the page ran short."""
    code_bytes = (width + 7) // 8
    codes = []
    pos = 0
    n = len(data)

    def read_header():
        nonlocal pos
        value = 0
        shift = 0
        for _ in range(5):
            if pos >= n:
                return None
            byte = data[pos]
            pos += 1
            value |= (byte & 0x7F) << shift
            shift += 7
            if not byte & 0x80:
                return value
        return value

    while len(codes) < row_count:
        h = read_header()
        if h is None:
            break
        if h & 1:
            groups = h >> 1
            if pos + groups * width > n:
                avail = data[pos:]
                packed = int.from_bytes(bytes(avail), "little")
                whole = (len(avail) * 8) // width
                for g in range(min(whole, groups * 8)):
                    if len(codes) < row_count:
                        codes.append((packed >> (g * width)) & ((1 << width) - 1))
                pos = n
                break
            packed = int.from_bytes(bytes(data[pos:pos + groups * width]), "little")
            pos += groups * width
            for g in range(groups * 8):
                if len(codes) < row_count:
                    codes.append((packed >> (g * width)) & ((1 << width) - 1))
        else:
            count = h >> 1
            if pos + code_bytes > n:
                pos = n
                break
            value = int.from_bytes(bytes(data[pos:pos + code_bytes]), "little") & ((1 << width) - 1)
            pos += code_bytes
            take = min(count, row_count - len(codes))
            codes.extend([value] * take)
    short = len(codes) < row_count
    codes.extend([0] * (row_count - len(codes)))
    return codes, short


def rle_runs(data, width, row_count):
    """The runs of a whole RLE page, to choose where to cut it.

    Each run is a dict with the header's byte offset and length, whether it
    is bit-packed, the page row of its first code and its code count (cut to
    row_count), and the offset and length of its code bytes.
    """
    code_bytes = (width + 7) // 8
    runs = []
    pos = 0
    rows = 0
    while rows < row_count:
        start = pos
        value = 0
        for i in range(5):
            byte = data[pos]
            pos += 1
            value |= (byte & 0x7F) << (7 * i)
            if not byte & 0x80:
                break
        packed = bool(value & 1)
        size = (value >> 1) * width if packed else code_bytes
        count = (value >> 1) * 8 if packed else value >> 1
        count = min(count, row_count - rows)
        runs.append({"header": start, "header_len": pos - start, "packed": packed,
                     "row": rows, "rows": count, "data": pos, "data_len": size})
        pos += size
        rows += count
    return runs


# page records

class Record:
    """One page-index entry with its page, or raw page beats with no entry."""

    def __init__(self, encoding=0, first_row=0, row_count=1, width=0,
                 last=False, scan_id=0, data_kind=DATA_STORED, seed=0):
        self.encoding = encoding
        self.first_row = first_row
        self.row_count = row_count
        self.width = width
        self.last = last
        self.scan_id = scan_id
        self.data_kind = data_kind
        self.seed = seed
        self.cut_beats = None  # beats sent of a plain page cut short
        self.beats = []       # stored beats as (tdata, tuser, tlast)
        self.content = None   # decoded values: keys, codes or dictionary entries
        self.short = False
        self.page_id = 0
        self.answer = ANSWER_NONE

    @property
    def is_dictionary(self):
        return self.encoding in (ENC_DICT32, ENC_DICT64)

    @property
    def sent_rows(self):
        """Rows whose values a plain page carries before its tlast."""
        if self.cut_beats is None:
            return self.row_count
        slots = 4 if self.data_kind == DATA_PLAIN64 else 8
        return min(self.row_count, self.cut_beats * slots)

    def values(self):
        rows = range(self.first_row, self.first_row + self.sent_rows)
        zeros = [0] * (self.row_count - self.sent_rows)
        if self.data_kind == DATA_PLAIN32:
            return [mix32(r, self.seed) for r in rows] + zeros
        if self.data_kind == DATA_PLAIN64:
            return [mix64(r, self.seed) for r in rows] + zeros
        return self.content

    def set_bytes(self, data):
        words = bytes_to_beats(data)
        self.beats = []
        for i, w in enumerate(words):
            user = (self.scan_id << 1) | (1 if i == 0 else 0)
            self.beats.append((w, user, i == len(words) - 1))

    def entry(self):
        e = self.first_row & MASK32
        e |= (self.row_count & MASK32) << 32
        e |= (self.page_id & MASK32) << 64
        e |= (self.encoding & 7) << 96
        e |= (self.width - 1 if self.width else 0) << 99
        e |= (1 if self.last else 0) << 104
        e |= (self.scan_id & 15) << 105
        return e


def plain_page(first_row, row_count, wide, seed, scan_id, last=False):
    return Record(ENC_PLAIN64 if wide else ENC_PLAIN32, first_row, row_count,
                  last=last, scan_id=scan_id,
                  data_kind=DATA_PLAIN64 if wide else DATA_PLAIN32, seed=seed)


def cut_plain_page(first_row, row_count, wide, seed, scan_id, beats, last=False):
    """A procedural plain page whose tlast comes after the given number of beats."""
    rec = plain_page(first_row, row_count, wide, seed, scan_id, last=last)
    assert beats * (4 if wide else 8) < row_count
    rec.cut_beats = beats
    rec.short = True
    return rec


def stored_plain_page(first_row, values, wide, scan_id, last=False):
    rec = Record(ENC_PLAIN64 if wide else ENC_PLAIN32, first_row, len(values),
                 last=last, scan_id=scan_id)
    rec.content = list(values)
    rec.set_bytes(plain_bytes(values, wide))
    return rec


def dictionary_page(entries, wide, scan_id, last=False):
    rec = Record(ENC_DICT64 if wide else ENC_DICT32, 0, len(entries),
                 last=last, scan_id=scan_id)
    rec.content = list(entries)
    rec.set_bytes(plain_bytes(entries, wide))
    return rec


def rle_page(first_row, codes, width, scan_id, rng, last=False, options=None,
             truncate_at=None):
    rec = Record(ENC_RLE, first_row, len(codes), width=width, last=last,
                 scan_id=scan_id)
    data, headers = rle_encode(codes, width, rng, options)
    if callable(truncate_at):
        truncate_at = truncate_at(rle_runs(data, width, len(codes)))
    if truncate_at is not None:
        data = data[:truncate_at]

    # the page stream has no byte enables, so a page cut inside a beat reads zeros to the beat end
    decoded, short = rle_decode(data + bytes(-len(data) % 32), width, len(codes))
    if truncate_at is None:
        assert decoded == list(codes), "rle encoder self-check"
        assert not short
    rec.content = decoded
    rec.short = short
    rec.headers = headers
    rec.set_bytes(data)
    return rec


def raw_record(beats):
    rec = Record(data_kind=DATA_RAW)
    rec.beats = list(beats)
    return rec


# scan evaluation

class Scan:
    def __init__(self, scan_id, roles, rowpos, filter_index=0):
        self.scan_id = scan_id
        self.roles = list(roles)
        self.rowpos = rowpos
        self.filter_index = filter_index
        self.records = [[] for _ in range(4)]
        self.seeds = [0, 0, 0, 0]

    @property
    def config(self):
        word = 0
        for lane, role in enumerate(self.roles):
            word |= role << (2 * lane)
        word |= self.rowpos << 8
        word |= self.scan_id << 12
        return word

    @property
    def key_lane(self):
        return self.roles.index(ROLE_KEY)


class ScanResult:
    pass


def row_pages(records, scan_id, reserved=False):
    return [r for r in records
            if r.data_kind != DATA_RAW and r.scan_id == scan_id
            and not r.is_dictionary and (reserved or r.encoding <= ENC_RLE)]


def window_groups(first, count):
    """The fewest probe groups over rows first to first + count - 1, cut at window ends."""
    groups = 0
    end = first + count
    while first < end:
        stop = min(end, (first // WINDOW_ROWS + 1) * WINDOW_ROWS)
        groups += (stop - first + DECODE_ROWS - 1) // DECODE_ROWS
        first = stop
    return groups


def evaluate(scan, bloom):
    """Answers, selection bits, survivor streams and counters of one scan."""
    result = ScanResult()
    key = scan.key_lane
    key_pages = row_pages(scan.records[key], scan.scan_id, reserved=True)
    total = max(p.first_row + p.row_count for p in key_pages)
    result.total_rows = total
    windows = (total + WINDOW_ROWS - 1) // WINDOW_ROWS
    result.windows = windows
    error = False
    stale = False

    # key lane: pass table and selection bits
    sel = bytearray(total)
    covered = bytearray(total)
    pass_table = [None] * 256
    probes_min = 0
    probes_max = 0
    key_rows = 0
    for rec in scan.records[key]:
        if rec.data_kind == DATA_RAW:
            continue
        if rec.scan_id != scan.scan_id:
            rec.answer = ANSWER_NONE
            stale = True
            continue
        rec.answer = ANSWER_FETCH
        wide = rec.encoding in (ENC_PLAIN64, ENC_DICT64)
        if rec.is_dictionary:
            probed = min(rec.row_count, 256)
            for i in range(probed):
                pass_table[i] = bloom.test(rec.content[i], wide)
            probes_min += (probed + DECODE_ROWS - 1) // DECODE_ROWS
            probes_max += probed
            continue
        # a skipped page of the key lane passes every row
        if rec.encoding > ENC_RLE:
            rec.answer = ANSWER_SKIP
            for row in range(rec.first_row, rec.first_row + rec.row_count):
                assert not covered[row], "key pages overlap"
                covered[row] = 1
                sel[row] = 1
            probes_min += window_groups(rec.first_row, rec.row_count)
            probes_max += rec.row_count
            continue
        values = rec.values()
        for i, v in enumerate(values):
            row = rec.first_row + i
            assert not covered[row], "key pages overlap"
            covered[row] = 1
            if rec.encoding == ENC_RLE:
                if v >= 256:
                    bit = True
                else:
                    assert pass_table[v] is not None, "code without a dictionary entry"
                    bit = pass_table[v]
            else:
                bit = bloom.test(v, wide)
            sel[row] = 1 if bit else 0
        key_rows += rec.row_count
        probes_min += window_groups(rec.first_row, rec.row_count)
        probes_max += rec.row_count
    assert all(covered), "key pages leave a gap"
    result.sel = sel
    result.key_rows = key_rows
    result.probes_min = probes_min
    result.probes_max = probes_max

    # answers of every lane
    fetched = [0] * 4
    skipped = [0] * 4
    for lane in range(4):
        role = scan.roles[lane]
        for rec in scan.records[lane]:
            if rec.data_kind == DATA_RAW:
                continue
            if role == ROLE_IDLE:
                rec.answer = ANSWER_NONE
                continue
            if rec.scan_id != scan.scan_id:
                rec.answer = ANSWER_NONE
                stale = True
                continue
            if rec.encoding > ENC_RLE:
                rec.answer = ANSWER_SKIP
                error = True
            elif role == ROLE_KEY:
                rec.answer = ANSWER_FETCH
            elif rec.is_dictionary:
                rec.answer = ANSWER_SKIP
            else:
                rows = sel[rec.first_row:rec.first_row + rec.row_count]
                rec.answer = ANSWER_FETCH if any(rows) else ANSWER_SKIP
            if rec.answer == ANSWER_FETCH:
                fetched[lane] += 1
                if rec.short:
                    error = True
            else:
                skipped[lane] += 1
    result.fetched = fetched
    result.skipped = skipped

    # survivor values of each value lane, by row
    result.columns = [COLUMN_NONE] * 4
    result.zero_rows = [(0, 0)] * 4
    result.survivors = [[] for _ in range(4)]
    result.streams = [[] for _ in range(4)]
    survivor_rows = [r for r in range(total) if sel[r]]
    result.survivor_rows = survivor_rows
    for lane in range(4):
        if scan.roles[lane] != ROLE_VALUE:
            continue
        pages = row_pages(scan.records[lane], scan.scan_id)
        kinds = {p.encoding for p in pages}
        assert len(kinds) == 1, "one column type per lane"
        encoding = kinds.pop()
        column = {ENC_PLAIN32: COLUMN_PLAIN32, ENC_PLAIN64: COLUMN_PLAIN64,
                  ENC_RLE: COLUMN_CODES}[encoding]
        if any(p.data_kind == DATA_STORED for p in pages):
            # stored plain values go through the value list, which holds 32 bits
            assert column != COLUMN_PLAIN64
            column = COLUMN_CODES
        seen = bytearray(total)
        for p in pages:
            for row in range(p.first_row, p.first_row + p.row_count):
                assert not seen[row], "value pages overlap"
                seen[row] = 1
        for rec in scan.records[lane]:
            if rec.data_kind != DATA_RAW and rec.scan_id == scan.scan_id and rec.encoding > ENC_RLE:
                for row in range(rec.first_row, rec.first_row + rec.row_count):
                    assert not sel[row], "reserved page over a survivor"
                    seen[row] = 1
        assert all(seen), "value pages leave a gap"
        result.columns[lane] = column
        cuts = [p for p in pages if p.cut_beats is not None]
        assert len(cuts) <= 1, "one plain page cut short a lane"
        for p in cuts:
            result.zero_rows[lane] = (p.first_row + p.sent_rows, p.first_row + p.row_count)
        value_at = {}
        for p in pages:
            vals = p.values()
            for i in range(p.row_count):
                row = p.first_row + i
                if sel[row]:
                    value_at[row] = vals[i]
        result.survivors[lane] = [value_at[r] for r in survivor_rows]
        slots = 4 if column == COLUMN_PLAIN64 else 8
        slot_bits = 64 if column == COLUMN_PLAIN64 else 32
        result.streams[lane] = pack_windows(
            [(r, value_at[r]) for r in survivor_rows], windows, slots, slot_bits)
    if ROLE_VALUE in scan.roles and scan.roles[scan.rowpos] == ROLE_VALUE:
        result.rowpos = pack_windows(
            [(r, r % WINDOW_ROWS) for r in survivor_rows], windows, 8, 16)
    else:
        result.rowpos = []
    result.beats = [len(s) for s in result.streams]
    result.error = error
    result.stale = stale
    return result


def pack_windows(items, windows, slots, slot_bits):
    """Pack (row, value) items into beats of (data, keep, last), cut at windows."""
    beats = []
    slot_bytes = slot_bits // 8
    by_window = [[] for _ in range(windows)]
    for row, value in items:
        by_window[row // WINDOW_ROWS].append(value)
    for values in by_window:
        if not values:
            beats.append((0, 0, True))
            continue
        for start in range(0, len(values), slots):
            chunk = values[start:start + slots]
            data = 0
            for i, v in enumerate(chunk):
                data |= (v & ((1 << slot_bits) - 1)) << (i * slot_bits)
            keep = (1 << (len(chunk) * slot_bytes)) - 1
            beats.append((data, keep, start + slots >= len(values)))
    return beats
