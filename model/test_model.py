import itertools
import random

import numpy as np

import scenario
import ulrx_model as model


def random_bundle(rng, layers=4, noise=0.1, interferers=1):
    h = (rng.normal(size=(8, 4)) + 1j * rng.normal(size=(8, 4))) * 0.7 / np.sqrt(2)
    h[:, layers:] = 0
    r = noise * np.eye(8, dtype=complex)
    for _ in range(interferers):
        g = (rng.normal(size=8) + 1j * rng.normal(size=8)) / np.sqrt(2)
        r += np.outer(g, g.conj())
    H = [[(int(round(h[a, l].real * 4096)), int(round(h[a, l].imag * 4096)))
          for l in range(4)] for a in range(8)]
    R = [[(int(round(r[i, j].real * 4096)), int(round(r[i, j].imag * 4096)))
          for j in range(8)] for i in range(8)]
    return H, R


def test_recip_known_values():
    assert model.RECIP_TABLE[0] == 65028
    assert model.RECIP_TABLE[63] == 32897
    assert model.recip(1) == (65532, 4)
    assert model.recip(4096) == (65532, 16)
    assert model.recip(3) == (43689, 5)
    assert model.recip((1 << 23) - 1) == (32767, 26)


def test_recip_accuracy():
    worst = 0.0
    for x in range(1 << 15, 1 << 16):
        mantissa, shift = model.recip(x)
        assert 32767 <= mantissa <= 65535
        worst = max(worst, abs(mantissa * 2.0 ** -shift * x / 4096 - 1))
    assert worst < 1e-4


def test_recip_range():
    for bad in (0, 1 << 23):
        try:
            model.recip(bad)
        except ValueError:
            continue
        raise AssertionError("recip accepted %d" % bad)


def test_weights_close_to_double():
    rng = np.random.default_rng(7)
    for trial in range(20):
        layers = 1 + trial % 4
        H, R = random_bundle(rng, layers=layers, noise=0.05 + 0.0125 * trial,
                             interferers=trial % 3)
        rows, sinr = model.weights(H, R)
        w_double, sinr_double = model.weights_double(H, R)
        for l in range(layers):
            w_fixed = np.array([complex(*rows[l][a]) for a in range(8)]) / 4096
            error = np.linalg.norm(w_fixed - w_double[l]) / np.linalg.norm(w_double[l])
            assert error < 0.02, (trial, l, error)
            assert abs(10 * np.log10(sinr[l] / 256 / sinr_double[l])) < 0.1


def test_identity_covariance():
    H = [[(0, 0)] * 4 for _ in range(8)]
    for l in range(4):
        H[l][l] = (4096, 0)
    R = [[(4096, 0) if i == j else (0, 0) for j in range(8)] for i in range(8)]
    rows, sinr = model.weights(H, R)
    for l in range(4):
        for a in range(8):
            expected = (4096, 0) if a == l else (0, 0)
            assert abs(rows[l][a][0] - expected[0]) <= 2 and abs(rows[l][a][1]) <= 2
        assert abs(sinr[l] - 256) <= 1


def test_row_packing():
    rng = random.Random(3)
    for _ in range(50):
        row = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(8)]
        assert model.unpack_row(model.pack_row(row)) == row
        sinr = [rng.randint(0, 65535) for _ in range(4)]
        assert model.unpack_sinr(model.pack_sinr(sinr)) == sinr
    assert model.pack_row([(1, -1)] + [(0, 0)] * 7) == 0xFFFF0001
    assert model.pack_sinr([1, 2, 3, 4]) == 0x0004000300020001


def test_channel_packing():
    rng = np.random.default_rng(5)
    H, R = random_bundle(rng)
    beats = model.pack_channel(H, R, diagonal_quadrature=[123] * 8, beat8_high=(1 << 128) - 1)
    H2, R2 = model.unpack_channel(beats)
    assert H2 == H
    for i in range(8):
        for j in range(i, 8):
            expected = (R[i][j][0], 123) if i == j else R[i][j]
            assert R2[i][j] == expected
    assert model.weights(H2, R2) == model.weights(H, R)


def test_decompress():
    samples = [(255, -256), (1, -1), (0, 0)] * 4
    beat = model.compress(samples, exponent=0)
    assert model.decompress(beat) == samples
    wide = [(i << 8, q << 8) for i, q in samples]
    assert model.decompress(model.compress(wide, exponent=8))[0] == (32767, -32768)
    assert model.compress([(1000.0, -3000.0)] * 12) >> 216 == 4
    shifted = [(i << 3, q << 3) for i, q in samples]
    beat = model.compress(shifted, exponent=3, ignored_high=(1 << 36) - 1)
    assert beat >> 220 == (1 << 36) - 1
    assert model.decompress(beat) == shifted


def test_llr_signs():
    for modulation in range(4):
        bits_per_symbol = model.MOD_CONSTANTS[modulation][0]
        for bits in itertools.product((0, 1), repeat=bits_per_symbol):
            point = model.modulate(list(bits), modulation)
            x = (int(round(point.real * 4096)), int(round(point.imag * 4096)))
            llrs = model.demap(x, 100 * 256, modulation)
            assert len(llrs) == bits_per_symbol
            for bit, llr in zip(bits, llrs):
                assert (llr > 0) == (bit == 0), (modulation, bits, llrs)


def test_llr_known_value():
    # QPSK at SINR 1: u = 0.5 / a in grid units, LLR = 4 * 2 a^2 * u = 4 * 0.5 * sqrt(2)
    assert model.demap((2048, -2048), 256, model.MOD_QPSK) == [3, -3]
    assert model.demap((32767, 0), 65535, model.MOD_256QAM)[0] == 127


def test_config_registers():
    cfg = model.SlotConfig(symbols=3)
    cfg.carriers[1] = model.CarrierConfig(True, 3, 2, 66, 3, 5, 2, 100, 150)
    registers = dict(model.register_writes(cfg))
    assert registers[0x120] == 0x25
    assert registers[0x124] == 0x342
    assert registers[0x128] == 0x205
    assert model.config_from_registers(registers) == cfg
    changed = cfg.copy()
    changed.carriers[1].modulation = 3
    assert model.register_writes(changed, cfg) == [(0x120, 0x35)]


def test_slot_end_to_end():
    rng = np.random.default_rng(11)
    cfg = model.SlotConfig(symbols=2)
    cfg.carriers[1] = model.CarrierConfig(True, 3, model.MOD_16QAM, 67, 2, 3, 1, 100, 300)
    cfg.carriers[2] = model.CarrierConfig(True, 1, model.MOD_QPSK, 0, 1)
    slot = 6

    ch = []
    bundles = {}
    order = model.channel_order(cfg)
    for index, (c, b) in enumerate(order):
        bundles[(c, b)] = scenario.random_bundle(rng, cfg.carriers[c].layers, 0.02, 0)
        user = model.ch_tuser(slot, c, b, index == len(order) - 1)
        beats = model.pack_channel(bundles[(c, b)].H, bundles[(c, b)].R)
        ch.extend((tdata, user, int(beat == 8)) for beat, tdata in enumerate(beats))

    iq = []
    sent = {c: [] for c in range(3)}
    for symbol in range(cfg.symbols):
        for c in model.enabled_carriers(cfg):
            carrier = cfg.carriers[c]
            for b in carrier.bundles():
                prbs = model.bundle_prbs(b)
                layer_bits = []
                layer_symbols = []
                for _ in range(carrier.layers):
                    bits, points = scenario.random_symbols(rng, carrier.modulation, 12 * len(prbs))
                    layer_bits.append(bits)
                    layer_symbols.append(points)
                for re in range(12 * len(prbs)):
                    for l in range(carrier.layers):
                        sent[c].extend(int(bit) for bit in layer_bits[l][re])
                samples = scenario.received(rng, bundles[(c, b)], np.array(layer_symbols))
                for p, prb in enumerate(prbs):
                    for a in range(8):
                        tdata = scenario.compress_prb(samples[a, 12 * p:12 * p + 12])
                        iq.append((tdata, model.iq_tuser(slot, c, symbol, prb, a), 0))

    result = model.process_slot(cfg, ch, iq)
    received = {c: [] for c in range(3)}
    starts = []
    for tdata, tkeep, tuser, tlast in result.llr:
        assert tkeep == 0xFF
        c = tuser & 3
        assert (tuser >> 6) & 7 == slot
        if (tuser >> 9) & 1:
            starts.append((c, len(received[c]) + ((tuser >> 10) & 7)))
        received[c].extend(model.to_signed(tdata >> (8 * j), 8) for j in range(8))
    for c in (1, 2):
        assert len(received[c]) == len(sent[c])
        errors = sum((llr > 0) != (bit == 0) for llr, bit in zip(received[c], sent[c]))
        assert errors <= len(sent[c]) // 500, (c, errors)
    assert starts == [(1, 0), (1, 100), (1, 400)]
    last_flags = [tlast for _, _, _, tlast in result.llr]
    assert sum(last_flags) == cfg.symbols * 2 and last_flags[-1] == 1


def test_bundle_map_range():
    cfg = model.SlotConfig()
    assert model.map_in_range(cfg)
    for first, count, good in ((68, 1, True), (0, 69, True), (60, 9, True), (60, 10, False),
                               (5, 0, False), (68, 60, False)):
        bad = cfg.copy()
        bad.carriers[1] = model.CarrierConfig(False, 1, model.MOD_QPSK, first, count)
        assert model.map_in_range(bad) == good, (first, count)
        assert model.applied_config(bad, cfg) is (bad if good else cfg)


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass", test.__name__)
