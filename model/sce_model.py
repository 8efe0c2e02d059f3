# =============================================================================
# sce_model.py
# Reference model of the symbol-table string encoder
# =============================================================================

from collections import Counter
from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
ESCAPE_CODE  = 255
SYMBOL_LIMIT = 255
MAX_SYMBOL   = 8
BEAT_BYTES   = 8
LINE_BYTES   = 16
ROW_BITS     = 128
ROWS         = 256
LAST_FLAG    = 1 << 31
LENGTH_MASK  = LAST_FLAG - 1

# Length classes of a table row, as (shortest, longest)
CLASSES = ((1, 1), (2, 2), (3, 4), (5, 8))

# -----------------------------------------------------------------------------
# Table row fields
# -----------------------------------------------------------------------------
ROW1_CODE_LSB  = 0
ROW1_VALID     = 8
ROW2_BYTE_LSB  = 9
ROW2_CODE_LSB  = 17
ROW2_VALID     = 25
ROW4_BYTES_LSB = 26
ROW4_CODE_LSB  = 50
ROW4_LONG      = 58
ROW4_VALID     = 59
ROW8_BYTES_LSB = 60
ROW8_CODE_LSB  = 116
ROW8_LEN_LSB   = 124
ROW8_VALID     = 126
ROW_RESERVED   = 127


class TableError(ValueError):
    pass


class ProtocolError(ValueError):
    pass


def length_class(length):
    for index, (shortest, longest) in enumerate(CLASSES):
        if shortest <= length <= longest:
            return index
    raise TableError(f"symbol length {length} is outside 1..{MAX_SYMBOL}")


def _field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


# -----------------------------------------------------------------------------
# Symbol table
# -----------------------------------------------------------------------------
class Table:

    def __init__(self, symbols=None):
        self.slots = [[None] * len(CLASSES) for _ in range(ROWS)]
        self.codes = {}
        for symbol, code in dict(symbols or {}).items():
            self.add(symbol, code)

    def __len__(self):
        return len(self.codes)

    def __eq__(self, other):
        return isinstance(other, Table) and self.symbols == other.symbols

    @property
    def symbols(self):
        return {symbol: code for code, symbol in self.codes.items()}

    def fits(self, symbol):
        if not 1 <= len(symbol) <= MAX_SYMBOL:
            return False
        free = self.slots[symbol[0]][length_class(len(symbol))] is None
        return free and len(self.codes) < SYMBOL_LIMIT

    def add(self, symbol, code):
        symbol = bytes(symbol)
        if not 0 <= code < ESCAPE_CODE:
            raise TableError(f"code {code} is outside 0..254")
        if code in self.codes:
            raise TableError(f"code {code} is used twice")
        if not self.fits(symbol):
            raise TableError(f"symbol {symbol!r} has no free slot")
        self.slots[symbol[0]][length_class(len(symbol))] = (symbol, code)
        self.codes[code] = symbol

    def match(self, data, position, end):
        # longest class first
        room = end - position
        for entry in reversed(self.slots[data[position]]):
            if entry is None:
                continue
            symbol, code = entry
            if len(symbol) <= room and data[position:position + len(symbol)] == symbol:
                return len(symbol), code
        return None

    def pack_row(self, leading):
        one, two, four, eight = self.slots[leading]
        row = 0

        if one is not None:
            row |= one[1] << ROW1_CODE_LSB
            row |= 1 << ROW1_VALID

        if two is not None:
            symbol, code = two
            row |= symbol[1] << ROW2_BYTE_LSB
            row |= code << ROW2_CODE_LSB
            row |= 1 << ROW2_VALID

        if four is not None:
            symbol, code = four
            row |= int.from_bytes(symbol[1:], "little") << ROW4_BYTES_LSB
            row |= code << ROW4_CODE_LSB
            row |= (len(symbol) - 3) << ROW4_LONG
            row |= 1 << ROW4_VALID

        if eight is not None:
            symbol, code = eight
            row |= int.from_bytes(symbol[1:], "little") << ROW8_BYTES_LSB
            row |= code << ROW8_CODE_LSB
            row |= (len(symbol) - 5) << ROW8_LEN_LSB
            row |= 1 << ROW8_VALID

        return row

    def rows(self):
        return [self.pack_row(leading) for leading in range(ROWS)]

    @classmethod
    def from_rows(cls, rows):
        if len(rows) != ROWS:
            raise TableError(f"a table has {ROWS} rows, not {len(rows)}")
        table = cls()
        for leading, row in enumerate(rows):
            for symbol, code in unpack_row(leading, row):
                table.add(symbol, code)
        return table


def unpack_row(leading, row):
    if row >> ROW_BITS or _field(row, ROW_RESERVED, 1):
        raise TableError(f"row {leading} sets bits above 126")
    head = bytes((leading,))
    symbols = []

    if _field(row, ROW1_VALID, 1):
        symbols.append((head, _field(row, ROW1_CODE_LSB, 8)))

    if _field(row, ROW2_VALID, 1):
        tail = bytes((_field(row, ROW2_BYTE_LSB, 8),))
        symbols.append((head + tail, _field(row, ROW2_CODE_LSB, 8)))

    if _field(row, ROW4_VALID, 1):
        length = 3 + _field(row, ROW4_LONG, 1)
        tail = _field(row, ROW4_BYTES_LSB, 24).to_bytes(3, "little")
        symbols.append((head + tail[:length - 1], _field(row, ROW4_CODE_LSB, 8)))

    if _field(row, ROW8_VALID, 1):
        length = 5 + _field(row, ROW8_LEN_LSB, 2)
        tail = _field(row, ROW8_BYTES_LSB, 56).to_bytes(7, "little")
        symbols.append((head + tail[:length - 1], _field(row, ROW8_CODE_LSB, 8)))

    return symbols


# -----------------------------------------------------------------------------
# Table builder
# -----------------------------------------------------------------------------
def build_table(samples, limit=SYMBOL_LIMIT):
    # Substrings are ranked by the bytes they save, counted as one less than
    # their length (one for a single byte, which saves its escape). A symbol
    # whose row slot is already taken is dropped.
    counts = Counter()
    for text in samples:
        for start in range(len(text)):
            for length in range(1, min(MAX_SYMBOL, len(text) - start) + 1):
                counts[bytes(text[start:start + length])] += 1

    def rank(item):
        symbol, count = item
        return (-count * max(len(symbol) - 1, 1), -len(symbol), symbol)

    table = Table()
    for symbol, _count in sorted(counts.items(), key=rank):
        if len(table) == min(limit, SYMBOL_LIMIT):
            break
        if table.fits(symbol):
            table.add(symbol, len(table))
    return table


# -----------------------------------------------------------------------------
# Encoder
# -----------------------------------------------------------------------------
def string_tokens(table, text):
    position = 0
    while position < len(text):
        found = table.match(text, position, len(text))
        if found is None:
            yield position, bytes((ESCAPE_CODE, text[position]))
            position += 1
        else:
            length, code = found
            yield position, bytes((code,))
            position += length


def encode_string(table, text):
    return b"".join(emitted for _position, emitted in string_tokens(table, bytes(text)))


def decode(table, codes):
    symbols = table.codes
    text = bytearray()
    index = 0
    while index < len(codes):
        if codes[index] == ESCAPE_CODE:
            text.append(codes[index + 1])
            index += 2
        else:
            text += symbols[codes[index]]
            index += 1
    return bytes(text)


def encode_column(table, strings):
    encoded = [encode_string(table, text) for text in strings]
    return b"".join(encoded), [len(codes) for codes in encoded]


def window_emits(table, strings):
    # Code bytes per 8-byte window of the column, counted at the window where
    # each symbol or escape starts, and the index of the column's last window
    # for codes. A symbol that reaches the column end from the lookahead makes
    # its own window the last; later windows emit nothing.
    total = sum(len(text) for text in strings)
    windows = [0] * max(1, -(-total // BEAT_BYTES))
    last = 0
    base = 0
    for text in strings:
        for position, emitted in string_tokens(table, bytes(text)):
            window = (base + position) // BEAT_BYTES
            windows[window] += len(emitted)
            last = window
        base += len(text)
    return windows, last


# -----------------------------------------------------------------------------
# Stream beats and lines
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Beat:
    data: int
    keep: int
    last: bool


@dataclass(frozen=True)
class Line:
    data: int
    keep: int
    last: bool


def _low_mask(count):
    return (1 << count) - 1


def _no_filler(count):
    return bytes(count)


def string_beats(strings, filler=_no_filler):
    # Lanes above tkeep carry filler bytes, which the encoder must ignore
    payload = b"".join(bytes(text) for text in strings)
    beats = []
    for start in range(0, max(len(payload), 1), BEAT_BYTES):
        chunk = payload[start:start + BEAT_BYTES]
        lanes = chunk + filler(BEAT_BYTES - len(chunk))
        last = start + BEAT_BYTES >= len(payload)
        beats.append(Beat(int.from_bytes(lanes, "little"), _low_mask(len(chunk)), last))
    return beats


def string_lengths(strings):
    if not strings:
        raise ProtocolError("a column holds at least one string")
    words = [len(text) for text in strings]
    words[-1] |= LAST_FLAG
    return words


def code_lines(codes):
    lines = []
    for start in range(0, max(len(codes), 1), LINE_BYTES):
        chunk = codes[start:start + LINE_BYTES]
        last = start + LINE_BYTES >= len(codes)
        lines.append(Line(int.from_bytes(chunk, "little"), _low_mask(len(chunk)), last))
    return lines


def code_lengths(lengths):
    words = list(lengths)
    words[-1] |= LAST_FLAG
    return words


def beat_bytes(beat):
    count = beat.keep.bit_length()
    if beat.keep != _low_mask(count) or count > BEAT_BYTES:
        raise ProtocolError(f"tkeep {beat.keep:#04x} is not a low-lane mask")
    return (beat.data & ((1 << (8 * count)) - 1)).to_bytes(count, "little")


# -----------------------------------------------------------------------------
# Port model
# -----------------------------------------------------------------------------
@dataclass
class Outputs:
    m_code: list
    m_len: list
    columns: int = 0
    strings: int = 0
    bytes_in: int = 0
    bytes_out: int = 0
    len_error: bool = False


def split_columns(beats, lengths):
    # Each run of beats closed by tlast pairs with a run of lengths closed by
    # bit 31. An unfinished column at the end is still waiting and is left out.
    beat_runs = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            beat_runs.append(current)
            current = []

    length_runs = []
    current = []
    for word in lengths:
        current.append(word & LENGTH_MASK)
        if word & LAST_FLAG:
            length_runs.append(current)
            current = []

    return list(zip(beat_runs, length_runs))


def column_bytes(beats):
    for beat in beats[:-1]:
        if beat.keep != _low_mask(BEAT_BYTES):
            raise ProtocolError("only the last beat of a column may be partial")
    if beats[-1].keep == 0 and len(beats) > 1:
        raise ProtocolError("an empty last beat is allowed only in a one-beat column")
    return b"".join(beat_bytes(beat) for beat in beats)


def lengths_match(beats, lengths):
    return sum(lengths) == len(column_bytes(beats))


def run(table, beats, lengths):
    # A column whose lengths miss its byte count sets LEN_ERROR and stops the
    # input ports, so neither it nor any later column gives output here.
    outputs = Outputs(m_code=[], m_len=[])
    for column_beats, column_lengths in split_columns(beats, lengths):
        payload = column_bytes(column_beats)
        if sum(column_lengths) != len(payload):
            outputs.len_error = True
            break

        strings = []
        start = 0
        for length in column_lengths:
            strings.append(payload[start:start + length])
            start += length

        codes, compressed = encode_column(table, strings)
        outputs.m_code += code_lines(codes)
        outputs.m_len += code_lengths(compressed)
        outputs.columns += 1
        outputs.strings += len(strings)
        outputs.bytes_in += len(payload)
        outputs.bytes_out += len(codes)
    return outputs
