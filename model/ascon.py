# Ascon-p permutation

MASK64 = (1 << 64) - 1

# Round r of p12 adds 0xf0 - 0x0f * r to x2; pN runs the last N of these rounds
ROUND_CONSTANTS = tuple(0xF0 - 0x0F * r for r in range(12))


def rotr(value, amount):
    return ((value >> amount) | (value << (64 - amount))) & MASK64


def substitute(state):
    x0, x1, x2, x3, x4 = state
    x0 ^= x4
    x4 ^= x3
    x2 ^= x1
    t0 = ~x0 & x1
    t1 = ~x1 & x2
    t2 = ~x2 & x3
    t3 = ~x3 & x4
    t4 = ~x4 & x0
    x0 ^= t1
    x1 ^= t2
    x2 ^= t3
    x3 ^= t4
    x4 ^= t0
    x1 ^= x0
    x0 ^= x4
    x3 ^= x2
    x2 = ~x2
    return tuple(word & MASK64 for word in (x0, x1, x2, x3, x4))


def diffuse(state):
    x0, x1, x2, x3, x4 = state
    return (
        x0 ^ rotr(x0, 19) ^ rotr(x0, 28),
        x1 ^ rotr(x1, 61) ^ rotr(x1, 39),
        x2 ^ rotr(x2, 1) ^ rotr(x2, 6),
        x3 ^ rotr(x3, 10) ^ rotr(x3, 17),
        x4 ^ rotr(x4, 7) ^ rotr(x4, 41),
    )


def round_function(state, constant):
    x0, x1, x2, x3, x4 = state
    return diffuse(substitute((x0, x1, x2 ^ constant, x3, x4)))


def permutation(state, rounds=12):
    if not 1 <= rounds <= 12:
        raise ValueError("rounds must be 1 to 12")
    if len(state) != 5 or any(not 0 <= word <= MASK64 for word in state):
        raise ValueError("state must be five 64-bit words")
    state = tuple(state)
    for constant in ROUND_CONSTANTS[12 - rounds:]:
        state = round_function(state, constant)
    return state
