import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import taberg_model as m


def complex_array(values):
    return np.array([v[0] + 1j * v[1] for v in values])


def freq_lags(classes, delays, powers):
    table = m.kernel_table()
    kernels = [m.kernel_lags(table, c) for c in classes]
    return m.lag_freq(kernels, [m.delay_phasor(d) for d in delays], powers)


def float_rows(lags, sigma2, rows):
    matrix = np.array([complex_array(row) for row in m.prb_matrix(lags, sigma2)])
    result = []
    for r in rows:
        rhs = complex_array([m.lag_at(lags, 2 * i - r) for i in range(6)])
        result.append(np.conj(np.linalg.solve(matrix, rhs)))
    return np.array(result)


def fixed_rows(weights, rows):
    return np.array([complex_array(m.weight_row(weights, r)) / 2 ** 15 for r in rows])


def largest_part(values):
    return max(max(abs(v[0]), abs(v[1])) for v in values)


def feed_all(block, beats):
    produced = []
    for beat in beats:
        produced.extend(block.feed(*beat))
    return produced


def small_slot(seed=3, first_prb=7, prb_count=5, symbols=(2, 11), snr_db=15):
    trps = [m.Trp(0.2e-6, 9, 0.0, 1200.0), m.Trp(0.7e-6, 13, -2.0, -1200.0)]
    return m.generate_slot(seed, first_prb, prb_count, list(symbols), trps, snr_db=snr_db)


# arithmetic primitives

def test_rounding_and_saturation():
    assert m.rnd(3, 1) == 2
    assert m.rnd(-3, 1) == -1
    assert m.rnd(-5, 2) == -1
    assert m.sat16(40000) == 32767
    assert m.sat18(-200000) == -131072
    assert m.cmul((32767, 0), (1234, -567)) == (1234, -567)
    assert m.cmul((-32768, 0), (-32768, 0)) == (32767, 0)


def test_descramble_saturates_corner():
    assert m.descramble((-32768, -32768), 1, 1) == (32767, 0)
    assert m.descramble((100, -50), 0, 0) == (25, -75)


def test_gold_jump_matches_direct():
    for seed in (0, 1, 0x2AAAAAAA, (1 << 31) - 1, m.dmrs_seed(3, 2, 511)):
        for first_prb in (0, 1, 2, 37, 255, 256, 272):
            assert m.gold_start_state(seed, first_prb) == m.gold_state_direct(seed, 12 * first_prb)
        pairs = m.gold_pilot_bits(seed, 270, 3)
        assert [c for pair in pairs for c in pair] == m.gold_sequence(seed, 12 * 270, 36)


def test_recip_error_bound():
    worst = 0.0
    over = 0
    for d in range(1, 1 << 17):
        y1, p = m.recip(d)
        error = abs(y1 * d / 2.0 ** (16 + p) - 1.0)
        worst = max(worst, error)
        over += error > 2.0 ** -14
    # the midpoint table leaves a few operands just above 2^-14, near x = 2^17
    assert worst < 7.2e-5
    assert over <= 182


# solver

def test_weights_match_float_wiener():
    lags = freq_lags((10, 14), (0.3e-6, 1.1e-6), (12000, 8000))
    result = m.prb_weights(lags, 2000)
    rows = list(range(-1, 6))
    error = np.abs(fixed_rows(result.weights, rows) - float_rows(lags, 2000, rows)).max()
    assert error < 6e-4


def test_mirrored_rows_match_float():
    lags = freq_lags((10, 14), (0.3e-6, 1.1e-6), (12000, 8000))
    result = m.prb_weights(lags, 2000)
    rows = list(range(6, 12))
    error = np.abs(fixed_rows(result.weights, rows) - float_rows(lags, 2000, rows)).max()
    assert error < 6e-4


def test_intermediates_exposed():
    lags = freq_lags((4, 4), (0.1e-6, 0.4e-6), (9000, 9000))
    result = m.prb_weights(lags, 500)
    factor = result.factor
    assert len(factor.E) == 6 and len(factor.L) == 6
    assert all(d >= factor.d_min for d in factor.d)
    assert len(result.solutions) == 7
    assert all(len(s.y) == len(s.z) == len(s.x) == 6 for s in result.solutions)
    assert len(result.weights) == 42
    words = m.weight_words(result.weights)
    assert all(0 <= w < 1 << 36 for w in words)
    assert m.weight_address(1, 5, 5) == 83


def test_flat_kernel_zero_noise_is_finite():
    for delays in ((0.2e-6, 0.9e-6), (0.5e-6, 0.5e-6)):
        lags = freq_lags((0, 0), delays, (16000, 16000))
        result = m.prb_weights(lags, 0)
        assert largest_part(result.weights) < 131071
        for solution in result.solutions:
            assert largest_part(solution.x) < 131071
            assert largest_part(solution.z) < 131071
        rows = list(range(-1, 12))
        error = np.abs(fixed_rows(result.weights, rows) - float_rows(lags, 0, rows)).max()
        assert error < 0.03


def test_doppler_tones_time_weights_are_finite():
    lags = m.lag_time([m.doppler_phasor(1600.0), m.doppler_phasor(-1600.0)], (16000, 16000))
    for symbols in ([2, 7, 11], [2, 5, 8, 11]):
        unloaded = np.array([[complex(*m.lag_at(lags, a - b)) for b in symbols] for a in symbols])
        assert np.linalg.matrix_rank(unloaded, tol=1e-3 * np.abs(unloaded).max()) == 2
        result = m.time_weights(lags, symbols)
        assert len(result.weights) == 14
        for row in result.weights:
            assert largest_part(row) < 32767
            assert row[len(symbols):] == [(0, 0)] * (4 - len(symbols))
        loaded = np.array([complex_array(row) for row in result.matrix])
        for l in range(14):
            rhs = complex_array(m.time_rhs(lags, symbols, l))
            expected = np.conj(np.linalg.solve(loaded, rhs))
            fixed = complex_array(result.weights[l][:len(symbols)]) / 2 ** 14
            assert np.abs(fixed - expected).max() < 3e-3


# packets and layouts

def test_slot_packet_round_trip():
    config = small_slot().config
    beats = m.slot_packet(config)
    assert len(beats) == 16
    assert all(cfg == 1 for cfg, _, _ in beats)
    assert [last for _, last, _ in beats] == [0] * 15 + [1]
    assert m.parse_slot_packet([d for _, _, d in beats]) == config


def test_kernel_packet_wraps():
    block = m.Block()
    words = [0x1111_0000_0000_0000 + i for i in range(10)]
    feed_all(block, m.kernel_packet(words, address=250))
    assert block.kernel[250:256] == words[:6]
    assert block.kernel[0:4] == words[6:]


def test_reorder_and_header_words():
    estimates = [[[(g, 100 * k + a) for a in range(4)] for k in range(12)] for g in range(2)]
    words = m.reorder_prb_words(estimates)
    beat = m.beat_from_words(words[24 + 2 * 5], words[24 + 2 * 5 + 1])
    assert m.unpack_beat(beat) == estimates[1][5]

    config = m.SlotConfig(first_prb=272, prb_count=1, symbols=[3, 12])
    status = m.status_word(config, 255, 7)
    assert m.bits(status, 8, 0) == 272
    assert m.bits(status, 17, 9) == 1
    assert m.bits(status, 20, 18) == 2
    assert m.bits(status, 24, 21) == 3 and m.bits(status, 28, 25) == 12
    assert m.bits(status, 44, 37) == 255
    assert m.bits(status, 52, 45) == 7
    assert status >> 53 == 0
    weights = [[(l, -i) for i in range(4)] for l in range(14)]
    header = m.header_words(status, weights)
    assert len(header) == 30
    assert m.unpack_beat(m.beat_from_words(header[2 + 2 * 13], header[3 + 2 * 13])) == weights[13]
    assert len(m.time_weight_words(weights)) == 28


# stream model

def test_block_stream_beats_and_header():
    test_slot = small_slot()
    config = test_slot.config
    block = m.Block(trace=True)
    feed_all(block, m.kernel_packet(m.kernel_table()))
    produced = feed_all(block, m.slot_beats(test_slot))

    n = len(config.symbols)
    assert len(produced) == 15 + 24 * config.prb_count * n
    assert produced == block.output
    assert block.errors == 0

    header = produced[:15]
    assert [tuser & 15 for tuser, _, _ in header] == [1] * 15
    assert [tuser >> 4 for tuser, _, _ in header] == list(range(15))
    assert [last for _, last, _ in header] == [0] * 14 + [1]
    status = header[0][2]
    assert m.bits(status, 8, 0) == config.first_prb
    assert m.bits(status, 17, 9) == config.prb_count
    assert m.bits(status, 20, 18) == n
    assert m.bits(status, 44, 37) == 0
    assert m.bits(status, 52, 45) == 0

    estimates = produced[15:]
    for index, (tuser, last, _) in enumerate(estimates):
        prb = index // 24 % config.prb_count
        symbol = index // (24 * config.prb_count)
        assert tuser & 1 == 0
        assert (tuser >> 1) & 1 == index // 12 % 2
        assert (tuser >> 2) & 3 == symbol
        assert tuser >> 4 == index % 12
        group_end = prb % 4 == 3 or prb == config.prb_count - 1
        assert last == int(group_end and index % 24 == 23)


def test_block_estimates_beat_raw_pilots():
    test_slot = small_slot(prb_count=8, snr_db=10)
    block = m.Block(trace=True)
    feed_all(block, m.kernel_packet(m.kernel_table()))
    feed_all(block, m.slot_beats(test_slot))
    truth = test_slot.channel
    first = test_slot.config.first_prb
    estimate_error = []
    pilot_error = []
    for _, record in block.records:
        for g in range(2):
            for k in range(12):
                column = 12 * (record.prb - first) + k
                true = truth[record.symbol, g, column]
                estimate_error.append(np.abs(complex_array(record.estimates[g][k]) - true) ** 2)
                if k % 2 == g:
                    pilot_error.append(np.abs(complex_array(record.ls[k]) - true) ** 2)
    assert np.mean(estimate_error) < 0.5 * np.mean(pilot_error)


def test_block_protocol_errors_and_credits():
    first = small_slot(seed=5, prb_count=2, symbols=(3,))
    second = small_slot(seed=6, prb_count=1, symbols=(2, 9))
    block = m.Block()
    feed_all(block, m.kernel_packet(m.kernel_table()))

    feed_all(block, [(1, 0, 5), (1, 1, 0)])
    feed_all(block, [(1, 1, m.PKT_KERNEL)])
    feed_all(block, [(0, 0, 0)])
    short = m.slot_packet(first.config)[:15]
    short[-1] = (1, 1, short[-1][2])
    feed_all(block, short)
    assert block.errors == 4 and block.returned_slots == 1

    produced = feed_all(block, m.slot_packet(first.config))
    assert len(produced) == 15
    assert m.bits(produced[0][2], 52, 45) == 4

    feed_all(block, m.slot_packet(second.config))
    feed_all(block, m.slot_packet(second.config))
    assert block.errors == 5 and block.discarded_slots == 1

    pilots = m.pilot_beats(first.received[0])
    pilots[0] = (0, 1, pilots[0][2])
    pilots[-1] = (0, 0, pilots[-1][2])
    produced = feed_all(block, pilots)
    assert len(produced) == 48 + 15
    assert m.bits(produced[48][2], 44, 37) == 1
    assert m.bits(produced[48][2], 52, 45) == 4
    assert block.errors == 7

    for symbol in second.received:
        feed_all(block, m.pilot_beats(symbol))
    feed_all(block, m.pilot_beats(first.received[0])[:1])
    assert block.errors == 8

    produced = feed_all(block, m.slot_packet(second.config))
    assert m.bits(produced[0][2], 44, 37) == 2
    assert m.bits(produced[0][2], 52, 45) == 8

    block.reset()
    assert block.errors == 0 and block.sequence == 0 and block.kernel[0] != 0


def test_discarded_slot_packets_return_credits():
    valid = small_slot(seed=12, prb_count=1, symbols=(4,))
    block = m.Block(auto_slot_credit=False)
    feed_all(block, m.kernel_packet(m.kernel_table()))

    empty = m.slot_packet(m.SlotConfig(first_prb=0, prb_count=1, symbols=[]))
    short = m.slot_packet(valid.config)[:15]
    short[-1] = (1, 1, short[-1][2])
    feed_all(block, empty)
    feed_all(block, short)
    assert block.errors == 2 and block.returned_slots == 2 and block.slot_credits == 0

    block.return_slot_credit()
    block.return_slot_credit()
    produced = feed_all(block, m.slot_beats(valid))
    assert len(produced) == 15 + 24
    assert m.bits(produced[0][2], 44, 37) == 0
    assert m.bits(produced[0][2], 52, 45) == 2

    block = m.Block()
    feed_all(block, m.kernel_packet(m.kernel_table()))
    feed_all(block, empty)
    feed_all(block, short)
    assert len(feed_all(block, m.slot_beats(valid))) == 15 + 24


def test_block_holds_next_header_until_slot_ends():
    first = small_slot(seed=8, prb_count=2, symbols=(2,))
    second = small_slot(seed=9, prb_count=1, symbols=(5,))
    block = m.Block(auto_slot_credit=False)
    feed_all(block, m.kernel_packet(m.kernel_table()))
    assert len(feed_all(block, m.slot_packet(first.config))) == 15
    assert feed_all(block, m.slot_packet(second.config)) == []
    feed_all(block, m.slot_packet(second.config))
    assert block.discarded_slots == 1

    produced = feed_all(block, m.pilot_beats(first.received[0]))
    assert len(produced) == 48 + 15
    assert produced[48][0] == 1
    assert m.bits(produced[48][2], 44, 37) == 1

    feed_all(block, m.slot_packet(second.config))
    assert block.discarded_slots == 2
    block.return_slot_credit()
    produced = feed_all(block, m.pilot_beats(second.received[0]))
    produced += feed_all(block, m.slot_packet(second.config))
    assert len(produced) == 24 + 15
    assert m.bits(produced[-15][2], 44, 37) == 2


def test_rank_deficient_streams():
    for case in (m.flat_kernel_case(), m.doppler_tones_case(), m.doppler_tones_case(symbols=(2, 5, 8, 11))):
        block = m.Block(trace=True)
        feed_all(block, m.kernel_packet(m.kernel_table()))
        produced = feed_all(block, m.slot_beats(case))
        assert len(produced) == 15 + 24 * case.config.prb_count * len(case.config.symbols)
        for _, record in block.records:
            assert largest_part(record.solve.weights) < 131071
            error = [np.abs(complex_array(record.estimates[g][k]) - case.channel[record.symbol, g, 12 * (record.prb - case.config.first_prb) + k])
                     for g in range(2) for k in range(12)]
            assert np.mean(np.square(error)) < 0.01 * np.mean(np.abs(case.channel) ** 2)


def test_beat_file_round_trip():
    beats = m.slot_packet(small_slot().config)
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "beats.txt")
        m.write_beats(path, beats)
        assert m.read_beats(path) == beats


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (test.__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
