"""Reference model of reasm_engine at the level of accepted beats and reads."""

from __future__ import annotations

import os
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

RTL_PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "reasm_pkg.sv"


def package_flows() -> int:
    """Flows a slice: REASM_FLOWS if set, else FLOWS of the RTL package."""
    if os.environ.get("REASM_FLOWS"):
        return int(os.environ["REASM_FLOWS"])
    found = re.search(r"localparam int FLOWS = (\d+);", RTL_PACKAGE.read_text())
    if not found:
        raise RuntimeError(f"no FLOWS in {RTL_PACKAGE}")
    return int(found.group(1))


# sizing, as in the RTL package
SLICES = 4
FLOWS = package_flows()
SLICE_BITS = (SLICES - 1).bit_length()
FLOW_BITS = SLICE_BITS + (FLOWS - 1).bit_length()
ALL_FLOWS = SLICES * FLOWS
POLICY_WORDS = ALL_FLOWS // 32

# s_axis_tuser {sop, fin, syn, seq, flow} and m_axis_tuser {fin, seq, flow}
SEQ_LSB = FLOW_BITS
SYN_BIT = FLOW_BITS + 32
FIN_BIT = FLOW_BITS + 33
SOP_BIT = FLOW_BITS + 34
S_TUSER_BITS = FLOW_BITS + 35
M_FIN_BIT = FLOW_BITS + 32
M_TUSER_BITS = FLOW_BITS + 33
FLOW_MASK = (1 << FLOW_BITS) - 1

MODULO = 1 << 32
HALF = 1 << 31
RING_BYTES = 512
LANES = 64

COUNTERS = (
    "accepted",
    "duplicate",
    "beyond",
    "overwritten",
    "notices",
    "opened",
    "closed",
    "rejected_syn",
    "rejected_closed",
)

OKAY = 0
ERROR = 1

ID_VALUE = 0x5245_0100
ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_FLAGS = 0x00C
ADDRESS_POLICY = 0x010
ADDRESS_COUNT = 0x100


def floor64(value: int) -> int:
    return value & (MODULO - 64)


def ahead_of(byte: int, mark: int) -> int:
    return (byte - mark) % MODULO


def at_or_beyond(byte: int, mark: int) -> bool:
    return ahead_of(byte, mark) < HALF


def make_tuser(flow: int, seq: int, sop: bool = True, syn: bool = False, fin: bool = False) -> int:
    return ((int(sop) << SOP_BIT) | (int(fin) << FIN_BIT) | (int(syn) << SYN_BIT)
            | ((seq % MODULO) << SEQ_LSB) | (flow & FLOW_MASK))


def fin_offset(seq: int, keep: int) -> int:
    """Sequence number one past the beat's last kept lane."""
    return (seq + keep.bit_length()) % MODULO


@dataclass(frozen=True)
class IngressBeat:
    data: bytes
    keep: int
    last: bool
    user: int


def segment_beats(flow: int, seq: int, payload: bytes = b"", syn: bool = False, fin: bool = False) -> list[IngressBeat]:
    """Cut one segment into s_axis beats, lane 0 first, TKEEP contiguous."""
    chunks = [payload[start:start + LANES] for start in range(0, len(payload), LANES)] or [b""]
    beats = []
    for index, chunk in enumerate(chunks):
        user = make_tuser(flow, seq, sop=index == 0, syn=syn, fin=fin) if index == 0 else 0
        beats.append(IngressBeat(
            data=chunk.ljust(LANES, b"\0"),
            keep=(1 << len(chunk)) - 1,
            last=index == len(chunks) - 1,
            user=user,
        ))
    return beats


@dataclass(frozen=True)
class Packet:
    flow: int
    seq: int
    data: bytes
    fin: bool

    @property
    def tkeep(self) -> int:
        return (1 << len(self.data)) - 1

    @property
    def tuser(self) -> int:
        return (int(self.fin) << M_FIN_BIT) | (self.seq << SEQ_LSB) | self.flow

    @property
    def tdata(self) -> int:
        return int.from_bytes(self.data, "little")


@dataclass
class Session:
    """One life of a flow, from its syn to its fin packet."""
    seq: int
    policy: int
    released: bytearray = field(default_factory=bytearray)
    delivered: bytearray = field(default_factory=bytearray)
    fin: bool = False


@dataclass
class SliceBeat:
    flow: int
    seq: int
    data: bytes
    keep: int
    sop: bool
    syn: bool
    fin: bool
    policy: int


class Flow:

    def __init__(self) -> None:
        self.open = False
        self.policy = 0
        self.head = 0
        self.read_position = 0
        self.fin: int | None = None
        self.waiting: dict[int, int] = {}
        self.pending = bytearray()
        self.session: Session | None = None

    def start(self, seq: int, policy: int) -> Session:
        self.open = True
        self.policy = policy
        self.head = seq
        self.read_position = seq
        self.fin = None
        self.waiting = {}
        self.pending = bytearray()
        self.session = Session(seq=seq, policy=policy)
        return self.session

    def close(self) -> None:
        self.open = False
        self.waiting = {}
        self.pending = bytearray()
        self.session = None

    @property
    def fin_due(self) -> bool:
        return self.fin is not None and self.head == self.fin

    @property
    def fin_below(self) -> bool:
        return self.fin is not None and self.head != self.fin and at_or_beyond(self.head, self.fin)

    @property
    def ready(self) -> bool:
        return self.open and (len(self.pending) > 0 or self.fin_due or self.fin_below)


class Slice:

    def __init__(self, index: int, sessions: dict[int, list[Session]]) -> None:
        self.index = index
        self.sessions = sessions
        self.flows = [Flow() for _ in range(FLOWS)]
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.flags = {"beyond": False, "rejected_syn": False, "rejected_closed": False}
        self.rejecting = False
        self.next_flow = 0

    def count(self, name: str, amount: int = 1) -> None:
        self.counters[name] = (self.counters[name] + amount) % MODULO
        if name in self.flags and amount:
            self.flags[name] = True

    def global_flow(self, local: int) -> int:
        return (local << SLICE_BITS) | self.index

    def apply(self, beat: SliceBeat) -> None:
        flow = self.flows[beat.flow]

        # segment admission
        if beat.sop:
            self.rejecting = False
            if beat.syn and flow.open:
                self.rejecting = True
                self.count("rejected_syn")
                return
            if not beat.syn and not flow.open:
                self.rejecting = True
                self.count("rejected_closed")
                return
            if beat.syn:
                session = flow.start(beat.seq, beat.policy)
                self.sessions.setdefault(self.global_flow(beat.flow), []).append(session)
                self.count("opened")
        elif self.rejecting:
            return
        # A segment that the open flow took keeps its beats after the close. The closed flow keeps its
        # head and fin offset, so each of these bytes is a duplicate or beyond the window.

        # classify every kept lane against the head before this beat
        head = flow.head
        window = ahead_of(floor64(head) + RING_BYTES, head)
        for lane in range(LANES):
            if not (beat.keep >> lane) & 1:
                continue
            byte = (beat.seq + lane) % MODULO
            distance = ahead_of(byte, head)
            if distance >= HALF:
                self.count("duplicate")
            elif distance >= window or (flow.fin is not None and at_or_beyond(byte, flow.fin)):
                self.count("beyond")
            else:
                self.count("accepted")
                if byte not in flow.waiting:
                    flow.waiting[byte] = beat.data[lane]
                elif flow.policy:
                    flow.waiting[byte] = beat.data[lane]
                    self.count("overwritten")

        if beat.fin and flow.fin is None:
            flow.fin = fin_offset(beat.seq, beat.keep)

        # release the contiguous prefix
        released = bytearray()
        while flow.head in flow.waiting:
            released.append(flow.waiting.pop(flow.head))
            flow.head = (flow.head + 1) % MODULO
        if released:
            flow.pending += released
            flow.session.released += released
            self.count("notices")

    def read(self) -> Packet | None:
        """One granted read: round-robin over ready flows, up to 64 bytes."""
        for step in range(FLOWS):
            local = (self.next_flow + step) % FLOWS
            if self.flows[local].ready:
                break
        else:
            return None
        self.next_flow = (local + 1) % FLOWS
        flow = self.flows[local]

        size = min(LANES, len(flow.pending))
        data = bytes(flow.pending[:size])
        del flow.pending[:size]
        seq = flow.read_position
        flow.read_position = (seq + size) % MODULO
        # a fin offset below the head closes the flow at its next read
        fin = flow.fin_below or (flow.fin_due and not flow.pending)

        flow.session.delivered += data
        if fin:
            flow.session.fin = True
            flow.close()
            self.count("closed")
        return Packet(flow=self.global_flow(local), seq=seq, data=data, fin=fin)


@dataclass
class Segment:
    flow: int
    seq: int
    syn: bool
    fin: bool
    beats: int = 0


class Engine:

    def __init__(self) -> None:
        self.sessions: dict[int, list[Session]] = {}
        self.slices = [Slice(index, self.sessions) for index in range(SLICES)]
        self.segment: Segment | None = None
        self.discarded = 0
        self.next_slice = 0
        self.core_in_reset = False
        self.ahb_in_reset = False
        self.policy_ahb = 0
        self.policy_core = 0
        self.clear_bit = 0
        self.snapshot_counters: list[list[int]] | None = None
        self.snapshot_flags = 0

    # ingress

    def accept(self, beat: IngressBeat) -> None:
        """Apply one beat taken at s_axis (tvalid and tready both high)."""
        if self.core_in_reset:
            raise RuntimeError("s_axis_tready is low while the core is in reset")
        sop = bool(beat.user >> SOP_BIT & 1)
        if sop:
            self.segment = Segment(
                flow=beat.user & FLOW_MASK,
                seq=beat.user >> SEQ_LSB & (MODULO - 1),
                syn=bool(beat.user >> SYN_BIT & 1),
                fin=bool(beat.user >> FIN_BIT & 1),
            )
        elif self.segment is None:
            self.discarded += 1
            return
        else:
            self.segment.beats += 1

        segment = self.segment
        slice_beat = SliceBeat(
            flow=segment.flow >> SLICE_BITS,
            seq=(segment.seq + LANES * segment.beats) % MODULO,
            data=bytes(beat.data).ljust(LANES, b"\0"),
            keep=beat.keep,
            sop=sop,
            syn=segment.syn and sop,
            fin=segment.fin and beat.last,
            policy=self.policy_core >> segment.flow & 1,
        )
        self.slices[segment.flow & (SLICES - 1)].apply(slice_beat)
        if beat.last:
            self.segment = None

    def send(self, flow: int, seq: int, payload: bytes = b"", syn: bool = False, fin: bool = False) -> None:
        for beat in segment_beats(flow, seq, payload, syn=syn, fin=fin):
            self.accept(beat)

    # read-out

    def read(self, slice_index: int) -> Packet | None:
        return self.slices[slice_index].read()

    def drain(self) -> list[Packet]:
        """Read every slice round-robin until nothing is ready."""
        packets = []
        idle = 0
        while idle < SLICES:
            packet = self.slices[self.next_slice].read()
            self.next_slice = (self.next_slice + 1) % SLICES
            if packet is None:
                idle += 1
            else:
                idle = 0
                packets.append(packet)
        return packets

    def released(self, flow: int, session: int = -1) -> bytes:
        return bytes(self.sessions[flow][session].released)

    def delivered(self, flow: int, session: int = -1) -> bytes:
        return bytes(self.sessions[flow][session].delivered)

    def counter(self, slice_index: int, name: str) -> int:
        return self.slices[slice_index].counters[name]

    # resets

    def core_reset_assert(self) -> None:
        self.core_in_reset = True
        self.slices = [Slice(index, self.sessions) for index in range(SLICES)]
        self.segment = None
        self.policy_core = 0

    def core_reset_release(self) -> None:
        self.core_in_reset = False
        self.policy_core = self.policy_ahb

    def core_reset(self) -> None:
        self.core_reset_assert()
        self.core_reset_release()

    def ahb_reset_assert(self) -> None:
        self.ahb_in_reset = True
        self.policy_ahb = 0
        self.clear_bit = 0
        self.snapshot_counters = None
        self.snapshot_flags = 0

    def ahb_reset_release(self) -> None:
        self.ahb_in_reset = False
        if not self.core_in_reset:
            self.policy_core = self.policy_ahb

    def ahb_reset(self) -> None:
        self.ahb_reset_assert()
        self.ahb_reset_release()

    # AHB-Lite registers

    def decode_count(self, address: int) -> tuple[int, int] | None:
        if not ADDRESS_COUNT <= address < ADDRESS_COUNT + 0x40 * SLICES:
            return None
        slice_index, offset = divmod(address - ADDRESS_COUNT, 0x40)
        if offset // 4 >= len(COUNTERS):
            return None
        return slice_index, offset // 4

    def decode_policy(self, address: int) -> int | None:
        if not ADDRESS_POLICY <= address < ADDRESS_POLICY + 4 * POLICY_WORDS:
            return None
        return 32 * ((address - ADDRESS_POLICY) // 4)

    def refused(self, address: int, size: int) -> bool:
        return self.ahb_in_reset or size != 2 or address & 3 != 0 or not 0 <= address < 0x1000

    def ahb_read(self, address: int, size: int = 2) -> tuple[int, int | None]:
        """Return (response, data), with data None on ERROR.

        The model has no clocks, so SNAPSHOT_BUSY and TABLE_BUSY read 0 and
        every crossing has landed by the next access.
        """
        if self.refused(address, size):
            return ERROR, None
        if address == ADDRESS_ID:
            return OKAY, ID_VALUE
        if address == ADDRESS_CONTROL:
            return OKAY, self.clear_bit << 1
        if address == ADDRESS_STATUS:
            return OKAY, int(not self.core_in_reset)
        shift = self.decode_policy(address)
        if shift is not None:
            return OKAY, self.policy_ahb >> shift & 0xFFFF_FFFF
        count = self.decode_count(address)
        if address != ADDRESS_FLAGS and count is None:
            return ERROR, None
        if self.core_in_reset:
            return ERROR, None
        if address == ADDRESS_FLAGS:
            return OKAY, self.snapshot_flags
        if self.snapshot_counters is None:
            return OKAY, 0
        slice_index, counter = count
        return OKAY, self.snapshot_counters[slice_index][counter]

    def ahb_write(self, address: int, value: int, size: int = 2) -> int:
        if self.refused(address, size):
            return ERROR
        if address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_FLAGS) or self.decode_count(address):
            return OKAY
        shift = self.decode_policy(address)
        if shift is not None:
            self.policy_ahb = self.policy_ahb & ~(0xFFFF_FFFF << shift) | (value & 0xFFFF_FFFF) << shift
            if not self.core_in_reset:
                self.policy_core = self.policy_ahb
            return OKAY
        if address != ADDRESS_CONTROL:
            return ERROR
        if self.core_in_reset:
            return ERROR
        self.clear_bit = value >> 1 & 1
        if value & 1:
            self.take_snapshot(clear=bool(self.clear_bit))
        return OKAY

    def take_snapshot(self, clear: bool) -> None:
        self.snapshot_counters = [[slice_.counters[name] for name in COUNTERS] for slice_ in self.slices]
        flags = 0
        for index, slice_ in enumerate(self.slices):
            flags |= int(slice_.flags["beyond"]) << index
            flags |= int(slice_.flags["rejected_syn"]) << (SLICES + index)
            flags |= int(slice_.flags["rejected_closed"]) << (2 * SLICES + index)
        self.snapshot_flags = flags
        if clear:
            for slice_ in self.slices:
                slice_.counters = dict.fromkeys(COUNTERS, 0)
                slice_.flags = dict.fromkeys(slice_.flags, False)


def run_trace(lines, out) -> None:
    """Apply a text trace and print the packets, register reads and flow streams.

    Trace lines (numbers in hexadecimal, tdata as Verilog prints it, lane 63 first):
    beat TUSER TKEEP TLAST TDATA, drain, core_reset, ahb_reset, write ADDR DATA, read ADDR.
    """
    engine = Engine()
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0], [int(word, 16) for word in words[1:]]
        if command == "beat":
            user, keep, last, data = arguments
            engine.accept(IngressBeat(data.to_bytes(LANES, "little"), keep, bool(last), user))
        elif command == "drain":
            for packet in engine.drain():
                out.write(f"packet {packet.flow:02x} {packet.seq:08x} {len(packet.data):02x} {int(packet.fin)} "
                          f"{packet.tdata:0128x}\n")
        elif command == "core_reset":
            engine.core_reset()
        elif command == "ahb_reset":
            engine.ahb_reset()
        elif command == "write":
            response = engine.ahb_write(arguments[0], arguments[1])
            out.write(f"write {arguments[0]:03x} {response}\n")
        elif command == "read":
            response, value = engine.ahb_read(arguments[0])
            shown = "xxxxxxxx" if value is None else f"{value:08x}"
            out.write(f"read {arguments[0]:03x} {response} {shown}\n")
        else:
            raise ValueError(f"line {number}: unknown command {command}")

    for flow in sorted(engine.sessions):
        for session in engine.sessions[flow]:
            out.write(f"stream {flow:02x} {session.seq:08x} {len(session.released):x} {int(session.fin)} "
                      f"{session.released.hex()}\n")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: reasm_model.py TRACE")
    with open(sys.argv[1]) as trace:
        run_trace(trace, sys.stdout)
