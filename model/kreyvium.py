# Kreyvium keystream

# Kreyvium as defined in "Stream ciphers: A Practical Solution for Efficient
# Homomorphic-Ciphertext Compression" (Canteaut et al., FSE 2016), section 3.
# K* and IV* are loaded with K*_0 = K_1, as in the designers' reference code.

from collections import deque

INIT_ROUNDS = 1152
WORD_BITS = 32


def register_bits(data):
    return [(data[index // 8] >> (index % 8)) & 1 for index in range(8 * len(data))]


def load(key, iv):
    k = register_bits(key)
    v = register_bits(iv)

    # state[i - 1] is s_i, key_star[i] is K*_i
    state = k[0:93] + v[0:84] + v[84:128] + [1] * 66 + [0]
    key_star = k
    iv_star = v
    return state, key_star, iv_star


def rounds(state, key_star, iv_star):
    # Hold each register as a shift register with its newest bit last, so s_1
    # is a[-1], s_94 is b[-1] and s_178 is c[-1].
    a = deque(state[92::-1], maxlen=93)
    b = deque(state[176:92:-1], maxlen=84)
    c = deque(state[287:176:-1], maxlen=111)

    # K* and IV* make one turn in 128 rounds, so round t reads K*_0 and IV*_0
    # from place t mod 128 of the loaded registers.
    phase = 0
    while True:
        t1 = a[-66] ^ a[-93]
        t2 = b[93 - 162] ^ b[93 - 177]
        t3 = c[177 - 243] ^ c[177 - 288] ^ key_star[phase]
        yield t1 ^ t2 ^ t3

        t1 ^= a[-91] & a[-92] ^ b[93 - 171] ^ iv_star[phase]
        t2 ^= b[93 - 175] & b[93 - 176] ^ c[177 - 264]
        t3 ^= c[177 - 286] & c[177 - 287] ^ a[-69]

        a.append(t3)
        b.append(t1)
        c.append(t2)
        phase = (phase + 1) % 128


def keystream(state, key_star, iv_star):
    bits = rounds(state, key_star, iv_star)
    for _ in range(INIT_ROUNDS):
        next(bits)
    return bits


def pack_words(bits, count):
    words = []
    for _ in range(count):
        word = 0
        for position in range(WORD_BITS):
            word |= next(bits) << position
        words.append(word)
    return words


def keystream_words(key, iv, count):
    return pack_words(keystream(*load(key, iv)), count)
