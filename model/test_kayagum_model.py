# Reference model against figures worked by hand from the interface specification
import os
import sys
import tempfile
from collections import deque

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kayagum_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def poly_mod(exponent, poly=0x107):
    """x^exponent mod the CRC-8 polynomial, by long division."""
    value = 1 << exponent
    for bit in range(exponent, 7, -1):
        if value >> bit & 1:
            value ^= poly << (bit - 8)
    return value


# Header CRC

def test_empty_slot_crcs():
    assert model.empty_word0(0) == 0
    assert model.empty_word0(1) >> 64 == 0x4000000000000045


def test_header_crc_single_bits_by_division():
    # Header bit 127 is the first of 56 message bits, so it stands for x^55 and
    # the CRC is x^63 mod P. The token bit (126) gives x^62 mod P = 8'h45.
    assert poly_mod(62) == 0x45
    for bit in range(72, 128):
        assert model.header_crc(1 << bit) == poly_mod(bit - 72 + 8)


def test_token_and_monitor_change_crc_by_constants():
    token_delta = model.header_crc(1 << 126)
    monitor_delta = model.header_crc(1 << 125)
    assert token_delta == 0x45
    assert monitor_delta == poly_mod(61)
    cell = model.Cell(7, 12, 1, 200, 1, 0, bytes(range(56)))
    base = cell.word0()
    for flag, delta in ((126, token_delta), (125, monitor_delta)):
        flipped = model.fill_crc(base ^ (1 << flag))
        assert model.get_field(flipped, "crc") == model.get_field(base, "crc") ^ delta


# Payload CRC and byte lanes

def test_payload_crc_engine_check_value():
    assert model.crc16(int.from_bytes(b"123456789", "big"), 72) == 0x29B1


def test_payload_crc_covers_zero_padding():
    short = model.payload_crc(b"\x01")
    padded = model.payload_crc(b"\x01" + bytes(55))
    assert short == padded
    assert model.payload_crc(bytes(56)) == model.crc16(0, 448)


def test_payload_byte_lanes():
    data = bytes(range(1, 57))
    words = model.Cell(1, 2, 0, 0, 1, 1, data).words()
    assert words[0] & 0xFF == 1
    assert (words[0] >> 56) & 0xFF == 8
    assert words[1] & 0xFF == 9
    assert (words[1] >> 64) & 0xFF == 17
    assert (words[2] >> 64) & 0xFF == 33
    assert (words[3] >> 120) & 0xFF == 56


# Cell cutting

@pytest.mark.parametrize("length, lengths", [
    (1, [1]), (25, [25]), (56, [56]), (57, [56, 1]), (112, [56, 56]), (200, [56, 56, 56, 32]),
])
def test_cut_lengths_and_flags(length, lengths):
    cells = model.cut_packet(bytes(length), 7, 12, 2, 10)
    assert [cell.length for cell in cells] == lengths
    assert [cell.first for cell in cells] == [1] + [0] * (len(lengths) - 1)
    assert [cell.last for cell in cells] == [0] * (len(lengths) - 1) + [1]
    assert [cell.seq for cell in cells] == [10 + index for index in range(len(lengths))]


def test_sequence_wraps_at_256():
    cells = model.cut_packet(bytes(120), 7, 12, 0, 255)
    assert [cell.seq for cell in cells] == [255, 0, 1]


def test_cell_round_trip():
    cell = model.Cell(31, 0, 3, 77, 0, 1, bytes(range(40)), token=1, monitor=1)
    back = model.Cell.from_words(cell.words())
    assert back.words() == cell.words()
    assert model.get_field(cell.word0(), "reserved") == 0


def test_beats_in_and_out():
    beats = model.packet_beats(bytes(200))
    assert len(beats) == 25 and beats[-1][1] == 0xFF and beats[-1][2]
    beats = model.packet_beats(bytes(25))
    assert len(beats) == 4 and beats[-1][1] == 0x01
    cells = model.cut_packet(bytes(range(100)), 1, 2, 0, 0)
    assert [len(model.cell_beats(cell)) for cell in cells] == [7, 6]
    assert model.cell_beats(cells[1])[-1][1] == 0x0F


# Slot access decision

def local_cell(node_id=7, source=12):
    return model.Cell(source, node_id, 0, 0, 1, 1, b"abc")


def test_decision_order():
    word0 = local_cell().word0()
    assert model.classify(word0, True, 7, False) == model.LOCAL
    assert model.classify(word0 ^ 1 << 64, True, 7, False) == model.CRC_ERROR
    assert model.classify(word0, False, 7, False) == model.PASS
    assert model.classify(model.empty_word0(1), True, 7, True) == model.EMPTY
    own = model.Cell(7, 7, 0, 0, 1, 1, b"x").word0()
    assert model.classify(own, True, 7, False) == model.LOCAL
    returned = model.Cell(7, 20, 0, 0, 1, 1, b"x").word0()
    assert model.classify(returned, True, 7, False) == model.RETURNED
    monitored = model.Cell(12, 20, 0, 0, 1, 1, b"x", monitor=1).word0()
    assert model.classify(monitored, True, 7, True) == model.UNCLAIMED
    assert model.classify(monitored, True, 7, False) == model.PASS
    assert model.classify(monitored, False, 7, True) == model.PASS
    returned_monitored = model.Cell(7, 20, 0, 0, 1, 1, b"x", monitor=1).word0()
    assert model.classify(returned_monitored, True, 7, True) == model.RETURNED


def staged(dest=12):
    return model.Cell(7, dest, 0, 0, 1, 1, b"s")


def test_insertion_cases_and_credit():
    node = model.Node(7, quota=2)
    node.credit = 2
    empty = [model.empty_word0(0), 0, 0, 0]
    out, inserted = node.slot(empty, staged())
    assert inserted is not None
    out, inserted = node.slot(local_cell().words(), staged())
    assert inserted is not None and node.events["CNT_LOCAL"] == 1
    out, inserted = node.slot(empty, staged())
    assert inserted is None and out[0] == model.empty_word0(0)
    # The token's reload applies to the insertion in the token's own slot
    out, inserted = node.slot([model.empty_word0(1), 0, 0, 0], staged())
    assert inserted is not None and model.get_field(out[0], "token") == 1
    assert model.header_crc(out[0]) == model.get_field(out[0], "crc")
    assert node.credit == 1


def test_no_insertion_after_crc_error_or_unclaimed():
    master = model.Node(7, master=True, quota=4)
    master.credit = 4
    bad = local_cell().words()
    bad[0] ^= 1 << 64
    _, inserted = master.slot(bad, staged())
    assert inserted is None and master.events["CNT_HDR_CRC"] == 1
    monitored = model.Cell(12, 20, 0, 0, 1, 1, b"x", monitor=1).words()
    out, inserted = master.slot(monitored, staged())
    assert inserted is None and not model.get_field(out[0], "full")
    assert master.events["CNT_UNCLAIMED"] == 1


def test_returned_cell_counted_per_destination():
    node = model.Node(7)
    node.slot(model.Cell(7, 20, 0, 0, 1, 1, b"x").words())
    node.slot(model.Cell(7, 25, 0, 0, 1, 1, b"x").words())
    node.slot(model.Cell(7, 20, 0, 1, 1, 1, b"x").words())
    assert node.events[("RETURNED", 20)] == 2 and node.events[("RETURNED", 25)] == 1


def test_disabled_node_passes_everything_but_crc_errors():
    node = model.Node(7, enable=False)
    words = local_cell().words()
    out, _ = node.slot(words, staged())
    assert out == words
    bad = list(words)
    bad[0] ^= 1 << 70
    out, _ = node.slot(bad, staged())
    assert out[0] == model.empty_word0(0)


def test_master_sets_monitor_on_passing_and_own_cells():
    master = model.Node(7, master=True, quota=4)
    out, _ = master.slot(model.Cell(12, 20, 0, 0, 1, 1, b"x").words())
    assert model.get_field(out[0], "monitor") == 1
    master.credit = 1
    out, _ = master.slot([model.empty_word0(0), 0, 0, 0], staged())
    assert model.get_field(out[0], "monitor") == 1


def test_one_insertion_and_one_removal_per_slot():
    node = model.Node(7, quota=255)
    node.credit = 255
    for index in range(100):
        out, inserted = node.slot(model.Cell(12, 7, 0, index, 1, 1, b"p").words(), staged())
        assert inserted is not None
    assert node.events["CNT_LOCAL"] == 100 and node.events[("SENT", 12)] == 100


# Token master

PURGE = model.TokenMaster.PURGE_SLOTS


def run_loop(master, length, slots, inject=(), lose=()):
    """A loop of `length` slots behind the master; returns the departure slots of tokens."""
    loop = deque([0] * length)
    departures = []
    for index in range(slots):
        token_in = loop.popleft()
        if index in lose:
            token_in = 0
        if index in inject:
            token_in = 1
        token_out = master.slot(bool(token_in))
        if token_out:
            departures.append(index)
        loop.append(int(token_out))
    return departures


def test_token_starts_after_purge_and_rotation_measured():
    master = model.TokenMaster(4)
    departures = run_loop(master, 9, PURGE + 200)
    assert departures[0] == PURGE
    assert master.rotation == 9
    assert all(b - a == 9 for a, b in zip(departures, departures[1:]))
    assert master.removed == 0 and master.regenerated == 0


def test_purge_removes_old_tokens_without_counting():
    master = model.TokenMaster(4)
    departures = run_loop(master, 9, PURGE + 100, inject={5, 2000, PURGE - 1})
    assert departures[0] == PURGE and master.removed == 0


def test_lost_token_regenerated_after_timeout():
    master = model.TokenMaster(4)
    start = PURGE
    departures = run_loop(master, 9, start + 300, lose={start + 45})
    assert master.regenerated == 1
    # Last accepted return at start + 36, so the next token leaves 4 x 9 slots later
    assert start + 36 in departures and start + 72 in departures
    assert start + 45 not in departures
    assert master.rotation == 9


def test_zero_timeout_never_regenerates_once_measured():
    master = model.TokenMaster(0)
    start = PURGE
    departures = run_loop(master, 9, start + 300, lose={start + 45})
    assert master.regenerated == 0 and departures[-1] == start + 36


def test_unmeasured_timeout_is_4096_slots():
    master = model.TokenMaster(4)
    departures = run_loop(master, 9000, PURGE + 4200)
    assert departures == [PURGE, PURGE + 4096] and master.regenerated == 1


def test_early_token_removed_blanked_and_restarted():
    master = model.TokenMaster(4)
    start = PURGE
    departures = run_loop(master, 9, start + 200, inject={start + 40})
    # Early token at +40 starts 2R = 18 slots of removal, the original token
    # arrives at +45 inside it and is not counted, and a new token leaves at +59
    assert master.removed == 1
    assert start + 59 in departures and start + 45 not in departures
    tail = departures[departures.index(start + 59):]
    assert all(b - a == 9 for a, b in zip(tail, tail[1:]))
    assert master.rotation == 9


def test_return_one_slot_early_is_accepted():
    master = model.TokenMaster(4)
    master.purge = 1
    assert master.slot(False) is False
    assert master.slot(False) is True
    for _ in range(8):
        master.slot(False)
    assert master.slot(True) is True and master.rotation == 9
    for _ in range(7):
        master.slot(False)
    assert master.slot(True) is True and master.rotation == 8
    assert master.removed == 0


def test_start_put_off_by_crc_error():
    master = model.TokenMaster(4)
    master.purge = 1
    master.slot(False)
    assert master.slot(False, crc_error=True) is False
    assert master.slot(False) is True


# Reassembly

def cells_of(length, source=12, cls=1, seq=0, seed=3):
    return model.cut_packet(model.pattern_bytes(length, seed), source, 7, cls, seq)


def test_packet_completes_in_order():
    ras = model.Reassembler()
    for cell in cells_of(150):
        packet = ras.cell(cell)
    assert packet[2] == model.pattern_bytes(150, 3) and packet[3] == 3
    assert ras.used == 3
    assert ras.deliver()[2] == model.pattern_bytes(150, 3)
    assert ras.used == 0 and not ras.events


def test_first_cell_cuts_open_packet():
    ras = model.Reassembler()
    first = cells_of(150)
    ras.cell(first[0])
    ras.cell(first[1])
    for cell in cells_of(60, seq=40, seed=9):
        ras.cell(cell)
    assert ras.events == {"CNT_CUT": 1}
    assert [packet[2] for packet in ras.ready] == [model.pattern_bytes(60, 9)]
    assert ras.used == 2


def test_sequence_gap_drops_open_packet_and_cell():
    ras = model.Reassembler()
    cells = cells_of(200, seq=254)
    ras.cell(cells[0])
    ras.cell(cells[1])
    ras.cell(cells[3])
    assert ras.events == {"CNT_SEQ_BREAK": 1}
    assert ras.used == 0 and not ras.ready
    ras.cell(cells[2])
    assert ras.events == {"CNT_SEQ_BREAK": 2}


def test_sequence_follows_across_wrap():
    ras = model.Reassembler()
    for cell in cells_of(170, seq=254):
        ras.cell(cell)
    assert not ras.events and len(ras.ready) == 1


def test_payload_crc_error_drops_open_packet():
    ras = model.Reassembler()
    cells = cells_of(120)
    ras.cell(cells[0])
    ras.cell(cells[1], crc_ok=False)
    ras.cell(cells[2])
    assert ras.events == {"CNT_PAYLOAD_CRC": 1, "CNT_SEQ_BREAK": 1}
    assert ras.used == 0


def test_full_buffer_drops_and_counts():
    ras = model.Reassembler(capacity=4)
    for index in range(6):
        ras.cell(model.Cell(12, 7, 0, index, 1, 1, b"q"))
    assert len(ras.ready) == 4 and ras.events == {"CNT_NO_BUFFER": 2}
    ras.cell(model.Cell(12, 7, 0, 6, 1, 1, b"q"), crc_ok=False)
    assert ras.events == {"CNT_NO_BUFFER": 3, "CNT_PAYLOAD_CRC": 1}
    ras.deliver()
    assert ras.cell(model.Cell(12, 7, 0, 6, 1, 1, b"q")) is not None


def test_ready_list_in_completion_order():
    ras = model.Reassembler()
    long_packet = cells_of(120, source=3, cls=0)
    short_packet = cells_of(10, source=4, cls=0)
    ras.cell(long_packet[0])
    ras.cell(short_packet[0])
    ras.cell(long_packet[1])
    ras.cell(long_packet[2])
    assert [packet[0] for packet in ras.ready] == [4, 3]


def test_stale_context_freed_at_third_idle_visit():
    ras = model.Reassembler()
    ras.cell(cells_of(120)[0])
    assert not ras.sweep_visit(12, 1)
    assert not ras.sweep_visit(12, 1)
    assert ras.sweep_visit(12, 1)
    assert ras.events == {"CNT_STALE": 1} and ras.used == 0


def test_cell_between_visits_keeps_context():
    ras = model.Reassembler()
    cells = cells_of(120)
    ras.cell(cells[0])
    ras.sweep_visit(12, 1)
    ras.sweep_visit(12, 1)
    ras.cell(cells[1])
    assert not ras.sweep_visit(12, 1)
    ras.cell(cells[2])
    assert len(ras.ready) == 1 and not ras.events


# Segmentation queues

def test_segmenter_order_and_sequence():
    seg = model.Segmenter(7)
    seg.accept(bytes(120), 12, 0)
    seg.accept(bytes(10), 20, 0)
    seg.accept(bytes(10), 12, 1)
    order = []
    while True:
        cell = seg.next_cell()
        if cell is None:
            break
        order.append((cell.dest, cell.cls, cell.seq))
    assert [entry for entry in order if entry[0] == 12] == [(12, 0, 0), (12, 0, 1), (12, 0, 2), (12, 1, 0)]
    assert order[:2] == [(12, 0, 0), (20, 0, 0)]


def test_sequence_restarts_after_ring_reset():
    seg = model.Segmenter(7)
    seg.accept(bytes(120), 12, 0)
    seg.reset()
    assert seg.used() == 0
    seg.accept(bytes(10), 12, 0)
    assert seg.next_cell().seq == 0


def test_segmenter_full_buffer():
    seg = model.Segmenter(7)
    accepted = 0
    while seg.accept(bytes(112), 12, 0):
        accepted += 1
    assert accepted == 64 and seg.used() == 128
    seg.next_cell()
    assert not seg.accept(bytes(112), 12, 0)
    assert seg.accept(bytes(56), 12, 0)


def test_queue_sharing_with_fewer_queues():
    seg = model.Segmenter(7, num_dest=16)
    seg.accept(bytes(10), 3, 0)
    seg.accept(bytes(10), 19, 0)
    assert seg.queues[3][0].dest == 3 and seg.queues[3][1].dest == 19


# Elastic buffer rule

def test_boundary_actions():
    framed = [1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1]
    assert model.boundary_action(3, framed, True) == model.GAP
    assert model.boundary_action(13, framed, True) == model.SKIP
    assert model.boundary_action(13, framed, False) == model.READ
    assert model.boundary_action(12, framed, True) == model.READ
    assert model.boundary_action(13, [1, 0, 0, 0, 0, 1], True) == model.READ
    assert model.boundary_action(15, framed, True) == model.UNLOCK
    assert model.boundary_action(8, [0, 1, 0, 0, 0], True) == model.UNLOCK
    assert model.boundary_action(8, [1, 0, 1, 0, 0], True) == model.TORN


# Two nodes on one loop

def test_two_node_ring_delivers_packets():
    dut = model.Node(7, master=True, quota=4)
    peer = model.Node(12, quota=4)
    seg_dut = model.Segmenter(7)
    seg_peer = model.Segmenter(12)
    ras_dut = model.Reassembler()
    ras_peer = model.Reassembler()
    sent_to_peer = [model.pattern_bytes(length, length) for length in (25, 56, 57, 200, 130)]
    sent_to_dut = [model.pattern_bytes(length, length + 1) for length in (40, 100, 180)]
    for data in sent_to_peer:
        seg_dut.accept(data, 12, 2)
    for data in sent_to_dut:
        seg_peer.accept(data, 7, 1)
    staged_dut = seg_dut.next_cell()
    staged_peer = seg_peer.next_cell()
    between = deque([[0, 0, 0, 0]] * 3)
    back = deque([[0, 0, 0, 0]] * 5)
    for _ in range(model.TokenMaster.PURGE_SLOTS + 400):
        words, inserted = dut.slot(back.popleft(), staged_dut)
        if inserted:
            staged_dut = seg_dut.next_cell()
        between.append(words)
        words, inserted = peer.slot(between.popleft(), staged_peer)
        if inserted:
            staged_peer = seg_peer.next_cell()
        back.append(words)
    for cell in dut.removed:
        ras_dut.cell(cell)
    for cell in peer.removed:
        ras_peer.cell(cell)
    assert [packet[2] for packet in ras_peer.ready] == sent_to_peer
    assert [packet[2] for packet in ras_dut.ready] == sent_to_dut
    assert dut.token_master.rotation == 8
    assert dut.events[("SENT", 12)] == 11 and peer.events[("SENT", 7)] == 7
    assert not ras_dut.events and not ras_peer.events


# Rates and registers

def test_short_packets_exceed_slot_rate():
    assert model.cells_per_second(24) == pytest.approx(20.83e6, rel=1e-3)
    assert model.slots_per_second() == 18.75e6
    assert all(model.cells_per_second(length) <= model.slots_per_second() for length in range(25, 201))


def test_register_map():
    assert model.REGISTERS["ID"] == (0x000, 0x4B530001)
    assert model.register_map(75, (2, 2))["ID"] == (0x000, 0x4B530001)
    assert model.register_map(90, (2, 2))["ID"] == (0x000, 0x4B530002)
    assert model.register_is_ring(0x018) and model.register_is_ring(0x130)
    assert model.register_is_ring(0x400 + 4 * 31) and model.register_is_ring(0x500)
    assert not model.register_is_ring(0x004)
    assert not model.register_is_mapped(0x134) and not model.register_is_mapped(0x01C)


@pytest.mark.parametrize("grade, release, value", [
    (75, (1, 0), 0x4B530001), (75, (1, 1), 0x4B530001), (75, (2, 2), 0x4B530001),
    (90, (2, 0), 0x4B530001), (90, (2, 1), 0x4B530001), (90, (2, 2), 0x4B530002),
])
def test_id_value_per_grade_and_release(grade, release, value):
    assert model.id_value(grade, release) == value
    assert model.register_map(grade, release)["ID"][1] == value


def test_id_value_needs_a_grade():
    with pytest.raises(ValueError):
        model.id_value(100, (2, 2))


# Committed vectors

def test_committed_cases_are_current():
    folder = os.path.join(ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        model.write_cases(scratch)
        for name in ("header_crc.hex", "cells.hex"):
            with open(os.path.join(scratch, name)) as fresh, open(os.path.join(folder, name)) as kept:
                fresh_lines = [line for line in fresh if not line.startswith("//")]
                kept_lines = [line for line in kept if not line.startswith("//")]
                assert fresh_lines == kept_lines, name
