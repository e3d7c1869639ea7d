RING_WORDS = 2048
WINDOW_SAMPLES = 512
HEADER_MAGIC = 0xA5E0
ABORT_WORD = 0xA5E1_0000_0000_0000
RESET_TABLE = [(c, 5) for c in range(17)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


# CHANNEL

def mix(pairs):
    """Pairs are 24-bit ADC words; returns the 13-bit I and Q streams."""
    i_stream = []
    q_stream = []
    for k, pair in enumerate(pairs):
        even = signed(pair, 12)
        odd = signed(pair >> 12, 12)
        if k % 2 == 0:
            i_stream.append(even)
            q_stream.append(-odd)
        else:
            i_stream.append(-even)
            q_stream.append(odd)
    return i_stream, q_stream


def decimate(i_stream, q_stream, coefs):
    """Returns zI, zQ for every output m whose pair 2m+1 exists."""
    taps = len(coefs)
    outputs = []
    for m in range((len(i_stream)) // 2):
        acc_i = 0
        acc_q = 0
        for j in range(taps // 2):
            k_i = 2 * m + 1 - j
            k_q = 2 * m - j
            if k_i >= 0:
                acc_i += coefs[2 * j] * i_stream[k_i]
            if k_q >= 0:
                acc_q += coefs[2 * j + 1] * q_stream[k_q]
        outputs.append((sat16((acc_i + 1024) >> 11), sat16((acc_q + 1024) >> 11)))
    return outputs


def channel_outputs(pairs, coefs, switches=()):
    """Outputs of one channel; switches lists (first output, coefficients) for later coefficient sets."""
    i_stream, q_stream = mix(pairs)
    outputs = decimate(i_stream, q_stream, coefs)
    for first, new_coefs in switches:
        later = decimate(i_stream, q_stream, new_coefs)
        outputs[first:] = later[first:]
    return outputs


def envelope(z_i, z_q):
    big = max(abs(z_i), abs(z_q))
    small = min(abs(z_i), abs(z_q))
    return big + (small >> 1)


def channel_hits(outputs, thresh, first=0):
    """Outputs m >= first whose envelope crosses the threshold upwards."""
    hits = []
    previous = 0
    for m, (z_i, z_q) in enumerate(outputs):
        env = envelope(z_i, z_q)
        if m >= first and env > thresh and previous <= thresh:
            hits.append(m)
        previous = env
    return hits


# STATION TRIGGER

def station(hits_by_channel, chan_en, window, min_count, horizon):
    """Coincidences on a cycle scale with w(0) = 0, so a hit of output m is high in cycle 2m+2.

    Returns a list of (trig_out cycle, trigger mask), the mask taken in the coincidence cycle."""
    window = max(window, 1)
    hit_cycles = {}
    for ch, hits in enumerate(hits_by_channel):
        if not chan_en >> ch & 1:
            continue
        for m in hits:
            hit_cycles.setdefault(2 * m + 2, []).append(ch)
    stretch_end = [-1] * 4
    held = False
    active_log = {}
    coincidences = []
    for cycle in range(horizon):
        active = [cycle <= stretch_end[ch] for ch in range(4)]
        mask = sum(1 << ch for ch in range(4) if active[ch])
        active_log[cycle] = mask
        holds = min_count != 0 and sum(active) >= min_count
        if holds and not held:
            coincidences.append(cycle)
        held = holds
        for ch in hit_cycles.get(cycle, []):
            stretch_end[ch] = cycle + window
    return [(c + 1, active_log[c]) for c in coincidences]


def ring_window(accept_cycle, post_trig):
    """Outputs held by a frozen ring for an acceptance in cycle accept_cycle (w(0) = 0)."""
    first_counted = (accept_cycle + 1) // 2
    newest = first_counted + post_trig
    return newest - RING_WORDS + 1, newest


# CODER AND PACKER

class BitPacker:
    def __init__(self):
        self.words = []
        self.value = 0
        self.count = 0

    def put(self, value, bits):
        for b in range(bits - 1, -1, -1):
            self.value = self.value << 1 | (value >> b & 1)
            self.count += 1
            if self.count == 64:
                self.words.append(self.value)
                self.value = 0
                self.count = 0

    def flush(self):
        if self.count:
            self.words.append(self.value << (64 - self.count))
            self.value = 0
            self.count = 0
        return self.words


def category(diff):
    return abs(diff).bit_length()


def code_value(diff, table):
    c = category(diff)
    code, length = table[c]
    bits = code & ((1 << length) - 1)
    total = length
    if c:
        amplitude = diff if diff > 0 else diff - 1
        bits = bits << c | (amplitude & ((1 << c) - 1))
        total += c
    return bits, total


def code_channel(samples, table, packer):
    previous_i = 0
    previous_q = 0
    for n, (x_i, x_q) in enumerate(samples):
        if n % WINDOW_SAMPLES == 0:
            previous_i = 0
            previous_q = 0
        for x, previous in ((x_i, previous_i), (x_q, previous_q)):
            diff = signed(x - previous, 16)
            bits, total = code_value(diff, table)
            packer.put(bits, total)
        previous_i = x_i
        previous_q = x_q


def event_body(rings, read_mask, table):
    """Coded words of one event; rings[ch] is the list of 2,048 (I, Q) samples, oldest first."""
    packer = BitPacker()
    for ch in range(4):
        if read_mask >> ch & 1:
            code_channel(rings[ch], table, packer)
    return packer.flush()


def header(read_mask, trig_mask, software, event_number, seconds, cycles):
    word0 = HEADER_MAGIC << 48 | read_mask << 44 | trig_mask << 40 | software << 39 | event_number
    word1 = (seconds & 0xFFFFFFFF) << 32 | (cycles & 0xFFFFFFFF)
    return [word0, word1]


def category_counts(rings, read_mask):
    counts = [0] * 17
    for ch in range(4):
        if not read_mask >> ch & 1:
            continue
        previous = (0, 0)
        for n, sample in enumerate(rings[ch]):
            if n % WINDOW_SAMPLES == 0:
                previous = (0, 0)
            for x, p in zip(sample, previous):
                counts[category(signed(x - p, 16))] += 1
            previous = sample
    return counts


def canonical_table(counts, max_length=16):
    """Canonical Huffman codes (code, length) for the 17 categories; unused ones get weight 1."""
    weights = [max(c, 1) for c in counts]
    nodes = [(w, [s]) for s, w in enumerate(weights)]
    lengths = [0] * len(weights)
    while len(nodes) > 1:
        nodes.sort(key=lambda node: node[0])
        first, second = nodes[0], nodes[1]
        for s in first[1] + second[1]:
            lengths[s] += 1
        nodes = nodes[2:] + [(first[0] + second[0], first[1] + second[1])]
    if max(lengths) > max_length:
        raise ValueError("code lengths over 16, flatten the weights")
    order = sorted(range(len(lengths)), key=lambda s: (lengths[s], s))
    table = [None] * len(lengths)
    code = 0
    previous_length = lengths[order[0]]
    for s in order:
        code <<= lengths[s] - previous_length
        previous_length = lengths[s]
        table[s] = (code, lengths[s])
        code += 1
    return table


def table_registers(table):
    return [length << 16 | code for code, length in table]
