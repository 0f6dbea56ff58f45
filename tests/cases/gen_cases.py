#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected results for every run."""

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import bpm_model as bm  # noqa: E402

P = 6666                  # CORE_CLK period, ps
SLOT = 6 * P
DCO = 3 * P               # locked to CORE_CLK, see adc_source
SCK = 40000
WRITE_LEN = 1980000       # csn low to the next frame's csn low
READ_LEN = 2380000
WRITE_ISSUE = 20000 + 47 * SCK
READ_ISSUE = 20000 + 15 * SCK
CANDIDATES = 4
TAPS_WORDS = bm.TAPS // 4
H = 16

# each DCO at its own phase, every edge 1.67 ns from the nearest CORE_CLK edge
DCO_PHASES = (6, 9, 13, 16)
DCO_START = [5000 + 3333 * phase for phase in DCO_PHASES]

# a pair's DCO periods: as locked, held low, one CORE_CLK period each, or a
# sixteenth of one. The edges of a burst come BURST_LAG late, because the
# stimulus enters it 2.5 ns after an edge and leaves it at its own data delay.
PAIR_NORMAL, PAIR_STOPPED, PAIR_FAST, PAIR_BURST = range(4)
BURST_LAG = 2500 - P / 32

OP_WRITE, OP_READ, OP_WRITE_QUICK, OP_ABORT, OP_TURN, OP_RESET, OP_DISCOVER, \
    OP_CANDIDATES, OP_END, OP_CSN_GAP, OP_TEST_MODE, OP_RESET_HOLD, OP_PHASE = range(1, 14)

TOP_CTRL = 0x001
SLOT_CFG = 0x002
AVG_CFG = 0x003
AVG_ARM = 0x004
TOP_STATUS = 0x005
PARTITION_STATUS = 0xFF00
OVERRANGE_COUNT = 0x007
GAIN = 0x008
TURN_SYNC = 0x00C
REVISION = 0x00D
GATE = 0x100
POS_SUM = 0x200
INT_SUM = 0x400


def write_window(address):
    """Slots, from the one holding the issuing edge, in which a write may
    first act on the model's slot: registers read at the slot start, the
    partition's own registers, the combiner's gains and the averager's arm."""
    unit = address >> 12
    offset = address & 0xFFF
    if unit == 0 and GAIN <= offset < GAIN + 4:
        return -5, 2
    if unit == 0 and offset == AVG_ARM:
        return -7, 4
    if unit == 0 and offset in (TOP_STATUS, OVERRANGE_COUNT):
        return -10, 3
    if unit == 0 and offset == TOP_CTRL:
        return -4, 3
    if unit == 0:
        return -1, 3
    return -2, 4


def part_address(k, offset):
    return 0x1000 * (k + 1) + offset


def gate_word(fill, tap_set=0, publish_b=0, average=0):
    return fill | tap_set << 2 | publish_b << 7 | average << 8


class Epoch:

    def __init__(self, rise):
        self.rise = rise
        first = (rise - P // 2) // P + 1
        self.e2 = (first + 1) * P + P // 2
        self.fall = None
        self.phase = [0, 0, 0, 0]
        self.phase_changes = []
        self.data = {}
        self.check_from = 10 ** 9
        self.bunch_reference = None
        self.frames_base = 0
        self.turns = []
        self.armed = True
        self.last_buckets = []
        self.bucket_memo = {}

    def slot_of(self, time):
        return (time - self.e2) // SLOT

    def phase_at(self, k, time):
        """STROBE_PHASE of partition k for a pair written at time."""
        phase = self.phase[k]
        for since, part, value in self.phase_changes:
            if part == k and since <= time:
                phase = value
        return phase

    def slot_start(self, slot):
        return self.e2 + slot * SLOT

    def slots(self):
        end = self.fall if self.fall is not None else self.end
        return max(0, (end - self.e2) // SLOT + 1)

    def frames(self):
        end = self.fall if self.fall is not None else self.end
        # a frame counts when its third beat is sampled well before the end
        return max(0, (end - self.e2 - 8 * P) // SLOT + 1)


class Run:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.cmds = []
        self.events = []
        self.epochs = []
        # the clocks run for two slots with rst_n high before the first reset
        self.cursor = 1000 + 2 * SLOT
        self.reads = 0
        self.dco_windows = {k: [] for k in range(4)}
        self.dco_start = list(DCO_START)
        # odd pairs of partition k from pair first to pair last come jitter ps early
        self.jitter = {}
        self.held_fall = None
        self.checks = []
        self.fixed = {}

    # bench commands

    def command(self, time, op, address=0, data=0, aux=0):
        self.cmds.append((time, op, address, data & 0xFFFFFFFF, aux))

    @property
    def epoch(self):
        return self.epochs[-1]

    def at(self, time):
        assert time >= self.cursor, (self.name, time, self.cursor)
        self.cursor = time

    def at_slot(self, slot, issue=WRITE_ISSUE, offset=3 * P):
        self.at(self.epoch.slot_start(slot) + offset - issue)

    def wait_slots(self, slots):
        self.cursor += slots * SLOT

    def hold_reset(self):
        """rst_n falls here and stays low until the next reset(), which then
        holds it low for low_ps more."""
        self.held_fall = self.cursor
        if self.epochs:
            self.epochs[-1].fall = self.cursor
        self.command(self.cursor, OP_RESET_HOLD)
        self.cursor += 100000

    def write_in_reset(self, address, data):
        """A write frame sent while rst_n is low, which the chip must not take."""
        assert self.held_fall is not None
        self.command(self.cursor, OP_WRITE, address, data)
        self.cursor += WRITE_LEN

    def reset(self, low_ps=100000):
        fall = self.cursor
        if self.held_fall is None and self.epochs:
            self.epochs[-1].fall = fall
        self.held_fall = None
        rise = fall + low_ps
        epoch = Epoch(rise)
        epoch.frames_base = sum(e.frames() for e in self.epochs)
        self.epochs.append(epoch)
        self.command(fall, OP_RESET, low_ps // 1000, epoch.frames_base, -1)
        self.cursor = rise + 100000

    def write(self, address, data, quick=None, candidates_from=None):
        """candidates_from: the write acts in one of the slots from there on,
        one for each candidate, and the bench keeps the one that matches."""
        start = self.cursor
        issue = start + WRITE_ISSUE
        epoch = self.epoch
        base = epoch.slot_of(issue)
        unit = address >> 12
        offset = address & 0xFFF
        if 1 <= unit <= 4 and 0x400 <= offset <= 0x7FF:
            self.events.append(dict(kind="tap", epoch=len(self.epochs) - 1, part=unit - 1,
                                    bank=offset >> 8 & 3, word=offset & 0xFF, write=True,
                                    data=data, lo=base, hi=base + 3, cand=False))
        else:
            if address == TURN_SYNC and data & 1:
                epoch.armed = True
            low, high = write_window(address)
            self.events.append(dict(kind="write", epoch=len(self.epochs) - 1, address=address,
                                    data=data, lo=max(base + low, 0), hi=base + high))
            if candidates_from is not None:
                self.events[-1].update(cand=True, lo=base + candidates_from)
        if quick is None:
            self.command(start, OP_WRITE, address, data)
            self.cursor = start + WRITE_LEN
        else:
            lag, gap = quick
            self.command(start, OP_WRITE_QUICK, address, data, lag << 16 | gap)
            self.cursor = start + 20000 + 47 * SCK + lag + gap
        return base

    def write_landing(self, address, data, cycle):
        """A write of SLOT_CFG or a GAIN that its register holds from chip cycle
        cycle on. The issuing edge comes half a period before the CORE_CLK edge
        that the request's synchronizer samples it at, so the landing is defined."""
        epoch = self.epoch
        self.at(epoch.e2 + (cycle - 3) * P - P // 2 - WRITE_ISSUE)
        self.write(address, data)
        if address == SLOT_CFG:
            # the value held in the first cycle of slot n decides the bucket of slot n + 1
            slot = -(-cycle // 6)
            epoch.last_buckets.append((slot, data & 0xFF))
        else:
            assert GAIN <= address < GAIN + 4
            # slot n takes the gain held in chip cycle 6n + 28, for X, Y and sigma alike
            slot = -(-(cycle - 28) // 6)
        self.events[-1].update(lo=slot, hi=slot)
        return slot

    def read(self, address, cand=False, window=None, mask=0xFFFFFFFF, expect=None, require=0):
        """require: bits that must stay checked, the same in every slot of the
        read's window."""
        start = self.cursor
        if address == TOP_STATUS:
            # every STATUS read also checks the partitions' status bits
            mask |= PARTITION_STATUS
        if expect is not None:
            # outside what the model runs: the value comes from the specification's rules
            self.fixed[self.reads] = (mask, expect & mask)
            self.reads += 1
            self.command(start, OP_READ, address)
            self.cursor = start + READ_LEN
            return None
        issue = start + READ_ISSUE
        epoch = self.epoch
        base = epoch.slot_of(issue)
        unit = address >> 12
        offset = address & 0xFFF
        if 1 <= unit <= 4 and 0x400 <= offset <= 0x7FF:
            first = base - 2 if cand else base
            self.events.append(dict(kind="tap", epoch=len(self.epochs) - 1, part=unit - 1,
                                    bank=offset >> 8 & 3, word=offset & 0xFF, write=False,
                                    data=0, lo=first, hi=first + 3, cand=cand, read=self.reads,
                                    mask=mask))
        else:
            low, high = window if window else (-8, 7)
            self.events.append(dict(kind="read", epoch=len(self.epochs) - 1, address=address,
                                    lo=max(base + low, 0), hi=base + high, read=self.reads,
                                    mask=mask, require=require))
        self.reads += 1
        self.command(start, OP_READ, address)
        self.cursor = start + READ_LEN
        return base

    def test_mode(self, slots):
        """test_mode high for a number of slots with scan_en low. The epoch ends
        where it rises, because the result bus then runs on CORE_CLK, and only
        reads with a fixed expectation may follow until the next reset."""
        self.epoch.fall = self.cursor
        self.command(self.cursor, OP_TEST_MODE, 0, slots * SLOT // 1000)
        self.cursor += slots * SLOT + 100000

    def abort(self, address, bits):
        self.command(self.cursor, OP_ABORT, address, 0xFFFFFFFF, bits)
        self.cursor += 20000 + bits * SCK + 40000

    def turn(self, slot, offset, phase=3 * P // 2):
        """A marker edge at phase after the start of slot. An edge between
        three and 4.5 periods into the slot can be taken in the slot or the
        next, so it must find the marker not armed and the count in step
        with TURN_OFFSET, where both give the same slots and status."""
        epoch = self.epoch
        self.command(epoch.slot_start(slot) + phase, OP_TURN)
        assert phase <= 3 * P or phase >= 9 * P // 2 or not epoch.armed
        taken = slot if phase <= 3 * P else slot + 1
        epoch.turns.append((taken, offset, epoch.armed))
        epoch.armed = False
        return taken

    def discover(self, k):
        """The bench reads U_LARGER and takes PAIR_SHIFT as the value that
        makes u the word of the even DCO periods, as the stimulus has it. Every
        later CTRL write of the partition carries bit 3 against that value, and
        every CTRL read shows it so, which is the model's PAIR_SHIFT."""
        self.command(self.cursor, OP_DISCOVER, part_address(k, 0))
        self.cursor += READ_LEN

    def phase_search_result(self, k, ctrl, phase):
        """The bench writes CTRL with the STROBE_PHASE that its search found
        from the LEVEL reads since the last such write; the model takes the
        phase that the stimulus planted."""
        start = self.cursor
        self.write(part_address(k, 0), ctrl | phase << 4)
        self.cmds[-1] = (start, OP_PHASE, part_address(k, 0), ctrl, 0)

    def dco(self, k, pairs, mode):
        """From the first pair of partition k that starts at the cursor or
        later, the next pairs run in another mode."""
        times, _modes = pair_schedule(self, k, self.cursor + 2 * DCO)
        index = len(times)
        self.dco_windows[k].append((index, pairs, mode))
        return index

    def candidates(self):
        self.command(self.cursor, OP_CANDIDATES)

    def end(self, figure=False):
        self.epoch.end = self.cursor
        self.command(self.cursor, OP_END, 0, sum(e.frames() for e in self.epochs), int(figure))


# start-up after rst_n

def hold_dc(epoch, first, stop):
    # DC inputs with a strong d keep the error's sign, so every slot's step is alike
    for slot in range(first, stop):
        for j in range(4):
            epoch.data[(j, slot)] = (500 + 40 * j, 900 + 30 * j)


def held_writes(run, writes, run_bit=1, release=None):
    """Partition CTRL writes with the ADC domains of their partitions held:
    ADC_RESTART set, the writes, and the restart cleared, which writes TOP_CTRL
    with release. PAIR_SHIFT and STROBE_PHASE change only so."""
    held = 0
    for k, _data in writes:
        held |= 1 << (4 + k)
    run.write(TOP_CTRL, run_bit | held)
    for k, data in writes:
        run.epoch.phase_changes.append((run.cursor, k, data >> 4 & 7))
        run.write(part_address(k, 0), data)
    return run.write(TOP_CTRL, run_bit if release is None else release)


def boot(run, first, phases, gates, taps=None, sets=(0,), settle=40, setup=(), base_words=None):
    """Configures the chip after rst_n, finds PAIR_SHIFT from U_LARGER in a
    beam-A-only bucket and starts the FIFOs again by the start rule."""
    epoch = run.epoch
    epoch.phase = list(phases)
    discover_level = 1000
    run.write(SLOT_CFG, H - 1)
    if first:
        for bucket in range(H):
            run.write(GATE + bucket, gate_word(bm.FILL_A) if bucket == 1 else gates[bucket])
        for k in range(4):
            for bucket in range(H):
                run.write(part_address(k, 0x100 + bucket), (base_words or {}).get((k, bucket), 0))
    else:
        run.write(GATE + 1, gate_word(bm.FILL_A))
    held_writes(run, [(k, phases[k] << 4) for k in range(4)], run_bit=0, release=1)

    # a turn marker fixes the bucket count whatever LAST_BUCKET did before
    turn_slot = epoch.slot_of(run.cursor) + 2
    run.turn(turn_slot, 0)
    run.cursor = max(run.cursor, epoch.slot_start(turn_slot + 2 * H))
    for k in range(4):
        run.discover(k)
    held_writes(run, [(k, phases[k] << 4) for k in range(4)])
    zero_from = epoch.slot_of(run.cursor) + 8
    if first and taps is not None:
        for k in range(4):
            for tap_set in sets:
                for bank in range(4):
                    for word in range(TAPS_WORDS):
                        run.write(part_address(k, 0x400 + bank * 256 + tap_set * 8 + word),
                                  taps[k][tap_set][bank][word])
    run.write(GATE + 1, gates[1])
    for address, data in setup:
        run.write(address, data)

    # the FIFOs start again by the start rule; the first pair read after it
    # is uncertain by one slot, so the inputs are zero from here until the
    # checks begin and every filter history holds zeros alone
    run.wait_slots(8)
    run.write(TOP_CTRL, 0)
    run.wait_slots(4)
    run.write(TOP_CTRL, 1)
    for k in range(4):
        run.write(part_address(k, 3), 0x30)
    run.write(TOP_STATUS, 0xC)
    run.write(OVERRANGE_COUNT, 0)
    check_from = epoch.slot_of(run.cursor) + settle
    epoch.check_from = check_from
    epoch.data_from = check_from
    run.cursor = max(run.cursor, epoch.slot_start(check_from - 10))

    # the discovery's inputs start after the marker, so that the first sample that
    # reaches PEAK falls in a known bucket, whatever pairs the release lost
    def boot_data(k, slot):
        if turn_slot + 8 <= slot < zero_from:
            return (discover_level, 0)
        return (0, 0)
    epoch.boot_data = boot_data
    return check_from


# pairs and their slots

def pair_schedule(run, k, duration):
    """Write times (the falling DCO edge that completes the pair) and modes
    of partition k's pairs up to duration."""
    modes = {}
    for first, count, mode in run.dco_windows[k]:
        for index in range(first, first + count):
            modes[index] = mode
    times = []
    pair_modes = []
    edge = run.dco_start[k] - DCO // 2
    while True:
        mode = modes.get(len(times), PAIR_NORMAL)
        half = {PAIR_FAST: P, PAIR_BURST: P / 16}.get(mode, DCO // 2)
        edge += 4 * half
        if edge >= duration:
            break
        early = pair_jitter(run, k, len(times)) if mode == PAIR_NORMAL else 0
        times.append((edge + BURST_LAG if mode == PAIR_BURST else edge) - early)
        pair_modes.append(mode)
    return times, pair_modes


def pair_jitter(run, k, index):
    """How much earlier than locked the DCO of partition k completes a pair:
    the odd pairs of the jitter window come early, the even ones in time."""
    jitter, first, last = run.jitter.get(k, (0, 0, 0))
    return jitter if first <= index < last and index % 2 else 0


def sample_slot(epoch, k, time):
    """The slot whose sample a pair written at time becomes, by the start rule."""
    relative = time - epoch.e2
    threshold = (1 + min(epoch.phase_at(k, time), 5)) * P
    counted = math.ceil((relative - threshold) / SLOT)
    margin = (counted * SLOT + threshold) - relative
    assert margin >= 1500 and SLOT - margin >= 1500, ("pair too close to the strobe window", k, margin)
    if relative - threshold == counted * SLOT:
        counted += 1
    return counted + 4


def build_pairs(run, duration):
    """Each partition's pairs as (write time, mode, (u, d)); a pair outside
    the normal mode carries zeros."""
    streams = []
    for k in range(4):
        pairs = []
        times, modes = pair_schedule(run, k, duration)
        for time, mode in zip(times, modes):
            value = (0, 0)
            for epoch in run.epochs:
                end = epoch.fall if epoch.fall is not None else duration
                if epoch.rise <= time < end and mode == PAIR_NORMAL:
                    if epoch.bunch_reference is None:
                        slot = sample_slot(epoch, k, time)
                    else:
                        # a bunch reaches every ADC at once: the data follows the
                        # reference ADC's pair of the same bunch
                        ref = epoch.bunch_reference
                        slot = sample_slot(epoch, ref, time + run.dco_start[ref] - run.dco_start[k])
                    if slot < epoch.data_from:
                        value = epoch.boot_data(k, slot)
                    else:
                        value = epoch.data.get((k, slot), (0, 0))
            pairs.append((time, mode, value))
        streams.append(pairs)
    return streams


# model runs

def simulate(run, streams, position, candidate, cancel=True):
    memories = bm.Memories()
    frames = []
    reads = {}
    for number, epoch in enumerate(run.epochs):
        chip = bm.Chip(memories, P)
        end = epoch.fall if epoch.fall is not None else epoch.end
        for k in range(4):
            chip.parts[k].pairs = [(time - epoch.e2, value) for time, mode, value in streams[k]
                                   if epoch.rise + 2 * DCO <= time < end and mode != PAIR_STOPPED]
        slots = epoch.slots() + 1
        by_slot = {}
        for event in run.events:
            if event["epoch"] != number:
                continue
            if event["kind"] == "read":
                for slot in range(event["lo"], event["hi"] + 1):
                    by_slot.setdefault(slot, []).append(("snap", event))
                continue
            if event.get("cand"):
                slot = event["lo"] + candidate
            else:
                slot = event["lo"] if position == 0 else event["hi"]
            by_slot.setdefault(slot, []).append(("do", event))
            if event["kind"] == "write" and event["address"] == TOP_CTRL:
                # a restart reaches the outputs of the two slots before it in flight
                by_slot.setdefault(slot - 2, []).append(("drop", event))
        turns = set(turn[0] for turn in epoch.turns)
        frames = []
        for slot in range(slots):
            accesses = []
            tap_events = []
            for action, event in by_slot.get(slot, []):
                if action == "drop":
                    for k in range(4):
                        if event["data"] >> (4 + k) & 1:
                            chip.drop_outputs(k)
                elif action == "do" and event["kind"] == "write":
                    chip.write(event["address"], event["data"])
                elif action == "do" and event["kind"] == "tap":
                    accesses.append((event["part"], event["bank"], event["word"],
                                     event["write"], event["data"], cancel or not event["cand"]))
                    tap_events.append(event)
            chip.turn_pending = slot in turns
            word, _sigma, values = chip.step(accesses)
            frames.append(word)
            for event, value in zip(tap_events, values):
                if not event["write"]:
                    reads.setdefault(event["read"], []).append(value & event["mask"])
            for action, event in by_slot.get(slot, []):
                if action == "snap":
                    reads.setdefault(event["read"], []).append(chip.read(event["address"]) & event["mask"])
        if not hasattr(epoch, "model_frames"):
            epoch.model_frames = {}
            epoch.read_logs = {}
        epoch.model_frames[(position, candidate)] = ([0] * 8 + frames)[:epoch.frames()]
        epoch.read_logs[(position, candidate)] = [part.read_log for part in chip.parts]
    return reads


def expected(run, streams):
    uses_candidates = any(e.get("cand") for e in run.events)
    columns = CANDIDATES if uses_candidates else 1
    reads = {}
    for candidate in range(columns):
        for position in (0, 1):
            values = simulate(run, streams, position, candidate)
            for read, seen in values.items():
                reads.setdefault(read, {}).setdefault(candidate, []).extend(seen)
    frame_lines = []
    dont_care = 0
    for epoch in run.epochs:
        for index in range(epoch.frames()):
            entry = []
            for candidate in range(CANDIDATES):
                column = candidate if candidate < columns else 0
                low = epoch.model_frames[(0, column)][index]
                high = epoch.model_frames[(1, column)][index]
                slot = index - 8
                care = low == high and (slot < 0 or slot >= epoch.check_from)
                if low != high and slot >= epoch.check_from:
                    dont_care += 1
                    if dont_care <= 3 and candidate == 0:
                        print(f"  {run.name}: slot {slot} of epoch {run.epochs.index(epoch)} unchecked")
                entry.append((int(care), low if care else 0))
            frame_lines.append(tuple(entry))
    read_masks = {e["read"]: e["mask"] for e in run.events if "read" in e}
    read_lines = []
    for read in range(run.reads):
        entry = []
        for candidate in range(CANDIDATES):
            column = candidate if candidate < columns else 0
            seen = reads.get(read, {}).get(column, [])
            if not seen:
                entry.append((0, 0))
                continue
            mask = read_masks[read]
            for value in seen:
                mask &= ~(value ^ seen[0])
            entry.append((mask & 0xFFFFFFFF, seen[0] & mask))
        read_lines.append(tuple(entry))
    for read, (mask, value) in run.fixed.items():
        read_lines[read] = tuple([(mask, value)] * CANDIDATES)
    for event in run.events:
        if event.get("require"):
            for mask, _value in read_lines[event["read"]]:
                assert mask & event["require"] == event["require"], (run.name, event["read"], f"{mask:08x}")
    if any(e["kind"] == "tap" and e["cand"] for e in run.events):
        # a partition that loses the cancellation must fail some checked read
        lost = simulate(run, streams, 0, 0, cancel=False)
        caught = [read for read, values in lost.items()
                  if all((values[0] ^ value) & mask for mask, value in read_lines[read])]
        assert caught, "a lost cancellation would pass"
    return frame_lines, read_lines, dont_care


# files

def header(handle):
    handle.write("// generated by tests/cases/gen_cases.py from model/bpm_model.py, do not edit\n")


def write_files(run, streams, frame_lines, read_lines):
    with open(os.path.join(HERE, f"{run.name}_cmd.hex"), "w") as handle:
        header(handle)
        epochs = iter(run.epochs)
        for time, op, address, data, aux in sorted(run.cmds, key=lambda c: c[0]):
            if op == OP_RESET:
                aux = next(epochs).frames()
            handle.write(f"{op:02x}{time:010x}{address:04x}{data:08x}{aux:08x}\n")
    with open(os.path.join(HERE, f"{run.name}_dco.hex"), "w") as handle:
        header(handle)
        for start in run.dco_start:
            handle.write(f"{start:08x}\n")
        if run.jitter:
            for field in range(3):
                for k in range(4):
                    handle.write(f"{run.jitter.get(k, (0, 0, 0))[field] & 0xFFFFFFFF:08x}\n")
    for k in range(4):
        with open(os.path.join(HERE, f"{run.name}_adc{k}.hex"), "w") as handle:
            header(handle)
            previous = None
            count = 0
            lines = []
            for _time, mode, value in streams[k]:
                pair = (mode, value)
                if pair == previous and count < 0x3FFF:
                    count += 1
                    continue
                if previous is not None:
                    lines.append((count, previous))
                previous = pair
                count = 1
            lines.append((count, previous))
            for count, (mode, (u, d)) in lines:
                handle.write(f"{mode << 14 | count:04x}{u & 0xFFF:03x}{d & 0xFFF:03x}\n")
    with open(os.path.join(HERE, f"{run.name}_frames.hex"), "w") as handle:
        header(handle)
        previous = None
        count = 0
        lines = []
        for entry in frame_lines:
            if entry == previous and count < 0xFFFF:
                count += 1
                continue
            if previous is not None:
                lines.append((count, previous))
            previous = entry
            count = 1
        if previous is not None:
            lines.append((count, previous))
        for count, entry in lines:
            text = "".join(f"{care << 24 | word:07x}" for care, word in entry)
            handle.write(f"{count:04x}{text}\n")
    with open(os.path.join(HERE, f"{run.name}_reads.hex"), "w") as handle:
        header(handle)
        for entry in read_lines:
            handle.write("".join(f"{mask:08x}{value:08x}" for mask, value in entry) + "\n")


# stimulus helpers

def bucket_of(epoch, slot):
    """Bucket of a slot after the first turn marker of the epoch. A LAST_BUCKET
    written with write_landing acts from the wrap after its slot."""
    turns = sorted(epoch.turns)
    current = None
    for turn_slot, offset, load in turns:
        if turn_slot < slot and load:
            current = (turn_slot + 1, offset)
    if current is None:
        return None
    first, bucket = current
    changes = sorted(epoch.last_buckets)
    key = (first, bucket, tuple(changes))
    buckets = epoch.bucket_memo.setdefault(key, [bucket])
    while len(buckets) <= slot - first:
        step = first + len(buckets) - 1
        last = H - 1
        for change, value in changes:
            if change <= step:
                last = value
        buckets.append(0 if buckets[-1] == last else (buckets[-1] + 1) & 0xFF)
    return buckets[slot - first]


def random_taps(rng, sets, scale=3000):
    taps = []
    for _k in range(4):
        per_set = {}
        for tap_set in sets:
            banks = []
            for _bank in range(4):
                words = []
                for word in range(8):
                    decay = 0.75 ** (4 * word)
                    low = int(rng.uniform(-scale, scale) * decay) & 0xFFFF
                    high = int(rng.uniform(-scale, scale) * decay) & 0xFFFF
                    words.append(low | high << 16)
                banks.append(words)
            per_set[tap_set] = banks
        taps.append(per_set)
    return taps


def beam_sample(rng, fill, k, level=600, offset=(0, 0)):
    spread = [1.15, 0.9, 0.85, 1.1][k]
    a = int(level * spread * rng.uniform(0.8, 1.2)) if fill & 1 else 0
    b = int(level * spread * rng.uniform(0.8, 1.2)) if fill & 2 else 0
    u = a + b // 8 + rng.randint(-6, 6) + offset[0]
    d = b + a // 8 + rng.randint(-6, 6) + offset[1]
    return (max(-2048, min(2047, u)), max(-2048, min(2047, d)))


def traffic(run, gates, start, stop, quiet=(), level=600, offsets=None):
    epoch = run.epoch
    for slot in range(start, stop):
        bucket = bucket_of(epoch, slot)
        fill = gates[bucket] & 3
        for k in range(4):
            if k in quiet:
                epoch.data[(k, slot)] = (0, 0)
                continue
            offset = offsets[k] if offsets else (0, 0)
            epoch.data[(k, slot)] = beam_sample(run.rng, fill, k, level, offset)


def first_slot_of_bucket(epoch, after, bucket):
    slot = after
    while bucket_of(epoch, slot) != bucket:
        slot += 1
    return slot


def read_taps(run, k, tap_set, banks=range(4), words=range(6), cand=False):
    for bank in banks:
        for word in words:
            run.read(part_address(k, 0x400 + bank * 256 + tap_set * 8 + word), cand=cand)


# runs

PHASES = [1, 3, 4, 6]


def run_workload():
    run = Run("workload", 11)
    gates = [gate_word(1, 0, 0, 1), gate_word(1, 0, 0, 1), gate_word(2, 0, 0, 1),
             gate_word(3, 0, 0, 1), gate_word(3, 0, 1, 1), gate_word(0, 0, 0, 1),
             gate_word(1, 1, 0, 1), gate_word(2, 1, 0, 0), gate_word(1, 0, 0, 0),
             gate_word(1, 0, 0, 0), gate_word(2, 0, 0, 1), gate_word(0, 0, 0, 0),
             gate_word(3, 1, 1, 1), gate_word(0, 1, 0, 0), gate_word(1, 0, 0, 1),
             gate_word(2, 0, 0, 1)]
    taps = random_taps(run.rng, (0, 1))
    setup = []
    for k in range(4):
        setup += [(part_address(k, 1), 7), (part_address(k, 2), 3),
                  (part_address(k, 0), 0x7 | PHASES[k] << 4)]
    setup += [(GAIN + k, 0x4000 + run.rng.randint(-0x800, 0x800)) for k in range(4)]
    setup += [(AVG_CFG, 1)]
    setup += [(POS_SUM + 2 * b, 0x5A5A0000 + b) for b in range(H)]
    setup += [(INT_SUM + b, 0xA5A50000 + b) for b in range(H)]
    run.reset()
    check_from = boot(run, True, PHASES, gates, taps, (0, 1), setup=setup)
    offsets = [(rng_offset, -rng_offset) for rng_offset in (9, -5, 14, -11)]
    stop = check_from + 3400
    epoch = run.epoch

    # two turns; the sums hold junk before, so the first turn must write
    arm = first_slot_of_bucket(epoch, check_from + 200, 8)
    run.at_slot(arm)
    run.write(AVG_ARM, 1)
    # the overrange flag holds whatever the boot's zero inputs left behind
    run.read(TOP_STATUS, mask=0x3)
    run.wait_slots(3 * H)
    run.read(TOP_STATUS, mask=0x3)
    for bucket in (0, 1, 3, 5, 6, 12, 15):
        run.read(POS_SUM + 2 * bucket)
        run.read(POS_SUM + 2 * bucket + 1)
        run.read(INT_SUM + bucket)
    run.read(POS_SUM + 2 * 2 + 1)
    run.read(POS_SUM + 2 * 7)
    run.read(INT_SUM + 7)

    # four turns, with a marker armed again that restarts the count at bucket 5
    run.write(SLOT_CFG, 5 << 8 | (H - 1))
    run.write(TURN_SYNC, 1)
    run.write(AVG_CFG, 2)
    arm = first_slot_of_bucket(epoch, epoch.slot_of(run.cursor) + 60, 8)
    run.at_slot(arm)
    run.write(AVG_ARM, 1)
    run.turn(arm + 2 * H + 3, 5)
    run.wait_slots(7 * H)
    run.read(TOP_STATUS, mask=0x7B)
    for bucket in (0, 3, 4, 5, 6, 14):
        run.read(POS_SUM + 2 * bucket)
        run.read(POS_SUM + 2 * bucket + 1)
        run.read(INT_SUM + bucket)
    assert epoch.slot_of(run.cursor) < stop
    traffic(run, gates, check_from, stop, offsets=offsets)

    # quiet the inputs so that the taps stop moving, then read them back
    run.cursor = max(run.cursor, run.epoch.slot_start(stop + 40))
    # a baseline read lands between two updates of its bucket
    for k in range(4):
        for bucket in (5, 11):
            update = first_slot_of_bucket(run.epoch, run.epoch.slot_of(run.cursor) + 60, bucket)
            run.at_slot(update + 4, issue=READ_ISSUE)
            run.read(part_address(k, 0x100 + bucket), window=(-3, 6))
    read_taps(run, 0, 0, banks=(0, 2), words=(0, 5))
    read_taps(run, 3, 1, banks=(1, 3), words=(2, 3))
    run.wait_slots(20)
    run.end(figure=True)
    return run


def run_taps():
    """Consecutive adapting slots on one set and set changes between
    adapting slots, TAPS = 24."""
    run = Run("taps", 23)
    gates = [gate_word(1, 0)] * 6 + [gate_word(2, 0)] * 4 + \
        [gate_word(3, 0, 1), gate_word(3, 0, 0)] + \
        [gate_word(1, 1), gate_word(1, 2), gate_word(2, 1), gate_word(3, 2, 1)]
    taps = random_taps(run.rng, (0, 1, 2))
    setup = []
    for k in range(4):
        setup += [(part_address(k, 1), 5 + k % 2), (part_address(k, 0), 0x3 | PHASES[k] << 4)]
    run.reset()
    check_from = boot(run, True, PHASES, gates, taps, (0, 1, 2), setup=setup)
    stop = check_from + 1800
    traffic(run, gates, check_from, stop, level=900)
    # six fast pairs leave partition 2 reading two slots later, at a level of six
    run.cursor = max(run.cursor, run.epoch.slot_start(check_from + 300))
    run.dco(2, 6, PAIR_FAST)
    run.cursor = max(run.cursor, run.epoch.slot_start(stop + 40))
    for k in range(4):
        for tap_set in (0, 1, 2):
            read_taps(run, k, tap_set, banks=(k % 4, (k + 2) % 4), words=(0, 3, 5))
    run.wait_slots(20)
    run.end()
    return run


def run_access():
    """Tap reads and writes over SPI while FIR D adapts in every slot."""
    run = Run("access", 37)
    gates = [gate_word(1, 0)] * 7 + [gate_word(3, 0, 1)] + [gate_word(1, 0)] * 7 + [gate_word(3, 0, 1)]
    taps = random_taps(run.rng, (0,), scale=1500)
    setup = []
    for k in range(4):
        setup += [(part_address(k, 1), 8), (part_address(k, 0), 0x2 | PHASES[k] << 4)]
    # partition 2's d baseline of -1100 takes its corrected d to 2048 and more, the
    # top Booth digit of FIR U's products, and bit 3 of its first taps is set
    base_words = {(2, bucket): (-1100 * 16 & 0xFFFF) << 16 for bucket in range(H)}
    for word in range(TAPS_WORDS):
        taps[2][0][0][word] |= 8
    run.reset()
    check_from = boot(run, True, PHASES, gates, taps, (0,), setup=setup, base_words=base_words)
    epoch = run.epoch
    slot = check_from
    for k, bank, word, write in ((1, 2, 0, False), (2, 3, 1, True), (0, 3, 5, False), (3, 2, 4, True)):
        stop = slot + 400
        hold_dc(epoch, slot, stop)
        run.cursor = max(run.cursor, epoch.slot_start(slot + 200) - WRITE_ISSUE)
        run.candidates()
        address = part_address(k, 0x400 + bank * 256 + word)
        if write:
            run.write(address, 0x0123FEDC ^ (k << 20))
            run.events[-1]["cand"] = True
            run.events[-1]["lo"] -= 2
        else:
            run.read(address, cand=True)
        run.cursor = max(run.cursor, epoch.slot_start(stop + 40))
        read_taps(run, k, 0, banks=(2, 3))
        # every candidate leaves other taps; write them back while the inputs are quiet
        for b in (2, 3):
            for w in range(6):
                run.write(part_address(k, 0x400 + b * 256 + w), taps[k][0][b][w])
        slot = epoch.slot_of(run.cursor) + 40
        run.cursor = max(run.cursor, epoch.slot_start(slot - 10))
    run.wait_slots(20)
    tapwrite_epoch(run)
    return run


def run_registers():
    """Every register and memory over SPI, the spi_csn reset and the write
    whose spi_csn rises right after the last SCK edge, then the sticky
    status bits after rst_n."""
    run = Run("registers", 41)
    gates = [gate_word(0)] * H
    run.reset()
    check_from = boot(run, True, PHASES, gates, settle=20)
    rng = run.rng
    run.read(0x000)
    for address, data, mask in ((TOP_CTRL, 0xFFFFFF01, 0xFFFFFFFF), (SLOT_CFG, 0xFFFF000F, 0xFFFFFFFF),
                                (AVG_CFG, 0xFFFFFFF5, 0xFFFFFFFF)):
        run.write(address, data)
        run.read(address, mask=mask)
    run.write(SLOT_CFG, H - 1)
    run.write(AVG_CFG, 0)
    run.read(AVG_ARM)
    run.read(TOP_STATUS, mask=0xFFFFFFFD)
    run.read(0x006, mask=0xFFFFFF00)
    run.read(OVERRANGE_COUNT)
    for k in range(4):
        value = rng.randint(0, 0xFFFF) | 0xABCD0000
        run.write(GAIN + k, value)
        run.read(GAIN + k)
    for k in range(4):
        run.write(GAIN + k, 0x4000)
    for bucket in (0, 7, 15, 16, 0x80, 0xFF):
        if bucket >= H:
            run.write(GATE + bucket, rng.randint(0, 0x1FF))
            run.read(GATE + bucket)
    for index in (0, 1, 0x7E, 0x1FF):
        run.write(POS_SUM + index, rng.getrandbits(32))
        run.read(POS_SUM + index)
    for index in (0, 0x55, 0xFF):
        run.write(INT_SUM + index, rng.getrandbits(32))
        run.read(INT_SUM + index)
    for address in (0x00C, 0x0FF, 0x500, 0x5000, 0x6ABC, 0x7FFF, 0x1004, 0x1200, 0x10FF, 0x4800, 0x4FFF):
        run.read(address)
    for k in range(4):
        run.write(part_address(k, 0), 0xFFFFFF80 | PHASES[k] << 4)
        run.read(part_address(k, 0), mask=0xFFFFFFF7)
        run.write(part_address(k, 1), 0xFFFFFFF0 | (k + 9))
        run.read(part_address(k, 1))
        run.write(part_address(k, 2), 0x123450 | k)
        run.read(part_address(k, 2))
        run.read(part_address(k, 3))
        for bucket in (3, 200):
            run.write(part_address(k, 0x100 + bucket), rng.getrandbits(32))
            run.read(part_address(k, 0x100 + bucket))
        for bank in range(4):
            address = part_address(k, 0x400 + bank * 256 + rng.randint(0, 255))
            run.write(address, rng.getrandbits(32))
            run.read(address)
    # PEAK clears at any write, TURN_SYNC arms the marker with bit 0 alone
    for k in range(4):
        run.write(part_address(k, 4), 0xFFFFFFFF)
        run.read(part_address(k, 4))
    run.write(TURN_SYNC, 0xFFFFFFFE)
    run.read(TOP_STATUS, mask=0x20)
    run.write(TURN_SYNC, 1)
    run.read(TOP_STATUS, mask=0x20)
    run.read(TURN_SYNC)
    # spi_csn rising right after the last SCK edge, high for exactly 40 ns
    for lag, address in ((1000, GAIN + 1), (21000, part_address(2, 1)), (2000, GATE + 0x40)):
        value = rng.getrandbits(9)
        run.write(address, value, quick=(lag, 40000))
        run.read(address)
    # a frame abandoned part way writes nothing
    run.write(GAIN + 2, 0x1357)
    run.abort(GAIN + 2, 30)
    run.read(GAIN + 2)
    run.abort(GAIN + 3, 47)
    run.read(GAIN + 3)
    run.write(part_address(0, 2), 4)
    run.read(part_address(0, 2))
    run.wait_slots(10)
    status_epoch(run)
    run.end()
    return run


def run_restart():
    """One ADC domain restarted alone in mid-traffic, then all four."""
    run = Run("restart", 53)
    gates = [gate_word(1, 0), gate_word(2, 0), gate_word(3, 0, 1), gate_word(3, 0, 0)] + [gate_word(0)] * 12
    taps = random_taps(run.rng, (0,))
    run.reset()
    phases = [2, 0, 5, 7]
    check_from = boot(run, True, phases, gates, taps, (0,))
    epoch = run.epoch
    slot = check_from
    for mask in (1 << 2, 1 << 0, 1 << 3, 1 << 1, 0xF):
        quiet = [k for k in range(4) if mask >> k & 1]
        start = slot
        assert_slot = first_slot_of_bucket(epoch, start + 150, 8)
        traffic(run, gates, start, assert_slot - 40)
        # the restarted partitions see zero inputs from well before the restart
        # to well after it, and buckets 4 to 15 are empty, so neither the
        # uncertain last and first pairs nor the slot of the register write
        # change a checked frame or a filter history
        traffic(run, gates, assert_slot - 40, assert_slot + 200, quiet=quiet)
        run.cursor = max(run.cursor, epoch.slot_start(assert_slot) + 3 * P - WRITE_ISSUE)
        run.write(TOP_CTRL, 1 | mask << 4)
        run.read(part_address(quiet[0], 3))
        run.read(TOP_STATUS, require=PARTITION_STATUS)
        release = first_slot_of_bucket(epoch, epoch.slot_of(run.cursor) + 60, 7)
        run.at_slot(release)
        # the first access after the restart ends, at the minimum spi_csn high time
        run.write(TOP_CTRL, 1, quick=(21000, 40000))
        run.read(part_address(quiet[-1], 3))
        resume = epoch.slot_of(run.cursor) + 30
        traffic(run, gates, assert_slot + 200, resume + 300, quiet=quiet)
        traffic(run, gates, resume + 300, resume + 700)
        run.cursor = max(run.cursor, epoch.slot_start(resume + 500))
        for k in range(4):
            run.read(part_address(k, 3))
        run.read(TOP_STATUS, require=PARTITION_STATUS)
        slot = resume + 700
        run.cursor = max(run.cursor, epoch.slot_start(slot - 20))
    run.end()
    return run


def divider_epoch(run):
    """Overrange: sigma at or below zero, and a difference as large as sigma."""
    gates = [gate_word(1, 0)] * 8 + [gate_word(2, 0)] * 4 + [gate_word(0)] * 2 + \
        [gate_word(3, 0, 1), gate_word(3, 0, 0)]
    setup = [(GAIN + k, 0x2000) for k in range(4)]
    # zero taps give y = 4x, so each case sets E directly
    taps = random_taps(run.rng, (0,), scale=0)
    run.reset()
    check_from = boot(run, True, PHASES, gates, taps, (0,), setup=setup)
    epoch = run.epoch
    cases = [(15, -5, -5, 15), (-5, 15, 15, -5), (-3, -3, -3, -3), (0, 0, 0, 0),
             (10, 0, 0, 0), (0, 10, 10, 0), (5, 5, -5, -5), (10, 10, -10, -10),
             (2, 3, 4, -9), (40, 1, 1, 1), (-40, 1, 1, 1), (12, 11, 10, 9),
             (1000, 20, 900, 40), (-300, 2000, 500, 100), (2047, -2048, 2047, -2048), (600, 1, 1, 1)]
    slot = check_from
    for index in range(400):
        bucket = bucket_of(epoch, slot)
        fill = gates[bucket] & 3
        case = cases[index % len(cases)] if index < 320 else None
        for k in range(4):
            value = case[k] if case else run.rng.randint(-400, 400)
            if fill == 2:
                epoch.data[(k, slot)] = (0, value)
            else:
                epoch.data[(k, slot)] = (value, 0)
        slot += 1
    run.cursor = max(run.cursor, epoch.slot_start(slot + 20))
    run.read(OVERRANGE_COUNT)
    run.read(TOP_STATUS, mask=0x4)
    run.write(TOP_STATUS, 0x4)
    run.read(TOP_STATUS, mask=0x4)
    run.write(OVERRANGE_COUNT, 0)
    run.read(OVERRANGE_COUNT)


def run_resets():
    """rst_n alone in mid-traffic, then every reset together at its minimum
    length after random register traffic, and last test_mode with scan_en low."""
    run = Run("resets", 79)
    gates = [gate_word(1, 0, 0, 1), gate_word(2, 0, 0, 1), gate_word(3, 0, 1), gate_word(0),
             gate_word(1, 0), gate_word(3, 0, 0), gate_word(2, 0), gate_word(0)] * 2
    taps = random_taps(run.rng, (0,))
    setup = [(part_address(k, 0), 0x3 | PHASES[k] << 4) for k in range(4)] + \
            [(part_address(k, 1), 6) for k in range(4)]
    run.reset()
    check_from = boot(run, True, PHASES, gates, taps, (0,), setup=setup)
    # rst_n may cut a tap update short, so the filters stop adapting first,
    # while the inputs are quiet
    traffic(run, gates, check_from, check_from + 100)
    run.cursor = max(run.cursor, run.epoch.slot_start(check_from + 140))
    for k in range(4):
        run.write(part_address(k, 0), PHASES[k] << 4)
    quiet_end = run.epoch.slot_of(run.cursor) + 10
    traffic(run, gates, quiet_end, quiet_end + 400)
    run.cursor = max(run.cursor, run.epoch.slot_start(quiet_end + 250) + 2 * P)
    run.reset()
    phases = [5, 2, 0, 3]
    setup = [(part_address(k, 0), 0x3 | phases[k] << 4) for k in range(4)] + \
            [(part_address(k, 1), 6) for k in range(4)]
    check_from = boot(run, False, phases, gates, setup=setup)
    traffic(run, gates, check_from, check_from + 500)
    run.cursor = max(run.cursor, run.epoch.slot_start(check_from + 300))
    rng = run.rng
    for _ in range(6):
        if rng.random() < 0.5:
            run.read(rng.choice([0x000, GAIN, part_address(rng.randint(0, 3), 3), 0x6000]))
        else:
            run.write(AVG_CFG, rng.randint(0, 15))
    run.write(TOP_CTRL, 0xF1)
    # an abandoned frame, spi_csn high for 40 ns and rst_n low for 100 ns together
    run.abort(GAIN + 1, 20)
    run.reset(100000)
    check_from = boot(run, False, PHASES, gates, setup=[(part_address(k, 0), 0x3 | PHASES[k] << 4)
                                                       for k in range(4)])
    traffic(run, gates, check_from, check_from + 400)
    run.cursor = max(run.cursor, run.epoch.slot_start(check_from + 420))
    run.read(GAIN + 1)
    run.read(TOP_CTRL)

    # test_mode with scan_en low clocks every ADC domain by CORE_CLK, so each
    # writes a pair every two periods, three a slot, and every FIFO overflows
    for k in range(4):
        run.read(part_address(k, 3), mask=0x20)
    run.wait_slots(10)
    run.test_mode(16)
    for k in range(4):
        run.read(part_address(k, 3), mask=0x20, expect=0x20)
    run.end()
    return run


def status_epoch(run):
    """FIFO underflow and overflow, write 1 to clear of every sticky bit, and
    averages of 2^7 and 2^12 turns with one bucket a turn."""
    gates = [gate_word(0)] * H
    run.reset()
    boot(run, True, PHASES, gates, settle=20)
    epoch = run.epoch
    sticky = 0x30

    # every FIFO runs dry while its DCO stops for six pairs
    for k in range(4):
        run.dco(k, 6, PAIR_STOPPED)
    run.wait_slots(30)
    for k in range(4):
        run.read(part_address(k, 3), mask=sticky)
        run.write(part_address(k, 3), 0x20)
        run.read(part_address(k, 3), mask=sticky)
        run.write(part_address(k, 3), 0x10)
        run.read(part_address(k, 3), mask=sticky)

    # and fills up while its DCO runs twelve pairs fast, four more in eight slots
    for k in range(4):
        run.dco(k, 12, PAIR_FAST)
    run.wait_slots(30)
    for k in range(4):
        run.read(part_address(k, 3), mask=sticky)
        run.write(part_address(k, 3), 0x10)
        run.read(part_address(k, 3), mask=sticky)
        run.write(part_address(k, 3), 0x20)
        run.read(part_address(k, 3), mask=sticky)

    # overrange from zero inputs in a full bucket, and a turn marker
    run.write(GATE + 3, gate_word(1))
    run.turn(epoch.slot_of(run.cursor) + 4, 0)
    run.wait_slots(4 * H)
    run.write(GATE + 3, gate_word(0))
    run.read(TOP_STATUS, mask=0xC)
    run.write(TOP_STATUS, 0x4)
    run.read(TOP_STATUS, mask=0xC)
    run.write(TOP_STATUS, 0x8)
    run.read(TOP_STATUS, mask=0xC)

    # one bucket a turn; each frame is an overrange of X = Y = +1023.
    # A count above the new LAST_BUCKET runs on to 255 before it wraps, through
    # gate words and baselines never written. So LAST_BUCKET drops early in the
    # turn and the armed marker loads bucket 0 right after the write.
    run.write(TURN_SYNC, 1)
    run.at_slot(first_slot_of_bucket(epoch, epoch.slot_of(run.cursor) + 60, 2))
    lowered = run.write(SLOT_CFG, 0)
    run.turn(lowered + 4, 0)
    run.write(GATE + 0, gate_word(1, 0, 0, 1))
    for turns_log2, busy_after, done_after in ((7, 0, 200), (13, 2000, 4300)):
        run.write(AVG_CFG, turns_log2)
        arm = run.write(AVG_ARM, 1)
        run.read(TOP_STATUS, mask=0x3)
        if busy_after:
            run.cursor = max(run.cursor, epoch.slot_start(arm + busy_after))
            run.read(TOP_STATUS, mask=0x3)
        run.cursor = max(run.cursor, epoch.slot_start(arm + done_after))
        run.read(TOP_STATUS, mask=0x3)
        run.read(POS_SUM + 0)
        run.read(POS_SUM + 1)
        run.read(INT_SUM + 0)
    run.read(AVG_CFG)
    run.write(GATE + 0, gate_word(0))
    run.wait_slots(10)


def burst_margin(run, k):
    """Distance of partition k's burst and fast pairs to the nearest counting
    threshold, and whether every burst pair falls between the same two."""
    epoch = run.epoch
    times, modes = pair_schedule(run, k, epoch.end)
    threshold = (1 + min(epoch.phase[k], 5)) * P
    margin = SLOT
    windows = set()
    for time, mode in zip(times, modes):
        if mode not in (PAIR_BURST, PAIR_FAST):
            continue
        offset = (time - epoch.e2 - threshold) % SLOT
        margin = min(margin, offset, SLOT - offset)
        if mode == PAIR_BURST:
            windows.add((time - epoch.e2 - threshold) // SLOT)
    return margin, len(windows) == 1


def limits_case(phases):
    run = Run("limits", 97)
    gates = [gate_word(0)] * H
    gates[3] = gate_word(1, 0)
    gates[6] = gate_word(1, 0)
    gates[11] = gate_word(2, 0)
    # taps 0 to 3 of set 0 start just below full scale, every other tap at zero
    taps = random_taps(run.rng, (0,), scale=0)
    for k in range(4):
        for bank in range(4):
            taps[k][0][bank][0] = 0x7FF0 | 0x7FF0 << 16
    setup = [(part_address(k, 1), 7) for k in range(4)]
    setup += [(part_address(k, 0), 0x3 | phases[k] << 4) for k in range(4)]
    run.reset()
    check_from = boot(run, True, phases, gates, taps, (0,), setup=setup)
    epoch = run.epoch
    stop = check_from + 950
    burst_from = check_from + 320
    # negative inputs, the larger on the other channel, keep the error's sign
    # in bucket 3 (FIR D) and bucket 11 (FIR U), so taps 0 to 3 climb there
    # and saturate; in bucket 6 |d| is larger than |u| only by its bit 10
    levels = {0: (-300, -1600), 1: (-300, -1600), 2: (-300, -1600), 3: (-300, -1600),
              6: (-600, -1500),
              8: (-1600, -300), 9: (-1600, -300), 10: (-1600, -300), 11: (-1600, -300)}
    for slot in range(check_from, stop):
        quiet = burst_from - 30 <= slot < burst_from + 80
        for k in range(4):
            epoch.data[(k, slot)] = (0, 0) if quiet else levels.get(bucket_of(epoch, slot), (0, 0))
    run.cursor = max(run.cursor, epoch.slot_start(check_from + 10))
    for k in range(4):
        run.read(part_address(k, 3), mask=0x80)

    # every partition runs dry with its DCO stopped, then sixteen pairs arrive
    # between two strobes: eight find the FIFO full and are dropped, so the
    # next strobe starts reading at a level of eight and the one after it
    # overflows
    run.cursor = max(run.cursor, epoch.slot_start(burst_from))
    for k in range(4):
        index = run.dco(k, 8, PAIR_STOPPED)
        run.dco_windows[k].append((index + 8, 16, PAIR_BURST))
        run.dco_windows[k].append((index + 24, 2, PAIR_FAST))
    run.wait_slots(60)
    for k in range(4):
        run.read(part_address(k, 3), mask=0x30)
    run.read(TOP_STATUS, require=PARTITION_STATUS)
    for k in range(4):
        run.read(part_address(k, 3), mask=0x80)
    assert epoch.slot_of(run.cursor) < stop
    run.cursor = max(run.cursor, epoch.slot_start(stop + 40))
    for k in range(4):
        for bank in range(4):
            run.read(part_address(k, 0x400 + bank * 256))
    run.wait_slots(20)
    run.epoch.end = run.cursor
    return run


def run_limits():
    """Taps that saturate positive in both filters, U_LARGER with |d| of
    1024 and more and a FIFO that fills up between two strobes, then after
    rst_n the divider's overrange cases."""
    chosen = [None] * 4
    for phase in range(6):
        run = limits_case([phase] * 4)
        for k in range(4):
            margin, one_window = burst_margin(run, k)
            if chosen[k] is None and margin >= 2000 and one_window:
                chosen[k] = phase
    assert None not in chosen, "no strobe phase keeps the burst between two strobes"
    run = limits_case(chosen)
    divider_epoch(run)
    run.end()
    return run


def standard_latency(k, first, last):
    """Every normal pair that partition k reads between slots first and last
    of the last epoch is read at the strobe that the start rule gives from
    its write time."""
    def check(run, streams):
        epoch = run.epoch
        normal = {time for time, mode, _value in streams[k] if mode == PAIR_NORMAL}
        seen = 0
        for strobe, time in epoch.read_logs[(0, 0)][k]:
            slot = strobe // SLOT
            if first <= slot < last and time + epoch.e2 in normal:
                assert slot == sample_slot(epoch, k, time + epoch.e2), (run.name, k, slot)
                seen += 1
        assert seen > (last - first) // 2, (run.name, seen)
    return check


def run_marker():
    """A marker edge near a slot boundary, one CORE_CLK period later than
    the turn before or earlier, markers two slots off, and TURN_SYNC arming
    the marker for a new TURN_OFFSET."""
    run = Run("marker", 101)
    gates = [gate_word(0)] * H
    for bucket, fill in ((2, 1), (3, 2), (6, 3), (9, 1), (10, 1), (13, 2)):
        gates[bucket] = gate_word(fill, 0, bucket & 1)
    # bucket 16 for the LAST_BUCKET writes, full where bucket 0 is empty
    gates.append(gate_word(1))
    taps = random_taps(run.rng, (0,))
    run.reset()
    check_from = boot(run, True, PHASES, gates, taps, (0,))
    epoch = run.epoch
    # the edge arrives 2.5 to 5.5 periods into the slot of bucket 15, so the
    # synchronizer takes it in that slot or the next
    phases = [int(x * P) for x in (2.5, 3.5, 4.5, 5.5, 4.5, 3.5)]
    marker = first_slot_of_bucket(epoch, check_from + 2, H - 1)
    for turn in range(12):
        run.turn(marker + turn * H, 0, phases[turn % len(phases)])
    for turn in (3, 7):
        run.at_slot(first_slot_of_bucket(epoch, marker + turn * H, 4), issue=READ_ISSUE, offset=P // 2)
        run.read(0x006, window=(-1, 2))
    run.cursor = max(run.cursor, epoch.slot_start(marker + 12 * H))
    run.read(TOP_STATUS, mask=0x38)

    # two slots late, then two slots early
    marker += 12 * H + 2
    run.cursor = max(run.cursor, epoch.slot_start(marker - 4))
    run.turn(marker, 0)
    run.wait_slots(6)
    run.read(TOP_STATUS, mask=0x38)
    run.write(TOP_STATUS, 0x10)
    run.read(TOP_STATUS, mask=0x38)
    marker = first_slot_of_bucket(epoch, epoch.slot_of(run.cursor) + 4, H - 3)
    run.cursor = max(run.cursor, epoch.slot_start(marker - 4))
    run.turn(marker, 0)
    run.wait_slots(6)
    run.read(TOP_STATUS, mask=0x38)
    run.write(TOP_STATUS, 0x18)
    run.read(TOP_STATUS, mask=0x38)

    # armed again, the next marker loads bucket 7 in the slot after it
    run.write(SLOT_CFG, 7 << 8 | (H - 1))
    run.write(TURN_SYNC, 1)
    run.read(TOP_STATUS, mask=0x38)
    marker = first_slot_of_bucket(epoch, epoch.slot_of(run.cursor) + 4, 10)
    for turn in range(8):
        run.turn(marker + turn * H, 7, phases[(turn + 2) % len(phases)])
    run.cursor = max(run.cursor, epoch.slot_start(marker + 3))
    run.read(TOP_STATUS, mask=0x38)
    run.at_slot(first_slot_of_bucket(epoch, epoch.slot_of(run.cursor) + 20, 12), issue=READ_ISSUE, offset=P // 2)
    run.read(0x006, window=(-1, 2))
    run.cursor = max(run.cursor, epoch.slot_start(marker + 8 * H))
    run.read(TOP_STATUS, mask=0x38)
    slot_boundary_writes(run, gates)
    stop = epoch.slot_of(run.cursor) + 20
    traffic(run, gates, check_from, stop)
    run.cursor = max(run.cursor, epoch.slot_start(stop))
    run.end()
    return run


def slot_boundary_writes(run, gates):
    """SLOT_CFG and GAIN2 writes that land in the cycle before, in and after
    the cycle that decides the next slot's bucket or a slot's gain."""
    epoch = run.epoch
    run.write(GATE + H, gates[H])
    for k in range(4):
        run.write(part_address(k, 0x100 + H), 0)
    offset = 7 << 8

    # LAST_BUCKET 16 held from the first cycle of a slot of bucket 15 gives the
    # next slot bucket 16, held from the second cycle on it gives bucket 0
    for lead in (-1, 0, 1, 3, 5):
        slot = first_slot_of_bucket(epoch, epoch.slot_of(run.cursor) + 60, H - 1)
        run.write_landing(SLOT_CFG, offset | H, 6 * slot + lead)
        # back to 16 buckets early in a turn of either length
        slot = first_slot_of_bucket(epoch, epoch.slot_of(run.cursor) + 60, 4)
        run.write_landing(SLOT_CFG, offset | (H - 1), 6 * slot + 3)

    # GAIN2 held from chip cycle 6n + 28 on reaches slot n, from 6n + 29 on only
    # slot n + 1; n is a slot of bucket 9, and bucket 10 follows with beam A
    for lead, gain in ((27, 0x2C00), (28, 0x5400), (29, 0x3000), (30, 0x4C00), (31, 0x3800)):
        slot = first_slot_of_bucket(epoch, epoch.slot_of(run.cursor) + 60, 9)
        run.write_landing(GAIN + 2, gain, 6 * slot + lead)


def tapwrite_epoch(run):
    """Writes of tap words 2 and 5 of bank 2 while FIR D adapts in every
    slot: each written value takes every later step."""
    gates = [gate_word(1, 0)] * H
    taps = random_taps(run.rng, (0,), scale=1500)
    setup = []
    for k in range(4):
        setup += [(part_address(k, 1), 8), (part_address(k, 0), 0x2 | PHASES[k] << 4)]
    run.reset()
    check_from = boot(run, True, PHASES, gates, taps, (0,), setup=setup)
    epoch = run.epoch
    k = 1
    stop = check_from + 500
    hold_dc(epoch, check_from, stop)
    run.cursor = max(run.cursor, epoch.slot_start(check_from + 150) - WRITE_ISSUE)
    run.candidates()
    written = {2: 0x7A10C3F0, 5: 0x00408001}
    for word, value in written.items():
        run.write(part_address(k, 0x400 + 2 * 256 + word), value)
        run.events[-1]["cand"] = True
        run.events[-1]["lo"] -= 2
        run.cursor = max(run.cursor, epoch.slot_start(epoch.slot_of(run.cursor) + 60) - WRITE_ISSUE)
    run.cursor = max(run.cursor, epoch.slot_start(stop + 40))
    read_taps(run, k, 0, banks=(2, 3))
    for j in (0, 2):
        read_taps(run, j, 0, banks=(2,), words=(2, 5))
    run.wait_slots(20)
    run.end()

    def persists(run, streams):
        # both halves of a written word move on from the value written by the same steps,
        # but for the slots whose history is partly quiet
        values = simulate(run, streams, 0, 0)
        for word, value in written.items():
            read = [e["read"] for e in run.events if e.get("read") is not None and e["kind"] == "tap"
                    and e["part"] == k and e["bank"] == 2 and e["word"] == word][-1]
            final = values[read][0]
            low = bm.sext(final, 16) - bm.sext(value, 16)
            high = bm.sext(final >> 16, 16) - bm.sext(value >> 16, 16)
            assert abs(low - high) <= 16 and low > 100, (word, low, high)
    run.checks.append(persists)


def run_recovery():
    """Partition 1 recovers from an ADC restart with pairs queued, an
    underflow and an overflow: no old pair is read, the start rule gives the
    latency from before, and the first TAPS - 1 samples give no output."""
    run = Run("recovery", 107)
    gates = [gate_word(1, 0), gate_word(2, 0), gate_word(3, 0, 1), gate_word(1, 0),
             gate_word(0), gate_word(3, 0, 0), gate_word(2, 0), gate_word(1, 0)] * 2
    taps = random_taps(run.rng, (0,))
    run.reset()
    check_from = boot(run, True, PHASES, gates, taps, (0,))
    epoch = run.epoch
    k = 1
    status = part_address(k, 3)

    # restart while reading, four pairs queued
    run.cursor = max(run.cursor, epoch.slot_start(check_from + 30))
    run.read(status)
    restart = run.write(TOP_CTRL, 1 | 1 << (4 + k))
    run.read(status)
    # no sample while in reset, so PEAK stays cleared
    run.write(part_address(k, 4), 0)
    run.read(part_address(k, 4))
    release = run.write(TOP_CTRL, 1)
    run.read(status, mask=0x7F)
    # the pairs around the release may be taken or lost, so they are zero
    quiet = (release - 6, release + 10)
    run.wait_slots(40)
    run.read(status)
    after_restart = epoch.slot_of(run.cursor)

    # underflow: the DCO stops for six pairs
    run.dco(k, 6, PAIR_STOPPED)
    run.wait_slots(50)
    run.read(status)
    run.read(TOP_STATUS, require=PARTITION_STATUS)
    run.write(status, 0x10)
    after_underflow = epoch.slot_of(run.cursor)

    # overflow: ten pairs at one CORE_CLK period a word reach a level of
    # seven at the strobe after the last of them
    run.dco(k, 10, PAIR_FAST)
    run.wait_slots(50)
    run.read(status)
    run.read(TOP_STATUS, require=PARTITION_STATUS)
    run.write(status, 0x20)
    run.read(status)
    run.read(TOP_STATUS, require=PARTITION_STATUS)
    stop = epoch.slot_of(run.cursor) + 20
    traffic(run, gates, check_from, quiet[0])
    traffic(run, gates, quiet[0], quiet[1], quiet=[k])
    traffic(run, gates, quiet[1], stop)
    run.cursor = max(run.cursor, epoch.slot_start(stop + 10))
    run.end()
    assert restart < release
    run.checks.append(standard_latency(k, check_from, restart - 8))
    run.checks.append(standard_latency(k, quiet[1], after_restart))
    run.checks.append(standard_latency(k, after_restart + 30, after_underflow))
    run.checks.append(standard_latency(k, after_underflow + 30, stop))
    return run


def run_partial():
    """Partition 2 restarted while the others run and the averager runs over
    filled buckets: its frames are not valid, AVG_PARTIAL is set, its taps
    do not adapt and its baselines follow its own samples alone. A clean run
    after arming again leaves AVG_PARTIAL at 0."""
    run = Run("partial", 109)
    gates = [gate_word(1, 0, 0, 1), gate_word(2, 0, 0, 1), gate_word(3, 0, 1, 1), gate_word(0, 0, 0, 1),
             gate_word(1, 0, 0, 1), gate_word(0), gate_word(2, 0, 0, 1), gate_word(0),
             gate_word(3, 0, 0, 1), gate_word(3, 0, 1, 1), gate_word(3, 0, 0, 1), gate_word(3, 0, 1, 1),
             gate_word(1, 0, 0, 1), gate_word(0), gate_word(2, 0, 0, 1), gate_word(0)]
    taps = random_taps(run.rng, (0,))
    setup = []
    for k in range(4):
        setup += [(part_address(k, 1), 7), (part_address(k, 2), 3),
                  (part_address(k, 0), 0x7 | PHASES[k] << 4)]
    setup += [(AVG_CFG, 4)]
    run.reset()
    check_from = boot(run, True, PHASES, gates, taps, (0,), setup=setup)
    epoch = run.epoch
    k = 2
    offsets = [(9, -9), (-5, 5), (14, -14), (-11, 11)]

    # a run of 16 turns with partition 2 restarted in it
    arm = first_slot_of_bucket(epoch, check_from + 40, 8)
    run.at_slot(arm)
    run.write(AVG_ARM, 1)
    # the bench finds the restart's slots among the candidates, because the
    # taps of partition 2 adapt from its first output on. Candidate c asserts
    # the restart in slot c - 1 and releases it in slot c from the issuing
    # edges. The slots in flight at the assertion adapt but lose their
    # outputs: the two before it carry both beams, because their number
    # depends on the cycle of the assertion, and the last one that read a
    # pair, of bucket 12, adapts FIR D.
    run.candidates()
    run.at_slot(first_slot_of_bucket(epoch, epoch.slot_of(run.cursor) + 60, 11))
    run.write(TOP_CTRL, 1 | 1 << (4 + k), candidates_from=-1)
    run.read(TOP_STATUS, mask=0x43)
    run.at_slot(epoch.slot_of(run.cursor) + 60)
    release = run.write(TOP_CTRL, 1, candidates_from=0)
    quiet = (release - 6, release + 10)
    run.cursor = max(run.cursor, epoch.slot_start(arm + 17 * H + 20))
    run.read(TOP_STATUS, mask=0x43)
    for bucket in (0, 2, 3, 6):
        run.read(POS_SUM + 2 * bucket)
        run.read(POS_SUM + 2 * bucket + 1)
        run.read(INT_SUM + bucket)

    # a clean run after arming again
    arm = first_slot_of_bucket(epoch, epoch.slot_of(run.cursor) + 60, 8)
    run.at_slot(arm)
    run.write(AVG_ARM, 1)
    run.read(TOP_STATUS, mask=0x43)
    run.cursor = max(run.cursor, epoch.slot_start(arm + 17 * H + 20))
    run.read(TOP_STATUS, mask=0x43)
    for bucket in (0, 2, 6):
        run.read(INT_SUM + bucket)

    # from here every bucket carries both beams, so no slot adapts and no
    # baseline updates; each word is written half a turn away from its slot
    for bucket in range(H):
        if gates[bucket] & 3 != 3:
            run.at_slot(first_slot_of_bucket(epoch, epoch.slot_of(run.cursor) + 50, (bucket + 8) % H))
            run.write(GATE + bucket, gate_word(3))
    run.wait_slots(10)
    for j in (k, 0):
        for bucket in (5, 7):
            run.read(part_address(j, 0x100 + bucket))
        read_taps(run, j, 0, words=(0, 3, 5))
    stop = epoch.slot_of(run.cursor) + 20
    # the pairs around the release may be taken or lost, so they are zero
    traffic(run, gates, check_from, quiet[0], offsets=offsets)
    traffic(run, gates, quiet[0], quiet[1], quiet=[k], offsets=offsets)
    traffic(run, gates, quiet[1], stop, offsets=offsets)
    run.cursor = max(run.cursor, epoch.slot_start(stop))
    run.wait_slots(20)
    end = full_range(run)
    run.cursor = max(run.cursor, epoch.slot_start(end))
    run.end()
    return run


def write_away(run, address, data, bucket, low=-2, high=4):
    """Writes once no slot of bucket falls in the write's window, so the slot
    that takes the write changes nothing."""
    epoch = run.epoch
    while True:
        base = epoch.slot_of(run.cursor + WRITE_ISSUE)
        if all(bucket_of(epoch, slot) != bucket for slot in range(base + low, base + high + 1)):
            return run.write(address, data)
        run.cursor += SLOT


def read_away(run, address, bucket):
    epoch = run.epoch
    while True:
        base = epoch.slot_of(run.cursor + READ_ISSUE)
        if all(bucket_of(epoch, slot) != bucket for slot in range(base - 9, base + 9)):
            return run.read(address)
        run.cursor += SLOT


def full_range(run):
    """LAST_BUCKET = 255 with beam-A-only and beam-B-only buckets from 64 up,
    baseline updates in the empty buckets between them and averages over two
    turns. Every gate word is written before the count reaches it, and one
    visit with BASE_SHIFT = 0 sets every baseline to 16 times its bucket's
    offset, whatever the memories held."""
    epoch = run.epoch
    rng = run.rng
    top = 255
    offsets = {(k, bucket): (rng.randint(-50, 50), rng.randint(-50, 50))
               for k in range(4) for bucket in range(top + 1)}

    # every bucket carries both beams here, so no baseline moves while BASE_SHIFT changes
    for k in range(4):
        run.write(part_address(k, 2), 0)
    start = epoch.slot_of(run.cursor)
    for bucket in range(H):
        write_away(run, GATE + bucket, gate_word(0), bucket)
    for bucket in range(H, top + 1):
        run.write(GATE + bucket, gate_word(0))
    raised = first_slot_of_bucket(epoch, epoch.slot_of(run.cursor) + 60, 4)
    run.write_landing(SLOT_CFG, top, 6 * raised + 3)

    # the inputs of the empty buckets hold their offsets until BASE_SHIFT is
    # back at 3, so its slot changes no baseline
    run.cursor = max(run.cursor, epoch.slot_start(raised + top + 30))
    for k in range(4):
        run.write(part_address(k, 2), 3)
    noisy_from = epoch.slot_of(run.cursor) + 5
    fills = {20: 1, 40: 2, 64: 1, 65: 1, 66: 1, 67: 1, 68: 2, 69: 2, 70: 2, 71: 2, 100: 1, 101: 2,
             128: 3, 129: 0, 130: 1, 131: 2, 192: 2, 193: 1, 200: 1, 201: 1, 202: 2, 203: 2,
             250: 3, 254: 1, 255: 2}
    since = {}
    for bucket, fill in fills.items():
        since[bucket] = write_away(run, GATE + bucket, gate_word(fill, 0, bucket & 1, 1), bucket) + 5
    for k in range(4):
        run.write(part_address(k, 4), 0)
    run.write(AVG_CFG, 1)
    arm = write_away(run, AVG_ARM, 1, 0, -8, 5)
    run.cursor = max(run.cursor, epoch.slot_start(first_slot_of_bucket(epoch, arm, 0) + 2 * (top + 1) + 20))

    run.read(TOP_STATUS, mask=0x43)
    for bucket in (40, 64, 67, 69, 71, 101, 128, 129, 193, 202, 255):
        run.read(POS_SUM + 2 * bucket)
        run.read(POS_SUM + 2 * bucket + 1)
        run.read(INT_SUM + bucket)
    for k in (0, 2):
        for bucket in (66, 70, 90, 150, 199, 253):
            read_away(run, part_address(k, 0x100 + bucket), bucket)
    end = epoch.slot_of(run.cursor) + 20

    for slot in range(start, end):
        bucket = bucket_of(epoch, slot)
        for k in range(4):
            offset = offsets[(k, bucket)]
            if slot >= since.get(bucket, end):
                epoch.data[(k, slot)] = beam_sample(rng, fills[bucket], k, 600, offset)
            elif slot >= noisy_from:
                epoch.data[(k, slot)] = (offset[0] + rng.randint(-8, 8), offset[1] + rng.randint(-8, 8))
            else:
                epoch.data[(k, slot)] = offset
    return end


def peak_reads(run, first, bunch, levels):
    """PEAK read twice with smaller samples between, then twice more with a
    larger peak and a second slot as large before the first of them and zeros
    between. A read that cleared PEAK would fail the second and the fourth."""
    epoch = run.epoch
    for k in range(4):
        run.write(part_address(k, 4), 0)
    run.wait_slots(2 * H)
    reads = []
    for _round in range(4):
        reads.append([run.read(part_address(k, 4)) for k in range(4)])
        run.wait_slots(2 * H)
    end = epoch.slot_of(run.cursor)
    for k in range(4):
        level = max(levels[k])
        # phases of partition k, each edge 10 slots off its own reads
        smaller = reads[0][k] - 10
        larger = reads[1][k] + 10
        zeros = reads[2][k] - 10
        for slot in range(first, end + 20):
            place = (slot - bunch) % H
            value = (0, 0)
            if slot < smaller:
                value = levels[k] if place == 0 else (0, 0)
            elif slot < larger:
                value = {0: (level // 2, 40), 3: (-(3 * level) // 4, 20)}.get(place, (0, 0))
            elif slot < zeros:
                value = {0: levels[k], 5: (90, 5 * level // 4), 7: (-(5 * level) // 4, 30)}.get(place, (0, 0))
            epoch.data[(k, slot)] = value
    return end


def run_alignment():
    """Electrode 0 writes each bunch's pair 20 ns before the others, with a
    strobe between them: PEAK shows it one bucket early until READ_DELAY and
    an ADC restart align it, and TURN_OFFSET then moves the count onto the
    bunch."""
    run = Run("alignment", 113)
    lone = 6
    gates = [gate_word(0)] * H
    gates[lone] = gate_word(1, 0)
    taps = random_taps(run.rng, (0,), scale=0)
    run.reset()
    epoch = run.epoch
    strobe = 2
    phases = [strobe] * 4

    # electrode 0 writes 8.3 ns before a counting threshold and electrode 1
    # one DCO period later, 11.7 ns after it; electrodes 2 and 3 are near 1
    threshold = (1 + strobe) * P
    for step in range(3, 40):
        start = 5000 + 3333 * step
        first_write = start - DCO // 2 + 2 * DCO
        if abs((first_write - epoch.e2 - threshold) % SLOT - (SLOT - 8333)) < 10:
            break
    run.dco_start = [start, start + DCO, start + DCO + 3333, start + DCO - 3333]
    for k in range(4):
        first_write = run.dco_start[k] - DCO // 2 + 2 * DCO
        offset = (first_write - epoch.e2 - threshold) % SLOT
        assert P <= offset <= SLOT - P, (k, offset)
    epoch.bunch_reference = 1

    check_from = boot(run, True, phases, gates, taps, (0,))
    bunch = first_slot_of_bucket(epoch, check_from, lone - 1)
    peaks = [part_address(k, 4) for k in range(4)]

    def measure():
        for address in peaks:
            run.write(address, 0)
        run.wait_slots(2 * H)
        for address in peaks:
            run.read(address)

    run.cursor = max(run.cursor, epoch.slot_start(check_from))
    measure()

    # READ_DELAY on the early electrode, then a restart of its ADC domain
    run.write(part_address(0, 0), 0x80 | strobe << 4)
    run.read(part_address(0, 0), mask=0xF7)
    run.write(TOP_CTRL, 1 | 1 << 4)
    release = run.write(TOP_CTRL, 1)
    quiet = (release - 6, release + 10)
    run.wait_slots(40)
    measure()

    # the common bucket is one short of the gate table's: TURN_OFFSET 1
    run.write(SLOT_CFG, 1 << 8 | (H - 1))
    run.write(TURN_SYNC, 1)
    marker = first_slot_of_bucket(epoch, epoch.slot_of(run.cursor) + 4, H - 1)
    run.turn(marker, 1)
    run.cursor = max(run.cursor, epoch.slot_start(marker + 4))
    measure()
    aligned = epoch.slot_of(run.cursor)
    run.wait_slots(4 * H)
    stop = epoch.slot_of(run.cursor)

    levels = [(700, 90), (520, 60), (480, 70), (640, 80)]
    for slot in range(check_from, stop):
        for k in range(4):
            value = levels[k] if (slot - bunch) % H == 0 else (0, 0)
            if k == 0 and quiet[0] <= slot < quiet[1]:
                value = (0, 0)
            epoch.data[(k, slot)] = value
    end = peak_reads(run, stop, bunch, levels)
    run.cursor = max(run.cursor, epoch.slot_start(end + 20))
    run.end()

    def frames_of_aligned_electrodes(run, streams):
        sigma, delta_x, delta_y = bm.combine([4 * u for u, _d in levels], [0x4000] * 4)
        x, y, over = bm.position(delta_x, delta_y, sigma)
        assert not over
        frames = epoch.model_frames[(0, 0)]
        seen = 0
        for slot in range(aligned, stop):
            if bucket_of(epoch, slot) == lone:
                assert frames[slot + 8] == bm.frame_word(1, 0, x, y), slot
                seen += 1
        assert seen >= 4
    run.checks.append(frames_of_aligned_electrodes)
    return run


def pair_offset(run, epoch, k, after):
    """Where partition k's pairs fall in a slot, in ps from the slot start,
    from the first pair written at after or later, before any jitter."""
    times, _modes = pair_schedule(run, k, after + 2 * SLOT)
    nominal = [time + pair_jitter(run, k, index) for index, time in enumerate(times)]
    return (nominal[-1] - epoch.e2) % SLOT


def moved_phase(run, epoch, k, phase, after):
    """A STROBE_PHASE whose strobe takes partition k's pairs one slot away
    from where phase takes them, so that the phase in force shows in the
    frames."""
    offset = pair_offset(run, epoch, k, after)
    late = offset >= (1 + min(phase, 5)) * P
    for other in range(6):
        if (offset >= (1 + other) * P) != late:
            return other
    raise AssertionError(("no phase moves the pairs", k, offset))


def run_guard():
    """PAIR_SHIFT and STROBE_PHASE written while the ADC domains run and
    while one is held, with read-back, the pairing by U_LARGER and the strobe
    by the frames; REVISION; the start-up phase search on a DCO that puts
    alternate pairs either side of one strobe; CTRL writes in rst_n and
    right after it."""
    run = Run("guard", 131)
    gates = [gate_word(1, 0), gate_word(2, 0), gate_word(3, 0, 1), gate_word(3, 0, 0),
             gate_word(1, 0), gate_word(0), gate_word(0), gate_word(2, 0),
             gate_word(1, 0), gate_word(0), gate_word(3, 0, 1), gate_word(0),
             gate_word(1, 0), gate_word(0), gate_word(2, 0), gate_word(0)]
    taps = random_taps(run.rng, (0,))
    run.reset()
    check_from = boot(run, True, PHASES, gates, taps, (0,))
    epoch = run.epoch
    run.cursor = max(run.cursor, epoch.slot_start(check_from))

    # the metal revision reads 1 and ignores writes, the next address is unmapped
    run.read(REVISION)
    run.read(REVISION + 1)
    run.write(REVISION, 0xFFFFFFFE)
    run.read(REVISION)

    # while every domain runs, a write takes READ_DELAY and leaves the pairing and
    # the strobe, so U_LARGER stays 1 and no frame moves
    moved = [moved_phase(run, epoch, k, PHASES[k], run.cursor) for k in range(4)]
    run.wait_slots(20)
    for k in range(4):
        run.write(part_address(k, 0), 0x80 | 0x8 | moved[k] << 4)
    for k in range(4):
        run.read(part_address(k, 0))
    for k in range(4):
        run.read(part_address(k, 3), require=0xC0)

    # partition 1 held: its write takes the new strobe; partition 2 runs meanwhile
    k = 1
    run.wait_slots(40)
    hold = run.write(TOP_CTRL, 1 | 1 << (4 + k))
    epoch.phase_changes.append((run.cursor, k, moved[k]))
    run.write(part_address(k, 0), moved[k] << 4)
    run.read(part_address(k, 0))
    run.write(part_address(2, 0), 0x8 | moved[2] << 4)
    run.read(part_address(2, 0))
    release = run.write(TOP_CTRL, 1)
    quiet = [(hold - 10, release + 10)]
    run.wait_slots(200)
    run.read(part_address(k, 3), require=0xC0)

    # partition 1 held again: the pair boundary moves by one DCO period, and with
    # a constant input U_LARGER shows d larger than u
    hold = run.write(TOP_CTRL, 1 | 1 << (4 + k))
    run.write(part_address(k, 0), 0x8 | moved[k] << 4)
    run.read(part_address(k, 0))
    release = run.write(TOP_CTRL, 1)
    shifted_from = release + 10
    run.wait_slots(150)
    run.read(part_address(k, 3), require=0xC0)

    # and back to the pairing and strobe of the boot
    hold = run.write(TOP_CTRL, 1 | 1 << (4 + k))
    epoch.phase_changes.append((run.cursor, k, PHASES[k]))
    run.write(part_address(k, 0), PHASES[k] << 4)
    run.read(part_address(k, 0))
    release = run.write(TOP_CTRL, 1)
    shifted = (shifted_from, hold - 10)
    quiet.append((hold - 10, release + 10))
    run.wait_slots(200)
    run.read(part_address(k, 3), require=0xC0)
    run.read(TOP_STATUS, require=PARTITION_STATUS)
    stop = epoch.slot_of(run.cursor) + 20
    traffic(run, gates, check_from, stop)
    for first, last in quiet:
        for slot in range(first, last):
            epoch.data[(k, slot)] = (0, 0)
    for slot in range(*shifted):
        epoch.data[(k, slot)] = (600, 60)
    run.cursor = max(run.cursor, epoch.slot_start(stop))

    # phase search: after rst_n the DCO of partition 2 sends every odd pair 3.3 ns
    # early or late, so that alternate pairs fall either side of one strobe's
    # counting edge. At that step LEVEL changes from slot to slot, and the search
    # must set the phase three steps away.
    run.reset()
    epoch = run.epoch
    k = 2
    times, _modes = pair_schedule(run, k, epoch.rise)
    first = len(times) + len(times) % 2
    offset = pair_offset(run, epoch, k, epoch.rise + 2 * DCO)
    edge = round(offset / P)
    planted = (edge - 1) % 6
    run.jitter[k] = (3333 if offset > edge * P else -3333, first, 1 << 30)
    found = (planted + 3) % 6
    check_from = boot(run, False, PHASES, gates)
    run.cursor = max(run.cursor, epoch.slot_start(check_from))
    for step in range(6):
        run.write(TOP_CTRL, 1 | 1 << (4 + k))
        epoch.phase_changes.append((run.cursor, k, step))
        run.write(part_address(k, 0), step << 4)
        release = run.write(TOP_CTRL, 1)
        # wait for READING, then LEVEL in slots of either parity
        run.at_slot(release + 30, issue=READ_ISSUE)
        level = 0 if step == planted else 0xF
        run.read(part_address(k, 3), require=0x40 | level)
        for read_slot in (release + 91, release + 152):
            run.at_slot(read_slot, issue=READ_ISSUE)
            run.read(part_address(k, 3), require=level)
    run.write(TOP_CTRL, 1 | 1 << (4 + k))
    epoch.phase_changes.append((run.cursor, k, found))
    run.phase_search_result(k, 0, found)
    release = run.write(TOP_CTRL, 1)
    run.at_slot(release + 30, issue=READ_ISSUE)
    run.read(part_address(k, 3), require=0x4F)
    run.write(part_address(k, 3), 0x30)
    run.read(part_address(k, 0))
    traffic(run, gates, release + 20, release + 400)
    run.cursor = max(run.cursor, epoch.slot_start(release + 400))
    run.read(part_address(k, 3), require=0x4F)

    # frames sent while rst_n is low are not taken, and the first frame allowed
    # after it, 100 ns after the rise, finds the ADC domains running
    run.wait_slots(20)
    run.hold_reset()
    run.write_in_reset(part_address(3, 0), 0xFF)
    run.write_in_reset(TOP_CTRL, 0xF1)
    run.reset()
    run.write(part_address(0, 0), 0xFD)
    run.read(part_address(0, 0))
    run.read(part_address(3, 0))
    run.read(TOP_CTRL)
    held_writes(run, [(0, 0x3D)], run_bit=0)
    run.read(part_address(0, 0))
    epoch = run.epoch
    check_from = boot(run, False, PHASES, gates)
    stop = check_from + 300
    traffic(run, gates, check_from, stop)
    run.cursor = max(run.cursor, epoch.slot_start(stop))
    for j in range(4):
        run.read(part_address(j, 0))
    run.end()
    return run


RUNS = [run_workload, run_taps, run_access, run_registers, run_restart, run_resets, run_limits,
        run_alignment, run_marker, run_recovery, run_partial, run_guard]


def main():
    names = sys.argv[1:]
    for make in RUNS:
        if names and make.__name__[4:] not in names:
            continue
        run = make()
        duration = run.epoch.end + 100000
        streams = build_pairs(run, duration)
        frame_lines, read_lines, dont_care = expected(run, streams)
        for check in run.checks:
            check(run, streams)
        write_files(run, streams, frame_lines, read_lines)
        checked = sum(1 for entry in frame_lines if entry[0][0])
        valid = sum(1 for entry in frame_lines if entry[0][0] and entry[0][1] >> 23)
        print(f"{run.name}: {duration / 1e6:.1f} us, {len(frame_lines)} frames, {checked} checked, "
              f"{valid} valid, {dont_care} left unchecked, {run.reads} reads")


if __name__ == "__main__":
    main()
