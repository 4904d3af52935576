# =============================================================================
# kvg_model.py  Reference model of the Cooma-KVG operand streams
# =============================================================================

import math

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

LINE_BYTES       = 64
TOKENS_PER_PAGE  = 32
LINES_PER_PAGE   = 66
KEY_SCALE_LINE   = 64
VALUE_SCALE_LINE = 65
TILE_TOKENS      = 16
LANES            = 16
SLICES           = 4
LEAD_PAGES       = 4
ADDRESS_MASK     = (1 << 40) - 1
WORD_MASK        = 0xFFFFFFFF

KEY   = 0
VALUE = 1

BF16_NAN      = 0x7FC0
BF16_INFINITY = 0x7F80


# -----------------------------------------------------------------------------
# Conversion
# -----------------------------------------------------------------------------

def convert(element, scale):
    """BF16 code of an E4M3 element times an E8M0 scale."""
    sign     = (element >> 7) & 1
    exponent = (element >> 3) & 0xF
    mantissa = element & 0x7
    sign_bit = sign << 15

    if scale == 255 or (exponent == 15 and mantissa == 7):
        return sign_bit | BF16_NAN
    if exponent == 0 and mantissa == 0:
        return sign_bit

    if exponent > 0:
        biased   = scale + exponent - 7
        fraction = mantissa << 4
    else:
        # Subnormal element: the leading one of m sets the exponent and
        # the bits below it become the top of the BF16 fraction.
        lead     = mantissa.bit_length() - 1
        biased   = scale + lead - 9
        fraction = ((mantissa & ((1 << lead) - 1)) << (7 - lead)) & 0x7F

    if biased >= 255:
        return sign_bit | BF16_INFINITY
    if biased <= 0:
        return sign_bit
    return sign_bit | (biased << 7) | fraction


def e4m3_value(element):
    """Real value of an E4M3 code, None for NaN."""
    sign     = -1.0 if element & 0x80 else 1.0
    exponent = (element >> 3) & 0xF
    mantissa = element & 0x7
    if exponent == 15 and mantissa == 7:
        return None
    if exponent == 0:
        return sign * mantissa * 2.0 ** -9
    return sign * (1.0 + mantissa / 8.0) * 2.0 ** (exponent - 7)


def bf16_value(code):
    """Real value of a BF16 code, None for NaN."""
    sign     = -1.0 if code & 0x8000 else 1.0
    exponent = (code >> 7) & 0xFF
    fraction = code & 0x7F
    if exponent == 255:
        return None if fraction else sign * math.inf
    if exponent == 0:
        return sign * fraction * 2.0 ** -133
    return sign * (1.0 + fraction / 128.0) * 2.0 ** (exponent - 127)


# -----------------------------------------------------------------------------
# Memory contents
# -----------------------------------------------------------------------------

def mix32(value):
    value &= WORD_MASK
    value ^= value >> 16
    value = (value * 0x7FEB352D) & WORD_MASK
    value ^= value >> 15
    value = (value * 0x846CA68B) & WORD_MASK
    value ^= value >> 16
    return value


def memory_word(address):
    """Word that the testbench fabric returns at a byte address outside
    every block table."""
    word_index = (address & ADDRESS_MASK) >> 2
    return mix32((word_index & WORD_MASK) ^ mix32((word_index >> 32) ^ 0x4B564701))


def memory_byte(address):
    return (memory_word(address) >> (8 * (address & 3))) & 0xFF


def memory_line(address):
    base = address & ADDRESS_MASK & ~(LINE_BYTES - 1)
    return bytes(memory_byte(base + offset) for offset in range(LINE_BYTES))


# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

class Job:
    def __init__(self, tokens, bt_base, kv_base, page_stride, page_numbers):
        self.tokens       = tokens
        self.bt_base      = bt_base
        self.kv_base      = kv_base
        self.page_stride  = page_stride
        self.page_numbers = list(page_numbers)
        if len(self.page_numbers) < self.pages:
            raise ValueError("block table shorter than the job")

    @property
    def pages(self):
        return -(-self.tokens // TOKENS_PER_PAGE)

    @property
    def tiles(self):
        return -(-self.tokens // TILE_TOKENS)

    def page_base(self, page):
        return (self.kv_base + self.page_numbers[page] * self.page_stride) & ADDRESS_MASK

    def line_address(self, page, line):
        return (self.page_base(page) + LINE_BYTES * line) & ADDRESS_MASK

    def block_table_lines(self):
        return [(self.bt_base + LINE_BYTES * line) & ADDRESS_MASK
                for line in range(-(-self.pages // 16))]


# -----------------------------------------------------------------------------
# Tile rows
# -----------------------------------------------------------------------------

def zero_rows():
    return [[0] * LANES for _ in range(TILE_TOKENS)]


def tile_rows(job, kind, index, slice_index, read_line=memory_line):
    """The 16 rows of 16 BF16 codes that slice slice_index sends for tile
    index of kind (KEY or VALUE), before the skew."""
    page  = index // 2
    first = TILE_TOKENS * index
    scale_line = read_line(job.line_address(page, KEY_SCALE_LINE if kind == KEY else VALUE_SCALE_LINE))

    rows = zero_rows()
    for row in range(TILE_TOKENS):
        for lane in range(LANES):
            if kind == VALUE:
                token     = first + row
                dimension = 16 * slice_index + lane
            else:
                token     = first + lane
                dimension = 16 * slice_index + row
            if token >= job.tokens:
                continue
            line_index = token % TOKENS_PER_PAGE + (32 if kind == VALUE else 0)
            data_line  = read_line(job.line_address(page, line_index))
            rows[row][lane] = convert(data_line[dimension], scale_line[dimension])
    return rows


# -----------------------------------------------------------------------------
# Skew
# -----------------------------------------------------------------------------

class Slot:
    """One row slot of a bus: a row of a tile, or empty when rows is None."""

    def __init__(self, rows=None, row=0, kind=0, error=0):
        self.rows  = rows
        self.row   = row
        self.kind  = kind
        self.error = error

    @property
    def empty(self):
        return self.rows is None


def tile_slots(rows, kind, error=0):
    return [Slot(rows, row, kind, error) for row in range(TILE_TOKENS)]


def skew(slots):
    """Transfers that carry a sequence of row slots. Each is a dict with
    the 16 lane codes, valid, first, kind and error. The sequence ends
    when lane 15 has carried the last slot."""
    transfers = []
    for transfer in range(len(slots) + LANES - 1):
        lanes = []
        for lane in range(LANES):
            position = transfer - lane
            if 0 <= position < len(slots) and not slots[position].empty:
                slot = slots[position]
                lanes.append(slot.rows[slot.row][lane])
            else:
                lanes.append(0)
        present = [0 <= transfer - lane < len(slots) and not slots[transfer - lane].empty
                   for lane in range(LANES)]
        head  = slots[transfer] if transfer < len(slots) else Slot()
        first = int(not head.empty and head.row == 0)
        transfers.append({
            "lanes": lanes,
            "valid": int(any(present)),
            "first": first,
            "kind":  head.kind if first else 0,
            "error": head.error if first else 0,
        })
    return transfers


def pack_lanes(lanes):
    """256-bit bus word with lane i in bits 16i + 15 to 16i."""
    word = 0
    for lane, code in enumerate(lanes):
        word |= (code & 0xFFFF) << (16 * lane)
    return word


# -----------------------------------------------------------------------------
# Tile order
# -----------------------------------------------------------------------------

SERVE  = "serve"
REFUSE = "refuse"
HOLD   = "hold"


class TileOrder:
    """The next-tile counters of a job and the decision on each request."""

    def __init__(self, tiles=0, running=False):
        self.tiles   = tiles
        self.running = running
        self.next    = [0, 0]

    def start(self, tiles):
        self.tiles   = tiles
        self.running = True
        self.next    = [0, 0]

    def lead_allows(self, kind, index):
        other = self.next[1 - kind]
        if other >= self.tiles:
            return True
        return index // 2 < other // 2 + LEAD_PAGES

    def decide(self, kind, index):
        if not self.running:
            return HOLD
        if index == self.next[kind] and index < self.tiles and self.lead_allows(kind, index):
            return SERVE
        return REFUSE

    def take(self, kind, index):
        """Decide and apply one request; a served tile advances its kind."""
        outcome = self.decide(kind, index)
        if outcome == SERVE:
            self.next[kind] += 1
            if self.next[KEY] >= self.tiles and self.next[VALUE] >= self.tiles:
                self.running = False
        return outcome


# -----------------------------------------------------------------------------
# Queue-empty count
# -----------------------------------------------------------------------------

START_TO_FIRST_LINE = 6      # walker takes the job at E + 2, first line at p + 5
WAIT_TO_LINE        = 4      # issuer without a page from a, next line at p + 5
BEAT_TO_PAGE        = 39     # block-table beat to its line's first page
PAGE_INTERVAL       = 29     # walker, from one page of a line to the next
BLOCK_TABLE_ENTRIES = 16
ISSUE_CYCLES        = LINES_PER_PAGE


def queue_empty_count(start_edge, reads):
    """Bounds of QUEUE_EMPTY_COUNT from the AR channel of one job.

    reads lists (cycle, is_block_table) in the order the addresses first
    appear. A block-table read one cycle ahead of a wait's last line may
    have pushed that line back by one cycle, which makes the count one
    less; the result is the pair (least, most).
    """
    block_cycles = {cycle for cycle, is_block_table in reads if is_block_table}
    lines = [cycle for cycle, is_block_table in reads if not is_block_table]
    if not lines:
        return (0, 0)

    least = most = 0
    intervals = [(lines[0], lines[0] - start_edge - START_TO_FIRST_LINE)]
    for earlier, later in zip(lines, lines[1:]):
        intervals.append((later, max(0, later - earlier - WAIT_TO_LINE)))
    for end, cycles in intervals:
        most += cycles
        if end - 1 in block_cycles:
            cycles = max(0, cycles - 1)
        least += cycles
    return (least, most)


def hidden_block_table_cycles():
    """Longest block-table read that the walker's refill hides."""
    issued = (BLOCK_TABLE_ENTRIES - 1) * PAGE_INTERVAL
    return BLOCK_TABLE_ENTRIES * ISSUE_CYCLES - issued - BEAT_TO_PAGE
