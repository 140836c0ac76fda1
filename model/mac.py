# Line MAC

from .ascon import MASK64, permutation

LINE_BYTES = 64
IV = 0x80200C0C00400000


def le64(data, offset):
    return int.from_bytes(data[offset:offset + 8], "little")


def zero_unmasked(data, mask):
    return bytes(byte if (mask >> i) & 1 else 0 for i, byte in enumerate(data))


def _check(key, data, mask, line_addr, domain):
    if len(data) != LINE_BYTES:
        raise ValueError("a line has 64 bytes")
    if not 0 <= key < 1 << 128:
        raise ValueError("key is 128 bits")
    if not 0 <= mask <= MASK64:
        raise ValueError("mask is 64 bits")
    if not 0 <= line_addr < 1 << 46:
        raise ValueError("line address is 46 bits (addr[51:6])")
    if not 0 <= domain < 1 << 8:
        raise ValueError("domain is 8 bits")


def blocks(key, data, mask, line_addr, domain):
    """Three 256-bit blocks as x0..x3 words, with unmasked bytes zeroed."""
    data = bytes(data)
    _check(key, data, mask, line_addr, domain)
    line = zero_unmasked(data, mask)
    first = (key & MASK64, key >> 64, le64(line, 0), le64(line, 8))
    second = (le64(line, 16), le64(line, 24), le64(line, 32), le64(line, 40))
    third = (le64(line, 48), le64(line, 56), mask, (domain << 46) | line_addr)
    return (first, second, third)


def line_states(key, data, mask, line_addr, domain):
    """Ascon state after each of the three absorptions and their p12."""
    state = (0, 0, 0, 0, IV)
    states = []
    for block in blocks(key, data, mask, line_addr, domain):
        state = tuple(word ^ add for word, add in zip(state, block + (0,)))
        state = permutation(state, 12)
        states.append(state)
    return states


def line_tag(key, data, mask, line_addr, domain):
    return line_states(key, data, mask, line_addr, domain)[-1][0]
