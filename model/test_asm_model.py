import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asm_model as m


# INDEPENDENT COST TABLE

def cost_table(read_win, ref_win, L, M, F):
    """Edit distance of read[r..L-1] against ref[p..M-1], reference end free,
    the last F read bases free once the reference is used up."""
    big = 1 << 20
    cost = [[big] * (M + 1) for _ in range(L + 1)]
    for p in range(M + 1):
        cost[L][p] = 0
    for r in range(L - 1, -1, -1):
        cost[r][M] = max(0, L - F - r)
        for p in range(M - 1, -1, -1):
            diagonal = cost[r + 1][p + 1] + (0 if read_win[r] == ref_win[p] else 1)
            cost[r][p] = min(diagonal, cost[r + 1][p] + 1, cost[r][p + 1] + 1)
    return cost


def cost_at(cost, r, p, L, M):
    if r >= L:
        return 0
    return cost[r][min(p, M)]


# WINDOW CHECKS

def check_vectors(window, W):
    L, M, F = window["L"], window["M"], window["F"]
    cost = cost_table(window["read_win"], window["ref_win"], L, M, F)
    vectors = m.window_vectors(window["read_win"], window["ref_win"], L, M, F, W)
    for p in range(W + 1):
        for d in range(m.LEVELS):
            expected = 0
            for r in range(W):
                if cost_at(cost, r, p, L, M) <= d:
                    expected |= 1 << r
            assert vectors[p][d] == expected, (p, d)


def check_window(window, k, W):
    L, M, F, n = window["L"], window["M"], window["F"], window["n"]
    read_win, ref_win = window["read_win"], window["ref_win"]
    cost = cost_table(read_win, ref_win, L, M, F)

    # band words against the cost table
    for p, word in enumerate(window["words"]):
        costs = []
        for b in range(m.BAND):
            r = p + b - 8
            if r < 0:
                costs.append(m.LEVELS)
            elif r >= W:
                costs.append(0)
            else:
                costs.append(cost_at(cost, r, p, L, M))
        expected = 0
        for d in range(m.LEVELS):
            for b in range(m.BAND):
                if costs[b] <= d:
                    expected |= 1 << (16 * d + b)
        assert word == expected, p

    # start level
    best = cost[0][0]
    if best > k:
        assert window["d0"] is None and window["status"] == "unaligned"
        return
    assert window["d0"] == best

    # replay of the operations
    r = p = 0
    d = best
    for op in window["ops"]:
        sub_ok = d > 0 and p < M and cost_at(cost, r + 1, p + 1, L, M) <= d - 1
        ins_ok = d > 0 and r < L and cost_at(cost, r + 1, p, L, M) <= d - 1
        del_ok = d > 0 and p < M and cost_at(cost, r, p + 1, L, M) <= d - 1
        if p >= M:
            expected = m.INSERTION
        elif sub_ok:
            expected = m.SUBSTITUTION
        elif ins_ok:
            expected = m.INSERTION
        elif del_ok:
            expected = m.DELETION
        else:
            expected = m.MATCH
        assert op == expected, (r, p, d, op, expected)
        if op == m.MATCH:
            assert p < M and r < L and read_win[r] == ref_win[p], (r, p)
            r += 1
            p += 1
        elif op == m.SUBSTITUTION:
            assert p < M and r < L and read_win[r] != ref_win[p], (r, p)
            r += 1
            p += 1
            d -= 1
        elif op == m.INSERTION:
            assert r < L
            r += 1
            d -= 1
        else:
            assert p < M
            p += 1
            d -= 1
        assert d >= 0
        assert cost_at(cost, r, p, L, M) <= d, (r, p, d)
    assert (r, p, d) == (window["read_adv"], window["ref_adv"], window["d_end"])
    assert cost_at(cost, r, p, L, M) == d
    assert len(window["ops"]) <= n + 7
    if window["status"] == "ok":
        assert r == n
    else:
        assert window["status"] == "ref_end" and r < n and p >= M and d == 0


# JOB CHECKS

def check_job(read, ref, k, ctx, tag, W=64, vectors=False):
    job = m.run_job(read, ref, k, ctx, tag, W)
    records = m.unpack_records(job["beats"])
    assert records[-1]["kind"] == "summary"
    assert all(record["kind"] == "window" for record in records[:-1])
    summary = records[-1]
    assert summary["ctx"] == ctx and summary["tag"] == tag
    assert summary["status"] == job["status"]

    if not read or not ref:
        assert job["status"] == m.BAD_HEADER and len(records) == 1
        return job

    # window plan and chaining
    a = b = 0
    edits = 0
    sent = [window for window in job["windows"] if window["status"] != "unaligned"]
    for index, window in enumerate(job["windows"]):
        remaining = len(read) - a
        assert (window["a"], window["b"]) == (a, b)
        assert window["last"] == (remaining <= W - 17)
        assert window["L"] == (remaining if window["last"] else min(W, remaining))
        assert window["M"] == min(W, len(ref) - b) > 0
        assert window["F"] == (0 if window["last"] else k)
        assert window["n"] == (window["L"] if window["last"] else W - 24)
        assert window["read_win"] == read[a:a + window["L"]]
        assert window["ref_win"] == ref[b:b + window["M"]]
        check_window(window, k, W)
        if vectors:
            check_vectors(window, W)
        if window["status"] == "unaligned":
            assert index == len(job["windows"]) - 1
            break
        edits += window["d0"] - window["d_end"]
        a += window["read_adv"]
        b += window["ref_adv"]

    # records against the windows
    assert len(records) - 1 == len(sent) == summary["windows"]
    for record, window in zip(records, sent):
        assert record["ctx"] == ctx
        assert record["ops"] == window["ops"]
        assert record["last"] == (1 if window["last"] else 0)
    assert summary["edits"] == edits == job["edits"]
    assert summary["ref_span"] == b == job["ref_span"]
    assert a == job["read_bases"]

    # committed bases rebuilt from the operations
    rebuilt_read = []
    rebuilt_ref = []
    r = p = 0
    for window in sent:
        for op in window["ops"]:
            if op in (m.MATCH, m.SUBSTITUTION):
                rebuilt_read.append(read[r])
                rebuilt_ref.append(ref[p])
                r += 1
                p += 1
            elif op == m.INSERTION:
                rebuilt_read.append(read[r])
                r += 1
            else:
                rebuilt_ref.append(ref[p])
                p += 1
    assert rebuilt_read == read[:a] and rebuilt_ref == ref[:b]

    # ending
    last = job["windows"][-1] if job["windows"] else None
    if job["status"] == m.ALIGNED:
        assert last["last"] and last["status"] == "ok" and a == len(read)
    elif job["status"] == m.UNALIGNED:
        assert last["status"] == "unaligned"
    elif job["status"] == m.REF_END:
        assert (last is not None and last["status"] == "ref_end") or b == len(ref)
    else:
        raise AssertionError("unexpected status")
    return job


# GENERATORS

def random_bases(rng, count):
    return [rng.randrange(4) for _ in range(count)]


def other_base(rng, base):
    return (base + 1 + rng.randrange(3)) % 4


def apply_edits(rng, read, edits):
    """Reference built from the read: edits are (read position, kind)."""
    by_position = {}
    for position, kind in edits:
        by_position.setdefault(position, []).append(kind)
    ref = []
    for r, base in enumerate(read):
        kinds = by_position.get(r, [])
        for kind in kinds:
            if kind == m.DELETION:
                ref.append(rng.randrange(4))
        if m.INSERTION in kinds:
            continue
        if m.SUBSTITUTION in kinds:
            ref.append(other_base(rng, base))
        else:
            ref.append(base)
    return ref


def ops_count(job, op):
    return sum(window["ops"].count(op) for window in job["windows"] if window["d0"] is not None)


# DIRECTED CASES

def test_exact_matches():
    rng = random.Random(1)
    for length in (1, 2, 23, 40, 47, 48, 63, 64, 65, 100, 300, 1023):
        read = random_bases(rng, length)
        ref = (read + random_bases(rng, 10))[:m.MAX_LEN]
        job = check_job(read, ref, 7, 3, length, vectors=length < 100)
        assert job["status"] == m.ALIGNED and job["edits"] == 0


def test_single_edit_each_position():
    rng = random.Random(2)
    for W in (64, 48):
        for kind in (m.SUBSTITUTION, m.INSERTION, m.DELETION):
            for position in range(0, 90):
                read = random_bases(rng, 90)
                ref = apply_edits(rng, read, [(position, kind)]) + random_bases(rng, 12)
                job = check_job(read, ref, 7, 1, position, W)
                assert job["status"] == m.ALIGNED

                # an edit at the last read base can meet a matching base in the reference tail
                assert job["edits"] == 1 or (position == 89 and job["edits"] == 0)


def test_single_edit_each_band_offset():
    rng = random.Random(3)
    for run in range(0, 7):
        for run_kind in (m.INSERTION, m.DELETION):
            for kind in (m.SUBSTITUTION, m.INSERTION, m.DELETION):
                read = random_bases(rng, 70)
                edits = [(3 + i, run_kind) for i in range(run)] if run_kind == m.INSERTION else [(3, run_kind)] * run
                edits.append((20, kind))
                ref = apply_edits(rng, read, edits) + random_bases(rng, 12)
                job = check_job(read, ref, 7, 2, run, vectors=True)
                assert job["status"] == m.ALIGNED
                assert job["edits"] == run + 1


def test_runs_across_window_ends():
    rng = random.Random(4)
    for kind in (m.INSERTION, m.DELETION):
        for run in range(1, 8):
            for start in range(30, 90, 3):
                read = random_bases(rng, 150)
                if kind == m.INSERTION:
                    edits = [(start + i, kind) for i in range(run)]
                else:
                    edits = [(start, kind)] * run
                ref = apply_edits(rng, read, edits) + random_bases(rng, 12)
                job = check_job(read, ref, 7, 5, start)
                assert job["status"] == m.ALIGNED, (kind, run, start)
                assert job["edits"] == run


def test_edit_counts():
    rng = random.Random(5)
    for count in range(0, 9):
        for trial in range(20):
            read = random_bases(rng, 60)
            positions = sorted(rng.sample(range(2, 38), count))
            edits = [(position, rng.choice((m.SUBSTITUTION, m.INSERTION, m.DELETION))) for position in positions]
            ref = apply_edits(rng, read, edits) + random_bases(rng, 12)
            job = check_job(read, ref, 7, 6, count)
            if count <= 7:
                assert job["status"] == m.ALIGNED and job["edits"] <= count
            elif job["status"] == m.UNALIGNED:
                assert len(job["windows"]) == 1 and len(job["beats"]) == 1


def test_eight_substitutions_unaligned():
    rng = random.Random(6)
    read = random_bases(rng, 100)
    ref = apply_edits(rng, read, [(5 * i + 3, m.SUBSTITUTION) for i in range(8)]) + random_bases(rng, 10)
    job = check_job(read, ref, 7, 7, 8)
    assert job["status"] == m.UNALIGNED and job["windows"][0]["d0"] is None
    assert m.unpack_records(job["beats"])[0]["windows"] == 0
    for k in range(7):
        more = apply_edits(rng, read, [(5 * i + 3, m.SUBSTITUTION) for i in range(k + 1)]) + random_bases(rng, 10)
        job = check_job(read, more, k, 7, k)
        assert job["status"] == m.UNALIGNED
        job = check_job(read, more, 7, 7, k)
        assert job["status"] == m.ALIGNED and job["edits"] == k + 1


def boundary_lengths(W):
    commit = W - 24
    last = W - 17
    lengths = {1, 2, W - 25, W - 24, W - 23, W - 18, W - 17, W - 16, W - 1, W, W + 1}
    for ordinary in range(1, 4):
        for delta in (-1, 0, 1):
            lengths.add(ordinary * commit + last + delta)
    lengths.add(2 * W - 41)
    lengths.add(2 * W - 42)
    lengths.add(2 * W - 40)
    return sorted(length for length in lengths if 1 <= length <= m.MAX_LEN)


def last_window_start(length, W):
    a = 0
    while length - a > W - 17:
        a += W - 24
    return a


def test_boundaries_with_deletions_in_last_window():
    rng = random.Random(7)
    for W in (64, 56, 48):
        for length in boundary_lengths(W):
            start = last_window_start(length, W)
            for trial in range(3):
                read = random_bases(rng, length)
                position = rng.randrange(start, max(start + 1, length - 15))
                run = other_base(rng, read[position])
                ref = read[:position] + [run] * 7 + read[position:] + random_bases(rng, 20)
                job = check_job(read, ref, 7, 9, length, W, vectors=trial == 0)
                assert job["status"] == m.ALIGNED, (W, length, position)
                last = job["windows"][-1]
                assert last["last"] and last["L"] == length - start <= W - 17

                # near the read end the inserted reference bases can stand in for read bases
                assert job["edits"] == 7 or (length - position < 16 and job["edits"] < 7)
                assert len(last["ops"]) <= W - 10


def test_reference_ends_inside_window():
    rng = random.Random(8)
    ref = random_bases(rng, 19)
    extra = other_base(rng, ref[18])
    read = ref + [extra]
    job = check_job(read, ref, 7, 4, 20, vectors=True)
    assert job["status"] == m.ALIGNED
    assert job["windows"][0]["ops"] == [m.MATCH] * 19 + [m.INSERTION]
    assert job["windows"][0]["M"] == 19

    # a longer overhang costs one insertion a base
    for overhang in range(1, 9):
        read = ref + random_bases(rng, overhang)
        job = check_job(read, ref, 7, 4, overhang)
        if overhang <= 7:
            assert job["status"] == m.ALIGNED and job["edits"] <= overhang
        else:
            assert job["status"] == m.UNALIGNED


def test_reference_used_up_between_windows():
    rng = random.Random(9)
    read = random_bases(rng, 88)
    ref = apply_edits(rng, read[:80], [(50, m.SUBSTITUTION)])
    job = check_job(read, ref, 7, 10, 88, vectors=True)
    assert job["status"] == m.REF_END
    assert [window["n"] for window in job["windows"]] == [40, 40]
    assert job["ref_span"] == 80 and job["edits"] == 1


def test_bad_header():
    for read, ref in (([], [1, 2]), ([1, 2], []), ([], [])):
        job = check_job(read, ref, 7, 31, 0xBEEF)
        assert job["beats"] == m.pack_summary(31, m.BAD_HEADER, 0xBEEF, 0, 0, 0)


def test_unused_levels_follow_k():
    rng = random.Random(10)
    read = random_bases(rng, 70)
    ref = apply_edits(rng, read, [(10, m.SUBSTITUTION), (20, m.INSERTION), (30, m.DELETION)]) + random_bases(rng, 8)
    for k in range(8):
        job = check_job(read, ref, k, 0, k)
        assert job["status"] == (m.ALIGNED if k >= 3 else m.UNALIGNED)


def test_record_packing():
    ops = [i % 4 for i in range(57)]
    beats = m.pack_window_record(17, ops, True)
    assert len(beats) == 2 and beats[0][1] == 0 and beats[1][1] == 1
    assert beats[0][0] >> 62 == 1
    assert (beats[0][0] >> 57) & 31 == 17 and (beats[0][0] >> 51) & 63 == 57 and (beats[0][0] >> 50) & 1
    field = (beats[0][0] & ((1 << 50) - 1)) | (beats[1][0] << 50)
    assert all((field >> (2 * i)) & 3 == ops[i] for i in range(57))
    assert beats[1][0] < 1 << 64
    record = m.unpack_records(beats)[0]
    assert record["ops"] == ops and record["last"] == 1
    short = m.pack_window_record(2, [1, 2, 3], False)
    assert short[1][0] == 0 and short[0][0] & ((1 << 50) - 1) == 0b111001

    beat = m.pack_summary(5, m.REF_END, 0x1234, 9, 700, 3)[0][0]
    assert beat == (2 << 62) | (5 << 57) | (2 << 54) | (0x1234 << 38) | (9 << 27) | (700 << 16) | 3
    summary = m.unpack_records([(beat, 1)])[0]
    assert (summary["status"], summary["tag"], summary["edits"], summary["ref_span"], summary["windows"]) == (2, 0x1234, 9, 700, 3)

    assert m.pack_header(0xABCD, 1023, 5) == 0xABCD | (1023 << 16) | (5 << 32)
    assert m.pack_bases([3] * 65) == [(1 << 128) - 1, 3]


def test_band_word_layout():
    rng = random.Random(11)
    read = random_bases(rng, 64)
    ref = read[:]
    words = m.window_words(read, ref, 64, 64, 7, 64)
    # an exact match sets the diagonal bit of level 0 at every position
    assert all((word >> 8) & 1 for word in words)
    # bits below read position 0 are 0 and bits past W-1 are 1
    assert words[0] & 0xFF == 0
    assert (words[63] >> 9) & 0x7F == 0x7F


# RANDOM JOBS

def test_random_jobs():
    rng = random.Random(2027)
    for trial in range(250):
        W = rng.choice(range(48, 65, 2))
        k = rng.randrange(8)
        length = rng.choice((rng.randrange(1, 120), rng.randrange(1, 400), rng.randrange(1, 1024)))
        read = random_bases(rng, length)
        if rng.random() < 0.1:
            ref = random_bases(rng, rng.randrange(1, 300))
        else:
            rate = rng.choice((0.0, 0.01, 0.03, 0.08))
            edits = [(r, rng.choice((m.SUBSTITUTION, m.INSERTION, m.DELETION))) for r in range(length) if rng.random() < rate]
            ref = apply_edits(rng, read, edits) + random_bases(rng, rng.randrange(0, 30))
            ref = ref[:m.MAX_LEN]
            if not ref:
                ref = [0]
        check_job(read, ref, k, rng.randrange(32), rng.randrange(1 << 16), W, vectors=trial % 25 == 0)


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, repr(error))
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
