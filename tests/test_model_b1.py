# =============================================================================
# test_model_b1.py
# Tests of the revision B1 reference model's escape count
# =============================================================================

import importlib.util
import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT   = Path(__file__).resolve().parent.parent
PATCH  = ROOT / "eco" / "b1" / "model.patch"
CASES  = ROOT / "tests" / "cases"
LAST   = 1 << 31
ESCAPE = 0xFF

# Classes 1, 2, 3-4 and 5-8 under one leading byte
CLASS_TABLE = {
    b"a":        0x01,
    b"ab":       0x02,
    b"abcd":     0x03,
    b"abcdefgh": 0x04,
    b"c":        0x05,
}


# -----------------------------------------------------------------------------
# Patched model
# -----------------------------------------------------------------------------
@pytest.fixture(scope="module")
def model(tmp_path_factory):
    # The patch goes onto a copy of the released model, exactly as make
    # applies it, so that the test never depends on a build folder
    folder = tmp_path_factory.mktemp("b1")
    shutil.copytree(ROOT / "model", folder / "model")
    result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(folder)],
                            stdin=PATCH.open("rb"), capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "offset" not in result.stdout and "fuzz" not in result.stdout, result.stdout

    spec = importlib.util.spec_from_file_location("sce_model_b1", folder / "model" / "sce_model.py")
    module = importlib.util.module_from_spec(spec)
    sys.modules[spec.name] = module
    spec.loader.exec_module(module)
    return module


def run_column(model, table, strings):
    beats = model.string_beats(strings)
    lengths = model.string_lengths(strings)
    return model.run(table, beats, lengths)


def word_strings(generator, count):
    words = [b"select", b"region", b"price", b"tokyo", b"null", b"0123", b"\xff", b"\x00\xff", b"ab"]
    strings = []
    for _ in range(count):
        text = bytearray()
        for _ in range(generator.randrange(0, 6)):
            text += generator.choice(words)
            if generator.randrange(4) == 0:
                text.append(generator.randrange(256))
        strings.append(bytes(text))
    return strings


# -----------------------------------------------------------------------------
# Code stream parsing
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("codes, escapes", [
    (b"",                          0),
    (b"\x01\x02\x03",              0),
    (b"\xff\x41",                  1),
    (b"\xff\xff",                  1),
    (b"\xff\xff\xff\xff\xff\xff",  3),
    (b"\xff\xff\x05\xff\x00",      2),
    (b"\x04\xff\xff\xff\x61\x05",  2),
])
def test_escapes_parsed_as_code_and_literal(model, codes, escapes):
    assert model.count_escapes(codes) == escapes


def test_stream_cut_inside_an_escape_is_refused(model):
    with pytest.raises(model.ProtocolError):
        model.count_escapes(b"\x01\xff\xff\xff")


# -----------------------------------------------------------------------------
# Count against the encoder
# -----------------------------------------------------------------------------
def test_literal_ff_is_one_escape(model):
    table = model.Table(CLASS_TABLE)
    outputs = run_column(model, table, [b"\xff", b"a\xffc", b"\xff\xff"])
    assert outputs.escapes == 4
    assert outputs.bytes_out == 2 + 4 + 4


def test_all_escape_column(model):
    # every byte outside the table, 0xFF among them, at every fill level
    table = model.Table(CLASS_TABLE)
    literals = bytes(value for value in range(256) if value not in b"ac")
    for size in range(1, 40):
        text = bytes(literals[(7 * index + size) % len(literals)] for index in range(size - 1)) + b"\xff"
        outputs = run_column(model, table, [text])
        assert outputs.escapes == size
        assert outputs.bytes_out == 2 * size
        assert outputs.m_len == [2 * size | LAST]


def test_symbols_alone_give_no_escape(model):
    table = model.Table(CLASS_TABLE)
    outputs = run_column(model, table, [b"abcdefgh", b"abcd", b"", b"ab", b"ca"])
    assert outputs.escapes == 0
    assert outputs.bytes_out == 5


@pytest.mark.parametrize("seed", range(6))
def test_bytes_out_is_codes_and_two_per_escape(model, seed):
    generator = random.Random(seed)
    strings = word_strings(generator, 200)
    table = model.build_table(strings[:50], limit=generator.choice([20, 120, 255]))
    outputs = run_column(model, table, strings)
    codes = b"".join(line.data.to_bytes(16, "little")[:line.keep.bit_length()] for line in outputs.m_code)
    tokens = [emitted for text in strings for _position, emitted in model.string_tokens(table, text)]
    escapes = sum(1 for emitted in tokens if len(emitted) == 2)
    assert outputs.escapes == escapes
    assert outputs.bytes_out == (len(tokens) - escapes) + 2 * escapes
    assert outputs.escapes == model.count_escapes(codes)


def test_columns_in_error_are_not_counted(model):
    table = model.Table(CLASS_TABLE)
    beats = model.string_beats([b"\x10\x11"]) + model.string_beats([b"\x12\x13\x14"])
    lengths = [2 | LAST, 2 | LAST]
    outputs = model.run(table, beats, lengths)
    assert outputs.len_error
    assert outputs.escapes == 2


def test_counters_wrap(model):
    outputs = model.Outputs(m_code=[], m_len=[], bytes_out=(1 << 32) + 6, escapes=(1 << 32) + 3)
    reads = model.counter_reads(outputs)
    assert reads["ESCAPES"] == 3
    assert reads["BYTES_OUT"] == 6


# -----------------------------------------------------------------------------
# Generated cases
# -----------------------------------------------------------------------------
def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines[1:]]


def case_names():
    lines = (CASES / "cases.txt").read_text().splitlines()
    return [line.split()[0] for line in lines if not line.startswith("#")]


@pytest.mark.parametrize("name", case_names())
def test_case_escapes(model, name):
    folder = CASES / name
    table = model.Table.from_rows(read_hex(folder / "table.hex"))
    beats = [model.Beat(word & (2 ** 64 - 1), (word >> 64) & 0xFF, bool(word >> 72)) for word in read_hex(folder / "s_str.hex")]
    outputs = model.run(table, beats, read_hex(folder / "s_len.hex"))
    codes = b"".join((word & (2 ** 128 - 1)).to_bytes(16, "little")[:((word >> 128) & 0xFFFF).bit_length()]
                     for word in read_hex(folder / "m_code.hex"))
    counts = read_hex(folder / "counts.hex")
    assert outputs.escapes == model.count_escapes(codes)
    assert counts[7] == len(codes) == outputs.bytes_out
    if name == "all_escape":
        assert outputs.escapes == counts[6]
