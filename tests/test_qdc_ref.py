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


def test_resume_code_matches_package():
    package = ref.read_package()
    if "RESUME_SIDE" not in package:
        pytest.skip("qdc_pkg has no RESUME_SIDE yet")
    assert package["RESUME_SIDE"] == ref.RESUME_SIDE == 0xFE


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


def test_march_stuck_at_zero_in_an_odd_bit_of_an_odd_word():
    # the case of the top's fault bench
    failures = ref.march_run(faults=[ref.StuckAt(1029, 13, 0)])
    assert (failures[0].background, failures[0].element, failures[0].address) == (ref.SOLID, 2, 1029)
    assert ref.bist_fail_register(failures) == 0x8000_2405


def test_march_stuck_at_one_in_an_even_bit_of_an_even_word():
    # the even columns' case of the top's fault bench
    failures = ref.march_run(faults=[ref.StuckAt(1030, 6, 1)])
    assert (failures[0].background, failures[0].element, failures[0].address) == (ref.SOLID, 1, 1030)
    assert ref.bist_fail_register(failures) == 0x8000_1406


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
    assert count == trace.occupancy[barrier] - 1 > 0

    forwarded = [f for _, f in trace.forwarded]
    written_before = [f for c, f in trace.flits_in if c + 1 <= barrier - 1]
    left_by_barrier = [f for c, f in trace.forwarded if c <= barrier + 1]
    frozen_start = len(left_by_barrier) + count
    assert written_before == [f for _, f in trace.flits_in][:frozen_start]
    assert forwarded == written_before

    assert len(trace.barrier_tokens) == 1 and trace.resume_tokens == []
    out_after = [c for c, _ in trace.flits_out if c > barrier + 1]
    assert len(out_after) == count + 1 and out_after[-1] == trace.barrier_tokens[0]

    in_register = [f for c, f in trace.flits_in if c == barrier - 1]
    assert in_register and trace.buffer[0] == in_register[0]
    assert trace.buffer == [f for _, f in trace.flits_in][frozen_start:]

    assert pulses(trace.credits_out, barrier + 1, 200) == []
    assert trace.withheld == count + 1
    assert trace.sender_credits == 0


def test_drained_only_when_empty_and_timing():
    barrier = 30
    trace = run(DEPTH, 200, 25, commands={barrier: "BARRIER"},
                return_when=lambda c: not 32 <= c < 50)
    last_credit = trace.credits_in[-1]
    assert trace.barrier_tokens == [barrier + 2]
    assert pulses(trace.credits_in, 32, 200) == [50, 51, 52, 53]
    assert not any(trace.drained[:55])
    assert len(trace.credits_in) == len(trace.flits_out)
    first_drained = trace.drained.index(True)
    assert first_drained == last_credit + 2
    assert all(trace.drained[first_drained:])


def test_drained_with_empty_channel():
    trace = run(DEPTH, 40, 0, commands={10: "BARRIER"})
    assert trace.barrier_counts[10] == 0
    assert trace.barrier_tokens == [12]
    assert trace.credits_in == [19]
    assert trace.drained.index(True) == 21
    assert trace.tokens_due.index(True) == 12 and all(trace.tokens_due[12:])


def test_resume_token_then_oldest_flit_and_credits():
    barrier, snapshot, resume = 30, 60, 90
    epoch = {barrier: "BARRIER", snapshot: "SNAPSHOT", resume: "RESUME"}
    trace = run(DEPTH, 300, 120, commands=epoch,
                send_when=lambda c: c < 34 or c >= 70)
    frozen = trace.frozen[snapshot]
    assert frozen
    assert trace.resume_tokens == [resume + 2]
    after = [(c, f) for c, f in trace.forwarded if c > resume]
    assert after[0] == (resume + 3, frozen[0])
    assert [f for _, f in after[:len(frozen)]] == frozen

    withheld = trace.barrier_counts[barrier] + 1
    returned = pulses(trace.credits_out, resume + 1, 300)
    owed_now = withheld + trace.occupancy[resume]
    assert trace.occupancy[resume] > len(frozen)
    assert returned[:owed_now] == list(range(resume + 2, resume + 2 + owed_now))
    assert len(trace.credits_out) == len(trace.flits_in) == 120
    assert trace.sender_credits == DEPTH
    assert all(trace.drained[barrier + 12:resume + 2])
    assert not any(trace.drained[resume + 2:])
    assert not any(trace.tokens_due[resume + 3:])


def test_array_codes_are_forwarded_as_data():
    codes = [Flit(ref.TOKEN_SIDE, 0), Flit(ref.RESUME_SIDE, 0)] * 3
    epoch = {20: "BARRIER", 40: "RESUME"}
    trace = ref.simulate_lane(DEPTH, 80, codes, epoch, send_when=lambda c: c < 3 or c >= 50)
    ref.check_lane_trace(trace)
    assert [f for _, f in trace.forwarded] == codes
    assert len(trace.barrier_tokens) == len(trace.resume_tokens) == 1
    assert trace.barrier_counts[20] == 0


def test_resume_before_barrier_token_keeps_it():
    barrier, resume = 30, 40
    trace = run(DEPTH, 200, 60, commands={barrier: "BARRIER", resume: "RESUME"},
                return_when=lambda c: c < 20 or c >= 45)
    assert len(trace.barrier_tokens) == len(trace.resume_tokens) == 1
    assert trace.barrier_tokens[0] > resume
    assert trace.resume_tokens[0] == trace.barrier_tokens[0] + 1
    assert pulses(trace.credits_out, barrier + 1, resume + 2) == []
    assert len(trace.forwarded) == 60
    assert trace.sender_credits == DEPTH
    assert not any(trace.drained)


def test_resume_token_waits_for_a_credit():
    barrier, resume = 10, 40
    trace = run(DEPTH, 120, 0, commands={barrier: "BARRIER", resume: "RESUME"},
                return_when=lambda c: c >= 60, rx_depth=1)
    assert trace.barrier_tokens == [12]
    assert trace.credits_in == [60, 68]
    assert trace.resume_tokens == [61]
    assert trace.tokens_due[61] and not trace.tokens_due[62]


def test_late_flag():
    barrier, snapshot, resume = 30, 60, 100
    epoch = {barrier: "BARRIER", snapshot: "SNAPSHOT", resume: "RESUME"}
    trace = run(DEPTH, 150, 60, commands=epoch,
                send_when=lambda c: c < 32 or c >= 80)
    first_late_flit = min(c for c, _ in trace.flits_in if c >= 80)
    assert not any(trace.late[:first_late_flit + 2])
    assert all(trace.late[first_late_flit + 2:resume + 1])
    assert not any(trace.late[resume + 1:])

    quiet = run(DEPTH, 150, 60, commands=epoch,
                send_when=lambda c: c < 32 or c >= resume)
    assert not any(quiet.late)


def test_second_epoch_and_random_traffic():
    for seed in range(60):
        rng = random.Random(seed)
        depth = rng.randrange(4, 13)
        barrier = rng.randrange(5, 60)
        commands = {barrier: "BARRIER"}
        if rng.random() < 0.6:
            snapshot = barrier + rng.randrange(1, 40)
            commands[snapshot] = "SNAPSHOT"
            resume = snapshot + rng.randrange(1, 40)
        else:
            resume = barrier + rng.randrange(1, 10)
        commands[resume] = "RESUME"
        send_mask = [rng.random() < 0.7 for _ in range(500)]
        return_mask = [rng.random() < 0.6 for _ in range(500)]
        flits_sent = flits(300, rng)
        options = dict(send_when=send_mask.__getitem__, return_when=return_mask.__getitem__)
        first = ref.simulate_lane(depth, 500, flits_sent, commands, **options)
        again = resume_token_cycle(first, resume) + rng.randrange(0, 30)
        commands[again] = "BARRIER"
        trace = ref.simulate_lane(depth, 500, flits_sent, commands, **options)
        ref.check_lane_trace(trace)
        assert len(trace.barrier_tokens) <= 2 and len(trace.resume_tokens) <= 1


def resume_token_cycle(trace, resume):
    return min(c for c in trace.resume_tokens if c > resume)


def test_barrier_over_an_unsent_token_is_refused():
    commands = {10: "BARRIER", 30: "RESUME", 35: "BARRIER"}
    with pytest.raises(ModelMismatch, match="tokens still due"):
        ref.simulate_lane(DEPTH, 60, [], commands, return_when=lambda c: False, rx_depth=1)


def lane_outputs(trace):
    return (trace.flits_out, trace.credits_out, trace.drained, trace.tokens_due, trace.late,
            trace.occupancy, trace.frozen, trace.buffer, trace.withheld)


@pytest.mark.parametrize("case", ["token held", "token sent", "after snapshot"])
def test_second_barrier_before_resume_changes_nothing(case):
    # receivers that free nothing from cycle 20 to 60 hold the token with flits behind it
    barrier, snapshot, resume = 30, 70, 100
    epoch = {barrier: "BARRIER", resume: "RESUME"}
    again = {"token held": 42, "token sent": 88, "after snapshot": 92}[case]
    if case == "after snapshot":
        epoch[snapshot] = "SNAPSHOT"
    options = dict(return_when=lambda c: not 20 <= c < 60, send_when=lambda c: c < 36 or c >= 50)
    sent = flits(80)
    single = ref.simulate_lane(DEPTH, 220, sent, epoch, **options)
    twice = ref.simulate_lane(DEPTH, 220, sent, {**epoch, again: "BARRIER"}, **options)
    ref.check_lane_trace(twice)
    assert lane_outputs(twice) == lane_outputs(single)
    assert len(twice.barrier_tokens) == len(twice.resume_tokens) == 1
    assert list(twice.barrier_counts) == [barrier]
    if case == "token held":
        assert twice.barrier_tokens[0] > again and twice.occupancy[again] > twice.barrier_counts[barrier]
    else:
        assert twice.barrier_tokens[0] < again and twice.drained[again]


def test_second_epoch_before_resume_is_rejected():
    for state in (DRAIN, FROZEN, SAVED):
        sequencer = ref.Sequencer(DEPTH)
        sequencer.command(EPOCH, drain_timeout=30, parity=1)
        if state != DRAIN:
            sequencer.tick(region_drained=True)
        if state == SAVED:
            sequencer.command(SNAPSHOT)
            sequencer.tick(tiles_done=True)
        for _ in range(10):
            sequencer.tick()
        outcome = sequencer.command(EPOCH, drain_timeout=1000, parity=0)
        assert not outcome.taken and outcome.broadcast is None and sequencer.state == state
        assert sequencer.status() == state | (state == SAVED) << 4 | 1 << 8 | 1 << 14 | EPOCH << 16

    # the drain timer of the taken EPOCH runs on
    sequencer = ref.Sequencer(DEPTH)
    sequencer.command(EPOCH, drain_timeout=30)
    for cycle in range(30):
        sequencer.tick()
        if cycle == 10:
            sequencer.command(EPOCH, drain_timeout=1000)
        assert sequencer.drain_timeout_error == (cycle == 29)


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


def test_sequencer_waits_for_tokens_due_and_keeps_parity():
    sequencer = ref.Sequencer(DEPTH)
    assert sequencer.command(EPOCH, parity=1).taken and sequencer.parity == 1
    sequencer.tick(region_drained=True)
    assert sequencer.command(RESUME).taken
    for _ in range(3 * ref.RESUME_CYCLES):
        sequencer.tick(tokens_due=True)
        assert sequencer.state == RESUMING
        assert not sequencer.command(EPOCH, parity=0).taken
    assert sequencer.status(tokens_due=True) == RESUMING | 1 << 8 | 1 << 13 | 1 << 14 | EPOCH << 16
    sequencer.tick()
    assert sequencer.state == IDLE and sequencer.parity == 1
    assert sequencer.command(EPOCH, parity=0).taken and sequencer.parity == 0
    assert sequencer.status() & 1 << 14 == 0

    assert ref.Sequencer(DEPTH).parity == 0
    sequencer = ref.Sequencer(DEPTH)
    assert not sequencer.command(SNAPSHOT, parity=1).taken and sequencer.parity == 0


# review cases

def sequencer_seen(trace, cycle):
    """The ORed tokens_due as the sequencer reads it, behind the group and centre registers."""
    return cycle >= 2 and trace.tokens_due[cycle - 2]


def run_resume_state(sequencer, trace, taken, attempts):
    """Clock the sequencer from the cycle after it took RESUME until it is IDLE again."""
    cycle = taken
    while sequencer.state == RESUMING:
        cycle += 1
        sequencer.tick(tokens_due=sequencer_seen(trace, cycle))
        if sequencer.state == RESUMING:
            attempts.append((cycle, sequencer.command(EPOCH, parity=1).taken))
    return cycle


def test_case_idle_barrier_and_resume():
    epoch_taken, resume_taken = 6, 26
    barrier, resume = epoch_taken + 4, resume_taken + 4
    trace = run(DEPTH, 80, 8, commands={barrier: "BARRIER", resume: "RESUME"},
                send_when=lambda c: c >= resume + 10)

    assert trace.barrier_counts[barrier] == 0
    assert trace.barrier_tokens == [barrier + 2]
    assert trace.resume_tokens == [resume + 2]
    assert trace.credits_in[:2] == [barrier + 9, resume + 9]
    assert trace.credits_out == [c for c, _ in trace.forwarded]
    assert trace.drained.index(True) == barrier + 11
    assert not any(trace.drained[resume + 2:])
    due = [c for c, flag in enumerate(trace.tokens_due) if flag]
    assert due == list(range(barrier + 2, resume + 3))
    assert trace.forwarded[0][0] == resume + 13
    assert trace.counter[-1] == ref.RX_DEPTH

    sequencer = ref.Sequencer(DEPTH, state=FROZEN)
    assert sequencer.command(RESUME).taken
    attempts = []
    left = run_resume_state(sequencer, trace, resume_taken, attempts)
    assert left == resume + 5 == resume_taken + 9
    assert attempts and not any(taken for _, taken in attempts)
    assert sequencer.command(EPOCH, parity=1).taken


def links_before_parity(drained, east_in, west_in):
    cumulative_east = int(drained and bool(west_in & 2))
    cumulative_west = int(drained and bool(east_in & 2))
    return int(drained) | cumulative_east << 1, int(drained) | cumulative_west << 1


def test_case_neighbour_frozen_in_old_epoch():
    regions = [ref.Region() for _ in range(3)]
    for region in regions:
        region.epoch(0)
        region.drained = True
    assert ref.settle_row(regions) == [True, True, True]

    # regions 0 and 1 move on, region 2 stays frozen and drained in the old epoch
    for region in regions[:2]:
        region.resume()
        region.epoch(1)
    assert ref.settle_row(regions) == [False, False, True]
    for region in regions[:2]:
        region.drained = True
    assert ref.settle_row(regions) == [False, False, True]
    assert regions[2].west_out == 0b01 and regions[1].west_out == 0

    # without the parity bit, region 2's flag from the old epoch would terminate region 1
    west_in = links_before_parity(True, east_in=0b11, west_in=ref.OUTER_LINK)[0]
    east_in = links_before_parity(regions[2].drained, east_in=ref.OUTER_LINK, west_in=0b11)[1]
    assert regions[1].drained and west_in & 2 and east_in & 2

    regions[2].resume()
    regions[2].epoch(1)
    assert ref.settle_row(regions) == [False, False, False]
    regions[2].drained = True
    assert ref.settle_row(regions) == [True, True, True]

    # latched: a neighbour that resumes leaves termination standing
    regions[0].resume()
    assert ref.settle_row(regions) == [False, True, True]


def test_link_outputs_per_parity():
    for parity in (0, 1):
        other = 1 - parity
        assert ref.link_outputs(True, parity, 0b11, 0b11) == (1 << parity, 1 << parity)
        assert ref.link_outputs(True, parity, 1 << other, 1 << other) == (0, 0)
        assert ref.link_outputs(False, parity, 0b11, 0b11) == (0, 0)
        assert ref.link_outputs(True, parity, 1 << parity, 0) == (0, 1 << parity)


def test_case_timeout_then_resume_with_token_waiting():
    epoch_taken, resume_taken, release = 10, 44, 90
    barrier, resume = epoch_taken + 4, resume_taken + 4
    stream = flits(40)
    blocked = dict(send_when=lambda c: c < 30 or c >= 70,
                   return_when=lambda c: c < 5 or 20 <= c < 22 or c >= release)
    first = ref.simulate_lane(DEPTH, 200, stream, {barrier: "BARRIER", resume: "RESUME"},
                              **blocked)
    ref.check_lane_trace(first)
    ahead = first.barrier_counts[barrier]
    assert ahead > 0

    sequencer = ref.Sequencer(DEPTH)
    assert sequencer.command(EPOCH, drain_timeout=20, parity=0).taken
    for cycle in range(epoch_taken + 1, resume_taken + 1):
        sequencer.tick(region_drained=cycle >= 2 and first.drained[cycle - 2])
    assert sequencer.drain_timeout_error and sequencer.state == DRAIN
    assert sequencer.command(RESUME).taken

    attempts = []
    left = run_resume_state(sequencer, first, resume_taken, attempts)
    resume_token = first.resume_tokens[0]
    assert resume_token > release
    assert all(not taken for _, taken in attempts)
    assert max(cycle for cycle, _ in attempts) >= resume_token
    assert left == resume_token + 3
    assert sequencer.rejected_code == EPOCH
    assert sequencer.command(EPOCH, parity=1).taken
    second = left + 1 + 4

    trace = ref.simulate_lane(DEPTH, 200, stream, {barrier: "BARRIER", resume: "RESUME",
                                                    second: "BARRIER"}, **blocked)
    ref.check_lane_trace(trace)
    assert [out for out in trace.flits_out if out[0] <= second + 1] == \
        [out for out in first.flits_out if out[0] <= second + 1]

    # flits ahead, barrier token, resume token, then the flits behind
    kinds = []
    for cycle, _ in trace.flits_out:
        if cycle in trace.barrier_tokens:
            kinds.append("B")
        elif cycle in trace.resume_tokens:
            kinds.append("R")
        elif cycle > barrier + 1:
            kinds.append("f")
    assert "".join(kinds).startswith("f" * ahead + "BR")
    assert trace.barrier_tokens[0] == trace.resume_tokens[0] - 1
    assert trace.barrier_tokens[1] >= second + 2

    # kept credits come back from m+2, before any token has gone
    returned = pulses(trace.credits_out, barrier + 1, release)
    assert returned == [resume + 2, resume + 3]
    assert not any(trace.drained[:second + 2])
    assert all(trace.tokens_due[barrier + 2:resume_token + 1])
    assert not any(trace.tokens_due[resume_token + 1:second + 2])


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
    token = leaked.barrier_tokens[0]
    position = [c for c, _ in leaked.flits_out].index(token)
    (early_cycle, early_flit), (late_cycle, _) = leaked.flits_out[position - 1:position + 1]
    leaked.flits_out[position - 1:position + 1] = [(early_cycle, ref.BARRIER_TOKEN),
                                                   (late_cycle, early_flit)]
    leaked.barrier_tokens = [early_cycle]
    with pytest.raises(ModelMismatch, match="barrier token"):
        ref.check_lane_trace(leaked)

    passed = ref.simulate_lane(DEPTH, 90, flits(30), {20: "BARRIER", 60: "RESUME"})
    resume_token = passed.resume_tokens[0]
    position = [c for c, _ in passed.flits_out].index(resume_token)
    (token_cycle, token), (flit_cycle, flit) = passed.flits_out[position:position + 2]
    passed.flits_out[position:position + 2] = [(token_cycle, flit), (flit_cycle, token)]
    passed.resume_tokens = [flit_cycle]
    with pytest.raises(ModelMismatch, match="after the barrier token"):
        ref.check_lane_trace(passed)

    twice = ref.simulate_lane(DEPTH, 90, [], {20: "BARRIER", 60: "RESUME"})
    twice.flits_out.append((80, ref.RESUME_TOKEN))
    twice.resume_tokens.append(80)
    with pytest.raises(ModelMismatch, match="2 resume"):
        ref.check_lane_trace(twice)

    early = ref.simulate_lane(DEPTH, 80, flits(30), {20: "BARRIER", 60: "RESUME"})
    early.drained[early.barrier_tokens[0]] = True
    with pytest.raises(ModelMismatch, match="drained"):
        ref.check_lane_trace(early)

    stale = ref.simulate_lane(DEPTH, 80, [], {20: "BARRIER", 60: "RESUME"})
    stale.drained[62] = True
    with pytest.raises(ModelMismatch, match="after RESUME"):
        ref.check_lane_trace(stale)

    quiet = ref.simulate_lane(DEPTH, 80, [], {20: "BARRIER", 60: "RESUME"})
    quiet.tokens_due[61] = False
    with pytest.raises(ModelMismatch, match="tokens_due low"):
        ref.check_lane_trace(quiet)

    quiet.tokens_due[61] = True
    quiet.tokens_due[63] = True
    with pytest.raises(ModelMismatch, match="tokens_due high"):
        ref.check_lane_trace(quiet)

    leaking = ref.simulate_lane(DEPTH, 80, flits(30), {20: "BARRIER", 60: "RESUME"})
    leaking.credits_out.append(61)
    leaking.credits_out.sort()
    with pytest.raises(ModelMismatch):
        ref.check_lane_trace(leaking)


# vectors

def test_vectors_match_committed_cases(tmp_path):
    ref.write_vectors(tmp_path)
    cases = ROOT / "tests" / "cases"
    for name in ref.VECTOR_FILES:
        assert (tmp_path / name).read_text() == (cases / name).read_text(), name


def test_vectors_decode_as_listed():
    lines = ref.read_vector_lines(ROOT / "tests" / "cases" / "secded_vectors.txt")
    statuses = [0, 0, 0]
    for line in lines:
        data, codeword, received, decoded, status = (int(field, 16) for field in line.split())
        assert ref.secded_encode(data) == codeword
        assert ref.secded_decode(received)[:2] == (decoded, status)
        statuses[status] += 1
    assert statuses[0] and statuses[1] and statuses[2]
