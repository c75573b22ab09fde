import itertools
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import qdc_ref as ref  # noqa: E402
from model.qdc_ref import Flit, ModelMismatch  # noqa: E402

DEPTH = 10
STREAM = itertools.count()


def flits(count, rng=None):
    rng = rng or random.Random(count)
    return [Flit(rng.randrange(0xFF), next(STREAM)) for _ in range(count)]


def pulses(cycles, start, stop):
    return [c for c in cycles if start <= c < stop]


# package

def test_constants_match_package():
    package = ref.read_package()
    for name in ("RX_DEPTH", "COLUMNS", "LANES", "TOKEN_SIDE", "SNAPSHOT_WORD_LIMIT", "MISR_SEED",
                 "MISR_POLY", "TILE_BARRIER", "TILE_SNAPSHOT", "TILE_RESUME", "CMD_EPOCH",
                 "CMD_SNAPSHOT", "CMD_READOUT", "CMD_BIST", "CMD_RESUME"):
        assert getattr(ref, name) == package[name], name
    for code, name in enumerate(ref.STATE_NAMES):
        assert package[f"STATE_{name}"] == code
    assert 4 <= package["BUFFER_DEPTH"] <= 12


# sec-ded

def hamming_reference(data):
    positions = [0] * 39
    data_positions = [p for p in range(1, 39) if p & (p - 1)]
    for i, p in enumerate(data_positions):
        positions[p] = data >> i & 1
    check = 0
    for b in range(6):
        check |= sum(positions[p] for p in range(1, 39) if p >> b & 1) % 2 << b
    overall = (bin(data).count("1") + bin(check).count("1")) % 2
    return (overall << 6 | check) << 32 | data


def test_secded_positions():
    assert ref.DATA_POSITIONS[:5] == (3, 5, 6, 7, 9)
    assert ref.DATA_POSITIONS[-1] == 38
    assert len(ref.DATA_POSITIONS) == 32
    assert not {1, 2, 4, 8, 16, 32} & set(ref.DATA_POSITIONS)


def test_secded_encode_known_words():
    assert ref.secded_encode(0) == 0
    rng = random.Random(7)
    for data in [ref.MASK32, 1, 1 << 31] + [rng.getrandbits(32) for _ in range(500)]:
        codeword = ref.secded_encode(data)
        assert codeword == hamming_reference(data)
        assert ref.parity(codeword) == 0
        assert ref.secded_decode(codeword) == (data, ref.ECC_CLEAN, None)


def test_secded_single_and_double_errors_exhaustive():
    rng = random.Random(2024)
    words = [0, ref.MASK32] + [rng.getrandbits(32) for _ in range(298)]
    for data in words:
        codeword = ref.secded_encode(data)
        for bit in range(39):
            decoded = ref.secded_decode(codeword ^ 1 << bit)
            assert decoded == (data, ref.ECC_CORRECTED, bit)
        for first, second in itertools.combinations(range(39), 2):
            received = codeword ^ 1 << first ^ 1 << second
            decoded = ref.secded_decode(received)
            assert decoded.status == ref.ECC_UNCORRECTABLE
            assert decoded.data == received & ref.MASK32


def test_secded_syndrome_beyond_38_is_uncorrectable():
    codeword = ref.secded_encode(0x1234_5678)
    found = 0
    for bits in itertools.combinations(range(39), 3):
        received = codeword ^ sum(1 << b for b in bits)
        syndrome = (received >> 32 ^ ref.secded_check_bits(received & ref.MASK32)) & 0x3F
        if syndrome > 38:
            found += 1
            assert ref.secded_decode(received).status == ref.ECC_UNCORRECTABLE
    assert found


# misr

def misr_bitwise(signature, word):
    feedback = signature >> 31
    shifted = (signature << 1) & ref.MASK32
    for b in range(32):
        if ref.MISR_POLY >> b & 1 and feedback:
            shifted ^= 1 << b
    return shifted ^ word


def test_misr_step():
    assert ref.misr_step(0x8000_0000, 0) == 0x04C1_1DB7
    assert ref.misr_step(0x0000_0001, 0) == 0x0000_0002
    assert ref.misr_step(0xFFFF_FFFF, 0) == 0xFB3E_E249
    assert ref.misr([]) == ref.MISR_SEED
    rng = random.Random(3)
    signature = ref.MISR_SEED
    words = [rng.getrandbits(32) for _ in range(1000)]
    for word in words:
        signature = misr_bitwise(signature, word)
    assert ref.misr(words) == signature


def test_misr_sees_every_word_and_order():
    rng = random.Random(5)
    words = [rng.getrandbits(32) for _ in range(64)]
    signature = ref.misr(words)
    for index in range(len(words)):
        changed = list(words)
        changed[index] ^= 1 << (index % 32)
        assert ref.misr(changed) != signature
    assert ref.misr(words[1:] + words[:1]) != signature


# snapshot image

def test_stream_order_alternates_then_continues_alone():
    assert ref.stream_order(2, 2) == [("north", 0), ("south", 0), ("north", 1), ("south", 1)]
    assert ref.stream_order(3, 1) == [("north", 0), ("south", 0), ("north", 1), ("north", 2)]
    assert ref.stream_order(1, 3) == [("north", 0), ("south", 0), ("south", 1), ("south", 2)]
    assert ref.stream_order(0, 2) == [("south", 0), ("south", 1)]
    assert ref.stream_order(0, 0) == []


def test_snapshot_layout():
    rng = random.Random(11)
    frozen = [flits(n, rng) for n in (0, 1, 10, 3, 0, 0, 7, 2)]
    north = [rng.getrandbits(64) for _ in range(5)]
    south = [rng.getrandbits(64) for _ in range(2)]
    image = ref.snapshot_image(DEPTH, frozen, north, south, late=True)

    assert len(image) == 24 * DEPTH + 2 * 7 + 3
    assert image[0] == DEPTH | 5 << 4 | 2 << 14 | 0x51 << 24

    for lane in range(8):
        for slot in range(DEPTH):
            address = 1 + 3 * (lane * DEPTH + slot)
            triple = image[address:address + 3]
            if slot < len(frozen[lane]):
                flit = frozen[lane][slot]
                assert triple == [flit.data & ref.MASK32, flit.data >> 32, 0x100 | flit.side]
            else:
                assert triple == [0, 0, 0]

    stream = image[1 + 24 * DEPTH:-2]
    beats = [north[0], south[0], north[1], south[1], north[2], north[3], north[4]]
    assert stream == [half for beat in beats for half in (beat & ref.MASK32, beat >> 32)]

    trailer = image[-2]
    assert trailer & 1 == 1
    assert trailer >> 1 & 0x7F == 23
    assert trailer >> 8 & 0x3FF == 5
    assert trailer >> 18 & 0x3FF == 2
    assert trailer >> 28 == 0
    assert image[-1] == ref.misr(image[:-1])


def test_snapshot_without_stream_or_frozen_entries():
    image = ref.snapshot_image(4, [[] for _ in range(8)], [], [], late=False)
    assert image[1:-2] == [0] * 96
    assert image[-2] == 0
    assert len(image) == 99


def test_snapshot_limit_boundaries():
    for depth in range(4, 13):
        room = ref.SNAPSHOT_WORD_LIMIT - 24 * depth - 3
        inside = room // 2
        assert ref.snapshot_fits(depth, inside, 0)
        assert ref.snapshot_fits(depth, 0, inside)
        assert not ref.snapshot_fits(depth, inside + 1, 0)
        assert not ref.snapshot_fits(depth, inside // 2 + 1, inside - inside // 2)
    assert ref.snapshot_word_count(10, 778, 0) == 1799
    assert ref.snapshot_word_count(10, 779, 0) == 1801
    assert ref.snapshot_word_count(10, 1023, 1023) > ref.SRAM_WORDS


def test_snapshot_rejects_bad_inputs():
    with pytest.raises(ValueError):
        ref.snapshot_image(4, [[] for _ in range(7)], [], [], False)
    with pytest.raises(ValueError):
        ref.snapshot_image(4, [flits(5)] + [[] for _ in range(7)], [], [], False)


# readout

def test_readout_corrects_and_counts():
    rng = random.Random(17)
    image = ref.snapshot_image(DEPTH, [flits(rng.randrange(11), rng) for _ in range(8)],
                               [rng.getrandbits(64) for _ in range(30)], [], False)
    sram = ref.snapshot_sram(image) + [0] * (ref.SRAM_WORDS - len(image))
    sram[0] ^= 1 << 5
    sram[7] ^= 1 << 33
    sram[9] ^= 1 << 38
    sram[20] ^= 1 << 2 | 1 << 30
    result = ref.readout(sram, len(image))
    assert len(result.words) == len(image)
    assert result.last == len(image) - 1
    assert result.corrected == 3
    assert result.uncorrectable == 1
    for address, word in enumerate(result.words):
        if address == 20:
            assert word == image[20] ^ (1 << 2 | 1 << 30)
            assert result.statuses[20] == ref.ECC_UNCORRECTABLE
        else:
            assert word == image[address]
    assert ref.ecc_count_register(3, 1) == 0x0001_0003
    assert ref.ecc_count_register(70000, 2) == 0x0002_FFFF


# march c-

def test_march_sequence():
    size = 8
    ops = list(ref.march_operations(size))
    assert len(ops) == 2 * 10 * size
    first = [op for op in ops if op.background == ref.SOLID]
    start = [(op.element, op.address, op.op) for op in first[:3]]
    assert start == [(0, 0, "w"), (0, 1, "w"), (0, 2, "w")]
    m1 = [(op.address, op.op, op.value) for op in first if op.element == 1][:4]
    assert m1 == [(0, "r", 0), (0, "w", ref.MASK39), (1, "r", 0), (1, "w", ref.MASK39)]
    m3 = [(op.address, op.op) for op in first if op.element == 3][:4]
    assert m3 == [(7, "r"), (7, "w"), (6, "r"), (6, "w")]
    m5 = [op for op in first if op.element == 5]
    assert [op.address for op in m5] == list(range(size))
    assert all(op.op == "r" and op.value == 0 for op in m5)
    assert [op.background for op in ops] == [0] * 80 + [1] * 80


def test_march_checkerboard_values():
    assert ref.march_value(ref.CHECKERBOARD, 0, 0) == 0x2A_AAAA_AAAA
    assert ref.march_value(ref.CHECKERBOARD, 0, 1) == 0x55_5555_5555
    assert ref.march_value(ref.CHECKERBOARD, 1, 0) == 0x55_5555_5555
    assert ref.march_value(ref.CHECKERBOARD, 1, 3) == 0x2A_AAAA_AAAA
    assert ref.march_value(ref.SOLID, 1, 5) == (1 << 39) - 1


def test_march_fault_free_passes():
    assert ref.march_run(16) == []
    assert ref.march_run(16, start=[ref.MASK39] * 16) == []
    assert ref.bist_fail_register([]) == 0


def test_march_stuck_at_one():
    failures = ref.march_run(16, [ref.StuckAt(5, 3, 1)])
    first = failures[0]
    assert (first.background, first.element, first.address) == (ref.SOLID, 1, 5)
    assert first.read == 1 << 3
    assert ref.bist_fail_register(failures) == 5 | 1 << 12 | 1 << 31
    elements = {(f.background, f.element) for f in failures}
    assert elements == {(0, 1), (0, 3), (0, 5), (1, 1), (1, 3), (1, 5)}


def test_march_stuck_at_zero():
    failures = ref.march_run(16, [ref.StuckAt(11, 38, 0)])
    first = failures[0]
    assert (first.background, first.element, first.address) == (ref.SOLID, 2, 11)
    assert ref.bist_fail_register(failures) == 11 | 2 << 12 | 1 << 31
    checker = [f for f in failures if f.background == ref.CHECKERBOARD]
    assert (checker[0].element, checker[0].address) == (1, 11)


def test_march_on_full_memory():
    failures = ref.march_run(ref.SRAM_WORDS, [ref.StuckAt(2047, 0, 1)])
    assert (failures[0].element, failures[0].address) == (1, 2047)
    assert ref.bist_fail_register(failures) == 2047 | 1 << 12 | 1 << 31


# epoch sequencer

IDLE, DRAIN, FROZEN, SNAPSHOTTING, SAVED, READING, TESTING, RESUMING = range(8)
EPOCH, SNAPSHOT, READOUT, BIST, RESUME = 1, 2, 3, 4, 5


def expected_outcome(state, code, valid, fits):
    if state == IDLE and code == EPOCH:
        return True, DRAIN, ref.TILE_BARRIER, valid
    if state in (IDLE, SAVED) and code == BIST:
        return True, TESTING, None, False
    if state in (IDLE, SAVED) and code == READOUT and valid:
        return True, READING, None, valid
    if state == FROZEN and code == SNAPSHOT and fits:
        return True, SNAPSHOTTING, ref.TILE_SNAPSHOT, False
    if state in (DRAIN, FROZEN, SAVED) and code == RESUME:
        return True, RESUMING, ref.TILE_RESUME, valid
    return False, state, None, valid


def test_sequencer_state_table():
    rows = ref.state_table(DEPTH)
    assert len(rows) == 8 * 8 * 2 * 2
    taken = 0
    for state, code, valid, fits, outcome, valid_after in rows:
        expected = expected_outcome(state, code, valid, fits)
        assert (outcome.taken, outcome.state, outcome.broadcast, valid_after) == expected, \
            (ref.STATE_NAMES[state], code, valid, fits)
        taken += outcome.taken
    assert taken == 30


def test_sequencer_rejection_is_recorded():
    sequencer = ref.Sequencer(DEPTH)
    for code in (0, 6, 7, SNAPSHOT, RESUME, READOUT):
        outcome = sequencer.command(code)
        assert not outcome.taken and sequencer.state == IDLE
        assert sequencer.rejected_code == code
        assert sequencer.status() == 1 << 8 | code << 16


def test_sequencer_epoch_cycle():
    sequencer = ref.Sequencer(DEPTH)
    assert sequencer.command(EPOCH).broadcast == ref.TILE_BARRIER
    sequencer.tick()
    assert sequencer.state == DRAIN
    sequencer.tick(region_drained=True)
    assert sequencer.state == FROZEN
    assert not sequencer.command(SNAPSHOT, 779, 0).taken
    assert sequencer.state == FROZEN and sequencer.rejected_code == SNAPSHOT
    assert sequencer.command(SNAPSHOT, 700, 78).broadcast == ref.TILE_SNAPSHOT
    assert (sequencer.beats_north, sequencer.beats_south) == (700, 78)
    sequencer.tick(tiles_done=True)
    assert sequencer.state == SAVED and sequencer.snapshot_valid

    assert sequencer.command(READOUT).taken
    sequencer.tick(readout_done=True)
    assert sequencer.state == SAVED and sequencer.snapshot_valid

    assert sequencer.command(BIST).taken and not sequencer.snapshot_valid
    sequencer.tick(bist_done=True)
    assert sequencer.state == SAVED and sequencer.bist_done
    assert not sequencer.command(READOUT).taken

    assert sequencer.command(RESUME).broadcast == ref.TILE_RESUME
    for _ in range(ref.RESUME_CYCLES - 1):
        sequencer.tick()
        assert sequencer.state == RESUMING
    sequencer.tick()
    assert sequencer.state == IDLE


def test_sequencer_returns_to_idle_and_keeps_valid():
    sequencer = ref.Sequencer(DEPTH, state=SAVED, snapshot_valid=True)
    sequencer.command(RESUME)
    for _ in range(ref.RESUME_CYCLES):
        sequencer.tick()
    assert sequencer.state == IDLE and sequencer.snapshot_valid
    assert sequencer.command(READOUT).taken
    sequencer.tick()
    assert sequencer.state == READING
    sequencer.tick(readout_done=True)
    assert sequencer.state == IDLE
    assert sequencer.command(BIST).taken
    sequencer.tick(bist_done=True)
    assert sequencer.state == IDLE and not sequencer.snapshot_valid
    assert not sequencer.command(READOUT).taken


def test_sequencer_drain_timeout_and_abandon():
    sequencer = ref.Sequencer(DEPTH)
    sequencer.command(EPOCH, drain_timeout=5)
    for _ in range(4):
        sequencer.tick()
    assert not sequencer.drain_timeout_error
    sequencer.tick()
    assert sequencer.drain_timeout_error and sequencer.state == DRAIN
    assert sequencer.status() == DRAIN | 1 << 9
    assert sequencer.command(RESUME).taken

    sequencer = ref.Sequencer(DEPTH)
    sequencer.command(EPOCH, drain_timeout=0)
    for _ in range(1 << 17):
        sequencer.tick()
    assert not sequencer.drain_timeout_error


# channel

def run(depth, cycles, count, **options):
    trace = ref.simulate_lane(depth, cycles, flits(count), **options)
    ref.check_lane_trace(trace)
    return trace


def test_latency_and_credit_with_flit():
    trace = run(DEPTH, 20, 1, send_when=lambda c: c == 5)
    assert trace.flits_in[0][0] == 5
    assert trace.flits_out[0][0] == 8
    assert trace.credits_out == [8]
    assert trace.credits_in == [15]


@pytest.mark.parametrize("depth", range(4, 13))
def test_sustained_rate(depth):
    trace = run(depth, 1100, 2000)
    assert ref.lane_rate(trace, 200, 1000) == min(depth, 8) / 8
    forwarded = [flit for _, flit in trace.flits_out]
    assert forwarded == [flit for _, flit in trace.flits_in][:len(forwarded)]
    assert max(trace.occupancy) <= depth


def test_receiver_loop_of_eight():
    assert ref.lane_rate(run(DEPTH, 1100, 2000, rx_depth=8), 200, 1000) == 1
    assert ref.lane_rate(run(DEPTH, 1100, 2000, rx_depth=7), 200, 1000) == 7 / 8
    assert ref.lane_rate(run(DEPTH, 1100, 2000, rx_depth=8, rx_delay=8), 200, 1100) == 8 / 9

    trace = run(DEPTH, 40, 3, rx_depth=1)
    assert [c for c, _ in trace.flits_out] == [3, 11, 19]
    assert trace.credits_in == [10, 18, 26]


def test_sender_loop_of_eight():
    trace = run(4, 40, 8)
    assert [c for c, _ in trace.flits_in] == [0, 1, 2, 3, 8, 9, 10, 11]
    assert trace.credits_out[:4] == [3, 4, 5, 6]


def test_barrier_count_token_and_frozen_flits():
    barrier = 30
    trace = run(DEPTH, 200, 200, commands={barrier: "BARRIER"},
                return_when=lambda c: not 20 <= c < 28)
    count = trace.barrier_counts[barrier]
    assert count == trace.occupancy[barrier] > 0

    written_before = [f for c, f in trace.flits_in if c + 1 <= barrier - 1]
    before_barrier = [f for c, f in trace.flits_out if c <= barrier and f != ref.TOKEN]
    frozen_start = len(before_barrier) + count
    assert written_before == [f for _, f in trace.flits_in][:frozen_start]

    token = trace.token_cycles
    assert len(token) == 1
    out_after = [c for c, f in trace.flits_out if c > barrier]
    assert len(out_after) == count + 1 and out_after[-1] == token[0]

    in_register = [f for c, f in trace.flits_in if c == barrier - 1]
    assert in_register and trace.buffer[0] == in_register[0]
    assert trace.buffer == [f for _, f in trace.flits_in][frozen_start:]

    assert pulses(trace.credits_out, barrier + 1, 200) == []
    assert trace.withheld == count
    assert trace.sender_credits == 0


def test_drained_only_when_empty_and_timing():
    barrier = 30
    trace = run(DEPTH, 200, 25, commands={barrier: "BARRIER"},
                return_when=lambda c: not 32 <= c < 50)
    last_credit = trace.credits_in[-1]
    assert trace.token_cycles == [31]
    assert pulses(trace.credits_in, 32, 200) == [50, 51, 52, 53]
    assert not any(trace.drained[:55])
    assert len(trace.credits_in) == len(trace.flits_out)
    first_drained = trace.drained.index(True)
    assert first_drained == last_credit + 2
    assert all(trace.drained[first_drained:])


def test_drained_with_empty_channel():
    trace = run(DEPTH, 40, 0, commands={10: "BARRIER"})
    assert trace.barrier_counts[10] == 0
    assert trace.token_cycles == [11]
    assert trace.credits_in == [18]
    assert trace.drained.index(True) == 20


def test_resume_returns_credits_and_restarts_with_oldest():
    barrier, snapshot, resume = 30, 60, 90
    epoch = {barrier: "BARRIER", snapshot: "SNAPSHOT", resume: "RESUME"}
    trace = run(DEPTH, 300, 120, commands=epoch,
                send_when=lambda c: c < 34 or c >= 70)
    frozen = trace.frozen[snapshot]
    assert frozen
    after = [(c, f) for c, f in trace.flits_out if c > resume]
    assert after[0] == (resume + 1, frozen[0])
    assert [f for _, f in after[:len(frozen)]] == frozen

    withheld = trace.barrier_counts[barrier]
    returned = pulses(trace.credits_out, resume + 1, 300)
    owed_now = withheld + trace.occupancy[resume]
    assert trace.occupancy[resume] > len(frozen)
    assert returned[:owed_now] == list(range(resume + 1, resume + 1 + owed_now))
    assert len(trace.credits_out) == len(trace.flits_in) == 120
    assert trace.sender_credits == DEPTH
    assert not any(trace.drained[resume + 1:])


def test_resume_before_token_cancels_it():
    barrier, resume = 30, 40
    trace = run(DEPTH, 200, 60, commands={barrier: "BARRIER", resume: "RESUME"},
                return_when=lambda c: c < 20 or c >= 45)
    assert trace.token_cycles == []
    assert len(trace.flits_out) == 60
    assert trace.sender_credits == DEPTH


def test_late_flag():
    barrier, snapshot, resume = 30, 60, 100
    epoch = {barrier: "BARRIER", snapshot: "SNAPSHOT", resume: "RESUME"}
    trace = run(DEPTH, 150, 60, commands=epoch,
                send_when=lambda c: c < 32 or c >= 80)
    first_late_flit = min(c for c, _ in trace.flits_in if c >= 80)
    assert not any(trace.late[:first_late_flit + 2])
    assert all(trace.late[first_late_flit + 2:resume])
    assert not any(trace.late[resume:])

    quiet = run(DEPTH, 150, 60, commands=epoch,
                send_when=lambda c: c < 32 or c >= resume)
    assert not any(quiet.late)


def test_second_epoch_and_random_traffic():
    for seed in range(40):
        rng = random.Random(seed)
        depth = rng.randrange(4, 13)
        barrier = rng.randrange(5, 60)
        commands = {barrier: "BARRIER"}
        if rng.random() < 0.8:
            snapshot = barrier + rng.randrange(1, 40)
            commands[snapshot] = "SNAPSHOT"
            resume = snapshot + rng.randrange(1, 40)
        else:
            resume = barrier + rng.randrange(1, 10)
        commands[resume] = "RESUME"
        commands[resume + rng.randrange(20, 60)] = "BARRIER"
        send_mask = [rng.random() < 0.7 for _ in range(400)]
        return_mask = [rng.random() < 0.6 for _ in range(400)]
        trace = ref.simulate_lane(depth, 400, flits(300, rng), commands,
                                  send_when=send_mask.__getitem__,
                                  return_when=return_mask.__getitem__)
        ref.check_lane_trace(trace)
        assert len(trace.token_cycles) <= 2


def test_lanes_fill_a_snapshot():
    rng = random.Random(4)
    frozen = []
    for lane in range(8):
        epoch = {20: "BARRIER", 80: "SNAPSHOT"}
        trace = ref.simulate_lane(DEPTH, 120, flits(19 + lane, rng), epoch)
        ref.check_lane_trace(trace)
        frozen.append(trace.frozen[80])
    assert [len(entries) for entries in frozen] == list(range(8))
    image = ref.snapshot_image(DEPTH, frozen, [1, 2], [3], late=False)
    assert image[-2] >> 1 & 0x7F == 28
    assert image[1 + 3 * (7 * DEPTH + 6) + 2] == 0x100 | frozen[7][6].side
    assert image[1 + 3 * (7 * DEPTH + 7):1 + 24 * DEPTH] == [0] * 9


# checkers catch errors

def test_checkers_reject_wrong_values():
    with pytest.raises(ModelMismatch):
        ref.check_codeword(0x1234_5678, ref.secded_encode(0x1234_5678) ^ 1 << 36)

    image = ref.snapshot_image(4, [[] for _ in range(8)], [5], [6], False)
    wrong = list(image)
    wrong[-1] ^= 1
    with pytest.raises(ModelMismatch, match="word 102"):
        ref.check_snapshot_image(wrong, image)

    trace = ref.simulate_lane(DEPTH, 80, flits(30), {20: "BARRIER", 60: "RESUME"})
    ref.check_lane_trace(trace)

    swapped = ref.simulate_lane(DEPTH, 80, flits(30), {20: "BARRIER", 60: "RESUME"})
    swapped.flits_out[2], swapped.flits_out[3] = swapped.flits_out[3], swapped.flits_out[2]
    with pytest.raises(ModelMismatch, match="order"):
        ref.check_lane_trace(swapped)

    leaked = ref.simulate_lane(DEPTH, 80, flits(30), {20: "BARRIER", 60: "RESUME"})
    token = [flit for _, flit in leaked.flits_out].index(ref.TOKEN)
    (early_cycle, early_flit), (late_cycle, _) = leaked.flits_out[token - 1:token + 1]
    leaked.flits_out[token - 1:token + 1] = [(early_cycle, ref.TOKEN), (late_cycle, early_flit)]
    with pytest.raises(ModelMismatch, match="after the token"):
        ref.check_lane_trace(leaked)

    early = ref.simulate_lane(DEPTH, 80, flits(30), {20: "BARRIER", 60: "RESUME"})
    early.drained[early.token_cycles[0]] = True
    with pytest.raises(ModelMismatch, match="drained"):
        ref.check_lane_trace(early)


# vectors

def test_vectors_match_committed_cases(tmp_path):
    ref.write_vectors(tmp_path)
    cases = ROOT / "tests" / "cases"
    for name in ref.VECTOR_FILES:
        assert (tmp_path / name).read_text() == (cases / name).read_text(), name


def test_vectors_decode_as_listed():
    lines = (ROOT / "tests" / "cases" / "secded_vectors.txt").read_text().split("\n")[:-1]
    statuses = [0, 0, 0]
    for line in lines:
        data, codeword, received, decoded, status = (int(field, 16) for field in line.split())
        assert ref.secded_encode(data) == codeword
        assert ref.secded_decode(received)[:2] == (decoded, status)
        statuses[status] += 1
    assert statuses[0] and statuses[1] and statuses[2]
