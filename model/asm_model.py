LEVELS = 8
BAND = 16
MAX_LEN = 1023
MAX_OPS = 57

MATCH = 0
SUBSTITUTION = 1
INSERTION = 2
DELETION = 3

ALIGNED = 0
UNALIGNED = 1
REF_END = 2
BAD_HEADER = 3
ABORTED = 4

KIND_HEADER = 0
KIND_READ = 1
KIND_REFERENCE = 2


def commit_bases(W=64):
    return W - 24


def last_window_max(W=64):
    return W - 17


# RECURRENCE

def _ones_from(start, W):
    mask = (1 << W) - 1
    if start <= 0:
        return mask
    if start >= W:
        return 0
    return mask & ~((1 << start) - 1)


def window_vectors(read_win, ref_win, L, M, F, W=64):
    """R[p][d] for p = 0..W, each a W-bit int."""
    if W % 2 or not 48 <= W <= 64:
        raise ValueError("W must be even, 48..64")
    if not 0 <= L <= W or not 0 <= M <= W:
        raise ValueError("window sizes out of range")
    top = 1 << (W - 1)
    tail = _ones_from(L, W)
    init = [_ones_from(L - F - d, W) for d in range(LEVELS)]

    pattern = [0, 0, 0, 0]
    for r in range(L):
        pattern[read_win[r]] |= 1 << r

    def sh(x):
        return (x >> 1) | top

    vectors = [None] * (W + 1)
    for p in range(W, -1, -1):
        if p >= M:
            vectors[p] = list(init)
            continue
        after = vectors[p + 1]
        select = pattern[ref_win[p]]
        here = [0] * LEVELS
        here[0] = (sh(after[0]) & select) | tail
        for d in range(1, LEVELS):
            here[d] = ((sh(after[d]) & select)
                       | sh(after[d - 1])
                       | sh(here[d - 1])
                       | after[d - 1]
                       | tail)
        vectors[p] = here
    return vectors


def band_word(levels, p, W=64):
    # Band bit b is read position p + b - 8. Positions below 0 read 0, from W on they read 1.
    low = p - 8
    past_end = ((1 << BAND) - 1) & ~((1 << max(0, W - low)) - 1)
    word = 0
    for d in range(LEVELS):
        if low >= 0:
            chunk = levels[d] >> low
        else:
            chunk = levels[d] << -low
        chunk = (chunk & ((1 << BAND) - 1)) | past_end
        word |= chunk << (BAND * d)
    return word


def window_words(read_win, ref_win, L, M, F, W=64):
    vectors = window_vectors(read_win, ref_win, L, M, F, W)
    return [band_word(vectors[p], p, W) for p in range(W)]


# TRACEBACK

def _band_bit(word, d, b):
    # Bits outside the band (b = -1 or 16) read 0.
    if b < 0 or b >= BAND:
        return 0
    return (word >> (BAND * d + b)) & 1


def traceback(words, k, L, M, n):
    W = len(words)
    if not 0 <= k < LEVELS:
        raise ValueError("k must be 0..7")

    d0 = None
    for d in range(k + 1):
        if _band_bit(words[0], d, 8):
            d0 = d
            break
    if d0 is None:
        return dict(ops=[], d0=None, d_end=0, read_adv=0, ref_adv=0,
                    status="unaligned")

    def word(p):
        if p >= W:
            raise AssertionError("traceback reads word %d outside the window" % p)
        return words[p]

    r = 0
    p = 0
    d = d0
    ops = []
    status = "ok"
    while True:
        o = r - p
        if r == n:
            break
        if r > L:
            raise AssertionError("traceback passed the read end")
        if p >= M:
            if d > 0 and _band_bit(word(p), d - 1, o + 9):
                ops.append(INSERTION)
                r += 1
                d -= 1
                continue
            status = "ref_end"
            break
        if d > 0 and _band_bit(word(p + 1), d - 1, o + 8):
            ops.append(SUBSTITUTION)
            r += 1
            p += 1
            d -= 1
        elif d > 0 and _band_bit(word(p), d - 1, o + 9):
            ops.append(INSERTION)
            r += 1
            d -= 1
        elif d > 0 and _band_bit(word(p + 1), d - 1, o + 7):
            ops.append(DELETION)
            p += 1
            d -= 1
        else:
            ops.append(MATCH)
            r += 1
            p += 1
    return dict(ops=ops, d0=d0, d_end=d, read_adv=r, ref_adv=p, status=status)


# RECORDS

def pack_window_record(ctx, ops, last):
    if len(ops) > MAX_OPS:
        raise ValueError("too many operations for one record")
    field = 0
    for i, op in enumerate(ops):
        field |= (op & 3) << (2 * i)
    beat0 = ((1 << 62) | ((ctx & 0x1F) << 57) | (len(ops) << 51)
             | ((1 if last else 0) << 50) | (field & ((1 << 50) - 1)))
    beat1 = field >> 50
    return [(beat0, 0), (beat1, 1)]


def pack_summary(ctx, status, tag, edits, ref_span, windows):
    for value, bits in ((status, 3), (tag, 16), (edits, 11), (ref_span, 11), (windows, 16)):
        if not 0 <= value < (1 << bits):
            raise ValueError("summary field out of range")
    beat = ((2 << 62) | ((ctx & 0x1F) << 57) | (status << 54) | (tag << 38)
            | (edits << 27) | (ref_span << 16) | windows)
    return [(beat, 1)]


def unpack_records(beats):
    """Split a beat stream into records: dicts of kind 'window' or 'summary'."""
    records = []
    i = 0
    while i < len(beats):
        data, last = beats[i]
        kind = data >> 62
        ctx = (data >> 57) & 0x1F
        if kind == 1:
            if last or i + 1 >= len(beats) or not beats[i + 1][1]:
                raise ValueError("window record without its second beat")
            count = (data >> 51) & 0x3F
            field = (data & ((1 << 50) - 1)) | (beats[i + 1][0] << 50)
            ops = [(field >> (2 * j)) & 3 for j in range(count)]
            if field >> (2 * count):
                raise ValueError("unused operation slots not zero")
            records.append(dict(kind="window", ctx=ctx, ops=ops, last=(data >> 50) & 1))
            i += 2
        elif kind == 2:
            if not last:
                raise ValueError("summary record without edit_last")
            records.append(dict(kind="summary", ctx=ctx, status=(data >> 54) & 7,
                                tag=(data >> 38) & 0xFFFF, edits=(data >> 27) & 0x7FF,
                                ref_span=(data >> 16) & 0x7FF, windows=data & 0xFFFF))
            i += 1
        else:
            raise ValueError("unknown record kind %d" % kind)
    return records


# READ LINK BEATS

def pack_header(tag, read_len, ref_len):
    return (tag & 0xFFFF) | ((read_len & 0x3FF) << 16) | ((ref_len & 0x3FF) << 32)


def pack_bases(bases):
    """128-bit beats of 64 bases each, base i at [2i+1:2i], last beat padded with 0."""
    beats = []
    for start in range(0, len(bases), 64):
        data = 0
        for i, base in enumerate(bases[start:start + 64]):
            data |= (base & 3) << (2 * i)
        beats.append(data)
    return beats


# JOBS

def plan_window(read_len, ref_len, a, b, k, W=64):
    """Window of a pair at read offset a and reference offset b, or None when the reference is used up."""
    remaining = read_len - a
    last = remaining <= last_window_max(W)
    L = remaining if last else min(W, remaining)
    M = min(W, ref_len - b)
    if M == 0:
        return None
    F = 0 if last else k
    n = L if last else commit_bases(W)
    return dict(a=a, b=b, L=L, M=M, F=F, n=n, last=last)


def run_job(read, ref, k, ctx, tag, W=64):
    read_len = len(read)
    ref_len = len(ref)
    if read_len > MAX_LEN or ref_len > MAX_LEN:
        raise ValueError("read or reference longer than 1023 bases")
    if not 0 <= k < LEVELS:
        raise ValueError("k must be 0..7")

    beats = []
    windows = []
    edits = 0
    span = 0
    bases = 0

    if read_len == 0 or ref_len == 0:
        beats += pack_summary(ctx, BAD_HEADER, tag, 0, 0, 0)
        return dict(beats=beats, windows=windows, status=BAD_HEADER,
                    edits=0, ref_span=0, read_bases=0)

    a = 0
    b = 0
    while True:
        plan = plan_window(read_len, ref_len, a, b, k, W)
        if plan is None:
            status = REF_END
            break
        read_win = read[a:a + plan["L"]]
        ref_win = ref[b:b + plan["M"]]
        words = window_words(read_win, ref_win, plan["L"], plan["M"], plan["F"], W)
        result = traceback(words, k, plan["L"], plan["M"], plan["n"])
        window = dict(plan, words=words, read_win=read_win, ref_win=ref_win, **result)
        windows.append(window)
        if result["status"] == "unaligned":
            status = UNALIGNED
            break

        beats += pack_window_record(ctx, result["ops"], plan["last"])
        edits += result["d0"] - result["d_end"]
        span += result["ref_adv"]
        bases += result["read_adv"]
        a += result["read_adv"]
        b += result["ref_adv"]
        if result["status"] == "ref_end":
            status = REF_END
            break
        if plan["last"]:
            status = ALIGNED
            break

    sent = sum(1 for window in windows if window["status"] != "unaligned")
    beats += pack_summary(ctx, status, tag, edits, span, sent)
    return dict(beats=beats, windows=windows, status=status,
                edits=edits, ref_span=span, read_bases=bases)
