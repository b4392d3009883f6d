import os
from dataclasses import dataclass, field, replace

import numpy as np

ANTENNAS = 8
LAYERS = 4

# floor on the diagonal of D in the LDL of R, caps the matched-filter SINR
COVARIANCE_FLOOR = 16
CARRIERS = 3
BUNDLES = 69
ROWS_PER_HALF = 896

MOD_QPSK = 0
MOD_16QAM = 1
MOD_64QAM = 2
MOD_256QAM = 3
MOD_NAMES = {MOD_QPSK: "QPSK", MOD_16QAM: "16QAM", MOD_64QAM: "64QAM", MOD_256QAM: "256QAM"}

# bits a symbol, grid scale C, max-log scale K
MOD_CONSTANTS = {
    MOD_QPSK: (2, 5793, 65536),
    MOD_16QAM: (4, 12953, 13107),
    MOD_64QAM: (6, 26545, 3121),
    MOD_256QAM: (8, 53405, 771),
}


# operators

def rnd(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def sat24(value):
    return sat(value, 24)


def sat16(value):
    return sat(value, 16)


def sat8(value):
    return sat(value, 8)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# complex integers are (I, Q) tuples of Python ints, so no width is ever lost

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cshift(a, shift):
    return (a[0] << shift, a[1] << shift)


def crnd_sat24(a, shift=12):
    return (sat24(rnd(a[0], shift)), sat24(rnd(a[1], shift)))


def scale(y, mantissa, shift):
    return (sat24(rnd(y[0] * mantissa, shift)), sat24(rnd(y[1] * mantissa, shift)))


def as_pair(value):
    if isinstance(value, complex):
        if value.real != int(value.real) or value.imag != int(value.imag):
            raise ValueError("complex value is not integral: %r" % (value,))
        return (int(value.real), int(value.imag))
    return (int(value[0]), int(value[1]))


# reciprocal

def _table_entry(index):
    divisor = (1 << 15) + 512 * index + 256
    # round half up of 2^31 / divisor
    return ((1 << 32) + divisor) // (2 * divisor)


RECIP_TABLE = [_table_entry(index) for index in range(64)]


def recip(x):
    if not 1 <= x <= (1 << 23) - 1:
        raise ValueError("recip argument out of range: %d" % x)
    n = x.bit_length() - 1
    t = (x << (23 - n)) >> 8
    index = (t >> 9) - 64
    r0 = RECIP_TABLE[index]
    error = t * r0
    d = (1 << 32) - error
    r1 = (r0 * d) >> 31
    return r1, n + 4


# weight algorithm

def hermitian_entry(upper, i, j):
    if i < j:
        return upper[i][j]
    if i > j:
        return conj(upper[j][i])
    return (upper[i][i][0], 0)


def ldl(upper, size, floor):
    """Step A on a size x size Hermitian matrix given by its upper triangle."""
    lower = [[(0, 0)] * size for _ in range(size)]
    diagonal = [0] * size
    mantissa = [0] * size
    shift = [0] * size
    for j in range(size):
        products = []
        for k in range(j):
            lower_jk = lower[j][k]
            products.append((sat24(rnd(lower_jk[0] * diagonal[k], 12)),
                             sat24(rnd(lower_jk[1] * diagonal[k], 12))))

        acc = upper[j][j][0] << 12
        for k in range(j):
            acc -= products[k][0] * lower[j][k][0] + products[k][1] * lower[j][k][1]
        diagonal[j] = max(floor, sat24(rnd(acc, 12)))
        mantissa[j], shift[j] = recip(diagonal[j])

        for i in range(j + 1, size):
            acc = cshift(hermitian_entry(upper, i, j), 12)
            for k in range(j):
                acc = csub(acc, cmul(lower[i][k], conj(products[k])))
            lower[i][j] = scale(crnd_sat24(acc), mantissa[j], shift[j])
    return lower, diagonal, mantissa, shift


@dataclass
class WeightTrace:
    lower: list
    diagonal: list
    whitened: list
    scaled: list
    gram: list
    solved: list
    gram_lower: list
    gram_diagonal: list
    gram_inverse_factor: list
    gram_inverse: list
    rows: list
    sinr: list


def weights_trace(H, R):
    """Steps A to H, keeping every intermediate matrix."""
    H = [[as_pair(H[i][l]) for l in range(LAYERS)] for i in range(ANTENNAS)]
    upper = [[(0, 0)] * ANTENNAS for _ in range(ANTENNAS)]
    for i in range(ANTENNAS):
        for j in range(i, ANTENNAS):
            upper[i][j] = as_pair(R[i][j])
        upper[i][i] = (upper[i][i][0], 0)

    # A. LDL of R
    lower, diagonal, mantissa, shift = ldl(upper, ANTENNAS, COVARIANCE_FLOOR)

    # B. whitening
    whitened = [[(0, 0)] * LAYERS for _ in range(ANTENNAS)]
    scaled = [[(0, 0)] * LAYERS for _ in range(ANTENNAS)]
    for i in range(ANTENNAS):
        for l in range(LAYERS):
            acc = cshift(H[i][l], 12)
            for k in range(i):
                acc = csub(acc, cmul(lower[i][k], whitened[k][l]))
            whitened[i][l] = crnd_sat24(acc)
            scaled[i][l] = scale(whitened[i][l], mantissa[i], shift[i])

    # C. Gram matrix
    gram = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    for k in range(LAYERS):
        for l in range(k, LAYERS):
            acc = (0, 0)
            for i in range(ANTENNAS):
                acc = cadd(acc, cmul(conj(whitened[i][k]), scaled[i][l]))
            gram[k][l] = crnd_sat24(acc)
        gram[k][k] = (sat24(gram[k][k][0] + 4096), 0)
    for k in range(LAYERS):
        for l in range(k):
            gram[k][l] = conj(gram[l][k])

    # D. back substitution
    solved = [[(0, 0)] * LAYERS for _ in range(ANTENNAS)]
    for i in reversed(range(ANTENNAS)):
        for l in range(LAYERS):
            acc = cshift(scaled[i][l], 12)
            for k in range(i + 1, ANTENNAS):
                acc = csub(acc, cmul(conj(lower[k][i]), solved[k][l]))
            solved[i][l] = crnd_sat24(acc)

    # E. LDL of G
    gram_lower, gram_diagonal, gram_mantissa, gram_shift = ldl(gram, LAYERS, 1)

    # F. inverse of G
    inverse_factor = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    for k in range(LAYERS):
        inverse_factor[k][k] = (4096, 0)
        for i in range(k + 1, LAYERS):
            acc = (0, 0)
            for t in range(k, i):
                acc = cadd(acc, cmul(gram_lower[i][t], inverse_factor[t][k]))
            inverse_factor[i][k] = crnd_sat24((-acc[0], -acc[1]))
    inverse_scaled = [[scale(inverse_factor[i][l], gram_mantissa[i], gram_shift[i] - 8)
                       for l in range(LAYERS)] for i in range(LAYERS)]
    gram_inverse = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    for k in range(LAYERS):
        for l in range(LAYERS):
            acc = (0, 0)
            for i in range(LAYERS):
                acc = cadd(acc, cmul(conj(inverse_factor[i][k]), inverse_scaled[i][l]))
            gram_inverse[k][l] = crnd_sat24(acc)

    # G. SINR and bias
    sinr = []
    bias_mantissa = []
    bias_shift = []
    for l in range(LAYERS):
        g = max(1, gram_inverse[l][l][0])
        inverse_mantissa, inverse_shift = recip(g)
        v = sat24(rnd(4096 * inverse_mantissa, inverse_shift - 8))
        sinr.append(min(65535, max(0, rnd(v - 4096, 4))))
        mu = max(1, (1 << 20) - g)
        mu_mantissa, mu_shift = recip(mu)
        bias_mantissa.append(mu_mantissa)
        bias_shift.append(mu_shift)

    # H. weights
    rows = [[(0, 0)] * ANTENNAS for _ in range(LAYERS)]
    for a in range(ANTENNAS):
        for l in range(LAYERS):
            acc = (0, 0)
            for k in range(LAYERS):
                acc = cadd(acc, cmul(solved[a][k], gram_inverse[k][l]))
            t = crnd_sat24(acc, 20)
            w = scale(conj(t), bias_mantissa[l], bias_shift[l] - 8)
            rows[l][a] = (sat16(w[0]), sat16(w[1]))

    return WeightTrace(lower, diagonal, whitened, scaled, gram, solved, gram_lower,
                       gram_diagonal, inverse_factor, gram_inverse, rows, sinr)


def weights(H, R):
    trace = weights_trace(H, R)
    return trace.rows, trace.sinr


# packing of store words and channel beats

def pack_row(row):
    word = 0
    for a in range(ANTENNAS):
        i, q = row[a]
        word |= (i & 0xFFFF) << (32 * a)
        word |= (q & 0xFFFF) << (32 * a + 16)
    return word


def unpack_row(word):
    return [(to_signed(word >> (32 * a), 16), to_signed(word >> (32 * a + 16), 16))
            for a in range(ANTENNAS)]


def pack_sinr(sinr):
    word = 0
    for l in range(LAYERS):
        word |= (sinr[l] & 0xFFFF) << (16 * l)
    return word


def unpack_sinr(word):
    return [(word >> (16 * l)) & 0xFFFF for l in range(LAYERS)]


def row_address(half, carrier, bundle, layer):
    return half * ROWS_PER_HALF + (carrier * BUNDLES + bundle) * LAYERS + layer


def upper_entries():
    return [(i, j) for i in range(ANTENNAS) for j in range(i, ANTENNAS)]


def pack_channel(H, R, diagonal_quadrature=None, beat8_high=0):
    """Nine channel beats. diagonal_quadrature and beat8_high fill fields that the block ignores."""
    beats = []
    for l in range(LAYERS):
        word = 0
        for a in range(ANTENNAS):
            i, q = as_pair(H[a][l])
            word |= (i & 0xFFFF) << (32 * a)
            word |= (q & 0xFFFF) << (32 * a + 16)
        beats.append(word)
    entries = upper_entries()
    for beat in range(5):
        word = 0
        for s in range(8):
            index = 8 * beat + s
            if index >= len(entries):
                break
            i_row, j_column = entries[index]
            i, q = as_pair(R[i_row][j_column])
            if i_row == j_column and diagonal_quadrature is not None:
                q = diagonal_quadrature[i_row]
            word |= (i & 0xFFFF) << (32 * s)
            word |= (q & 0xFFFF) << (32 * s + 16)
        if beat == 4:
            word |= (beat8_high & ((1 << 128) - 1)) << 128
        beats.append(word)
    return beats


def unpack_channel(beats):
    H = [[(0, 0)] * LAYERS for _ in range(ANTENNAS)]
    for l in range(LAYERS):
        for a in range(ANTENNAS):
            H[a][l] = (to_signed(beats[l] >> (32 * a), 16), to_signed(beats[l] >> (32 * a + 16), 16))
    R = [[(0, 0)] * ANTENNAS for _ in range(ANTENNAS)]
    for index, (i_row, j_column) in enumerate(upper_entries()):
        word = beats[4 + index // 8]
        s = index % 8
        R[i_row][j_column] = (to_signed(word >> (32 * s), 16), to_signed(word >> (32 * s + 16), 16))
    return H, R


# decompressor

def decompress(beat):
    exponent = (beat >> 216) & 0xF
    samples = []
    for k in range(12):
        mantissa_i = to_signed(beat >> (18 * k), 9)
        mantissa_q = to_signed(beat >> (18 * k + 9), 9)
        samples.append((sat16(mantissa_i << exponent), sat16(mantissa_q << exponent)))
    return samples


def compress(samples, exponent=None, ignored_high=0):
    """One IQ beat from 12 complex samples in the 16-bit sample scale.

    Without an exponent the smallest one is chosen at which every rounded
    mantissa fits 9 bits.
    """
    values = []
    for sample in samples:
        if isinstance(sample, complex):
            values.extend([sample.real, sample.imag])
        else:
            values.extend([float(sample[0]), float(sample[1])])

    def mantissas(e):
        return [int(np.floor(v / (1 << e) + 0.5)) for v in values]

    if exponent is None:
        exponent = 15
        for e in range(16):
            if all(-256 <= m <= 255 for m in mantissas(e)):
                exponent = e
                break
    word = 0
    for index, m in enumerate(mantissas(exponent)):
        word |= (sat(m, 9) & 0x1FF) << (9 * index)
    word |= exponent << 216
    word |= (ignored_high & ((1 << 36) - 1)) << 220
    return word


# equalizer and demapper

def equalize(row, samples8):
    acc = (0, 0)
    for a in range(ANTENNAS):
        acc = cadd(acc, cmul(as_pair(row[a]), as_pair(samples8[a])))
    return (sat16(rnd(acc[0], 12)), sat16(rnd(acc[1], 12)))


def bit_functions(u, modulation):
    if modulation == MOD_QPSK:
        return [u]
    if modulation == MOD_16QAM:
        return [u, 8192 - abs(u)]
    if modulation == MOD_64QAM:
        return [u, 16384 - abs(u), 8192 - abs(abs(u) - 16384)]
    return [u, 32768 - abs(u), 16384 - abs(abs(u) - 32768),
            8192 - abs(abs(abs(u) - 32768) - 16384)]


def demap(x, sinr, modulation):
    bits, grid_scale, llr_scale = MOD_CONSTANTS[modulation]
    x = as_pair(x)
    u_i = rnd(x[0] * grid_scale, 12)
    u_q = rnd(x[1] * grid_scale, 12)
    k = rnd(sinr * llr_scale, 16)
    terms_i = bit_functions(u_i, modulation)
    terms_q = bit_functions(u_q, modulation)
    llrs = []
    for index in range(bits // 2):
        llrs.append(sat8(rnd(terms_i[index] * k, 18)))
        llrs.append(sat8(rnd(terms_q[index] * k, 18)))
    return llrs


# configuration

@dataclass
class CarrierConfig:
    enable: bool = False
    layers: int = 1
    modulation: int = MOD_QPSK
    bundle_first: int = 0
    bundle_count: int = 1
    cb_count: int = 0
    cb_short: int = 0
    cb_len_short: int = 8
    cb_len_long: int = 8

    def bundles(self):
        return list(range(self.bundle_first, self.bundle_first + self.bundle_count))


@dataclass
class SlotConfig:
    symbols: int = 14
    carriers: list = field(default_factory=lambda: [CarrierConfig() for _ in range(CARRIERS)])

    def copy(self):
        return SlotConfig(self.symbols, [replace(c) for c in self.carriers])


ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_SLOT_CFG = 0x00C


def carrier_base(carrier):
    return 0x100 + 0x20 * carrier


def register_values(cfg):
    """Working-set registers of a configuration, as (address, value) in address order."""
    values = [(ADDR_SLOT_CFG, cfg.symbols & 0xF)]
    for c, carrier in enumerate(cfg.carriers):
        base = carrier_base(c)
        values.append((base + 0x0, (int(carrier.enable) & 1)
                       | (((carrier.layers - 1) & 3) << 1)
                       | ((carrier.modulation & 3) << 4)))
        values.append((base + 0x4, (carrier.bundle_first & 0x7F)
                       | ((carrier.bundle_count & 0x7F) << 8)))
        values.append((base + 0x8, (carrier.cb_count & 0xFF) | ((carrier.cb_short & 0xFF) << 8)))
        values.append((base + 0xC, carrier.cb_len_short & 0xFFFFF))
        values.append((base + 0x10, carrier.cb_len_long & 0xFFFFF))
    return values


RESET_CONFIG = SlotConfig()


def map_in_range(cfg):
    """Whether every carrier's BUNDLE_MAP, enabled or not, lets CTRL be written."""
    return all(1 <= c.bundle_count and c.bundle_first + c.bundle_count <= BUNDLES
               for c in cfg.carriers)


def applied_config(working, applied):
    """The set a write of APPLY leaves applied: the working set, or the old set if it is refused."""
    return working if map_in_range(working) else applied


def register_writes(cfg, previous=None):
    """Writes that take the working set from previous (all registers when None) to cfg."""
    old = dict(register_values(previous)) if previous is not None else {}
    return [(address, value) for address, value in register_values(cfg)
            if previous is None or old[address] != value]


def config_from_registers(registers):
    reset = dict(register_values(RESET_CONFIG))
    reset.update(registers)
    cfg = SlotConfig(symbols=reset[ADDR_SLOT_CFG] & 0xF, carriers=[])
    for c in range(CARRIERS):
        base = carrier_base(c)
        control = reset[base]
        bundle_map = reset[base + 0x4]
        cb_map = reset[base + 0x8]
        cfg.carriers.append(CarrierConfig(
            enable=bool(control & 1),
            layers=((control >> 1) & 3) + 1,
            modulation=(control >> 4) & 3,
            bundle_first=bundle_map & 0x7F,
            bundle_count=(bundle_map >> 8) & 0x7F,
            cb_count=cb_map & 0xFF,
            cb_short=(cb_map >> 8) & 0xFF,
            cb_len_short=reset[base + 0xC] & 0xFFFFF,
            cb_len_long=reset[base + 0x10] & 0xFFFFF))
    return cfg


# stream fields

def bundle_prbs(bundle):
    if bundle == BUNDLES - 1:
        return [272]
    return list(range(4 * bundle, 4 * bundle + 4))


def iq_tuser(slot, carrier, symbol, prb, antenna):
    return (slot & 7) | (carrier << 3) | (symbol << 5) | (prb << 9) | (antenna << 18)


def ch_tuser(slot, carrier, bundle, last_bundle):
    return (slot & 7) | (carrier << 3) | (bundle << 5) | (int(last_bundle) << 12)


def llr_tuser(carrier, symbol, slot, cb_start, cb_position):
    return carrier | (symbol << 2) | ((slot & 7) << 6) | (int(cb_start) << 9) | (cb_position << 10)


def enabled_carriers(cfg):
    return [c for c in range(CARRIERS) if cfg.carriers[c].enable]


def channel_order(cfg):
    """(carrier, bundle) in channel-stream order."""
    return [(c, b) for c in enabled_carriers(cfg) for b in cfg.carriers[c].bundles()]


def iq_order(cfg):
    """(symbol, carrier, bundle, prb, antenna, bundle's last beat) in IQ-stream order."""
    order = []
    for symbol in range(cfg.symbols):
        for c in enabled_carriers(cfg):
            for b in cfg.carriers[c].bundles():
                prbs = bundle_prbs(b)
                for prb in prbs:
                    for a in range(ANTENNAS):
                        order.append((symbol, c, b, prb, a, prb == prbs[-1] and a == ANTENNAS - 1))
    return order


def carrier_res(carrier_cfg):
    return sum(12 * len(bundle_prbs(b)) for b in carrier_cfg.bundles())


def llrs_per_symbol(carrier_cfg):
    bits = MOD_CONSTANTS[carrier_cfg.modulation][0]
    return carrier_res(carrier_cfg) * carrier_cfg.layers * bits


def code_block_starts(carrier_cfg):
    starts = []
    position = 0
    for block in range(carrier_cfg.cb_count):
        starts.append(position)
        if block < carrier_cfg.cb_short:
            position += carrier_cfg.cb_len_short
        else:
            position += carrier_cfg.cb_len_long
    return starts


# slot processing

@dataclass
class SlotResult:
    slot: int
    weights: dict
    llr: list


def process_slot(cfg, ch_beats, iq_beats):
    """One slot through the block.

    ch_beats and iq_beats are (tdata, tuser, tlast) in stream order. The
    beats are framed by the configuration and tlast is not looked at. The
    result holds the weight rows and SINRs by (carrier, bundle) and the
    output beats as (tdata, tkeep, tuser, tlast).
    """
    order = channel_order(cfg)
    if len(ch_beats) != 9 * len(order):
        raise ValueError("slot has %d channel beats, configuration needs %d"
                         % (len(ch_beats), 9 * len(order)))
    slot = ch_beats[0][1] & 7
    bundle_weights = {}
    for index, (c, b) in enumerate(order):
        beats = ch_beats[9 * index:9 * index + 9]
        expected_user = ch_tuser(slot, c, b, index == len(order) - 1)
        for tdata, tuser, _ in beats:
            if tuser != expected_user:
                raise ValueError("channel tuser %#x, expected %#x" % (tuser, expected_user))
        H, R = unpack_channel([tdata for tdata, _, _ in beats])
        bundle_weights[(c, b)] = weights(H, R)

    positions = iq_order(cfg)
    if len(iq_beats) != len(positions):
        raise ValueError("slot has %d IQ beats, configuration needs %d"
                         % (len(iq_beats), len(positions)))
    samples = {}
    for (symbol, c, b, prb, a, _), (tdata, tuser, _) in zip(positions, iq_beats):
        expected_user = iq_tuser(slot, c, symbol, prb, a)
        if tuser != expected_user:
            raise ValueError("IQ tuser %#x, expected %#x" % (tuser, expected_user))
        samples[(symbol, c, prb, a)] = decompress(tdata)

    output = []
    llr_count = {c: 0 for c in range(CARRIERS)}
    starts = {c: set(code_block_starts(cfg.carriers[c])) for c in range(CARRIERS)}
    for symbol in range(cfg.symbols):
        for c in enabled_carriers(cfg):
            carrier = cfg.carriers[c]
            llrs = []
            for b in carrier.bundles():
                rows, sinr = bundle_weights[(c, b)]
                for prb in bundle_prbs(b):
                    for k in range(12):
                        antenna_samples = [samples[(symbol, c, prb, a)][k] for a in range(ANTENNAS)]
                        for l in range(carrier.layers):
                            x = equalize(rows[l], antenna_samples)
                            llrs.extend(demap(x, sinr[l], carrier.modulation))
            beat_count = len(llrs) // 8
            for beat in range(beat_count):
                first = llr_count[c] + 8 * beat
                tdata = 0
                for j in range(8):
                    tdata |= (llrs[8 * beat + j] & 0xFF) << (8 * j)
                start = [p for p in range(first, first + 8) if p in starts[c]]
                position = start[0] - first if start else 0
                tuser = llr_tuser(c, symbol, slot, bool(start), position)
                output.append((tdata, 0xFF, tuser, int(beat == beat_count - 1)))
            llr_count[c] += len(llrs)
    return SlotResult(slot, bundle_weights, output)


def process_slots(slots):
    """slots: list of (cfg, ch_beats, iq_beats), one entry a sequential slot."""
    return [process_slot(cfg, ch, iq) for cfg, ch, iq in slots]


# double precision

def weights_double(H, R):
    """Ideal unbiased MMSE-IRC weights (4 x 8) and SINRs from the integer stream values."""
    h = np.array([[complex(*as_pair(H[a][l])) for l in range(LAYERS)]
                  for a in range(ANTENNAS)]) / 4096.0
    r = np.zeros((ANTENNAS, ANTENNAS), dtype=complex)
    for i in range(ANTENNAS):
        r[i, i] = as_pair(R[i][i])[0]
        for j in range(i + 1, ANTENNAS):
            r[i, j] = complex(*as_pair(R[i][j]))
            r[j, i] = np.conj(r[i, j])
    r /= 4096.0
    r_inverse_h = np.linalg.solve(r, h)
    gram = h.conj().T @ r_inverse_h + np.eye(LAYERS)
    gram_inverse = np.linalg.inv(gram)
    w = gram_inverse @ r_inverse_h.conj().T
    bias = np.real(np.diag(gram_inverse))
    # a layer with an all-zero channel column has bias 1 and no weights
    unbias = np.where(bias < 1.0, 1.0 / np.maximum(1.0 - bias, 1e-300), 0.0)
    return w * unbias[:, None], 1.0 / bias - 1.0


def bit_functions_double(u, modulation):
    if modulation == MOD_QPSK:
        return [u]
    if modulation == MOD_16QAM:
        return [u, 2 - abs(u)]
    if modulation == MOD_64QAM:
        return [u, 4 - abs(u), 2 - abs(abs(u) - 4)]
    return [u, 8 - abs(u), 4 - abs(abs(u) - 8), 2 - abs(abs(abs(u) - 8) - 4)]


def constellation_unit(modulation):
    points = 1 << MOD_CONSTANTS[modulation][0]
    return 1.0 / np.sqrt(2.0 * (points - 1) / 3.0)


def demap_double(x, sinr, modulation):
    """Max-log LLRs in units of 1/4, before rounding and saturation."""
    a = constellation_unit(modulation)
    terms_i = bit_functions_double(x.real / a, modulation)
    terms_q = bit_functions_double(x.imag / a, modulation)
    llr_scale = 2 * a * a * sinr * 4
    llrs = []
    for index in range(len(terms_i)):
        llrs.append(terms_i[index] * llr_scale)
        llrs.append(terms_q[index] * llr_scale)
    return llrs


# transmit side

def modulate(bits, modulation):
    """TS 38.211 mapping of one symbol's bits b(0) .. b(Q-1) to a unit-power point."""
    q = MOD_CONSTANTS[modulation][0]
    half = q // 2
    in_phase = bits[0::2]
    quadrature = bits[1::2]

    def level(dimension_bits):
        magnitude = 1
        for index in reversed(range(1, half)):
            magnitude = (1 << (half - index)) - (1 - 2 * dimension_bits[index]) * magnitude
        return (1 - 2 * dimension_bits[0]) * magnitude

    return complex(level(in_phase), level(quadrature)) * constellation_unit(modulation)


# case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_case(folder):
    """The hex files of a test case, split by sequential slot."""
    def path(name):
        return os.path.join(folder, name)

    counts = read_hex(path("count.hex"))
    slot_count = counts[4]
    writes = [[] for _ in range(slot_count)]
    for item in read_hex(path("cfg.hex")):
        writes[item >> 44].append(((item >> 32) & 0xFFF, item & 0xFFFFFFFF))
    ch = [[] for _ in range(slot_count)]
    for item in read_hex(path("ch.hex")):
        ch[item >> 270].append((item & ((1 << 256) - 1), (item >> 256) & 0x1FFF, (item >> 269) & 1))
    iq = [[] for _ in range(slot_count)]
    for item in read_hex(path("iq.hex")):
        iq[item >> 278].append((item & ((1 << 256) - 1), (item >> 256) & 0x1FFFFF, (item >> 277) & 1))
    llr = [[] for _ in range(slot_count)]
    for item in read_hex(path("llr.hex")):
        llr[item >> 86].append((item & ((1 << 64) - 1), (item >> 64) & 0xFF,
                                (item >> 72) & 0x1FFF, (item >> 85) & 1))
    return {"counts": counts, "writes": writes, "ch": ch, "iq": iq, "llr": llr}


def replay_case(folder):
    """Runs the model on a case's register writes and input beats.

    Returns the case and the expected output beats by sequential slot. A slot
    whose working set has a bundle map out of range runs on the set applied
    before it, because its write of APPLY is refused.
    """
    case = read_case(folder)
    registers = {}
    applied = None
    expected = []
    for seq in range(case["counts"][4]):
        registers.update(case["writes"][seq])
        applied = applied_config(config_from_registers(registers), applied)
        if applied is None:
            raise ValueError("%s: slot 0 has no applied configuration" % folder)
        expected.append(process_slot(applied, case["ch"][seq], case["iq"][seq]).llr)
    return case, expected
