# Rajang-DBF testbench cases

import math
import os
import sys

import dbf_model as model
from dbf_model import value_address, rate_address, store_address
from dbf_vectors import FIRST_RESET, Run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def delay_value(samples):
    return int(round(samples * (1 << 24)))


def bring_up(run, lag, first_read=True):
    """Access SPI in the first allowed frame, then release the lanes."""
    if first_read:
        run.read(model.ADDR_ID)
    else:
        run.write(model.ADDR_MEASURE_VALID, 0x00C0_FFEE ^ lag, align=None)

    # Keep the lane reset release clear of a block marker
    landing = run.last_edge(48, "control", None)[1] + 1
    marker = (lag - 33) % model.BLOCK
    if (landing - marker) % model.BLOCK in (0, 1, 2):
        landing += 3
    landing = run.write(model.ADDR_LANE_CONTROL, lag << 8, earliest_slot=landing)
    if not first_read:
        run.read(model.ADDR_MEASURE_VALID)
    return landing


def mid_block_write(run, address, data):
    """Write a register that is sampled at a block start, away from that start.

    Returns the first block start after the write."""
    landing = run.last_edge(48, "control", None)[1] + 1
    while not 4 <= landing % model.BLOCK <= 56:
        landing += 1
    landing = run.write(address, data, earliest_slot=landing)
    assert 4 <= landing % model.BLOCK <= 56
    return landing + (-landing) % model.BLOCK


def start_run(run, slot_log2=0):
    return mid_block_write(run, model.ADDR_TRACKER_CONTROL, 0x10 | slot_log2)


def workload():
    run = Run("workload", seed=0x5EED_0001)
    run.note("workload bring-up")
    run.reset(length=140.0, lag=17, at=FIRST_RESET)
    bring_up(run, 17)

    # Load distinct phases, delays and rates
    run.note("load beams")
    for beam in range(8):
        run.write(value_address(beam, 2), 0x1357_0000 * beam + 0x0400_0000, align="value")
        run.write(rate_address(beam, 1), (0x0123 + 0x0611 * beam) * (1 if beam % 2 else -1), align="value")
    for beam, samples in ((1, 2.25), (2, 5.5), (3, 1.0 + 1 / 1024), (5, 37.75), (6, 3.0), (7, 200.0)):
        run.write(value_address(beam, 0), delay_value(samples), align="value")
    run.write(value_address(2, 3), 0x4000_0000, align="value")
    run.write(value_address(5, 3), 0xA000_0000, align="value")
    run.write(rate_address(4, 2), 0x7F_F001, align="value")
    run.write(rate_address(3, 0), 0x00_4000, align="value")
    run.write(rate_address(6, 0), -0x00_2000, align="value")
    run.write(rate_address(7, 3), -0x00_0877, align="value")

    run.note("run")
    running = start_run(run, slot_log2=2)
    run.wait_slot(running + 2)
    run.figure_start()

    # Read values while they step
    run.note("reads while stepping")
    run.read(value_address(4, 2))
    run.read(model.ADDR_SEQUENCE_POSITION)
    run.read(value_address(3, 0))

    # Write a phase with spi_cs_n rising 2 ns to 30 ns after the last SCK
    run.note("cs_n release sweep")
    for number, delay in enumerate((2.0, 5.0, 10.0, 15.0, 20.0, 25.0, 30.0)):
        run.write(value_address(6, 1), 0x1111_0000 * (number + 1), align="value", cs_delay=delay)
        run.read(value_address(6, 1))

    run.wait_slot(run.current_slot() + 200)
    run.figure_stop()
    run.end()
    return run



def distinct_beams(run, base=0x0B00):
    """Give every beam its own y steering phase, so lanes and beams differ."""
    for beam in range(8):
        run.write(value_address(beam, 3), ((base + 0x2D31 * beam) & 0xFFFF) << 16, align="value")


def delays():
    run = Run("delays", seed=0x5EED_0002)
    run.note("delays bring-up")
    run.reset(length=120.0, lag=5, release_offset=4.1, at=FIRST_RESET)
    bring_up(run, 5, first_read=False)

    # Read the write positions before the first block marker
    run.read(model.ADDR_WRITE_POSITION)
    distinct_beams(run)

    # Set the review delays and two beams that run into each end
    run.note("review delays")
    run.write(value_address(1, 0), delay_value(1.5), align="value")
    run.write(value_address(2, 0), delay_value(128.25), align="value")
    run.write(value_address(3, 0), delay_value(254.9), align="value")
    run.write(value_address(4, 0), delay_value(1.25), align="value")
    run.write(rate_address(4, 0), -0x4_0000, align="value")
    run.write(value_address(5, 0), delay_value(254.5), align="value")
    run.write(rate_address(5, 0), 0x4_0000, align="value")
    run.write(value_address(6, 0), delay_value(1.5), align="value")
    run.write(rate_address(6, 0), -0x2_0000, align="value")
    run.write(value_address(7, 0), delay_value(253.0), align="value")
    run.write(rate_address(7, 0), 0x8_0000, align="value")
    run.write(value_address(0, 2), 0x2222_0000, align="value")
    running = start_run(run)

    # Read and clear the delay-limit flags while beams stay clamped
    run.wait_slot(running + 100)
    run.note("delay limit flags")
    run.read(model.ADDR_DELAY_LIMIT)
    run.write(model.ADDR_DELAY_LIMIT, 0xFF)
    run.read(model.ADDR_DELAY_LIMIT)
    run.write(rate_address(4, 0), 0x1_0000, align="value")
    run.write(rate_address(5, 0), -0x1_0000, align="value")
    run.write(model.ADDR_DELAY_LIMIT, 0x30)
    run.read(model.ADDR_DELAY_LIMIT)
    run.read(value_address(4, 0))
    run.read(value_address(3, 0))

    # Keep the 254.9 beam running on locked data for a full line
    run.wait_slot(running + 330)

    # Clamp every beam at both ends, one step past each limit
    run.note("clamp every beam")
    rates = [0, 0, 0, 0, 0x1_0000, -0x1_0000, -0x2_0000, 0x8_0000]
    for end in (0, 1):
        for beam in range(8):
            if (beam + end) % 2:
                value = model.DELAY_MAX + 1 - rates[beam]
            else:
                value = model.DELAY_MIN - 1 - rates[beam]
            run.write(value_address(beam, 0), value, align="value")
    run.read(model.ADDR_DELAY_LIMIT)
    run.write(model.ADDR_DELAY_LIMIT, 0xFF)
    run.read(model.ADDR_DELAY_LIMIT)
    run.wait_slot(run.current_slot() + 20)
    run.end()
    return run


def spi():
    run = Run("spi", seed=0x5EED_0003)
    run.note("spi reset values")
    run.reset(length=100.0, release_offset=0.6, at=FIRST_RESET)
    run.read(model.ADDR_ID)
    run.read(model.ADDR_LANE_CONTROL)
    run.read(model.ADDR_BEAM_ENABLE)
    run.read(model.ADDR_LANE_STATUS)
    run.read(model.ADDR_WRITE_POSITION)
    run.read(model.ADDR_SEQUENCE_POSITION)
    run.read(model.ADDR_TRACKER_CONTROL, mask=~0x100 & 0xFFFF_FFFF)
    run.read(model.ADDR_MEASURE_VALID)
    run.read(model.ADDR_DELAY_LIMIT)
    run.read(value_address(0, 0))
    run.read(value_address(7, 3))
    run.read(rate_address(3, 2))
    for address in (0x0009, 0x00FF, 0x0140, 0x0F00, 0x1200, 0x7FFF):
        run.read(address)

    # Write every register and read back the implemented bits
    run.note("register bits")
    run.write(model.ADDR_LANE_CONTROL, 0xFFFF_FFFF)
    run.read(model.ADDR_LANE_CONTROL)
    run.write(model.ADDR_BEAM_ENABLE, 0xFFFF_FF5A)
    run.read(model.ADDR_BEAM_ENABLE)
    run.write(model.ADDR_TRACKER_CONTROL, 0xFFFC_FEEF)
    run.read(model.ADDR_TRACKER_CONTROL, mask=~0x100 & 0xFFFF_FFFF)
    run.write(model.ADDR_MEASURE_VALID, 0xDEAD_BEEF)
    run.read(model.ADDR_MEASURE_VALID)
    run.write(rate_address(2, 1), 0xFF80_0001, align="value")
    run.read(rate_address(2, 1))
    run.write(rate_address(6, 3), 0xAB7F_FFFF, align="value")
    run.read(rate_address(6, 3))
    run.write(value_address(5, 2), 0x89AB_CDEF, align="value")
    run.read(value_address(5, 2))
    run.write(store_address(200, 0), 0x1234_5678)
    run.write(store_address(200, 1), 0x9ABC_DEF0)
    run.read(store_address(200, 0))
    run.read(store_address(200, 1))

    # Writes to read-only and unused addresses
    run.note("read-only and unused")
    for address in (model.ADDR_ID, model.ADDR_LANE_STATUS, model.ADDR_WRITE_POSITION,
                    model.ADDR_SEQUENCE_POSITION, 0x0009, 0x0140, 0x1200):
        run.write(address, 0xFFFF_FFFF)
    for address in (model.ADDR_ID, model.ADDR_LANE_STATUS, model.ADDR_WRITE_POSITION, 0x0009,
                    0x0140, 0x1200):
        run.read(address)
    run.read(model.ADDR_SEQUENCE_POSITION)

    # Frames that end early or run long
    run.note("short and long frames")
    for bits in (47, 40, 17, 1):
        run.write(model.ADDR_BEAM_ENABLE, 0x0000_0000, bits=bits)
    run.read(model.ADDR_BEAM_ENABLE)
    run.write(model.ADDR_BEAM_ENABLE, 0x0000_00C3, bits=56, extra=0x0002_0000)
    run.read(model.ADDR_BEAM_ENABLE)
    run.write(model.ADDR_MEASURE_VALID, 0x0000_0001, bits=64, extra=0x8000_0000)
    run.read(model.ADDR_MEASURE_VALID)
    run.read(model.ADDR_BEAM_ENABLE)

    # End reads with spi_cs_n in each core cycle of the read request crossing,
    # from the 16th rising SCK on, then read another register
    run.note("reads cut in the crossing")
    for cycle in range(8):
        address = value_address(3, 0) if cycle % 2 else model.ADDR_LANE_CONTROL
        run.raw(1 << 15 | address, 16, cs_delay=1.0 + cycle * 7.2338)
        run.read(model.ADDR_BEAM_ENABLE)

    # Send a write while rst_n is low, and release rst_n in the middle of a
    # read whose remaining bits form a write frame
    run.note("spi across rst_n")
    run.wait(500.0)
    assert_time = run.now
    run.raw(model.ADDR_LANE_CONTROL << 32, 48, at=assert_time + 50.0)
    hidden_write = (model.ADDR_BEAM_ENABLE << 32) << 6
    _, end = run.raw(1 << 63 | hidden_write, 64, at=assert_time + 2600.0)
    run.reset(length=3100.0, at=assert_time, release_offset=3.3)
    run.spi_free = max(run.spi_free, end + 100.0)
    run.now = end
    run.read(model.ADDR_BEAM_ENABLE)
    run.read(model.ADDR_LANE_CONTROL)
    run.read(model.ADDR_TRACKER_CONTROL, mask=~0x100 & 0xFFFF_FFFF)
    run.read(store_address(200, 1))
    run.wait(2000.0)
    run.end()
    return run



def store_filter(run, flt, p00, p01, p11, q00, q11, innovation):
    words = [(p00, p01), (p11, q00), (q11, innovation)]
    for offset, (high, low) in enumerate(words):
        run.write(store_address(4 * flt + offset, 0), high & 0xFFFF_FFFF)
        run.write(store_address(4 * flt + offset, 1), low & 0xFFFF_FFFF)


def start_update(run):
    return mid_block_write(run, model.ADDR_TRACKER_CONTROL, 0x113)


def tracker():
    run = Run("tracker", seed=0x5EED_0004)
    run.note("tracker bring-up")
    run.reset(length=160.0, lag=40, release_offset=1.2, at=FIRST_RESET)
    bring_up(run, 40)
    distinct_beams(run, base=0x1700)
    run.write(value_address(1, 0), delay_value(20.0), align="value")
    run.write(rate_address(2, 1), 0x00_1234, align="value")
    running = start_run(run, slot_log2=3)

    # Load four filters, three with a measurement
    run.note("tracker store")
    store_filter(run, 4, 0x0001_0000, 0x0000_8000, 0x0000_4000, 0x0000_1000, 0x0000_0100, 0x0040_0000)
    store_filter(run, 9, 0x0002_8000, -0x0001_2000, 0x0000_9000, 0x0000_0800, 0x0000_0040, -0x0100_0000)
    store_filter(run, 30, 0x0000_0000, -0x1000_0000, 0x2800_0000, 0x0000_2000, 0x0000_0010, 0x0002_0000)
    store_filter(run, 15, 0xFFFF_0000, 0x7FFF_FFFF, 0xFFFF_FFFF, 0x0001_0000, 0x0000_0001, 0x7FFF_FFFF)
    run.write(store_address(130, 0), 0x0BAD_F00D)
    run.write(model.ADDR_MEASURE_VALID, 1 << 4 | 1 << 9 | 1 << 30)
    first = start_update(run)
    run.note("update running")

    # Write the Doppler phase of beam 2 in the slot of its correction, then
    # access the store and the registers while BUSY
    run.wait_slot(first + 4)
    correction = first + 4 * 9 + 3
    run.write(value_address(2, 1), 0x7000_0000, align="value", earliest_slot=correction)
    assert run.epoch.model.writes[-1][0] == correction
    run.write(model.ADDR_TRACKER_CONTROL, 0x113)
    run.write(store_address(130, 0), 0x1111_2222)
    run.write(model.ADDR_MEASURE_VALID, 1 << 9 | 1 << 12)
    run.read(model.ADDR_TRACKER_CONTROL, mask=~0x100 & 0xFFFF_FFFF)
    assert run.current_slot() < first + 124

    # Read back the results after BUSY clears
    run.wait_slot(first + 130)
    run.note("tracker results")
    run.read(model.ADDR_TRACKER_CONTROL, mask=~0x100 & 0xFFFF_FFFF)
    run.read(model.ADDR_MEASURE_VALID)
    for flt in (9, 15):
        for word in (0, 1, 3):
            run.read(store_address(4 * flt + word, 0))
            run.read(store_address(4 * flt + word, 1))
    for flt in (4, 30):
        run.read(store_address(4 * flt + 3, 0))
        run.read(store_address(4 * flt + 3, 1))
    run.read(store_address(4 * 30 + 1, 0))
    run.read(store_address(130, 0))
    run.read(rate_address(1, 0))
    run.read(rate_address(2, 1))
    run.read(rate_address(7, 2))
    run.read(value_address(2, 1))
    run.write(model.ADDR_TRACKER_CONTROL, 0x2_0013)
    run.read(model.ADDR_TRACKER_CONTROL, mask=~0x100 & 0xFFFF_FFFF)

    # Run a second update with the bit left in MEASURE_VALID
    run.note("second update")
    store_filter(run, 12, 0x0000_2000, 0x0000_0400, 0x0000_0200, 0x0000_0100, 0x0000_0010, 0x0010_0000)
    second = start_update(run)
    run.wait_slot(second + 4)
    run.read(store_address(130, 0))
    run.read(model.ADDR_MEASURE_VALID)
    run.wait_slot(second + 4 * 12 + 8)
    run.read(value_address(3, 0))
    run.read(store_address(4 * 12 + 3, 0))

    # Write MEASURE_VALID in the cycles around the edge at which the update
    # clears its sampled bit 12 (cycle 17 of slot k0 + 127). A write before
    # that edge loses bit 12, a write at or after it is kept whole.
    run.note("measure write at clear")
    written = 0x0000_1001
    landing = run.write(model.ADDR_MEASURE_VALID, written, align=15, earliest_slot=second + 128)
    assert landing == second + 128
    run.read(model.ADDR_MEASURE_VALID, expect=[written, written & ~(1 << 12)])
    run.end()
    return run


def lanes():
    run = Run("lanes", seed=0x5EED_0005)
    run.note("lanes bring-up")
    run.reset(length=130.0, lag=20, release_offset=5.0, at=FIRST_RESET)
    bring_up(run, 20, first_read=False)
    distinct_beams(run, base=0x3300)
    run.write(value_address(3, 0), delay_value(3.5), align="value")
    run.write(value_address(6, 0), delay_value(2.0), align="value")
    running = start_run(run)
    run.wait_slot(max(running, 200))
    run.read(model.ADDR_LANE_STATUS)
    run.write(model.ADDR_LANE_STATUS, 0xF0)
    run.read(model.ADDR_LANE_STATUS)

    # Lane 1 loses its clock, lane 0 takes a soft reset
    run.note("lane 1 stops, lane 0 reset")
    stop_slot = run.current_slot()
    run.lane_stop(1)
    run.write(model.ADDR_LANE_CONTROL, 20 << 8 | 0x1)
    run.read(model.ADDR_WRITE_POSITION, mask=0x3F)
    run.write(model.ADDR_LANE_CONTROL, 20 << 8)
    restart = run.next_marker(1, run.current_slot() + 30) + 20
    run.lane_start(1, restart)

    # Lane 2 stops, takes a soft reset without a clock, then restarts on a marker
    run.note("lane 2 reset while stopped")
    run.lane_stop(2)
    run.wait(600.0)
    run.write(model.ADDR_LANE_CONTROL, 20 << 8 | 0x4)
    run.write(model.ADDR_LANE_CONTROL, 20 << 8)
    run.read(model.ADDR_WRITE_POSITION, mask=0x3F << 16)
    marker = run.next_marker(2, run.current_slot() + 3)
    run.lane_start(2, marker, pre_cycles=2)
    run.wait_slot(run.sample_start_slot(2, marker) + 12)
    run.read(model.ADDR_WRITE_POSITION, mask=0x3F << 16)

    # Lane 3 restarts with the read distance at 0, then 63
    run.note("lane 3 read distance")
    run.lane_stop(3)
    run.wait(300.0)
    run.lane_start(3, run.current_slot() + 40 - 20 - 31, delta=31)
    run.write(model.ADDR_BEAM_ENABLE, 0x5A)
    run.wait_slot(run.current_slot() + 30)

    # Change BEAM_ENABLE as a slot starts, so that either slot may take it
    run.write(model.ADDR_BEAM_ENABLE, 0x3C, align=0)
    run.wait_slot(run.current_slot() + 120)
    run.read(model.ADDR_LANE_STATUS)
    run.write(model.ADDR_BEAM_ENABLE, 0xFF)
    run.lane_stop(3)
    run.wait(300.0)
    run.lane_start(3, run.current_slot() + 40 - 20 + 32, delta=-32)
    run.wait_slot(run.current_slot() + 150)
    run.write(model.ADDR_LANE_STATUS, 0xF0)
    run.read(model.ADDR_LANE_STATUS)

    # Lanes 3 and 0 lock at read distances 3 and 60
    run.note("read distance 3 and 60")
    run.lane_stop(3)
    run.lane_stop(0)
    run.wait(300.0)
    run.lane_start(3, run.current_slot() + 40 - 20 - 28, delta=28)
    run.lane_start(0, run.current_slot() + 40 - 20 + 29, delta=-29)
    run.wait_slot(run.current_slot() + 230)
    run.read(model.ADDR_LANE_STATUS, mask=0xF)

    # Soft-reset lanes 1, 2 and 3 one at a time in traffic and let each relock
    for lane in (1, 2, 3):
        run.note(f"lane {lane} reset alone")
        run.write(model.ADDR_LANE_CONTROL, 20 << 8 | 1 << lane)
        release_clear_of_markers(run, [lane], 20 << 8)
        run.wait_slot(run.current_slot() + 2 * model.BLOCK + 10)
        run.read(model.ADDR_LANE_STATUS, mask=0xF)
    run.end()
    return run


def tx_phases():
    run = Run("tx_phases", seed=0x5EED_0006)
    run.note("traffic before resets")
    run.reset(length=100.0, lag=9, release_offset=2.5, at=FIRST_RESET)
    bring_up(run, 9)
    distinct_beams(run, base=0x0500)
    start_run(run)
    run.wait_slot(230)

    # Assert rst_n at each core phase of a tx_clk period
    offsets = [0.4, 1.9, 3.3, 4.8, 6.2]
    for number in range(10):
        cycle = number % 2
        offset = offsets[number // 2]
        slot = run.current_slot() + 1
        run.note(f"rst_n cycle {cycle} +{offset}ns")
        at = run.time_at(slot, cycle + 7 * (number % 3)) + offset
        run.reset(length=100.0 + 7.2338 * (number % 3), at=at, lag=0,
                  release_offset=0.3 + 0.55 * number)
        if number % 2:
            run.read(model.ADDR_ID)
        else:
            run.write(model.ADDR_MEASURE_VALID, 0x1234_0000 | number, align=None)
        run.read(model.ADDR_MEASURE_VALID)
        run.wait_slot(24)
    run.end()
    return run


def resets():
    run = Run("resets", seed=0x5EED_0007)
    run.note("resets bring-up")
    run.reset(length=100.0, lag=33, release_offset=6.0, at=FIRST_RESET)
    bring_up(run, 33)
    distinct_beams(run, base=0x7100)
    run.write(store_address(130, 1), 0x0000_0000)
    start_run(run)
    run.wait_slot(200)

    # Assert rst_n in each cycle of an SPI write crossing into the core
    for cycle in range(8):
        old = 0x5A5A_0000 | cycle
        new = 0xA5A5_0000 | cycle << 8 | cycle
        run.note(f"rst_n {cycle} after spi write")
        run.write(store_address(130, 1), old)
        run.write(store_address(130, 1), new, effect=False)
        last = run.now - 30.0
        run.reset(length=100.0, at=last + cycle * 7.2338 + 1.1 * (cycle % 3), lag=0,
                  release_offset=1.0 + 0.6 * cycle)
        run.read(store_address(130, 1), expect=[old, new])
        run.wait_slot(20)

    # Assert rst_n in each core cycle of a read crossing, from the 16th rising
    # SCK on, and later in the dummy byte
    run.write(store_address(130, 1), 0x0F0F_7777)
    for cycle in list(range(8)) + [13, 30]:
        run.note(f"rst_n in read +{cycle}")
        read = run.read(store_address(130, 1))
        read.command[2][1:3] = [0, 1]
        first_fall = read.command[0]
        run.epoch.model.reads.remove(read)
        run.reset(length=100.0, at=first_fall + 25.0 + 50.0 * 15 + 0.9 + cycle * 7.2338, lag=0)
        run.spi_free = max(run.spi_free, first_fall + 2900.0)
        run.read(store_address(130, 1))
        run.wait_slot(20)

    # End a write frame with spi_cs_n 5 ns after rst_n falls, hold both for
    # their minimum 100 ns, and start a frame as rst_n rises. That frame writes
    # BEAM_ENABLE with its reset value, so it has no effect whether or not it
    # is taken.
    run.note("rst_n and cs_n at minimum")
    run.wait(500.0)
    _, cut = run.raw(model.ADDR_BEAM_ENABLE << 32 >> 18, 30)
    release = run.reset(length=100.0, at=cut - 5.0, lag=0, release_offset=0.7)
    run.raw(model.ADDR_BEAM_ENABLE << 32 | 0xFF, 48, at=cut + 100.0)
    assert release - 7.3 <= cut + 100.0 <= release + 7.3
    run.read(model.ADDR_BEAM_ENABLE)
    run.read(model.ADDR_LANE_CONTROL)
    run.wait_slot(20)

    # Lane 1 loses its clock, then rst_n and the lane reset act together
    run.note("rst_n with lane 1 stopped")
    run.reset(length=100.0, lag=12, release_offset=2.2)
    bring_up(run, 12)
    distinct_beams(run, base=0x1900)
    run.wait_slot(230)
    run.lane_stop(1)
    run.wait_slot(run.current_slot() + 8)
    run.reset(length=100.0, at=run.now + 3.7, lag=12, release_offset=4.4)
    run.write(model.ADDR_LANE_CONTROL, 12 << 8)
    run.read(model.ADDR_WRITE_POSITION, mask=0x3F << 8)
    distinct_beams(run, base=0x1900)
    marker = run.next_marker(1, run.current_slot() + 3)
    run.lane_start(1, marker, pre_cycles=2)
    run.wait_slot(run.sample_start_slot(1, marker) + 160)

    # Assert rst_n at random phases of the lane crossings and relock
    for number, lag in enumerate((50, 3)):
        run.note(f"rst_n relock {number}")
        at = run.time_at(run.current_slot() + 1, 3 + 7 * number) + 2.9 * number
        run.reset(length=100.0, at=at, lag=lag, release_offset=1.5 + 2 * number)
        bring_up(run, lag, first_read=bool(number))
        distinct_beams(run, base=0x2200 + 0x100 * number)
        run.wait_slot(240)

    # Run with test_mode high and scan_en low. Only tx_frame and
    # tx_data[11:6] are compared, since tx_data[5:0] carry the scan chain
    # outputs, and the SPI side is left idle because it takes core_clk.
    run.note("test_mode")
    run.reset(length=160.0, at=run.now + 3.1, release_offset=2.9, test_mode=True)
    run.wait_slot(70)

    # Return to functional mode through rst_n
    run.note("functional after test")
    run.reset(length=160.0, at=run.now + 1.3, release_offset=4.6, test_mode=False)
    run.read(model.ADDR_ID)
    run.read(model.ADDR_LANE_CONTROL)
    run.wait_slot(40)
    run.end()
    return run



def lane_resets():
    run = Run("lane_resets", seed=0x5EED_0008)
    run.note("lane crossing resets")
    run.reset(length=100.0, lag=15, release_offset=3.0, at=FIRST_RESET)
    bring_up(run, 15)
    run.wait_slot(190)

    # Assert rst_n in each core cycle of a lane sample transfer and relock
    for cycle in range(18):
        run.note(f"rst_n in lane cycle {cycle}")
        at = run.time_at(run.current_slot() + 1, cycle) + 0.37 * (cycle % 19)
        run.reset(length=100.0 + 3.1 * (cycle % 5), at=at, lag=15 - cycle % 3,
                  release_offset=0.4 + 0.33 * cycle)
        bring_up(run, 15 - cycle % 3, first_read=bool(cycle % 2))
        run.wait_slot(190)
    run.end()
    return run


def release_clear_of_markers(run, lanes, value):
    """Write LANE_CONTROL in a slot at least three slots clear of the block
    markers of the lanes that it releases with their clocks running."""
    landing = run.last_edge(48, "control", None)[1] + 1
    markers = [(run.epoch.lag - 33 + run.lane_delta[lane]) % model.BLOCK for lane in lanes]
    while any((landing - marker) % model.BLOCK in (0, 1, 2) for marker in markers):
        landing += 1
    return run.write(model.ADDR_LANE_CONTROL, value, earliest_slot=landing)


def marker_after(run, lane, delta, after_slot):
    """First block-marker sample of a lane at lead offset delta that starts after after_slot."""
    sample = after_slot + 1 + 33 - run.epoch.lag - delta
    return sample + (-sample) % model.BLOCK


def lane_start():
    run = Run("lane_start", seed=0x5EED_0009)
    lag = 24
    run.note("lane start bring-up")
    run.reset(length=110.0, lag=lag, release_offset=3.6, at=FIRST_RESET)
    run.read(model.ADDR_ID)
    run.write(model.ADDR_LANE_CONTROL, lag << 8 | 0xF)
    distinct_beams(run, base=0x4D00)

    # Place lane clock edges 3.6 ps either side of core_clk edges, then on a coarse grid.
    # An edge just after a core_clk edge reaches the core a cycle later, so
    # these phases give the latest first write position that a start can show.
    near = [edge + side for edge in (0.25, 0.75, 1.25, 1.75, 2.25, 2.75) for side in (-0.0005, 0.0005)]
    grid = [0.1, 0.5, 0.9, 1.4, 1.6, 2.0, 2.4, 2.9]
    released = near + grid[0::2]
    late = near[::-1] + grid[1::2]
    deltas = (0, 5, -3, 9)
    early_cycles = (2, 3, 5, 12)
    hold_cycles = (2, 3, 13, 16, 17, 10, 8, 5, 0)
    phases = {}
    reached = set()

    for number in range(9):
        running = (0, 1) if number % 2 == 0 else (2, 3)
        stopped = tuple(lane for lane in range(4) if lane not in running)
        delta = {lane: deltas[(lane + number) % 4] for lane in range(4)}
        run.note(f"lane starts {number}")

        # Hold every lane in soft reset, then stop its clock. The lanes stop
        # inside the reset so that only the starts meet the stall rule. The
        # write ends in a different slot cycle each round, so that the reset
        # meets the running lanes in every cycle of a sample transfer.
        run.write(model.ADDR_LANE_CONTROL, lag << 8 | 0xF, align=hold_cycles[number])
        for lane, phase in phases.items():
            reached.add(transfer_cycle(hold_cycles[number], phase))
        if number == 8:
            run.wait_slot(run.current_slot() + 4)
            run.read(model.ADDR_LANE_STATUS)
            break
        for lane in range(4):
            run.lane_stop(lane)
        run.now = max([run.now] + run.lane_stopped_at)

        # Restart two lane clocks mid-block while they stay in soft reset
        for index, lane in enumerate(running):
            run.lane_phase(lane, released[2 * number + index])
            phases[lane] = released[2 * number + index]
            sample = run.current_slot() + 4 + 33 - lag - delta[lane]
            if sample % model.BLOCK == 0:
                sample += 1
            run.lane_start(lane, sample, delta=delta[lane])

        # Release the other two lanes without a clock, then start their
        # clocks a few cycles before a block marker
        held = sum(1 << lane for lane in running)
        run.write(model.ADDR_LANE_CONTROL, lag << 8 | held)
        markers = []
        for index, lane in enumerate(stopped):
            run.lane_phase(lane, late[2 * number + index])
            phases[lane] = late[2 * number + index]
            marker = marker_after(run, lane, delta[lane], run.current_slot() + 3)
            run.lane_start(lane, marker, pre_cycles=early_cycles[(number + index) % 4], delta=delta[lane])
            markers.append(run.sample_start_slot(lane, marker))

        # Release the running lanes clear of their block markers
        landing = release_clear_of_markers(run, running, lag << 8)
        for lane in running:
            marker = marker_after(run, lane, delta[lane], landing)
            markers.append(run.sample_start_slot(lane, marker))

        # Check the lock a few slots after the last lane has written a full block
        run.wait_slot(max(markers) + model.BLOCK + 6)
        run.read(model.ADDR_LANE_STATUS)
        run.write(model.ADDR_LANE_STATUS, 0xF0)
        run.read(model.ADDR_LANE_STATUS)
    print(f"lane_start: soft reset in {len(reached)} of 18 cycles of a lane sample transfer")
    assert len(reached) == 18
    run.end()
    return run


def transfer_cycle(cycle, phase):
    """Core cycle of a lane sample transfer in which a LANE_CONTROL write that
    ends in a slot cycle reaches the lane reset. The register changes three
    core cycles after the last SCK and the slice registers it once more. A
    sample starts on the first lane clock rising edge from cycle 2 of a slot."""
    start = 2 + ((0.75 + phase - 2) % 3)
    return math.floor((cycle + 4 - start) % 18)


def set_lane_offsets(run, offsets):
    """Stop every lane while it is held in soft reset, then restart its clock so
    that the rising beat 0 of each sample falls offsets[lane] core periods after
    the start of cycle 2 of its slot. A lane then sees each write position
    change in cycle 8, 9 or 10 of a slot for an offset below 1, 2 or 3."""
    for lane in range(model.NUM_LANES):
        run.lane_stop(lane)
    run.now = max([run.now] + run.lane_stopped_at)
    for lane, offset in enumerate(offsets):
        run.lane_phase(lane, (offset - 0.75 + run.epoch.e2 + 2) % 3)
        sample = run.current_slot() + 4 + 33 - run.epoch.lag - run.lane_delta[lane]
        if sample % model.BLOCK == 0:
            sample += 1
        run.lane_start(lane, sample)


def lane_sample_after(run, lane, slot, position):
    """First sample at block position position of a lane that starts after slot."""
    sample = slot + 1 + 33 - run.epoch.lag - run.lane_delta[lane]
    return sample + (position - sample) % model.BLOCK


def lanes_bring_up(run, lag, offsets, base):
    """Set the lane clock offsets, release the lanes and load the beams while they lock."""
    set_lane_offsets(run, offsets)
    landing = release_clear_of_markers(run, range(model.NUM_LANES), lag << 8)
    marker = max(run.sample_start_slot(lane, lane_sample_after(run, lane, landing, 0))
                 for lane in range(model.NUM_LANES))
    distinct_beams(run, base=base)
    run.wait_slot(marker + model.BLOCK + 6)
    run.read(model.ADDR_LANE_STATUS)
    run.write(model.ADDR_LANE_STATUS, 0xF0)
    run.read(model.ADDR_LANE_STATUS)


def lane_stops():
    run = Run("lane_stops", seed=0x5EED_000A)
    lag = 26
    run.note("lane stops bring-up")
    run.reset(length=105.0, lag=lag, deltas=(0, 12, -12, 24), release_offset=2.7, at=FIRST_RESET)
    lanes_bring_up(run, lag, (0.4, 1.3, 2.2, 2.9), 0x5C00)

    # Stop each lane low after a falling beat of sample m and restart it on the
    # same phase grid with the rising beat 0 of sample m + 1 + lost. A stop
    # after beat 11 loses one or two whole samples, since a restart with sample
    # m + 1 would not stop the clock at all. Every lane takes every case once.
    # The lanes stop at different block positions and lead offsets, so that each
    # is out of lock while others still contribute.
    losses = [(1, 0, 0), (3, 0, 0), (5, 0, 0), (7, 0, 0), (9, 0, 0), (11, 1, 0), (11, 2, 0)]
    for number in range(len(losses)):
        run.note(f"lane stops {number}")
        stop_round(run, number, losses)

    # Stop each lane right after beat b (6 to 11) of sample m and restart it on
    # the same grid so that the clock next toggles on beat b - 5 of sample m + 1.
    # The restart edge is that beat, or the half cycle before it, where the clock
    # already stands at the edge's level. The lane misses the frame bit of
    # sample m + 1, so six beats are lost and the rest of sample m merges with
    # that sample. The merged sample completes 27 cycles after the previous one,
    # and the next sample 27 cycles after it, so only a stall limit below 26
    # catches the stop.
    merges = [(beat, 0, half_cycles) for beat in range(6, 12) for half_cycles in (6 - beat, 5 - beat)]
    for number in range(len(merges)):
        run.note(f"lane merges {number}")
        stop_round(run, number, merges)
    run.end()
    return run


def stop_round(run, number, cases):
    """Stop every lane after a beat and restart it with a later sample, each lane
    with its own case. LANE_STATUS is read with the lanes out of lock and their
    errors set, and again after a fresh block."""
    stops = []
    for lane in range(model.NUM_LANES):
        beat, lost, half_cycles = cases[(number + 2 * lane) % len(cases)]
        position = 27 + 10 * lane + number % 3
        sample = lane_sample_after(run, lane, run.current_slot() + 2, position)
        run.lane_stop_beat(lane, sample, beat)
        stops.append((lane, sample + 1 + lost, half_cycles))
    for lane, sample, half_cycles in stops:
        run.lane_start(lane, sample, half_cycles=half_cycles)
    restart = max(run.sample_start_slot(lane, sample) for lane, sample, _ in stops)

    # Read the lanes out of lock with their errors, then locked again after a fresh block
    run.wait_slot(restart + 3)
    run.read(model.ADDR_LANE_STATUS)
    run.write(model.ADDR_LANE_STATUS, 0xF0)
    marker = max(run.sample_start_slot(lane, lane_sample_after(run, lane, restart, 0))
                 for lane in range(model.NUM_LANES))
    run.wait_slot(marker + model.BLOCK + 2)
    run.read(model.ADDR_LANE_STATUS)


def lane_restarts():
    run = Run("lane_restarts", seed=0x5EED_000B)
    lag = 30
    run.note("lane restarts bring-up")
    run.reset(length=115.0, lag=lag, release_offset=4.9, at=FIRST_RESET)
    lanes_bring_up(run, lag, (2.6, 0.2, 1.7, 2.95), 0x6A00)

    # Stop a lane high after rising beat 4 or low after falling beat 5 of a
    # sample eight samples before a block marker, so that the stall error is
    # raised, and restart it a number of half cycles before the marker's rising
    # beat 0 (negative for after it). A lane that sees the marker, which takes
    # a restart at least 0 half cycles before it when stopped low and 1 when
    # stopped high, locks 65 slots after the marker starts, and any other lane
    # one block later. The rounds with a lane that misses the marker wait for
    # its lock.
    seen = [(beat, half_cycles) for half_cycles in range(6, -1, -1) for beat in (4, 5)
            if (beat, half_cycles) != (4, 0)]
    missed = [(4, 0), (4, -1), (5, -1), (4, -2), (5, -2)]
    rounds = [seen[0:4], seen[4:8], seen[8:12], missed[0:4], [seen[12], missed[4]]]
    for number, cases in enumerate(rounds):
        run.note(f"lane restarts {number}")
        marker = lane_sample_after(run, 0, run.current_slot() + 10, 0)
        lanes = [(index + number) % model.NUM_LANES for index in range(len(cases))]
        for lane, (beat, _) in zip(lanes, cases):
            run.lane_stop_beat(lane, marker - 8, beat)
        for lane, (_, half_cycles) in zip(lanes, cases):
            run.lane_start(lane, marker, half_cycles=half_cycles)
        start = run.sample_start_slot(0, marker)
        run.wait_slot(start + 70)
        run.read(model.ADDR_LANE_STATUS)
        if any(case in missed for case in cases):
            run.wait_slot(start + 2 * model.BLOCK + 2)
            run.read(model.ADDR_LANE_STATUS)
        run.write(model.ADDR_LANE_STATUS, 0xF0)

    # Stop lanes low after the last beat of a block marker sample for four
    # sample periods and resume with the next sample, so that the marker
    # sample's completion, to position 0, ends the stall
    run.note("lane stops after a marker")
    marker = lane_sample_after(run, 0, run.current_slot() + 3, 0)
    for lane in range(model.NUM_LANES):
        run.lane_stop_beat(lane, marker, 11)
    for lane in range(model.NUM_LANES):
        run.lane_start(lane, marker + 1, delta=run.lane_delta[lane] + 4)
    start = run.sample_start_slot(0, marker + 1)
    run.wait_slot(start + 70)
    run.read(model.ADDR_LANE_STATUS)
    run.end()
    return run


RUNS = [workload, delays, spi, tracker, lanes, tx_phases, resets, lane_resets, lane_start, lane_stops,
        lane_restarts]



def main(arguments):
    output = CASES
    if arguments[:1] == ["--out"]:
        output = arguments[1]
        arguments = arguments[2:]
    names = arguments
    for build in RUNS:
        if names and build.__name__ not in names:
            continue
        run = build()
        commands, entries = run.write_files(os.path.join(output, run.name))
        print(f"{run.name}: {commands} commands, {entries} frame entries, "
              f"{run.end_time / 1000:.1f} us")


if __name__ == "__main__":
    main(sys.argv[1:])
