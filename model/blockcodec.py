"""Bit-exact model of the Pepino-RFC block format.

A block of 64 samples is split into MSB planes, coded as left-neighbour DPCM
residuals in a Rice code, and LSB planes, which are cut at the budget. The
encoder costs every split and keeps the fewest LSB planes whose MSB section
fits. The decoder follows the header and fills missing LSBs with the middle
of their range.
"""

SAMPLES = 64
BUDGETS = (256, 320, 384)
PAYLOAD_BITS = 384
BEAT_BITS = 256
ESCAPE_PREFIX = 12


def budget_bits(code):
    return BUDGETS[code]


def mapped_residual(current, previous, width):
    r = (current - previous) % (1 << width)
    e = r if r < (1 << (width - 1)) else r - (1 << width)
    return 2 * e if e >= 0 else -2 * e - 1


def unmapped_residual(u):
    return u >> 1 if u % 2 == 0 else -((u + 1) >> 1)


def code_length(u, k, width):
    q = u >> k
    if q < ESCAPE_PREFIX:
        return q + 1 + k
    return ESCAPE_PREFIX + 1 + width


def mask_samples(samples, depth):
    assert len(samples) == SAMPLES
    return [x & ((1 << depth) - 1) for x in samples]


def split_cost(samples, depth, split):
    """Cost figures of one split; samples must already be masked to depth."""
    width = depth - split
    if width == 0:
        return dict(split=split, width=0, S=0, k_sel=0, L_ksel=0, L0=0,
                    k=0, msb_bits=0, msb_bytes=0)

    msb = [x >> split for x in samples]
    residuals = [mapped_residual(msb[i], msb[i - 1], width)
                 for i in range(1, SAMPLES)]
    total = sum(residuals)

    kmax = max(width - 1, 0)
    k_sel = kmax
    for k in range(kmax + 1):
        if 63 * (1 << k) >= total:
            k_sel = k
            break

    length_ksel = sum(code_length(u, k_sel, width) for u in residuals)
    length_zero = sum(code_length(u, 0, width) for u in residuals)
    if length_zero <= length_ksel:
        k, length = 0, length_zero
    else:
        k, length = k_sel, length_ksel

    msb_bits = width + length
    return dict(split=split, width=width, S=total, k_sel=k_sel,
                L_ksel=length_ksel, L0=length_zero, k=k,
                msb_bits=msb_bits, msb_bytes=(msb_bits + 7) // 8)


def split_costs(samples, depth):
    """Cost figures of every split 0 .. depth, for debugging."""
    samples = mask_samples(samples, depth)
    return [split_cost(samples, depth, s) for s in range(depth + 1)]


def select_split(samples, depth, budget):
    for cost in split_costs(samples, depth):
        if 8 * cost["msb_bytes"] <= budget:
            return cost
    raise AssertionError("split d must always fit")


class BitWriter:
    def __init__(self):
        self.value = 0
        self.position = 0

    def put(self, field, length):
        assert 0 <= field < (1 << length) or length == 0 and field == 0
        self.value |= field << self.position
        self.position += length


class BitReader:
    def __init__(self, value):
        self.value = value
        self.position = 0

    def bit_at(self, position):
        return (self.value >> position) & 1

    def get(self, length):
        field = (self.value >> self.position) & ((1 << length) - 1)
        self.position += length
        return field


def groups():
    for g in range(16):
        yield range(4 * g + 1, min(4 * g + 4, 63) + 1)


def used_bytes_of(split, msb_bytes, budget):
    return min(budget // 8, msb_bytes + 8 * split)


def beats_of(used_bytes):
    return (used_bytes + 31) // 32


def encode(samples, depth, budget):
    """Returns (header, used_bytes, payload) with payload a 384-bit int."""
    samples = mask_samples(samples, depth)
    cost = select_split(samples, depth, budget)
    split, width, k = cost["split"], cost["width"], cost["k"]
    msb_bytes = cost["msb_bytes"]

    stream = BitWriter()
    if width > 0:
        msb = [x >> split for x in samples]
        stream.put(msb[0], width)
        for members in groups():
            remainders = []
            for i in members:
                u = mapped_residual(msb[i], msb[i - 1], width)
                q = u >> k
                if q < ESCAPE_PREFIX:
                    stream.put((1 << q) - 1, q + 1)
                    remainders.append((u & ((1 << k) - 1), k))
                else:
                    stream.put((1 << ESCAPE_PREFIX) - 1, ESCAPE_PREFIX + 1)
                    remainders.append((u, width))
            for field, length in remainders:
                stream.put(field, length)
        assert stream.position == cost["msb_bits"]

    # LSB planes, most significant first
    stream.position = 8 * msb_bytes
    for plane in range(split - 1, -1, -1):
        for x in samples:
            stream.put((x >> plane) & 1, 1)

    used_bytes = used_bytes_of(split, msb_bytes, budget)
    payload = stream.value & ((1 << (8 * used_bytes)) - 1)
    header = split | (k << 4) | (msb_bytes << 8) | (1 << 14)
    return header, used_bytes, payload


def header_fields(header):
    return header & 0xF, (header >> 4) & 0xF, (header >> 8) & 0x3F


def header_malformed(header, depth, budget):
    if header == 0:
        return False
    split, k, msb_bytes = header_fields(header)
    if not header & (1 << 14) or header & (1 << 15):
        return True
    if split > depth:
        return True
    if k > max(depth - split - 1, 0):
        return True
    # An MSB section holds at least one bit a sample
    if split < depth and msb_bytes == 0:
        return True
    return 8 * msb_bytes > budget


def read_beats(header, depth, budget):
    """Payload beats that a read of this block fetches."""
    if header == 0 or header_malformed(header, depth, budget):
        return 0
    split, _, msb_bytes = header_fields(header)
    return beats_of(used_bytes_of(split, msb_bytes, budget))


def decode(header, payload, depth, budget):
    """Returns (samples, error) as a read of the block would."""
    if header == 0:
        return [0] * SAMPLES, 0
    if header_malformed(header, depth, budget):
        return [0] * SAMPLES, 1

    split, k, msb_bytes = header_fields(header)
    width = depth - split

    # Bits past the beats read, and past bit 383, are zero
    beats = read_beats(header, depth, budget)
    payload &= (1 << (BEAT_BITS * beats)) - 1
    payload &= (1 << PAYLOAD_BITS) - 1
    stream = BitReader(payload)

    msb = [0] * SAMPLES
    if width > 0:
        msb[0] = stream.get(width)
        for members in groups():
            prefixes = []
            for _ in members:
                # Twelve ones make an escape, and the bit after them closes
                # the prefix whatever it holds, so a prefix is at most 13 bits.
                q = 0
                while q < ESCAPE_PREFIX and stream.bit_at(stream.position):
                    q += 1
                    stream.position += 1
                stream.position += 1
                prefixes.append(q)
            for i, q in zip(members, prefixes):
                if q < ESCAPE_PREFIX:
                    u = (q << k) | stream.get(k)
                else:
                    u = stream.get(width)
                msb[i] = (msb[i - 1] + unmapped_residual(u)) % (1 << width)

    # LSB merge with mid-range fill
    limit = min(budget, 8 * msb_bytes + 64 * split)
    samples = []
    for i in range(SAMPLES):
        lsb = 0
        missing = 0
        for plane in range(split - 1, -1, -1):
            position = 8 * msb_bytes + 64 * (split - 1 - plane) + i
            if position < limit:
                lsb |= stream.bit_at(position) << plane
            else:
                missing += 1
        if missing:
            lsb |= 1 << (missing - 1)
        samples.append((msb[i] << split) | lsb)
    return samples, 0


def missing_planes(header, budget, index):
    """LSB planes that sample index lacks after the cut."""
    split, _, msb_bytes = header_fields(header)
    limit = min(budget, 8 * msb_bytes + 64 * split)
    return sum(1 for plane in range(split)
               if 8 * msb_bytes + 64 * (split - 1 - plane) + index >= limit)
