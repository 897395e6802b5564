# Rajang-DBF slot-level reference model

import math

import numpy as np

NUM_BEAMS = 8
NUM_LANES = 4
ELEMENTS = 4
BLOCK = 64

# With the stall limit of 54 core cycles, a write position that last changed in
# cycle 2 to 17 of a slot is first found stalled at cycle 2 of the fourth slot after.
STALL_SLOTS = 4

MASK32 = 0xFFFF_FFFF
DELAY_MIN = 0x0100_0000
DELAY_MAX = 0xFEFF_FFFF
CHIP_ID = 0x4442_4608

ADDR_ID = 0x0000
ADDR_LANE_CONTROL = 0x0001
ADDR_BEAM_ENABLE = 0x0002
ADDR_LANE_STATUS = 0x0003
ADDR_WRITE_POSITION = 0x0004
ADDR_SEQUENCE_POSITION = 0x0005
ADDR_TRACKER_CONTROL = 0x0006
ADDR_MEASURE_VALID = 0x0007
ADDR_DELAY_LIMIT = 0x0008
ADDR_TRACKER_BASE = 0x0100
ADDR_STORE_BASE = 0x1000


def value_address(beam, parameter):
    return ADDR_TRACKER_BASE + 8 * beam + 2 * parameter


def rate_address(beam, parameter):
    return ADDR_TRACKER_BASE + 8 * beam + 2 * parameter + 1


def store_address(word, half):
    return ADDR_STORE_BASE + 2 * word + half


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return min(max(value, low), high)


def sat_u32(value):
    return saturate(value, 0, MASK32)


def sat_s32(value):
    return saturate(value, -(1 << 31), (1 << 31) - 1)


def sat_s24(value):
    return saturate(value, -(1 << 23), (1 << 23) - 1)


# Quarter-wave table with linear correction
SINE = [int(math.floor(2047 * math.sin(math.pi * i / 128) + 0.5)) for i in range(65)]
SLOPE = [SINE[i + 1] - SINE[i] for i in range(64)] + [0]


def quarter_sine(argument):
    index = argument >> 8
    return SINE[index] + ((SLOPE[index] * (argument & 255) + 128) >> 8)


def weight(phase):
    quadrant = (phase >> 14) & 3
    argument = phase & 0x3FFF
    s = quarter_sine(argument)
    c = quarter_sine(16384 - argument)
    return [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]


COS_TABLE = np.array([weight(p)[0] for p in range(65536)], dtype=np.int64)
SIN_TABLE = np.array([weight(p)[1] for p in range(65536)], dtype=np.int64)


# Lane sample data, shared with the testbench
def mix32(x):
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def lane_sample(seed, lane, sample, element):
    key = (seed * 0x9E3779B1 + (sample & 0xFFFFFF) * 0x85EBCA77
           + (lane * ELEMENTS + element) * 0xC2B2AE3D) & MASK32
    word = mix32(key)
    return signed(word >> 12, 12), signed(word, 12)


# Farrow interpolator, vectorised over any shape
def farrow(x0, x1, x2, x3, m):
    d3 = -x0 + 3 * x1 - 3 * x2 + x3
    d2 = 3 * x0 - 6 * x1 + 3 * x2
    d1 = -2 * x0 - 3 * x1 + 6 * x2 - x3
    h2 = d2 + ((d3 * m) >> 10)
    h1 = d1 + ((h2 * m) >> 10)
    h0 = (h1 * m) >> 10
    y = x1 + ((h0 * 10923 + 32768) >> 16)
    return np.clip((y + 8) >> 4, -2048, 2047)


# Kalman slot update of one filter
def kalman_update(words, measured, slot_log2, rate_shift):
    w0, w1, w2 = words
    p00 = w0 >> 32
    p01 = signed(w0, 32)
    p11 = w1 >> 32
    q00 = w1 & MASK32
    q11 = w2 >> 32
    innovation = signed(w2, 32)

    # predict
    p00p = sat_u32(p00 + 2 * p01 + p11 + q00)
    p01p = sat_s32(p01 + p11)
    p11p = sat_u32(p11 + q11)

    # gains
    total = p00p + 65536
    k0 = p00p * 65536 // total
    k1 = min(abs(p01p) * 65536 // total, 131071)
    if p01p < 0:
        k1 = -k1

    if not measured:
        new0 = (p00p << 32) | (p01p & MASK32)
        new1 = (p11p << 32) | q00
        return new0, new1, 0, 0, 0

    # update
    dv = (k0 * innovation) >> 16
    dr = (k1 * innovation) >> (16 + slot_log2 + rate_shift)
    p00n = k0
    p01n = (p01p * (65536 - k0)) >> 16
    p11n = sat_u32(p11p - ((k1 * p01p) >> 16))
    new0 = (p00n << 32) | (p01n & MASK32)
    new1 = (p11n << 32) | q00
    gains = (k0 << 32) | (k1 & MASK32)
    return new0, new1, gains, dv, dr


class LaneMonitor:
    """Lane capture and core-side monitor of one lane at slot resolution.

    Sample j of a stream segment with lag D and lead offset delta starts in
    slot j + D - 33 + delta. Its write position becomes visible in the core in
    the middle of slot j + D - 32 + delta and is first checked at cycle 2 of
    the next slot.
    """

    WAIT_ZERO, WAIT_LAST, LOCKED = 0, 1, 2

    def __init__(self, lane, lag, delta, running):
        self.lane = lane
        self.lag = lag
        self.segments = []
        if running:
            self.segments.append({"first": -(1 << 30), "last": None, "delta": delta, "pre": 0})
        self.stopped_since = None if running else -(1 << 30)
        self.counter = 0
        self.position = 0
        self.started = False
        self.last_change = -(1 << 30)
        self.state = self.WAIT_ZERO
        self.buffer = [None] * BLOCK
        self.soft_history = {}
        self.capture_from = None
        self.reset_pending = True
        self.soft_clear_slot = None
        self.locked = False
        self.error = True
        self.ambiguous_markers = []

    def start_slot(self, sample, segment):
        return sample + self.lag - 33 + segment["delta"]

    def stop_after(self, slot, sample):
        self.segments[-1]["last"] = sample
        self.stopped_since = slot

    def start_at(self, slot, sample, pre_cycles, delta):
        segment = {"first": sample, "last": None, "delta": delta, "pre": pre_cycles}
        self.segments.append(segment)
        self.stopped_since = None
        if self.reset_pending and self.soft_clear_slot is not None:
            # The lane reset synchronizer releases on the first two clock edges
            self.reset_pending = False
            first = sample if pre_cycles >= 2 else sample + 1
            self.capture_from = self.start_slot(first, segment)

    def completions(self, slot):
        found = []
        for segment in self.segments:
            sample = slot + 32 - self.lag - segment["delta"]
            if sample < segment["first"]:
                continue
            if segment["last"] is not None and sample > segment["last"]:
                continue
            found.append((sample, segment))
        return found

    def marker_start_slots(self, low, high):
        slots = []
        for segment in self.segments:
            for slot in range(low, high + 1):
                sample = slot + 33 - self.lag - segment["delta"]
                if sample % BLOCK or sample < segment["first"]:
                    continue
                if segment["last"] is not None and sample > segment["last"]:
                    continue
                slots.append(slot)
        return slots

    def begin_slot(self, slot, soft, read_sample):
        previous_soft = self.soft_history.get(slot - 1, True)
        self.soft_history[slot] = soft
        if soft:
            if self.position != 0:
                self.last_change = slot
            self.counter = 0
            self.position = 0
            self.started = False
            self.capture_from = None
            self.reset_pending = True
            self.soft_clear_slot = None
        elif previous_soft:
            self.soft_clear_slot = slot
            if self.stopped_since is None:
                # Release with the clock running: a marker that starts in this
                # or the previous slot may or may not be seen.
                self.capture_from = slot + 1
                self.reset_pending = False
                self.ambiguous_markers += self.marker_start_slots(slot - 1, slot)

        # Check at cycle 2
        stall = slot - self.last_change >= STALL_SLOTS
        distance = (self.position - read_sample) % BLOCK
        self.error = soft or not self.started or stall or not 2 <= distance <= 61
        if self.error:
            self.state = self.WAIT_ZERO
        self.locked = not self.error and self.state == self.LOCKED
        sample = self.buffer[read_sample] if self.locked else None
        if self.locked and sample is None:
            raise ValueError(f"lane {self.lane} locked on an unwritten address in slot {slot}")
        return sample

    def start_block(self, slot):
        # Count the started flag as the position becoming 0, which it already is
        self.last_change = slot
        if self.state == self.WAIT_ZERO:
            self.state = self.WAIT_LAST

    def end_slot(self, slot, soft):
        for sample, segment in self.completions(slot):
            start = self.start_slot(sample, segment)
            if soft or self.soft_history.get(start, True) or self.reset_pending:
                continue
            if self.capture_from is not None and start < self.capture_from:
                continue
            if sample % BLOCK == 0:
                if sample == segment["first"] and segment["pre"] >= 2 and self.started:
                    self.buffer[(self.counter + 1) % BLOCK] = None
                if not self.started:
                    self.start_block(slot)
                self.started = True
                self.counter = 0
            elif not self.started:
                continue
            else:
                self.counter = (self.counter + 1) % BLOCK
            self.buffer[self.counter] = sample
            if sample == segment["last"] and self.started:
                self.buffer[(self.counter + 1) % BLOCK] = None
            if self.counter != self.position:
                self.last_change = slot
                if self.state == self.WAIT_ZERO and self.counter == 0:
                    self.state = self.WAIT_LAST
                elif self.state == self.WAIT_LAST and self.counter == BLOCK - 1:
                    self.state = self.LOCKED
            self.position = self.counter


class Registers:
    """SPI register file and tracker state."""

    def __init__(self, store):
        self.lane_control = 0x000F
        self.beam_enable = 0xFF
        self.sticky_error = 0
        self.slot_log2 = 0
        self.run_bit = 0
        self.busy = False
        self.start_pending = False
        self.access_error = 0
        self.measure_valid = 0
        self.delay_limit = 0
        self.values = [[DELAY_MIN if p == 0 else 0 for p in range(4)] for _ in range(NUM_BEAMS)]
        self.rates = [[0] * 4 for _ in range(NUM_BEAMS)]
        self.store = store

    def write(self, address, data):
        if address == ADDR_LANE_CONTROL:
            self.lane_control = data & 0x3F0F
        elif address == ADDR_BEAM_ENABLE:
            self.beam_enable = data & 0xFF
        elif address == ADDR_LANE_STATUS:
            self.sticky_error &= ~(data >> 4) & 0xF
        elif address == ADDR_TRACKER_CONTROL:
            self.slot_log2 = data & 0xF
            self.run_bit = (data >> 4) & 1
            if data >> 8 & 1 and not self.busy:
                self.busy = True
                self.start_pending = True
            if data >> 17 & 1:
                self.access_error = 0
        elif address == ADDR_MEASURE_VALID:
            self.measure_valid = data & MASK32
        elif address == ADDR_DELAY_LIMIT:
            self.delay_limit &= ~data & 0xFF
        elif ADDR_TRACKER_BASE <= address < ADDR_TRACKER_BASE + 8 * NUM_BEAMS:
            offset = address - ADDR_TRACKER_BASE
            beam, parameter, is_rate = offset >> 3, (offset >> 1) & 3, offset & 1
            if is_rate:
                self.rates[beam][parameter] = signed(data, 24)
            else:
                self.values[beam][parameter] = data & MASK32
        elif ADDR_STORE_BASE <= address < ADDR_STORE_BASE + 512:
            if self.busy:
                self.access_error = 1
            else:
                word, half = (address - ADDR_STORE_BASE) >> 1, address & 1
                self.store[word][half] = data & MASK32

    def read(self, address, slot, lanes):
        if address == ADDR_ID:
            return CHIP_ID
        if address == ADDR_LANE_CONTROL:
            return self.lane_control
        if address == ADDR_BEAM_ENABLE:
            return self.beam_enable
        if address == ADDR_LANE_STATUS:
            locked = sum(int(lane.locked) << n for n, lane in enumerate(lanes))
            return locked | self.sticky_error << 4
        if address == ADDR_WRITE_POSITION:
            return sum(lane.position << (8 * n) for n, lane in enumerate(lanes))
        if address == ADDR_SEQUENCE_POSITION:
            return slot % BLOCK
        if address == ADDR_TRACKER_CONTROL:
            return (self.slot_log2 | self.run_bit << 4 | int(self.busy) << 16
                    | self.access_error << 17)
        if address == ADDR_MEASURE_VALID:
            return self.measure_valid
        if address == ADDR_DELAY_LIMIT:
            return self.delay_limit
        if ADDR_TRACKER_BASE <= address < ADDR_TRACKER_BASE + 8 * NUM_BEAMS:
            offset = address - ADDR_TRACKER_BASE
            beam, parameter, is_rate = offset >> 3, (offset >> 1) & 3, offset & 1
            if is_rate:
                return self.rates[beam][parameter] & MASK32
            return self.values[beam][parameter]
        if ADDR_STORE_BASE <= address < ADDR_STORE_BASE + 512:
            if self.busy:
                self.access_error = 1
                return 0
            word, half = (address - ADDR_STORE_BASE) >> 1, address & 1
            return self.store[word][half]
        return 0


class Epoch:
    """Everything that happens between one rst_n release and the next assertion.

    writes: (slot, phase, address, data), phase 0 takes effect at the start of
    the slot and phase 10 at cycle 10, after the step.
    reads: objects with first_slot, last_slot, address and a candidates list
    that the run fills with every value the register holds in that window.
    lane_events: (slot, lane, kind, arguments) with kind 'stop' or 'start'.
    """

    def __init__(self, lag, deltas, running, slots):
        self.lag = lag
        self.deltas = list(deltas)
        self.running = list(running)
        self.slots = slots
        self.writes = []
        self.reads = []
        self.lane_events = []
        self.unknown_slots = set()


def run_epoch(epoch, seed, store):
    """Simulate one epoch and return frames, masks and lane states per slot."""
    count = epoch.slots
    registers = Registers(store)
    lanes = [LaneMonitor(n, epoch.lag, epoch.deltas[n], epoch.running[n])
             for n in range(NUM_LANES)]
    writes = {}
    for slot, phase, address, data in epoch.writes:
        writes.setdefault((slot, phase), []).append((address, data))
    lane_events = {}
    for slot, lane, kind, arguments in epoch.lane_events:
        lane_events.setdefault(slot, []).append((lane, kind, arguments))
    reads = {}
    for read in epoch.reads:
        read.candidates = []
        for slot in range(read.first_slot, read.last_slot + 1):
            reads.setdefault(slot, []).append(read)

    delay = np.zeros((count, NUM_BEAMS), dtype=np.int64)
    phases = np.zeros((count, 3, NUM_BEAMS), dtype=np.int64)
    enable = np.zeros((count, NUM_BEAMS), dtype=bool)
    flags = np.zeros((count, NUM_BEAMS), dtype=np.int64)
    read_sample = np.zeros(count, dtype=np.int64)
    locked = np.zeros((count, NUM_LANES), dtype=bool)
    sample_index = np.zeros((count, NUM_LANES), dtype=np.int64)
    run = 0
    update_start = None
    update_measured = 0

    def sample_reads(slot):
        for read in reads.get(slot, []):
            read.candidates.append(registers.read(read.address, slot, lanes))

    for slot in range(count):
        # Apply lane clock events
        for lane, kind, arguments in lane_events.get(slot, []):
            if kind == "stop":
                lanes[lane].stop_after(slot, arguments[0])
            else:
                lanes[lane].start_at(slot, *arguments)

        # Apply writes that take effect at the slot start
        for address, data in writes.get((slot, 0), []):
            registers.write(address, data)

        # Start a block
        if slot % BLOCK == 0:
            run = registers.run_bit
            if registers.start_pending:
                registers.start_pending = False
                update_start = slot
                update_measured = registers.measure_valid
        sample_reads(slot)

        # Check lanes at cycle 2
        enable[slot] = [(registers.beam_enable >> b) & 1 for b in range(NUM_BEAMS)]
        offset = (registers.lane_control >> 8) & 0x3F
        read_sample[slot] = (slot - offset) % BLOCK
        for n, lane in enumerate(lanes):
            soft = bool(registers.lane_control >> n & 1)
            sample = lane.begin_slot(slot, soft, read_sample[slot])
            locked[slot, n] = lane.locked
            sample_index[slot, n] = 0 if sample is None else sample
            if lane.error:
                registers.sticky_error |= 1 << n

        # Step every beam
        for beam in range(NUM_BEAMS):
            values = registers.values[beam]
            rates = registers.rates[beam]
            if run:
                values[0] = values[0] + rates[0]
                for p in range(1, 4):
                    values[p] = (values[p] + (rates[p] << 4)) & MASK32
            if not DELAY_MIN <= values[0] <= DELAY_MAX:
                values[0] = saturate(values[0], DELAY_MIN, DELAY_MAX)
                flags[slot, beam] = 1
                registers.delay_limit |= 1 << beam
            delay[slot, beam] = values[0]
            for p in range(1, 4):
                phases[slot, p - 1, beam] = values[p] >> 16
        sample_reads(slot)

        # Apply writes at cycle 10
        for address, data in writes.get((slot, 10), []):
            registers.write(address, data)
        sample_reads(slot)

        # Apply slot-update corrections at cycle 12
        if update_start is not None and slot >= update_start + 3 and (slot - update_start - 3) % 4 == 0:
            flt = (slot - update_start - 3) // 4
            beam, parameter = flt >> 2, flt & 3
            words = [registers.store[4 * flt + i] for i in range(3)]
            measured = bool(update_measured >> flt & 1)
            if any(half is None for word in words for half in word):
                if measured:
                    raise ValueError(f"filter {flt} measured with an unwritten tracker store")
                for i in (0, 1, 3):
                    registers.store[4 * flt + i] = [None, None]
            else:
                packed = [(hi << 32) | lo for hi, lo in words]
                new0, new1, gains, dv, dr = kalman_update(
                    packed, measured, registers.slot_log2, 0 if parameter == 0 else 4)
                registers.store[4 * flt] = [new0 >> 32, new0 & MASK32]
                registers.store[4 * flt + 1] = [new1 >> 32, new1 & MASK32]
                registers.store[4 * flt + 3] = [gains >> 32, gains & MASK32]
                if measured:
                    values = registers.values[beam]
                    if parameter == 0:
                        values[0] = saturate(values[0] + dv, DELAY_MIN, DELAY_MAX)
                    else:
                        values[parameter] = (values[parameter] + dv) & MASK32
                    registers.rates[beam][parameter] = sat_s24(registers.rates[beam][parameter] + dr)
            if flt == 31:
                registers.busy = False
                registers.measure_valid &= ~update_measured & MASK32
                update_start = None
        sample_reads(slot)

        # Let lane samples complete in the middle of the slot
        for n, lane in enumerate(lanes):
            lane.end_slot(slot, bool(registers.lane_control >> n & 1))
        sample_reads(slot)

    # Lane samples
    xi = np.zeros((count, NUM_LANES, ELEMENTS), dtype=np.int64)
    xq = np.zeros((count, NUM_LANES, ELEMENTS), dtype=np.int64)
    cache = {}
    for slot in range(count):
        for n in range(NUM_LANES):
            if not locked[slot, n]:
                continue
            key = (n, int(sample_index[slot, n]))
            if key not in cache:
                cache[key] = [lane_sample(seed, n, key[1], e) for e in range(ELEMENTS)]
            for e, (i_part, q_part) in enumerate(cache[key]):
                xi[slot, n, e] = i_part
                xq[slot, n, e] = q_part

    # Weights and partial sums
    element = np.arange(ELEMENTS, dtype=np.int64)
    row = np.arange(NUM_LANES, dtype=np.int64)
    phase = (phases[:, 0, :, None, None]
             + element[None, None, None, :] * phases[:, 1, :, None, None]
             + row[None, None, :, None] * phases[:, 2, :, None, None]) & 0xFFFF
    cosine = COS_TABLE[phase]
    sine = SIN_TABLE[phase]
    real = (xi[:, None] * cosine - xq[:, None] * sine).sum(axis=3)
    imaginary = (xi[:, None] * sine + xq[:, None] * cosine).sum(axis=3)
    psum_i = (real + 32) >> 6
    psum_q = (imaginary + 32) >> 6
    psum_i[~enable] = 0
    psum_q[~enable] = 0
    beam_i = (psum_i.sum(axis=2) + 32) >> 6
    beam_q = (psum_q.sum(axis=2) + 32) >> 6

    # Delay-line taps and interpolation
    integer = delay >> 24
    mu = (delay >> 14) & 0x3FF
    # Give unknown beam samples in slots that a lane or beam enable write may or may not reach
    sample_known = np.ones(count, dtype=bool)
    sample_known[[slot for slot in epoch.unknown_slots if slot < count]] = False

    slots = np.arange(count)[:, None]
    taps_i, taps_q, known = [], [], []
    for age_offset in (-1, 0, 1, 2):
        index = slots - (integer + age_offset)
        valid = index >= 0
        clipped = np.where(valid, index, 0)
        valid = valid & sample_known[clipped]
        beams = np.arange(NUM_BEAMS)[None, :]
        taps_i.append(np.where(valid, beam_i[clipped, beams], 0))
        taps_q.append(np.where(valid, beam_q[clipped, beams], 0))
        known.append(valid)
    out_i = farrow(*taps_i, mu)
    out_q = farrow(*taps_q, mu)
    out_known = known[1] & ((mu == 0) | (known[0] & known[2] & known[3]))

    # Output frames
    unlocked = (~locked).any(axis=1).astype(np.int64)
    frames = np.zeros((count, 2, 9), dtype=np.int64)
    word_known = np.ones((count, 2, 9), dtype=bool)
    for lane in range(2):
        beams = [lane + 2 * i for i in range(4)]
        lane_flags = sum(flags[:, b] << (2 + i) for i, b in enumerate(beams))
        frames[:, lane, 0] = read_sample << 6 | lane_flags | unlocked << 1 | lane
        for i, b in enumerate(beams):
            frames[:, lane, 1 + 2 * i] = out_i[:, b] & 0xFFF
            frames[:, lane, 2 + 2 * i] = out_q[:, b] & 0xFFF
            word_known[:, lane, 1 + 2 * i] = out_known[:, b]
            word_known[:, lane, 2 + 2 * i] = out_known[:, b]

    markers = [slot for lane in lanes for slot in lane.ambiguous_markers]
    return {"frames": frames, "known": word_known, "sample_known": sample_known, "locked": locked, "flags": flags,
            "delay": delay, "beam_i": beam_i, "beam_q": beam_q, "ambiguous_markers": markers}
