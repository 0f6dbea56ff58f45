"""Slot-level reference model of the bunch separator bpm_chip."""

import numpy as np

TAPS = 24
FIFO_DEPTH = 8
FILL_A = 1
FILL_B = 2
CHIP_ID = 0x42504D31
METAL_REVISION = 1
# CTRL fields that a write changes only while the partition's ADC domain is held
DATA_PATH_FIELDS = 0x78
# the DCO runs at three CORE_CLK periods
DCO_PERIODS = 3
# the top takes a slot's smp_status with its samples, three slots after the
# slot, and shows it in STATUS from the slot after that
STATUS_LAG = 4


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def sign(value):
    return (value > 0) - (value < 0)


# capture

def pair_words(words, flop_start, pair_shift):
    """Pairs a word stream as the capture does: the pairing flip-flop is
    flop_start for words[0] and toggles every word; the word taken while it
    equals pair_shift is u and the next word is d."""
    pairs = []
    index = 0
    while index + 1 < len(words):
        flop = (flop_start + index) & 1
        if flop == pair_shift:
            pairs.append((words[index], words[index + 1]))
            index += 2
        else:
            index += 1
    return pairs


def shifted_pairs(pairs, dco_ps):
    """The pairs of a stream of normal pairs with the boundary one DCO period
    off: d of each pair and u of the next, written one DCO period later."""
    return [(time + dco_ps, (first[1], second[0]))
            for (time, first), (_next_time, second) in zip(pairs, pairs[1:])]


def divide(delta, sigma):
    """Returns (quotient, overrange) for one of the divider's two divisions."""
    if sigma <= 0 or abs(delta) >= sigma:
        return (1023 if delta >= 0 else -1023), True
    quotient = abs(delta) * 1024 // sigma
    return (quotient if delta >= 0 else -quotient), False


def combine(outputs, gains):
    """Sum and differences of one beam from four filter outputs."""
    e = [(y * g) >> 14 for y, g in zip(outputs, gains)]
    sigma = e[0] + e[1] + e[2] + e[3]
    delta_x = (e[0] + e[3]) - (e[1] + e[2])
    delta_y = (e[0] + e[1]) - (e[2] + e[3])
    return sigma, delta_x, delta_y


def position(delta_x, delta_y, sigma):
    x, over_x = divide(delta_x, sigma)
    y, over_y = divide(delta_y, sigma)
    return x, y, over_x or over_y


def frame_word(valid, beam, x, y):
    """24 bits as the three beats carry them: VALID, BEAM, X[10:0], Y[10:0]."""
    return (valid << 23) | (beam << 22) | ((x & 0x7FF) << 11) | (y & 0x7FF)


def frame_beats(word):
    valid = word >> 23 & 1
    beam = word >> 22 & 1
    x = word >> 11 & 0x7FF
    y = word & 0x7FF
    return [(valid << 7) | (beam << 6) | (x >> 5), ((x & 0x1F) << 3) | (y >> 8), y & 0xFF]


class Memories:
    """Contents that survive every reset."""

    def __init__(self):
        self.gate = [0] * 256
        self.pos_sum = [0] * 512
        self.int_sum = [0] * 256
        self.base = [[0] * 256 for _ in range(4)]
        self.taps = [[[0] * 256 for _ in range(4)] for _ in range(4)]


class Partition:

    def __init__(self, index, memories):
        self.index = index
        self.base = memories.base[index]
        self.taps = memories.taps[index]
        self.ctrl = 0
        self.mu = 0
        self.base_shift = 4
        self.level = 0
        self.underflow = 0
        self.overflow = 0
        self.reading = 0
        self.u_larger = 0
        self.hist_u = [0] * TAPS
        self.hist_d = [0] * TAPS
        self.history = 0
        self.peak = 0
        self.peak_bucket = 0
        self.undo = {}
        self.pairs = []
        self.source = None
        self.shift = 0
        self.consumed = 0
        self.in_reset = False
        self.dropping = False
        self.reset_from = None
        self.next_sample = None
        self.read_log = []

    # tap banks

    def tap_values(self, filter_index, tap_set, undo):
        values = []
        for word in range(TAPS // 4):
            address = tap_set * 8 + word
            for bank in (2 * filter_index, 2 * filter_index + 1):
                data = undo.get((bank, address), self.taps[bank][address])
                values.append(sext(data, 16))
                values.append(sext(data >> 16, 16))
        return values

    def store_taps(self, filter_index, tap_set, values, undo):
        first = 2 * filter_index
        for word in range(TAPS // 4):
            address = tap_set * 8 + word
            low = (values[4 * word] & 0xFFFF) | (values[4 * word + 1] & 0xFFFF) << 16
            high = (values[4 * word + 2] & 0xFFFF) | (values[4 * word + 3] & 0xFFFF) << 16
            for bank, data in ((first, low), (first + 1, high)):
                undo.setdefault((bank, address), self.taps[bank][address])
                self.taps[bank][address] = data

    # FIFO at the strobe of a slot

    def strobe(self, strobe_ps, period_ps, run):
        threshold = strobe_ps - 2 * period_ps
        counted = self.consumed
        while counted < len(self.pairs) and self.pairs[counted][0] < threshold:
            # a pair that finds the FIFO full is dropped; the write side is
            # taken to see the read pointer of the last strobe
            if counted - self.consumed >= FIFO_DEPTH:
                del self.pairs[counted]
                continue
            counted += 1
        level = counted - self.consumed
        self.level = min(level, 15)
        self.next_sample = None
        if not run or self.in_reset:
            self.level = 0
            self.reading = 0
            self.consumed = counted
            return
        if not self.reading:
            if level >= 4 + (self.ctrl >> 7 & 1):
                self.reading = 1
                self.take(strobe_ps)
            return
        if level == 0:
            self.underflow = 1
            self.reading = 0
        elif level >= 7:
            self.overflow = 1
            self.reading = 0
            self.consumed = counted
        else:
            self.take(strobe_ps)

    def take(self, strobe_ps):
        time, self.next_sample = self.pairs[self.consumed]
        self.read_log.append((strobe_ps, time))
        self.consumed += 1

    # processing of one slot's sample

    def process(self, sample, bucket, fill, tap_set, run, cancel):
        undo_last = self.undo
        self.undo = {}
        if sample is None:
            self.history = 0
            self.hist_u = [0] * TAPS
            self.hist_d = [0] * TAPS
            return None
        x_u, x_d = sample
        word = self.base[bucket]
        base_u = sext(word, 16)
        base_d = sext(word >> 16, 16)
        c_u = x_u - (base_u >> 4)
        c_d = x_d - (base_d >> 4)
        magnitude = max(abs(c_u), abs(c_d))
        if magnitude > self.peak:
            self.peak = magnitude
            self.peak_bucket = bucket
        if fill == 0 and self.ctrl >> 2 & 1:
            shift = self.base_shift
            new_u = (base_u + ((16 * x_u - base_u) >> shift)) & 0xFFFF
            new_d = (base_d + ((16 * x_d - base_d) >> shift)) & 0xFFFF
            self.base[bucket] = new_u | new_d << 16
        self.hist_u = [c_u] + self.hist_u[:-1]
        self.hist_d = [c_d] + self.hist_d[:-1]
        self.history = min(self.history + 1, TAPS)
        if fill == FILL_A:
            self.u_larger = int(abs(c_u) > abs(c_d))
        if self.history < TAPS:
            return None
        hist_u = np.array(self.hist_u, dtype=np.int64)
        hist_d = np.array(self.hist_d, dtype=np.int64)
        taps_a = np.array(self.tap_values(0, tap_set, undo_last), dtype=np.int64)
        taps_b = np.array(self.tap_values(1, tap_set, undo_last), dtype=np.int64)
        y_u = sat(((c_u << 15) - int(np.dot(taps_a, hist_d))) >> 13, 16)
        y_d = sat(((c_d << 15) - int(np.dot(taps_b, hist_u))) >> 13, 16)
        mu = self.mu
        if fill == FILL_A and self.ctrl >> 1 & 1 and run and not cancel[1]:
            step = sign(y_d)
            current = self.tap_values(1, tap_set, {})
            updated = [sat(t + step * (h >> mu), 16) for t, h in zip(current, self.hist_u)]
            self.store_taps(1, tap_set, updated, self.undo)
        if fill == FILL_B and self.ctrl & 1 and run and not cancel[0]:
            step = sign(y_u)
            current = self.tap_values(0, tap_set, {})
            updated = [sat(t + step * (h >> mu), 16) for t, h in zip(current, self.hist_d)]
            self.store_taps(0, tap_set, updated, self.undo)
        if self.dropping:
            return None
        return y_u, y_d

    def tap_access(self, bank, address, write, data):
        if write:
            self.undo.setdefault((bank, address), self.taps[bank][address])
            self.taps[bank][address] = data & 0xFFFFFFFF
            return 0
        return self.taps[bank][address]

    def status(self):
        return (self.level & 0xF) | self.underflow << 4 | self.overflow << 5 \
            | self.reading << 6 | self.u_larger << 7


class Chip:
    """One stretch of operation between releases of rst_n (an epoch).

    Times are in picoseconds from the edge that releases the core reset
    (chip cycle 0). Pairs are (write time, (u, d)) per partition."""

    def __init__(self, memories, period_ps=6666):
        self.mem = memories
        self.period = period_ps
        self.parts = [Partition(k, memories) for k in range(4)]
        self.run = 0
        self.adc_restart = 0
        self.last_bucket = 0xFF
        self.turn_offset = 0
        self.turns_log2 = 0
        self.gains = [0x4000] * 4
        self.overrange = 0
        self.turn_seen = 0
        self.turn_slip = 0
        self.turn_armed = 1
        self.avg_partial = 0
        self.overrange_count = 0
        self.avg_state = "idle"
        self.avg_done = 0
        self.avg_turn = 0
        self.bucket = 0
        self.turn_pending = False
        self.samples = [None] * 4
        self.slot = 0
        self.smp_status = []

    # registers

    def write(self, address, data):
        data &= 0xFFFFFFFF
        unit = address >> 12
        if unit == 0:
            self.write_top(address & 0xFFF, data)
        elif unit <= 4:
            self.write_partition(self.parts[unit - 1], address & 0xFFF, data)

    def write_top(self, offset, data):
        if offset == 0x001:
            self.run = data & 1
            old = self.adc_restart
            self.adc_restart = data >> 4 & 0xF
            for k in range(4):
                asserted = self.adc_restart >> k & 1
                if asserted and not old >> k & 1:
                    self.parts[k].in_reset = True
                    self.parts[k].reset_from = self.slot
                if not asserted and old >> k & 1:
                    self.release_adc(k)
        elif offset == 0x002:
            self.last_bucket = data & 0xFF
            self.turn_offset = data >> 8 & 0xFF
        elif offset == 0x003:
            self.turns_log2 = data & 0xF
        elif offset == 0x004:
            if data & 1:
                self.avg_state = "armed"
                self.avg_done = 0
                self.avg_partial = 0
        elif offset == 0x005:
            if data >> 2 & 1:
                self.overrange = 0
            if data >> 3 & 1:
                self.turn_seen = 0
            if data >> 4 & 1:
                self.turn_slip = 0
        elif offset == 0x007:
            self.overrange_count = 0
        elif 0x008 <= offset <= 0x00B:
            self.gains[offset - 8] = data & 0xFFFF
        elif offset == 0x00C:
            if data & 1:
                self.turn_armed = 1
        elif 0x100 <= offset <= 0x1FF:
            self.mem.gate[offset & 0xFF] = data & 0xFFFF
        elif 0x200 <= offset <= 0x3FF:
            self.mem.pos_sum[offset & 0x1FF] = data
        elif 0x400 <= offset <= 0x4FF:
            self.mem.int_sum[offset & 0xFF] = data

    def drop_outputs(self, k):
        """The outputs of partition k from this slot on are sent while its ADC
        domain is in reset and are dropped; their samples were read before
        the reset, so they still adapt and update the baselines and PEAK."""
        self.parts[k].dropping = True

    def release_adc(self, k):
        part = self.parts[k]
        part.in_reset = False
        part.dropping = False
        # pairs written while the domain was held are lost, and so is the
        # first one after the release; the stimulus keeps these pairs zero
        start = self.slot_time(part.reset_from)
        stop = self.slot_time(self.slot) + 3 * self.period * 2
        shift = part.ctrl >> 3 & 1
        if shift == part.shift:
            kept = [p for p in part.pairs[part.consumed:] if not start <= p[0] < stop]
        else:
            # PAIR_SHIFT is taken by the capture while the domain is held, so the
            # pairs from the release on follow the new boundary
            kept = [p for p in self.pairing(part, shift) if p[0] >= stop]
        part.pairs = part.pairs[:part.consumed] + kept

    def pairing(self, part, shift):
        """Partition part's pairs with PAIR_SHIFT = shift against the pairing
        that the discovery after rst_n sets, which is the stream's own."""
        if part.source is None:
            part.source = list(part.pairs)
        part.shift = shift
        if not shift:
            return list(part.source)
        return shifted_pairs(part.source, DCO_PERIODS * self.period)

    def write_partition(self, part, offset, data):
        if offset == 0x000:
            if part.in_reset:
                part.ctrl = data & 0xFF
            else:
                part.ctrl = (data & 0xFF & ~DATA_PATH_FIELDS) | (part.ctrl & DATA_PATH_FIELDS)
        elif offset == 0x001:
            part.mu = data & 0xF
        elif offset == 0x002:
            part.base_shift = data & 0xF
        elif offset == 0x003:
            if data >> 4 & 1:
                part.underflow = 0
            if data >> 5 & 1:
                part.overflow = 0
        elif offset == 0x004:
            part.peak = 0
            part.peak_bucket = 0
        elif 0x100 <= offset <= 0x1FF:
            part.base[offset & 0xFF] = data
        elif 0x400 <= offset <= 0x7FF:
            part.tap_access(offset >> 8 & 3, offset & 0xFF, True, data)

    def read(self, address):
        unit = address >> 12
        offset = address & 0xFFF
        if unit == 0:
            return self.read_top(offset)
        if unit <= 4:
            return self.read_partition(self.parts[unit - 1], offset)
        return 0

    def read_top(self, offset):
        if offset == 0x000:
            return CHIP_ID
        if offset == 0x001:
            return self.run | self.adc_restart << 4
        if offset == 0x002:
            return self.last_bucket | self.turn_offset << 8
        if offset == 0x003:
            return self.turns_log2
        if offset == 0x005:
            busy = int(self.avg_state != "idle")
            return self.avg_done | busy << 1 | self.overrange << 2 | self.turn_seen << 3 \
                | self.turn_slip << 4 | self.turn_armed << 5 | self.avg_partial << 6 \
                | self.partition_status() << 8
        if offset == 0x006:
            return self.bucket
        if offset == 0x007:
            return self.overrange_count
        if 0x008 <= offset <= 0x00B:
            return self.gains[offset - 8]
        if offset == 0x00D:
            return METAL_REVISION
        if 0x100 <= offset <= 0x1FF:
            return self.mem.gate[offset & 0xFF]
        if 0x200 <= offset <= 0x3FF:
            return self.mem.pos_sum[offset & 0x1FF]
        if 0x400 <= offset <= 0x4FF:
            return self.mem.int_sum[offset & 0xFF]
        return 0

    def read_partition(self, part, offset):
        if offset == 0x000:
            return part.ctrl
        if offset == 0x001:
            return part.mu
        if offset == 0x002:
            return part.base_shift
        if offset == 0x003:
            return part.status()
        if offset == 0x004:
            return part.peak_bucket | part.peak << 8
        if 0x100 <= offset <= 0x1FF:
            return part.base[offset & 0xFF]
        if 0x400 <= offset <= 0x7FF:
            return part.taps[offset >> 8 & 3][offset & 0xFF]
        return 0

    def partition_status(self):
        """STATUS bits 15:8 in the slot that ran last: READING of partition
        K in bit K, UNDERFLOW or OVERFLOW in bit 4 + K."""
        slot = self.slot - 1 - STATUS_LAG
        return self.smp_status[slot] if slot >= 0 else 0

    # timing

    def slot_time(self, slot):
        return 6 * slot * self.period

    def strobe_time(self, part, slot):
        phase = min(part.ctrl >> 4 & 7, 5)
        return (6 * slot + 3 + phase) * self.period

    # one slot

    def step(self, tap_accesses=()):
        """Runs slot self.slot. tap_accesses: (partition, bank, address,
        write, data) served in this slot; each cancels its filter's update
        (an optional sixth item False leaves the update, to show that a
        check would see a lost cancellation).
        Returns (frame word, published sigma, tap read values)."""
        # the partitions' status as the slot's sample is taken, after the last strobe
        status = 0
        for k, part in enumerate(self.parts):
            status |= part.reading << k | (part.underflow | part.overflow) << (4 + k)
        self.smp_status.append(status)

        n = self.slot
        bucket = self.bucket
        gate = self.mem.gate[bucket]
        fill = gate & 3
        tap_set = gate >> 2 & 0x1F
        publish_b = gate >> 7 & 1
        average = gate >> 8 & 1
        cancels = [[False, False] for _ in range(4)]
        for access in tap_accesses:
            if len(access) < 6 or access[5]:
                cancels[access[0]][access[1] >> 1] = True

        outputs = []
        for k, part in enumerate(self.parts):
            outputs.append(part.process(self.samples[k], bucket, fill, tap_set, self.run, cancels[k]))
        read_values = []
        for access in tap_accesses:
            k, bank, address, write, data = access[:5]
            read_values.append(self.parts[k].tap_access(bank, address, write, data))
        for k, part in enumerate(self.parts):
            part.strobe(self.strobe_time(part, n), self.period, self.run)
            self.samples[k] = part.next_sample

        # combiner, divider and frame
        sigma = 0
        if fill == 0 or any(o is None for o in outputs):
            word = frame_word(0, 0, 0, 0)
        else:
            beam = 0 if fill == FILL_A else 1 if fill == FILL_B else publish_b
            chosen = [o[beam] for o in outputs]
            sigma, delta_x, delta_y = combine(chosen, self.gains)
            x, y, over = position(delta_x, delta_y, sigma)
            word = frame_word(int(not over), beam, x, y)
            if over:
                self.overrange = 1
                self.overrange_count = min(self.overrange_count + 1, 0xFFFF)

        # averager
        if self.avg_state == "armed" and bucket == 0:
            self.avg_state = "running"
            self.avg_turn = 0
        elif self.avg_state == "running" and bucket == 0:
            self.avg_turn += 1
            if self.avg_turn >= 1 << min(self.turns_log2, 12):
                self.avg_state = "idle"
                self.avg_done = 1
        if self.avg_state == "running" and average and fill != 0 and any(o is None for o in outputs):
            self.avg_partial = 1
        if self.avg_state == "running" and average:
            x = sext(word >> 11, 11)
            y = sext(word, 11)
            if self.avg_turn == 0:
                self.mem.pos_sum[2 * bucket] = x & 0xFFFFFFFF
                self.mem.pos_sum[2 * bucket + 1] = y & 0xFFFFFFFF
                self.mem.int_sum[bucket] = sigma & 0xFFFFFFFF
            else:
                self.mem.pos_sum[2 * bucket] = (self.mem.pos_sum[2 * bucket] + x) & 0xFFFFFFFF
                self.mem.pos_sum[2 * bucket + 1] = (self.mem.pos_sum[2 * bucket + 1] + y) & 0xFFFFFFFF
                self.mem.int_sum[bucket] = (self.mem.int_sum[bucket] + sigma) & 0xFFFFFFFF

        # slot timer
        if bucket == self.last_bucket:
            self.bucket = 0
        else:
            self.bucket = (bucket + 1) & 0xFF
        if self.turn_pending:
            self.turn_seen = 1
            self.turn_pending = False
            if self.turn_armed:
                self.bucket = self.turn_offset
                self.turn_armed = 0
            else:
                buckets = self.last_bucket + 1
                distance = (self.bucket - self.turn_offset) % buckets
                if 1 < distance < buckets - 1:
                    self.turn_slip = 1
        self.slot += 1
        return word, sigma, read_values
