import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import ldr_ref as ref  # noqa: E402

REPLAY = ref.REPLAY
PROBE = ref.PROBE
DROP_COUNT = 0x012
OVERRUN_COUNT = 0x010
OUTSIDE_COUNT = 0x011
THR_INIT = 0x005


# HELPERS

def make_slice(**options):
    options.setdefault("init_cycles", 0)
    return ref.Slice(**options)


def sack_of(offsets):
    return sum(1 << k for k in offsets)


def open_path(block, path, base, stamp=0):
    block.take_record(path, (base - ref.WINDOW) & ref.PSN_MASK, stamp)
    block.take_ack(path, 0, 0, 0, stamp)
    state = block.paths[path]
    assert not state.unset and state.base == base & ref.PSN_MASK


def send(block, path, first, count, stamp_of):
    for psn in range(first, first + count):
        block.take_record(path, psn & ref.PSN_MASK, stamp_of(psn))


def replays(requests):
    return [(r.path, r.psn, r.bitmap) for r in requests if r.type == REPLAY]


def clock_all(block, acks, credit=True):
    """Offer one ACK per edge (None for an idle cycle) and collect every request."""
    requests = []
    results = []
    for ack in acks:
        output = block.clock(ack=ack, rq_credit=credit and block.credits < ref.SLICE_CREDITS)
        results.append(block.accepted[2] if block.accepted[1] else None)
        if output is not None:
            requests.append(output)
    return requests + block.drain(), results


# DESIGN REVIEW CASES

@pytest.mark.parametrize("distance", [1, 2, 3, 4, 5])
def test_ack_sees_earlier_ack_of_its_path_at_every_distance(distance):
    block = make_slice()
    for path in range(4):
        open_path(block, path, 100)
        send(block, path, 100, 16, lambda psn: psn)

    # other paths fill the cycles between, as at full rate
    acks = []
    for edge in range(distance + 1):
        if edge == 0:
            acks.append((0, 100, sack_of(range(1, 6)), 0, 500))
        elif edge == distance:
            acks.append((0, 100, sack_of(range(1, 7)), 0, 501))
        else:
            acks.append((edge % 3 + 1, 100 + edge, 0, 0, 500))
    requests, results = clock_all(block, acks)

    assert replays(requests) == [(0, 100, 0x1)]
    assert results[distance].samples == [501 - 106]
    state = block.paths[0]
    assert (state.base, state.recv, state.repl) == (100, sack_of(range(1, 7)), 0x1)


@pytest.mark.parametrize("edges", [(0, 2, 3), (0, 1, 4), (0, 3, 4), (0, 1, 2, 3, 4)])
def test_ack_sees_every_earlier_ack_of_its_path(edges):
    block = make_slice()
    for path in range(4):
        open_path(block, path, 100)
        send(block, path, 100, 16, lambda psn: psn)

    acks = []
    for edge in range(edges[-1] + 1):
        if edge in edges:
            count = edges.index(edge) + 1
            acks.append((0, 100 + count, 0, 0, 700 + edge))
        else:
            acks.append((edge % 3 + 1, 100, sack_of([1]), 0, 700))
    _, results = clock_all(block, acks)

    for count, edge in enumerate(edges, 1):
        assert results[edge].samples == [700 + edge - (100 + count - 1)]
    assert block.paths[0].base == 100 + len(edges)


def test_one_loss_under_back_to_back_acks_gives_one_replay():
    block = make_slice()
    open_path(block, 9, 200)
    send(block, 9, 200, 16, lambda psn: psn)

    acks = [(9, 200, sack_of(range(1, count + 1)), 0, 900 + count) for count in range(1, 16)]
    requests, _ = clock_all(block, acks)

    assert replays(requests) == [(9, 200, 0x1)]


def test_replayed_record_moves_next_send_back_without_stalling_the_window():
    block = make_slice()
    open_path(block, 3, 100)
    send(block, 3, 100, 16, lambda psn: 1000 + psn)

    # 101 lost, 100 and 102 to 106 arrive
    result = block.take_ack(3, 101, sack_of(range(1, 6)), 0, 1200)
    assert result.request.type == REPLAY
    assert (result.request.psn, result.request.bitmap) == (101, 0x1)
    assert block.paths[3].hw == 15

    block.take_record(3, 101, 3000)
    assert block.next_send[3] == 102

    result = block.take_ack(3, 116, 0, 0, 5000)
    state = block.paths[3]
    assert state.base == 116 and state.recv == 0
    assert sorted(result.samples) == sorted(5000 - (1000 + psn) for psn in range(107, 116))
    assert 5000 - 3000 not in result.samples


def test_reset_mid_traffic_with_psns_continuing():
    block = ref.Slice()
    for _ in range(ref.INIT_CYCLES):
        block.clock()
    path = 7
    open_path(block, path, 0x3F0000)
    send(block, path, 0x3F0000, 16, lambda psn: 100)
    block.take_ack(path, 0x3F0008, 0, 0, 150)

    block.reset()
    block.registers.write(THR_INIT, 0x14)

    # the transport keeps sending while the slice initializes
    psn = 0x3F0010
    for _ in range(ref.INIT_CYCLES):
        block.clock(record=(path, psn, 200))
        assert not block.accepted[0]
        psn += 1
    assert block.sr_ready and block.ack_ready

    stamps = {}
    for _ in range(16):
        stamps[psn] = 7000 + psn % 100
        block.clock(record=(path, psn, stamps[psn]))
        psn += 1

    # the first ACK opens the path and does nothing else
    opening = (path, 0x3F0090, 0xFFFF, 0xFFFF, 7100)
    requests, results = clock_all(block, [opening])
    state = block.paths[path]
    assert not state.unset and state.base == psn + 15
    assert state.thr == 0x14 and state.min_rtt == 0xFFFF
    assert results[0].samples == [] and requests == []
    assert block.registers.read(OUTSIDE_COUNT) == 0

    first = state.base
    while psn < first + 16:
        stamps[psn] = 8000 + psn % 1000
        block.clock(record=(path, psn, stamps[psn]))
        psn += 1
    block.clock()
    _, results = clock_all(block, [(path, first + 16, 0, 0, 9000)])
    assert results[0].samples == [9000 - stamps[first + k] for k in range(16)]
    assert block.paths[path].min_rtt == min(results[0].samples)


def test_request_room_exhausted_drops_and_forms_again():
    block = make_slice()
    for path in range(9):
        open_path(block, path, 300)
        send(block, path, 300, 16, lambda psn: psn)

    for path in range(8):
        assert block.take_ack(path, 300, sack_of(range(1, 5)), 0, 999).request is not None

    result = block.take_ack(8, 300, sack_of(range(1, 5)), 0, 999)
    assert result.request is None and result.dropped
    assert block.registers.read(DROP_COUNT) == 1
    assert block.paths[8].repl == 0 and block.paths[8].recv == sack_of(range(1, 5))

    block.drain()
    result = block.take_ack(8, 300, sack_of(range(1, 6)), 0, 1000)
    assert (result.request.type, result.request.psn, result.request.bitmap) == (REPLAY, 300, 0x1)


def test_acks_keep_flowing_while_credits_are_withheld():
    block = make_slice()
    for path in range(24):
        open_path(block, path, 300)
        send(block, path, 300, 16, lambda psn: psn)

    acks = [(path, 300, sack_of(range(1, 5)), 0, 999) for path in range(24)]
    requests, results = clock_all(block, acks, credit=False)

    assert all(result is not None for result in results)
    assert len(replays(requests)) == 16
    assert [result.dropped for result in results].count(True) == 8
    assert block.registers.read(DROP_COUNT) == 8
    assert block.credits == 0


@pytest.mark.parametrize("lanes, period", [(16, 1), (8, 2), (5, 4), (4, 4)])
def test_reduced_lane_count_holds_ack_ready(lanes, period):
    block = make_slice(lanes=lanes)
    accepted = []
    for _ in range(32):
        block.clock(ack=(0, 0, 0, 0, 0))
        accepted.append(block.accepted[1])
    assert accepted == [edge % period == 0 for edge in range(32)]
    assert block.scrub_counter == 0


# DIRECTED CASES

def test_window_with_replay_record_marks_all_sixteen_received():
    block = make_slice()
    open_path(block, 1, 3)
    send(block, 1, 3, 7, lambda psn: 50 + psn)

    # packet 3 lost, the ACK reads next-send 10
    result = block.take_ack(1, 3, sack_of(range(1, 7)), 0, 300)
    assert block.paths[1].hw == 7
    assert (result.request.psn, result.request.bitmap) == (3, 0x1)

    send(block, 1, 10, 9, lambda psn: 50 + psn)
    block.take_record(1, 3, 400)
    assert block.next_send[1] == 4

    result = block.take_ack(1, 3, 0xFFFF, 0, 500)
    state = block.paths[1]
    assert state.base == 19 and state.recv == 0 and state.repl == 0
    assert result.samples == []


def test_replay_dropped_for_room_is_formed_again_by_scrub():
    block = make_slice()
    for path in range(9):
        open_path(block, path, 40)
        send(block, path, 40, 16, lambda psn: psn)
    for path in range(8):
        block.take_ack(path, 40, sack_of(range(1, 6)), 0, 90)
    assert block.take_ack(8, 40, sack_of(range(1, 6)), 0, 90).dropped

    block.drain()
    result = block.scrub(8)
    assert (result.request.type, result.request.psn, result.request.bitmap) == (REPLAY, 40, 0x1)
    assert block.paths[8].repl == 0x1


def test_lost_replay_is_requested_again_after_replay_timeout():
    block = make_slice()
    open_path(block, 2, 400)
    send(block, 2, 400, 16, lambda psn: 1000 + psn)
    result = block.take_ack(2, 400, sack_of(range(1, 5)), 0, 1900)
    assert (result.request.psn, result.request.bitmap) == (400, 0x1)
    block.drain()

    block.take_record(2, 400, 2000)
    timeout = block.registers["REPLAY_TIMEOUT"]

    block.take_record(3, 0, 2000 + timeout)
    assert replays(r for r in [block.scrub(2).request] if r) == []

    block.take_record(3, 1, 2000 + timeout + 1)
    assert replays([block.scrub(2).request]) == [(2, 400, 0x1)]


def test_path_opened_after_replay_never_samples_stamp_from_before_reset():
    block = make_slice()
    open_path(block, 3, 500)
    send(block, 3, 500, 16, lambda psn: 100 + psn)
    block.take_ack(3, 502, 0, 0, 700)

    block.reset()
    block.init_left = 0

    # the first record after the reset is a replay of 505
    block.take_record(3, 505, 9000)
    block.take_ack(3, 506, 0, 0, 9000)
    assert block.paths[3].base == 521

    stamps = {psn: 9001 + psn - 516 for psn in range(516, 531)}
    for psn, stamp in stamps.items():
        block.take_record(3, psn, stamp)
    samples = []
    for base_psn in range(507, 532):
        samples += block.take_ack(3, base_psn, 0, 0, 9500).samples
    assert samples == [9500 - stamps[psn] for psn in range(521, 531)]


# MODEL COUNTEREXAMPLES

def test_record_sixteen_ahead_at_the_ack_edge_is_not_seen():
    block = make_slice()
    open_path(block, 6, 700)
    send(block, 6, 700, 16, lambda psn: 10 + psn - 700)
    block.take_ack(6, 700, 0, 0, 50)

    block.clock(record=(6, 716, 5000), ack=(6, 701, 0, 0, 5100))
    assert block.accepted[2].samples == [5100 - 10]
    assert block.registers.read(OVERRUN_COUNT) == 0


def test_send_overrun_is_counted():
    # A sender 16 ahead breaks the window rule: the overrun is counted and the
    # samples of that ACK are free, so only the count is checked.
    block = make_slice()
    open_path(block, 6, 700)
    send(block, 6, 700, 16, lambda psn: 10 + psn - 700)
    block.take_ack(6, 700, 0, 0, 50)

    block.take_record(6, 716, 5000)
    block.take_ack(6, 701, 0, 0, 5100)
    assert block.registers.read(OVERRUN_COUNT) == 1


def test_replay_of_an_acknowledged_psn_is_not_sent():
    # The scheduler drops a replay of a PSN that the transport knows is
    # acknowledged, so the slot of the PSN 16 above keeps its own stamp.
    block = make_slice()
    open_path(block, 5, 800)
    send(block, 5, 800, 16, lambda psn: psn - 700)
    assert block.take_ack(5, 800, sack_of(range(1, 5)), 0, 200).request is not None

    # the original arrives late, the window moves, the transport sends 816
    block.take_ack(5, 805, 0, 0, 210)
    block.take_record(5, 816, 300)
    block.take_ack(5, 805, 0, 0, 220)
    assert block.paths[5].hw == 12

    result = block.take_ack(5, 817, 0, 0, 400)
    assert result.samples[-1] == 400 - 300


def test_queued_replay_is_not_formed_again_by_scrub():
    # REPLAY_TIMEOUT is set above the time from a send to its replay's record,
    # so a replay still waiting for credits is not formed again.
    block = make_slice()
    block.registers.write(0x009, 0x3000)
    open_path(block, 4, 600)
    send(block, 4, 600, 16, lambda psn: 100 + psn - 600)
    block.take_record(5, 0, 0x2000)
    result = block.take_ack(4, 600, sack_of(range(1, 5)), 0, 0x2000)
    assert replays([result.request]) == [(4, 600, 0x1)]

    assert replays(r for r in [block.scrub(4).request] if r) == []


def test_short_replay_timeout_repeats_a_queued_replay():
    # With REPLAY_TIMEOUT below that time, the scrub repeats the request,
    # which the interface note lists as a misuse.
    block = make_slice()
    open_path(block, 4, 600)
    send(block, 4, 600, 16, lambda psn: 100 + psn - 600)
    block.take_record(5, 0, 0x2000)
    result = block.take_ack(4, 600, sack_of(range(1, 5)), 0, 0x2000)
    assert replays([result.request]) == [(4, 600, 0x1)]

    assert replays(r for r in [block.scrub(4).request] if r) == [(4, 600, 0x1)]


def test_ack_of_the_replay_that_opened_the_path_counts_outside():
    block = make_slice()
    block.take_record(2, 505, 9000)
    block.take_ack(2, 505, 0, 0, 9000)
    assert block.paths[2].base == 521

    # the receiver still lacks 505, 16 below the new base
    result = block.take_ack(2, 505, 0x7FFF, 0, 9100)
    assert block.registers.read(OUTSIDE_COUNT) == 1
    assert result.samples == [] and block.paths[2].recv == 0


def test_transport_retransmission_is_sampled_from_its_own_stamp():
    block = make_slice()
    open_path(block, 0, 900)
    send(block, 0, 900, 16, lambda psn: 100 + psn - 900)
    block.take_ack(0, 900, 0, 0, 150)

    block.take_record(0, 903, 400)
    result = block.take_ack(0, 916, 0, 0, 500)
    assert result.samples[3] == 500 - 400
    assert len(result.samples) == 16


# TOP

def online_top(**options):
    options.setdefault("init_cycles", 0)
    top = ref.Top(**options)
    while not top.rq_online:
        top.clock()
    top.clock()
    for _ in range(16):
        top.clock(rq_credit=True)
    return top


def lossy_path(block, path, base=100):
    open_path(block, path, base)
    send(block, path, base, 16, lambda psn: psn)
    return (path, base, sack_of(range(1, 5)), 0, 999)


def test_top_latency_is_eleven_cycles():
    top = online_top()
    ack = lossy_path(top.slices[2], 17)
    outputs = []
    for edge in range(14):
        acks = [None, None, ack if edge == 0 else None, None]
        outputs.append(top.clock(acks=acks))
    assert [edge for edge, output in enumerate(outputs) if output] == [10]
    assert (outputs[10].port, outputs[10].path, outputs[10].psn) == (2, 17, 100)


def test_top_merge_is_round_robin():
    top = online_top()
    acks = [lossy_path(block, port + 10) for port, block in enumerate(top.slices)]
    acks += [lossy_path(block, port + 20) for port, block in enumerate(top.slices)]
    order = []
    for edge in range(24):
        offered = acks[:4] if edge == 0 else acks[4:] if edge == 1 else [None] * 4
        output = top.clock(acks=offered)
        if output and output.type == REPLAY:
            order.append((output.port, output.path))
    assert order == [(0, 10), (1, 11), (2, 12), (3, 13), (0, 20), (1, 21), (2, 22), (3, 23)]


def test_bank_flip_keeps_the_bank_of_queued_requests():
    top = ref.Top(init_cycles=0)
    for bank, conn in ((0, 0x11), (1, 0x22)):
        top.write(0x8003, (bank << 10) | (1 << 8) | 30)
        top.write(0x8004, conn)
    ack = lossy_path(top.slices[1], 30)

    # no credits yet, so the request waits in the queue with bank 0
    top.clock(acks=[None, ack, None, None])
    for _ in range(12):
        top.clock()
    assert top.read(0x8001) == 1
    top.write(0x8000, 0x2)

    while not top.rq_online:
        top.clock()
    outputs = [top.clock(rq_credit=True) for _ in range(8)]
    outputs = [output for output in outputs if output]
    assert [(output.conn, output.port, output.path) for output in outputs] == [(0x11, 1, 30)]
    assert top.read(0x8001) == 0 and top.read(0x8002) == 0


def test_top_reset_with_credits_outstanding():
    top = online_top()
    assert top.read(0x8006) == 16

    # pulses in reset and at the edge where rq_online rises are not counted
    top.reset()
    for _ in range(ref.ONLINE_DELAY):
        top.clock(rq_credit=True)
        assert top.read(0x8006) == 0
    assert top.rq_online

    top.clock(rq_credit=True)
    assert top.read(0x8006) == 1

    for _ in range(7):
        top.clock(rq_credit=True)
    assert top.read(0x8006) == 8
    ack = lossy_path(top.slices[0], 5)
    outputs = [top.clock(acks=[ack if edge == 0 else None, None, None, None]) for edge in range(12)]
    assert [output.path for output in outputs if output] == [5]
