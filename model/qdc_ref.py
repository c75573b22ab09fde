import argparse
import random
import re
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path
from typing import NamedTuple

ROOT = Path(__file__).resolve().parents[1]
PACKAGE_FILE = ROOT / "rtl" / "qdc_pkg.sv"

# sizes and codes
RX_DEPTH = 10
COLUMNS = 8
LANES = 8
SNAPSHOT_WORD_LIMIT = 1800
SRAM_WORDS = 2048
TOKEN_SIDE = 0xFF
RESUME_SIDE = 0xFE
HEADER_TAG = 0x51
MISR_SEED = 0xFFFF_FFFF
MISR_POLY = 0x04C1_1DB7
SENDER_DELAY = 5
RECEIVER_DELAY = 7
RESUME_CYCLES = 8
DRAIN_TIMEOUT_RESET = 0x01_0000

MASK32 = 0xFFFF_FFFF
MASK39 = (1 << 39) - 1
MASK64 = (1 << 64) - 1

TILE_BARRIER = 1
TILE_SNAPSHOT = 2
TILE_RESUME = 3

CMD_EPOCH = 1
CMD_SNAPSHOT = 2
CMD_READOUT = 3
CMD_BIST = 4
CMD_RESUME = 5

STATE_IDLE = 0
STATE_DRAIN = 1
STATE_FROZEN = 2
STATE_SNAPSHOT = 3
STATE_SAVED = 4
STATE_READOUT = 5
STATE_BIST = 6
STATE_RESUME = 7

STATE_NAMES = ("IDLE", "DRAIN", "FROZEN", "SNAPSHOT", "SAVED", "READOUT", "BIST", "RESUME")
COMMAND_NAMES = {CMD_EPOCH: "EPOCH", CMD_SNAPSHOT: "SNAPSHOT", CMD_READOUT: "READOUT",
                 CMD_BIST: "BIST", CMD_RESUME: "RESUME"}

ECC_CLEAN = 0
ECC_CORRECTED = 1
ECC_UNCORRECTABLE = 2


class ModelMismatch(AssertionError):
    pass


def check_equal(what, got, expected):
    if got != expected:
        raise ModelMismatch(f"{what}: got {got!r}, expected {expected!r}")


def read_package(path=PACKAGE_FILE):
    values = {}
    pattern = re.compile(r"localparam\s+[^=]*?\b(\w+)\s*=\s*([^;]+);")
    for match in pattern.finditer(Path(path).read_text()):
        name, text = match.group(1), match.group(2).strip().replace("_", "")
        sized = re.fullmatch(r"\d*'([hdb])([0-9a-fA-F]+)", text)
        if sized:
            values[name] = int(sized.group(2), {"h": 16, "d": 10, "b": 2}[sized.group(1)])
        else:
            values[name] = int(text, 0)
    return values


def buffer_depth():
    return read_package()["BUFFER_DEPTH"]


def parity(value):
    return value.bit_count() & 1


# sec-ded (39,32)

DATA_POSITIONS = tuple(p for p in range(3, 39) if p & (p - 1))
POSITION_TO_BIT = {p: i for i, p in enumerate(DATA_POSITIONS)}
CHECK_MASKS = tuple(
    sum(1 << i for i, p in enumerate(DATA_POSITIONS) if p >> b & 1) for b in range(6)
)


def secded_check_bits(data):
    check = 0
    for b, mask in enumerate(CHECK_MASKS):
        check |= parity(data & mask) << b
    return check | (parity(data) ^ parity(check)) << 6


def secded_encode(data):
    data &= MASK32
    return secded_check_bits(data) << 32 | data


class Decoded(NamedTuple):
    data: int
    status: int
    bit: int | None


def secded_decode(codeword):
    data = codeword & MASK32
    syndrome = (codeword >> 32 ^ secded_check_bits(data)) & 0x3F
    if not parity(codeword & MASK39):
        if syndrome == 0:
            return Decoded(data, ECC_CLEAN, None)
        return Decoded(data, ECC_UNCORRECTABLE, None)
    if syndrome in POSITION_TO_BIT:
        bit = POSITION_TO_BIT[syndrome]
        return Decoded(data ^ 1 << bit, ECC_CORRECTED, bit)

    # single error in a check bit
    if syndrome == 0:
        return Decoded(data, ECC_CORRECTED, 38)
    if syndrome & (syndrome - 1) == 0:
        return Decoded(data, ECC_CORRECTED, 32 + syndrome.bit_length() - 1)
    return Decoded(data, ECC_UNCORRECTABLE, None)


def check_codeword(data, codeword):
    check_equal(f"codeword of {data:08x}", codeword, secded_encode(data))


# misr

def misr_step(signature, word):
    feedback = MISR_POLY if signature >> 31 & 1 else 0
    return (signature << 1 & MASK32) ^ feedback ^ (word & MASK32)


def misr(words, seed=MISR_SEED):
    signature = seed
    for word in words:
        signature = misr_step(signature, word)
    return signature


# snapshot image

class Flit(NamedTuple):
    side: int
    data: int


BARRIER_TOKEN = Flit(TOKEN_SIDE, 0)
RESUME_TOKEN = Flit(RESUME_SIDE, 0)


def snapshot_word_count(depth, beats_north, beats_south):
    return 24 * depth + 2 * (beats_north + beats_south) + 3


def snapshot_fits(depth, beats_north, beats_south):
    return snapshot_word_count(depth, beats_north, beats_south) <= SNAPSHOT_WORD_LIMIT


def stream_order(beats_north, beats_south):
    order = []
    north = south = 0
    while north < beats_north or south < beats_south:
        if north < beats_north:
            order.append(("north", north))
            north += 1
        if south < beats_south:
            order.append(("south", south))
            south += 1
    return order


def snapshot_header(depth, beats_north, beats_south):
    return depth | beats_north << 4 | beats_south << 14 | HEADER_TAG << 24


def snapshot_trailer(late, occupied, beats_north, beats_south):
    return int(bool(late)) | occupied << 1 | beats_north << 8 | beats_south << 18


def frozen_slot_words(flit):
    if flit is None:
        return [0, 0, 0]
    return [flit.data & MASK32, flit.data >> 32 & MASK32, 1 << 8 | flit.side]


def snapshot_image(depth, frozen, north, south, late):
    if not 1 <= depth <= 15:
        raise ValueError(f"buffer depth {depth} does not fit the header")
    if len(frozen) != LANES:
        raise ValueError(f"{len(frozen)} lanes of frozen entries, expected {LANES}")
    for lane, entries in enumerate(frozen):
        if len(entries) > depth:
            raise ValueError(f"lane {lane} holds {len(entries)} entries, depth is {depth}")
    beats_north, beats_south = len(north), len(south)
    if beats_north > 1023 or beats_south > 1023:
        raise ValueError("beat count does not fit 10 bits")

    words = [snapshot_header(depth, beats_north, beats_south)]

    for entries in frozen:
        for slot in range(depth):
            words += frozen_slot_words(entries[slot] if slot < len(entries) else None)

    ports = {"north": north, "south": south}
    for port, index in stream_order(beats_north, beats_south):
        beat = ports[port][index] & MASK64
        words += [beat & MASK32, beat >> 32]

    occupied = sum(len(entries) for entries in frozen)
    words.append(snapshot_trailer(late, occupied, beats_north, beats_south))
    words.append(misr(words))

    check_equal("snapshot words", len(words), snapshot_word_count(depth, beats_north, beats_south))
    return words


def snapshot_sram(image):
    return [secded_encode(word) for word in image]


def check_snapshot_image(got, expected):
    for address, (got_word, expected_word) in enumerate(zip(got, expected)):
        if got_word != expected_word:
            raise ModelMismatch(
                f"snapshot word {address}: got {got_word:08x}, expected {expected_word:08x}")
    check_equal("snapshot length", len(got), len(expected))


# readout

@dataclass
class Readout:
    words: list
    statuses: list
    corrected: int
    uncorrectable: int

    @property
    def last(self):
        return len(self.words) - 1


def readout(codewords, count):
    if count > len(codewords):
        raise ValueError(f"readout of {count} words from {len(codewords)}")
    decoded = [secded_decode(codeword) for codeword in codewords[:count]]
    statuses = [d.status for d in decoded]
    return Readout([d.data for d in decoded], statuses,
                   statuses.count(ECC_CORRECTED), statuses.count(ECC_UNCORRECTABLE))


def ecc_count_register(corrected, uncorrectable):
    return min(corrected, 0xFFFF) | min(uncorrectable, 0xFFFF) << 16


# march c-

MARCH_ELEMENTS = (
    ("up", ("w0",)),
    ("up", ("r0", "w1")),
    ("up", ("r1", "w0")),
    ("down", ("r0", "w1")),
    ("down", ("r1", "w0")),
    ("up", ("r0",)),
)
SOLID = 0
CHECKERBOARD = 1
CHECKER_EVEN = 0x2A_AAAA_AAAA
CHECKER_ODD = 0x55_5555_5555


class MarchOp(NamedTuple):
    background: int
    element: int
    address: int
    op: str
    value: int


class MarchFailure(NamedTuple):
    background: int
    element: int
    address: int
    expected: int
    read: int


def march_value(background, bit, address):
    if background == SOLID:
        zero = 0
    else:
        zero = CHECKER_ODD if address & 1 else CHECKER_EVEN
    return zero ^ MASK39 if bit else zero


def march_operations(size=SRAM_WORDS):
    for background in (SOLID, CHECKERBOARD):
        for element, (direction, ops) in enumerate(MARCH_ELEMENTS):
            addresses = range(size) if direction == "up" else range(size - 1, -1, -1)
            for address in addresses:
                for op in ops:
                    yield MarchOp(background, element, address, op[0],
                                  march_value(background, int(op[1]), address))


class StuckAt(NamedTuple):
    address: int
    bit: int
    value: int


def march_run(size=SRAM_WORDS, faults=(), start=None):
    memory = list(start) if start is not None else [0] * size

    def force(address, word):
        for fault in faults:
            if fault.address == address:
                word = word & ~(1 << fault.bit) | fault.value << fault.bit
        return word

    failures = []
    for op in march_operations(size):
        if op.op == "w":
            memory[op.address] = force(op.address, op.value)
            continue
        read = force(op.address, memory[op.address])
        if read != op.value:
            failures.append(MarchFailure(op.background, op.element, op.address, op.value, read))
    return failures


def bist_fail_register(failures):
    if not failures:
        return 0
    first = failures[0]
    return first.address | first.element << 12 | first.background << 15 | 1 << 31


# epoch sequencer

class Outcome(NamedTuple):
    taken: bool
    state: int
    broadcast: int | None


@dataclass
class Sequencer:
    depth: int
    state: int = STATE_IDLE
    snapshot_valid: bool = False
    origin: int = STATE_IDLE
    illegal: bool = False
    drain_timeout_error: bool = False
    rejected_code: int = 0
    bist_done: bool = False
    beats_north: int = 0
    beats_south: int = 0
    drain_timeout: int = DRAIN_TIMEOUT_RESET
    drain_cycles: int = 0
    resume_cycles: int = 0
    parity: int = 0

    def reject(self, code):
        self.illegal = True
        self.rejected_code = code
        return Outcome(False, self.state, None)

    def enter(self, state, broadcast=None):
        self.state = state
        if state == STATE_DRAIN:
            self.drain_cycles = 0
        if state == STATE_RESUME:
            self.resume_cycles = 0
        return Outcome(True, state, broadcast)

    def command(self, code, beats_north=0, beats_south=0, drain_timeout=DRAIN_TIMEOUT_RESET,
                parity=0):
        state = self.state
        if state == STATE_IDLE and code == CMD_EPOCH:
            self.drain_timeout = drain_timeout
            self.parity = parity & 1
            return self.enter(STATE_DRAIN, TILE_BARRIER)
        if state in (STATE_IDLE, STATE_SAVED) and code == CMD_BIST:
            self.origin = state
            self.snapshot_valid = False
            return self.enter(STATE_BIST)
        if state in (STATE_IDLE, STATE_SAVED) and code == CMD_READOUT and self.snapshot_valid:
            self.origin = state
            return self.enter(STATE_READOUT)
        if state == STATE_FROZEN and code == CMD_SNAPSHOT and snapshot_fits(
                self.depth, beats_north, beats_south):
            self.snapshot_valid = False
            self.beats_north = beats_north
            self.beats_south = beats_south
            return self.enter(STATE_SNAPSHOT, TILE_SNAPSHOT)
        if state in (STATE_DRAIN, STATE_FROZEN, STATE_SAVED) and code == CMD_RESUME:
            return self.enter(STATE_RESUME, TILE_RESUME)
        return self.reject(code)

    def tick(self, region_drained=False, tiles_done=False, readout_done=False, bist_done=False,
             tokens_due=False):
        if self.state == STATE_DRAIN:
            self.drain_cycles += 1
            if region_drained:
                self.enter(STATE_FROZEN)
            elif self.drain_timeout and self.drain_cycles == self.drain_timeout:
                self.drain_timeout_error = True
        elif self.state == STATE_SNAPSHOT and tiles_done:
            self.snapshot_valid = True
            self.enter(STATE_SAVED)
        elif self.state == STATE_READOUT and readout_done:
            self.enter(self.origin)
        elif self.state == STATE_BIST and bist_done:
            self.bist_done = True
            self.enter(self.origin)
        elif self.state == STATE_RESUME:
            self.resume_cycles = min(self.resume_cycles + 1, RESUME_CYCLES)
            if self.resume_cycles == RESUME_CYCLES and not tokens_due:
                self.enter(STATE_IDLE)

    def status(self, region_drained=False, terminated=False, late=False, ecc_uncorrectable=False,
               ecc_corrected=False, bist_fail=False, tokens_due=False):
        flags = (self.snapshot_valid, region_drained, terminated, late, self.illegal,
                 self.drain_timeout_error, ecc_uncorrectable, ecc_corrected, bist_fail,
                 tokens_due, self.parity)
        word = self.state
        for bit, flag in enumerate(flags, start=4):
            word |= int(bool(flag)) << bit
        return word | self.rejected_code << 16


# termination links

OUTER_LINK = 0b11


def link_outputs(drained, parity, east_in, west_in):
    east = int(bool(drained) and bool(west_in >> parity & 1)) << parity
    west = int(bool(drained) and bool(east_in >> parity & 1)) << parity
    return east, west


@dataclass
class Region:
    parity: int = 0
    drained: bool = False
    terminated: bool = False
    east_out: int = 0
    west_out: int = 0

    def epoch(self, parity):
        self.parity = parity & 1
        self.drained = False
        self.terminated = False

    def resume(self):
        self.drained = False
        self.terminated = False

    def step(self, east_in, west_in):
        bit = self.parity
        if self.drained and east_in >> bit & 1 and west_in >> bit & 1:
            self.terminated = True
        self.east_out, self.west_out = link_outputs(self.drained, bit, east_in, west_in)


def settle_row(regions, steps=None):
    """Clock a row of regions, west to east, until the links stop changing."""
    steps = 2 * len(regions) + 2 if steps is None else steps
    for _ in range(steps):
        inputs = []
        for index in range(len(regions)):
            west_in = regions[index - 1].east_out if index else OUTER_LINK
            east_in = regions[index + 1].west_out if index + 1 < len(regions) else OUTER_LINK
            inputs.append((east_in, west_in))
        for region, (east_in, west_in) in zip(regions, inputs):
            region.step(east_in, west_in)
    return [region.terminated for region in regions]


def state_table(depth):
    rows = []
    over = (SNAPSHOT_WORD_LIMIT - 24 * depth - 3) // 2 + 1
    for state in range(8):
        for code in range(8):
            for valid in (False, True):
                for fits in (True, False):
                    sequencer = Sequencer(depth, state=state, snapshot_valid=valid)
                    outcome = sequencer.command(code, over - 1 if fits else over, 0)
                    rows.append((state, code, valid, fits, outcome, sequencer.snapshot_valid))
    return rows


# channel, one lane at pin level

@dataclass
class LaneTrace:
    depth: int
    rx_depth: int
    cycles: int
    commands: dict
    flits_in: list = field(default_factory=list)
    flits_out: list = field(default_factory=list)
    barrier_tokens: list = field(default_factory=list)
    resume_tokens: list = field(default_factory=list)
    credits_out: list = field(default_factory=list)
    credits_in: list = field(default_factory=list)
    drained: list = field(default_factory=list)
    tokens_due: list = field(default_factory=list)
    late: list = field(default_factory=list)
    occupancy: list = field(default_factory=list)
    counter: list = field(default_factory=list)
    barrier_counts: dict = field(default_factory=dict)
    frozen: dict = field(default_factory=dict)
    buffer: list = field(default_factory=list)
    withheld: int = 0
    sender_credits: int = 0

    @property
    def forwarded(self):
        tokens = set(self.barrier_tokens) | set(self.resume_tokens)
        return [(cycle, flit) for cycle, flit in self.flits_out if cycle not in tokens]


def always(cycle):
    return True


def simulate_lane(depth, cycles, flits, commands=None, send_when=always, return_when=always,
                  rx_depth=RX_DEPTH, rx_delay=RECEIVER_DELAY, sender_delay=SENDER_DELAY,
                  sender_credits=None):
    """Run one channel for `cycles` cycles from reset.

    Every value belongs to a cycle: register outputs and pins as they are during that cycle.
    A command in `commands` (cycle: "BARRIER", "SNAPSHOT" or "RESUME") is listed in the cycle in
    which the channel's marker holds it, two cycles after it is on the tile's cmd_valid pin.
    """
    commands = dict(commands or {})
    trace = LaneTrace(depth, rx_depth, cycles, commands)
    flits = list(flits)

    in_reg = None
    buffer = deque()
    out_reg = None
    out_kind = None
    credit_reg = False
    counter = rx_depth
    withheld = 0
    barrier_pending = False
    barrier_left = 0
    barrier_token_sent = False
    resumed = False
    snapshot_hold = False
    late = False
    drained_reg = False
    due_reg = False

    sender_available = depth if sender_credits is None else sender_credits
    sender_pending = deque()
    next_flit = 0
    receiver_pending = deque()
    received = returned = 0

    for cycle in range(cycles):
        command = commands.get(cycle)
        if command not in (None, "BARRIER", "SNAPSHOT", "RESUME"):
            raise ValueError(f"unknown lane command {command!r}")

        # output pins
        if out_reg is not None:
            trace.flits_out.append((cycle, out_reg))
            if out_kind == "barrier":
                trace.barrier_tokens.append(cycle)
            elif out_kind == "resume":
                trace.resume_tokens.append(cycle)
        if credit_reg:
            trace.credits_out.append(cycle)
        trace.drained.append(drained_reg)
        trace.tokens_due.append(due_reg)
        trace.late.append(late)
        trace.occupancy.append(len(buffer))
        trace.counter.append(counter)

        # upstream sender
        if credit_reg:
            sender_pending.append(cycle + sender_delay)
        while sender_pending and sender_pending[0] <= cycle:
            sender_pending.popleft()
            sender_available += 1
        in_pin = None
        if next_flit < len(flits) and sender_available and send_when(cycle):
            in_pin = flits[next_flit]
            next_flit += 1
            sender_available -= 1
            trace.flits_in.append((cycle, in_pin))

        # downstream receiver
        if out_reg is not None:
            received += 1
            receiver_pending.append(cycle + rx_delay)
            if received - returned > rx_depth:
                raise ModelMismatch(f"receiver overflow in cycle {cycle}")
        credit_in = bool(receiver_pending and receiver_pending[0] <= cycle and return_when(cycle))
        if credit_in:
            receiver_pending.popleft()
            returned += 1
            trace.credits_in.append(cycle)

        # send decision from registered state and the credit pin of this cycle
        credit_ok = counter > 0 or credit_in
        if barrier_pending:
            forward = barrier_left > 0
        else:
            forward = bool(buffer) and not snapshot_hold and command != "SNAPSHOT"
        send_flit = forward and credit_ok
        send_barrier = (barrier_pending and not barrier_token_sent and barrier_left == 0
                        and credit_ok)
        send_resume = barrier_pending and barrier_token_sent and resumed and credit_ok
        send = None
        kind = None
        if send_flit:
            send = buffer.popleft()
        elif send_barrier:
            send, kind = BARRIER_TOKEN, "barrier"
        elif send_resume:
            send, kind = RESUME_TOKEN, "resume"
        counter_next = counter + credit_in - (send is not None)
        if counter_next > rx_depth:
            raise ModelMismatch(f"downstream credit counter above {rx_depth} in cycle {cycle}")

        # upstream credit, withheld from the barrier until resume reaches the channel
        returning = (not barrier_pending or resumed) and command != "BARRIER"
        owed = withheld + send_flit
        pulse = returning and owed > 0
        withheld = owed - pulse

        # buffer write and late flag
        late_next = late
        if in_reg is not None:
            buffer.append(in_reg)
            if len(buffer) > depth:
                raise ModelMismatch(f"buffer overflow in cycle {cycle}")
            late_next = late or snapshot_hold or command == "SNAPSHOT"

        # tile flags, registered
        drained_now = barrier_token_sent and not resumed and counter == rx_depth
        due_now = barrier_pending

        # epoch state, in which a second BARRIER before RESUME changes nothing
        repeated = command == "BARRIER" and barrier_pending and not resumed
        if command == "BARRIER" and not repeated:
            if barrier_pending:
                raise ModelMismatch(f"BARRIER in cycle {cycle} with tokens still due")
            barrier_pending = True
            barrier_left = len(buffer) - (in_reg is not None)
            barrier_token_sent = False
            resumed = False
            trace.barrier_counts[cycle] = barrier_left
        elif barrier_pending:
            barrier_left -= send_flit
        if command == "SNAPSHOT":
            snapshot_hold = True
            trace.frozen[cycle] = list(buffer)[:len(buffer) - (in_reg is not None)]
        if command == "RESUME":
            if not barrier_pending:
                raise ModelMismatch(f"RESUME in cycle {cycle} without a barrier")
            resumed = True
            snapshot_hold = False
            late_next = False
        barrier_token_sent = barrier_token_sent or send_barrier
        if send_resume:
            barrier_pending = barrier_token_sent = resumed = False

        in_reg = in_pin
        out_reg = send
        out_kind = kind
        credit_reg = pulse
        counter = counter_next
        late = late_next
        drained_reg = drained_now
        due_reg = due_now

    trace.buffer = list(buffer)
    trace.withheld = withheld
    trace.sender_credits = sender_available + len(sender_pending)
    return trace


def lane_epochs(trace):
    epochs = []
    for cycle in sorted(trace.commands):
        if trace.commands[cycle] == "BARRIER":
            if epochs and epochs[-1][1] is None:
                continue
            epochs.append([cycle, None])
        elif trace.commands[cycle] == "RESUME" and epochs and epochs[-1][1] is None:
            epochs[-1][1] = cycle
    return epochs


def check_lane_trace(trace):
    """Pin-level rules of one lane, applicable to a trace taken from the RTL as well."""
    sent = [flit for _, flit in trace.flits_in]
    forwarded = trace.forwarded
    check_equal("flit order", [flit for _, flit in forwarded], sent[:len(forwarded)])

    for (in_cycle, _), (out_cycle, _) in zip(trace.flits_in, forwarded):
        if out_cycle < in_cycle + 3:
            raise ModelMismatch(f"flit in at {in_cycle} out at {out_cycle}, latency below 3")

    if len(set(trace.credits_out)) != len(trace.credits_out):
        raise ModelMismatch("two upstream credits in one cycle")
    if len(trace.credits_out) > len(trace.flits_in):
        raise ModelMismatch("more upstream credits than flits received")

    epochs = lane_epochs(trace)
    starts = [barrier for barrier, _ in epochs] + [trace.cycles]
    for (barrier, resume), following in zip(epochs, starts[1:]):
        window = range(barrier + 1, following + 2)
        barrier_tokens = [c for c in trace.barrier_tokens if c in window]
        resume_tokens = [c for c in trace.resume_tokens if c in window]
        if len(barrier_tokens) > 1 or len(resume_tokens) > 1:
            raise ModelMismatch(f"{len(barrier_tokens)} barrier and {len(resume_tokens)} resume"
                                f" tokens for the barrier in cycle {barrier}")
        if resume is None and resume_tokens:
            raise ModelMismatch(f"resume token in cycle {resume_tokens[0]} without RESUME")
        if barrier_tokens and barrier_tokens[0] < barrier + 2:
            raise ModelMismatch(f"barrier token in cycle {barrier_tokens[0]} before b+2")

        # flits ahead: on the input pins by b-2 and not on the output pins by b+1
        arrived = sum(1 for c, _ in trace.flits_in if c <= barrier - 2)
        left = sum(1 for c, _ in forwarded if c <= barrier + 1)
        stop = barrier_tokens[0] if barrier_tokens else following + 2
        ahead = sum(1 for c, _ in forwarded if barrier + 1 < c < stop)
        if barrier_tokens and ahead != arrived - left:
            raise ModelMismatch(f"{ahead} flits ahead of the barrier token in cycle"
                                f" {barrier_tokens[0]}, expected {arrived - left}")

        if barrier_tokens:
            stop = resume_tokens[0] if resume_tokens else following + 2
            between = [c for c, _ in forwarded if barrier_tokens[0] < c < stop]
            if between:
                raise ModelMismatch(
                    f"flit in cycle {between[0]} after the barrier token in cycle"
                    f" {barrier_tokens[0]}")
        if resume_tokens:
            if not barrier_tokens or resume_tokens[0] < max(barrier_tokens[0], resume + 1) + 1:
                raise ModelMismatch(f"resume token in cycle {resume_tokens[0]} out of order")

        end = following + 1 if resume is None else resume + 1
        held = [c for c in trace.credits_out if barrier < c <= end]
        if held:
            raise ModelMismatch(f"upstream credit in cycle {held[0]} under the barrier")

        end = resume_tokens[0] if resume_tokens else following + 1
        for cycle in range(barrier + 2, min(end, trace.cycles - 1) + 1):
            if not trace.tokens_due[cycle]:
                raise ModelMismatch(f"tokens_due low in cycle {cycle} with a token to send")

    due_windows = []
    for barrier, _ in epochs:
        tokens = [c for c in trace.resume_tokens if c > barrier]
        due_windows.append((barrier + 2, tokens[0] if tokens else trace.cycles))
    for cycle, due in enumerate(trace.tokens_due):
        if due and not any(start <= cycle <= end for start, end in due_windows):
            raise ModelMismatch(f"tokens_due high in cycle {cycle} with no token to send")

    for cycle, drained in enumerate(trace.drained):
        if not drained:
            continue
        out_count = sum(1 for c, _ in trace.flits_out if c <= cycle - 1)
        in_count = sum(1 for c in trace.credits_in if c <= cycle - 2)
        token_seen = any(c <= cycle - 1 for c in trace.barrier_tokens)
        if out_count != in_count or not token_seen:
            state = "sent" if token_seen else "not sent"
            raise ModelMismatch(
                f"drained in cycle {cycle} with {out_count - in_count} credits out,"
                f" token {state}")
        open_epoch = [barrier for barrier, resume in epochs
                      if barrier < cycle and (resume is None or cycle <= resume + 1)]
        if not open_epoch:
            raise ModelMismatch(f"drained in cycle {cycle} after RESUME")


def lane_rate(trace, start, stop):
    count = sum(1 for cycle, _ in trace.forwarded if start <= cycle < stop)
    return count / (stop - start)


# vectors for the testbenches

def random_flit(rng):
    return Flit(rng.randrange(0xFF), rng.getrandbits(64))


def secded_vector_lines(rng, count=200):
    lines = []
    words = [0, MASK32, 0x5555_5555, 0xAAAA_AAAA] + [1 << i for i in range(32)]
    words += [rng.getrandbits(32) for _ in range(count - len(words))]
    for data in words:
        codeword = secded_encode(data)
        single = codeword ^ 1 << rng.randrange(39)
        first, second = rng.sample(range(39), 2)
        received = [codeword, single, codeword ^ 1 << first ^ 1 << second]
        while True:
            triple = codeword
            for bit in rng.sample(range(39), 3):
                triple ^= 1 << bit
            if (triple >> 32 ^ secded_check_bits(triple & MASK32)) & 0x3F > 38:
                received.append(triple)
                break
        for word in received:
            decoded = secded_decode(word)
            lines.append(
                f"{data:08x} {codeword:010x} {word:010x} {decoded.data:08x} {decoded.status}")
    return lines


def misr_vector_lines(rng, count=256):
    lines = []
    for index in range(count):
        before = MISR_SEED if index == 0 else rng.getrandbits(32)
        if index % 2:
            before |= 1 << 31
        word = rng.getrandbits(32)
        lines.append(f"{before:08x} {word:08x} {misr_step(before, word):08x}")
    return lines


def snapshot_example_lines(rng, depth):
    frozen = [[random_flit(rng) for _ in range(rng.randrange(depth + 1))] for _ in range(LANES)]
    frozen[0] = []
    frozen[LANES - 1] = [random_flit(rng) for _ in range(depth)]
    north = [rng.getrandbits(64) for _ in range(7)]
    south = [rng.getrandbits(64) for _ in range(3)]
    late = True
    image = snapshot_image(depth, frozen, north, south, late)

    lines = [f"depth {depth}", f"beats_north {len(north)}", f"beats_south {len(south)}",
             f"late {int(late)}"]
    for lane, entries in enumerate(frozen):
        for slot, flit in enumerate(entries):
            lines.append(f"frozen {lane} {slot} {flit.side:02x} {flit.data:016x}")
    lines += [f"north {index} {beat:016x}" for index, beat in enumerate(north)]
    lines += [f"south {index} {beat:016x}" for index, beat in enumerate(south)]
    for address, word in enumerate(image):
        lines.append(f"word {address} {word:08x} {secded_encode(word):010x}")
    lines += [f"words {len(image)}", f"signature {image[-1]:08x}"]
    return lines


def sequencer_table_lines(depth):
    lines = []
    for state, code, valid, fits, outcome, valid_after in state_table(depth):
        command = COMMAND_NAMES.get(code, f"ILLEGAL{code}")
        broadcast = {TILE_BARRIER: "BARRIER", TILE_SNAPSHOT: "SNAPSHOT",
                     TILE_RESUME: "RESUME"}.get(outcome.broadcast, "-")
        lines.append(f"{STATE_NAMES[state]} {command} {int(valid)} {int(fits)} "
                     f"{'taken' if outcome.taken else 'rejected'} {STATE_NAMES[outcome.state]} "
                     f"{broadcast} {int(valid_after)}")
    return lines


LANE_EXAMPLE_COMMANDS = {40: "BARRIER", 70: "SNAPSHOT", 100: "RESUME"}


def lane_example_trace(depth, rng):
    flits = [random_flit(rng) for _ in range(60)]
    return simulate_lane(depth, 140, flits, LANE_EXAMPLE_COMMANDS,
                         send_when=lambda cycle: cycle < 20 or 34 <= cycle < 42 or cycle >= 75)


def pin_fields(flit):
    if flit is None:
        return ["0", "00", "0" * 16]
    return ["1", f"{flit.side:02x}", f"{flit.data:016x}"]


def lane_example_lines(depth, rng):
    trace = lane_example_trace(depth, rng)
    inputs = dict(trace.flits_in)
    outputs = dict(trace.flits_out)
    credits_in = set(trace.credits_in)
    credits_out = set(trace.credits_out)
    codes = {"BARRIER": "B", "SNAPSHOT": "S", "RESUME": "R"}
    lines = []
    for cycle in range(trace.cycles):
        flit_in = inputs.get(cycle)
        flit_out = outputs.get(cycle)
        fields = [str(cycle), codes.get(trace.commands.get(cycle), "-")]
        fields += pin_fields(flit_in)
        fields.append(str(int(cycle in credits_in)))
        fields += pin_fields(flit_out)
        fields += [str(int(cycle in credits_out)), str(int(trace.drained[cycle])),
                   str(int(trace.late[cycle])), str(int(trace.tokens_due[cycle]))]
        lines.append(" ".join(fields))
    return lines


VECTOR_FILES = ("secded_vectors.txt", "misr_vectors.txt", "snapshot_example.txt",
                "sequencer_table.txt", "lane_example.txt")


def vector_files(depth=None):
    depth = buffer_depth() if depth is None else depth
    return {
        "secded_vectors.txt": secded_vector_lines(random.Random(39)),
        "misr_vectors.txt": misr_vector_lines(random.Random(32)),
        "snapshot_example.txt": snapshot_example_lines(random.Random(51), depth),
        "sequencer_table.txt": sequencer_table_lines(depth),
        "lane_example.txt": lane_example_lines(depth, random.Random(8)),
    }


GENERATED_LINE = "# generated by model/qdc_ref.py (python3 -m model.qdc_ref vectors), do not edit"


def write_vectors(folder, depth=None):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name, lines in vector_files(depth).items():
        (folder / name).write_text("\n".join([GENERATED_LINE] + lines) + "\n")


def read_vector_lines(path):
    return [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.qdc_ref")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the test vectors into a folder")
    vectors.add_argument("folder")
    vectors.add_argument("--depth", type=int, default=None)
    arguments = parser.parse_args(argv)
    if arguments.command == "vectors":
        write_vectors(arguments.folder, arguments.depth)
    return 0


if __name__ == "__main__":
    sys.exit(main())
