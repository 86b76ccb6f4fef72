from dataclasses import dataclass, field

CHANNEL_A = 0
CHANNEL_B = 1

HEADER_CRC_POLYNOMIAL = 0x385
HEADER_CRC_INIT = 0x01A
FRAME_CRC_POLYNOMIAL = 0x5D6DCB
FRAME_CRC_INIT = (0xFEDCBA, 0xABCDEF)

OKAY = "OKAY"
ERROR = "ERROR"

NO_FRAME = None


# crc

def crc_bits(bits, width, polynomial, init):
    register = init
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    for bit in bits:
        feedback = bit ^ (1 if register & top else 0)
        register = (register << 1) & mask
        if feedback:
            register ^= polynomial
    return register


def value_bits(value, width):
    return [(value >> position) & 1 for position in range(width - 1, -1, -1)]


def bytes_bits(data):
    bits = []
    for byte in data:
        bits += value_bits(byte, 8)
    return bits


def header_crc(sync, startup, frame_id, payload_length):
    bits = [sync & 1, startup & 1] + value_bits(frame_id, 11) + value_bits(payload_length, 7)
    return crc_bits(bits, 11, HEADER_CRC_POLYNOMIAL, HEADER_CRC_INIT)


def frame_crc(channel, header_bytes, payload):
    return crc_bits(bytes_bits(list(header_bytes) + list(payload)), 24, FRAME_CRC_POLYNOMIAL,
                    FRAME_CRC_INIT[channel])


# frame format

@dataclass
class Frame:
    frame_id: int
    cycle: int
    payload_length: int = 0
    payload: bytes = b""
    sync: bool = False
    startup: bool = False
    preamble: bool = False
    null_frame: bool = False
    reserved: bool = False

    def payload_bytes(self):
        count = 2 * self.payload_length
        if self.null_frame:
            return bytes(count)
        if len(self.payload) != count:
            raise ValueError(f"frame {self.frame_id}: {len(self.payload)} payload bytes for length "
                             f"{self.payload_length}")
        return bytes(self.payload)


def header_value(frame, crc=None):
    if crc is None:
        crc = header_crc(frame.sync, frame.startup, frame.frame_id, frame.payload_length)
    value = int(frame.reserved) << 39
    value |= int(frame.preamble) << 38
    value |= int(not frame.null_frame) << 37
    value |= int(frame.sync) << 36
    value |= int(frame.startup) << 35
    value |= (frame.frame_id & 0x7FF) << 24
    value |= (frame.payload_length & 0x7F) << 17
    value |= (crc & 0x7FF) << 6
    value |= frame.cycle & 0x3F
    return value


def header_bytes(frame):
    return header_value(frame).to_bytes(5, "big")


def frame_bytes(frame, channel):
    header = header_bytes(frame)
    payload = frame.payload_bytes()
    crc = frame_crc(channel, header, payload)
    return header + payload + crc.to_bytes(3, "big")


# bit coding

def encode_bytes(data, tss_length):
    if not 3 <= tss_length <= 15:
        raise ValueError(f"tss_length {tss_length} outside 3 to 15")
    bits = [0] * tss_length + [1]
    for byte in data:
        bits += [1, 0] + value_bits(byte, 8)
    return bits + [0, 1]


def encode_frame(frame, channel, tss_length):
    return encode_bytes(frame_bytes(frame, channel), tss_length)


@dataclass
class Decoded:
    frame: Frame = None
    tss_bits: int = 0
    data: bytes = b""
    coding_error: bool = False
    header_crc_error: bool = False
    frame_crc_error: bool = False

    @property
    def error(self):
        return self.coding_error or self.header_crc_error or self.frame_crc_error


def decode_frame(bits, channel):
    """decode one frame from a bit list that starts in idle or at the TSS"""
    result = Decoded()
    position = 0
    while position < len(bits) and bits[position] == 1:
        position += 1
    while position < len(bits) and bits[position] == 0:
        result.tss_bits += 1
        position += 1
    if result.tss_bits == 0 or position >= len(bits):
        result.coding_error = True
        return result
    position += 1

    data = bytearray()
    byte_count = 5
    while len(data) < byte_count:
        if bits[position:position + 2] != [1, 0] or position + 10 > len(bits):
            result.coding_error = True
            result.data = bytes(data)
            return result
        byte = 0
        for bit in bits[position + 2:position + 10]:
            byte = (byte << 1) | bit
        data.append(byte)
        position += 10
        if len(data) == 5:
            byte_count = 5 + 2 * ((data[2] >> 1) & 0x7F) + 3
    result.data = bytes(data)
    if bits[position:position + 2] != [0, 1]:
        result.coding_error = True

    header = int.from_bytes(data[:5], "big")
    payload_length = (header >> 17) & 0x7F
    frame = Frame(
        frame_id=(header >> 24) & 0x7FF,
        cycle=header & 0x3F,
        payload_length=payload_length,
        payload=bytes(data[5:5 + 2 * payload_length]),
        sync=bool(header >> 36 & 1),
        startup=bool(header >> 35 & 1),
        preamble=bool(header >> 38 & 1),
        null_frame=not header >> 37 & 1,
        reserved=bool(header >> 39 & 1),
    )
    result.frame = frame
    received_header_crc = (header >> 6) & 0x7FF
    result.header_crc_error = received_header_crc != header_crc(frame.sync, frame.startup,
                                                                frame.frame_id, payload_length)
    received_frame_crc = int.from_bytes(data[-3:], "big")
    result.frame_crc_error = received_frame_crc != frame_crc(channel, data[:5], data[5:-3])
    return result


# receive words

def pack_payload(payload, payload_length):
    words = []
    padded = bytes(payload) + bytes(4)
    for index in range((payload_length + 1) // 2):
        words.append(int.from_bytes(padded[4 * index:4 * index + 4], "big"))
    if payload_length % 2:
        words[-1] &= 0xFFFF0000
    return words


def unpack_payload(words, payload_length):
    data = b"".join(word.to_bytes(4, "big") for word in words)
    return data[:2 * payload_length]


def header_word(frame):
    word = int(frame.reserved) << 31
    word |= int(frame.preamble) << 30
    word |= int(not frame.null_frame) << 29
    word |= int(frame.sync) << 28
    word |= int(frame.startup) << 27
    word |= (frame.frame_id & 0x7FF) << 16
    word |= (frame.payload_length & 0x7F) << 9
    word |= (frame.cycle & 0x3F) << 3
    return word


def descriptor_word(error, word_count, buffer, cycle, slot):
    word = int(error) << 31
    word |= (word_count & 0x7F) << 24
    word |= (buffer & 0x7F) << 17
    word |= (cycle & 0x3F) << 11
    word |= slot & 0x7FF
    return word


def receive_words(decoded, slot_id, slot_cycle, buffer):
    """FIFO words of one frame received in a slot whose lookup gave a buffer"""
    frame = decoded.frame
    error = decoded.error or frame is None
    if not error:
        error = frame.frame_id != slot_id or frame.cycle != slot_cycle
    if error or frame.null_frame:
        return [descriptor_word(error, 0, buffer, slot_cycle, slot_id)]
    payload_words = pack_payload(frame.payload, frame.payload_length)
    descriptor = descriptor_word(False, 1 + len(payload_words), buffer, slot_cycle, slot_id)
    return [descriptor, header_word(frame)] + payload_words


# clock synchronization

def round_toward_zero_half(total):
    return total // 2 if total >= 0 else -((-total) // 2)


def drop_count(count):
    if count <= 2:
        return 0
    if count <= 7:
        return 1
    return 2


def fault_tolerant_midpoint(values):
    if not values:
        return None
    ordered = sorted(values)
    k = drop_count(len(ordered))
    return round_toward_zero_half(ordered[k] + ordered[-1 - k])


class ExtremeList:
    """running lists of the three smallest and three largest values, as the hardware keeps them"""

    def __init__(self):
        self.count = 0
        self.smallest = []
        self.largest = []

    def add(self, value):
        self.count += 1
        self.smallest = sorted(self.smallest + [value])[:3]
        self.largest = sorted(self.largest + [value], reverse=True)[:3]

    def midpoint(self):
        if self.count == 0:
            return None
        k = drop_count(self.count)
        return round_toward_zero_half(self.smallest[k] + self.largest[k])


def smaller(first, second):
    present = [value for value in (first, second) if value is not NO_FRAME]
    return min(present) if present else NO_FRAME


def offset_values(nodes):
    """nodes: (even A, even B, odd A, odd B) per sync node, None for no frame; odd cycle values"""
    values = []
    for even_a, even_b, odd_a, odd_b in nodes:
        value = smaller(odd_a, odd_b)
        if value is not NO_FRAME:
            values.append(value)
    return values


def rate_values(nodes):
    values = []
    for even_a, even_b, odd_a, odd_b in nodes:
        differences = []
        for even, odd in ((even_a, odd_a), (even_b, odd_b)):
            if even is not NO_FRAME and odd is not NO_FRAME:
                differences.append(odd - even)
        if differences:
            values.append(min(differences))
    return values


def clip(value, limit):
    if value > limit:
        return limit, True
    if value < -limit:
        return -limit, True
    return value, False


@dataclass
class SyncResult:
    offset_correction: int
    rate_correction: int
    rate_change: int
    offset_midpoint: int
    rate_midpoint: int
    sync_missing: bool
    offset_limit_error: bool
    rate_limit_error: bool

    @property
    def flags(self):
        return int(self.sync_missing) | int(self.offset_limit_error) << 1 | int(self.rate_limit_error) << 2


def clock_sync_round(nodes, offset_limit, rate_limit, previous_rate=0):
    """corrections at the NIT of an odd cycle from one even and one odd cycle of deviations"""
    offset_midpoint = fault_tolerant_midpoint(offset_values(nodes))
    rate_midpoint = fault_tolerant_midpoint(rate_values(nodes))
    sync_missing = offset_midpoint is None or rate_midpoint is None

    offset_correction, offset_limit_error = 0, False
    if offset_midpoint is not None:
        offset_correction, offset_limit_error = clip(offset_midpoint, offset_limit)

    rate_correction, rate_limit_error = previous_rate, False
    if rate_midpoint is not None:
        rate_correction, rate_limit_error = clip(previous_rate + rate_midpoint, rate_limit)

    return SyncResult(
        offset_correction=offset_correction,
        rate_correction=rate_correction,
        rate_change=rate_correction - previous_rate,
        offset_midpoint=offset_midpoint,
        rate_midpoint=rate_midpoint,
        sync_missing=sync_missing,
        offset_limit_error=offset_limit_error,
        rate_limit_error=rate_limit_error,
    )


class ClockSync:
    """deviation tables per sync node, channel and cycle parity, and the corrections at each NIT"""

    SYNC_NODES = 15

    def __init__(self, offset_limit, rate_limit, own_frame_id=None):
        self.offset_limit = offset_limit
        self.rate_limit = rate_limit
        self.own_frame_id = own_frame_id
        self.rate_correction = 0
        self.tables = ({}, {})

    def record(self, frame_id, channel, cycle, deviation):
        if frame_id == self.own_frame_id:
            return
        table = self.tables[cycle & 1]
        if frame_id not in table and len(table) >= self.SYNC_NODES:
            return
        table.setdefault(frame_id, [NO_FRAME, NO_FRAME])[channel] = deviation

    def network_idle_time(self, cycle):
        """corrections of an odd cycle; an even cycle only keeps its table"""
        if cycle & 1 == 0:
            return None
        even, odd = self.tables
        nodes = []
        for frame_id in dict.fromkeys(list(even) + list(odd)):
            even_a, even_b = even.get(frame_id, (NO_FRAME, NO_FRAME))
            odd_a, odd_b = odd.get(frame_id, (NO_FRAME, NO_FRAME))
            nodes.append((even_a, even_b, odd_a, odd_b))
        result = clock_sync_round(nodes, self.offset_limit, self.rate_limit, self.rate_correction)
        self.rate_correction = result.rate_correction
        self.tables = ({}, {})
        return result


# message handler buffers

SENT = "SENT"
ABORTED = "ABORTED"


def bits_of(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


@dataclass
class BufferState:
    header: list = field(default_factory=lambda: [0, 0, 0, 0])
    transmit_request: bool = False
    pending: list = field(default_factory=lambda: [False, False])
    new_data: bool = False
    status_changed: bool = False
    message_lost: bool = False

    def channel_enabled(self, channel):
        return bool(self.header[0] >> (11 + channel) & 1)

    @property
    def transmit(self):
        return bool(self.header[0] >> 13 & 1)

    @property
    def preamble(self):
        return bool(self.header[0] >> 14 & 1)

    @property
    def payload_length(self):
        return bits_of(self.header[0], 22, 16)

    @property
    def payload_words(self):
        return (self.payload_length + 1) // 2

    @property
    def link(self):
        return bits_of(self.header[0], 29, 23) if self.header[0] >> 30 & 1 else None

    @property
    def interrupt_enable(self):
        return bool(self.header[0] >> 31 & 1)

    @property
    def data_pointer(self):
        return bits_of(self.header[1], 10, 0)

    def serves_cycle(self, cycle):
        return (cycle & bits_of(self.header[1], 22, 17)) == bits_of(self.header[1], 16, 11)


def answer_word(tag, send, null_frame=False, preamble=False, payload_length=0):
    word = (tag & 1) << 32
    word |= int(send) << 31
    word |= int(null_frame) << 30
    word |= int(preamble) << 29
    word |= (payload_length & 0x7F) << 22
    return word


def stored_status_word(slot, cycle, channel, epoch):
    word = slot & 0x7FF
    word |= (cycle & 0x3F) << 11
    word |= (channel & 1) << 17
    word |= 1 << 18
    word |= (epoch & 0x7FF) << 21
    return word


class MessageBuffers:
    """buffer ownership of the message handler, one method per event"""

    PAYLOAD_SPACE = 1536
    EPOCH_MASK = 0x7FF
    SWEEP_AGE = 1024

    def __init__(self, buffer_count=128):
        self.buffer_count = buffer_count
        self.buffers = [BufferState() for index in range(buffer_count)]
        self.payload = [0] * self.PAYLOAD_SPACE
        self.epoch = 0
        self.receive_errors = [0, 0]
        self.receive_interrupt = False
        self.transmit_interrupt = False

    def exists(self, buffer):
        return 0 <= buffer < self.buffer_count

    def select(self, buffer, channel):
        first = self.buffers[buffer]
        if first.channel_enabled(channel):
            return buffer
        if first.link is not None and self.exists(first.link):
            if self.buffers[first.link].channel_enabled(channel):
                return first.link
        return None

    # host side

    def host_read_header(self, buffer, word):
        return self.buffers[buffer].header[word] if self.exists(buffer) else 0

    def host_write_header(self, buffer, word, value):
        if not self.exists(buffer) or self.buffers[buffer].transmit_request:
            return ERROR
        self.buffers[buffer].header[word] = value & 0xFFFFFFFF
        return OKAY

    def host_read_payload(self, buffer, offset):
        state = self.buffers[buffer]
        if offset >= state.payload_words:
            return ERROR, 0
        return OKAY, self.payload[state.data_pointer + offset]

    def host_write_payload(self, buffer, offset, value):
        state = self.buffers[buffer]
        if state.transmit_request or offset >= state.payload_words:
            return ERROR
        self.payload[state.data_pointer + offset] = value & 0xFFFFFFFF
        return OKAY

    def txr_set(self, buffer):
        if not self.exists(buffer) or not self.buffers[buffer].transmit:
            return ERROR
        state = self.buffers[buffer]
        state.transmit_request = True
        for channel in (CHANNEL_A, CHANNEL_B):
            if state.channel_enabled(channel):
                state.pending[channel] = True
        return OKAY

    def nd_clear(self, buffer):
        self.buffers[buffer].new_data = False
        self.buffers[buffer].message_lost = False
        return OKAY

    def sc_clear(self, buffer):
        self.buffers[buffer].status_changed = False
        return OKAY

    # protocol side

    def cycle_start(self):
        self.epoch = (self.epoch + 1) & self.EPOCH_MASK

        # age sweep of the buffer named by the epoch's low bits
        span = 1 << (self.buffer_count - 1).bit_length()
        buffer = self.epoch & (span - 1)
        if self.exists(buffer):
            state = self.buffers[buffer]
            stored = state.header[3]
            if (self.epoch - bits_of(stored, 31, 21)) & self.EPOCH_MASK >= self.SWEEP_AGE:
                state.header[3] = stored & ~(1 << 18)

    def sys_reset(self):
        """clk_sys reset, with the clear of word 3 that follows it; the message RAM keeps the rest"""
        for state in self.buffers:
            state.transmit_request = False
            state.pending = [False, False]
            state.new_data = False
            state.status_changed = False
            state.message_lost = False
            state.header[3] = 0
        self.epoch = 0

    def transmit_request(self, channel, buffer, cycle, static_slot, tag):
        """words sent through the transmit crossing: the answer, then the payload"""
        selected = self.select(buffer, channel)
        if selected is not None:
            state = self.buffers[selected]
            if (state.transmit and state.serves_cycle(cycle) and state.transmit_request
                    and state.pending[channel]):
                answer = answer_word(tag, True, False, state.preamble, state.payload_length)
                start = state.data_pointer
                return [answer] + self.payload[start:start + state.payload_words]
        if static_slot:
            return [answer_word(tag, True, null_frame=True)]
        return [answer_word(tag, False)]

    def transmit_event(self, channel, buffer, kind):
        if kind != SENT:
            return
        selected = self.select(buffer, channel)
        if selected is None:
            return
        state = self.buffers[selected]
        if not state.transmit_request:
            return
        state.pending[channel] = False
        if not any(state.pending):
            state.transmit_request = False
            state.status_changed = True
            if state.interrupt_enable:
                self.transmit_interrupt = True

    def receive(self, channel, words):
        """one frame from a receive FIFO, descriptor first; returns what happened to it"""
        descriptor = words[0]
        error = bool(descriptor >> 31 & 1)
        word_count = bits_of(descriptor, 30, 24)
        buffer = bits_of(descriptor, 23, 17)
        cycle = bits_of(descriptor, 16, 11)
        slot = bits_of(descriptor, 10, 0)
        if not self.exists(buffer):
            return "ignored"

        if error:
            state = self.buffers[buffer]
            state.status_changed = True
            state.header[3] = (state.header[3] | 1 << 19) & ~(1 << 20)
            self.receive_errors[channel] = (self.receive_errors[channel] + 1) & 0xFFFF
            return "error"
        if word_count == 0:
            state = self.buffers[buffer]
            state.status_changed = True
            state.header[3] = (state.header[3] | 1 << 20) & ~(1 << 19)
            return "null"

        selected = self.select(buffer, channel)
        if selected is None:
            return "ignored"
        state = self.buffers[selected]
        if state.transmit or not state.serves_cycle(cycle):
            return "ignored"
        stored = state.header[3]
        if (stored >> 18 & 1 and bits_of(stored, 17, 17) != channel
                and bits_of(stored, 10, 0) == slot and bits_of(stored, 16, 11) == cycle
                and (self.epoch - bits_of(stored, 31, 21)) & self.EPOCH_MASK < 2):
            return "duplicate"
        if state.new_data:
            state.message_lost = True
            state.status_changed = True
            return "lost"

        state.header[2] = words[1]
        count = min(word_count - 1, state.payload_words)
        for offset in range(count):
            self.payload[state.data_pointer + offset] = words[2 + offset]
        state.header[3] = stored_status_word(slot, cycle, channel, self.epoch)
        state.new_data = True
        state.status_changed = True
        if state.interrupt_enable:
            self.receive_interrupt = True
        return "stored"
