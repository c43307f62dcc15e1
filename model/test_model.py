import io

import pytest

from reasm_model import (
    ALL_FLOWS,
    ERROR,
    FLOW_BITS,
    FLOWS,
    ID_VALUE,
    M_TUSER_BITS,
    MODULO,
    OKAY,
    POLICY_WORDS,
    S_TUSER_BITS,
    Engine,
    IngressBeat,
    make_tuser,
    run_trace,
    segment_beats,
)


def stream(seq: int, length: int, salt: int = 0) -> bytes:
    return bytes((seq + offset + salt) % 251 for offset in range(length))


def opened(flow: int, seq: int, policy: int = 0) -> Engine:
    engine = Engine()
    if policy:
        engine.ahb_write(0x010 + 4 * (flow // 32), 1 << (flow % 32))
    engine.send(flow, seq, syn=True)
    return engine


def packets_of(packets, flow):
    return [packet for packet in packets if packet.flow == flow]


# opening

def test_unaligned_open_releases_from_its_lane():
    engine = opened(5, 1_000_040)
    engine.send(5, 1_000_040, stream(1_000_040, 100))
    assert engine.released(5) == stream(1_000_040, 100)
    assert engine.counter(1, "notices") == 2
    packets = engine.drain()
    assert [packet.seq for packet in packets] == [1_000_040, 1_000_104]
    assert b"".join(packet.data for packet in packets) == stream(1_000_040, 100)


def test_unaligned_open_window_is_472_bytes():
    engine = opened(5, 1_000_040)
    engine.send(5, 1_000_041, stream(1_000_041, 471))
    engine.send(5, 1_000_512, stream(1_000_512, 1))
    assert engine.counter(1, "accepted") == 471
    assert engine.counter(1, "beyond") == 1
    engine.send(5, 1_000_040, stream(1_000_040, 1))
    assert engine.released(5) == stream(1_000_040, 472)


def test_syn_with_payload_opens_and_releases():
    engine = Engine()
    engine.send(9, 77, stream(77, 130), syn=True)
    assert engine.released(9) == stream(77, 130)
    assert engine.counter(1, "opened") == 1


# window, duplicates and beyond

def test_window_end_is_floor64_of_head_plus_512():
    engine = opened(5, 1_000_040)
    engine.send(5, 1_000_480, stream(1_000_480, 64))
    assert engine.counter(1, "accepted") == 32
    assert engine.counter(1, "beyond") == 32
    assert engine.released(5) == b""


def test_window_moves_with_head_not_with_read_position():
    engine = opened(0, 5_000_000)
    engine.send(0, 5_000_000, stream(5_000_000, 512))
    engine.send(0, 5_000_512, stream(5_000_512, 64))
    engine.send(0, 5_001_024, stream(5_001_024, 64))
    assert engine.counter(0, "beyond") == 0
    engine.send(0, 5_001_088, stream(5_001_088, 64))
    assert engine.counter(0, "beyond") == 64


def test_partial_duplicate_below_head():
    engine = opened(2, 2_000_000)
    engine.send(2, 2_000_000, stream(2_000_000, 100))
    engine.send(2, 2_000_064, stream(2_000_064, 64))
    assert engine.counter(2, "duplicate") == 36
    assert engine.counter(2, "accepted") == 100 + 28
    assert engine.released(2) == stream(2_000_000, 128)


def test_window_across_sequence_wrap():
    head = 4_294_967_200
    engine = opened(3, head)
    engine.send(3, 383, stream(383, 1))
    engine.send(3, 384, stream(384, 1))
    engine.send(3, head - 1, stream(head - 1, 1))
    assert engine.counter(3, "accepted") == 1
    assert engine.counter(3, "beyond") == 1
    assert engine.counter(3, "duplicate") == 1


def test_half_space_boundary():
    engine = opened(0, 1000)
    engine.send(0, (1000 + (1 << 31)) % MODULO, b"\x01")
    engine.send(0, (1000 + (1 << 31) - 1) % MODULO, b"\x02")
    assert engine.counter(0, "duplicate") == 1
    assert engine.counter(0, "beyond") == 1


def test_full_window_never_releases_stale_bytes():
    engine = opened(1, 7_000_000)
    engine.send(1, 7_000_000, stream(7_000_000, 512))
    engine.send(1, 7_000_512, stream(7_000_512, 64, salt=9))
    expected = stream(7_000_000, 512) + stream(7_000_512, 64, salt=9)
    assert engine.released(1) == expected
    assert b"".join(packet.data for packet in engine.drain()) == expected


# overlap policies

@pytest.mark.parametrize("policy", [0, 1])
def test_retransmission_into_a_hole(policy):
    engine = opened(4, 2_999_900, policy)
    engine.send(4, 3_000_000, bytes([0x61]) * 64)
    engine.send(4, 3_000_000, bytes([0x62]) * 64)
    engine.send(4, 2_999_900, bytes([0x30]) * 100)
    assert engine.released(4)[100:] == bytes([0x62 if policy else 0x61]) * 64
    assert engine.counter(0, "accepted") == 228
    assert engine.counter(0, "overwritten") == (64 if policy else 0)


@pytest.mark.parametrize("policy", [0, 1])
def test_retransmission_after_release_changes_nothing(policy):
    engine = opened(4, 3_000_000, policy)
    engine.send(4, 3_000_000, bytes([0x61]) * 64)
    engine.send(4, 3_000_000, bytes([0x62]) * 64)
    assert engine.released(4) == bytes([0x61]) * 64
    assert engine.counter(0, "duplicate") == 64
    assert engine.counter(0, "overwritten") == 0
    assert engine.drain()[0].data == bytes([0x61]) * 64


@pytest.mark.parametrize("policy", [0, 1])
def test_retransmission_straddling_the_head(policy):
    engine = opened(8, 640, policy)
    engine.send(8, 640, bytes([1]) * 64)
    engine.send(8, 768, bytes([2]) * 64)
    engine.send(8, 672, bytes([3]) * 64)
    engine.send(8, 736, bytes([4]) * 64)
    released = engine.released(8)
    assert released[:64] == bytes([1]) * 64
    assert released[64:96] == bytes([3]) * 32
    assert released[96:128] == bytes([4]) * 32
    assert released[128:160] == bytes([4 if policy else 2]) * 32
    assert released[160:192] == bytes([2]) * 32
    assert engine.counter(0, "duplicate") == 32
    assert engine.counter(0, "overwritten") == (32 if policy else 0)


def test_policy_is_taken_at_syn():
    engine = opened(6, 0, policy=1)
    engine.ahb_write(0x010, 0)
    engine.send(6, 64, bytes([1]) * 64)
    engine.send(6, 64, bytes([2]) * 64)
    engine.send(6, 0, bytes([0]) * 64)
    assert engine.released(6)[64:] == bytes([2]) * 64


# open and close

def test_stale_bitmap_after_reuse_is_not_seen():
    engine = opened(10, 100)
    engine.send(10, 100, stream(100, 200), fin=True)
    engine.drain()
    engine.send(10, 662, syn=True)
    engine.send(10, 700, stream(700, 64))
    assert engine.released(10) == b""
    engine.send(10, 662, stream(662, 38))
    assert engine.released(10) == stream(662, 102)


def test_syn_on_open_flow_is_rejected_whole():
    engine = opened(21, 1000)
    engine.send(21, 1000, stream(1000, 90), fin=True)
    engine.send(21, 9000, stream(9000, 200), syn=True)
    assert engine.counter(1, "rejected_syn") == 1
    assert engine.counter(1, "accepted") == 90
    assert engine.counter(1, "duplicate") + engine.counter(1, "beyond") == 0
    packets = engine.drain()
    assert b"".join(packet.data for packet in packets) == stream(1000, 90)
    assert packets[-1].fin
    assert engine.ahb_write(0x004, 1) == OKAY
    assert engine.ahb_read(0x00C) == (OKAY, 1 << 5)


def test_segment_for_closed_flow_is_rejected_once():
    engine = Engine()
    engine.send(2, 500, stream(500, 300))
    assert engine.counter(2, "rejected_closed") == 1
    assert sum(engine.counter(2, name) for name in ("accepted", "duplicate", "beyond")) == 0
    assert engine.sessions == {}


def test_bare_fin_leaves_as_empty_packet():
    engine = opened(12, 6_000_000)
    engine.send(12, 6_000_000, stream(6_000_000, 10))
    first = engine.drain()
    assert [(packet.seq, len(packet.data), packet.fin) for packet in first] == [(6_000_000, 10, False)]
    engine.send(12, 6_000_010, fin=True)
    last = engine.drain()
    assert [(packet.seq, len(packet.data), packet.fin) for packet in last] == [(6_000_010, 0, True)]
    assert last[0].tkeep == 0
    assert engine.counter(0, "closed") == 1
    engine.send(12, 50, syn=True)
    assert engine.counter(0, "opened") == 2


def test_fin_rides_on_last_data_packet():
    engine = opened(12, 0)
    engine.send(12, 0, stream(0, 70), fin=True)
    packets = engine.drain()
    assert [(len(packet.data), packet.fin) for packet in packets] == [(64, False), (6, True)]


def test_fin_waits_for_the_hole_below_it():
    engine = opened(12, 0)
    engine.send(12, 64, stream(64, 10), fin=True)
    assert engine.drain() == []
    engine.send(12, 0, stream(0, 64))
    packets = engine.drain()
    assert packets[-1].fin
    assert b"".join(packet.data for packet in packets) == stream(0, 74)


def test_bytes_at_or_after_fin_are_beyond():
    engine = opened(12, 0)
    engine.send(12, 100, stream(100, 20), fin=True)
    engine.send(12, 110, stream(110, 64))
    assert engine.counter(0, "beyond") == 54
    engine.send(12, 0, stream(0, 100))
    assert engine.released(12) == stream(0, 120)


def test_later_fin_is_ignored():
    engine = opened(12, 0)
    engine.send(12, 0, stream(0, 10), fin=True)
    engine.send(12, 0, stream(0, 5), fin=True)
    packets = engine.drain()
    assert b"".join(packet.data for packet in packets) == stream(0, 10)
    assert packets[-1].fin


def test_fin_below_head_closes_at_next_read():
    engine = opened(12, 0)
    engine.send(12, 0, stream(0, 200))
    assert engine.read(0).data == stream(0, 64)
    engine.send(12, 50, stream(50, 50), fin=True)
    packets = engine.drain()
    assert [(packet.seq, len(packet.data), packet.fin) for packet in packets] == [(64, 64, True)]
    assert engine.released(12).startswith(engine.delivered(12))
    assert engine.counter(0, "closed") == 1
    engine.send(12, 300, syn=True)
    assert engine.counter(0, "opened") == 2


def test_head_passing_fin_later_closes_at_next_read():
    engine = opened(12, 0)
    engine.send(12, 60, stream(60, 90))
    engine.send(12, 60, stream(60, 10), fin=True)
    assert engine.drain() == []
    engine.send(12, 0, stream(0, 60))
    packets = engine.drain()
    assert len(packets) == 1 and packets[0].fin and len(packets[0].data) == 64


def test_segment_after_fin_is_due_meets_open_flow_before_close():
    engine = opened(12, 0)
    engine.send(12, 0, stream(0, 10), fin=True)
    engine.send(12, 0, stream(0, 10))
    assert engine.counter(0, "duplicate") == 10
    engine.drain()
    engine.send(12, 0, stream(0, 10))
    assert engine.counter(0, "rejected_closed") == 1


def test_syn_racing_the_close_is_rejected_while_the_fin_waits():
    engine = opened(12, 0)
    engine.send(12, 0, stream(0, 100))
    engine.send(12, 100, fin=True)
    engine.send(12, 500, syn=True)
    assert engine.counter(0, "rejected_syn") == 1
    packets = engine.drain()
    assert packets[-1].fin
    engine.send(12, 500, syn=True)
    assert engine.counter(0, "opened") == 2


def test_later_beats_after_the_close_meet_the_closed_flow():
    engine = opened(10, 0)
    engine.send(10, 64, fin=True)
    beats = segment_beats(10, 0, stream(0, 640))
    engine.accept(beats[0])
    packets = engine.drain()
    assert [(packet.seq, len(packet.data), packet.fin) for packet in packets] == [(0, 64, True)]
    for beat in beats[1:]:
        engine.accept(beat)
    assert engine.counter(2, "accepted") == 64
    assert engine.counter(2, "beyond") == 576
    assert engine.counter(2, "rejected_closed") == 0
    assert engine.drain() == []
    engine.send(10, 64, stream(64, 10))
    assert engine.counter(2, "rejected_closed") == 1


def test_fin_below_head_discards_what_the_closing_read_leaves():
    engine = opened(5, 7_000_000)
    engine.send(5, 7_000_000, stream(7_000_000, 300))
    engine.send(5, 7_000_080, stream(7_000_080, 20), fin=True)
    assert engine.counter(1, "duplicate") == 20
    packets = engine.drain()
    assert [(packet.seq, len(packet.data), packet.fin) for packet in packets] == [(7_000_000, 64, True)]
    assert engine.delivered(5) == stream(7_000_000, 64)
    engine.send(5, 7_000_100, fin=True)
    assert engine.counter(1, "rejected_closed") == 1
    engine.send(5, 7_000_300, syn=True)
    engine.send(5, 7_000_300, stream(7_000_300, 200), fin=True)
    assert engine.drain()[-1].fin
    assert engine.delivered(5) == stream(7_000_300, 200)


def test_retransmitted_fin_after_every_byte_left_closes_without_bytes():
    engine = opened(9, 8_000_000)
    engine.send(9, 8_000_000, stream(8_000_000, 100))
    engine.drain()
    engine.send(9, 8_000_040, stream(8_000_040, 10), fin=True)
    assert engine.counter(1, "duplicate") == 10
    packets = engine.drain()
    assert [(packet.seq, len(packet.data), packet.fin) for packet in packets] == [(8_000_100, 0, True)]
    assert engine.counter(1, "closed") == 1


def test_fin_offset_is_one_past_the_last_kept_lane():
    engine = opened(12, 0)
    engine.accept(IngressBeat(stream(0, 64), 0b1011, True, make_tuser(12, 0, fin=True)))
    assert engine.released(12) == stream(0, 2)
    engine.send(12, 2, stream(2, 4))
    assert engine.counter(0, "beyond") == 2
    packets = engine.drain()
    assert b"".join(packet.data for packet in packets) == stream(0, 4)
    assert packets[-1].fin


# ingress framing

def test_beats_after_core_reset_wait_for_sop():
    engine = opened(0, 0)
    beats = segment_beats(0, 0, stream(0, 192))
    engine.accept(beats[0])
    engine.core_reset()
    engine.accept(beats[1])
    engine.accept(beats[2])
    assert engine.discarded == 2
    engine.send(0, 4000, stream(4000, 64), syn=True)
    assert engine.released(0) == stream(4000, 64)


def test_beat_without_sop_after_tlast_is_discarded():
    engine = opened(0, 0)
    engine.send(0, 0, stream(0, 64))
    engine.accept(IngressBeat(stream(64, 64), (1 << 64) - 1, False, make_tuser(0, 64, sop=False)))
    engine.accept(IngressBeat(stream(128, 64), (1 << 64) - 1, True, 0))
    assert engine.discarded == 2
    assert engine.released(0) == stream(0, 64)


def test_sop_cuts_an_unfinished_segment_and_its_fin():
    engine = opened(0, 0)
    first = segment_beats(0, 0, stream(0, 128), fin=True)
    engine.accept(first[0])
    engine.send(0, 64, stream(64, 64))
    assert engine.released(0) == stream(0, 128)
    assert not any(packet.fin for packet in engine.drain())


def test_later_beats_reuse_the_sop_header():
    engine = opened(0, 1000)
    beats = segment_beats(0, 1000, stream(1000, 128))
    engine.accept(beats[0])
    engine.accept(IngressBeat(beats[1].data, beats[1].keep, True, make_tuser(3, 0, sop=False, syn=True)))
    assert engine.released(0) == stream(1000, 128)
    assert engine.counter(3, "rejected_closed") == 0


def test_user_field_layout():
    width = {16: 6, 32: 7, 48: 8}[FLOWS]
    assert (ALL_FLOWS, FLOW_BITS, POLICY_WORDS) == (4 * FLOWS, width, FLOWS // 8)
    assert (S_TUSER_BITS, M_TUSER_BITS) == (width + 35, width + 33)
    assert make_tuser(0, 0, sop=True) == 1 << (width + 34)
    assert make_tuser(0, 0, sop=False, fin=True) == 1 << (width + 33)
    assert make_tuser(0, 0, sop=False, syn=True) == 1 << (width + 32)
    assert make_tuser(0, 0xFFFF_FFFF, sop=False) == 0xFFFF_FFFF << width
    assert make_tuser(ALL_FLOWS - 1, 0, sop=False) == ALL_FLOWS - 1


def test_flow_index_steers_to_slice():
    engine = Engine()
    engine.send(0b101110, 0, stream(0, 64), syn=True)
    assert engine.counter(2, "opened") == 1
    packet = engine.drain()[0]
    assert packet.flow == 0b101110
    assert packet.tuser == 0b101110


def test_every_flow_index_is_its_own_flow():
    def length(flow):
        return 10 + flow % 64 // 2

    engine = Engine()
    for flow in range(ALL_FLOWS):
        engine.send(flow, 1000 * flow, stream(1000 * flow, length(flow), salt=flow), syn=True)
    packets = engine.drain()
    assert sorted(packet.flow for packet in packets) == list(range(ALL_FLOWS))
    for packet in packets:
        assert packet.seq == 1000 * packet.flow
        assert packet.data == stream(1000 * packet.flow, length(packet.flow), salt=packet.flow)
    assert [engine.counter(index, "opened") for index in range(4)] == [FLOWS] * 4


# read-out

def test_reads_alternate_between_flows_of_one_slice():
    engine = Engine()
    engine.send(0, 0, stream(0, 192), syn=True)
    engine.send(4, 5000, stream(5000, 192), syn=True)
    flows = [engine.read(0).flow for _ in range(6)]
    assert flows == [0, 4, 0, 4, 0, 4]
    assert engine.read(0) is None
    assert engine.delivered(0) == stream(0, 192)
    assert engine.delivered(4) == stream(5000, 192)


def test_reorder_in_one_flow_costs_no_bytes_of_another():
    engine = Engine()
    engine.send(0, 20, syn=True)
    engine.send(4, 0, syn=True)
    for beat in range(8):
        engine.send(4, 64 * (7 - beat), stream(64 * (7 - beat), 64))
        engine.send(0, 64 * beat + 20, stream(64 * beat + 20, 64))
    assert engine.counter(0, "beyond") == 0
    assert engine.released(0) == stream(20, 512)
    assert engine.released(4) == stream(0, 512)


def test_packet_fields_on_m_axis():
    engine = opened(0x25, 0x1234_5678)
    engine.send(0x25, 0x1234_5678, stream(0x1234_5678, 3), fin=True)
    packet = engine.drain()[0]
    assert packet.tkeep == 0b111
    assert packet.tuser == (1 << (FLOW_BITS + 32)) | (0x1234_5678 << FLOW_BITS) | 0x25
    assert packet.tdata == int.from_bytes(stream(0x1234_5678, 3), "little")


# counters and registers

def test_counters_wrap_at_32_bits():
    engine = opened(0, 0)
    engine.slices[0].counters["accepted"] = MODULO - 10
    engine.send(0, 0, stream(0, 64))
    assert engine.counter(0, "accepted") == 54


def test_register_access_rules():
    unmapped = 0x010 + 4 * POLICY_WORDS
    engine = Engine()
    assert engine.ahb_read(0x000) == (OKAY, ID_VALUE)
    assert engine.ahb_read(0x000, size=1)[0] == ERROR
    assert engine.ahb_read(0x002)[0] == ERROR
    assert engine.ahb_read(unmapped + 8)[0] == ERROR
    assert engine.ahb_read(0x124)[0] == ERROR
    assert engine.ahb_read(0x200)[0] == ERROR
    assert engine.ahb_read(0x1E0)[0] == OKAY
    assert engine.ahb_write(0x000, 5) == OKAY
    assert engine.ahb_read(0x000) == (OKAY, ID_VALUE)
    assert engine.ahb_write(0x104, 5) == OKAY
    assert engine.ahb_write(0x300, 5) == ERROR
    assert engine.ahb_write(0x014, 0xDEAD_BEEF) == OKAY
    assert engine.ahb_read(0x014) == (OKAY, 0xDEAD_BEEF)
    assert engine.ahb_read(0x010) == (OKAY, 0)
    for address in (unmapped, unmapped + 4):
        assert engine.ahb_write(address, 1) == ERROR
        assert engine.ahb_read(address)[0] == ERROR
    assert engine.ahb_write(0x004, 3) == OKAY
    assert engine.ahb_read(0x004) == (OKAY, 2)
    assert engine.ahb_read(0x008) == (OKAY, 1)


def test_snapshot_reads_zero_before_the_first():
    engine = opened(0, 0)
    engine.send(0, 0, stream(0, 64))
    assert engine.ahb_read(0x00C) == (OKAY, 0)
    assert engine.ahb_read(0x100) == (OKAY, 0)


def test_policy_of_the_upper_word():
    engine = opened(45, 0, policy=1)
    assert engine.ahb_read(0x014) == (OKAY, 1 << 13)
    engine.send(45, 64, bytes([1]) * 64)
    engine.send(45, 64, bytes([2]) * 64)
    assert engine.counter(1, "overwritten") == 64


def test_flags_bit_per_event_and_slice():
    engine = Engine()
    engine.send(3, 0, syn=True)
    engine.send(3, 600, stream(600, 1))
    engine.send(3, 10, syn=True)
    engine.send(6, 0, stream(0, 1))
    engine.ahb_write(0x004, 1)
    assert engine.ahb_read(0x00C) == (OKAY, (1 << 3) | (1 << 7) | (1 << 10))


def test_snapshot_holds_and_clear_restarts():
    engine = opened(1, 0)
    engine.send(1, 0, stream(0, 40))
    engine.send(1, 600, stream(600, 4))
    engine.ahb_write(0x004, 3)
    assert engine.ahb_read(0x140) == (OKAY, 40)
    assert engine.ahb_read(0x148) == (OKAY, 4)
    assert engine.ahb_read(0x150) == (OKAY, 1)
    assert engine.ahb_read(0x154) == (OKAY, 1)
    assert engine.ahb_read(0x00C) == (OKAY, 1 << 1)
    engine.send(1, 40, stream(40, 2))
    assert engine.ahb_read(0x140) == (OKAY, 40)
    engine.ahb_write(0x004, 1)
    assert engine.ahb_read(0x140) == (OKAY, 2)
    assert engine.ahb_read(0x00C) == (OKAY, 0)


def test_core_reset_alone():
    engine = opened(0, 0, policy=1)
    engine.send(0, 0, stream(0, 64))
    engine.ahb_write(0x004, 1)
    engine.core_reset_assert()
    assert engine.ahb_read(0x008) == (OKAY, 0)
    assert engine.ahb_read(0x00C)[0] == ERROR
    assert engine.ahb_read(0x100)[0] == ERROR
    assert engine.ahb_write(0x004, 1) == ERROR
    assert engine.ahb_read(0x004)[0] == OKAY
    assert engine.ahb_write(0x104, 0) == OKAY
    assert engine.ahb_write(0x014, 7) == OKAY
    with pytest.raises(RuntimeError):
        engine.send(0, 0, syn=True)
    engine.core_reset_release()
    assert engine.ahb_read(0x100) == (OKAY, 64)
    assert engine.ahb_read(0x014) == (OKAY, 7)
    assert engine.drain() == []
    engine.send(0, 64, stream(64, 64))
    assert engine.counter(0, "rejected_closed") == 1
    assert engine.counter(0, "accepted") == 0
    engine.send(0, 900, syn=True)
    assert engine.sessions[0][-1].policy == 1


def test_ahb_reset_alone():
    engine = opened(0, 0, policy=1)
    engine.ahb_write(0x004, 3)
    assert engine.ahb_read(0x150) == (OKAY, 0)
    assert engine.ahb_read(0x114) == (OKAY, 1)
    engine.ahb_reset_assert()
    assert engine.ahb_read(0x000) == (ERROR, None)
    assert engine.ahb_write(0x010, 1) == ERROR
    engine.ahb_reset_release()
    assert engine.ahb_read(0x010) == (OKAY, 0)
    assert engine.ahb_read(0x004) == (OKAY, 0)
    assert engine.ahb_read(0x114) == (OKAY, 0)
    engine.send(0, 64, bytes([1]) * 64)
    engine.send(0, 64, bytes([2]) * 64)
    engine.send(0, 0, bytes([0]) * 64)
    assert engine.released(0)[64:] == bytes([2]) * 64
    assert engine.counter(0, "overwritten") == 64
    engine.send(0, 128, fin=True)
    engine.drain()
    engine.send(0, 1000, syn=True)
    assert engine.sessions[0][-1].policy == 0


def test_trace_runner():
    lines = [
        f"beat {make_tuser(1, 64, syn=True):x} 0 1 0",
        f"beat {make_tuser(1, 64, fin=True):x} 7 1 {int.from_bytes(b'abc', 'little'):x}",
        "drain",
        "write 4 1",
        "read 140",
        "read 200",
    ]
    out = io.StringIO()
    run_trace(lines, out)
    text = out.getvalue().splitlines()
    assert text[0].startswith("packet 01 00000040 03 1 ")
    assert text[1:4] == ["write 004 0", "read 140 0 00000003", "read 200 1 xxxxxxxx"]
    assert text[4] == "stream 01 00000040 3 1 616263"
