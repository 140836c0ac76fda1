# Ascon-p known-answer tests

import random

import ascon._ascon as reference
import pytest

from model.ascon import ROUND_CONSTANTS, permutation, round_function, substitute

COUNTING = (0x0001020304050607, 0x08090A0B0C0D0E0F, 0x1011121314151617, 0x18191A1B1C1D1E1F, 0x2021222324252627)

# p12 of the Ascon-Hash v1.2 initial value, as precomputed in the Ascon v1.2 specification
HASH_IV = (0x00400C0000000100, 0, 0, 0, 0)
HASH_IV_P12 = (0xEE9398AADB67F03D, 0x8BB21831C60F1002, 0xB48A92DB98D5DA62, 0x43189921B8F8E3E8, 0x348FA5C9D525E140)

# Ascon-Hash v1.2 of the empty message (ascon-c LWC_HASH_KAT_256.txt, Count = 1)
HASH_EMPTY = bytes.fromhex("7346bc14f036e87ae03d0997913088f5f68411434b3cf8b54fa796a80d251f91")

# Permutation outputs that the engine bench can type in; each is also checked against the ascon package
KNOWN = [
    ((0, 0, 0, 0, 0), 12,
     (0x78EA7AE5CFEBB108, 0x9B9BFB8513B560F7, 0x6937F83E03D11A50, 0x3FE53F36F2C1178C, 0x045D648E4DEF12C9)),
    ((0, 0, 0, 0, 0x80200C0C00400000), 12,
     (0x55528C482FD5BF55, 0x99FD594B67E79490, 0x6A4988A6BA4AD530, 0xD7E6B9781694A5CE, 0x478DAF1B70B56239)),
    (COUNTING, 12,
     (0x060587E2D489DD43, 0x1CC2B17B0E3C1764, 0x957342531844A674, 0x96B17175B4CB6863, 0x29B512D627D906E5)),
    (COUNTING, 1,
     (0xE0998673245546F7, 0x898989891F898B9A, 0x973B3B3B3B3B3B54, 0x281F3A7B3DFDBD37, 0x47CB4ACC49C544C2)),
    (COUNTING, 6,
     (0x85556BB4FB7F52D3, 0x26D56C7BE13375CE, 0x1D8D513041A1AED9, 0xDC9E606B1C443A2D, 0x5417AED413129E60)),
]


def reference_permutation(state, rounds):
    # The package's permutation takes a list of five 64-bit integers x0..x4 and runs its last
    # `rounds` rounds in place, the same representation as the model, so no conversion is needed
    words = list(state)
    reference.ascon_permutation(words, rounds)
    return tuple(words)


def hash_v12(message, permute):
    # Ascon-Hash v1.2: 8-byte rate, big-endian words, 0x80 padding, four squeezed blocks
    state = permute(HASH_IV, 12)
    padded = message + b"\x80" + bytes(7 - len(message) % 8)
    for offset in range(0, len(padded), 8):
        word = int.from_bytes(padded[offset:offset + 8], "big")
        state = (state[0] ^ word,) + state[1:]
        if offset + 8 < len(padded):
            state = permute(state, 12)
    digest = b""
    for _ in range(4):
        state = permute(state, 12)
        digest += state[0].to_bytes(8, "big")
    return digest


def test_round_constants():
    assert ROUND_CONSTANTS == (0xF0, 0xE1, 0xD2, 0xC3, 0xB4, 0xA5, 0x96, 0x87, 0x78, 0x69, 0x5A, 0x4B)


def test_hash_initial_state():
    assert permutation(HASH_IV) == HASH_IV_P12
    assert reference_permutation(HASH_IV, 12) == HASH_IV_P12


def test_hash_empty_message():
    assert hash_v12(b"", permutation) == HASH_EMPTY
    assert reference.ascon_hash(b"") == HASH_EMPTY


@pytest.mark.parametrize("state, rounds, expected", KNOWN)
def test_known_answers(state, rounds, expected):
    assert permutation(state, rounds) == expected
    assert reference_permutation(state, rounds) == expected


def test_random_states_against_package():
    generator = random.Random(5)
    for _ in range(200):
        state = tuple(generator.getrandbits(64) for _ in range(5))
        rounds = generator.choice((1, 2, 6, 8, 12))
        assert permutation(state, rounds) == reference_permutation(state, rounds)


def test_two_rounds_per_cycle():
    # The engine runs two rounds a cycle, so p12 is six steps of rounds 2k and 2k+1
    state = COUNTING
    for step in range(6):
        state = round_function(state, ROUND_CONSTANTS[2 * step])
        state = round_function(state, ROUND_CONSTANTS[2 * step + 1])
    assert state == permutation(COUNTING)


def test_sbox_table():
    # Each bit column goes through the S-box, with x0 as the most significant input bit
    table = [0x04, 0x0B, 0x1F, 0x14, 0x1A, 0x15, 0x09, 0x02, 0x1B, 0x05, 0x08, 0x12, 0x1D, 0x03, 0x06, 0x1C,
             0x1E, 0x13, 0x07, 0x0E, 0x00, 0x0D, 0x11, 0x18, 0x10, 0x0C, 0x01, 0x19, 0x16, 0x0A, 0x0F, 0x17]
    words = [0] * 5
    for column in range(32):
        for row in range(5):
            words[row] |= ((column >> (4 - row)) & 1) << column
    substituted = substitute(tuple(words))
    for column in range(32):
        value = sum(((substituted[row] >> column) & 1) << (4 - row) for row in range(5))
        assert value == table[column], column


def test_rejects_bad_input():
    with pytest.raises(ValueError):
        permutation((0, 0, 0, 0), 12)
    with pytest.raises(ValueError):
        permutation((0, 0, 0, 0, 1 << 64), 12)
    with pytest.raises(ValueError):
        permutation((0, 0, 0, 0, 0), 13)
