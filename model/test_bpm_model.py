import bpm_model as bm


def test_divider_overrange_case_of_the_review():
    sigma, delta_x, delta_y = 40, 80, 0
    assert (30 - 10 - 10 + 30, (30 + 30) - (-10 - 10), (30 - 10) - (-10 + 30)) == (sigma, delta_x, delta_y)
    assert bm.position(delta_x, delta_y, sigma) == (1023, 0, True)


def test_divider_sigma_not_positive():
    assert bm.divide(0, 0) == (1023, True)
    assert bm.divide(-5, -12) == (-1023, True)
    assert bm.divide(3, -12) == (1023, True)


def test_divider_difference_as_large_as_sigma():
    assert bm.divide(40, 40) == (1023, True)
    assert bm.divide(-40, 40) == (-1023, True)
    assert bm.divide(39, 40) == (998, False)


def test_divider_rounds_toward_zero():
    assert bm.divide(10, 40) == (256, False)
    assert bm.divide(-10, 40) == (-256, False)
    assert bm.divide(-1, 3) == (-341, False)
    assert bm.divide(1, 3) == (341, False)


def test_combiner_with_gains():
    # 0x2000 is one half: E = (30, -10, -10, 30) from y = (60, -20, -20, 60)
    assert bm.combine([60, -20, -20, 60], [0x2000] * 4) == (40, 80, 0)
    # an odd product rounds toward minus infinity
    assert bm.combine([-3, 0, 0, 0], [0x2000] * 4) == (-2, -2, -2)


def test_frame_beats():
    word = bm.frame_word(1, 1, -2, 5)
    assert bm.frame_beats(word) == [0xFF, 0xF0, 0x05]


def test_pairing_and_pair_shift():
    words = [10, 20, 11, 21, 12, 22]
    assert bm.pair_words(words, 0, 0) == [(10, 20), (11, 21), (12, 22)]
    assert bm.pair_words(words, 1, 0) == [(20, 11), (21, 12)]
    assert bm.pair_words(words, 1, 1) == [(10, 20), (11, 21), (12, 22)]


def partition():
    memories = bm.Memories()
    part = bm.Partition(0, memories)
    return part


def test_baseline_subtraction_and_update():
    part = partition()
    part.base[3] = (0xFFEF << 16) | 0x0050        # d: -17, u: 5 LSB
    part.ctrl = 0x4
    y_u, y_d = part.process((100, 10), 3, 0, 0, 1, (False, False))
    assert part.hist_u[0] == 95
    assert part.hist_d[0] == 12                    # -17 >>> 4 = -2
    # k = 4: u 0x50 + ((1600 - 80) >>> 4) = 175, d -17 + ((160 + 17) >>> 4) = -6
    assert part.base[3] == (0xFFFA << 16) | 175
    assert (y_u, y_d) == (4 * 95, 4 * 12)


def test_fir_output_and_saturation():
    part = partition()
    part.taps[0][0] = 0x4000                       # a0 = 0.5
    y_u, y_d = part.process((100, 40), 0, 3, 0, 1, (False, False))
    assert y_u == ((100 << 15) - 0x4000 * 40) >> 13 == 320
    assert y_d == 160
    part = partition()
    part.taps[0][0] = 0x80008000                   # a0 = a1 = -1
    part.taps[1][0] = 0x80008000                   # a2 = a3 = -1
    outputs = [part.process((2047, 2047), 0, 3, 0, 1, (False, False))[0] for _ in range(4)]
    assert outputs == [16376, 24564, 32752, 32767]  # the last is 40940 before saturation


def adapt_d(part, sample):
    return part.process(sample, 1, bm.FILL_A, 0, 1, (False, False))


def test_lms_same_set_rule_saturates_each_step():
    part = partition()
    part.ctrl = 0x2
    part.mu = 0
    part.taps[2][0] = 32760                        # b0
    adapt_d(part, (10, 2000))
    assert bm.sext(part.taps[2][0], 16) == 32767   # sat(32760 + 10)
    adapt_d(part, (-10, 2000))
    # sat(sat(32760 + 10) - 10), not 32760
    assert bm.sext(part.taps[2][0], 16) == 32757
    assert bm.sext(part.taps[2][0] >> 16, 16) == 10


def test_update_is_delayed_by_one_slot():
    part = partition()
    part.ctrl = 0x2
    part.mu = 2
    y0 = adapt_d(part, (400, 100))[1]
    assert y0 == 400                                # taps zero
    # slot 1 filters with the taps from before slot 0's update
    y1 = adapt_d(part, (0, 100))[1]
    assert y1 == 400
    # slot 2 sees slot 0's b0 = +100 (but not slot 1's, which adds 0 to b0)
    y2 = adapt_d(part, (0, 100))[1]
    b0 = 100
    b1 = 100
    assert y2 == ((100 << 15) - b0 * 0 - b1 * 0 - 0) >> 13 == 400
    y3 = adapt_d(part, (4, 0))[1]
    # slots 0 to 1 updated: b0 = 100, b1 = 100, b2 from slot 2 not yet
    assert y3 == (0 - (100 * 4 + 100 * 0 + 0 * 0 + 0 * 400)) >> 13


def test_register_access_cancels_the_update():
    part = partition()
    part.ctrl = 0x2
    part.mu = 0
    adapt_d(part, (7, 100))
    part.process((7, 100), 1, bm.FILL_A, 0, 1, (False, True))
    value = part.tap_access(2, 0, False, 0)
    # only slot 0's step reached b0 and b1
    assert bm.sext(value, 16) == 7
    assert bm.sext(value >> 16, 16) == 0
    adapt_d(part, (7, 100))
    # the cancelled slot added nothing: b0 = 7 + 7, b1 = 0 + 7
    assert bm.sext(part.taps[2][0], 16) == 14
    assert bm.sext(part.taps[2][0] >> 16, 16) == 7


def test_register_write_in_the_cancelled_slot_takes_the_next_step():
    part = partition()
    part.ctrl = 0x2
    part.mu = 0
    adapt_d(part, (7, 100))
    part.process((7, 100), 1, bm.FILL_A, 0, 1, (False, True))
    part.tap_access(2, 0, True, 0x00050003)
    adapt_d(part, (7, 100))
    assert part.taps[2][0] == ((5 + 7) << 16) | (3 + 7)


def test_fifo_start_rule_and_underflow():
    part = partition()
    period = 6666
    slot = 6 * period
    part.pairs = [(slot * i + 20000, (i, -i)) for i in range(6)]
    reads = []
    for n in range(12):
        part.strobe((6 * n + 3) * period, period, True)
        reads.append(part.next_sample)
    # a pair written 20 ns into slot i is counted at strobe i + 1 (its
    # threshold lies 2 periods before the strobe) and read three strobes later
    assert reads[:4] == [None] * 4
    assert reads[4:10] == [(i, -i) for i in range(6)]
    assert part.level == 0
    assert part.underflow == 1 and part.reading == 0


def test_averager_first_turn_writes():
    memories = bm.Memories()
    memories.pos_sum[0] = 0x1234
    memories.int_sum[0] = 0x5678
    memories.gate[0] = 0x100
    memories.gate[1] = 0x100
    chip = bm.Chip(memories)
    chip.last_bucket = 1
    chip.turns_log2 = 1
    chip.write(0x004, 1)
    for _ in range(8):
        chip.step()
    assert memories.pos_sum[0] == 0 and memories.int_sum[0] == 0
    assert chip.avg_done == 1 and chip.avg_state == "idle"
