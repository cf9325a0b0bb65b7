# Word and address encoding

DATA_BITS = 64
CHECK_BITS = 8
WORD_BITS = 72
GROUP_BITS = 18
GROUPS = 4
ADDR_BITS = 21

DATA_MASK = (1 << DATA_BITS) - 1
WORD_MASK = (1 << WORD_BITS) - 1
GROUP_MASK = (1 << GROUP_BITS) - 1
ADDR_MASK = (1 << ADDR_BITS) - 1

STATUS_OK = 0
STATUS_CORRECTED = 1
STATUS_UNCORRECTABLE = 2
STATUS_FAILED = 3

# The syndrome 0x03 has even weight, so it never matches a column.
POISON_CHECK = 0x03

CONFIG_REGISTER = 3
CONFIG_CLEAR_DATA = 0x01


def _values_of_weight(weight):
    return [v for v in range(1 << CHECK_BITS) if bin(v).count("1") == weight]


# H matrix columns
DATA_COLUMNS = tuple(_values_of_weight(3)[:56] + _values_of_weight(5)[:8])
CHECK_COLUMNS = tuple(1 << k for k in range(CHECK_BITS))
COLUMNS = DATA_COLUMNS + CHECK_COLUMNS
SYNDROME_TO_BIT = {column: bit for bit, column in enumerate(COLUMNS)}


def _byte_tables():
    tables = []
    for lane in range(DATA_BITS // 8):
        table = []
        for value in range(256):
            check = 0
            for i in range(8):
                if value >> i & 1:
                    check ^= DATA_COLUMNS[8 * lane + i]
            table.append(check)
        tables.append(tuple(table))
    return tuple(tables)


_CHECK_TABLES = _byte_tables()


def check_bits(data):
    check = 0
    for lane, table in enumerate(_CHECK_TABLES):
        check ^= table[data >> (8 * lane) & 0xFF]
    return check


def encode(data):
    data &= DATA_MASK
    return check_bits(data) << DATA_BITS | data


def syndrome(word):
    data = word & DATA_MASK
    return (word >> DATA_BITS) ^ check_bits(data)


def decode(word):
    """Return (data, status, syndrome) for a 72-bit word after DBI is undone."""
    word &= WORD_MASK
    found = syndrome(word)
    if found == 0:
        return word & DATA_MASK, STATUS_OK, found
    bit = SYNDROME_TO_BIT.get(found)
    if bit is None:
        return word & DATA_MASK, STATUS_UNCORRECTABLE, found
    return (word ^ 1 << bit) & DATA_MASK, STATUS_CORRECTED, found


def group_column_xor(group):
    value = 0
    for bit in range(group * GROUP_BITS, (group + 1) * GROUP_BITS):
        value ^= COLUMNS[bit]
    return value


# Data bus inversion
def dbi_encode(word):
    """Return (driven word, dinv) with at most 9 zeros driven per 18-bit group."""
    dinv = 0
    for group in range(GROUPS):
        shift = group * GROUP_BITS
        bits = word >> shift & GROUP_MASK
        if GROUP_BITS - bin(bits).count("1") > GROUP_BITS // 2:
            word ^= GROUP_MASK << shift
            dinv |= 1 << group
    return word & WORD_MASK, dinv


def dbi_decode(word, dinv):
    for group in range(GROUPS):
        if dinv >> group & 1:
            word ^= GROUP_MASK << (group * GROUP_BITS)
    return word & WORD_MASK


def write_word(data):
    return dbi_encode(encode(data))


def read_word(word, dinv):
    data, status, _ = decode(dbi_decode(word, dinv))
    return data, status


def poisoned_word():
    return dbi_encode(POISON_CHECK << DATA_BITS)


def beats(word):
    return word & (1 << 36) - 1, word >> 36 & (1 << 36) - 1


# Address parity and inversion
def address_parity(address):
    return bin(address & ADDR_MASK).count("1") & 1


def address_inversion(address, parity):
    zeros = ADDR_BITS + 1 - bin(address & ADDR_MASK).count("1") - parity
    return int(zeros > (ADDR_BITS + 1) // 2)


def drive_address(address):
    """Return (address pins, AP pin, AINV) for a true address."""
    address &= ADDR_MASK
    parity = address_parity(address)
    inversion = address_inversion(address, parity)
    if inversion:
        return address ^ ADDR_MASK, parity ^ 1, inversion
    return address, parity, inversion


def receive_address(pins, parity_pin, inversion):
    """Return (true address, parity ok) as the device sees the pins."""
    if inversion:
        pins ^= ADDR_MASK
        parity_pin ^= 1
    return pins & ADDR_MASK, (bin(pins & ADDR_MASK).count("1") + parity_pin) % 2 == 0


def config_clear_address():
    return CONFIG_CLEAR_DATA << 8 | CONFIG_REGISTER
