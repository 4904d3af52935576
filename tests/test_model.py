# =============================================================================
# test_model.py  Checks of the reference model against hand-worked cases
# =============================================================================

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import kvg_model as model


# -----------------------------------------------------------------------------
# Conversion
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("element, scale, expected", [
    (0x38, 127, 0x3F80),   # 1.0 times 1
    (0xC4, 130, 0xC1C0),   # -3.0 times 8 is -24.0
    (0x03, 127, 0x3BC0),   # subnormal 3 * 2^-9
    (0x01, 127, 0x3B00),   # subnormal 2^-9
    (0x05, 127, 0x3C20),   # subnormal 5 * 2^-9 is 1.25 * 2^-7
    (0x7F, 127, 0x7FC0),   # NaN element
    (0xFF, 3,   0xFFC0),   # negative NaN element
    (0x00, 255, 0x7FC0),   # NaN scale comes before zero
    (0x80, 255, 0xFFC0),
    (0x80, 127, 0x8000),   # negative zero
    (0x7E, 254, 0x7F80),   # 448 * 2^127 overflows
    (0xFE, 200, 0xE860),   # -448 * 2^73 is -1.75 * 2^81
    (0xFE, 250, 0xFF80),   # -448 * 2^123 overflows to negative infinity
    (0x08, 0,   0x0000),   # 2^-6 * 2^-127 underflows
    (0x88, 0,   0x8000),
    (0x38, 1,   0x0080),   # smallest normal result
    (0x38, 254, 0x7F00),
    (0x40, 254, 0x7F80),   # biased exponent 255
    (0x01, 9,   0x0000),   # subnormal element, biased exponent 0
    (0x01, 10,  0x0080),
])
def test_hand_worked(element, scale, expected):
    assert model.convert(element, scale) == expected


def test_every_normal_result_is_exact():
    for scale in range(255):
        for element in range(256):
            code   = model.convert(element, scale)
            value  = model.e4m3_value(element)
            result = model.bf16_value(code)
            if value is None:
                assert result is None
                continue
            product  = value * 2.0 ** (scale - 127)
            exponent = (code >> 7) & 0xFF
            if 0 < exponent < 255:
                assert result == product
            elif exponent == 255:
                assert abs(product) >= 2.0 ** 128
            else:
                assert abs(product) < 2.0 ** -126
                assert code & 0x7FFF == 0


def test_vector_file_matches_model():
    path  = pathlib.Path(__file__).resolve().parent / "cases" / "convert_vectors.hex"
    codes = [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]
    assert len(codes) == 65536
    for index in range(0, 65536, 97):
        assert codes[index] == model.convert(index & 0xFF, index >> 8)


def test_partial_rows_file_matches_model():
    import gen_vectors
    job   = gen_vectors.partial_job()
    path  = pathlib.Path(__file__).resolve().parent / "cases" / "partial_rows.hex"
    words = [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]
    expected = [model.pack_lanes(row)
                for kind in (model.KEY, model.VALUE)
                for index in range(job.tiles)
                for slice_index in range(model.SLICES)
                for row in model.tile_rows(job, kind, index, slice_index)]
    assert job.tokens == 40 and job.tiles == 3
    assert words == expected


# -----------------------------------------------------------------------------
# Memory contents
# -----------------------------------------------------------------------------

def test_memory_is_a_function_of_the_address():
    assert model.memory_line(0x1234_5678_40) == model.memory_line(0x1234_5678_40)
    assert model.memory_line(0x40) != model.memory_line(0x80)
    assert model.mix32(0) == 0


# -----------------------------------------------------------------------------
# Tile rows
# -----------------------------------------------------------------------------

def constant_lines(address):
    # Every data byte is 1.0 and the scale of dimension d is 2^d, so the
    # position of each element is visible in its result.
    line = (address >> 6) % 4096
    if line % 66 in (model.KEY_SCALE_LINE, model.VALUE_SCALE_LINE):
        return bytes(127 + d % 64 for d in range(64))
    return bytes([0x38] * 64)


def test_value_rows_of_a_partial_tile():
    job  = model.Job(40, 0x80_0000_0000, 0, 66 * 64, [0, 1])
    rows = model.tile_rows(job, model.VALUE, 2, 1, constant_lines)
    for row in range(16):
        for lane in range(16):
            expected = 0 if 32 + row >= 40 else 0x3F80 + ((16 + lane) << 7)
            assert rows[row][lane] == expected


def test_key_rows_are_transposed():
    job  = model.Job(40, 0x80_0000_0000, 0, 66 * 64, [0, 1])
    rows = model.tile_rows(job, model.KEY, 2, 3, constant_lines)
    for row in range(16):
        for lane in range(16):
            expected = 0 if 32 + lane >= 40 else 0x3F80 + ((48 + row) << 7)
            assert rows[row][lane] == expected


def test_full_tile_has_no_zero_from_the_token_count():
    job  = model.Job(40, 0x80_0000_0000, 0, 66 * 64, [0, 1])
    rows = model.tile_rows(job, model.KEY, 1, 0, constant_lines)
    assert all(code != 0 for row in rows for code in row)


def test_page_base_wraps_at_forty_bits():
    job = model.Job(32, 0, 0xFF_FFFF_F000, 0x1100, [1])
    assert job.page_base(0) == 0x100
    assert job.line_address(0, 65) == 0x100 + 65 * 64


# -----------------------------------------------------------------------------
# Skew
# -----------------------------------------------------------------------------

def test_single_tile_skew():
    rows      = [[16 * row + lane + 1 for lane in range(16)] for row in range(16)]
    transfers = model.skew(model.tile_slots(rows, model.KEY))
    assert len(transfers) == 31
    assert [t["first"] for t in transfers] == [1] + [0] * 30
    assert all(t["valid"] for t in transfers)
    assert transfers[0]["lanes"] == [1] + [0] * 15
    assert transfers[15]["lanes"] == [16 * (15 - lane) + lane + 1 for lane in range(16)]
    assert transfers[30]["lanes"] == [0] * 15 + [16 * 15 + 15 + 1]


def test_empty_slot_between_tiles():
    rows_a = [[0x1000 + 16 * row + lane for lane in range(16)] for row in range(16)]
    rows_b = [[0x2000 + 16 * row + lane for lane in range(16)] for row in range(16)]
    slots  = (model.tile_slots(rows_a, model.VALUE) + [model.Slot()]
              + model.tile_slots(rows_b, model.KEY, error=1))
    transfers = model.skew(slots)
    assert transfers[16]["first"] == 0 and transfers[16]["lanes"][0] == 0
    assert transfers[16]["lanes"][1] == rows_a[15][1]
    assert transfers[17]["first"] == 1
    assert transfers[17]["kind"] == model.KEY and transfers[17]["error"] == 1
    assert transfers[17]["lanes"][0] == rows_b[0][0]
    assert transfers[17]["lanes"][1] == 0
    assert transfers[17]["lanes"][2] == rows_a[15][2]
    assert all(t["valid"] for t in transfers)


def test_valid_falls_after_lane_fifteen():
    slots     = model.tile_slots(model.zero_rows(), model.VALUE) + [model.Slot()] * 16
    transfers = model.skew(slots)
    assert [t["valid"] for t in transfers[:31]] == [1] * 31
    assert not any(t["valid"] for t in transfers[31:])


# -----------------------------------------------------------------------------
# Tile order
# -----------------------------------------------------------------------------

def test_requests_in_order_are_served():
    order = model.TileOrder()
    assert order.take(model.KEY, 0) == model.HOLD
    order.start(3)
    for index in range(3):
        assert order.take(model.KEY, index) == model.SERVE
        assert order.take(model.VALUE, index) == model.SERVE
    assert not order.running
    assert order.take(model.KEY, 0) == model.HOLD


def test_refused_requests_leave_the_index():
    order = model.TileOrder()
    order.start(12)
    assert order.take(model.KEY, 1) == model.REFUSE
    assert order.take(model.KEY, 0) == model.SERVE
    assert order.take(model.KEY, 0) == model.REFUSE
    assert order.take(model.KEY, 12) == model.REFUSE
    assert order.take(model.VALUE, 12) == model.REFUSE
    assert order.next == [1, 0]


def test_lead_rule():
    order = model.TileOrder()
    order.start(20)
    for index in range(8):
        assert order.take(model.KEY, index) == model.SERVE
    assert order.take(model.KEY, 8) == model.REFUSE
    assert order.take(model.VALUE, 0) == model.SERVE
    assert order.take(model.KEY, 8) == model.REFUSE
    assert order.take(model.VALUE, 1) == model.SERVE
    assert order.take(model.KEY, 8) == model.SERVE
    for index in range(2, 16):
        assert order.take(model.VALUE, index) == model.SERVE
    assert order.take(model.VALUE, 16) == model.REFUSE


# -----------------------------------------------------------------------------
# Queue-empty count
# -----------------------------------------------------------------------------

def test_queue_empty_count_start_and_gaps():
    # start accepted at edge 100, first line at 140, then a page of
    # lines 140 to 172, a wait, and the next page from 200
    reads = [(120, True)] + [(140 + line, False) for line in range(33)]
    reads += [(200 + line, False) for line in range(33)]
    assert model.queue_empty_count(100, reads) == (34 + 24, 34 + 24)


def test_queue_empty_count_block_table_read_ahead_of_a_line():
    reads = [(120, True), (139, True), (140, False), (141, False), (150, False)]
    assert model.queue_empty_count(100, reads) == (34 - 1 + 5, 34 + 5)


def test_queue_empty_count_short_gaps_count_nothing():
    reads = [(20, False), (21, False), (23, False), (25, False)]
    assert model.queue_empty_count(10, reads) == (4, 4)


def test_queue_empty_count_slow_table_line():
    # a block-table read of 1,500 cycles leaves each later line waiting
    # for the part that the refill does not hide, as the bench counts
    assert model.hidden_block_table_cycles() == 582
    assert 1500 - model.hidden_block_table_cycles() == 918
