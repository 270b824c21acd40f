"""Reference model of the longridge-dptx line format."""

from collections import namedtuple

LANES = 4
BEAT_BITS = 120
SEGMENT_BEATS = 128
BLOCK_BITS = 128
ROW_BITS = LANES * BLOCK_BITS
SEGMENT_ROWS = SEGMENT_BEATS * BEAT_BITS // ROW_BITS
BLOCK_WORDS = BLOCK_BITS // 16
GROUP_BLOCKS = 4
GROUP_WORDS = 1 + GROUP_BLOCKS * BLOCK_WORDS
FEC_WORDS = 198
FEC_DATA_WORDS = 194
PARITY_SYMBOLS = FEC_WORDS - FEC_DATA_WORDS

HEADER_DATA = 0x3
HEADER_CONTROL = 0xC
HEADER_IDLE = 0xF

TYPE_FILL = 0x00
TYPE_FRAME_START = 0x01
TYPE_SU_HEADER = 0x02
TYPE_FRAME_END = 0x03

FLAG_SENDALL = 0x01
FLAG_REFRESH = 0x02
FLAG_OVERSIZE = 0x04

SCRAMBLER_SEEDS = (0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB)

CRC_POLY = 0x1021
CRC_INIT = 0xFFFF

FIELD_POLY = 0x11D

BLOCK_MASK = (1 << BLOCK_BITS) - 1
BEAT_MASK = (1 << BEAT_BITS) - 1

# A block row: one sync header for all four lanes and one payload per lane
Row = namedtuple("Row", "header lanes")


# Parts and their signature stores

Part = namedtuple("Part", "name signatures lane_bits id_value")
StoreLocation = namedtuple("StoreLocation", "sram row lane")

PARTS = {
    "longridge_dptx": Part("longridge_dptx", 8192, 3, 0x44505458),
    "longridge_dptx_uhd": Part("longridge_dptx_uhd", 16384, 4, 0x44505455),
}
BASE_PART = "longridge_dptx"
SIGNATURES = PARTS[BASE_PART].signatures

STORE_SRAMS = 4
STORE_ROWS = 256
SEGMENT_INDEX_MAX = 0xFFFF


def store_location(segment, part=BASE_PART):
    """SRAM, row and lane of a segment's signature, or None for an oversize segment.
    The signature is bits 16*lane+15:16*lane of the row."""
    if not 0 <= segment <= SEGMENT_INDEX_MAX:
        raise ValueError("segment index must be 0 to 65535")
    store = PARTS[part]
    if segment >= store.signatures:
        return None
    lane = segment & ((1 << store.lane_bits) - 1)
    row = (segment >> store.lane_bits) & (STORE_ROWS - 1)
    sram = segment >> (store.lane_bits + 8)
    return StoreLocation(sram, row, lane)


# CRC-16

def crc16_update(crc, value, bits):
    for i in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> i)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc16_beats(beats):
    crc = CRC_INIT
    for beat in beats:
        crc = crc16_update(crc, beat, BEAT_BITS)
    return crc


def crc16_bytes(data):
    crc = CRC_INIT
    for byte in data:
        crc = crc16_update(crc, byte, 8)
    return crc


# GF(2^8) and RS(198,194)

def _field_tables():
    exp = [0] * 512
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= FIELD_POLY
    for power in range(255, 512):
        exp[power] = exp[power - 255]
    return exp, log


GF_EXP, GF_LOG = _field_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_pow(power):
    return GF_EXP[power % 255]


def rs_generator():
    # coefficients highest degree first, (x + 1)(x + a)(x + a^2)(x + a^3)
    poly = [1]
    for root in range(PARITY_SYMBOLS):
        factor = gf_pow(root)
        product = poly + [0]
        for i in range(1, len(product)):
            product[i] ^= gf_mul(poly[i - 1], factor)
        poly = product
    return poly


RS_GENERATOR = rs_generator()


def rs_parity(data):
    if len(data) != FEC_DATA_WORDS:
        raise ValueError("RS data must be 194 symbols")
    remainder = [0] * PARITY_SYMBOLS
    for symbol in data:
        feedback = symbol ^ remainder[0]
        for i in range(PARITY_SYMBOLS - 1):
            remainder[i] = remainder[i + 1] ^ gf_mul(feedback, RS_GENERATOR[i + 1])
        remainder[-1] = gf_mul(feedback, RS_GENERATOR[-1])
    return remainder


def rs_syndromes(codeword):
    if len(codeword) != FEC_WORDS:
        raise ValueError("RS codeword must be 198 symbols")
    syndromes = []
    for root in range(PARITY_SYMBOLS):
        total = 0
        for position, symbol in enumerate(codeword):
            degree = FEC_WORDS - 1 - position
            total ^= gf_mul(symbol, gf_pow(root * degree))
        syndromes.append(total)
    return syndromes


# Scrambler

class Scrambler:
    def __init__(self, seed):
        self.state = seed & 0x7FFFFF

    def keystream(self, bits=BLOCK_BITS):
        mask = 0
        state = self.state
        for i in range(bits):
            mask |= ((state >> 22) & 1) << i
            feedback = ((state >> 22) ^ (state >> 20) ^ (state >> 17)
                        ^ (state >> 14) ^ (state >> 6) ^ (state >> 1)) & 1
            state = ((state << 1) & 0x7FFFFF) | feedback
        self.state = state
        return mask

    def scramble(self, payload):
        return payload ^ self.keystream()


def lane_scramblers():
    return [Scrambler(seed) for seed in SCRAMBLER_SEEDS]


# Block rows

def data_row(value):
    lanes = tuple((value >> (BLOCK_BITS * lane)) & BLOCK_MASK for lane in range(LANES))
    return Row(HEADER_DATA, lanes)


def control_row(payload):
    return Row(HEADER_CONTROL, (payload & BLOCK_MASK,) * LANES)


def idle_row():
    return Row(HEADER_IDLE, (0,) * LANES)


def fill_row():
    return control_row(TYPE_FILL)


def frame_start_row(frame):
    return control_row(TYPE_FRAME_START | (frame & 0xFFFF) << 16)


def su_header_row(frame, segment, crc, beats, flags=0):
    if not 1 <= beats <= SEGMENT_BEATS:
        raise ValueError("beat count must be 1 to 128")
    payload = (TYPE_SU_HEADER
               | (flags & 0xFF) << 8
               | (frame & 0xFFFF) << 16
               | (segment & 0xFFFF) << 32
               | (crc & 0xFFFF) << 48
               | beats << 64)
    return control_row(payload)


def frame_end_row(frame, segments):
    return control_row(TYPE_FRAME_END | (frame & 0xFFFF) << 16 | (segments & 0xFFFF) << 32)


def row_value(row):
    value = 0
    for lane, payload in enumerate(row.lanes):
        value |= payload << (BLOCK_BITS * lane)
    return value


# Packer

def pack_segment(beats):
    if not 1 <= len(beats) <= SEGMENT_BEATS:
        raise ValueError("a segment holds 1 to 128 beats")
    stream = 0
    for index, beat in enumerate(beats):
        stream |= (beat & BEAT_MASK) << (BEAT_BITS * index)
    row_mask = (1 << ROW_BITS) - 1
    return [data_row((stream >> (ROW_BITS * index)) & row_mask) for index in range(SEGMENT_ROWS)]


def unpack_segment(rows, beats=SEGMENT_BEATS):
    stream = 0
    for index, row in enumerate(rows):
        stream |= row_value(row) << (ROW_BITS * index)
    return [(stream >> (BEAT_BITS * index)) & BEAT_MASK for index in range(beats)]


def segment_rows(frame, segment, beats, flags=0):
    header = su_header_row(frame, segment, crc16_beats(beats), len(beats), flags)
    return [header] + pack_segment(beats)


# Line words

def _check_groups(rows):
    if len(rows) % GROUP_BLOCKS:
        raise ValueError("rows must fill whole groups of four")
    for start in range(0, len(rows), GROUP_BLOCKS):
        group = rows[start:start + GROUP_BLOCKS]
        idle = [row.header == HEADER_IDLE for row in group]
        if any(idle) and not all(idle):
            raise ValueError("an idle group has four idle blocks")


def data_words(rows):
    """Group words of each lane, before parity, with every non-idle payload scrambled."""
    _check_groups(rows)
    scramblers = lane_scramblers()
    words = [[] for _ in range(LANES)]
    for start in range(0, len(rows), GROUP_BLOCKS):
        group = rows[start:start + GROUP_BLOCKS]
        for lane in range(LANES):
            header_word = 0
            payload_words = []
            for block, row in enumerate(group):
                header_word |= row.header << (4 * block)
                payload = row.lanes[lane]
                if row.header != HEADER_IDLE:
                    payload = scramblers[lane].scramble(payload)
                payload_words += [(payload >> (16 * j)) & 0xFFFF for j in range(BLOCK_WORDS)]
            words[lane] += [header_word] + payload_words
    return words


def add_parity(words):
    """Insert four parity words after every 194 data words. A partial last frame gets none."""
    line = []
    for start in range(0, len(words), FEC_DATA_WORDS):
        frame = words[start:start + FEC_DATA_WORDS]
        line += frame
        if len(frame) == FEC_DATA_WORDS:
            parity_a = rs_parity([word & 0xFF for word in frame])
            parity_b = rs_parity([word >> 8 for word in frame])
            line += [a | b << 8 for a, b in zip(parity_a, parity_b)]
    return line


def line_words(rows):
    """Lane words from link start, one list per lane, as the pacing FIFO and encoder send them."""
    return [add_parity(words) for words in data_words(rows)]


def phy_words(rows):
    """phy_tx_data values, lane n in bits 32n+31:32n, earlier lane word in the low half.
    An unpaired last lane word is left out."""
    lanes = line_words(rows)
    count = len(lanes[0]) // 2
    stream = []
    for index in range(count):
        value = 0
        for lane in range(LANES):
            even = lanes[lane][2 * index]
            odd = lanes[lane][2 * index + 1]
            value |= (odd << 16 | even) << (32 * lane)
        stream.append(value)
    return stream


# Decoder, for checks

def split_phy_words(stream):
    lanes = [[] for _ in range(LANES)]
    for value in stream:
        for lane in range(LANES):
            word = (value >> (32 * lane)) & 0xFFFFFFFF
            lanes[lane] += [word & 0xFFFF, word >> 16]
    return lanes


def decode_line(lanes):
    """Rows back from lane words; raises on bad parity, headers that differ by lane or a bad idle."""
    data = []
    for lane, words in enumerate(lanes):
        kept = []
        for start in range(0, len(words), FEC_WORDS):
            frame = words[start:start + FEC_WORDS]
            if len(frame) == FEC_WORDS:
                for shift in (0, 8):
                    codeword = [(word >> shift) & 0xFF for word in frame]
                    if any(rs_syndromes(codeword)):
                        raise ValueError("lane %d: parity error in FEC frame %d" % (lane, start // FEC_WORDS))
                kept += frame[:FEC_DATA_WORDS]
            else:
                kept += frame
        data.append(kept)
    scramblers = lane_scramblers()
    rows = []
    groups = len(data[0]) // GROUP_WORDS
    for group in range(groups):
        base = group * GROUP_WORDS
        headers = [data[lane][base] for lane in range(LANES)]
        if len(set(headers)) != 1:
            raise ValueError("group %d: headers differ between lanes" % group)
        for block in range(GROUP_BLOCKS):
            header = (headers[0] >> (4 * block)) & 0xF
            lanes_payload = []
            for lane in range(LANES):
                first = base + 1 + block * BLOCK_WORDS
                payload = 0
                for j in range(BLOCK_WORDS):
                    payload |= data[lane][first + j] << (16 * j)
                if header == HEADER_IDLE:
                    if payload:
                        raise ValueError("group %d: idle block with a payload" % group)
                else:
                    payload = scramblers[lane].scramble(payload)
                lanes_payload.append(payload)
            rows.append(Row(header, tuple(lanes_payload)))
    return rows


# error flags and interrupt, one step per hclk cycle
ERR_PHY_LOST = 4
ERR_BITS = 5


class ErrorFlags:
    """ERR, IRQ_EN and irq as a read at each hclk edge sees them."""

    def __init__(self):
        self.err = 0
        self.irq_en = 0
        self.irq = 0
        self.status_last = 0

    def step(self, status, events=0, clear=0, irq_en=None):
        """Advances one cycle. status is STATUS as read in this cycle,
        events the ERR bits 3:0 set in it, clear the W1C mask written in it,
        irq_en a new IRQ_EN value written in it. Returns ERR and irq as they
        are in this cycle."""
        shown = (self.err, self.irq)
        phy = status & 0x1F
        line = (status >> 7) & 1
        fell = self.status_last & ~phy & 0x1F
        sets = events & 0xF
        if line and fell:
            sets |= 1 << ERR_PHY_LOST
        mask = (1 << ERR_BITS) - 1
        self.irq = int(bool(self.err & self.irq_en))
        self.err = ((self.err & ~clear) | sets) & mask
        if irq_en is not None:
            self.irq_en = irq_en & mask
        self.status_last = phy
        return shown
