from exp2_table import exp2_tables

# FORMATS

NAN = "nan"
POS_INF = "+inf"
NEG_INF = "-inf"
ZERO = (0, 0)

FP32 = (24, 0x7FC00000, 0x7F800000, 31)  # precision, NaN, +inf, sign bit
BF16 = (8, 0x7FC0, 0x7F80, 15)

BLOCK_ROWS = 16
HEAD_DIM = 64
TILES = 8
TILE_ELEMS = 8
BAND_BLOCKS = 8

# Exact path of the dot unit: the exponent sums of two nonzero products of a
# finite slice differ by more than WINDOW_BITS.
WINDOW_BITS = 64


def encode(n, e, fmt):
    precision, nan, inf, sign_bit = fmt
    if n == 0:
        return 0
    sign = 0
    if n < 0:
        sign = 1
        n = -n
    width = n.bit_length()
    if width > precision:
        shift = width - precision
        q = n >> shift
        rest = n - (q << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and q & 1):
            q += 1
            if q >> precision:
                q >>= 1
                shift += 1
        e += shift
    else:
        q = n << (precision - width)
        e -= precision - width
    exponent = e + precision - 1
    if exponent < -126:
        return 0
    if exponent > 127:
        return inf | (sign << sign_bit)
    return (sign << sign_bit) | ((exponent + 127) << (precision - 1)) | (q - (1 << (precision - 1)))


def decode32(bits):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return NAN
        return NEG_INF if bits >> 31 else POS_INF
    if exponent == 0:
        return ZERO
    n = fraction | 0x800000
    if bits >> 31:
        n = -n
    return (n, exponent - 150)


def decode16(bits):
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0xFF:
        if fraction:
            return NAN
        return NEG_INF if bits >> 15 else POS_INF
    if exponent == 0:
        return ZERO
    n = fraction | 0x80
    if bits >> 15:
        n = -n
    return (n, exponent - 134)


DECODE16 = [decode16(bits) for bits in range(1 << 16)]


def is_special(value):
    return isinstance(value, str)


def negate(value):
    if value == POS_INF:
        return NEG_INF
    if value == NEG_INF:
        return POS_INF
    if value == NAN:
        return NAN
    return (-value[0], value[1])


def infinity(value, fmt):
    if value == NEG_INF:
        return fmt[2] | (1 << fmt[3])
    return fmt[2]


# OPERATIONS

def add(a, b, fmt=FP32):
    if is_special(a) or is_special(b):
        if a == NAN or b == NAN:
            return fmt[1]
        if is_special(a) and is_special(b) and a != b:
            return fmt[1]
        return infinity(a if is_special(a) else b, fmt)
    na, ea = a
    nb, eb = b
    if na == 0:
        return encode(nb, eb, fmt)
    if nb == 0:
        return encode(na, ea, fmt)
    if ea >= eb:
        return encode((na << (ea - eb)) + nb, eb, fmt)
    return encode(na + (nb << (eb - ea)), ea, fmt)


def multiply(a, b, fmt=FP32):
    if is_special(a) or is_special(b):
        if a == NAN or b == NAN:
            return fmt[1]
        other = b if is_special(a) else a
        if not is_special(other) and other[0] == 0:
            return fmt[1]
        negative = (a == NEG_INF or (not is_special(a) and a[0] < 0)) != \
                   (b == NEG_INF or (not is_special(b) and b[0] < 0))
        return infinity(NEG_INF if negative else POS_INF, fmt)
    return encode(a[0] * b[0], a[1] + b[1], fmt)


def fp32_add(a_bits, b_bits):
    return add(decode32(a_bits), decode32(b_bits))


def fp32_sub(a_bits, b_bits):
    return add(decode32(a_bits), negate(decode32(b_bits)))


def fp32_mul(a_bits, b_bits):
    return multiply(decode32(a_bits), decode32(b_bits))


def slice_sum(a_row, b_row):
    """Exact sum of the eight BF16 products, rounded once to FP32.

    Also returns whether the slice takes the exact path, and whether that
    depends on where the window is cut or on non-finite products.
    """
    terms = []
    nan = False
    pos_inf = False
    neg_inf = False
    for a_bits, b_bits in zip(a_row, b_row):
        a = DECODE16[a_bits]
        b = DECODE16[b_bits]
        if is_special(a) or is_special(b):
            product = multiply(a, b)
            if product == FP32[1]:
                nan = True
            elif product >> 31:
                neg_inf = True
            else:
                pos_inf = True
            continue
        n = a[0] * b[0]
        if n:
            terms.append((n, a[1] + b[1]))

    spread = 0
    if terms:
        spread = max(e for n, e in terms) - min(e for n, e in terms)
    finite = not (nan or pos_inf or neg_inf)
    slow = finite and spread > WINDOW_BITS
    unsure = False

    if nan or (pos_inf and neg_inf):
        return FP32[1], slow, unsure
    if pos_inf:
        return FP32[2], slow, unsure
    if neg_inf:
        return FP32[2] | 0x80000000, slow, unsure
    if not terms:
        return 0, slow, unsure
    base = min(e for n, e in terms)
    total = 0
    for n, e in terms:
        total += n << (e - base)
    return encode(total, base, FP32), slow, unsure


def partial_tree(slices):
    s01 = fp32_add(slices[0], slices[1])
    s23 = fp32_add(slices[2], slices[3])
    s45 = fp32_add(slices[4], slices[5])
    s67 = fp32_add(slices[6], slices[7])
    return fp32_add(fp32_add(s01, s23), fp32_add(s45, s67))


# EXP2

EXP2_A, EXP2_B, EXP2_C = exp2_tables()


def exp2(x_bits):
    x = decode32(x_bits)
    if x == NAN:
        return BF16[1]
    if x == POS_INF:
        return BF16[2]
    if x == NEG_INF:
        return 0
    n, e = x
    if e + 16 >= 0:
        fixed = n << (e + 16)
    else:
        fixed = n >> -(e + 16)
    whole = fixed >> 16
    fraction = fixed & 0xFFFF
    if whole >= 128:
        return BF16[2]
    if whole < -127:
        return 0
    k = fraction >> 10
    d = fraction & 1023
    y = EXP2_A[k] + ((EXP2_B[k] * d) >> 10) + ((EXP2_C[k] * d * d) >> 20)
    return encode(y, whole - 20, BF16)


def softmax_grad(s_bits, dp_bits, scale_bits, l_bits, d_bits):
    x = fp32_sub(fp32_mul(scale_bits, s_bits), l_bits)
    p = exp2(x)
    t = fp32_sub(dp_bits, d_bits)
    ds = multiply(DECODE16[p], decode32(t), BF16)
    return p, ds, x


# SEQUENCE AND PASS

def pass_geometry(n_tokens, pass_index, window):
    blocks = (n_tokens + BLOCK_ROWS - 1) // BLOCK_ROWS
    dmax = (window + 14) // 16
    first = BAND_BLOCKS * pass_index
    has_work = first < blocks and first <= dmax
    return blocks, dmax, first, has_work


def band(i, pass_index, dmax):
    jlo = max(0, i - BAND_BLOCKS * pass_index - (BAND_BLOCKS - 1), i - dmax)
    jhi = i - BAND_BLOCKS * pass_index
    return range(jlo, jhi + 1)


def masked(query, key, n_tokens, window):
    return key > query or query >= n_tokens or key >= n_tokens or query - key >= window


class Sequence:
    """Token rows of one head: BF16 rows of 64 elements, FP32 L and D."""

    def __init__(self, q, k, v, do, l, d):
        self.q = q
        self.k = k
        self.v = v
        self.do = do
        self.l = l
        self.d = d


class PassResult:
    def __init__(self):
        self.kv = []
        self.qd = []
        self.ret = []
        self.block_pairs = 0
        self.slices = 0
        self.slow_slices = 0
        self.unsure_slices = 0
        self.pairs = 0
        self.unmasked_pairs = 0


def pack(values, width):
    beat = 0
    for m, value in enumerate(values):
        beat |= value << (width * m)
    return beat


def block_beats_kv(seq, j, seed_dk, seed_dv):
    beats = []
    rows = range(BLOCK_ROWS * j, BLOCK_ROWS * (j + 1))
    for matrix in (seq.k, seq.v):
        for token in rows:
            for b in range(8):
                beats.append(pack(matrix[token][8 * b:8 * b + 8], 16))
    for matrix in (seed_dk, seed_dv):
        for token in rows:
            for b in range(16):
                beats.append(pack(matrix[token][4 * b:4 * b + 4], 32))
    return beats


def block_beats_qd(seq, i):
    beats = []
    rows = range(BLOCK_ROWS * i, BLOCK_ROWS * (i + 1))
    for matrix in (seq.q, seq.do):
        for token in rows:
            for b in range(8):
                beats.append(pack(matrix[token][8 * b:8 * b + 8], 16))
    for vector in (seq.l, seq.d):
        for b in range(4):
            base = BLOCK_ROWS * i + 4 * b
            beats.append(pack(vector[base:base + 4], 32))
    return beats


def block_beats_ret(dk_rows, dv_rows):
    beats = []
    for rows in (dk_rows, dv_rows):
        for row in rows:
            for b in range(16):
                beats.append(pack(row[4 * b:4 * b + 4], 32))
    return beats


def unpack_ret(beats, blocks):
    """Seed rows (dK, dV) by token from a retire stream of key blocks 0 to blocks-1."""
    dk = []
    dv = []
    for j in range(blocks):
        block = beats[512 * j:512 * (j + 1)]
        for half, target in ((0, dk), (1, dv)):
            for c in range(BLOCK_ROWS):
                row = []
                for b in range(16):
                    beat = block[256 * half + 16 * c + b]
                    row.extend((beat >> (32 * m)) & 0xFFFFFFFF for m in range(4))
                target.append(row)
    return dk, dv


def block_pair(seq, result, i, j, n_tokens, window, scale, part_dk, part_dv):
    for c in range(BLOCK_ROWS):
        key = BLOCK_ROWS * j + c
        k_row = seq.k[key]
        v_row = seq.v[key]
        k_slices = [k_row[8 * t:8 * t + 8] for t in range(TILES)]
        v_slices = [v_row[8 * t:8 * t + 8] for t in range(TILES)]
        acc_dk = [0] * HEAD_DIM
        acc_dv = [0] * HEAD_DIM

        for r in range(BLOCK_ROWS):
            query = BLOCK_ROWS * i + r
            q_row = seq.q[query]
            do_row = seq.do[query]
            s_parts = []
            dp_parts = []
            for t in range(TILES):
                s, s_slow, s_unsure = slice_sum(q_row[8 * t:8 * t + 8], k_slices[t])
                dp, dp_slow, dp_unsure = slice_sum(do_row[8 * t:8 * t + 8], v_slices[t])
                s_parts.append(s)
                dp_parts.append(dp)
                result.slow_slices += s_slow + dp_slow
                result.unsure_slices += s_unsure + dp_unsure
            result.slices += 2 * TILES
            result.pairs += 1
            if masked(query, key, n_tokens, window):
                continue
            result.unmasked_pairs += 1

            s = partial_tree(s_parts)
            dp = partial_tree(dp_parts)
            p, ds, _ = softmax_grad(s, dp, scale, seq.l[query], seq.d[query])
            p_value = DECODE16[p]
            ds_value = DECODE16[ds]
            for e in range(HEAD_DIM):
                acc_dv[e] = add(decode32(acc_dv[e]), decode32(multiply(p_value, DECODE16[do_row[e]])))
                acc_dk[e] = add(decode32(acc_dk[e]), decode32(multiply(ds_value, DECODE16[q_row[e]])))

        part_dk[c] = [fp32_add(a, b) for a, b in zip(part_dk[c], acc_dk)]
        part_dv[c] = [fp32_add(a, b) for a, b in zip(part_dv[c], acc_dv)]


def run_pass(seq, n_tokens, pass_index, window, scale, seed_dk, seed_dv):
    """Streams of one pass. Seeds are FP32 rows by token for every key block."""
    result = PassResult()
    blocks, dmax, first, has_work = pass_geometry(n_tokens, pass_index, window)
    if not has_work:
        return result
    key_blocks = blocks - first

    for j in range(key_blocks):
        result.kv.extend(block_beats_kv(seq, j, seed_dk, seed_dv))
    for i in range(first, blocks):
        result.qd.extend(block_beats_qd(seq, i))

    parts = {}
    for j in range(key_blocks):
        rows = range(BLOCK_ROWS * j, BLOCK_ROWS * (j + 1))
        parts[j] = ([list(seed_dk[token]) for token in rows], [list(seed_dv[token]) for token in rows])

    for i in range(first, blocks):
        for j in band(i, pass_index, dmax):
            result.block_pairs += 1
            part_dk, part_dv = parts[j]
            block_pair(seq, result, i, j, n_tokens, window, scale, part_dk, part_dv)
            last_user = min(blocks - 1, j + first + BAND_BLOCKS - 1, j + dmax)
            if i == last_user:
                result.ret.extend(block_beats_ret(part_dk, part_dv))
                del parts[j]
    assert not parts
    return result
