# Rajang-DBF slot-level reference model

import bisect
import math

import numpy as np

NUM_BEAMS = 8
NUM_LANES = 4
ELEMENTS = 4
BLOCK = 64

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


# Lane monitor limits, in core cycles with an unchanged write position
STALL_LIMIT = 22
START_STALL_LIMIT = 54

# Slot cycle of each point at which the model samples register reads
READ_CYCLES = (0, 3, 10, 12, 17)

# Offsets tried for a lane clock whose phase the testbench draws, one in each
# core period that its rising edges can fall in. A drawn phase can also put
# them on core edges, which the synchronizer may then take a cycle early.
DRAWN_OFFSETS = (-0.001, 0.5, 1.5, 2.5)

PAIR_IDLE = 6
WAIT_ZERO, WAIT_LAST, BLOCK_DONE = 0, 1, 2


class LaneSegment:
    """A stretch of one lane clock with one sample mapping.

    Edges are counted from the rising beat 0 of sample 0 of the mapping, so
    edge 12j + b carries beat b of sample j. first is the edge at which the
    clock restarts (None for a clock that runs from the epoch start), last the
    edge after which it stops, and level the clock level before first.
    """

    def __init__(self, delta, phase, first, level):
        self.delta = delta
        self.phase = phase
        self.first = first
        self.last = None
        self.level = level


def lane_segments(epoch, lane):
    phase = epoch.phases[lane]
    level = epoch.levels[lane]
    segments = []
    current = LaneSegment(epoch.deltas[lane], phase, None, 0) if epoch.running[lane] else None
    for _, number, kind, arguments in epoch.lane_events:
        if number != lane:
            continue
        if kind == "stop":
            sample, beat = arguments
            current.last = 12 * sample + beat
            level = 1 if current.last % 2 == 0 else 0
            segments.append(current)
            current = None
        elif kind == "phase":
            phase = arguments[0]
        else:
            sample, pre_cycles, delta, half_cycles = arguments
            current = LaneSegment(delta, phase, 12 * sample - 2 * pre_cycles - half_cycles, level)
    if current is not None:
        segments.append(current)
    return segments


def segment_offset(segment, edge, drawn):
    """Time from the start of cycle 2 of a sample's slot to its rising beat 0, in
    core periods. A set phase f puts the rising edges 0.75 + f periods after a
    core edge, modulo three periods."""
    if segment.phase is None:
        return drawn
    return (0.75 + segment.phase - edge - 2) % 3


def element_sample(sources, element):
    """Sample whose element the three beats of a word are, or None for a mixed word."""
    first, second, third = sources
    if first is None or first[1] != 3 * element:
        return None
    sample = first[0]
    if second != (sample, 3 * element + 1) or third != (sample, 3 * element + 2):
        return None
    return sample


def lane_receiver(segments, offsets, lag, resets, end):
    """Run the edges of one lane clock through capture and deserializer.

    resets holds (time, asserted) for the lane reset request, which starts
    asserted. Times are in core periods from edge E2. Returns the changes of
    the write position and started flag as (time, kind, value), and the
    buffer element writes as (time, position, element, sample).
    """
    events = []
    writes = []
    reset_index = 0
    request = True
    in_reset = True
    first_stage = False
    rise_frame = fall_frame = False
    rise_source = fall_source = None
    previous_rise = previous_fall = None
    pair_count = PAIR_IDLE
    sample_number = 0
    started = False
    write_enable = False
    write_sample = write_element = 0
    write_word = None
    position = 0

    for segment, offset in zip(segments, offsets):
        base = 18 * (lag - 33 + segment.delta) + 2 + offset
        if segment.first is None:
            low = math.ceil((-60 - base) / 1.5)
        elif (segment.first % 2 == 0) == (segment.level == 0):
            low = segment.first
        else:
            # The clock already stands at the level of this edge
            low = segment.first + 1
        high = segment.last if segment.last is not None else math.floor((end - base) / 1.5)
        for edge in range(low, high + 1):
            time = base + 1.5 * edge

            # Apply lane reset changes from core edges before this edge
            while reset_index < len(resets) and resets[reset_index][0] < time:
                at, asserted = resets[reset_index]
                reset_index += 1
                if not asserted:
                    request = False
                    continue
                request = True
                in_reset = True
                first_stage = False
                rise_frame = fall_frame = False
                rise_source = fall_source = None
                previous_rise = previous_fall = None
                pair_count = PAIR_IDLE
                sample_number = 0
                write_enable = False
                write_sample = write_element = 0
                write_word = None
                if position != 0:
                    position = 0
                    events.append((at, "position", 0))
                if started:
                    started = False
                    events.append((at, "started", False))

            sample, beat = divmod(edge, 12)
            if edge % 2:
                if not in_reset:
                    fall_frame = beat == 1 and sample % 64 == 0
                    fall_source = (sample, beat)
                continue

            # Release the lane reset on the second rising edge
            if in_reset:
                if not request:
                    if first_stage:
                        in_reset = False
                    first_stage = True
                continue

            # Write the registered element, and move the position after element 3
            if write_enable:
                writes.append((time, write_sample, write_element, element_sample(write_word, write_element)))
                if write_element == 3 and write_sample != position:
                    position = write_sample
                    events.append((time, "position", position))

            # Assemble elements from beat pairs
            pair_index = 0 if rise_frame else pair_count
            if pair_index in (1, 4):
                element = 0 if pair_index == 1 else 2
                word = (previous_rise, previous_fall, rise_source)
            elif pair_index in (2, 5):
                element = 1 if pair_index == 2 else 3
                word = (previous_fall, rise_source, fall_source)
            else:
                element, word = None, None
            write_enable = started and element is not None
            if element is not None:
                write_sample, write_element, write_word = sample_number, element, word
            previous_rise, previous_fall = rise_source, fall_source

            # Count block samples
            if rise_frame and fall_frame:
                sample_number = 0
                if not started:
                    started = True
                    events.append((time, "started", True))
            elif rise_frame and pair_count == PAIR_IDLE:
                sample_number = (sample_number + 1) % BLOCK
            if pair_index != PAIR_IDLE:
                pair_count = pair_index + 1

            rise_frame = beat == 0
            rise_source = (sample, beat)

    # Clear the position of a stopped lane that enters reset
    for at, asserted in resets[reset_index:]:
        if asserted and position != 0:
            position = 0
            events.append((at, "position", 0))
        if asserted and started:
            started = False
            events.append((at, "started", False))
    return events, writes


class LaneResult:
    """Per-slot outcome of one lane, and its status for register reads."""

    def __init__(self, slots):
        self.valid = [False] * slots
        self.sample = [None] * slots
        self.errors = [False] * slots
        self.cycles = []
        self.locked_after = []
        self.positions = []

    def status(self, cycle):
        """stat_lane_locked and stat_write_position in a cycle, one cycle behind the monitor."""
        index = bisect.bisect_right(self.cycles, cycle - 2) - 1
        locked = index >= 0 and self.locked_after[index]
        index = bisect.bisect_right(self.cycles, cycle - 1) - 1
        position = self.positions[index] if index >= 0 else 0
        return locked, position


def lane_monitor(events, writes, resets, read_samples, read_offsets, slots):
    """Core-side monitor of one lane, evaluated in each cycle where an input changes,
    in cycle 2 of every slot and where a stall begins.

    A lane that the monitor lets contribute must give the sample of the slot's
    own instant, slot - read_offset. Any other sample is an error of the rule,
    which the cases must not meet."""
    inputs = [(math.floor(time) + 3, kind, value) for time, kind, value in events]
    inputs += [(cycle, "reset", asserted) for cycle, asserted in resets]
    inputs.sort(key=lambda item: item[0])
    result = LaneResult(slots)
    buffer = [[None] * ELEMENTS for _ in range(BLOCK)]
    end = 18 * slots
    position = 0
    started = False
    reset = True
    last_position = BLOCK - 1
    count = 0
    first_change = False
    settled = False
    sequence = WAIT_ZERO
    locked = False
    next_input = 0
    next_write = 0
    cycle = 0

    while cycle < end:
        while next_input < len(inputs) and inputs[next_input][0] <= cycle:
            _, kind, value = inputs[next_input]
            next_input += 1
            if kind == "position":
                position = value
            elif kind == "started":
                started = value
            else:
                reset = value

        # Evaluate one cycle
        idle = reset or not started
        changed = position != last_position
        limit = STALL_LIMIT if settled else START_STALL_LIMIT
        stalled = not changed and count >= limit
        check = cycle % 18 == 2
        window = False
        if check:
            slot = cycle // 18
            read = read_samples[slot]
            window = not 2 <= (position - read) % BLOCK <= 61
        error = idle or stalled or window
        locked_next = not error and (locked or (check and sequence == BLOCK_DONE))
        if check:
            result.valid[slot] = locked_next
            if locked_next:
                while next_write < len(writes) and writes[next_write][0] < cycle + 1:
                    _, address, element, sample = writes[next_write]
                    buffer[address][element] = sample
                    next_write += 1
                entry = buffer[read]
                if entry[0] is None or any(sample != entry[0] for sample in entry):
                    raise ValueError(f"locked on a mixed or unwritten address in slot {slot}")
                if entry[0] != slot - read_offsets[slot]:
                    raise ValueError(f"locked on sample {entry[0]} in slot {slot}, which reads "
                                     f"sample {slot - read_offsets[slot]}")
                result.sample[slot] = entry[0]
        if error:
            result.errors[cycle // 18] = True
            sequence = WAIT_ZERO
        elif changed and position == 0 and sequence != BLOCK_DONE:
            sequence = WAIT_LAST
        elif changed and position == BLOCK - 1 and sequence == WAIT_LAST:
            sequence = BLOCK_DONE
        last_position = BLOCK - 1 if idle else position
        if idle or changed:
            count = 0
        elif not stalled:
            count += 1
        if idle:
            first_change = settled = False
        elif changed:
            settled = first_change
            first_change = True
        locked = locked_next
        result.cycles.append(cycle)
        result.locked_after.append(locked)
        result.positions.append(position)

        # Skip to the next cycle in which something can change. An idle or
        # stalled lane stays in error until an input changes.
        following = inputs[next_input][0] if next_input < len(inputs) else end
        following = min(following, cycle + 1 + (1 - cycle) % 18, end)
        if idle or stalled:
            for slot in range((cycle + 1) // 18, (following - 1) // 18 + 1):
                result.errors[slot] = True
        else:
            limit = STALL_LIMIT if settled else START_STALL_LIMIT
            following = min(following, cycle + 1 + max(0, limit - count))
            count += following - cycle - 1
        cycle = following
    return result


def lane_results(epoch, lane, resets, read_samples, read_offsets, unknown_slots):
    """Run one lane for every clock offset and write latency that the testbench
    leaves open, and check that they agree in every slot whose frame is compared."""
    segments = lane_segments(epoch, lane)
    drawn = DRAWN_OFFSETS if any(segment.phase is None for segment in segments) else (None,)
    end = 18 * epoch.slots
    results = []
    for latency in (0, 1):
        changes = [(cycle + latency, asserted) for cycle, asserted in resets]
        for offset in drawn:
            offsets = [segment_offset(segment, epoch.edge, offset) for segment in segments]
            events, writes = lane_receiver(segments, offsets, epoch.lag, changes, end)
            try:
                result = lane_monitor(events, writes, changes, read_samples, read_offsets, epoch.slots)
            except ValueError as error:
                raise ValueError(f"lane {lane}: {error}") from None
            for slot in range(epoch.slots):
                if slot in unknown_slots or not results:
                    continue
                first = results[0]
                if (result.valid[slot], result.sample[slot]) != (first.valid[slot], first.sample[slot]):
                    raise ValueError(f"lane {lane} slot {slot}: the lock depends on the lane clock's "
                                     f"offset or the write latency")
            results.append(result)
    return results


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

    def read(self, address, slot, cycle, lanes):
        if address == ADDR_ID:
            return CHIP_ID
        if address == ADDR_LANE_CONTROL:
            return self.lane_control
        if address == ADDR_BEAM_ENABLE:
            return self.beam_enable
        if address == ADDR_LANE_STATUS:
            locked = sum(int(lane.status(18 * slot + cycle)[0]) << n for n, lane in enumerate(lanes))
            return locked | self.sticky_error << 4
        if address == ADDR_WRITE_POSITION:
            return sum(lane.status(18 * slot + cycle)[1] << (8 * n) for n, lane in enumerate(lanes))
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

    writes: (slot, phase, address, data, cycle), phase 0 takes effect at the
    start of the slot and phase 10 at cycle 10, after the step. cycle counts
    core cycles from E2 to the one in which the register first holds the data
    at its earliest write latency.
    reads: objects with first_slot, last_slot, address and a candidates list
    that the run fills with every value the register holds in that window.
    lane_events: (slot, lane, kind, arguments) in time order, with kind 'stop'
    (sample, beat), 'start' (sample, clock cycles before it, lead offset, half
    cycles before those) or 'phase' (fraction of a core period).
    phases: lane clock phases set before the epoch, None where drawn.
    levels: clock level of each stopped lane.
    """

    def __init__(self, lag, deltas, running, slots, edge=0, phases=None, levels=None):
        self.lag = lag
        self.deltas = list(deltas)
        self.running = list(running)
        self.slots = slots
        self.edge = edge
        self.phases = list(phases) if phases is not None else [None] * NUM_LANES
        self.levels = list(levels) if levels is not None else [0] * NUM_LANES
        self.writes = []
        self.reads = []
        self.lane_events = []
        self.unknown_slots = set()


def run_epoch(epoch, seed, store):
    """Simulate one epoch and return frames, masks and lane states per slot."""
    count = epoch.slots
    registers = Registers(store)
    writes = {}
    for slot, phase, address, data, _ in epoch.writes:
        writes.setdefault((slot, phase), []).append((address, data))

    # Read the lanes' block samples and follow their soft resets
    control = [(slot, cycle, data) for slot, _, address, data, cycle in epoch.writes
               if address == ADDR_LANE_CONTROL]
    read_sample = np.zeros(count, dtype=np.int64)
    read_offset = np.zeros(count, dtype=np.int64)
    offset = 0
    landed = 0
    for slot in range(count):
        while landed < len(control) and control[landed][0] <= slot:
            offset = (control[landed][2] >> 8) & 0x3F
            landed += 1
        read_offset[slot] = offset
        read_sample[slot] = (slot - offset) % BLOCK
    lanes = []
    for n in range(NUM_LANES):
        # lane_reset_q follows the register one cycle later
        resets = []
        asserted = True
        for _, cycle, data in control:
            bit = bool(data >> n & 1)
            if bit != asserted:
                resets.append((cycle + 1, bit))
                asserted = bit
        lanes.append(lane_results(epoch, n, resets, read_sample, read_offset, epoch.unknown_slots)[0])
    reads = {}
    for read in epoch.reads:
        read.candidates = []
        for slot in range(read.first_slot, read.last_slot + 1):
            reads.setdefault(slot, []).append(read)

    delay = np.zeros((count, NUM_BEAMS), dtype=np.int64)
    phases = np.zeros((count, 3, NUM_BEAMS), dtype=np.int64)
    enable = np.zeros((count, NUM_BEAMS), dtype=bool)
    flags = np.zeros((count, NUM_BEAMS), dtype=np.int64)
    locked = np.zeros((count, NUM_LANES), dtype=bool)
    sample_index = np.zeros((count, NUM_LANES), dtype=np.int64)
    run = 0
    update_start = None
    update_measured = 0

    def sample_reads(slot, point):
        for read in reads.get(slot, []):
            read.candidates.append(registers.read(read.address, slot, READ_CYCLES[point], lanes))

    for slot in range(count):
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
        sample_reads(slot, 0)

        # Take the lanes' checks at cycle 2
        enable[slot] = [(registers.beam_enable >> b) & 1 for b in range(NUM_BEAMS)]
        for n, lane in enumerate(lanes):
            locked[slot, n] = lane.valid[slot]
            sample_index[slot, n] = lane.sample[slot] or 0
            if lane.errors[slot]:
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
        sample_reads(slot, 1)

        # Apply writes at cycle 10
        for address, data in writes.get((slot, 10), []):
            registers.write(address, data)
        sample_reads(slot, 2)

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
        sample_reads(slot, 3)
        sample_reads(slot, 4)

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

    return {"frames": frames, "known": word_known, "sample_known": sample_known, "locked": locked, "flags": flags,
            "delay": delay, "beam_i": beam_i, "beam_q": beam_q}
