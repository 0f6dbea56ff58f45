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


def partition(primed=True):
    memories = bm.Memories()
    part = bm.Partition(0, memories)
    if primed:
        prime(part)
    return part


def prime(part, samples=bm.TAPS - 1):
    """Fills the filter history with zero samples of empty slots, so that
    the next sample gives an output."""
    for _ in range(samples):
        assert part.process((0, 0), 255, 0, 0, 1, (False, False)) is None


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


def test_first_output_needs_a_full_history():
    part = partition(primed=False)
    outputs = [part.process((5, 5), 0, 0, 0, 1, (False, False)) for _ in range(bm.TAPS)]
    assert outputs[:-1] == [None] * (bm.TAPS - 1)
    assert outputs[-1] == (20, 20)


def test_slot_without_sample_empties_the_history():
    part = partition()
    assert part.process((5, 5), 0, 0, 0, 1, (False, False)) is not None
    assert part.process(None, 0, 0, 0, 1, (False, False)) is None
    outputs = [part.process((5, 5), 0, 0, 0, 1, (False, False)) for _ in range(bm.TAPS)]
    assert outputs[:-1] == [None] * (bm.TAPS - 1)
    assert outputs[-1] is not None


def test_no_adaptation_without_output():
    part = partition(primed=False)
    part.ctrl = 0x2
    for _ in range(bm.TAPS - 1):
        assert adapt_d(part, (7, 100)) is None
    assert part.taps[2][0] == 0 and part.taps[3][0] == 0
    # the first output adapts every tap from the full history
    adapt_d(part, (7, 100))
    assert part.taps[2][0] == 7 | 7 << 16
    assert part.taps[3][5] == 7 | 7 << 16


def test_samples_without_output_still_update_baseline_peak_and_u_larger():
    part = partition(primed=False)
    part.ctrl = 0x4
    assert part.process((32, -48), 9, 0, 0, 1, (False, False)) is None
    assert part.base[9] == (0xFFD0 << 16) | 32     # 0 + (16x >>> 4)
    assert part.peak == 48 and part.peak_bucket == 9
    assert part.process((40, 30), 4, bm.FILL_A, 0, 1, (False, False)) is None
    assert part.u_larger == 1


def test_peak_keeps_the_first_bucket_that_reaches_it():
    memories = bm.Memories()
    chip = bm.Chip(memories)
    part = chip.parts[1]
    part.base[6] = 0x0010 << 16                     # d baseline of 1 LSB
    for bucket, sample in ((3, (-19, 4)), (6, (7, 21)), (8, (20, -20)), (2, (-19, 0))):
        part.process(sample, bucket, 0, 0, 1, (False, False))
    assert chip.read(0x2004) == 6 | 20 << 8
    chip.write(0x2004, 0x12345678)
    assert chip.read(0x2004) == 0
    part.process(None, 1, 0, 0, 1, (False, False))
    part.process((-4095, 0), 1, 0, 0, 1, (False, False))
    assert chip.read(0x2004) == 1 | 4095 << 8


def test_read_delay_starts_at_five_pairs():
    period = 6666
    slot = 6 * period
    reads = {}
    for delay in (0, 1):
        part = partition(primed=False)
        part.ctrl = delay << 7
        part.pairs = [(slot * i + 20000, (i, -i)) for i in range(12)]
        reads[delay] = []
        for n in range(10):
            part.strobe((6 * n + 3) * period, period, True)
            reads[delay].append(part.next_sample)
    assert reads[0][:4] == [None] * 4 and reads[0][4] == (0, 0)
    assert reads[1][:5] == [None] * 5 and reads[1][5] == (0, 0)
    assert reads[1][6:] == reads[0][5:9]


def test_read_delay_register_bit():
    chip = bm.Chip(bm.Memories())
    chip.write(0x0001, 1 << 6)
    chip.write(0x3000, 0xFFFFFFFF)
    assert chip.read(0x3000) == 0xFF


def bucket_chip(last_bucket=15, offset=5):
    chip = bm.Chip(bm.Memories())
    chip.last_bucket = last_bucket
    chip.turn_offset = offset
    return chip


def run_slots(chip, count, marker_slots=()):
    buckets = []
    for _ in range(count):
        chip.turn_pending = chip.slot in marker_slots
        buckets.append(chip.bucket)
        chip.step()
    return buckets


def test_armed_marker_loads_offset_once():
    chip = bucket_chip()
    assert chip.read(0x005) >> 5 & 1 == 1
    buckets = run_slots(chip, 40, marker_slots=(2, 18, 35))
    assert buckets[:4] == [0, 1, 2, 5]
    # later markers in step with the count only check it
    assert buckets[4:] == [(6 + i) % 16 for i in range(36)]
    assert chip.read(0x005) & 0x38 == 0x08


def test_marker_one_slot_late_or_early_is_no_slip():
    chip = bucket_chip()
    run_slots(chip, 4, marker_slots=(2,))
    # slot 2 + 16k is the marker's slot; take it one slot either way
    buckets = run_slots(chip, 60, marker_slots=(19, 33, 51))
    assert buckets == [(6 + i) % 16 for i in range(60)]
    assert chip.turn_slip == 0


def test_marker_two_slots_off_sets_turn_slip():
    chip = bucket_chip()
    run_slots(chip, 4, marker_slots=(2,))
    run_slots(chip, 20, marker_slots=(20,))
    assert chip.read(0x005) >> 4 & 1 == 1
    chip.write(0x005, 0x10)
    assert chip.read(0x005) >> 4 & 1 == 0
    run_slots(chip, 20, marker_slots=(32,))
    assert chip.turn_slip == 1


def test_turn_slip_compares_modulo_h():
    chip = bucket_chip(last_bucket=15, offset=0)
    run_slots(chip, 4, marker_slots=(0,))
    # next buckets 15 and 1 are within one of 0, modulo 16
    run_slots(chip, 40, marker_slots=(15, 33))
    assert chip.turn_slip == 0


def test_turn_sync_rearms_the_marker():
    chip = bucket_chip()
    run_slots(chip, 4, marker_slots=(2,))
    chip.write(0x00C, 0)
    assert chip.turn_armed == 0
    chip.write(0x00C, 1)
    assert chip.read(0x005) >> 5 & 1 == 1
    assert chip.read(0x00C) == 0
    chip.turn_offset = 12
    buckets = run_slots(chip, 6, marker_slots=(6,))
    assert buckets == [6, 7, 8, 12, 13, 14]
    assert chip.read(0x005) & 0x30 == 0


def averaging_chip():
    memories = bm.Memories()
    memories.gate[0] = 0x100
    memories.gate[1] = 0x101
    chip = bm.Chip(memories)
    chip.last_bucket = 1
    chip.run = 1
    return chip


def test_avg_partial_for_a_filled_slot_without_all_outputs():
    chip = averaging_chip()
    chip.write(0x004, 1)
    run_slots(chip, 6)
    # bucket 1 is filled and no partition gives an output
    assert chip.read(0x005) >> 6 & 1 == 1
    chip.write(0x005, 0x40)
    assert chip.avg_partial == 1
    chip.write(0x004, 1)
    assert chip.read(0x005) >> 6 & 1 == 0


def test_avg_partial_only_in_the_run_and_filled_slots():
    chip = averaging_chip()
    run_slots(chip, 6)
    assert chip.avg_partial == 0
    chip.mem.gate[1] = 0x001
    chip.write(0x004, 1)
    run_slots(chip, 6)
    assert chip.avg_state == "idle" and chip.avg_partial == 0


def test_outputs_in_flight_at_a_restart_are_dropped_but_adapt():
    chip = bm.Chip(bm.Memories())
    part = chip.parts[0]
    prime(part)
    part.ctrl = 0x2
    chip.drop_outputs(0)
    assert part.process((7, 100), 1, bm.FILL_A, 0, 1, (False, False)) is None
    assert part.taps[2][0] == 7
    part.dropping = False
    assert part.process((7, 100), 1, bm.FILL_A, 0, 1, (False, False)) is not None


def test_status_shows_the_partitions_status_four_slots_late():
    chip = bm.Chip(bm.Memories())
    chip.run = 1
    slot = 6 * chip.period
    chip.parts[1].pairs = [(slot * i + 20000, (i, -i)) for i in range(6)]
    mirrored = []
    for _ in range(20):
        chip.step()
        mirrored.append(chip.read(0x005) >> 8 & 0xFF)
    # partition 1 reads at the strobes of slots 4 to 9 and underflows at that of slot 10
    assert chip.parts[1].underflow == 1
    assert mirrored[:9] == [0] * 9
    assert mirrored[9:15] == [0x02] * 6
    assert mirrored[15:] == [0x20] * 5
    # a clear made in slot 20 shows from slot 24
    chip.write(0x2003, 0x10)
    assert chip.read(0x2003) >> 4 & 1 == 0
    for _ in range(4):
        chip.step()
        assert chip.read(0x005) >> 8 & 0xFF == 0x20
    chip.step()
    assert chip.read(0x005) >> 8 & 0xFF == 0


def test_status_partition_bits_ignore_writes():
    chip = bm.Chip(bm.Memories())
    chip.parts[2].overflow = 1
    chip.parts[3].reading = 1
    for _ in range(bm.STATUS_LAG + 1):
        chip.step()
    assert chip.read(0x005) >> 8 & 0xFF == 0x48
    chip.write(0x005, 0xFF00)
    assert chip.read(0x005) >> 8 & 0xFF == 0x48


def test_ctrl_write_while_the_domain_runs_keeps_pairing_and_strobe():
    chip = bm.Chip(bm.Memories())
    chip.write(0x2000, 0x30)
    assert chip.read(0x2000) == 0x00
    chip.write(0x2000, 0xFF)
    # ADAPT_U, ADAPT_D, BASE_UPDATE and READ_DELAY are written, PAIR_SHIFT and STROBE_PHASE kept
    assert chip.read(0x2000) == 0x87
    assert chip.strobe_time(chip.parts[1], 0) == 3 * chip.period


def test_ctrl_write_while_the_domain_is_held():
    chip = bm.Chip(bm.Memories())
    chip.write(0x0001, 1 | 1 << 5)
    chip.write(0x2000, 0x5A)
    chip.write(0x3000, 0x5A)
    assert chip.read(0x2000) == 0x5A
    assert chip.read(0x3000) == 0x02
    chip.write(0x0001, 1)
    assert chip.read(0x2000) == 0x5A
    assert chip.strobe_time(chip.parts[1], 2) == (12 + 3 + 5) * chip.period
    chip.write(0x2000, 0x00)
    assert chip.read(0x2000) == 0x58


def test_revision_register():
    chip = bm.Chip(bm.Memories())
    assert chip.read(0x000D) == 1
    assert chip.read(0x000E) == 0
    chip.write(0x000D, 0xFFFFFFFF)
    assert chip.read(0x000D) == 1


def test_shifted_pairs():
    pairs = [(100, (1, 2)), (200, (3, 4)), (300, (5, 6))]
    assert bm.shifted_pairs(pairs, 50) == [(150, (2, 3)), (250, (4, 5))]


def test_pair_shift_taken_at_the_release():
    chip = bm.Chip(bm.Memories())
    slot = 6 * chip.period
    part = chip.parts[0]
    part.pairs = [(slot * i + 20000, (100 + i, -i)) for i in range(60)]
    chip.write(0x0001, 1 << 4)
    chip.write(0x1000, 0x08)
    for _ in range(10):
        chip.step()
    chip.write(0x0001, 0)
    # pairs written while held and the first after the release are lost; the rest are
    # paired across the old boundary, one DCO period later
    assert part.pairs[part.consumed] == (slot * 10 + 20000 + 3 * chip.period, (-10, 111))
    assert part.pairs[-1] == (slot * 58 + 20000 + 3 * chip.period, (-58, 159))
    for _ in range(10):
        chip.step()
    chip.write(0x0001, 1 << 4)
    chip.write(0x1000, 0x00)
    chip.write(0x0001, 0)
    assert part.pairs[part.consumed] == (slot * 21 + 20000, (121, -21))
