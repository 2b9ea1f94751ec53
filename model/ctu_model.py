# ============================================================================
# ctu_model.py
# Reference model of cells, time of day and servo
# ============================================================================

from collections import namedtuple

# ----------------------------------------------------------------------------
# Sizes and constants
# ----------------------------------------------------------------------------

TIME_BITS      = 40
TIME_MASK      = (1 << TIME_BITS) - 1
TIME_HALF      = 1 << (TIME_BITS - 1)
PAYLOAD_MASK   = (1 << 64) - 1
BLOCK_MASK     = (1 << 66) - 1
BEAT_MASK      = (1 << 128) - 1
CELL_BLOCKS    = 7
BEATS          = 4
SEQUENCE_RANGE = 64
COUNTER_MAX    = 0xFFFF

TAG_COMP         = 96
TOD_PHASES       = 9
TOD_LONG_PHASES  = (4, 8)
TOD_LOAD_LATENCY = 4

KIND_PROBE_REQUEST  = 1
KIND_PROBE_RESPONSE = 2

# Idle control block
FILLER_BLOCK = (0b10 << 64) | 0x1E


# ----------------------------------------------------------------------------
# Time arithmetic
# ----------------------------------------------------------------------------

def wrap(value):
    return value & TIME_MASK


def signed(value):
    value &= TIME_MASK
    return value - (1 << TIME_BITS) if value & TIME_HALF else value


def difference(a, b):
    return signed(a - b)


def at_or_after(a, b):
    return difference(a, b) >= 0


# ----------------------------------------------------------------------------
# Data cells
# ----------------------------------------------------------------------------

Cell = namedtuple("Cell", "control lane sequence tag blocks")


def sync_header(block):
    return (block >> 64) & 0b11


def payload(block):
    return block & PAYLOAD_MASK


def data_header(lane, sequence, sync_headers, tag):
    header = (lane & 0b111) << 60
    header |= (sequence % SEQUENCE_RANGE) << 54
    header |= (sync_headers & 0x3FFF) << 40
    header |= wrap(tag)
    return header


def pack_cell(blocks, sequence, tag, lane=0):
    if len(blocks) != CELL_BLOCKS:
        raise ValueError("a cell holds seven blocks")
    for block in blocks:
        if block < 0 or block > BLOCK_MASK:
            raise ValueError("a block has 66 bits")

    # Block 0's sync header lands in header bits 41:40, block 6's in 53:52
    sync_headers = 0
    for index, block in enumerate(blocks):
        sync_headers |= sync_header(block) << (2 * index)

    header = data_header(lane, sequence, sync_headers, tag)
    beats = [(header << 64) | payload(blocks[0])]
    for low in (1, 3, 5):
        beats.append((payload(blocks[low + 1]) << 64) | payload(blocks[low]))
    return beats


def unpack_cell(beats):
    if len(beats) != BEATS:
        raise ValueError("a cell has four beats")
    header = beats[0] >> 64
    control = (header >> 63) & 1
    lane = (header >> 60) & 0b111
    sequence = (header >> 54) & 0x3F
    sync_headers = (header >> 40) & 0x3FFF
    tag = header & TIME_MASK

    payloads = [beats[0] & PAYLOAD_MASK]
    for beat in beats[1:]:
        payloads.append(beat & PAYLOAD_MASK)
        payloads.append((beat >> 64) & PAYLOAD_MASK)

    blocks = []
    for index, word in enumerate(payloads):
        blocks.append((((sync_headers >> (2 * index)) & 0b11) << 64) | word)
    return Cell(bool(control), lane, sequence, tag, blocks)


def set_lane(beat0, lane):
    # The lane sends 0 in the lane field and the top writes the requester's number
    return (beat0 & ~(0b111 << 124) & BEAT_MASK) | ((lane & 0b111) << 124)


def ingress_tag(time):
    return wrap(time - TAG_COMP)


# ----------------------------------------------------------------------------
# Probe cells
# ----------------------------------------------------------------------------

Probe = namedtuple("Probe", "kind lane probe_id t1 t2 t3 t4")


def pack_probe(kind, lane, probe_id, t1, t2=0, t3=0, t4=0):
    header = (1 << 63) | ((lane & 0b111) << 60) | ((kind & 0xF) << 56)
    beats = [(header << 64) | (probe_id & 0xFF)]
    beats.append((wrap(t2) << 64) | wrap(t1))
    if kind == KIND_PROBE_RESPONSE:
        beats.append((wrap(t4) << 64) | wrap(t3))
    else:
        beats.append(0)
    beats.append(0)
    return beats


def unpack_probe(beats):
    header = beats[0] >> 64
    kind = (header >> 56) & 0xF
    lane = (header >> 60) & 0b111
    probe_id = beats[0] & 0xFF
    t1 = beats[1] & TIME_MASK
    t2 = (beats[1] >> 64) & TIME_MASK
    t3 = t4 = 0
    if kind == KIND_PROBE_RESPONSE:
        t3 = beats[2] & TIME_MASK
        t4 = (beats[2] >> 64) & TIME_MASK
    return Probe(kind, lane, probe_id, t1, t2, t3, t4)


# ----------------------------------------------------------------------------
# Time of day
# ----------------------------------------------------------------------------

def tod_increment(phase):
    return 15 if phase in TOD_LONG_PHASES else 14


def tod_sequence(value, cycles):
    # T from the cycle in which a load takes effect, phase 0 there
    times = []
    time = wrap(value)
    phase = 0
    for _ in range(cycles):
        times.append(time)
        time = wrap(time + tod_increment(phase))
        phase = (phase + 1) % TOD_PHASES
    return times


class TimeOfDay:
    # Call cycle() once a core cycle, from the cycle at whose end fab_link_up
    # is first sampled at 1. It returns T for the cycle and takes the cycle's
    # tod_load and tod_value.

    def __init__(self):
        self.reset()

    def reset(self):
        self.time = 0
        self.phase = 0
        self.count = 0
        self.loads = {}

    def cycle(self, load=False, value=0):
        now = self.time
        if load:
            self.loads[self.count + TOD_LOAD_LATENCY] = wrap(value)
        self.count += 1
        if self.count in self.loads:
            self.time = self.loads.pop(self.count)
            self.phase = 0
        else:
            self.time = wrap(self.time + tod_increment(self.phase))
            self.phase = (self.phase + 1) % TOD_PHASES
        return now


# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

def release_time(tag, offset):
    return wrap(tag + offset)


def is_released(time, tag, offset):
    return at_or_after(time, release_time(tag, offset))


# ----------------------------------------------------------------------------
# Servo
# ----------------------------------------------------------------------------

ServoResult = namedtuple("ServoResult", "path_delay offset_term target")


def path_delay(t1, t2, t3, t4):
    # Both differences are signed 40-bit and their difference takes 41 bits,
    # so an arithmetic halving never lands half the counter range off
    round_trip = difference(t4, t1)
    turnaround = difference(t3, t2)
    return wrap((round_trip - turnaround) >> 1)


def offset_term(t1, t2, t3, t4):
    return wrap(difference(t2, t1) - signed(path_delay(t1, t2, t3, t4)))


def servo_result(t1, t2, t3, t4, latency):
    delay = path_delay(t1, t2, t3, t4)
    theta = offset_term(t1, t2, t3, t4)
    return ServoResult(delay, theta, wrap(latency - theta))


def slew(offset, target, step):
    error = difference(target, offset)
    if abs(error) <= step:
        return wrap(target)
    if error > 0:
        return wrap(offset + step)
    return wrap(offset - step)


class Servo:

    def __init__(self, latency=16384, slew_step=16):
        self.latency = latency
        self.slew_step = slew_step
        self.enabled = False
        self.locked = False
        self.offset = wrap(latency)
        self.result = ServoResult(0, 0, wrap(latency))

    def enable(self, on):
        self.enabled = on
        if not on:
            self.locked = False
            self.offset = wrap(self.latency)

    def response(self, t1, t2, t3, t4):
        if not self.enabled:
            return self.offset
        self.result = servo_result(t1, t2, t3, t4, self.latency)
        if self.locked:
            self.offset = slew(self.offset, self.result.target, self.slew_step)
        else:
            self.offset = self.result.target
            self.locked = True
        return self.offset


# ----------------------------------------------------------------------------
# Transmit side: sequence check, start and holds
# ----------------------------------------------------------------------------

LATE_GAP   = 10
OLD_WAIT   = 256
GAP_WINDOW = 3


class SequenceCheck:
    # A cell dropped at a full transmit FIFO is passed here too, because it
    # still advances the expected sequence number

    def __init__(self):
        self.reset()

    def reset(self):
        self.expected = None
        self.gap_cells = 0

    def cell(self, sequence):
        """Sequence gap of the cell, 0 for the first after a reset"""
        sequence %= SEQUENCE_RANGE
        gap = 0
        if self.expected is not None:
            gap = (sequence - self.expected) % SEQUENCE_RANGE
            if gap:
                self.gap_cells = min(COUNTER_MAX, self.gap_cells + 1)
        self.expected = (sequence + 1) % SEQUENCE_RANGE
        return gap


def start_depth(start_level):
    """Wait of the oldest cell, in tx_clk cycles, that starts the output"""
    if start_level == 0 or start_level > 28:
        return None
    return CELL_BLOCKS * ((start_level - 1) // CELL_BLOCKS)


def is_late(arrival, previous_arrival):
    """A cell that arrives 10 or more cycles after the one before it; the
    first after a reset has none before it and is late"""
    if previous_arrival is None:
        return True
    return arrival - previous_arrival >= LATE_GAP


def is_old(wait):
    """An arrival stamp is old 256 cycles after it was taken"""
    return wait >= OLD_WAIT


def gap_slot(since_first, arrival_gap):
    """Whether a cell after whole cells lost leaves in this slot. since_first
    counts the slots since the one that sent the last block 0, so that it is
    7 for a cell on time, and arrival_gap is the cell's arrival less that of
    the cell sent last."""
    on_grid = since_first % CELL_BLOCKS == 0 and since_first >= arrival_gap - GAP_WINDOW
    return on_grid or since_first > arrival_gap + GAP_WINDOW


def block0_held(since_first, wait, arrival_gap, run_wait, late, gap=False, dropped=False):
    """Whether block 0 at the head is held in a slot, a gap filler sent
    instead. since_first is None before the run's first block 0 has been
    sent, and arrival_gap None when it is not known (either arrival old).
    run_wait is the wait of the run's first block 0, 0 if that was old."""
    if since_first is None or dropped:
        return False
    if gap and arrival_gap is not None:
        return not gap_slot(since_first, arrival_gap)
    return late and wait < run_wait and not is_old(wait)


def block0_time(head_time, arrival, last_first, last_arrival, run_wait, late, gap=False, dropped=False):
    """tx_clk cycle in which block 0 leaves, once it is at the head, with a
    slot in every cycle. last_first is the cycle that sent the last block 0
    of the run, None before the first, and last_arrival that cell's arrival."""
    if last_first is None:
        return head_time
    time = head_time
    while True:
        arrival_gap = None
        if last_arrival is not None and not is_old(time - arrival) and not is_old(time - last_arrival):
            arrival_gap = arrival - last_arrival
        if not block0_held(time - last_first, time - arrival, arrival_gap, run_wait, late, gap, dropped):
            return time
        time += 1
