"""Value change dump reader shared by the power and SRAM-enable scripts."""

import re

import numpy as np

UNIT_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}

# '0' and '1' keep their value, every other character is unknown
_LEVEL = np.full(256, 2, dtype=np.uint8)
_LEVEL[ord("0")] = 0
_LEVEL[ord("1")] = 1


class VcdError(Exception):
    pass


class Variable:
    def __init__(self, code, width, msb, lsb):
        self.code = code
        self.width = width
        self.msb = msb
        self.lsb = lsb

    def position(self, bit):
        """Index of a bit in the value string, whose first character is the highest bit."""
        if bit is None:
            return 0 if self.width == 1 else None
        if self.msb >= self.lsb:
            if not self.lsb <= bit <= self.msb:
                return None
            return self.msb - bit
        if not self.msb <= bit <= self.lsb:
            return None
        return bit - self.msb


def split_path(name):
    """Split a dotted name at the dots outside brackets."""
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            parts.append(name[start:index])
            start = index + 1
    parts.append(name[start:])
    return parts


class Dump:
    def __init__(self, path):
        self.path = path
        self.unit_ps = None
        self.variables = {}
        self.widths = {}
        self.end_ps = 0
        try:
            self.stream = open(path, "rb")
        except OSError as error:
            raise VcdError(f"{path}: {error.strerror}") from None
        self._read_header()

    def _read_header(self):
        scope = []
        words = []
        for raw in self.stream:
            words.extend(raw.decode("ascii", "replace").split())
            if not words or words[-1] != "$end":
                if words and words[0] == "$enddefinitions":
                    break
                continue
            keyword = words[0]
            if keyword == "$timescale":
                text = "".join(words[1:-1])
                match = re.fullmatch(r"(\d+)([a-z]+)", text)
                if not match or match.group(2) not in UNIT_PS:
                    raise VcdError(f"{self.path}: timescale '{text}' not understood")
                self.unit_ps = int(match.group(1)) * UNIT_PS[match.group(2)]
            elif keyword == "$scope":
                scope.append(words[2])
            elif keyword == "$upscope":
                scope.pop()
            elif keyword == "$var":
                width = int(words[2])
                code = words[3]
                name = words[4]
                msb, lsb = width - 1, 0
                if len(words) > 6:
                    match = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                    if match:
                        msb = int(match.group(1))
                        lsb = int(match.group(2)) if match.group(2) is not None else msb
                full = ".".join(scope + [name])
                self.variables[full] = Variable(code, width, msb, lsb)
                self.widths[code] = width
            elif keyword == "$enddefinitions":
                break
            words = []
        else:
            raise VcdError(f"{self.path}: no end of definitions, so not a complete dump")
        if self.unit_ps is None:
            raise VcdError(f"{self.path}: no timescale")

    def find(self, path, bit=None):
        """The variable and bit position for a name such as a.b.c and an optional bit."""
        variable = self.variables.get(path)
        if variable is None:
            return None
        position = variable.position(bit)
        if position is None:
            return None
        return variable.code, position

    def changes(self, codes):
        """Yield (time in ps, code, value string) for the named codes, in order, to the end."""
        time = 0
        unit = self.unit_ps
        for raw in self.stream:
            head = raw[:1]
            if head == b"#":
                time = int(raw[1:]) * unit
            elif head in (b"b", b"B", b"r", b"R"):
                value, _, code = raw[1:].rstrip().partition(b" ")
                code = code.decode()
                if code in codes:
                    yield time, code, value
            elif head in (b"0", b"1", b"x", b"X", b"z", b"Z"):
                code = raw[1:].rstrip().decode()
                if code in codes:
                    yield time, code, raw[:1]
        self.end_ps = time


def levels(value, width):
    """A value string as an array of 0, 1 and 2 (unknown), highest bit first, extended to width."""
    array = _LEVEL[np.frombuffer(value, dtype=np.uint8)]
    if len(array) < width:
        fill = 0 if array[0] == 1 else array[0]
        array = np.concatenate([np.full(width - len(array), fill, dtype=np.uint8), array])
    return array[-width:]


def activity(dump, codes, start_ps, end_ps):
    """High, low and unknown time in ps and 0-1 transitions of every bit of the codes in a window."""
    width = dump.widths
    value = {code: np.full(width[code], 2, dtype=np.uint8) for code in codes}
    since = {code: start_ps for code in codes}
    high = {code: np.zeros(width[code]) for code in codes}
    unknown = {code: np.zeros(width[code]) for code in codes}
    toggles = {code: np.zeros(width[code], dtype=np.int64) for code in codes}
    last = 0
    for time, code, text in dump.changes(set(codes)):
        last = time
        if time > end_ps:
            break
        new = levels(text, width[code])
        old = value[code]
        if time >= start_ps:
            span = time - since[code]
            high[code] += span * (old == 1)
            unknown[code] += span * (old == 2)
            toggles[code] += (old != new) & (old < 2) & (new < 2)
            since[code] = time
        value[code] = new
    else:
        last = max(last, dump.end_ps)
        if last < end_ps:
            raise VcdError(f"{dump.path}: the dump ends at {last / 1000:.1f} ns, before the window's end")
    for code in codes:
        span = end_ps - since[code]
        high[code] += span * (value[code] == 1)
        unknown[code] += span * (value[code] == 2)
    return high, unknown, toggles
