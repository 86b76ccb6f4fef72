import argparse
import random
import sys
from pathlib import Path

import frcc_model as model
import gen_vectors

failures = []
checks = 0


def check(name, got, expected):
    global checks
    checks += 1
    if got != expected:
        failures.append(name)
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def polynomial_remainder(init, bits, width, polynomial):
    # crc as the remainder of (init * x^n + message * x^width) over the full generator
    generator = (1 << width) | polynomial
    dividend = (init << len(bits)) ^ (int("".join(map(str, bits)) or "0", 2) << width)
    for position in range(dividend.bit_length() - 1, width - 1, -1):
        if dividend >> position & 1:
            dividend ^= generator << (position - width)
    return dividend


# header crc worked by hand
# all 20 bits zero: 0x01A shifted through 20 feedback steps gives 0x76A. The crc is linear, so
# a single 1 bit adds the polynomial shifted through the steps after it: 0x385 for the last
# length bit, 0x1F5 for frame ID bit 0 (7 steps), 0x2E1 for the startup bit (18) and 0x5C2 for
# the sync bit (19).
check("header crc, all zero", model.header_crc(0, 0, 0, 0), 0x76A)
check("header crc, length 1", model.header_crc(0, 0, 0, 1), 0x76A ^ 0x385)
check("header crc, id 1", model.header_crc(0, 0, 1, 0), 0x69F)
check("header crc, sync startup id 1", model.header_crc(1, 1, 1, 0), 0x1BC)

# crc against the polynomial remainder
generator = random.Random(7)
for trial in range(200):
    fields = (generator.getrandbits(1), generator.getrandbits(1), generator.getrandbits(11),
              generator.getrandbits(7))
    bits = model.value_bits(fields[0], 1) + model.value_bits(fields[1], 1)
    bits += model.value_bits(fields[2], 11) + model.value_bits(fields[3], 7)
    check(f"header crc {fields}", model.header_crc(*fields),
          polynomial_remainder(0x01A, bits, 11, 0x385))
for trial in range(50):
    data = bytes(generator.getrandbits(8) for index in range(generator.randrange(5, 262)))
    bits = model.bytes_bits(data)
    for channel, init in ((model.CHANNEL_A, 0xFEDCBA), (model.CHANNEL_B, 0xABCDEF)):
        check(f"frame crc trial {trial} channel {channel}", model.frame_crc(channel, data[:5], data[5:]),
              polynomial_remainder(init, bits, 24, 0x5D6DCB))
    check(f"frame crc channel difference {trial}",
          model.frame_crc(model.CHANNEL_A, data[:5], data[5:]) ^ model.frame_crc(model.CHANNEL_B, data[:5],
                                                                                 data[5:]),
          model.crc_bits([0] * len(bits), 24, 0x5D6DCB, 0xFEDCBA ^ 0xABCDEF))

# bit coding
check("coding of one byte", model.encode_bytes(b"\xa5", 3),
      [0, 0, 0, 1, 1, 0, 1, 0, 1, 0, 0, 1, 0, 1, 0, 1])
frame = model.Frame(frame_id=5, cycle=5, payload_length=7, payload=bytes(range(14)), sync=True)
bits = model.encode_frame(frame, model.CHANNEL_A, 9)
check("frame length in bits", len(bits), 9 + 1 + 10 * (5 + 14 + 3) + 2)
check("header bytes", model.header_bytes(frame).hex(), "30050f65c5")
for tss_length in (3, 15):
    for channel in (model.CHANNEL_A, model.CHANNEL_B):
        decoded = model.decode_frame([1] * 11 + model.encode_frame(frame, channel, tss_length) + [1] * 11,
                                     channel)
        check(f"decode tss {tss_length} channel {channel}", (decoded.frame, decoded.tss_bits, decoded.error),
              (frame, tss_length, False))
decoded = model.decode_frame(bits, model.CHANNEL_B)
check("channel A frame on channel B", (decoded.frame_crc_error, decoded.header_crc_error), (True, False))
damaged = list(bits)
damaged[9 + 1 + 10 * 6 + 4] ^= 1
check("payload bit flipped", model.decode_frame(damaged, model.CHANNEL_A).frame_crc_error, True)
damaged = list(bits)
damaged[9 + 1 + 10 * 3 + 2] ^= 1
decoded = model.decode_frame(damaged, model.CHANNEL_A)
check("header crc bit flipped", (decoded.header_crc_error, decoded.coding_error), (True, False))
damaged = list(bits)
damaged[9 + 1 + 10 * 2 + 1] = 1
check("byte start sequence broken", model.decode_frame(damaged, model.CHANNEL_A).coding_error, True)
damaged = bits[:-1] + [0]
check("frame end sequence broken", model.decode_frame(damaged, model.CHANNEL_A).coding_error, True)
null = model.Frame(frame_id=10, cycle=3, payload_length=2, null_frame=True)
check("null frame payload", model.decode_frame(model.encode_frame(null, 0, 3), 0).frame.payload, bytes(4))

# receive words worked by hand
decoded = model.decode_frame(bits, model.CHANNEL_A)
words = model.receive_words(decoded, 5, 5, 3)
check("descriptor", words[0], 5 << 24 | 3 << 17 | 5 << 11 | 5)
check("header word", words[1], 1 << 29 | 1 << 28 | 5 << 16 | 7 << 9 | 5 << 3)
check("payload words", words[2:], [0x00010203, 0x04050607, 0x08090A0B, 0x0C0D0000])
check("wrong slot", model.receive_words(decoded, 6, 5, 3), [1 << 31 | 3 << 17 | 5 << 11 | 6])
check("wrong cycle", model.receive_words(decoded, 5, 4, 3), [1 << 31 | 3 << 17 | 4 << 11 | 5])
decoded = model.decode_frame(model.encode_frame(null, 0, 3), 0)
check("null descriptor", model.receive_words(decoded, 10, 3, 9), [9 << 17 | 3 << 11 | 10])
check("unpack", model.unpack_payload(words[2:], 7), bytes(range(14)))

# clock sync worked by hand
check("midpoint rounds toward zero", model.fault_tolerant_midpoint([-9, 8]), 0)
check("midpoint -7", model.fault_tolerant_midpoint([-4, -3]), -3)
check("k for 1, 2, 3, 7, 8", [model.drop_count(count) for count in (1, 2, 3, 7, 8)], [0, 0, 1, 1, 2])
check("one value", model.fault_tolerant_midpoint([-5]), -5)
check("no value", model.fault_tolerant_midpoint([]), None)
expected = {
    0: (0, -1, 0),
    1: (5, 1, 0),
    2: (2, 2, 0),
    3: (30, 0, 0),
    4: (0, 0, 1),
    5: (40, 1, 2),
    6: (-5, -25, 4),
    7: (-40, 1, 2),
}
for index, (title, nodes) in enumerate(gen_vectors.SCENARIOS):
    result = model.clock_sync_round(nodes, 40, 25)
    check(f"scenario {index}", (result.offset_correction, result.rate_change, result.flags), expected[index])
result = model.clock_sync_round(gen_vectors.SCENARIOS[6][1], 40, 25, previous_rate=20)
check("rate limit from the previous correction", (result.rate_correction, result.rate_change), (-11, -31))
result = model.clock_sync_round([(None, None, 5, 7)], 40, 25, previous_rate=3)
check("no rate value", (result.rate_correction, result.offset_correction, result.flags), (3, 5, 1))

for trial in range(300):
    values = [generator.randint(-120, 120) for index in range(generator.randint(1, 15))]
    running = model.ExtremeList()
    for value in values:
        running.add(value)
    check(f"running lists {values}", running.midpoint(), model.fault_tolerant_midpoint(values))

sync = model.ClockSync(40, 25, own_frame_id=4)
for cycle in (8, 9):
    for frame_id, deviations in ((1, (5, 7, 8, 9)), (2, (-4, -2, -9, -6)), (4, (50, 50, 50, 50))):
        parity = 2 * (cycle & 1)
        sync.record(frame_id, model.CHANNEL_A, cycle, deviations[parity])
        sync.record(frame_id, model.CHANNEL_B, cycle, deviations[parity + 1])
    if cycle == 8:
        check("even cycle gives no correction", sync.network_idle_time(cycle), None)
result = sync.network_idle_time(9)
check("tables as scenario 0", (result.offset_correction, result.rate_change, result.flags), (0, -1, 0))

# buffer ownership
buffers = model.MessageBuffers(128)
BOTH = 1 << 11 | 1 << 12
check("header write", buffers.host_write_header(0, 0, 1 << 31 | 2 << 16 | 1 << 13 | BOTH), model.OKAY)
buffers.host_write_header(0, 1, 0x10)
check("payload write", buffers.host_write_payload(0, 0, 0x11223344), model.OKAY)
check("payload window end", buffers.host_write_payload(0, 1, 0), model.ERROR)
check("txr set", buffers.txr_set(0), model.OKAY)
check("pending bits", buffers.buffers[0].pending, [True, True])
check("header write under txr", buffers.host_write_header(0, 1, 0), model.ERROR)
check("payload write under txr", buffers.host_write_payload(0, 0, 0), model.ERROR)
check("answer", buffers.transmit_request(model.CHANNEL_A, 0, 3, True, 1),
      [1 << 32 | 1 << 31 | 2 << 22, 0x11223344])
buffers.transmit_event(model.CHANNEL_A, 0, model.ABORTED)
check("aborted keeps the request", (buffers.buffers[0].transmit_request, buffers.buffers[0].pending),
      (True, [True, True]))
buffers.transmit_event(model.CHANNEL_A, 0, model.SENT)
check("sent on A only", (buffers.buffers[0].transmit_request, buffers.host_write_header(0, 1, 0)),
      (True, model.ERROR))
check("A answered again", buffers.transmit_request(model.CHANNEL_A, 0, 4, True, 0), [1 << 31 | 1 << 30])
buffers.transmit_event(model.CHANNEL_B, 0, model.SENT)
check("sent on both", (buffers.buffers[0].transmit_request, buffers.buffers[0].status_changed,
                       buffers.transmit_interrupt), (False, True, True))
check("header write after send", buffers.host_write_header(0, 1, 0x10), model.OKAY)
check("dynamic without request", buffers.transmit_request(model.CHANNEL_B, 0, 5, False, 1), [1 << 32])
check("txr on a receive buffer", buffers.txr_set(1), model.ERROR)
check("txr beyond the buffers", buffers.txr_set(128), model.ERROR)
check("header beyond the buffers", (buffers.host_write_header(128, 0, 1), buffers.host_read_header(128, 0)),
      (model.ERROR, 0))

buffers.host_write_header(1, 0, 1 << 31 | 7 << 16 | BOTH)
buffers.host_write_header(1, 1, 0x20)
frame = [5 << 24 | 1 << 17 | 6 << 11 | 12, 0x2AAA0000, 1, 2, 3, 4]
check("first copy", buffers.receive(model.CHANNEL_A, frame), "stored")
check("stored status word", buffers.buffers[1].header[3], 12 | 6 << 11 | 1 << 18)
buffers.cycle_start()
check("second copy", buffers.receive(model.CHANNEL_B, frame), "duplicate")
check("second copy sets nothing", (buffers.buffers[1].message_lost, buffers.buffers[1].header[3] >> 17 & 1),
      (False, 0))
check("same channel again", buffers.receive(model.CHANNEL_A, frame), "lost")
check("message lost", (buffers.buffers[1].message_lost, buffers.buffers[1].status_changed), (True, True))
buffers.nd_clear(1)
check("nd clear", (buffers.buffers[1].new_data, buffers.buffers[1].message_lost), (False, False))
buffers.cycle_start()
check("other channel two cycles later", buffers.receive(model.CHANNEL_B, frame), "stored")
for cycle in range(64):
    buffers.cycle_start()
buffers.nd_clear(1)
check("same slot and cycle 64 cycles later", buffers.receive(model.CHANNEL_A, frame), "stored")
check("receive interrupt", buffers.receive_interrupt, True)

buffers.host_write_header(2, 0, 1 << 30 | 3 << 23 | 1 << 11 | 1 << 16)
buffers.host_write_header(2, 1, 0x30 | 1 << 17 | 1 << 11)
buffers.host_write_header(3, 0, 1 << 12 | 1 << 16)
buffers.host_write_header(3, 1, 0x40)
frame = [5 << 24 | 2 << 17 | 9 << 11 | 20, 0x2BBB0000, 7, 8, 9, 10]
check("link to the B buffer", buffers.receive(model.CHANNEL_B, frame), "stored")
check("payload cut to the buffer", buffers.payload[0x40:0x42], [7, 0])
check("link word 2", buffers.buffers[3].header[2], 0x2BBB0000)
check("odd cycles only", buffers.receive(model.CHANNEL_A, [5 << 24 | 2 << 17 | 8 << 11 | 20] + frame[1:]),
      "ignored")
check("odd cycle served", buffers.receive(model.CHANNEL_A, frame), "stored")
check("error descriptor", buffers.receive(model.CHANNEL_B, [1 << 31 | 2 << 17 | 9 << 11 | 20]), "error")
check("error flags", (buffers.buffers[2].header[3] >> 19 & 3, buffers.receive_errors), (1, [0, 1]))
check("null descriptor", buffers.receive(model.CHANNEL_A, [2 << 17 | 11 << 11 | 20]), "null")
check("null flags", buffers.buffers[2].header[3] >> 19 & 3, 2)

# the other channel's lone copy a whole number of epoch wraps after the stored one
for gap, bad_a in ((2048, None), (4096, [1 << 31 | 2 << 17 | 5 << 11 | 2])):
    buffers = model.MessageBuffers(128)
    buffers.host_write_header(2, 0, BOTH)
    buffers.host_write_header(2, 1, 0x40 | 63 << 17 | 5 << 11)
    frame = [1 << 24 | 2 << 17 | 5 << 11 | 2, 0x2CCC0000]
    for cycle in range(300):
        buffers.cycle_start()
    check(f"gap {gap}: A's copy", buffers.receive(model.CHANNEL_A, frame), "stored")
    epoch = buffers.epoch
    buffers.nd_clear(2)
    ages = {}
    for age in range(1, gap + 1):
        buffers.cycle_start()
        ages[age] = buffers.buffers[2].header[3] >> 18 & 1
    check(f"gap {gap}: bit 18 up to age 1023", {ages[age] for age in range(1, 1024)}, {1})
    check(f"gap {gap}: bit 18 from age 1152", {ages[age] for age in range(1152, gap + 1)}, {0})
    check(f"gap {gap}: bit 18 clears once", sum(ages[age] != ages[age + 1] for age in range(1, gap)), 1)
    check(f"gap {gap}: word 3 but bit 18", buffers.buffers[2].header[3],
          model.stored_status_word(2, 5, model.CHANNEL_A, epoch) & ~(1 << 18))
    check(f"gap {gap}: epoch wrapped", buffers.epoch, epoch)
    if bad_a:
        check(f"gap {gap}: A's bad copy", buffers.receive(model.CHANNEL_A, bad_a), "error")
    check(f"gap {gap}: B's lone copy", buffers.receive(model.CHANNEL_B, frame), "stored")
    check(f"gap {gap}: B's copy in word 3", buffers.buffers[2].header[3],
          model.stored_status_word(2, 5, model.CHANNEL_B, epoch))
    check(f"gap {gap}: flags", (buffers.buffers[2].new_data, buffers.buffers[2].status_changed,
                                buffers.buffers[2].message_lost), (True, True, False))
    buffers.cycle_start()
    check(f"gap {gap}: A's copy a cycle later", buffers.receive(model.CHANNEL_A, frame), "duplicate")
    buffers.nd_clear(2)
    buffers.cycle_start()
    check(f"gap {gap}: A's copy two cycles later", buffers.receive(model.CHANNEL_A, frame), "stored")

# a clk_sys reset between the copies of one cycle
buffers = model.MessageBuffers(128)
for buffer in range(128):
    buffers.host_write_header(buffer, 3, 0xFFFFFFFF)
buffers.host_write_header(2, 0, BOTH)
buffers.host_write_header(2, 1, 0x40)
frame = [1 << 24 | 2 << 17 | 5 << 11 | 2, 0x2CCC0000]
buffers.sys_reset()
check("word 3 after a reset", {buffers.host_read_header(buffer, 3) for buffer in range(128)}, {0})
check("A's copy after a reset", buffers.receive(model.CHANNEL_A, frame), "stored")
buffers.sys_reset()
check("word 3 with A's copy after a second reset", buffers.host_read_header(2, 3), 0)
check("flags after a second reset", (buffers.buffers[2].new_data, buffers.buffers[2].status_changed), (False, False))
check("B's copy after a second reset", buffers.receive(model.CHANNEL_B, frame), "stored")
check("B's copy at epoch 0", buffers.buffers[2].header[3], model.stored_status_word(2, 5, model.CHANNEL_B, 0))
buffers.cycle_start()
check("A's copy a cycle after B's", buffers.receive(model.CHANNEL_A, frame), "duplicate")

# vector files
parser = argparse.ArgumentParser(description="check the model and the committed vectors")
parser.add_argument("--cases", type=Path, default=gen_vectors.CASES, help="folder of the vector files")
arguments = parser.parse_args()
hex_path = arguments.cases / "clocksync.hex"
frames_path = arguments.cases / "frames.txt"
for path, text in ((hex_path, gen_vectors.clocksync_text()), (frames_path, gen_vectors.frames_text())):
    check(f"{path.name} first line", path.read_text().splitlines()[0].endswith(gen_vectors.COMMAND), True)
    check(f"{path.name} up to date", path.read_text() == text, True)

values = []
for number, line in enumerate(hex_path.read_text().splitlines(), 1):
    line = line.split("//")[0].strip()
    if not line:
        continue
    if len(line) != 4 or any(character not in "0123456789abcdefABCDEF" for character in line):
        check(f"clocksync.hex line {number}", line, "four hex digits")
        continue
    values.append(int(line, 16))
check("clocksync.hex words", len(values), 8 * 64)


def signed(value):
    return None if value == 0x8000 else value - 0x10000 * (value >= 0x8000)


for index in range(len(values) // 64):
    words = values[64 * index:64 * index + 64]
    nodes = [tuple(signed(value) for value in words[4 + 4 * node:8 + 4 * node]) for node in range(15)]
    check(f"scenario {index} unused nodes", set(nodes[words[0]:]) <= {(None,) * 4}, True)
    check(f"scenario {index} range", all(abs(value) <= 60 for node in nodes for value in node if value is not None),
          True)
    result = model.clock_sync_round(nodes[:words[0]], gen_vectors.OFFSET_LIMIT, gen_vectors.RATE_LIMIT)
    check(f"scenario {index} expected words", [signed(value) for value in words[1:3]] + [words[3]],
          [result.offset_correction, result.rate_change, result.flags])

if failures:
    print(f"model self-check failed: {len(failures)} of {checks} checks")
    sys.exit(1)
print(f"model self-check passed: {checks} checks")
