DICT_ENTRIES = 64
BLOCK_BYTES = 4096
BEAT_BYTES = 16
BLOCK_BEATS = BLOCK_BYTES // BEAT_BYTES
TUPLES = BLOCK_BYTES // 4
RAW_LIMIT_BYTES = 4032
HEADER_BYTES = 8
RUN_LIMIT = 64

FLAG_RAW = 0x01
FLAG_FRAME_ERROR = 0x02


# CRC-32C

def _crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ 0x82F63B78 if value & 1 else value >> 1
        table.append(value)
    return table


_CRC_TABLE = _crc_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ _CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


# BIT STRINGS

class BitWriter:
    def __init__(self):
        self.bits = []

    def write(self, value, width):
        for position in range(width - 1, -1, -1):
            self.bits.append((value >> position) & 1)

    def to_bytes(self):
        padded = self.bits + [0] * (-len(self.bits) % 8)
        return bytes(int("".join(map(str, padded[start:start + 8])), 2) for start in range(0, len(padded), 8))


class BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0

    def read(self, width):
        value = 0
        for _ in range(width):
            if self.position >= 8 * len(self.data):
                raise ValueError("code stream ends inside a code")
            byte = self.data[self.position // 8]
            value = (value << 1) | ((byte >> (7 - self.position % 8)) & 1)
            self.position += 1
        return value


# PHASED BINARY

def phased_parameters(valid):
    """Width k and threshold u of the location code over valid entries."""
    width = valid.bit_length() - 1
    return width, (1 << (width + 1)) - valid


def write_location(writer, location, valid):
    width, threshold = phased_parameters(valid)
    if location < threshold:
        writer.write(location, width)
    else:
        writer.write(location + threshold, width + 1)


def read_location(reader, valid):
    width, threshold = phased_parameters(valid)
    value = reader.read(width)
    if value >= threshold:
        value = 2 * value + reader.read(1) - threshold
    if value >= valid:
        raise ValueError(f"location {value} beyond {valid} valid entries")
    return value


# DICTIONARY

def search(dictionary, tuple_bytes):
    """Best (score, location) over the valid entries; score 0 is a miss."""
    best_score, best_location = 0, None
    for location, entry in enumerate(dictionary):
        if entry[:2] != tuple_bytes[:2]:
            continue
        if entry[2] != tuple_bytes[2]:
            score = 1
        elif entry[3] != tuple_bytes[3]:
            score = 2
        else:
            score = 3
        if score > best_score:
            best_score, best_location = score, location
    return best_score, best_location


def update(dictionary, tuple_bytes, location, dict_entries):
    """Move entries 0 to L-1 up by one and write the tuple at location 0."""
    if location is None:
        location = min(len(dictionary), dict_entries - 1)
    if location == len(dictionary):
        dictionary.append(None)
    dictionary[1:location + 1] = dictionary[0:location]
    dictionary[0] = tuple_bytes


# ENCODER

def compress(block, dict_entries=DICT_ENTRIES, trace=None):
    """Code stream of one block as (payload bytes, bit count).

    trace, when given, receives one (tuple index, kind, value, bits) entry for every code written,
    where kind is miss, full, three, two or run, and value is the location or the run count.
    """
    if len(block) != BLOCK_BYTES:
        raise ValueError("a block is 4,096 bytes")
    writer = BitWriter()
    dictionary = []
    run = 0

    def emit(index, kind, value, start):
        if trace is not None:
            trace.append((index, kind, value, len(writer.bits) - start))

    def flush_run(index):
        nonlocal run
        if run:
            start = len(writer.bits)
            writer.write(0b10, 2)
            writer.write(run - 1, 6)
            emit(index, "run", run, start)
            run = 0

    for index in range(TUPLES):
        tuple_bytes = bytes(block[4 * index:4 * index + 4])
        valid = len(dictionary)
        score, location = search(dictionary, tuple_bytes)

        if score == 3 and location == 0:
            run += 1
            if run == RUN_LIMIT:
                flush_run(index)
            continue

        flush_run(index)
        start = len(writer.bits)
        if score == 0:
            writer.write(0b01, 2)
            for byte in tuple_bytes:
                writer.write(byte, 8)
            emit(index, "miss", None, start)
        elif score == 3:
            writer.write(0b00, 2)
            write_location(writer, location, valid)
            emit(index, "full", location, start)
        elif score == 2:
            writer.write(0b110, 3)
            write_location(writer, location, valid)
            writer.write(tuple_bytes[3], 8)
            emit(index, "three", location, start)
        else:
            writer.write(0b111, 3)
            write_location(writer, location, valid)
            writer.write(tuple_bytes[2], 8)
            writer.write(tuple_bytes[3], 8)
            emit(index, "two", location, start)
        update(dictionary, tuple_bytes, location, dict_entries)

    flush_run(TUPLES)
    return writer.to_bytes(), len(writer.bits)


# DECODER

def decompress(payload, dict_entries=DICT_ENTRIES):
    """Block of 4,096 bytes from a code stream. Raises ValueError on a malformed stream."""
    reader = BitReader(payload)
    dictionary = []
    out = bytearray()
    while len(out) < BLOCK_BYTES:
        valid = len(dictionary)
        if reader.read(1) == 0:
            if reader.read(1) == 0:
                if valid < 2:
                    raise ValueError("full match with fewer than two entries")
                location = read_location(reader, valid)
                if location == 0:
                    raise ValueError("full match at location 0 outside a run")
                tuple_bytes = dictionary[location]
            else:
                tuple_bytes = bytes(reader.read(8) for _ in range(4))
                location = None
        else:
            if reader.read(1) == 0:
                count = reader.read(6) + 1
                if valid == 0:
                    raise ValueError("run before the first tuple")
                if len(out) + 4 * count > BLOCK_BYTES:
                    raise ValueError("run past the end of the block")
                out += dictionary[0] * count
                continue
            if valid == 0:
                raise ValueError("partial match in an empty dictionary")
            if reader.read(1) == 0:
                location = read_location(reader, valid)
                entry = dictionary[location]
                tuple_bytes = entry[:3] + bytes([reader.read(8)])
                if tuple_bytes[3] == entry[3]:
                    raise ValueError("three-byte match equal in byte 3")
            else:
                location = read_location(reader, valid)
                entry = dictionary[location]
                tuple_bytes = entry[:2] + bytes([reader.read(8), reader.read(8)])
                if tuple_bytes[2] == entry[2]:
                    raise ValueError("two-byte match equal in byte 2")
        out += tuple_bytes
        update(dictionary, tuple_bytes, location, dict_entries)

    padding = 8 * len(payload) - reader.position
    if padding >= 8:
        raise ValueError(f"{padding} bits left after the last tuple")
    if padding and reader.read(padding) != 0:
        raise ValueError("padding bits are not zero")
    return bytes(out)


# BLOCKS AND HEADERS

def header(length, raw, frame_error, crc):
    flags = (FLAG_RAW if raw else 0) | (FLAG_FRAME_ERROR if frame_error else 0)
    return bytes([length & 0xFF, length >> 8, flags, 0]) + crc.to_bytes(4, "little")


def encode_block(block, frame_error=False, dict_entries=DICT_ENTRIES):
    """Header and payload of one block as it leaves the engine."""
    payload, _ = compress(block, dict_entries)
    raw = len(payload) > RAW_LIMIT_BYTES
    if raw:
        payload = bytes(block)
    return header(len(payload), raw, frame_error, crc32c(block)) + payload


def parse_header(data):
    length = data[0] | data[1] << 8
    flags = data[2]
    return {"length": length, "raw": bool(flags & FLAG_RAW), "frame_error": bool(flags & FLAG_FRAME_ERROR),
            "flags": flags, "reserved": data[3], "crc": int.from_bytes(data[4:8], "little")}


# FRAMING

def frame_packets(beats):
    """Blocks and framing flags from a list of (16-byte data, last) input beats.

    A short packet is padded with zero beats, and a long one is cut after beat 256 and dropped up to
    its last beat. A packet still open at the end of the list gives no block.
    """
    blocks = []
    current = bytearray()
    dropping = False
    for data, last in beats:
        if len(data) != BEAT_BYTES:
            raise ValueError("an input beat is 16 bytes")
        if dropping:
            dropping = not last
            continue
        current += data
        if len(current) == BLOCK_BYTES:
            blocks.append((bytes(current), not last))
            dropping = not last
            current = bytearray()
        elif last:
            blocks.append((bytes(current) + bytes(BLOCK_BYTES - len(current)), True))
            current = bytearray()
    return blocks


def block_beats(block, last_at=BLOCK_BEATS):
    """Input beats of a block, with TLAST on beat last_at (1-based); extra beats repeat zero data."""
    beats = []
    for index in range(max(last_at, 1)):
        data = bytes(block[16 * index:16 * index + 16]) if index < BLOCK_BEATS else bytes(16)
        beats.append((data, index == last_at - 1))
    return beats


# OUTPUT STREAM

def output_stream(blocks, dict_entries=DICT_ENTRIES):
    """Bytes of the output stream for (block, frame error) pairs, packed back to back."""
    return b"".join(encode_block(block, frame_error, dict_entries) for block, frame_error in blocks)


def split_stream(stream):
    """Headers and payloads of an output byte stream."""
    position, found = 0, []
    while position < len(stream):
        fields = parse_header(stream[position:position + HEADER_BYTES])
        start = position + HEADER_BYTES
        found.append((fields, stream[start:start + fields["length"]]))
        position = start + fields["length"]
    if position != len(stream):
        raise ValueError("stream ends inside a block")
    return found
