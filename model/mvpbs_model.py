N = 2048
SEGMENT = 256
SEGMENTS = 8
TAPS = 8
BEATS = 514
MASK = (1 << 64) - 1
ROUND_HALF = 1 << 47
ROUND_KEEP = MASK ^ ((1 << 48) - 1)


def weights(factor):
    result = []
    for j in range(TAPS):
        code = (factor >> (4 * j)) & 0xF
        result.append(code - 16 if code & 0x8 else code)
    return result


def factor_word(taps):
    word = 0
    for j, w in enumerate(taps):
        if not -8 <= w <= 7:
            raise ValueError("weight out of range: %d" % w)
        word |= (w & 0xF) << (4 * j)
    return word


def product(a, taps):
    c = [0] * N
    for p in range(N):
        s, o = divmod(p, SEGMENT)
        total = 0
        for j, w in enumerate(taps):
            term = w * a[SEGMENT * ((s - j) % SEGMENTS) + o]
            total += term if j <= s else -term
        c[p] = total & MASK
    return c


def extract(c):
    return [c[0]] + [(-c[N - i]) & MASK for i in range(1, N)]


def body(b, taps):
    total = taps[0] * b[0]
    for j in range(1, TAPS):
        total -= taps[j] * b[N - SEGMENT * j]
    return total & MASK


def round_top(x):
    return (x + ROUND_HALF) & ROUND_KEEP


def ingress_beats(a, b):
    beats = [[b[SEGMENT * k] for k in range(4)],
             [b[SEGMENT * (4 + k)] for k in range(4)]]
    for m in range(BEATS - 2):
        beats.append([a[SEGMENT * (2 * k + m % 2) + m // 2] for k in range(4)])
    return beats


def result_beats(a, b, factors, tables_per_pass=1, rounding=False):
    if tables_per_pass not in (1, 2):
        raise ValueError("tables_per_pass must be 1 or 2")
    taps = [weights(f) for f in factors]
    masks = [extract(product(a, t)) for t in taps]
    bodies = [body(b, t) for t in taps]

    def delivered(t, p):
        x = masks[t][(N - p) % N]
        return round_top(x) if rounding else x

    passes = 4 // tables_per_pass
    streams = [[] for _ in range(4)]
    for k in range(4):
        for q in range(passes):
            tables = [tables_per_pass * q + u for u in range(tables_per_pass)]
            for o in range(SEGMENT):
                words = [0, 0, 0, 0]
                for u, t in enumerate(tables):
                    words[2 * u] = delivered(t, SEGMENT * 2 * k + o)
                    words[2 * u + 1] = delivered(t, SEGMENT * (2 * k + 1) + o)
                if tables_per_pass == 1 and k == 0 and o == SEGMENT - 1:
                    words[2] = bodies[q]
                last = tables_per_pass == 1 and q == passes - 1 and o == SEGMENT - 1
                streams[k].append((words, last))
            if tables_per_pass == 2:
                words = [0, 0, 0, 0]
                if k == 0:
                    words[0] = bodies[tables[0]]
                    words[2] = bodies[tables[1]]
                streams[k].append((words, q == passes - 1))
    return streams
