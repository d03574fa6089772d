# Masvingo-FFT reference model

import math
from dataclasses import dataclass, field

POINTS = 64
STAGES = 6
ENGINES = 4
SLOTS = 8
FRAGMENTS_PER_PENCIL = 16
GRID_POINTS = ENGINES * SLOTS * POINTS

TYPE_DATA = 0
TYPE_CONFIG_WRITE = 1
TYPE_STATUS_READ = 2
TYPE_STATUS_RESPONSE = 3


def wrap(value, bits=32):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bitrev6(index):
    result = 0
    for bit in range(6):
        if index >> bit & 1:
            result |= 1 << (5 - bit)
    return result


def parity6(index):
    return bin(index & 0x3F).count("1") & 1


# Twiddle ROM

def twiddle_rom():
    rom = []
    for exponent in range(32):
        angle = 2 * math.pi * exponent / 64
        real = round(65536 * math.cos(angle))
        imag = round(-65536 * math.sin(angle))
        rom.append((wrap(real, 18), wrap(imag, 18)))
    return rom


TWIDDLE = twiddle_rom()


# Butterfly

def scale_part(value, scale):
    if scale:
        return (value + 1) >> 1
    return wrap(value)


def butterfly(a, b, exponent, inverse, scale):
    """Return (upper, lower) for samples a = point i0 and b = point i1."""
    sum_re = scale_part(a[0] + b[0], scale)
    sum_im = scale_part(a[1] + b[1], scale)
    diff_re = scale_part(a[0] - b[0], scale)
    diff_im = scale_part(a[1] - b[1], scale)

    twiddle_re, twiddle_im = TWIDDLE[exponent]
    if inverse:
        twiddle_im = -twiddle_im

    product_re = diff_re * twiddle_re - diff_im * twiddle_im
    product_im = diff_re * twiddle_im + diff_im * twiddle_re
    lower = (wrap((product_re + (1 << 15)) >> 16), wrap((product_im + (1 << 15)) >> 16))
    return (sum_re, sum_im), lower


def butterfly_points(stage, index):
    """Return (i0, i1, exponent) of butterfly `index` in `stage`."""
    span = 32 >> stage
    group, offset = divmod(index, span)
    first = 2 * span * group + offset
    return first, first + span, offset << stage


# Pencil transform

def pencil_stages(points, inverse, scale):
    """Run the six stages in place order and return the bit-reversed result."""
    data = [tuple(point) for point in points]
    assert len(data) == POINTS
    for stage in range(STAGES):
        for index in range(32):
            first, second, exponent = butterfly_points(stage, index)
            data[first], data[second] = butterfly(data[first], data[second], exponent, inverse, scale)
    return data


def pencil_transform(points, inverse=False, scale=True):
    """Return the 64 results of one pencil indexed by natural frequency k."""
    positions = pencil_stages(points, inverse, scale)
    return [positions[bitrev6(k)] for k in range(POINTS)]


def result_order():
    """Frequency indices in the order the result port presents them."""
    order = []
    for index in range(32):
        first, _, _ = butterfly_points(STAGES - 1, index)
        upper = bitrev6(first)
        order += [upper, upper + 32]
    return order


# Sample and flit packing

def pack_sample(sample):
    real, imag = sample
    return (real & 0xFFFFFFFF) << 32 | (imag & 0xFFFFFFFF)


def unpack_sample(word):
    return wrap(word >> 32), wrap(word)


def pack_pair(low, high):
    return pack_sample(high) << 64 | pack_sample(low)


def unpack_pair(flit):
    return unpack_sample(flit & (1 << 64) - 1), unpack_sample(flit >> 64)


# Landing map

def pdep(value, mask):
    result = 0
    bit = 0
    for position in range(16):
        if mask >> position & 1:
            if value >> bit & 1:
                result |= 1 << position
            bit += 1
    return result


def landing_address(base, kmask, smask, k, slot):
    return (base | pdep(k, kmask) | pdep(slot, smask)) & 0xFFFF


def split_landing(address):
    """Return (node, engine, slot, point) of a 16-bit landing address."""
    node = address >> 9 & 0x7F
    engine = (address >> 8 & 1) << 1 | (address & 1)
    slot = address >> 5 & 0x7
    point = (address >> 1 & 0xF) * 4
    return node, engine, slot, point


# Packets

@dataclass(frozen=True)
class Header:
    kind: int
    dst_node: int
    src_node: int = 0
    tag: int = 0
    engine: int = 0
    slot: int = 0
    point: int = 0
    address: int = 0

    def flit(self):
        return (self.kind & 0xF
                | (self.dst_node & 0x7F) << 4
                | (self.src_node & 0x7F) << 11
                | (self.tag & 0x7) << 18
                | (self.engine & 0x3) << 21
                | (self.slot & 0x7) << 23
                | (self.point & 0x3F) << 26
                | (self.address & 0xFFFF) << 32)

    @classmethod
    def parse(cls, flit):
        return cls(kind=flit & 0xF,
                   dst_node=flit >> 4 & 0x7F,
                   src_node=flit >> 11 & 0x7F,
                   tag=flit >> 18 & 0x7,
                   engine=flit >> 21 & 0x3,
                   slot=flit >> 23 & 0x7,
                   point=flit >> 26 & 0x3F,
                   address=flit >> 32 & 0xFFFF)


@dataclass(frozen=True)
class Packet:
    vc: int
    flits: tuple

    @property
    def header(self):
        return Header.parse(self.flits[0])

    def samples(self):
        low = unpack_pair(self.flits[1])
        high = unpack_pair(self.flits[2])
        return [low[0], low[1], high[0], high[1]]


def data_packet(dst_node, src_node, tag, engine, slot, point, samples):
    header = Header(TYPE_DATA, dst_node, src_node, tag, engine, slot, point)
    flits = (header.flit(), pack_pair(samples[0], samples[1]), pack_pair(samples[2], samples[3]))
    return Packet(vc=tag % 3, flits=flits)


def config_packet(dst_node, src_node, address, value):
    header = Header(TYPE_CONFIG_WRITE, dst_node, src_node, address=address)
    return Packet(vc=3, flits=(header.flit(), value & 0xFFFFFFFF, 0))


def fragment_packet(address, src_node, tag, samples):
    node, engine, slot, point = split_landing(address)
    return data_packet(node, src_node, tag, engine, slot, point, samples)


# Pass table

@dataclass
class PassEntry:
    inverse: bool = False
    scale: bool = True
    last: bool = False
    next_tag: int = 0
    base: int = 0
    kmask: int = 0
    smask: int = 0

    def config_word(self, tag):
        return int(self.inverse) | int(self.scale) << 1 | int(self.last) << 2 | (self.next_tag & 0x7) << 4


@dataclass
class NodeConfig:
    node_id: int = 0
    grid_tag: int = 0
    grid_base: int = 0
    grid_kmask: int = 0
    grid_smask: int = 0
    entries: list = field(default_factory=lambda: [PassEntry(next_tag=(t + 1) % 8) for t in range(8)])

    def next_of(self, tag):
        return self.entries[tag].next_tag & 0x7

    def register_writes(self):
        """Configuration writes, in order, that set up this node."""
        writes = [(0x0001, self.node_id), (0x0003, self.grid_tag), (0x0004, self.grid_base),
                  (0x0005, self.grid_kmask), (0x0006, self.grid_smask)]
        for tag, entry in enumerate(self.entries):
            start = 0x0010 + 4 * tag
            writes += [(start, entry.config_word(tag)), (start + 1, entry.base),
                       (start + 2, entry.kmask), (start + 3, entry.smask)]
        return writes


LOOPBACK_KMASK = 0x011F
LOOPBACK_SMASK = 0x00E0


def loopback_entry(node_id, **settings):
    """Pass entry whose map returns every packet to node_id, engine = {k[5], k[0]}."""
    return PassEntry(base=node_id << 9, kmask=LOOPBACK_KMASK, smask=LOOPBACK_SMASK, **settings)


# Pass

def run_pass(pencils, config, tag):
    """Transform pencils[engine][slot] with entry tag and return (results, packets).

    results[engine][slot] is indexed by natural k. packets are in the order of
    production: pencil slot by slot, and within a slot in result port order.
    A LAST pass returns no packets.
    """
    entry = config.entries[tag]
    results = [[pencil_transform(pencils[engine][slot], entry.inverse, entry.scale)
                for slot in range(SLOTS)] for engine in range(ENGINES)]
    packets = []
    if entry.last:
        return results, packets
    next_tag = config.next_of(tag)
    for slot in range(SLOTS):
        for k in result_order():
            address = landing_address(entry.base, entry.kmask, entry.smask, k, slot)
            samples = [results[engine][slot][k] for engine in range(ENGINES)]
            packets.append(fragment_packet(address, config.node_id, next_tag, samples))
    return results, packets


# Grid port

def grid_beats(points):
    """Split the node's 2,048 points into 1,024 input beats."""
    return [pack_pair(points[2 * beat], points[2 * beat + 1]) for beat in range(len(points) // 2)]


def grid_fragments(beats, config):
    """Pair grid beats into data fragments addressed by the grid map."""
    packets = []
    for fragment in range(len(beats) // 2):
        low = unpack_pair(beats[2 * fragment])
        high = unpack_pair(beats[2 * fragment + 1])
        number = fragment % 512
        address = landing_address(config.grid_base, config.grid_kmask, config.grid_smask,
                                  number & 0x3F, number >> 6)
        packets.append(fragment_packet(address, config.node_id, config.grid_tag,
                                       [low[0], low[1], high[0], high[1]]))
    return packets


def grid_output(results):
    """Return the 1,024 output beats of a LAST pass, slot by slot and k by k."""
    beats = []
    for slot in range(SLOTS):
        for k in range(POINTS):
            beats.append(pack_pair(results[0][slot][k], results[1][slot][k]))
            beats.append(pack_pair(results[2][slot][k], results[3][slot][k]))
    return beats


# Receive side

class LandingError(Exception):
    pass


class LandingBuffer:
    """Landing pairs of all four engines for the pass that lands next."""

    def __init__(self, node_id, tag):
        self.node_id = node_id
        self.tag = tag
        self.points = [[[None] * POINTS for _ in range(SLOTS)] for _ in range(ENGINES)]
        self.masks = [[0] * SLOTS for _ in range(ENGINES)]

    def land(self, packet):
        header = packet.header
        if header.kind != TYPE_DATA:
            raise LandingError(f"packet type {header.kind} is not a data fragment")
        if header.dst_node != self.node_id:
            raise LandingError(f"fragment for node {header.dst_node} reached node {self.node_id}")
        if header.tag != self.tag:
            raise LandingError(f"fragment with tag {header.tag} while tag {self.tag} lands")
        if packet.vc != header.tag % 3:
            raise LandingError("fragment on the wrong virtual channel")
        if header.point % 4:
            raise LandingError(f"point {header.point} is not a multiple of 4")
        bit = 1 << header.point // 4
        if self.masks[header.engine][header.slot] & bit:
            raise LandingError(f"duplicate fragment {header}")
        self.masks[header.engine][header.slot] |= bit
        pencil = self.points[header.engine][header.slot]
        for offset, sample in enumerate(packet.samples()):
            pencil[header.point + offset] = sample

    def landed(self, slot):
        return all(self.masks[engine][slot] == 0xFFFF for engine in range(ENGINES))

    def complete(self):
        return all(self.landed(slot) for slot in range(SLOTS))


def land_all(packets, node_id, tag):
    landing = LandingBuffer(node_id, tag)
    for packet in packets:
        landing.land(packet)
    if not landing.complete():
        raise LandingError(f"pass {tag} did not land every pencil")
    return landing.points


# Whole transform on one node

def run_transform(points, config, max_passes=16):
    """Run grid in to grid out on one node whose maps all point back to it.

    Returns (output beats, list of pass tags run).
    """
    packets = grid_fragments(grid_beats(points), config)
    tag = config.grid_tag
    pencils = land_all(packets, config.node_id, tag)
    tags = []
    for _ in range(max_passes):
        tags.append(tag)
        results, packets = run_pass(pencils, config, tag)
        if config.entries[tag].last:
            return grid_output(results), tags
        tag = config.next_of(tag)
        pencils = land_all(packets, config.node_id, tag)
    raise LandingError(f"no LAST pass within {max_passes} passes")
