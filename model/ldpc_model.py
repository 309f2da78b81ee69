"""Bit-exact reference model of the ldpc_decoder block (GF(16) soft-reliability majority-logic decoding)."""

import random

POLY = 0b10011
ROWS, COLUMNS, SIZE = 4, 32, 64
SYMBOLS = COLUMNS * SIZE
CHECKS = ROWS * SIZE
BEAT_SYMBOLS = 8
BEATS = SYMBOLS // BEAT_SYMBOLS
ENTRY_MAX = 63


# GF(16) arithmetic
def gf_mul(a, b):
    product = 0
    for i in range(4):
        if b >> i & 1:
            product ^= a << i
    for i in (6, 5, 4):
        if product >> i & 1:
            product ^= POLY << (i - 4)
    return product


MUL = [[gf_mul(a, b) for b in range(16)] for a in range(16)]
INV = [0] + [next(b for b in range(1, 16) if MUL[a][b] == 1) for a in range(1, 16)]


# base matrix
SHIFT = [[((r + 1) * c + 11 * r) % SIZE for c in range(COLUMNS)] for r in range(ROWS)]
H = [
    [5, 8, 9, 7, 12, 9, 11, 11, 14, 6, 12, 4, 6, 14, 15, 1, 13, 15, 2, 10, 14, 1, 3, 2, 11, 12, 4, 15, 14, 14, 15, 4],
    [14, 4, 10, 7, 11, 15, 12, 5, 8, 14, 8, 10, 2, 2, 3, 8, 4, 1, 9, 10, 12, 10, 10, 6, 7, 6, 4, 4, 10, 3, 15, 7],
    [2, 2, 15, 2, 1, 3, 9, 3, 12, 2, 11, 11, 9, 11, 15, 4, 1, 9, 5, 9, 15, 8, 2, 1, 8, 1, 1, 9, 8, 1, 11, 1],
    [12, 12, 13, 14, 14, 3, 7, 5, 11, 6, 13, 4, 11, 2, 9, 15, 7, 11, 14, 9, 9, 2, 6, 14, 5, 13, 5, 4, 13, 14, 13, 3],
]
HINV = [[INV[h] for h in row] for row in H]


def check_of(r, n, shift=SHIFT):
    c, t = divmod(n, SIZE)
    return r * SIZE + (t + shift[r][c]) % SIZE


def build_graph(shift=SHIFT, coef=H):
    """Per check the (symbol, h) pairs, per symbol the (check, hinv) pairs in row order."""
    check_members = [[] for _ in range(CHECKS)]
    symbol_checks = [[] for _ in range(SYMBOLS)]
    for n in range(SYMBOLS):
        c = n // SIZE
        for r in range(ROWS):
            check = check_of(r, n, shift)
            check_members[check].append((n, coef[r][c]))
            symbol_checks[n].append((check, INV[coef[r][c]]))
    return check_members, symbol_checks


CHECK_MEMBERS, SYMBOL_CHECKS = build_graph()


# bit-sliced rows for elimination: plane k holds bit k of every symbol
def to_planes(symbols):
    planes = [0, 0, 0, 0]
    for n, value in enumerate(symbols):
        for k in range(4):
            if value >> k & 1:
                planes[k] |= 1 << n
    return planes


def plane_get(planes, n):
    return sum((planes[k] >> n & 1) << k for k in range(4))


def plane_scale(planes, factor):
    result = [0, 0, 0, 0]
    current = list(planes)
    for i in range(4):
        if factor >> i & 1:
            result = [a ^ b for a, b in zip(result, current)]
        p0, p1, p2, p3 = current
        current = [p3, p0 ^ p3, p1, p2]
    return result


def plane_dot(a, b):
    """GF(16) inner product of two bit-sliced vectors."""
    terms = [0] * 7
    for i in range(4):
        for j in range(4):
            terms[i + j] ^= a[i] & b[j]
    # x^4 = x + 1, x^5 = x^2 + x, x^6 = x^3 + x^2
    terms[0] ^= terms[4]
    terms[1] ^= terms[4] ^ terms[5]
    terms[2] ^= terms[5] ^ terms[6]
    terms[3] ^= terms[6]
    return sum((bin(terms[k]).count("1") & 1) << k for k in range(4))


def parity_check_rows(shift=SHIFT, coef=H):
    members, _ = build_graph(shift, coef)
    rows = []
    for check in range(CHECKS):
        symbols = [0] * SYMBOLS
        for n, h in members[check]:
            symbols[n] ^= h
        rows.append(to_planes(symbols))
    return rows


def row_reduce(rows):
    """Reduced row echelon form, scanning columns from the last symbol down. Returns (rows, pivots)."""
    rows = [list(row) for row in rows]
    pivots = []
    for n in range(SYMBOLS - 1, -1, -1):
        rank = len(pivots)
        if rank == len(rows):
            break
        found = next((i for i in range(rank, len(rows)) if plane_get(rows[i], n)), None)
        if found is None:
            continue
        rows[rank], rows[found] = rows[found], rows[rank]
        rows[rank] = plane_scale(rows[rank], INV[plane_get(rows[rank], n)])
        for i in range(len(rows)):
            factor = plane_get(rows[i], n) if i != rank else 0
            if factor:
                scaled = plane_scale(rows[rank], factor)
                rows[i] = [a ^ b for a, b in zip(rows[i], scaled)]
        pivots.append(n)
    return rows[:len(pivots)], pivots


def rank(shift=SHIFT, coef=H):
    return len(row_reduce(parity_check_rows(shift, coef))[1])


# systematic encoder
_encoder = None


def encoder_tables():
    global _encoder
    if _encoder is None:
        _encoder = row_reduce(parity_check_rows())
    return _encoder


def encode(rng):
    """Random codeword: information symbols at the non-pivot positions, parity solved from the reduced rows."""
    rows, pivots = encoder_tables()
    pivot_set = set(pivots)
    symbols = [0 if n in pivot_set else rng.randrange(16) for n in range(SYMBOLS)]
    information = to_planes(symbols)
    for row, n in zip(rows, pivots):
        symbols[n] = plane_dot(row, information)
    return symbols


def syndromes(symbols, members=CHECK_MEMBERS):
    result = []
    for check in members:
        s = 0
        for n, h in check:
            s ^= MUL[h][symbols[n]]
        result.append(s)
    return result


# soft reads: one 12-bit field per symbol, read k in bits 3k+2:3k (sign, magnitude)
def pack_field(reads):
    return sum((sign << 2 | magnitude) << 3 * k for k, (sign, magnitude) in enumerate(reads))


def unpack_field(field):
    return [(field >> 3 * k + 2 & 1, field >> 3 * k & 3) for k in range(4)]


def pack_beats(values, width):
    return [sum(values[BEAT_SYMBOLS * b + i] << width * i for i in range(BEAT_SYMBOLS)) for b in range(BEATS)]


def unpack_beats(beats, width):
    mask = (1 << width) - 1
    return [beats[n // BEAT_SYMBOLS] >> width * (n % BEAT_SYMBOLS) & mask for n in range(SYMBOLS)]


RIGHT_MAGNITUDE = (1, 2, 3, 4)
WRONG_MAGNITUDE = (4, 3, 2, 1)


def noisy_reads(symbols, rng, flip, right=RIGHT_MAGNITUDE, wrong=WRONG_MAGNITUDE):
    """Each bit read flips with probability flip; magnitudes come from the right or wrong weight table."""
    fields = []
    for value in symbols:
        reads = []
        for k in range(4):
            flipped = rng.random() < flip
            weights = wrong if flipped else right
            magnitude = rng.choices(range(4), weights)[0]
            reads.append(((value >> k & 1) ^ flipped, magnitude))
        fields.append(pack_field(reads))
    return fields


def clean_reads(symbols, magnitude=3):
    return [pack_field([(value >> k & 1, magnitude) for k in range(4)]) for value in symbols]


# decoder
def initial_vector(field):
    reads = unpack_field(field)
    return [3 * sum(m + 1 for k, (sign, m) in enumerate(reads) if (v >> k & 1) == sign) for v in range(16)]


def argmax(vector):
    return vector.index(max(vector))


def check_state(hard, vectors, members=CHECK_MEMBERS):
    tops = [max(vector) >> 3 for vector in vectors]
    syndrome, weight = [], []
    for check in members:
        s = 0
        for n, h in check:
            s ^= MUL[h][hard[n]]
        syndrome.append(s)
        weight.append(min(tops[n] for n, _ in check))
    return syndrome, weight


def update_pass(vectors, hard, syndrome, weight, ties_to_higher=False):
    """One flooding pass. Returns new vectors, hard symbols, clipped entry updates and argmax ties.

    ties_to_higher breaks ties the wrong way. The generator uses it to pick tie-sensitive vectors.
    """
    new_vectors, new_hard = [], []
    clipped = ties = 0
    for n in range(SYMBOLS):
        added = [0] * 16
        for check, hinv in SYMBOL_CHECKS[n]:
            added[hard[n] ^ MUL[hinv][syndrome[check]]] += weight[check]
        vector = []
        for entry, extra in zip(vectors[n], added):
            if entry + extra > ENTRY_MAX:
                clipped += 1
            vector.append(min(ENTRY_MAX, entry + extra))
        best = max(vector)
        if vector.count(best) > 1:
            ties += 1
        new_vectors.append(vector)
        if ties_to_higher:
            new_hard.append(15 - vector[::-1].index(best))
        else:
            new_hard.append(vector.index(best))
    return new_vectors, new_hard, clipped, ties


def snapshot(syndrome, weight, hard, vectors, clipped=0, ties=0):
    return {"syndrome": syndrome, "weight": weight, "hard": list(hard),
            "vectors": [list(v) for v in vectors], "clipped": clipped, "ties": ties}


def stored_limit(limit):
    limit &= 15
    return limit or 1


def decode(soft_beats, limit=8, ties_to_higher=False):
    """Decode one codeword of 256 soft-read beats.

    Returns (decoded_beats, status, trace). decoded_beats holds dec_data per beat, status bits 13:0
    (first and last are added per beat by stream_words), trace one snapshot per pass starting with
    the initialization pass.
    """
    limit = stored_limit(limit)
    fields = unpack_beats(soft_beats, 12)

    vectors = [initial_vector(field) for field in fields]
    hard = [argmax(vector) for vector in vectors]
    syndrome, weight = check_state(hard, vectors)
    trace = [snapshot(syndrome, weight, hard, vectors)]

    passes = 0
    while any(syndrome) and passes < limit:
        vectors, hard, clipped, ties = update_pass(vectors, hard, syndrome, weight, ties_to_higher)
        passes += 1
        syndrome, weight = check_state(hard, vectors)
        trace.append(snapshot(syndrome, weight, hard, vectors, clipped, ties))

    unsatisfied = sum(1 for s in syndrome if s)
    status = passes | (unsatisfied == 0) << 4 | unsatisfied << 5
    return pack_beats(hard, 4), status, trace


def stream_words(decoded_beats, status):
    """{dec_status, dec_data} per beat with the first and last flags."""
    words = []
    for b, data in enumerate(decoded_beats):
        flags = (b == 0) << 14 | (b == BEATS - 1) << 15
        words.append((status | flags) << 32 | data)
    return words


def status_fields(status):
    return {"passes": status & 15, "satisfied": status >> 4 & 1, "unsatisfied": status >> 5 & 511,
            "first": status >> 14 & 1, "last": status >> 15 & 1}


def memory_word(vectors, hard, pair, address):
    """Word of memory pair m at address 8c+a: symbol 64c+8a+m in half 0, 64c+8a+4+m in half 1."""
    word = 0
    for half in range(2):
        n = BEAT_SYMBOLS * address + pair + 4 * half
        lane = sum(e << 6 * v for v, e in enumerate(vectors[n])) | hard[n] << 96
        word |= lane << 100 * half
    return word


def random_codeword(seed):
    return encode(random.Random(seed))
