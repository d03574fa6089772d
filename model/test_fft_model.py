# Reference model tests

import math
import random
import subprocess
import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fft_model as fm  # noqa: E402

HALF_LSB = math.sqrt(2) / 2


# Error bounds

def rom_twiddles(inverse):
    angles = 2 * np.pi * np.arange(32) / 64
    values = (np.round(65536 * np.cos(angles)) - 1j * np.round(65536 * np.sin(angles))) / 65536
    return np.conj(values) if inverse else values


def largest_rom_twiddle():
    return float(np.max(np.abs(rom_twiddles(False))))


def float_pencil(values, inverse, scale):
    """Decimation in frequency with the ROM's twiddles and no rounding, natural k order."""
    data = np.array(values, dtype=complex).reshape(-1, fm.POINTS)
    twiddles = rom_twiddles(inverse)
    for stage in range(fm.STAGES):
        span = 32 >> stage
        blocks = data.reshape(data.shape[0], -1, 2, span)
        upper = blocks[:, :, 0] + blocks[:, :, 1]
        lower = blocks[:, :, 0] - blocks[:, :, 1]
        if scale:
            upper, lower = upper / 2, lower / 2
        lower = lower * twiddles[np.arange(span) << stage]
        data = np.stack([upper, lower], axis=2).reshape(data.shape[0], fm.POINTS)
    reverse = [fm.bitrev6(k) for k in range(fm.POINTS)]
    return data[:, reverse]


def exact_pencil(values, inverse, scale):
    values = np.array(values, dtype=complex).reshape(-1, fm.POINTS)
    spectrum = np.fft.ifft(values, axis=-1) * 64 if inverse else np.fft.fft(values, axis=-1)
    return spectrum / 64 if scale else spectrum


def rounding_bound(scale, start=0.0):
    """Largest |model - float_pencil| in LSB.

    A scaled stage adds at most half an LSB per part in the halving, and the
    lower result also half an LSB per part in the product rounding, with its
    halving error multiplied by the twiddle. An incoming error is halved in
    the sum and difference and grows by at most the largest |w| in the
    product. An unscaled stage only rounds the product, and doubles the
    incoming error.
    """
    largest = largest_rom_twiddle()
    error = start
    for _ in range(fm.STAGES):
        if scale:
            error = largest * (error + HALF_LSB) + HALF_LSB
        else:
            error = 2 * largest * error + HALF_LSB
    return error


def twiddle_bound(magnitude, inverse, scale):
    """Largest |float_pencil - exact| for inputs of |x| <= magnitude.

    The ROM's rounding turns the transform into another linear map, so the
    difference is at most the magnitude times the largest row sum of the
    difference of the two matrices.
    """
    identity = np.eye(fm.POINTS)
    difference = float_pencil(identity, inverse, scale) - exact_pencil(identity, inverse, scale)
    return magnitude * float(np.max(np.sum(np.abs(difference), axis=0)))


def pencil_gain(inverse, scale):
    """Largest row sum of the ROM transform, the growth of an incoming error."""
    matrix = float_pencil(np.eye(fm.POINTS), inverse, scale)
    return float(np.max(np.sum(np.abs(matrix), axis=0)))


def largest_error(model, reference):
    return float(np.max(np.abs(np.array([complex(*sample) for sample in model]) - np.ravel(reference))))


def within_bound(points, inverse, scale, magnitude):
    model = fm.pencil_transform(points, inverse, scale)
    values = [complex(real, imag) for real, imag in points]
    rounding = largest_error(model, float_pencil(values, inverse, scale))
    total = largest_error(model, exact_pencil(values, inverse, scale))
    bound = rounding_bound(scale)
    return (rounding <= bound and total <= bound + twiddle_bound(magnitude, inverse, scale)), rounding, total


def random_pencil(generator, amplitude):
    pencil = []
    for _ in range(fm.POINTS):
        radius = amplitude * math.sqrt(generator.random())
        angle = generator.uniform(0, 2 * math.pi)
        pencil.append((int(radius * math.cos(angle)), int(radius * math.sin(angle))))
    return pencil


# Independent stage arithmetic on whole arrays

def vector_pencil(points, inverse, scale):
    data = np.array(points, dtype=np.int64)
    rom = np.array(fm.TWIDDLE, dtype=np.int64)
    if inverse:
        rom[:, 1] = -rom[:, 1]

    def fold(values):
        if scale:
            return (values + 1) >> 1
        return ((values + 2 ** 31) & 0xFFFFFFFF) - 2 ** 31

    for stage in range(fm.STAGES):
        span = 32 >> stage
        blocks = data.reshape(-1, 2, span, 2)
        upper = blocks[:, 0].copy()
        lower = blocks[:, 1].copy()
        total = fold(upper + lower)
        difference = fold(upper - lower)
        exponents = np.arange(span) << stage
        twiddle_re = rom[exponents, 0][None, :]
        twiddle_im = rom[exponents, 1][None, :]
        product_re = difference[..., 0] * twiddle_re - difference[..., 1] * twiddle_im
        product_im = difference[..., 0] * twiddle_im + difference[..., 1] * twiddle_re
        rounded = np.stack([(product_re + 2 ** 15) >> 16, (product_im + 2 ** 15) >> 16], axis=-1)
        rounded = ((rounded + 2 ** 31) & 0xFFFFFFFF) - 2 ** 31
        blocks[:, 0] = total
        blocks[:, 1] = rounded
        data = blocks.reshape(fm.POINTS, 2)
    reverse = [fm.bitrev6(k) for k in range(fm.POINTS)]
    return [tuple(int(part) for part in data[position]) for position in reverse]


# Twiddle ROM

def test_twiddle_rom_values():
    assert fm.TWIDDLE[0] == (65536, 0)
    assert fm.TWIDDLE[8] == (46341, -46341)
    assert fm.TWIDDLE[16] == (0, -65536)
    assert fm.TWIDDLE[24] == (-46341, -46341)
    assert fm.TWIDDLE[1] == (65220, -6424)
    for real, imag in fm.TWIDDLE:
        assert -(1 << 17) <= real < 1 << 17
        assert -(1 << 17) <= imag < 1 << 17


def test_twiddle_rom_has_no_ties():
    for exponent in range(32):
        for value in (65536 * math.cos(2 * math.pi * exponent / 64),
                      65536 * math.sin(2 * math.pi * exponent / 64)):
            assert abs(abs(value - math.floor(value)) - 0.5) > 1e-6


# Butterfly by hand

def test_butterfly_hand_scaled():
    upper, lower = fm.butterfly((5, -3), (2, 7), 8, inverse=False, scale=True)
    assert upper == (4, 2)
    assert lower == (-2, -5)


def test_butterfly_hand_inverse():
    # d = (2, -5) and w = 46341 + 46341j
    upper, lower = fm.butterfly((5, -3), (2, 7), 8, inverse=True, scale=True)
    assert upper == (4, 2)
    assert lower == (((2 * 46341 + 5 * 46341) + 32768) >> 16, ((2 * 46341 - 5 * 46341) + 32768) >> 16)
    assert lower == (5, -2)


def test_butterfly_negative_halving_rounds_up():
    upper, lower = fm.butterfly((-3, -4), (0, 1), 0, inverse=False, scale=True)
    assert upper == (-1, -1)
    assert lower == (-1, -2)


def test_butterfly_wraps_sum_without_scaling():
    upper, lower = fm.butterfly((0x7FFFFFFF, -(1 << 31)), (1, -1), 0, inverse=False, scale=False)
    assert upper == (-(1 << 31), 0x7FFFFFFF)
    assert lower == (0x7FFFFFFE, -(1 << 31) + 1)


def test_butterfly_wraps_product():
    # d = (-2**31, -2**31) times (46341, -46341) is -2**32 * 46341 in the real part
    upper, lower = fm.butterfly((-(1 << 31), -(1 << 31)), (0, 0), 8, inverse=False, scale=False)
    assert upper == (-(1 << 31), -(1 << 31))
    assert lower == (1257963520, 0)


def test_butterfly_points():
    assert fm.butterfly_points(0, 0) == (0, 32, 0)
    assert fm.butterfly_points(0, 31) == (31, 63, 31)
    assert fm.butterfly_points(1, 16) == (32, 48, 0)
    assert fm.butterfly_points(1, 17) == (33, 49, 2)
    assert fm.butterfly_points(5, 0) == (0, 1, 0)
    assert fm.butterfly_points(5, 31) == (62, 63, 0)


# Pencils by hand

def test_impulse_scaled():
    pencil = [(0, 0)] * 64
    pencil[0] = (0x4000_0000, 0)
    assert fm.pencil_transform(pencil) == [(1 << 24, 0)] * 64
    assert fm.pencil_transform(pencil, inverse=True) == [(1 << 24, 0)] * 64


def test_constant_scaled():
    pencil = [(123456, -98765)] * 64
    expected = [(123456, -98765)] + [(0, 0)] * 63
    assert fm.pencil_transform(pencil) == expected
    assert fm.pencil_transform(pencil, inverse=True) == expected


def test_impulse_unscaled():
    pencil = [(0, 0)] * 64
    pencil[0] = (1000, -7)
    assert fm.pencil_transform(pencil, scale=False) == [(1000, -7)] * 64


def test_single_tone_lands_on_its_bin():
    # A tone at bin 1 built from the ROM itself lands on k = 1 (forward) and k = 63 (inverse)
    amplitude = 1 << 24
    pencil = [(round(amplitude * math.cos(2 * math.pi * i / 64)), round(amplitude * math.sin(2 * math.pi * i / 64)))
              for i in range(64)]
    forward = fm.pencil_transform(pencil)
    inverse = fm.pencil_transform(pencil, inverse=True)
    assert max(range(64), key=lambda k: abs(complex(*forward[k]))) == 1
    assert max(range(64), key=lambda k: abs(complex(*inverse[k]))) == 63
    assert abs(complex(*forward[1]) - amplitude) < 8


# Arithmetic against numpy

def check_random_pencils(seed, amplitude, scale):
    generator = random.Random(seed)
    worst_rounding = worst_total = 0.0
    for trial in range(40):
        pencil = random_pencil(generator, amplitude)
        for inverse in (False, True):
            passed, rounding, total = within_bound(pencil, inverse, scale, amplitude)
            assert passed, f"trial {trial} inverse {inverse}: rounding {rounding:.2f}, total {total:.2f}"
            worst_rounding = max(worst_rounding, rounding)
            worst_total = max(worst_total, total)
    bound = rounding_bound(scale)
    twiddle = twiddle_bound(amplitude, False, scale)
    print(f"  rounding {worst_rounding:.2f} of {bound:.2f} LSB, total {worst_total:.2f} of {bound + twiddle:.1f} LSB")


def test_forward_and_inverse_within_bound():
    check_random_pencils(1, 2 ** 31 - 2 ** 20, scale=True)


def test_unscaled_within_bound():
    check_random_pencils(2, 2 ** 31 / 64 / math.sqrt(2) * 0.99, scale=False)


def test_bound_values():
    scaled = rounding_bound(True)
    unscaled = rounding_bound(False)
    relative = twiddle_bound(1.0, False, True)
    print(f"  rounding bound scaled {scaled:.2f} LSB, unscaled {unscaled:.2f} LSB, "
          f"twiddle bound {relative:.3g} of the input magnitude")
    assert 8 < scaled < 9
    assert 44 < unscaled < 46
    assert relative < 2 ** -13
    assert pencil_gain(False, True) < 1.001


def test_bit_exact_against_vector_stages():
    generator = random.Random(3)
    for trial in range(30):
        amplitude = 2 ** 31 - 1 if trial % 2 else 2 ** 25
        pencil = [(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude))
                  for _ in range(64)]
        for inverse in (False, True):
            for scale in (False, True):
                assert fm.pencil_transform(pencil, inverse, scale) == vector_pencil(pencil, inverse, scale)


def test_result_order():
    order = fm.result_order()
    assert sorted(order) == list(range(64))
    assert order[:6] == [0, 32, 16, 48, 8, 40]
    assert all(order[2 * m + 1] == order[2 * m] + 32 for m in range(32))


def test_bank_parity_splits_flits_and_butterflies():
    for point in range(0, 64, 2):
        assert fm.parity6(point) != fm.parity6(point + 1)
    for stage in range(6):
        for index in range(32):
            first, second, _ = fm.butterfly_points(stage, index)
            assert fm.parity6(first) != fm.parity6(second)


# Landing map and packets

def test_pdep():
    assert fm.pdep(0b111111, 0x011F) == 0x011F
    assert fm.pdep(0b100001, 0x011F) == 0x0101
    assert fm.pdep(0b011110, 0x011F) == 0x001E
    assert fm.pdep(0b010000, 0x011F) == 0x0010
    assert fm.pdep(0b101, 0x00E0) == 0x00A0
    assert fm.pdep(0b11, 0b1010_0000_0000_0001) == 0b0000_0000_0000_0001 | 0b10_0000_0000_0000


def test_landing_address_layout():
    # k = 110011 puts k[5] in bit 8, k[4:1] = 1001 in bits 4:1 and k[0] in bit 0
    address = fm.landing_address(5 << 9, 0x011F, 0x00E0, 0b110011, 0b101)
    assert address == 0x0BB3
    assert address == (5 << 9) | (1 << 8) | (0b101 << 5) | (0b1001 << 1) | 1
    assert fm.split_landing(address) == (5, 3, 5, 36)
    assert fm.split_landing(0x0100) == (0, 2, 0, 0)
    assert fm.split_landing(0x0001) == (0, 1, 0, 0)
    assert fm.split_landing(0x001E) == (0, 0, 0, 60)
    assert fm.split_landing(0xFE00) == (127, 0, 0, 0)
    header = fm.fragment_packet(0x0BB3, 9, 4, [(0, 0)] * 4).header
    assert (header.dst_node, header.engine, header.slot, header.point) == (5, 3, 5, 36)


def test_loopback_map():
    entry = fm.loopback_entry(0x2A)
    assert (entry.base, entry.kmask, entry.smask) == (0x2A << 9, 0x011F, 0x00E0)
    for slot in range(fm.SLOTS):
        for k in range(fm.POINTS):
            address = fm.landing_address(entry.base, entry.kmask, entry.smask, k, slot)
            engine = (k >> 5) << 1 | (k & 1)
            assert fm.split_landing(address) == (0x2A, engine, slot, 4 * (k >> 1 & 0xF))


def longest_engine_run(kmask, smask, order):
    """Longest run of successive packets of one slot that land in one engine."""
    engines = [fm.split_landing(fm.landing_address(0, kmask, smask, k, 0))[1] for k in order]
    longest = run = 1
    for previous, engine in zip(engines, engines[1:]):
        run = run + 1 if engine == previous else 1
        longest = max(longest, run)
    return longest


def test_loopback_map_alternates_engines():
    production = fm.result_order()
    staging = list(range(fm.POINTS))
    assert longest_engine_run(0x011F, 0x00E0, production) == 1
    assert longest_engine_run(0x011F, 0x00E0, staging) == 1

    # A map that takes engine bit 0 from the slot sends each half of staging to one engine
    assert longest_engine_run(0x013E, 0x00C1, production) == 1
    assert longest_engine_run(0x013E, 0x00C1, staging) == 32


def test_header_layout():
    header = fm.Header(fm.TYPE_DATA, dst_node=0x55, src_node=0x2A, tag=6, engine=2, slot=7, point=60)
    flit = header.flit()
    assert flit == 0xF3D9_5550
    assert flit & 0xF == 0
    assert flit >> 4 & 0x7F == 0x55
    assert flit >> 11 & 0x7F == 0x2A
    assert flit >> 18 & 0x7 == 6
    assert flit >> 21 & 0x3 == 2
    assert flit >> 23 & 0x7 == 7
    assert flit >> 26 & 0x3F == 60
    assert fm.Header.parse(flit) == header
    config = fm.Header(fm.TYPE_CONFIG_WRITE, dst_node=1, address=0x0013).flit()
    assert config == 0x0013_0000_0011


def test_packet_payload_and_vc():
    samples = [(1, -1), (2, -2), (3, -3), (4, -4)]
    packet = fm.data_packet(3, 9, 5, 1, 2, 8, samples)
    assert packet.vc == 2
    assert packet.flits[1] == (2 << 96) | ((2 ** 32 - 2) << 64) | (1 << 32) | (2 ** 32 - 1)
    assert packet.samples() == samples
    assert fm.data_packet(3, 9, 4, 1, 2, 8, samples).vc == 1
    assert fm.data_packet(3, 9, 6, 1, 2, 8, samples).vc == 0
    assert fm.config_packet(3, 9, 0x0002, 1).vc == 3


def test_next_tag_is_written_as_given():
    config = fm.NodeConfig()
    for tag in range(8):
        assert config.next_of(tag) == (tag + 1) % 8
    config.entries[2].next_tag = 0
    assert config.next_of(2) == 0
    assert config.entries[2].config_word(2) >> 4 == 0


def test_pass_packets_cover_every_point_once():
    generator = random.Random(4)
    pencils = [[random_pencil(generator, 2 ** 30) for _ in range(8)] for _ in range(4)]
    config = fm.NodeConfig(node_id=9)
    config.entries[2] = fm.loopback_entry(9, next_tag=3)
    results, packets = fm.run_pass(pencils, config, 2)
    assert len(packets) == 512
    assert {fm.Header.parse(p.flits[0]).dst_node for p in packets} == {9}
    assert all(p.vc == 0 and p.header.tag == 3 and p.header.src_node == 9 for p in packets)
    landed = fm.land_all(packets, 9, 3)
    for packet in packets[:64]:
        header = packet.header
        k = (header.engine >> 1) << 5 | (header.point // 4) << 1 | (header.engine & 1)
        for engine in range(4):
            assert landed[header.engine][header.slot][header.point + engine] == results[engine][0][k]


def test_pass_packet_production_order():
    pencils = [[[(0, 0)] * 64 for _ in range(8)] for _ in range(4)]
    config = fm.NodeConfig(node_id=1)
    config.entries[0] = fm.loopback_entry(1, next_tag=1)
    _, packets = fm.run_pass(pencils, config, 0)
    # k = 0, 32, 16, 48 go to engine {k[5], k[0]} at point 4 * k[4:1]
    first = [(p.header.engine, p.header.slot, p.header.point) for p in packets[:4]]
    assert first == [(0, 0, 0), (2, 0, 0), (0, 0, 32), (2, 0, 32)]
    assert [p.header.engine for p in packets[32:36]] == [1, 3, 1, 3]
    assert packets[64].header.slot == 1


def test_duplicate_and_foreign_fragments_are_refused():
    samples = [(0, 0)] * 4
    landing = fm.LandingBuffer(node_id=2, tag=1)
    landing.land(fm.data_packet(2, 2, 1, 0, 0, 0, samples))
    for bad in (fm.data_packet(2, 2, 1, 0, 0, 0, samples),
                fm.data_packet(3, 2, 1, 0, 0, 4, samples),
                fm.data_packet(2, 2, 3, 0, 0, 4, samples),
                fm.data_packet(2, 2, 1, 0, 0, 6, samples)):
        try:
            landing.land(bad)
        except fm.LandingError:
            continue
        raise AssertionError(f"{bad.header} was accepted")


# Grid port

def test_grid_fragments():
    points = [(i, -i) for i in range(2048)]
    config = fm.NodeConfig(node_id=4, grid_tag=0, grid_base=4 << 9, grid_kmask=0x011F, grid_smask=0x00E0)
    beats = fm.grid_beats(points)
    assert len(beats) == 1024
    assert fm.unpack_pair(beats[3]) == ((6, -6), (7, -7))
    packets = fm.grid_fragments(beats, config)
    assert len(packets) == 512
    # Fragment 0x59 is slot 1, k = 011001, so engine 1 and point 4 * 1100
    header = packets[0x59].header
    assert (header.dst_node, header.engine, header.slot, header.point) == (4, 1, 1, 48)
    assert packets[0x59].samples() == [(4 * 0x59 + n, -(4 * 0x59 + n)) for n in range(4)]
    assert all(p.vc == 0 and p.header.tag == 0 for p in packets)


def test_grid_output_order():
    results = [[[(engine, slot * 64 + k) for k in range(64)] for slot in range(8)] for engine in range(4)]
    beats = fm.grid_output(results)
    assert len(beats) == 1024
    assert fm.unpack_pair(beats[0]) == ((0, 0), (1, 0))
    assert fm.unpack_pair(beats[1]) == ((2, 0), (3, 0))
    assert fm.unpack_pair(beats[2 * 70 + 1]) == ((2, 70), (3, 70))


# Whole transform

def loopback_config(node_id, settings):
    config = fm.NodeConfig(node_id=node_id, grid_tag=0, grid_base=node_id << 9,
                           grid_kmask=0x011F, grid_smask=0x00E0)
    for tag, (inverse, scale, last) in enumerate(settings):
        config.entries[tag] = fm.loopback_entry(node_id, inverse=inverse, scale=scale, last=last,
                                                next_tag=(tag + 1) % 8)
    return config


def loopback_landing(words):
    """Land words[s][k][j] as the loopback map does, at engine {k[5], k[0]}, point 4 * k[4:1] + j."""
    return words.reshape(8, 2, 16, 2, 4).transpose(0, 1, 3, 2, 4).reshape(8, 4, 64)


def numpy_transform(points, settings):
    # Grid fragment 64s + k and the result packet of slot s at k both land in slot s by k
    data = loopback_landing(np.array([complex(real, imag) for real, imag in points]).reshape(8, 64, 4))
    for inverse, scale, last in settings:
        data = np.fft.ifft(data, axis=-1) * 64 if inverse else np.fft.fft(data, axis=-1)
        if scale:
            data = data / 64
        if last:
            return data
        data = loopback_landing(data.transpose(0, 2, 1))
    raise AssertionError("no LAST pass")


def beats_to_grid(beats):
    values = np.zeros((8, 4, 64), dtype=complex)
    for number in range(512):
        slot, k = divmod(number, 64)
        low = fm.unpack_pair(beats[2 * number])
        high = fm.unpack_pair(beats[2 * number + 1])
        for engine, sample in enumerate(low + high):
            values[slot, engine, k] = complex(*sample)
    return values


def transform_bound(settings, amplitude):
    error = 0.0
    magnitude = amplitude
    for inverse, scale, _ in settings:
        error = rounding_bound(scale, start=error) + twiddle_bound(magnitude, inverse, scale)
        if not scale:
            magnitude *= 64
    return error


def test_whole_transform_forward():
    generator = random.Random(5)
    amplitude = 2 ** 30
    points = [sample for _ in range(32) for sample in random_pencil(generator, amplitude)]
    settings = [(False, True, False), (False, True, False), (False, True, True)]
    beats, tags = fm.run_transform(points, loopback_config(6, settings))
    assert tags == [0, 1, 2]
    bound = transform_bound(settings, amplitude)
    error = np.max(np.abs(beats_to_grid(beats) - numpy_transform(points, settings)))
    print(f"  whole forward transform: error {error:.2f} LSB, bound {bound:.1f} LSB")
    assert error <= bound


def test_whole_transform_mixed_directions():
    generator = random.Random(6)
    amplitude = 2 ** 31 / 64 / math.sqrt(2) * 0.99
    points = [sample for _ in range(32) for sample in random_pencil(generator, amplitude)]
    settings = [(True, False, False), (True, True, False), (False, True, False), (True, True, True)]
    beats, tags = fm.run_transform(points, loopback_config(0, settings))
    assert tags == [0, 1, 2, 3]
    bound = transform_bound(settings, amplitude)
    error = np.max(np.abs(beats_to_grid(beats) - numpy_transform(points, settings)))
    print(f"  mixed transform: error {error:.2f} LSB, bound {bound:.1f} LSB")
    assert error <= bound


# Vector files

def test_vector_files_are_current():
    here = Path(__file__).resolve().parent
    committed = here.parent / "tests" / "cases"
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, str(here / "make_cases.py"), "--out", scratch],
                       check=True, capture_output=True)
        names = sorted(path.name for path in Path(scratch).iterdir())
        assert names, "the generator wrote no file"
        for name in names:
            assert (committed / name).read_text() == (Path(scratch) / name).read_text(), f"{name} is stale"


# The checks must fail on a wrong model

def test_bound_check_fails_on_wrong_direction():
    generator = random.Random(7)
    pencil = random_pencil(generator, 2 ** 30)
    model = fm.pencil_transform(pencil, inverse=True)
    values = [complex(real, imag) for real, imag in pencil]
    error = largest_error(model, exact_pencil(values, False, True))
    assert error > rounding_bound(True) + twiddle_bound(2 ** 30, False, True)
    passed, _, _ = within_bound(pencil, True, True, 2 ** 30)
    assert passed


def test_bound_check_fails_on_rom_address_slip():
    # A twiddle ROM read one entry late must leave both bounds
    generator = random.Random(10)
    pencil = random_pencil(generator, 2 ** 30)
    original = list(fm.TWIDDLE)
    fm.TWIDDLE[:] = original[1:] + original[:1]
    try:
        passed, rounding, total = within_bound(pencil, False, True, 2 ** 30)
    finally:
        fm.TWIDDLE[:] = original
    assert not passed
    assert rounding > rounding_bound(True)
    assert total > rounding_bound(True) + twiddle_bound(2 ** 30, False, True)


def test_bit_exact_check_fails_on_truncation():
    # Truncating the product stays within the bounds, so only the bit-exact check sees it
    generator = random.Random(11)
    pencil = random_pencil(generator, 2 ** 30)
    original = fm.butterfly

    def truncating(a, b, exponent, inverse, scale):
        upper, lower = original(a, b, exponent, inverse, scale)
        return upper, (lower[0] - 1, lower[1] - 1)

    fm.butterfly = truncating
    try:
        model = fm.pencil_transform(pencil)
    finally:
        fm.butterfly = original
    assert model != vector_pencil(pencil, False, True)


def test_bit_exact_check_fails_on_one_lsb():
    generator = random.Random(8)
    pencil = [(generator.randint(-2 ** 30, 2 ** 30), generator.randint(-2 ** 30, 2 ** 30)) for _ in range(64)]
    expected = vector_pencil(pencil, False, True)
    model = fm.pencil_transform(pencil)
    model[17] = (model[17][0] + 1, model[17][1])
    assert model != expected


def test_transform_check_fails_on_another_map():
    # This map is a permutation too, so every pencil lands, but it is not the loopback map
    generator = random.Random(9)
    points = [sample for _ in range(32) for sample in random_pencil(generator, 2 ** 30)]
    settings = [(False, True, False), (False, True, True)]
    config = loopback_config(1, settings)
    config.entries[0].kmask = 0x03F
    config.entries[0].smask = 0x1C0
    beats, _ = fm.run_transform(points, config)
    error = np.max(np.abs(beats_to_grid(beats) - numpy_transform(points, settings)))
    assert error > 1000


# Plain runner

def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
