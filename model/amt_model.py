"""Cycle-based reference model of one Sugilite-AMT port (amt_port).

Each call of step() is one rising edge of clk. The lane buses are taken at
that edge, and commands are given in port-local terms: "start" is the edge C
at which the clear starts, "stop" is the last visit. The stamper handles a
block at its capture edge plus three, the edge at which its skew reaches the
lane's slot, so a visit at edge T sees the slots as left by the blocks taken
at T-4 or earlier, and its ring lookup also sees the reference's block of
T-3. A reference selected from the lock state after the blocks of edge K is
stored and looked up from the blocks of edge K+2 on. A sample's histogram
increment lands at edge T+3, and a HIST access given to the model before that
step meets it.
"""

import argparse
import collections
import sys

# IEEE 802.3, Clause 82, Table 82-2: M0, M1, M2 of PCS lanes 0 to 19
MARKER_OCTETS = (
    (0xC1, 0x68, 0x21),
    (0x9D, 0x71, 0x8E),
    (0x59, 0x4B, 0xE8),
    (0x4D, 0x95, 0x7B),
    (0xF5, 0x07, 0x09),
    (0xDD, 0x14, 0xC2),
    (0x9A, 0x4A, 0x26),
    (0x7B, 0x45, 0x66),
    (0xA0, 0x24, 0x76),
    (0x68, 0xC9, 0xFB),
    (0xFD, 0x6C, 0x99),
    (0xB9, 0x91, 0x55),
    (0x5C, 0xB9, 0xB2),
    (0x1A, 0xF8, 0xBD),
    (0x83, 0xC7, 0xCA),
    (0x35, 0x36, 0xCD),
    (0xC4, 0x31, 0x4C),
    (0xAD, 0xD6, 0xB7),
    (0x5F, 0x66, 0x2A),
    (0xC0, 0xF0, 0xE5),
)

LANES = 20
LANES_PER_BUS = 10
HISTOGRAM_BINS = 128
DRIFT_ENTRIES = 512
REF_DEPTHS = (16, 32, 64)
REVISIONS = ("A", "B")
HISTOGRAM_WRITE_DELAY = 3
LOCK_LOSS_MARKERS = 4
SKEW_PIPELINE = 3

UNLOCKED = 0
TENTATIVE = 1
LOCKED = 2

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
SKEW_MIN = -0x8000
SKEW_MAX = 0x7FFF


def marker_word(pcs_lane):
    m0, m1, m2 = MARKER_OCTETS[pcs_lane]
    return m0 | (m1 << 8) | (m2 << 16)


MARKER_LOOKUP = {marker_word(lane): lane for lane in range(LANES)}


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def saturate13(value):
    return max(-0x1000, min(0x0FFF, value)) & 0x1FFF


def bip3_contribution(block):
    """BIP3 bits of one block, IEEE 802.3, Clause 82, Table 82-4."""
    payload = block >> 2
    payload ^= payload >> 32
    payload ^= payload >> 16
    payload ^= payload >> 8
    bip = payload & 0xFF
    bip ^= (block & 1) << 3
    bip ^= ((block >> 1) & 1) << 4
    return bip


def decode_marker(block):
    """PCS lane number of a valid alignment marker, else None."""
    if block & 0x3 != 0x1:
        return None
    low = (block >> 2) & 0xFFFFFF
    high = (block >> 34) & 0xFFFFFF
    if high != low ^ 0xFFFFFF:
        return None
    return MARKER_LOOKUP.get(low)


StatusBeat = collections.namedtuple("StatusBeat", "valid tag marker locked pcs_lane")
IDLE_BEAT = StatusBeat(0, 0, 0, 0, 0)

# one block as the lock stage hands it to the stamper
Capture = collections.namedtuple("Capture", "lane locked pcs_lane index lost_lock")


class CaptureEdge:
    __slots__ = ("edge", "blocks", "clear", "in_run", "ref_lane")

    def __init__(self, edge, blocks, clear, in_run, ref_lane):
        self.edge = edge
        self.blocks = blocks
        self.clear = clear
        self.in_run = in_run
        self.ref_lane = ref_lane


class LaneLock:
    __slots__ = ("state", "pcs_lane", "count", "invalid", "bip",
                 "bip3_errors", "bip7_errors", "marker_errors", "lock_losses")

    def __init__(self):
        self.state = UNLOCKED
        self.pcs_lane = 0
        self.count = 0
        self.invalid = 0
        self.bip = 0
        self.clear_counters()

    def clear_counters(self):
        self.bip3_errors = 0
        self.bip7_errors = 0
        self.marker_errors = 0
        self.lock_losses = 0


class LaneStatistics:
    __slots__ = ("run_min", "run_max", "last", "samples", "int_min", "int_max",
                 "int_count", "overflow", "out_of_span", "base", "base_valid",
                 "alarm", "close_pending", "close_number", "histogram")

    def __init__(self):
        self.clear()

    def clear(self):
        self.run_min = SKEW_MAX
        self.run_max = SKEW_MIN
        self.last = 0
        self.samples = 0
        self.restart_interval()
        self.overflow = 0
        self.out_of_span = 0
        self.base = 0
        self.base_valid = False
        self.alarm = False
        self.close_pending = False
        self.close_number = 0
        self.histogram = [0] * HISTOGRAM_BINS

    def restart_interval(self):
        self.int_min = SKEW_MAX
        self.int_max = SKEW_MIN
        self.int_count = 0


def sat_increment(value, mask):
    return value + 1 if value < mask else value


class PortModel:
    """One amt_port, from the end of a core reset onwards."""

    def __init__(self, ref_depth=32, revision="A", trace=False):
        """revision "B" of the overflow rule also counts an out-of-range sample in bin 0 or 127."""
        if ref_depth not in REF_DEPTHS:
            raise ValueError(f"REF_DEPTH must be one of {REF_DEPTHS}, not {ref_depth}")
        if revision not in REVISIONS:
            raise ValueError(f"the overflow rule's revision must be one of {REVISIONS}, not {revision!r}")
        self.ref_depth = ref_depth
        self.revision = revision
        self.edge = 0

        # configuration registers
        self.spacing = 16384
        self.ref_lane_register = 0
        self.bin_shift_register = 0
        self.alarm_low = 0x8000
        self.alarm_high = 0x7FFF
        self.interval = 65536

        # marker lock
        self.lock = [LaneLock() for _ in range(LANES)]
        self.bad_tags = [0, 0]
        self.duplicates = 0
        self.status_queue = collections.deque([(IDLE_BEAT, IDLE_BEAT)] * SKEW_PIPELINE)
        self.capture_queue = collections.deque()

        # stamper, as of the last capture edge it has handled
        self.shadow_locked = [False] * LANES
        self.shadow_pcs = [0] * LANES
        self.shadow_index = [0] * LANES
        self.ref_lane_latched = 0
        self.reference = None
        self.reference_from = 0
        self.reference_now = None
        self.ref_lost = False
        self.ring = [None] * ref_depth
        self.ring_writes = 0
        self.slots = [None] * LANES

        # run control and sampler
        self.clearing = False
        self.active = False
        self.clear_start = 0
        self.bin_shift = 0
        self.visits = 0
        self.interval_cycles = 0
        self.interval_number = 0
        self.interval_begins = False
        self.stats = [LaneStatistics() for _ in range(LANES)]
        self.drift = [0] * DRIFT_ENTRIES
        self.drift_pointer = 0
        self.drift_wraps = 0

        # Histogram increments in flight, as (last edge, lane, bin). A sample
        # visited at edge T reads, increments and writes its word over the
        # three cycles after T, and a software access in them meets it.
        self.increments = []

        # observation for tests and the command line
        self.trace = trace
        self.resolved_lane = None
        self.sample_log = []
        self.lookup_log = []
        self.record_log = []

    # edge

    def step(self, blocks=(), command=None):
        """Advance one edge; blocks holds (bus, valid, block, tag) tuples."""
        edge = self.edge
        starting = command == "start"
        stopping = command == "stop"
        if command not in (None, "start", "stop"):
            raise ValueError(f"unknown command {command!r}")
        if (starting or stopping) and self.clearing:
            raise ValueError("a run command never reaches a port while it clears")
        was_active = self.active

        if starting:
            for lane in self.lock:
                lane.clear_counters()
            self.bad_tags = [0, 0]
            self.duplicates = 0
            self.update_duplicates()

        captures, beats = self.lock_stage(blocks)
        self.status_queue.append(beats)
        in_run = starting or self.clearing or self.active
        ref_lane = self.ref_lane_register if starting else None
        self.capture_queue.append(CaptureEdge(edge, captures, starting, in_run, ref_lane))

        # A start that ends an active run takes the place of the old run's visit at its edge.
        self.resolved_lane = None
        if was_active and not starting:
            self.visit(edge)

        if self.capture_queue[0].edge == edge - SKEW_PIPELINE:
            self.stamper(self.capture_queue.popleft(), edge)

        self.finish_increments(edge)

        if starting:
            self.start_clear(edge)
        elif stopping:
            self.active = False
            self.end_lookups()
        elif self.clearing and edge == self.clear_start + 256:
            self.clearing = False
            self.active = True

        self.edge = edge + 1
        return self.status_queue.popleft()

    def idle(self, edges):
        for _ in range(edges):
            self.step()

    # marker lock

    def lock_stage(self, blocks):
        beats = [IDLE_BEAT, IDLE_BEAT]
        captures = []
        seen = set()
        changed = False
        for bus, valid, block, tag in blocks:
            if not valid:
                continue
            if bus in seen:
                raise ValueError(f"two blocks on bus {bus} in one cycle")
            seen.add(bus)
            marker = decode_marker(block)
            first = bus * LANES_PER_BUS
            if not first <= tag < first + LANES_PER_BUS:
                self.bad_tags[bus] = sat_increment(self.bad_tags[bus], MASK16)
                beats[bus] = StatusBeat(1, tag, int(marker is not None), 0, 0)
                continue
            lane = self.lock[tag]
            before = (lane.state, lane.pcs_lane)
            self.lock_block(lane, block, marker)
            locked = lane.state == LOCKED
            if (lane.state, lane.pcs_lane) != before:
                changed = True
            lost = before[0] == LOCKED and not locked
            captures.append(Capture(tag, locked, lane.pcs_lane, lane.count, lost))
            pcs = lane.pcs_lane if locked else 0
            beats[bus] = StatusBeat(1, tag, int(marker is not None), int(locked), pcs)
        if changed:
            self.update_duplicates()
        return captures, tuple(beats)

    def lock_block(self, lane, block, marker):
        """IEEE 802.3 Clause 82.2.18 lock, with SPACING in place of 16,384."""
        contribution = bip3_contribution(block)
        if lane.state == UNLOCKED:
            if marker is not None:
                lane.state = TENTATIVE
                lane.pcs_lane = marker
                lane.count = 0
                lane.bip = contribution
            return

        lane.count = (lane.count + 1) % self.spacing
        if lane.count != 0:
            lane.bip ^= contribution
            return

        if lane.state == TENTATIVE:
            if marker is None:
                lane.state = UNLOCKED
                lane.pcs_lane = 0
            elif marker == lane.pcs_lane:
                lane.state = LOCKED
                lane.invalid = 0
            else:
                lane.pcs_lane = marker
            lane.bip = contribution
            return

        if marker == lane.pcs_lane:
            lane.invalid = 0
            received_bip3 = (block >> 26) & 0xFF
            received_bip7 = (block >> 58) & 0xFF
            if received_bip3 != lane.bip:
                lane.bip3_errors = sat_increment(lane.bip3_errors, MASK16)
            if received_bip7 != lane.bip ^ 0xFF:
                lane.bip7_errors = sat_increment(lane.bip7_errors, MASK16)
            lane.bip = contribution
            return

        lane.marker_errors = sat_increment(lane.marker_errors, MASK16)
        lane.invalid += 1
        lane.bip = contribution
        if lane.invalid == LOCK_LOSS_MARKERS:
            lane.state = UNLOCKED
            lane.pcs_lane = 0
            lane.invalid = 0
            lane.lock_losses = sat_increment(lane.lock_losses, MASK16)

    def update_duplicates(self):
        owners = collections.defaultdict(list)
        for number, lane in enumerate(self.lock):
            if lane.state == LOCKED:
                owners[lane.pcs_lane].append(number)
        for lanes in owners.values():
            if len(lanes) > 1:
                for number in lanes:
                    self.duplicates |= 1 << number

    # stamper

    def stamper(self, capture_edge, edge):
        if capture_edge.clear:
            self.ref_lane_latched = capture_edge.ref_lane
            self.reference = None
            self.ref_lost = False
            self.empty_ring_and_slots()
            # The clear's first edge closes the old run, so the first selection takes the
            # lock state before its blocks and applies from the next edge.
            self.select_reference(capture_edge.edge + 1)

        for capture in capture_edge.blocks:
            self.shadow_locked[capture.lane] = capture.locked
            self.shadow_pcs[capture.lane] = capture.pcs_lane
            self.shadow_index[capture.lane] = capture.index

        if capture_edge.in_run and self.reference is None:
            self.select_reference(capture_edge.edge + 2)

        self.reference_now = None
        blocks = sorted(capture_edge.blocks, key=lambda capture: capture.lane != self.reference)
        for capture in blocks:
            if capture.lane == self.reference:
                self.reference_block(capture, capture_edge)
            elif capture.lost_lock:
                self.slots[capture.lane] = None
            elif (capture.locked and self.reference is not None and capture_edge.in_run
                  and capture_edge.edge >= self.reference_from):
                self.lookup(capture, capture_edge.edge)

    def select_reference(self, first_edge):
        for lane in range(LANES):
            if self.shadow_locked[lane] and self.shadow_pcs[lane] == self.ref_lane_latched:
                self.reference = lane
                self.reference_from = first_edge
                return

    def empty_ring_and_slots(self):
        self.ring = [None] * self.ref_depth
        self.ring_writes = 0
        self.slots = [None] * LANES

    def reference_block(self, capture, capture_edge):
        if not capture.locked:
            self.reference = None
            self.ref_lost = True
            self.empty_ring_and_slots()
            return
        if capture_edge.edge < self.reference_from:
            return
        self.reference_now = capture.index
        self.ring[capture.index % self.ref_depth] = (capture.index, capture_edge.edge)
        self.ring_writes = min(self.ring_writes + 1, self.ref_depth)
        if capture_edge.in_run:
            self.slots[capture.lane] = ("skew", 0)
            self.log_lookup(capture_edge.edge, capture.lane, capture.index, "reference", 0)

    def log_lookup(self, capture_edge, lane, index, outcome, skew):
        if self.trace:
            self.lookup_log.append((capture_edge, lane, index, outcome, skew))

    def reference_next(self):
        return (self.shadow_index[self.reference] + 1) % self.spacing

    def lookup_next(self):
        """The next index for a lookup: a reference block of the same edge counts as the next one."""
        if self.reference_now is not None:
            return self.reference_now
        return self.reference_next()

    def lookup(self, capture, capture_edge):
        lane = capture.lane
        index = capture.index
        slot = self.slots[lane]
        if lane == self.resolved_lane or (slot is not None and slot[0] == "lead"):
            self.log_lookup(capture_edge, lane, index, "held", None)
            return
        entry = self.ring[index % self.ref_depth]
        if entry is not None and entry[0] == index:
            skew = signed16(capture_edge - entry[1])
            self.slots[lane] = ("skew", skew)
            self.log_lookup(capture_edge, lane, index, "hit", skew)
        elif (index - self.lookup_next()) % self.spacing < self.spacing // 2:
            self.slots[lane] = ("lead", index, capture_edge)
            self.log_lookup(capture_edge, lane, index, "lead", None)
        elif self.ring_writes == self.ref_depth:
            statistics = self.stats[lane]
            statistics.out_of_span = sat_increment(statistics.out_of_span, MASK16)
            self.log_lookup(capture_edge, lane, index, "out_of_span", None)
        else:
            self.log_lookup(capture_edge, lane, index, "behind", None)

    # sampler

    def visit(self, edge):
        lane = self.visits % LANES
        self.visits += 1
        statistics = self.stats[lane]

        if self.interval_begins:
            self.interval_number = (self.interval_number + 1) & MASK32
            self.interval_begins = False

        if statistics.close_pending:
            self.close_interval(lane, statistics)

        slot = self.slots[lane]
        skew = None
        if slot is not None and slot[0] == "skew":
            skew = slot[1]
            self.slots[lane] = None
        elif slot is not None:
            index, stamp = slot[1], slot[2]
            entry, following = self.ring_as_visited(index, edge)
            if entry is not None and entry[0] == index:
                skew = signed16(stamp - entry[1])
                self.slots[lane] = None
                self.resolved_lane = lane
            elif (index - following) % self.spacing >= self.spacing // 2:
                statistics.out_of_span = sat_increment(statistics.out_of_span, MASK16)
                self.slots[lane] = None
                self.resolved_lane = lane

        if skew is not None:
            self.take_sample(lane, statistics, skew)
            if self.trace:
                self.sample_log.append((edge, lane, skew))

        # The tick comes at an interval's last visit, and the next interval is counted at its
        # first visit, so a run that stops at a tick counts no interval that never began.
        self.interval_cycles += 1
        if self.interval_cycles >= self.interval:
            self.interval_cycles = 0
            for other in self.stats:
                other.close_pending = True
                other.close_number = self.interval_number
            self.interval_begins = True

    def ring_as_visited(self, index, edge):
        """Ring entry of index and the reference's next index, with its block of edge - 3."""
        entry = self.ring[index % self.ref_depth]
        following = self.reference_next()
        newest = self.capture_queue[0]
        if newest.edge == edge - SKEW_PIPELINE:
            for capture in newest.blocks:
                if capture.lane == self.reference and capture.locked and newest.edge >= self.reference_from:
                    following = (capture.index + 1) % self.spacing
                    if capture.index % self.ref_depth == index % self.ref_depth:
                        entry = (capture.index, newest.edge)
        return entry, following

    def take_sample(self, lane, statistics, skew):
        statistics.run_min = min(statistics.run_min, skew)
        statistics.run_max = max(statistics.run_max, skew)
        statistics.last = skew
        statistics.samples = sat_increment(statistics.samples, MASK32)
        statistics.int_min = min(statistics.int_min, skew)
        statistics.int_max = max(statistics.int_max, skew)
        statistics.int_count = sat_increment(statistics.int_count, MASK16)
        if skew < signed16(self.alarm_low) or skew > signed16(self.alarm_high):
            statistics.alarm = True

        if not statistics.base_valid:
            statistics.base = skew
            statistics.base_valid = True
        bin_number = 64 + ((skew - statistics.base) >> self.bin_shift)
        if not 0 <= bin_number < HISTOGRAM_BINS:
            statistics.overflow = sat_increment(statistics.overflow, MASK32)
            if self.revision == "A":
                return
            bin_number = 0 if bin_number < 0 else HISTOGRAM_BINS - 1
        self.increments.append((self.edge + HISTOGRAM_WRITE_DELAY, lane, bin_number))

    def finish_increments(self, edge):
        waiting = []
        for last, lane, bin_number in self.increments:
            if last > edge:
                waiting.append((last, lane, bin_number))
                continue
            histogram = self.stats[lane].histogram
            histogram[bin_number] = sat_increment(histogram[bin_number], MASK32)
        self.increments = waiting

    def incrementing(self, lane, bin_number):
        return any(entry[1:] == (lane, bin_number) for entry in self.increments)

    def close_interval(self, lane, statistics):
        count = statistics.int_count
        has_sample = count > 0
        record = (statistics.close_number & 0x3FF) << 54
        record |= lane << 49
        record |= min(count, 1023) << 39
        record |= (saturate13(statistics.int_min) if has_sample else 0) << 26
        record |= (saturate13(statistics.int_max) if has_sample else 0) << 13
        record |= saturate13(statistics.last)
        self.drift[self.drift_pointer] = record
        if self.trace:
            self.record_log.append((self.edge, self.drift_pointer, record))
        self.drift_pointer += 1
        if self.drift_pointer == DRIFT_ENTRIES:
            self.drift_pointer = 0
            self.drift_wraps = (self.drift_wraps + 1) & MASK16
        statistics.close_pending = False
        statistics.restart_interval()

    # run control

    def start_clear(self, edge):
        self.clearing = True
        self.active = False
        self.clear_start = edge
        self.bin_shift = self.bin_shift_register
        self.visits = 0
        self.interval_cycles = 0
        self.interval_number = 0
        self.interval_begins = False
        for statistics in self.stats:
            statistics.clear()
        self.increments = []
        self.drift_pointer = 0
        self.drift_wraps = 0
        self.end_lookups()

    def end_lookups(self):
        """Blocks that the stamper has still to handle count for no run, since their run has ended.

        These are the blocks of the last three edges: at a stop, those taken after L-3, and at a
        start, the old run's blocks of C-2 and C-1. The new run's blocks begin at C.
        """
        for pending in self.capture_queue:
            if not pending.clear:
                pending.in_run = False

    # registers

    def write(self, name, value, lane=None, index=None):
        value &= MASK32
        if name == "SPACING":
            self.spacing = max(256, min(16384, value & 0x7FC0))
        elif name == "REF_LANE":
            self.ref_lane_register = value & 0x1F
        elif name == "BIN_SHIFT":
            self.bin_shift_register = value & 0xF
        elif name == "ALARM_LOW":
            self.alarm_low = value & MASK16
        elif name == "ALARM_HIGH":
            self.alarm_high = value & MASK16
        elif name == "INTERVAL":
            self.interval = max(32, value & 0xFFFFFF)
        elif name == "HIST":
            if not self.incrementing(lane, index):
                self.stats[lane].histogram[index] = value
        elif name == "OVERFLOW":
            self.stats[lane].overflow = value
        elif name not in PORT_REGISTERS and name not in LANE_REGISTERS and name != "DRIFT":
            raise KeyError(name)

    def read(self, name, lane=None, index=None):
        """32-bit register word; HIST takes lane and bin, DRIFT the record and word."""
        if name in LANE_REGISTERS:
            return self.lane_register(name, lane)
        if name == "HIST":
            return self.stats[lane].histogram[index]
        if name == "DRIFT":
            record, word = divmod(index, 2)
            return (self.drift[record] >> (32 * word)) & MASK32
        reference_valid = self.reference is not None
        values = {
            "SPACING": self.spacing,
            "REF_LANE": self.ref_lane_register,
            "BIN_SHIFT": self.bin_shift_register,
            "ALARM_LOW": self.alarm_low,
            "ALARM_HIGH": self.alarm_high,
            "INTERVAL": self.interval,
            "PORT_STATUS": (int(self.active) | int(self.clearing) << 1
                            | int(reference_valid) << 2 | int(self.ref_lost) << 3
                            | (self.reference if reference_valid else 0) << 4),
            "LOCKED": sum(1 << number for number, lane_lock in enumerate(self.lock)
                          if lane_lock.state == LOCKED),
            "DUPLICATES": self.duplicates,
            "ALARMS": sum(1 << number for number, statistics in enumerate(self.stats)
                          if statistics.alarm),
            "BAD_TAGS": self.bad_tags[0] | self.bad_tags[1] << 16,
            "DRIFT_POINTER": self.drift_pointer | self.drift_wraps << 16,
            "RUN_CYCLES": min(self.visits, MASK32),
            "INTERVAL_NUMBER": self.interval_number,
        }
        return values[name]

    def lane_register(self, name, lane):
        lane_lock = self.lock[lane]
        statistics = self.stats[lane]
        if name == "LANE_STATUS":
            number = lane_lock.pcs_lane if lane_lock.state != UNLOCKED else 0
            return (int(lane_lock.state == LOCKED) | int(lane_lock.state == TENTATIVE) << 1
                    | number << 8 | int(statistics.base_valid) << 16)
        values = {
            "BIP3_ERRORS": lane_lock.bip3_errors,
            "BIP7_ERRORS": lane_lock.bip7_errors,
            "MARKER_ERRORS": lane_lock.marker_errors,
            "LOCK_LOSSES": lane_lock.lock_losses,
            "RUN_MIN": statistics.run_min,
            "RUN_MAX": statistics.run_max,
            "LAST": statistics.last,
            "SAMPLES": statistics.samples,
            "OVERFLOW": statistics.overflow,
            "OUT_OF_SPAN": statistics.out_of_span,
            "BASE": statistics.base,
            "INT_MIN": statistics.int_min,
            "INT_MAX": statistics.int_max,
            "INT_COUNT": statistics.int_count,
        }
        return values[name] & MASK32

    def drift_record(self, index):
        return self.drift[index]

    def read_offset(self, offset):
        """Read by byte offset inside the port (address bits 15:0)."""
        offset &= 0xFFFC
        if offset < 0x1000:
            name = PORT_OFFSETS.get(offset)
            return self.read(name) if name else 0
        if offset < 0x1000 + 0x40 * LANES:
            lane, word = divmod(offset - 0x1000, 0x40)
            name = LANE_OFFSETS.get(word)
            return self.read(name, lane=lane) if name else 0
        if 0x4000 <= offset < 0x4000 + 4 * HISTOGRAM_BINS * LANES:
            lane, index = divmod((offset - 0x4000) // 4, HISTOGRAM_BINS)
            return self.read("HIST", lane=lane, index=index)
        if 0x8000 <= offset < 0x8000 + 8 * DRIFT_ENTRIES:
            return self.read("DRIFT", index=(offset - 0x8000) // 4)
        return 0

    def write_offset(self, offset, value):
        offset &= 0xFFFC
        if offset < 0x1000 and offset in PORT_OFFSETS:
            self.write(PORT_OFFSETS[offset], value)
        elif 0x1000 <= offset < 0x1000 + 0x40 * LANES:
            lane, word = divmod(offset - 0x1000, 0x40)
            if LANE_OFFSETS.get(word) == "OVERFLOW":
                self.write("OVERFLOW", value, lane=lane)
        elif 0x4000 <= offset < 0x4000 + 4 * HISTOGRAM_BINS * LANES:
            lane, index = divmod((offset - 0x4000) // 4, HISTOGRAM_BINS)
            self.write("HIST", value, lane=lane, index=index)

    def registers(self, lanes=range(LANES)):
        port = {name: self.read(name) for name in PORT_REGISTERS}
        lane_blocks = {lane: {name: self.read(name, lane=lane) for name in LANE_REGISTERS}
                       for lane in lanes}
        return port, lane_blocks


PORT_REGISTERS = ("SPACING", "REF_LANE", "BIN_SHIFT", "ALARM_LOW", "ALARM_HIGH",
                  "INTERVAL", "PORT_STATUS", "LOCKED", "DUPLICATES", "ALARMS",
                  "BAD_TAGS", "DRIFT_POINTER", "RUN_CYCLES", "INTERVAL_NUMBER")
PORT_OFFSETS = {4 * number: name for number, name in enumerate(PORT_REGISTERS)}

LANE_REGISTERS = ("LANE_STATUS", "BIP3_ERRORS", "BIP7_ERRORS", "MARKER_ERRORS",
                  "LOCK_LOSSES", "RUN_MIN", "RUN_MAX", "LAST", "SAMPLES", "OVERFLOW",
                  "OUT_OF_SPAN", "BASE", "INT_MIN", "INT_MAX", "INT_COUNT")
LANE_OFFSETS = {4 * number: name for number, name in enumerate(LANE_REGISTERS)}


def main(argv=None):
    from model import cases

    parser = argparse.ArgumentParser(description="Run a named case on the amt_port model")
    parser.add_argument("case", choices=sorted(cases.CASES))
    arguments = parser.parse_args(argv)

    model, lanes = cases.CASES[arguments.case]()
    port, lane_blocks = model.registers(lanes)
    print(f"case {arguments.case}, REF_DEPTH {model.ref_depth}, {model.edge} edges")
    for name, value in port.items():
        print(f"{name:16s} 0x{value:08X}")
    for lane, values in lane_blocks.items():
        print(f"lane {lane}")
        for name, value in values.items():
            print(f"  {name:14s} 0x{value:08X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
