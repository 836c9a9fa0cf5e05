from collections import deque, namedtuple

# FIELD LIMITS AND SIZES

BUNCH_MASK = 0xFFF
COUNTER_LIMIT = 0xFFFF
PEAK_LIMIT = 1023
SAMPLE_FULL_SCALE = 255
FILTER_SHIFT = 4
QUOTIENT_BITS = 6
WALK_SHIFT = 10
TIME_LIMIT = 2047
PEAK_SUM_LIMIT = 4095

SLOT_COUNT = 64
SLOT_RECORDS = 32
CLUSTER_ENTRIES = 8
FRAME_START_DELAY = 3

HEADER_MARK = 0xA5
TRAILER_MARK = 0x5A
IDLE_WORD = 0x3C3C3C3C
CRC_POLYNOMIAL = 0x1021
CRC_INITIAL = 0xFFFF

# PARTITION REGISTERS

PEDESTAL_BASE = 0x000
TAP_BASE = 0x040
THRESHOLD_ADDRESS = 0x048
COMMIT_ADDRESS = 0x049
HIT_COUNT_ADDRESS = 0x050
BELOW_COUNT_ADDRESS = 0x051
FRAMING_COUNT_ADDRESS = 0x052
QUADRANT_INFO_ADDRESS = 0x05F
QUADRANT_INFO_CODE = 0x51

# TOP REGISTERS

COEF_STAGE_BASE = 0x000
COEF_COMMIT_ADDRESS = 0x004
COEF_READ_ADDRESS = 0x005
COEF_DATA_BASE = 0x008
CLOSE_DELAY_ADDRESS = 0x010
PILEUP_TOT_ADDRESS = 0x011
CONTROL_ADDRESS = 0x012
LOST_COUNT_ADDRESS = 0x018
LATE_COUNT_ADDRESS = 0x019
OVERFLOW_COUNT_ADDRESS = 0x01A
UNSYNCED_COUNT_ADDRESS = 0x01B
STATUS_ADDRESS = 0x01C
BUNCH_ADDRESS = 0x01D
TOP_INFO_ADDRESS = 0x01F
TOP_INFO_CODE = 0x70

DROP_COUNTERS = (LOST_COUNT_ADDRESS, LATE_COUNT_ADDRESS,
                 OVERFLOW_COUNT_ADDRESS, UNSYNCED_COUNT_ADDRESS)
CLOSE_DELAY_DEFAULT = 16
CLOSE_DELAY_MIN = 12
PILEUP_TOT_DEFAULT = 16

Hit = namedtuple("Hit", "bunch pixel time peak tot saturated")
Outcome = namedtuple("Outcome", "kind slot record_index evicted duplicate")
Packet = namedtuple("Packet", "hop write address data parity_ok done")
Frame = namedtuple("Frame", "bunch overflow records crc_ok")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def limit(value, low, high):
    return max(low, min(high, value))


def saturating_increment(value):
    return min(value + 1, COUNTER_LIMIT)


# PARTITION ARITHMETIC

def subtract_pedestal(samples, pedestal):
    return [sample - pedestal for sample in samples]


def matched_filter(differences, taps):
    filtered = []
    for n in range(len(differences)):
        total = 0
        for k, tap in enumerate(taps):
            if n - k >= 0:
                total += tap * differences[n - k]
        filtered.append(total >> FILTER_SHIFT)
    return filtered


def restoring_quotient(numerator, denominator, bits=QUOTIENT_BITS):
    # With numerator equal to denominator every step subtracts, so the
    # quotient that would be 2**bits comes out as all ones.
    remainder = numerator
    quotient = 0
    for _ in range(bits):
        remainder <<= 1
        quotient <<= 1
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1
    return quotient


def first_crossing(filtered, threshold):
    for n, value in enumerate(filtered):
        if value >= threshold:
            return n
    return None


def crossing_time(filtered, threshold):
    crossing = first_crossing(filtered, threshold)
    if crossing is None:
        return None
    if crossing == 0:
        return 0
    below = filtered[crossing - 1]
    fraction = restoring_quotient(threshold - below, filtered[crossing] - below)
    return 64 * (crossing - 1) + fraction


def peak_amplitude(filtered):
    return limit(max(filtered), 0, PEAK_LIMIT)


def time_over_threshold(filtered, threshold):
    return sum(1 for value in filtered if value >= threshold)


def saturation_flag(samples, filtered):
    return int(SAMPLE_FULL_SCALE in samples or max(filtered) > PEAK_LIMIT)


def process_samples(samples, pedestal, taps, threshold, pixel, bunch):
    filtered = matched_filter(subtract_pedestal(samples, pedestal), taps)
    time = crossing_time(filtered, threshold)
    if time is None:
        return None
    return Hit(bunch & BUNCH_MASK, pixel & 0x3F, time,
               peak_amplitude(filtered),
               time_over_threshold(filtered, threshold),
               saturation_flag(samples, filtered))


def pack_hit(hit):
    return ((hit.bunch & BUNCH_MASK) << 32
            | (hit.pixel & 0x3F) << 26
            | (hit.time & 0x3FF) << 16
            | (hit.peak & 0x3FF) << 6
            | (hit.tot & 0x1F) << 1
            | (hit.saturated & 1))


def unpack_hit(word):
    return Hit((word >> 32) & BUNCH_MASK, (word >> 26) & 0x3F,
               (word >> 16) & 0x3FF, (word >> 6) & 0x3FF,
               (word >> 1) & 0x1F, word & 1)


def beat_words(samples):
    return [samples[4 * beat]
            | samples[4 * beat + 1] << 8
            | samples[4 * beat + 2] << 16
            | samples[4 * beat + 3] << 24
            for beat in range(4)]


def beat_samples(words):
    return [(word >> (8 * i)) & 0xFF for word in words for i in range(4)]


# PARTITION

class Quadrant:

    def __init__(self, filter_taps=6):
        if not 4 <= filter_taps <= 8:
            raise ValueError("FILTER_TAPS must be 4 to 8")
        self.filter_taps = filter_taps
        self.pedestals = [None] * 64                 # no reset
        self.shadow_taps = [None] * filter_taps
        self.shadow_threshold = None
        self.active_taps = [None] * filter_taps
        self.active_threshold = None
        self.reset()

    def reset(self):
        self.hit_count = 0
        self.below_count = 0
        self.framing_count = 0
        self.beats = []
        self.hit_pedestal = None
        self.hit_taps = None
        self.hit_threshold = None

    def write(self, address, data):
        data &= 0xFFFF
        if PEDESTAL_BASE <= address < PEDESTAL_BASE + 64:
            self.pedestals[address - PEDESTAL_BASE] = data & 0xFF
        elif TAP_BASE <= address < TAP_BASE + 8:
            tap = address - TAP_BASE
            if tap < self.filter_taps:
                self.shadow_taps[tap] = signed(data, 8)
        elif address == THRESHOLD_ADDRESS:
            self.shadow_threshold = data & 0x3FF
        elif address == COMMIT_ADDRESS:
            self.active_taps = list(self.shadow_taps)
            self.active_threshold = self.shadow_threshold

    def read(self, address):
        if PEDESTAL_BASE <= address < PEDESTAL_BASE + 64:
            return self.pedestals[address - PEDESTAL_BASE]
        if TAP_BASE <= address < TAP_BASE + 8:
            tap = address - TAP_BASE
            if tap >= self.filter_taps:
                return 0
            value = self.shadow_taps[tap]
            return None if value is None else value & 0xFF
        if address == THRESHOLD_ADDRESS:
            return self.shadow_threshold
        if address == HIT_COUNT_ADDRESS:
            return self.hit_count
        if address == BELOW_COUNT_ADDRESS:
            return self.below_count
        if address == FRAMING_COUNT_ADDRESS:
            return self.framing_count
        if address == QUADRANT_INFO_ADDRESS:
            return QUADRANT_INFO_CODE << 8 | self.filter_taps
        return 0

    def offer_beat(self, data, pixel, bunch, last):
        """Returns ('hit', Hit), ('below', None) or ('framing', None) when a
        hit ends, else None."""
        if not self.beats:
            self.hit_pedestal = self.pedestals[pixel & 0x3F]
            self.hit_taps = list(self.active_taps)
            self.hit_threshold = self.active_threshold
        self.beats.append(data & 0xFFFFFFFF)

        if not last and len(self.beats) < 5:
            return None
        beats = self.beats
        self.beats = []
        if not last or len(beats) != 4:
            self.framing_count = saturating_increment(self.framing_count)
            return ("framing", None)

        if self.hit_pedestal is None or None in self.hit_taps or self.hit_threshold is None:
            raise ValueError("hit on pixel %d before its pedestal, taps and threshold were set" % pixel)
        hit = process_samples(beat_samples(beats), self.hit_pedestal, self.hit_taps,
                              self.hit_threshold, pixel, bunch)
        if hit is None:
            self.below_count = saturating_increment(self.below_count)
            return ("below", None)
        self.hit_count = (self.hit_count + 1) & 0xFFFF
        return ("hit", hit)

    def process_hit(self, pixel, bunch, samples):
        result = None
        words = beat_words(samples)
        for beat, word in enumerate(words):
            result = self.offer_beat(word, pixel, bunch, beat == 3)
        return result[1]


# WALK CORRECTION

def global_pixel(quadrant, local_pixel):
    row = (local_pixel >> 2) & 0xF
    column = local_pixel & 0x3
    return row << 4 | (quadrant & 0x3) << 2 | column


def pixel_position(pixel):
    return pixel >> 4, pixel & 0xF


def sat16(value):
    return limit(value, -32768, 32767)


def horner_sums(peak, coefficients):
    """Sum of each Horner step before sat16, and the saturated result."""
    w0, w1, w2, w3 = coefficients
    partial = w3
    sums = []
    for word in (w2, w1, w0):
        total = word + ((partial * peak) >> WALK_SHIFT)
        sums.append(total)
        partial = sat16(total)
    return sums, partial


def walk_correction(time, peak, coefficients):
    _, partial = horner_sums(peak, coefficients)
    return limit(time - partial, 0, TIME_LIMIT)


def is_pileup(tot, pileup_tot):
    return tot > pileup_tot


# CLUSTERS

def pack_cluster(origin, mask, time, flag, peak_sum):
    return ((origin & 0xFF) << 24
            | (mask & 0xF) << 20
            | (time & 0x7FF) << 9
            | (flag & 1) << 8
            | (min(peak_sum, PEAK_SUM_LIMIT) >> 4) & 0xFF)


class ClusterEntry:

    def __init__(self, slot, age_order, row, column, time, flag, peak, record_index):
        self.slot = slot
        self.age_order = age_order
        self.members = {(row, column)}
        self.time = time
        self.flag = flag
        self.peak_sum = min(peak, PEAK_SUM_LIMIT)
        self.record_index = record_index

    def fits(self, row, column):
        rows = [member[0] for member in self.members] + [row]
        columns = [member[1] for member in self.members] + [column]
        return max(rows) - min(rows) <= 1 and max(columns) - min(columns) <= 1

    def join(self, row, column, time, flag, peak):
        self.members.add((row, column))
        self.time = min(self.time, time)
        self.flag |= flag
        self.peak_sum = min(self.peak_sum + peak, PEAK_SUM_LIMIT)

    def origin(self):
        return (min(member[0] for member in self.members),
                min(member[1] for member in self.members))

    def mask(self):
        origin_row, origin_column = self.origin()
        mask = 0
        for row, column in self.members:
            mask |= 1 << (2 * (row - origin_row) + (column - origin_column))
        return mask

    def record(self):
        row, column = self.origin()
        return pack_cluster(row << 4 | column, self.mask(), self.time, self.flag, self.peak_sum)


class ClusterTable:

    def __init__(self, size=CLUSTER_ENTRIES):
        self.entries = [None] * size
        self.next_age_order = 0

    def find(self, slot, row, column):
        for index, entry in enumerate(self.entries):
            if entry is not None and entry.slot == slot and entry.fits(row, column):
                return index
        return None

    def insert(self, slot, row, column, time, flag, peak, record_index):
        """Places a new entry in the lowest free position, or over the oldest
        entry when all are valid. Returns the position and the evicted entry."""
        entry = ClusterEntry(slot, self.next_age_order, row, column, time, flag, peak, record_index)
        self.next_age_order += 1
        evicted = None
        if None in self.entries:
            index = self.entries.index(None)
        else:
            index = min(range(len(self.entries)), key=lambda i: self.entries[i].age_order)
            evicted = self.entries[index]
        self.entries[index] = entry
        return index, evicted

    def invalidate(self, slot):
        for index, entry in enumerate(self.entries):
            if entry is not None and entry.slot == slot:
                self.entries[index] = None


# FRAMES

def crc16_update(crc, value, bits):
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def crc16_words(words, crc=CRC_INITIAL):
    for word in words:
        crc = crc16_update(crc, word, 32)
    return crc


def crc16_bytes(data, crc=CRC_INITIAL):
    for byte in data:
        crc = crc16_update(crc, byte, 8)
    return crc


def header_word(bunch, record_count, overflow):
    return (HEADER_MARK << 24 | (bunch & BUNCH_MASK) << 12
            | (record_count & 0x3F) << 6 | (overflow & 1) << 5)


def trailer_word(crc):
    return TRAILER_MARK << 24 | (crc & 0xFFFF)


def frame_words(bunch, records, overflow):
    words = [header_word(bunch, len(records), overflow)] + list(records)
    return words + [trailer_word(crc16_words(words))]


def parse_frames(words):
    frames = []
    position = 0
    while position < len(words):
        header = words[position]
        if header == IDLE_WORD:
            position += 1
            continue
        if header >> 24 != HEADER_MARK:
            raise ValueError("word %d (0x%08x) is not a frame header" % (position, header))
        count = (header >> 6) & 0x3F
        records = words[position + 1:position + 1 + count]
        trailer = words[position + 1 + count] if position + 1 + count < len(words) else None
        crc_ok = trailer == trailer_word(crc16_words([header] + records))
        frames.append(Frame((header >> 12) & BUNCH_MASK, (header >> 5) & 1, records, crc_ok))
        position += count + 2
    return frames


# EVENT BUFFER AND TOP

class Slot:

    def __init__(self):
        self.state = "free"
        self.tag = None
        self.age = 0
        self.records = []
        self.overflow = 0
        self.freed_cycle = None

    def open(self, tag):
        self.state = "open"
        self.tag = tag
        self.age = 0
        self.records = []
        self.overflow = 0


class Top:
    """Transaction-level top. The caller calls tick() once for every core
    clock edge and accept_hit() for each hit at the edge at which it reaches
    the cluster compare, in that order."""

    def __init__(self):
        self.coefficients = [None] * 256             # SRAM contents, no reset
        self.staged = [None] * 4                     # no reset
        self.locked = 1
        self.reset()

    def reset(self):
        self.close_delay = CLOSE_DELAY_DEFAULT
        self.pileup_tot = PILEUP_TOT_DEFAULT
        self.coefficient_data = [0] * 4
        self.counters = {address: 0 for address in DROP_COUNTERS}
        self.link_lost = 0
        self.dropped = 0
        self.synced = 0
        self.bunch = 0
        self.phase = 0
        self.pointer = 0
        self.slots = [Slot() for _ in range(SLOT_COUNT)]
        self.open_slots = deque()
        self.closed_slots = deque()
        self.table = ClusterTable()
        self.cycle = 0
        self.frame = deque()
        self.frame_slot = None
        self.sent = []
        self.frames_sent = 0
        self.free_margin = None

    # registers

    def write(self, address, data):
        data &= 0xFFFF
        if COEF_STAGE_BASE <= address < COEF_STAGE_BASE + 4:
            self.staged[address - COEF_STAGE_BASE] = signed(data, 16)
        elif address == COEF_COMMIT_ADDRESS:
            self.coefficients[data & 0xFF] = tuple(self.staged)
        elif address == COEF_READ_ADDRESS:
            stored = self.coefficients[data & 0xFF]
            self.coefficient_data = list(stored) if stored else [None] * 4
        elif address == CLOSE_DELAY_ADDRESS:
            self.close_delay = max(data & 0x3F, CLOSE_DELAY_MIN)
        elif address == PILEUP_TOT_ADDRESS:
            self.pileup_tot = data & 0x1F
        elif address == CONTROL_ADDRESS and data & 1:
            self.counters = {counter: 0 for counter in DROP_COUNTERS}
            self.link_lost = 0
            self.dropped = 0

    def read(self, address):
        if COEF_STAGE_BASE <= address < COEF_STAGE_BASE + 4:
            word = self.staged[address - COEF_STAGE_BASE]
            return None if word is None else word & 0xFFFF
        if COEF_DATA_BASE <= address < COEF_DATA_BASE + 4:
            word = self.coefficient_data[address - COEF_DATA_BASE]
            return None if word is None else word & 0xFFFF
        if address == CLOSE_DELAY_ADDRESS:
            return self.close_delay
        if address == PILEUP_TOT_ADDRESS:
            return self.pileup_tot
        if address in self.counters:
            return self.counters[address]
        if address == STATUS_ADDRESS:
            return self.synced | self.locked << 1 | self.link_lost << 2 | self.dropped << 3
        if address == BUNCH_ADDRESS:
            return self.bunch
        if address == TOP_INFO_ADDRESS:
            return TOP_INFO_CODE << 8
        return 0

    def set_locked(self, locked):
        if self.locked and not locked:
            self.link_lost = 1
        self.locked = int(bool(locked))

    def count(self, address):
        self.counters[address] = saturating_increment(self.counters[address])
        self.dropped = 1

    # bunch counter, slots and frame builder

    def tick(self, bunch_reset=False):
        self.cycle += 1
        if bunch_reset:
            self.bunch = 0
            self.phase = 0
            self.synced = 1
            self.new_bunch()
        else:
            self.phase += 1
            if self.phase == 2:
                self.phase = 0
                self.bunch = (self.bunch + 1) & BUNCH_MASK
                self.new_bunch()
        self.close_oldest()
        self.send_word()

    def new_bunch(self):
        for index in self.open_slots:
            self.slots[index].age += 1
        slot = self.slots[self.pointer]
        if slot.state != "free":
            self.count(LOST_COUNT_ADDRESS)
            return
        if slot.freed_cycle is not None:
            margin = self.cycle - slot.freed_cycle
            self.free_margin = margin if self.free_margin is None else min(self.free_margin, margin)
        slot.open(self.bunch)
        self.open_slots.append(self.pointer)
        self.pointer = (self.pointer + 1) % SLOT_COUNT

    def close_oldest(self):
        if not self.open_slots:
            return
        index = self.open_slots[0]
        if self.slots[index].age < self.close_delay:
            return
        self.open_slots.popleft()
        self.slots[index].state = "closed"
        self.table.invalidate(index)
        self.closed_slots.append((index, self.cycle + FRAME_START_DELAY))

    def send_word(self):
        waiting = deque()
        for index, ready in self.closed_slots:
            slot = self.slots[index]
            if ready <= self.cycle and not slot.records and not slot.overflow:
                slot.state = "free"
                slot.freed_cycle = self.cycle
            else:
                waiting.append((index, ready))
        self.closed_slots = waiting

        if not self.frame and self.closed_slots and self.closed_slots[0][1] <= self.cycle:
            index, _ = self.closed_slots.popleft()
            slot = self.slots[index]
            self.frame = deque(frame_words(slot.tag, slot.records, slot.overflow))
            self.frame_slot = index
        if not self.frame:
            return
        self.sent.append((self.cycle, self.frame.popleft()))
        if not self.frame:
            self.slots[self.frame_slot].state = "free"
            self.slots[self.frame_slot].freed_cycle = self.cycle
            self.frame_slot = None
            self.frames_sent += 1

    def idle(self):
        return not self.frame and all(
            not self.slots[index].records and not self.slots[index].overflow
            for index, _ in self.closed_slots)

    def find_slot(self, bunch):
        for index in reversed(self.open_slots):
            if self.slots[index].tag == bunch:
                return index
        return None

    # cluster compare

    def accept_hit(self, quadrant, word):
        hit = unpack_hit(word)
        if not self.synced:
            self.count(UNSYNCED_COUNT_ADDRESS)
            return Outcome("unsynced", None, None, None, False)
        slot_index = self.find_slot(hit.bunch)
        if slot_index is None:
            self.count(LATE_COUNT_ADDRESS)
            return Outcome("late", None, None, None, False)

        pixel = global_pixel(quadrant, hit.pixel)
        coefficients = self.coefficients[pixel]
        if coefficients is None or None in coefficients:
            raise ValueError("hit on global pixel 0x%02x before its coefficients were written" % pixel)
        time = walk_correction(hit.time, hit.peak, coefficients)
        flag = hit.saturated | int(is_pileup(hit.tot, self.pileup_tot))
        row, column = pixel_position(pixel)
        slot = self.slots[slot_index]

        entry_index = self.table.find(slot_index, row, column)
        if entry_index is not None:
            entry = self.table.entries[entry_index]
            duplicate = (row, column) in entry.members
            entry.join(row, column, time, flag, hit.peak)
            slot.records[entry.record_index] = entry.record()
            return Outcome("joined", slot_index, entry.record_index, None, duplicate)

        if len(slot.records) >= SLOT_RECORDS:
            slot.overflow = 1
            self.count(OVERFLOW_COUNT_ADDRESS)
            return Outcome("overflow", slot_index, None, None, False)

        record_index = len(slot.records)
        entry_index, evicted = self.table.insert(slot_index, row, column, time, flag,
                                                 hit.peak, record_index)
        slot.records.append(self.table.entries[entry_index].record())
        return Outcome("opened", slot_index, record_index, evicted, False)


# REGISTER RING

def packet_parity(word):
    return bin(word & 0xFFFFFFFC).count("1") & 1


def encode_packet(hop, write, address, data, done=0):
    word = ((hop & 0x7) << 29 | (write & 1) << 28 | (address & 0x3FF) << 18
            | (data & 0xFFFF) << 2 | (done & 1))
    return word | packet_parity(word) << 1


def decode_packet(word):
    parity_ok = ((word >> 1) & 1) == packet_parity(word)
    return Packet((word >> 29) & 0x7, (word >> 28) & 1, (word >> 18) & 0x3FF,
                  (word >> 2) & 0xFFFF, parity_ok, word & 1)


def forward_packet(word, node, taken=True):
    """One node's pass of a packet. taken is False where the node is busy, its
    core domain is in reset, or read data is late."""
    packet = decode_packet(word)
    data = packet.data
    done = packet.done
    if packet.hop == 0 and packet.parity_ok and taken:
        if packet.write:
            node.write(packet.address, packet.data)
        else:
            value = node.read(packet.address)
            data = 0 if value is None else value & 0xFFFF
        done = 1
    out = (((packet.hop - 1) & 0x7) << 29 | packet.write << 28 | packet.address << 18
           | data << 2 | (word & 2) | done)
    # Flip the arriving parity bit for every odd change, so bad parity stays bad.
    return out ^ packet_parity(word ^ out) << 1


class Ring:

    def __init__(self, top, quadrants):
        self.nodes = [top] + list(quadrants)

    def transfer(self, word):
        for node in self.nodes:
            word = forward_packet(word, node)
        return word

    def write(self, hop, address, data):
        returned = decode_packet(self.transfer(encode_packet(hop, 1, address, data)))
        if not returned.done or not returned.parity_ok:
            raise ValueError("ring write to hop %d address 0x%03x not taken" % (hop, address))

    def read(self, hop, address):
        returned = decode_packet(self.transfer(encode_packet(hop, 0, address, 0)))
        if not returned.done or not returned.parity_ok:
            raise ValueError("ring read of hop %d address 0x%03x not taken" % (hop, address))
        return returned.data
