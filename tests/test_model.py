# =============================================================================
# test_model.py
# Tests of the reference model and generated cases
# =============================================================================

import filecmp
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import sce_model as model

CASES     = ROOT / "tests" / "cases"
GENERATOR = ROOT / "tests" / "gen_cases.py"
LAST      = 1 << 31
ESCAPE    = 0xFF

# Classes 1, 2, 3-4 and 5-8 under one leading byte
CLASS_TABLE = {
    b"a":        0x01,
    b"ab":       0x02,
    b"abcd":     0x03,
    b"abcdefgh": 0x04,
    b"c":        0x05,
}

LONG_A = b"ABCDEFGH"
LONG_Q = b"QRSTUVWX"


# -----------------------------------------------------------------------------
# Encoding rule
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("text, codes", [
    (b"abcdefgh", [0x04]),
    (b"abcdefgX", [0x03, ESCAPE, 0x65, ESCAPE, 0x66, ESCAPE, 0x67, ESCAPE, 0x58]),
    (b"abc",      [0x02, 0x05]),
    (b"aab",      [0x01, 0x02]),
    (b"abcdabcd", [0x03, 0x03]),
    (b"b",        [ESCAPE, 0x62]),
    (b"\xff\x00", [ESCAPE, 0xFF, ESCAPE, 0x00]),
    (b"",         []),
])
def test_greedy_longest_match(text, codes):
    table = model.Table(CLASS_TABLE)
    assert list(model.encode_string(table, text)) == codes


def test_match_stops_at_string_end():
    table = model.Table(CLASS_TABLE)
    codes, lengths = model.encode_column(table, [b"abcdefg", b"h"])
    assert list(codes) == [0x03, ESCAPE, 0x65, ESCAPE, 0x66, ESCAPE, 0x67, ESCAPE, 0x68]
    assert lengths == [7, 2]


def test_decode_inverts_encode():
    table = model.Table(CLASS_TABLE)
    for text in (b"abcdefghabcab", b"", b"\xff\xffc", bytes(range(256))):
        assert model.decode(table, model.encode_string(table, text)) == text


# -----------------------------------------------------------------------------
# Table rows
# -----------------------------------------------------------------------------
def test_row_fields():
    # field values typed from the row format, leading byte "a"
    one   = 0x101
    two   = (1 << 16) | (0x02 << 8) | 0x62
    four  = (0b11 << 32) | (0x03 << 24) | 0x646362
    eight = (0b111 << 64) | (0x04 << 56) | 0x68676665646362
    expected = (eight << 60) | (four << 26) | (two << 9) | one

    table = model.Table(CLASS_TABLE)
    assert table.pack_row(ord("a")) == expected
    assert table.pack_row(ord("c")) == 0x105
    assert table.pack_row(ord("b")) == 0


def test_short_symbols_in_long_fields():
    table = model.Table({b"xyz": 0x10, b"vwxyz": 0x20})
    assert table.pack_row(ord("x")) == ((1 << 33) | (0x10 << 24) | 0x7A79) << 26
    assert table.pack_row(ord("v")) == ((1 << 66) | (0x20 << 56) | 0x7A797877) << 60


def test_rows_round_trip():
    table = model.Table(CLASS_TABLE)
    assert model.Table.from_rows(table.rows()) == table

    samples = [b"order pending, order delivered", b"https://www.example.com/item/42"] * 5
    built = model.build_table(samples)
    assert model.Table.from_rows(built.rows()) == built


def test_unused_bytes_are_ignored():
    row = model.Table({b"xyz": 0x10}).pack_row(ord("x"))
    row |= 0xAB << 42
    assert model.unpack_row(ord("x"), row) == [(b"xyz", 0x10)]


def test_table_limits():
    table = model.Table(CLASS_TABLE)
    with pytest.raises(model.TableError):
        table.add(b"abc", 0x30)
    with pytest.raises(model.TableError):
        table.add(b"abcdefg", 0x30)
    with pytest.raises(model.TableError):
        table.add(b"q", 0xFF)
    with pytest.raises(model.TableError):
        table.add(b"q", 0x01)
    with pytest.raises(model.TableError):
        table.add(b"abcdefghi", 0x30)
    with pytest.raises(model.TableError):
        model.unpack_row(0, 1 << 127)


def test_builder_keeps_row_format():
    samples = [bytes(range(start, start + 40)) for start in range(0, 200, 3)] * 3
    table = model.build_table(samples)
    assert len(table) == model.SYMBOL_LIMIT
    assert sorted(table.codes) == list(range(model.SYMBOL_LIMIT))

    slots = [(symbol[0], model.length_class(len(symbol))) for symbol in table.symbols]
    assert len(slots) == len(set(slots))


# -----------------------------------------------------------------------------
# Stream beats and lines
# -----------------------------------------------------------------------------
def test_input_beats_and_lengths():
    strings = [b"abc", b"defgh", b"ij"]
    assert model.string_beats(strings) == [
        model.Beat(0x6867666564636261, 0xFF, False),
        model.Beat(0x6A69,             0x03, True),
    ]
    assert model.string_lengths(strings) == [3, 5, 2 | LAST]


def test_filler_lanes():
    beats = model.string_beats([b"abc"], lambda count: b"\xee" * count)
    assert beats == [model.Beat(0xEEEEEEEEEE636261, 0x07, True)]
    assert model.beat_bytes(beats[0]) == b"abc"


@pytest.mark.parametrize("count, keeps", [
    (0,  [0x0000]),
    (1,  [0x0001]),
    (16, [0xFFFF]),
    (17, [0xFFFF, 0x0001]),
    (32, [0xFFFF, 0xFFFF]),
])
def test_line_packing(count, keeps):
    lines = model.code_lines(bytes(range(count)))
    assert [line.keep for line in lines] == keeps
    assert [line.last for line in lines] == [False] * (len(keeps) - 1) + [True]


def test_line_byte_order():
    lines = model.code_lines(bytes(range(17)))
    assert lines[0].data == 0x0F0E0D0C0B0A09080706050403020100
    assert lines[1] == model.Line(0x10, 0x0001, True)


# -----------------------------------------------------------------------------
# Zero-length strings and empty columns
# -----------------------------------------------------------------------------
def test_zero_length_strings():
    table = model.Table()
    strings = [b"", b"", b"ab", b""]
    codes, lengths = model.encode_column(table, strings)
    assert list(codes) == [ESCAPE, 0x61, ESCAPE, 0x62]
    assert model.code_lengths(lengths) == [0, 0, 4, LAST]
    assert model.string_beats(strings) == [model.Beat(0x6261, 0x03, True)]


def test_all_empty_column():
    strings = [b""] * 3
    beats = model.string_beats(strings)
    assert beats == [model.Beat(0, 0x00, True)]

    outputs = model.run(model.Table(), beats, model.string_lengths(strings))
    assert outputs.m_code == [model.Line(0, 0x0000, True)]
    assert outputs.m_len == [0, 0, LAST]


def test_column_without_strings_is_refused():
    with pytest.raises(model.ProtocolError):
        model.string_lengths([])


# -----------------------------------------------------------------------------
# Length check
# -----------------------------------------------------------------------------
def test_length_mismatch_stops_input():
    good = [b"ab"]
    beats = model.string_beats(good) + model.string_beats([b"abcdef"]) + model.string_beats(good)
    lengths = [2 | LAST, 2, 3 | LAST, 2 | LAST]

    outputs = model.run(model.Table(), beats, lengths)
    assert outputs.len_error
    assert outputs.columns == 1
    assert outputs.m_len == [4 | LAST]
    assert not model.lengths_match(model.string_beats([b"abcdef"]), [2, 3])


def test_partial_beat_inside_column_is_refused():
    beats = [model.Beat(0x61, 0x01, False), model.Beat(0x62, 0x01, True)]
    with pytest.raises(model.ProtocolError):
        model.run(model.Table(), beats, [2 | LAST])


# -----------------------------------------------------------------------------
# Column end in the lookahead
# -----------------------------------------------------------------------------
def test_column_end_in_lookahead():
    table = model.Table({LONG_A: 0x40, LONG_Q: 0x42})
    text = LONG_A + b"#" * 7 + LONG_Q
    assert len(text) == 23

    codes, lengths = model.encode_column(table, [text])
    assert list(codes) == [0x40] + [ESCAPE, 0x23] * 7 + [0x42]
    assert model.window_emits(table, [text]) == ([1, 15, 0], 1)

    outputs = model.run(table, model.string_beats([text]), model.string_lengths([text]))
    assert [(line.keep, line.last) for line in outputs.m_code] == [(0xFFFF, True)]
    assert outputs.m_len == [16 | LAST]


def test_column_end_inside_last_window():
    table = model.Table({LONG_A: 0x40, LONG_Q: 0x42})
    text = LONG_A + b"#" * 7 + LONG_Q + b"#"
    assert model.window_emits(table, [text]) == ([1, 15, 2], 2)

    codes, _lengths = model.encode_column(table, [text])
    assert [(line.keep, line.last) for line in model.code_lines(codes)] == [(0xFFFF, False), (0x0003, True)]


# -----------------------------------------------------------------------------
# Escape-only columns back to back
# -----------------------------------------------------------------------------
def test_escape_columns_back_to_back():
    table = model.Table({b"x": 0x01})
    first = b"0123456" + b"x" + b"ABCDEFGH"
    second = b"abcdefgh"
    assert model.window_emits(table, [first]) == ([15, 16], 1)

    beats = model.string_beats([first]) + model.string_beats([second])
    lengths = model.string_lengths([first]) + model.string_lengths([second])
    outputs = model.run(table, beats, lengths)

    expected_first = [ESCAPE, 0x30, ESCAPE, 0x31, ESCAPE, 0x32, ESCAPE, 0x33, ESCAPE, 0x34, ESCAPE, 0x35, ESCAPE, 0x36, 0x01]
    expected_first += [ESCAPE, 0x41, ESCAPE, 0x42, ESCAPE, 0x43, ESCAPE, 0x44, ESCAPE, 0x45, ESCAPE, 0x46, ESCAPE, 0x47, ESCAPE, 0x48]
    expected_second = [ESCAPE, 0x61, ESCAPE, 0x62, ESCAPE, 0x63, ESCAPE, 0x64, ESCAPE, 0x65, ESCAPE, 0x66, ESCAPE, 0x67, ESCAPE, 0x68]

    assert [(line.keep, line.last) for line in outputs.m_code] == [(0xFFFF, False), (0x7FFF, True), (0xFFFF, True)]
    received = b"".join(line.data.to_bytes(16, "little")[:line.keep.bit_length()] for line in outputs.m_code)
    assert list(received) == expected_first + expected_second
    assert outputs.m_len == [31 | LAST, 16 | LAST]


# -----------------------------------------------------------------------------
# Generated cases
# -----------------------------------------------------------------------------
def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by tests/gen_cases.py")
    return [int(line, 16) for line in lines[1:]]


def case_names():
    lines = (CASES / "cases.txt").read_text().splitlines()
    return [line.split()[0] for line in lines if not line.startswith("#")]


def test_cases_are_up_to_date(tmp_path):
    subprocess.run([sys.executable, str(GENERATOR), "--out", str(tmp_path)], check=True)
    fresh = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*") if path.is_file())
    assert fresh == committed
    for name in fresh:
        assert filecmp.cmp(tmp_path / name, CASES / name, shallow=False), f"{name} is stale"


def test_required_cases_exist():
    assert set(case_names()) >= {
        "workload", "short_strings", "zero_runs", "empty_column", "short_columns", "all_escape",
        "long_symbols", "symbol_classes", "lookahead_end", "escape_columns", "fill_levels",
    }


@pytest.mark.parametrize("name", case_names() if (CASES / "cases.txt").exists() else ["cases.txt"])
def test_case_files_agree(name):
    folder = CASES / name
    table = model.Table.from_rows(read_hex(folder / "table.hex"))
    beats = [model.Beat(word & (2 ** 64 - 1), (word >> 64) & 0xFF, bool(word >> 72)) for word in read_hex(folder / "s_str.hex")]
    lengths = read_hex(folder / "s_len.hex")
    lines = [model.Line(word & (2 ** 128 - 1), (word >> 128) & 0xFFFF, bool(word >> 144)) for word in read_hex(folder / "m_code.hex")]
    counts = read_hex(folder / "counts.hex")

    outputs = model.run(table, beats, lengths)
    assert not outputs.len_error
    assert outputs.m_code == lines
    assert outputs.m_len == read_hex(folder / "m_len.hex")
    assert counts == [len(beats), len(lengths), len(lines), len(outputs.m_len),
                      outputs.columns, outputs.strings, outputs.bytes_in, outputs.bytes_out]
