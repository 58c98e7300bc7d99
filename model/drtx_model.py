#!/usr/bin/env python3
# ==============================================================================
# drtx_model.py  Bit-accurate model of the Trieste-DRTX data path
# ==============================================================================
"""Reference model from ADC words to lane payload words and line words."""

import argparse
import importlib.util
import os
import sys

import numpy as np

# ==============================================================================
# Constants
# ==============================================================================

TAPS             = 79
SAMPLE_BITS      = 12
BLOCK_SAMPLES    = 16
GROUP_BLOCKS     = 16
LANES            = 2
BLOCK_NIBBLES    = 65
PAYLOAD_WORDS    = 65
FRAME_WORDS      = 217
SYNC_SPACING     = 221
LINE_WORD_BITS   = 10
SEQUENCE_BITS    = 24
Q_ROUND          = 4096
Q_SHIFT          = 13
EXPONENT_MAX     = 8
MANTISSA_MIN     = -128
MANTISSA_MAX     = 127
HEADER_MARKER    = 0b1010
SYNC_WORD        = 0b0101111100
IDLE_WORD        = 0b1010000011
CRC32_POLY       = 0x04C11DB7
CRC8_POLY        = 0x07

# ==============================================================================
# Coefficients
# ==============================================================================

_coefficient_module = None


def _load_coefficient_module():
    global _coefficient_module
    if _coefficient_module is None:
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen_coefficients.py")
        spec = importlib.util.spec_from_file_location("gen_coefficients", path)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        _coefficient_module = module
    return _coefficient_module


def q_filter(taps=TAPS):
    # Full symmetric Q branch g(0) .. g((taps-1)/2)
    half = _load_coefficient_module().q_branch(taps)
    assert len(half) == (taps + 1) // 4
    return np.array(half + half[::-1], dtype=np.int64)


def i_delay(taps=TAPS):
    return (taps - 3) // 4

# ==============================================================================
# Bit helpers
# ==============================================================================


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def word_bits(value, width):
    return [(value >> (width - 1 - index)) & 1 for index in range(width)]


def bits_value(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value

# ==============================================================================
# ADC words to I and Q
# ==============================================================================


def split_adc_words(words):
    earlier = np.array([signed(word, SAMPLE_BITS) for word in words], dtype=np.int64)
    later = np.array([signed(word >> SAMPLE_BITS, SAMPLE_BITS) for word in words], dtype=np.int64)
    return earlier, later


def adc_to_iq(words, taps=TAPS):
    """I(m) and Q(m) for m = 0 .. len(words)-1, words before p = 0 taken as zero."""
    count = len(words)
    earlier, later = split_adc_words(words)

    # Mixing by 1, -j, -1, j
    odd = (np.arange(count) & 1).astype(bool)
    i_mixed = np.where(odd, -earlier, earlier)
    q_mixed = np.where(odd, later, -later)

    # I branch through the centre tap
    delay = i_delay(taps)
    in_phase = np.zeros(count, dtype=np.int64)
    in_phase[delay:] = 4 * i_mixed[:count - delay]

    # Q branch through the odd taps
    sums = np.convolve(q_mixed, q_filter(taps))[:count]
    quadrature = (sums + Q_ROUND) >> Q_SHIFT

    for values in (in_phase, quadrature):
        assert values.min() >= -(1 << 15) and values.max() < (1 << 15)
    return in_phase, quadrature

# ==============================================================================
# Block floating point
# ==============================================================================


def block_exponent(peak):
    for exponent in range(EXPONENT_MAX + 1):
        if peak < (1 << (7 + exponent)):
            return exponent
    return EXPONENT_MAX


def mantissa(value, exponent):
    if exponent == 0:
        rounded = int(value)
    else:
        rounded = (int(value) + (1 << (exponent - 1))) >> exponent
    return max(MANTISSA_MIN, min(MANTISSA_MAX, rounded))


def compress_block(in_phase, quadrature):
    peak = int(max(np.abs(in_phase).max(), np.abs(quadrature).max()))
    exponent = block_exponent(peak)
    return (exponent,
            [mantissa(value, exponent) for value in in_phase],
            [mantissa(value, exponent) for value in quadrature])


def iq_to_blocks(in_phase, quadrature):
    """One (exponent, I mantissas, Q mantissas) per whole block of 16 outputs."""
    blocks = []
    for start in range(0, len(in_phase) - BLOCK_SAMPLES + 1, BLOCK_SAMPLES):
        stop = start + BLOCK_SAMPLES
        blocks.append(compress_block(in_phase[start:stop], quadrature[start:stop]))
    return blocks

# ==============================================================================
# Lane payload
# ==============================================================================


def block_nibbles(block):
    exponent, in_phase, quadrature = block
    nibbles = [exponent]
    for sample in range(BLOCK_SAMPLES):
        i_byte = in_phase[sample] & 0xFF
        q_byte = quadrature[sample] & 0xFF
        nibbles += [i_byte >> 4, i_byte & 0xF, q_byte >> 4, q_byte & 0xF]
    return nibbles


def lane_payload(blocks, group, lane):
    """The 65 payload words of one lane's group, from blocks 16n+lane, 16n+lane+2, ..."""
    first = group * GROUP_BLOCKS + lane
    nibbles = []
    for block in blocks[first:first + GROUP_BLOCKS:LANES]:
        nibbles += block_nibbles(block)
    assert len(nibbles) == 8 * PAYLOAD_WORDS

    words = []
    for start in range(0, len(nibbles), 8):
        word = 0
        for nibble in nibbles[start:start + 8]:
            word = (word << 4) | nibble
        words.append(word)
    return words


def tag_word(sequence, lane, discontinuity):
    return (discontinuity << 31) | (lane << 30) | (sequence % (1 << SEQUENCE_BITS))

# ==============================================================================
# CRCs
# ==============================================================================


def crc32_bits(bits):
    register = 0xFFFFFFFF
    for bit in bits:
        feedback = ((register >> 31) & 1) ^ bit
        register = (register << 1) & 0xFFFFFFFF
        if feedback:
            register ^= CRC32_POLY
    return register ^ 0xFFFFFFFF


def crc8_bits(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 7) & 1) ^ bit
        register = (register << 1) & 0xFF
        if feedback:
            register ^= CRC8_POLY
    return register


def bytes_bits(data):
    bits = []
    for byte in data:
        bits += word_bits(byte, 8)
    return bits


def ring_command(write, address, data):
    """32-bit ring command with its CRC-8 over bits [31:8]."""
    upper = (write << 23) | ((address & 0x7F) << 16) | (data & 0xFFFF)
    return (upper << 8) | crc8_bits(word_bits(upper, 24))

# ==============================================================================
# Frame
# ==============================================================================


def frame_bits(tag, payload, repeat):
    """Header and payload bits in the order sent, the span covered by the CRC."""
    bits = word_bits(HEADER_MARKER, 4) + [0, 0, 0, repeat] + word_bits(tag, 32)
    for word in payload:
        bits += word_bits(word, 32)
    return bits


def frame_words(tag, payload, repeat=0):
    """The 217 line words of one frame, first bit sent in bit 9 of each word."""
    assert len(payload) == PAYLOAD_WORDS
    covered = frame_bits(tag, payload, repeat)
    bits = covered + word_bits(crc32_bits(covered), 32) + [0] * 8
    words = [SYNC_WORD]
    for start in range(0, len(bits), LINE_WORD_BITS):
        words.append(bits_value(bits[start:start + LINE_WORD_BITS]))
    assert len(words) == FRAME_WORDS
    return words


def parse_frame(words):
    """(repeat, tag, payload, crc_ok) of 217 received line words."""
    bits = []
    for word in words[1:]:
        bits += word_bits(word, LINE_WORD_BITS)
    covered = bits[:2120]
    received = bits_value(bits[2120:2152])
    repeat = covered[7]
    tag = bits_value(covered[8:40])
    payload = [bits_value(covered[40 + 32 * index:72 + 32 * index]) for index in range(PAYLOAD_WORDS)]
    crc_ok = (words[0] == SYNC_WORD
              and bits_value(covered[0:7]) == HEADER_MARKER << 3
              and received == crc32_bits(covered)
              and bits_value(bits[2152:2160]) == 0)
    return repeat, tag, payload, crc_ok

# ==============================================================================
# Whole path
# ==============================================================================


def adc_to_groups(words, taps=TAPS):
    """Payload words per lane for every whole group in the ADC words."""
    blocks = iq_to_blocks(*adc_to_iq(words, taps))
    groups = len(blocks) // GROUP_BLOCKS
    return [[lane_payload(blocks, group, lane) for group in range(groups)] for lane in range(LANES)]

# ==============================================================================
# Self-test
# ==============================================================================


def adc_word(earlier, later):
    return ((later & 0xFFF) << SAMPLE_BITS) | (earlier & 0xFFF)


def self_test():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append(f"{name}: got {got!r}, expected {expected!r}")

    # CRC check values
    check("CRC-32/BZIP2 check", crc32_bits(bytes_bits(b"123456789")), 0xFC891918)
    check("CRC-8/SMBUS check", crc8_bits(bytes_bits(b"123456789")), 0xF4)
    check("ring read of ID", ring_command(0, 0x00, 0x0000), 0x00000000)
    check("ring write of LANE_EN", ring_command(1, 0x01, 0x0003), 0x81000369)

    # Word split and mixing signs
    earlier, later = split_adc_words([adc_word(-2048, 2047), adc_word(5, -7)])
    check("earlier samples", list(earlier), [-2048, 5])
    check("later samples", list(later), [2047, -7])

    # Hand cases at 63 taps: x(2) = 100 in word 1 gives I(16) = -400
    words = [0] * 64
    words[1] = adc_word(100, 0)
    in_phase, quadrature = adc_to_iq(words, taps=63)
    check("I impulse position", [int(m) for m in np.nonzero(in_phase)[0]], [16])
    check("I impulse value", int(in_phase[16]), -400)
    check("Q silent on I impulse", int(np.abs(quadrature).max()), 0)

    # Largest negative sample on an odd word needs the 13th bit
    words = [0] * 64
    words[1] = adc_word(-2048, 0)
    in_phase, _ = adc_to_iq(words, taps=63)
    check("I of negated -2048", int(in_phase[16]), 8192)

    # Q at DC: q(p) = 1000 for every p, coefficient sum 32752
    words = [adc_word(0, -1000 if p % 2 == 0 else 1000) for p in range(64)]
    _, quadrature = adc_to_iq(words, taps=63)
    check("Q DC gain", int(quadrature[40]), 3998)
    check("Q first output", int(quadrature[0]), -3)

    # Exponent choice
    check("exponent of 127", block_exponent(127), 0)
    check("exponent of 128", block_exponent(128), 1)
    check("exponent of 8191", block_exponent(8191), 6)
    check("exponent of 8192", block_exponent(8192), 7)
    check("exponent of 21900", block_exponent(21900), 8)

    # Rounding and saturation
    check("round 3 by 1", mantissa(3, 1), 2)
    check("round -3 by 1", mantissa(-3, 1), -1)
    check("round -5 by 2", mantissa(-5, 2), -1)
    check("round -6 by 2", mantissa(-6, 2), -1)
    check("round -7 by 2", mantissa(-7, 2), -2)
    check("saturate 255 by 1", mantissa(255, 1), 127)
    check("keep -255 by 1", mantissa(-255, 1), -127)
    check("saturate 32767 by 8", mantissa(32767, 8), 127)

    # Nibble order and packing
    block = (5, [0x12] + [0] * 15, [-1] + [0] * 15)
    nibbles = block_nibbles(block)
    check("block nibbles", nibbles[:9], [5, 1, 2, 0xF, 0xF, 0, 0, 0, 0])
    empty = (0, [0] * 16, [0] * 16)
    blocks = [block, (3, [0] * 16, [0] * 16), (7, [0] * 16, [0] * 16)] + [empty] * 13
    check("lane 0 word 0", lane_payload(blocks, 0, 0)[0], 0x512FF000)
    check("lane 1 word 0", lane_payload(blocks, 0, 1)[0], 0x30000000)
    check("block 2 exponent in word 8", lane_payload(blocks, 0, 0)[8], 0x07000000)

    # Tag word
    check("tag word", tag_word(0x1123456, 1, 1), 0xC0123456)
    check("tag word lane 0", tag_word(7, 0, 0), 0x00000007)

    # Frame layout
    payload = [0xFFFFFFFF] * PAYLOAD_WORDS
    words = frame_words(tag_word(0, 1, 1), payload, repeat=1)
    check("frame length", len(words), FRAME_WORDS)
    check("SYNC first", words[0], SYNC_WORD)
    check("header words", words[1:5], [0b1010000111, 0, 0, 0])
    check("payload ends in word 212", words[212], 0x3FF)
    check("CRC pad bits", words[216] & 0xFF, 0)
    repeat, tag, received, crc_ok = parse_frame(words)
    check("parsed frame", (repeat, tag, received == payload, crc_ok), (1, 0xC0000000, True, True))
    damaged = list(words)
    damaged[100] ^= 0x004
    check("damaged frame", parse_frame(damaged)[3], False)

    for failure in failures:
        print("FAIL " + failure)
    print(f"self-test: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.print_usage()
        return 2
    return 0 if self_test() else 1


if __name__ == "__main__":
    sys.exit(main())
