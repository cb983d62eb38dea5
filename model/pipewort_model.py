"""Reference model of Pipewort-RLR, bit-exact where the specification is exact."""

import numpy as np

# SIZES
CODE_CHIPS = 4092
SAMPLES_PER_FILL = 16368
HALF_CHIP_PHASES = 4092
RAW_PER_SAMPLE = 4
SATELLITES = 8
GRID_MAX = 65535

# E1-C secondary code, first chip first
CS25 = [int(bit) for bit in "0011100000001010110110010"]

# I/NAV page sync pattern, first symbol first
PAGE_SYNC = [int(bit) for bit in "0101100000"]

WIPE_COS = [2, 1, -1, -2, -2, -1, 1, 2]
WIPE_SIN = [1, 2, 2, 1, -1, -2, -2, -1]


# CODES

def make_codes(seed):
    """Pseudo-random primary codes, codes[sat][code] with code 0 = E1-B, 1 = E1-C."""
    generator = np.random.default_rng(seed)
    return generator.integers(0, 2, size=(SATELLITES, 2, CODE_CHIPS), dtype=np.uint8)


def code_words(chips):
    """The 64 code-memory words of one code: chip n is bit n % 64 of word n / 64."""
    words = []
    for word in range(64):
        value = 0
        for bit in range(64):
            chip = 64 * word + bit
            if chip < CODE_CHIPS and chips[chip]:
                value |= 1 << bit
        words.append(value)
    return words


def code_memory_image(codes):
    """The 1,024 words of CM0 and CM1, indexed by {sat, code, word}."""
    image = []
    for sat in range(SATELLITES):
        for code in range(2):
            image.extend(code_words(codes[sat][code]))
    return image


# SIGNAL SYNTHESIS
# The bench builds the raw front-end stream with exactly these integer rules.

RAW_CARRIER_TABLE = [int(round(16 * np.cos(2 * np.pi * k / 64))) for k in range(64)]
RAW_CARRIER_TABLE_SIN = [int(round(16 * np.sin(2 * np.pi * k / 64))) for k in range(64)]
RAW_THRESHOLD = 148
CODE_LENGTH_FIXED = CODE_CHIPS << 32


def raw_code_step(doppler_hz):
    """Code phase step per raw sample in 2^-32 chip, for a carrier Doppler."""
    return int(round((1 << 28) * (1.0 + doppler_hz / 1575.42e6)))


def raw_carrier_step(doppler_hz):
    """Carrier phase step per raw sample in 2^-32 cycle."""
    return int(round(doppler_hz / 16.368e6 * 2.0 ** 32)) & 0xFFFFFFFF


class Satellite:
    """One synthetic satellite as the bench generates it."""

    def __init__(self, sat, amplitude, code_phase, doppler_hz, data_seed=0, epoch=0, code_step=None):
        self.sat = sat
        self.amplitude = amplitude
        self.code_phase = code_phase          # 2^-32 chip
        self.code_step = raw_code_step(doppler_hz) if code_step is None else code_step
        self.carrier_phase = 0
        self.carrier_step = raw_carrier_step(doppler_hz)
        self.epoch = epoch
        self.data_seed = data_seed


def data_bit(seed, epoch):
    """E1-B data symbol of an epoch: zero for seed 0, else a fixed pseudo-random bit."""
    if seed == 0:
        return 0
    value = (seed * 2654435761 + epoch * 40503) & 0xFFFFFFFF
    value ^= value >> 15
    return (value >> 7) & 1


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def noise_value(word):
    """Sum of the four bytes of a 32-bit word, centred: sigma about 148."""
    return (word & 255) + ((word >> 8) & 255) + ((word >> 16) & 255) + (word >> 24) - 510


def quantise(value):
    """Two-bit front-end code {sign, mag}."""
    if value >= RAW_THRESHOLD:
        return 0b01
    if value >= 0:
        return 0b00
    if value >= -RAW_THRESHOLD:
        return 0b10
    return 0b11


def component_value(code):
    return (-1 if code & 2 else 1) * (3 if code & 1 else 1)


def noise_words(count, seed):
    """Two xorshift32 words per raw sample, for I and then Q."""
    words = np.empty(2 * count, dtype=np.int64)
    state = seed
    for index in range(2 * count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        words[index] = state
    return words


def raw_samples(codes, satellites, count, noise_seed):
    """Raw 16.368 Msps stream, a 4-bit {i_sign, i_mag, q_sign, q_mag} value per sample."""
    index = np.arange(count, dtype=np.int64)
    total_i = np.zeros(count, dtype=np.int64)
    total_q = np.zeros(count, dtype=np.int64)
    cos_table = np.array(RAW_CARRIER_TABLE, dtype=np.int64)
    sin_table = np.array(RAW_CARRIER_TABLE_SIN, dtype=np.int64)
    cs25 = np.array(CS25, dtype=np.int64)
    for sat in satellites:
        # Python integers keep the 64-bit phase sums exact.
        position = [sat.code_phase + n * sat.code_step for n in range(count)]
        phase = np.array([value % CODE_LENGTH_FIXED for value in position], dtype=np.uint64)
        epoch = sat.epoch + np.array([value // CODE_LENGTH_FIXED for value in position], dtype=np.int64)
        chip = (phase >> np.uint64(32)).astype(np.int64)
        half = ((phase >> np.uint64(31)) & np.uint64(1)).astype(np.int64)
        data = np.array([data_bit(sat.data_seed, int(value)) for value in epoch], dtype=np.int64) \
            if sat.data_seed else np.zeros(count, dtype=np.int64)
        bit_b = codes[sat.sat][0].astype(np.int64)[chip] ^ data ^ half
        bit_c = codes[sat.sat][1].astype(np.int64)[chip] ^ cs25[epoch % 25] ^ half
        symbol = (1 - 2 * bit_b) - (1 - 2 * bit_c)
        carrier = ((sat.carrier_phase + index * sat.carrier_step) & 0xFFFFFFFF) >> 26
        total_i += sat.amplitude * symbol * cos_table[carrier]
        total_q += sat.amplitude * symbol * sin_table[carrier]
        last = sat.code_phase + count * sat.code_step
        sat.code_phase = last % CODE_LENGTH_FIXED
        sat.epoch += last // CODE_LENGTH_FIXED
        sat.carrier_phase = (sat.carrier_phase + count * sat.carrier_step) & 0xFFFFFFFF
    words = noise_words(count, noise_seed)
    noise = (words & 255) + ((words >> 8) & 255) + ((words >> 16) & 255) + (words >> 24) - 510
    total_i += noise[0::2]
    total_q += noise[1::2]
    return [(quantise(int(value_i)) << 2) | quantise(int(value_q)) for value_i, value_q in zip(total_i, total_q)]


# SAMPLE PORT

def decimate_component(codes):
    """One decimated component from four raw (sign, mag) codes, oldest first."""
    total = sum(component_value(code) for code in codes)
    if total < 0:
        sign = 1
    elif total == 0:
        sign = (codes[3] >> 1) & 1
    else:
        sign = 0
    mag = 1 if abs(total) >= 6 else 0
    return (sign << 1) | mag


def decimate(raw, first, count):
    """Stream samples 0..count-1 whose input sample 0 is raw[first]."""
    out = []
    for m in range(count):
        group = raw[first + 4 * m:first + 4 * m + 4]
        i_part = decimate_component([value >> 2 for value in group])
        q_part = decimate_component([value & 3 for value in group])
        out.append((i_part << 2) | q_part)
    return out


def raw_first_input(edges_before_release):
    """Raw index of input sample 0.

    The bench drives raw sample j after sample_clk edge j + 1, so edge e registers
    raw sample e - 2. The sample domain leaves reset on the second edge after rst_n
    rises, and input sample 0 is registered by the edge after that.
    """
    return edges_before_release + 1


def fill_starts(first_start, count, interval, drift):
    """Start samples of the fills of a search (drift signed Q8.8, interval 0 taken as 1)."""
    interval = interval or 1
    schedule = (first_start << 8) + 128
    starts = [first_start]
    for _ in range(count - 1):
        schedule += (SAMPLES_PER_FILL * interval << 8) + drift
        starts.append(schedule >> 8)
    return starts


# ACQUISITION

def sample_components(samples):
    samples = np.asarray(samples, dtype=np.int64)
    i_value = np.where(samples & 8, -1, 1) * np.where(samples & 4, 3, 1)
    q_value = np.where(samples & 2, -1, 1) * np.where(samples & 1, 3, 1)
    return i_value, q_value


def wipe(samples, carrier_step):
    """Carrier wipe-off of one pass: phase 0 at sample 0, the step added after each sample."""
    i_value, q_value = sample_components(samples)
    index = np.arange(len(samples), dtype=np.uint64)
    theta = (index * np.uint64(carrier_step)) & np.uint64(0xFFFFFFFF)
    k = (theta >> np.uint64(29)).astype(np.int64)
    cos = np.array(WIPE_COS)[k]
    sin = np.array(WIPE_SIN)[k]
    return i_value * cos + q_value * sin, q_value * cos - i_value * sin


def replica(chips):
    """r(n) for n = 0..16,367: BOC(1,1), first half of the chip carries its sign."""
    n = np.arange(SAMPLES_PER_FILL)
    bits = np.asarray(chips, dtype=np.int64)[n // 4] ^ ((n % 4) >= 2).astype(np.int64)
    return 1 - 2 * bits


def correlate(samples, chips, carrier_step, code_start):
    """CI(phi), CQ(phi) for every phi = 0..4,091."""
    wiped_i, wiped_q = wipe(samples, carrier_step)
    code = replica(chips)
    # Circular cross-correlation through the FFT, rounded back to integers.
    # Every sum is below 2^18, so the float error is far from 0.5.
    spectrum_code = np.conj(np.fft.rfft(code))
    full_i = np.rint(np.fft.irfft(np.fft.rfft(wiped_i) * spectrum_code, SAMPLES_PER_FILL)).astype(np.int64)
    full_q = np.rint(np.fft.irfft(np.fft.rfft(wiped_q) * spectrum_code, SAMPLES_PER_FILL)).astype(np.int64)
    # full[d] = sum_s x(s) r(s - d); we need d = 2 phi + code_start.
    delay = (2 * np.arange(HALF_CHIP_PHASES) + code_start) % SAMPLES_PER_FILL
    return full_i[delay], full_q[delay]


def correlate_direct(samples, chips, carrier_step, code_start, phases):
    """The same sums for a few phases, summed term by term (used by the self-test)."""
    wiped_i, wiped_q = wipe(samples, carrier_step)
    code = replica(chips)
    s = np.arange(SAMPLES_PER_FILL)
    result_i = []
    result_q = []
    for phi in phases:
        r = code[(s - 2 * phi - code_start) % SAMPLES_PER_FILL]
        result_i.append(int(np.sum(wiped_i * r)))
        result_q.append(int(np.sum(wiped_q * r)))
    return result_i, result_q


def fill_values(samples, chips, carrier_step, code_start, shift):
    corr_i, corr_q = correlate(samples, chips, carrier_step, code_start)
    return np.minimum(GRID_MAX, (np.abs(corr_i) + np.abs(corr_q)) >> shift)


def passes_per_half_bin(columns):
    return -(-HALF_CHIP_PHASES // columns)


def pass_range(columns, first_pass, pass_count):
    total = passes_per_half_bin(columns)
    if pass_count == 0:
        if first_pass >= total:
            return []
        return list(range(first_pass, total))
    return list(range(first_pass, first_pass + pass_count))


def written_phases(columns, first_pass, pass_count):
    phases = []
    for pass_index in pass_range(columns, first_pass, pass_count):
        for column in range(columns):
            phi = pass_index * columns + column
            if phi < HALF_CHIP_PHASES:
                phases.append(phi)
    return phases


def search(fills, chips, carrier_step, code_start, shift, columns, first_pass, pass_count):
    """Grid entries written by a search, the peak and the pass count.

    fills is a list of sample buffers, one per fill. Returns (grid, phases, peak_value,
    peak_phase, passes) where grid holds all 4,092 phases and only phases is written.
    """
    grid = np.zeros(HALF_CHIP_PHASES, dtype=np.int64)
    for index, samples in enumerate(fills):
        values = fill_values(samples, chips, carrier_step, code_start, shift)
        if index == 0:
            grid = values.copy()
        else:
            grid = np.minimum(GRID_MAX, grid + values)
    phases = written_phases(columns, first_pass, pass_count)
    peak_value = 0
    peak_phase = 0
    for phi in phases:
        if grid[phi] > peak_value:
            peak_value = int(grid[phi])
            peak_phase = phi
    passes = len(pass_range(columns, first_pass, pass_count))
    if pass_count == 0 and first_pass >= passes_per_half_bin(columns):
        passes = 1
    return grid, phases, peak_value, peak_phase, passes * len(fills)


# MESSAGE PATH

CRC24Q_POLY = 0x1864CFB


def crc24q(bits):
    register = 0
    for bit in bits:
        register ^= bit << 23
        if register & (1 << 23):
            register = ((register << 1) ^ CRC24Q_POLY) & 0xFFFFFF
        else:
            register = (register << 1) & 0xFFFFFF
    return [(register >> (23 - index)) & 1 for index in range(24)]


def int_bits(value, width):
    return [(value >> (width - 1 - index)) & 1 for index in range(width)]


def bits_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def encode_step(state, bit):
    """One encoder step: state {u(k-1), ..., u(k-6)} with u(k-1) at bit 5."""
    g1 = bit ^ (state >> 5 & 1) ^ (state >> 4 & 1) ^ (state >> 3 & 1) ^ (state & 1)
    g2 = bit ^ (state >> 4 & 1) ^ (state >> 3 & 1) ^ (state >> 1 & 1) ^ (state & 1)
    return g1, g2, (bit << 5) | (state >> 1)


def conv_encode(bits):
    """K = 7, rate 1/2, G1 = 171 and G2 = 133 (octal); the symbols sent are G1 and NOT G2."""
    state = 0
    symbols = []
    for bit in bits:
        g1, g2, state = encode_step(state, bit)
        symbols.append(g1)
        symbols.append(1 - g2)
    return symbols


def interleave(coded, columns=30, rows=8):
    """Transmitted symbol 30 r + c is coded symbol 8 c + r."""
    assert len(coded) == columns * rows
    return [coded[rows * (index % columns) + index // columns] for index in range(columns * rows)]


def deinterleave(received, columns=30, rows=8):
    coded = [0] * (columns * rows)
    for index, value in enumerate(received):
        coded[rows * (index % columns) + index // columns] = value
    return coded


def symbol_cost(value, hypothesis):
    value = max(value, -7)
    if hypothesis == 0:
        return min(7, -value) if value < 0 else 0
    return value if value > 0 else 0


def viterbi(soft, length):
    """The decoder of the message unit: 8-bit modular metrics, ties to the even predecessor."""
    metric = [0] + [32] * 63
    decisions = []
    for step in range(length):
        v1 = soft[2 * step]
        v2 = soft[2 * step + 1]
        new_metric = [0] * 64
        bits = [0] * 64
        for target in range(64):
            p0 = 2 * (target % 32)
            p1 = p0 + 1
            bit = target >> 5
            e1, e2, _ = encode_step(p0, bit)
            a = (metric[p0] + symbol_cost(v1, e1) + symbol_cost(v2, 1 - e2)) % 256
            b = (metric[p1] + symbol_cost(v1, 1 - e1) + symbol_cost(v2, e2)) % 256
            choice = 1 if (b - a) % 256 >= 128 else 0
            bits[target] = choice
            new_metric[target] = b if choice else a
        metric = new_metric
        decisions.append(bits)
    state = 0
    decoded = [0] * length
    for step in range(length - 1, -1, -1):
        decoded[step] = state >> 5
        state = ((state & 31) << 1) | decisions[step][state]
    return decoded


def half_page_symbols(bits_120):
    """The 240 interleaved code symbols of one half-page (sync pattern not included)."""
    assert len(bits_120) == 120
    return interleave(conv_encode(bits_120))


def nominal_page(data_even, data_odd_k, osnma, sar, spare, ssp):
    """Even and odd half-pages of a nominal I/NAV page, 120 bits each, with CRC and tails.

    data_even is 112 bits of word data, data_odd_k 16 bits, osnma 40, sar 22, spare 2, ssp 8.
    """
    even = [0, 0] + list(data_even)
    odd_head = [1, 0] + list(data_odd_k) + list(osnma) + list(sar) + list(spare)
    crc = crc24q(even + odd_head)
    even_half = even + [0] * 6
    odd_half = odd_head + crc + list(ssp) + [0] * 6
    assert len(even_half) == 120 and len(odd_half) == 120
    return even_half, odd_half


def short_rlm_fields(beacon_id, message_code, parameters):
    """The four 20-bit SAR RLM parts of a short RLM (80 bits)."""
    bits = int_bits(beacon_id, 60) + int_bits(message_code, 4) + int_bits(parameters, 16)
    return [bits[20 * part:20 * part + 20] for part in range(4)]


def sar_field(start, long_rlm, rlm_part):
    return [start, long_rlm] + list(rlm_part)


def soft_symbols(code_symbols, magnitude=7):
    """4-bit soft values: positive for bit 0, negative for bit 1."""
    return [magnitude if bit == 0 else -magnitude for bit in code_symbols]


class MessageChannel:
    """Per-channel page and short-RLM state of the message unit, for expected status."""

    def __init__(self):
        self.good = 0
        self.bad = 0
        self.slot_page = 0
        self.slot_buffer = 0
        self.complete = 0
        self.parts = 0
        self.matched = 0
        self.even = None
        self.store = {}
        self.matches = 0

    def status(self):
        return (self.good & 255) | (min(self.bad, 255) << 8) | (self.slot_page << 16) | \
            (self.slot_buffer << 20) | (self.complete << 21) | (self.parts << 22) | (self.matched << 24)

    def _write(self, bits, odd):
        slot = self.store.setdefault((self.slot_buffer, self.slot_page), [0] * 128)
        if odd:
            slot[112:128] = bits[2:18]
        else:
            slot[0:112] = bits[2:114]

    def _advance(self):
        self.slot_page += 1
        if self.slot_page == 15:
            self.slot_page = 0
            self.slot_buffer ^= 1
            self.complete = 1

    def _broken(self):
        self.parts = 0

    def clear(self):
        """A channel reset: every field returns to 0, while SF keeps its contents."""
        store, matches = self.store, self.matches
        self.__init__()
        self.store, self.matches = store, matches

    def sync_lost(self):
        """From release 1.1 a loss of CS25 or page sync clears the channel as a reset does."""
        self.clear()

    def half_page(self, bits, beacon_id, ack_code):
        """Applies one decoded half-page; returns 'ok', 'crc', 'ack' or None."""
        odd = bits[0]
        self._write(bits, odd)
        if not odd:
            if self.even is not None:
                self._broken()
            self.even = bits
            return None
        if self.even is None:
            self._broken()
            return None
        protected = self.even[:114] + bits[:82]
        good = crc24q(protected) == bits[82:106]
        self.even = None
        if not good:
            self.bad += 1
            self.parts = 0
            return "crc"
        self.good += 1
        self._advance()
        start, long_rlm, data = bits[58], bits[59], bits_int(bits[60:80])
        result = "ok"
        if start and not long_rlm:
            self.parts = 1
            self.matched = int(data == (beacon_id >> 40) & 0xFFFFF)
        elif start:
            self.parts = 0
            self.matched = 0
        elif self.parts in (1, 2):
            expected = (beacon_id >> 20) & 0xFFFFF if self.parts == 1 else beacon_id & 0xFFFFF
            self.matched = int(self.matched and data == expected)
            self.parts += 1
        elif self.parts == 3:
            self.parts = 0
            if self.matched and (data >> 16) == ack_code:
                self.matches += 1
                result = "ack"
        return result
