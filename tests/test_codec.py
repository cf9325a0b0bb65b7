# Codec tests

import random
from itertools import combinations

import pytest

from conftest import CASES
from model import qdrc_codec as codec


def load_vectors(kind):
    rows = []
    for number, raw in enumerate((CASES / "codec_vectors.txt").read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        if line[0] not in ("parity", "check", "dbi", "write"):
            raise ValueError(f"codec_vectors.txt:{number}: cannot parse {raw!r}")
        if line[0] == kind:
            rows.append(tuple(int(word, 16) for word in line[1:]))
    assert rows, f"no {kind} vectors"
    return rows


def random_words(count, seed):
    rng = random.Random(seed)
    return [rng.getrandbits(64) for _ in range(count)]


# H matrix
def test_columns_are_distinct_and_odd():
    assert len(set(codec.COLUMNS)) == 72
    assert all(bin(column).count("1") in (1, 3, 5) for column in codec.COLUMNS)
    assert codec.DATA_COLUMNS[:5] == (0x07, 0x0B, 0x0D, 0x0E, 0x13)
    assert codec.DATA_COLUMNS[56:59] == (0x1F, 0x2F, 0x37)


@pytest.mark.parametrize("group, expected", [(0, 0x0C), (1, 0xF0), (2, 0x33), (3, 0xE8)])
def test_group_column_xor(group, expected):
    value = codec.group_column_xor(group)
    assert value == expected
    assert bin(value).count("1") % 2 == 0


# hand-computed vectors
@pytest.mark.parametrize("data, check", load_vectors("check"))
def test_check_bits(data, check):
    assert codec.check_bits(data) == check
    assert codec.encode(data) == check << 64 | data


@pytest.mark.parametrize("word, driven, dinv", load_vectors("dbi"))
def test_dbi_vectors(word, driven, dinv):
    assert codec.dbi_encode(word) == (driven, dinv)
    assert codec.dbi_decode(driven, dinv) == word


@pytest.mark.parametrize("data, driven, dinv", load_vectors("write"))
def test_write_path_vectors(data, driven, dinv):
    assert codec.write_word(data) == (driven, dinv)
    assert codec.read_word(driven, dinv) == (data, codec.STATUS_OK)


@pytest.mark.parametrize("address, parity, inversion, pins, parity_pin", load_vectors("parity"))
def test_address_vectors(address, parity, inversion, pins, parity_pin):
    assert codec.address_parity(address) == parity
    assert codec.address_inversion(address, parity) == inversion
    assert codec.drive_address(address) == (pins, parity_pin, inversion)
    assert codec.receive_address(pins, parity_pin, inversion) == (address, True)


def test_config_clear_address():
    assert codec.config_clear_address() == 0x000103


def test_bad_parity_is_seen_by_the_device():
    pins, parity_pin, inversion = codec.drive_address(0x1E0000)
    assert codec.receive_address(pins ^ 0x10, parity_pin, inversion)[1] is False
    assert codec.receive_address(pins, parity_pin ^ 1, inversion)[1] is False


def test_driven_address_has_at_most_eleven_zeros():
    rng = random.Random(3)
    for _ in range(2000):
        pins, parity_pin, _ = codec.drive_address(rng.getrandbits(21))
        assert 22 - bin(pins).count("1") - parity_pin <= 11


def test_dbi_drives_at_most_nine_zeros_per_group():
    for data in random_words(500, 4):
        driven, dinv = codec.write_word(data)
        for group in range(4):
            bits = driven >> (18 * group) & 0x3FFFF
            assert 18 - bin(bits).count("1") <= 9
        assert codec.dbi_decode(driven, dinv) == codec.encode(data)


# errors
@pytest.mark.parametrize("bit", range(72))
def test_every_single_error_is_corrected(bit):
    for data in random_words(8, bit):
        word = codec.encode(data) ^ 1 << bit
        assert codec.decode(word) == (data, codec.STATUS_CORRECTED, codec.COLUMNS[bit])


def test_every_double_error_is_uncorrectable():
    data = 0x0123456789ABCDEF
    word = codec.encode(data)
    for first, second in combinations(range(72), 2):
        received = word ^ 1 << first ^ 1 << second
        got, status, _ = codec.decode(received)
        assert status == codec.STATUS_UNCORRECTABLE, (first, second)
        assert got == received & codec.DATA_MASK


def test_sampled_double_errors_on_random_data():
    rng = random.Random(5)
    for data in random_words(300, 6):
        first, second = rng.sample(range(72), 2)
        assert codec.decode(codec.encode(data) ^ 1 << first ^ 1 << second)[1] == codec.STATUS_UNCORRECTABLE


@pytest.mark.parametrize("group", range(4))
def test_flipped_dinv_line_is_uncorrectable(group):
    for data in random_words(50, 10 + group):
        driven, dinv = codec.write_word(data)
        got, status = codec.read_word(driven, dinv ^ 1 << group)
        assert status == codec.STATUS_UNCORRECTABLE


def test_clean_words_decode_ok():
    for data in random_words(500, 7):
        assert codec.read_word(*codec.write_word(data)) == (data, codec.STATUS_OK)


def test_poisoned_word():
    driven, dinv = codec.poisoned_word()
    assert (driven, dinv) == (0xFC_FFFF_FFFF_FFFF_FFFF, 0xF)
    assert codec.read_word(driven, dinv) == (0, codec.STATUS_UNCORRECTABLE)
    assert codec.decode(codec.POISON_CHECK << 64)[2] == 0x03


def test_beats():
    assert codec.beats(0xAB_CDEF_0123_4567_89AB) == (0x3_4567_89AB, 0xA_BCDE_F012)
