# Wrench-DUC reference model

import math
from dataclasses import dataclass

import numpy as np

# Halfband even-branch coefficients, outermost first, half of the symmetric branch
HALFBAND_COEFFICIENTS = {
    15: (-109, 1127, -4523, 19889),
    19: (85, -600, 1986, -5396, 20309),
    23: (-70, 375, -1093, 2570, -5871, 20473),
}
HALFBAND_SHIFT = 15

# NCO and mixer widths
PHASE_MODULUS = 1 << 32
TRIG_AMPLITUDE = 2047
MIXER_SHIFT = 11

# Sample range
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767

# Delay line range in output samples
DELAY_MAX = 512

# Control characters
CHAR_K = 0xBC
CHAR_R = 0x1C
CHAR_A = 0x7C
CHAR_Q = 0x9C
CHAR_F = 0xFC

# Transmit link parameters
TX_LANES_PER_LINK = 2
TX_CONVERTERS = 2
TX_OCTETS_PER_FRAME = 4
TX_SAMPLES_PER_FRAME = 2
TX_SAMPLE_BITS = 16
TX_SUBCLASS = 1
TX_JESD_VERSION = 1
ILAS_MULTIFRAMES = 4


@dataclass
class ChannelConfig:
    ftw: int = 0
    poff: int = 0
    start_phase: int = 0
    delay: int = 0
    invert: bool = False


@dataclass
class LinkConfig:
    k: int = 32
    scr: int = 1


def saturate16(values):
    return np.clip(values, SAMPLE_MIN, SAMPLE_MAX)


def to_signed16(values):
    values = np.asarray(values, dtype=np.int64) & 0xFFFF
    return np.where(values >= 0x8000, values - 0x10000, values)


# Quarter-wave table


def quarter_wave_table():
    table = []
    for k in range(256):
        exact = TRIG_AMPLITUDE * math.sin(2.0 * math.pi * (k + 0.5) / 1024.0)

        # Round half away from zero; every entry is positive
        table.append(math.floor(exact + 0.5))
    return np.array(table, dtype=np.int64)


QUARTER_WAVE = quarter_wave_table()


# NCO


def frame_phases(channel, count):
    offset = (channel.poff & 0xFFFF) << 16
    phases = [(channel.start_phase + channel.ftw * frame + offset) % PHASE_MODULUS for frame in range(count)]
    return np.array(phases, dtype=np.int64)


def nco(phases):
    phases = np.asarray(phases, dtype=np.int64)
    quadrant = (phases >> 30) & 3
    index = (phases >> 22) & 0xFF
    rising = QUARTER_WAVE[index]
    falling = QUARTER_WAVE[255 - index]

    # Apply the quadrant rules
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [rising, falling, -rising], -falling)
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [falling, -rising, -falling], rising)
    return sine, cosine


# Mixer


def mix(in_i, in_q, sine, cosine):
    in_i = np.asarray(in_i, dtype=np.int64)
    in_q = np.asarray(in_q, dtype=np.int64)
    product_i = in_i * cosine - in_q * sine
    product_q = in_i * sine + in_q * cosine

    # Round half up, then saturate
    half = 1 << (MIXER_SHIFT - 1)
    out_i = saturate16((product_i + half) >> MIXER_SHIFT)
    out_q = saturate16((product_q + half) >> MIXER_SHIFT)
    return out_i, out_q


# Halfband interpolator


def halfband_branch(hb_taps):
    half = HALFBAND_COEFFICIENTS[hb_taps]
    return np.array(half + half[::-1], dtype=np.int64)


def halfband_centre_delay(hb_taps):
    branch_length = (hb_taps + 1) // 2
    return branch_length // 2 - 1


def halfband_sums(samples, hb_taps):
    samples = np.asarray(samples, dtype=np.int64)
    return np.convolve(samples, halfband_branch(hb_taps))[: len(samples)]


def halfband(samples, hb_taps):
    samples = np.asarray(samples, dtype=np.int64)

    # Filter the even outputs
    half = 1 << (HALFBAND_SHIFT - 1)
    even = saturate16((halfband_sums(samples, hb_taps) + half) >> HALFBAND_SHIFT)

    # Delay the odd outputs through the centre tap
    centre = halfband_centre_delay(hb_taps)
    odd = np.concatenate([np.zeros(centre, dtype=np.int64), samples])[: len(samples)]
    return even, odd


# Delay line


def interleave(even, odd):
    samples = np.empty(2 * len(even), dtype=np.int64)
    samples[0::2] = even
    samples[1::2] = odd
    return samples


def delay_line(samples, delay):
    delay = min(delay, DELAY_MAX)

    # Read zero from entries not written since reset
    unwritten = np.zeros(delay, dtype=np.int64)
    return np.concatenate([unwritten, np.asarray(samples, dtype=np.int64)])[: len(samples)]


# Spectral inversion


def invert(samples):
    # Negate and clip, so that -32768 leaves as +32767
    return saturate16(-np.asarray(samples, dtype=np.int64))


# Lane words


def pack_lane_word(first, second):
    first = np.asarray(first, dtype=np.int64) & 0xFFFF
    second = np.asarray(second, dtype=np.int64) & 0xFFFF
    octet0 = first >> 8
    octet1 = first & 0xFF
    octet2 = second >> 8
    octet3 = second & 0xFF
    return octet0 | (octet1 << 8) | (octet2 << 16) | (octet3 << 24)


def unpack_lane_word(words):
    words = np.asarray(words, dtype=np.int64)
    octet0 = words & 0xFF
    octet1 = (words >> 8) & 0xFF
    octet2 = (words >> 16) & 0xFF
    octet3 = (words >> 24) & 0xFF
    return to_signed16((octet0 << 8) | octet1), to_signed16((octet2 << 8) | octet3)


def unmap(words):
    return unpack_lane_word(words)


# Channel datapath


def channel_datapath(in_i, in_q, channel, hb_taps):
    sine, cosine = nco(frame_phases(channel, len(in_i)))
    mixed_i, mixed_q = mix(in_i, in_q, sine, cosine)
    even_i, odd_i = halfband(mixed_i, hb_taps)
    even_q, odd_q = halfband(mixed_q, hb_taps)

    # Delay the interleaved sample streams
    delayed_i = delay_line(interleave(even_i, odd_i), channel.delay)
    delayed_q = delay_line(interleave(even_q, odd_q), channel.delay)

    # Negate Q at the delay line's output
    if channel.invert:
        delayed_q = invert(delayed_q)
    return {
        "i_even": delayed_i[0::2],
        "i_odd": delayed_i[1::2],
        "q_even": delayed_q[0::2],
        "q_odd": delayed_q[1::2],
    }


def datapath(rx_words, channels, hb_taps):
    outputs = []
    for lane, channel in enumerate(channels):
        in_i, in_q = unmap(rx_words[lane])
        outputs.append(channel_datapath(in_i, in_q, channel, hb_taps))
    return outputs


# Scrambler 1 + x^14 + x^15


def word_to_stream(word):
    return int.from_bytes(int(word).to_bytes(4, "little"), "big")


def stream_to_word(stream):
    return int.from_bytes(int(stream).to_bytes(4, "big"), "little")


class Scrambler:
    HISTORY_MASK = (1 << 15) - 1

    def __init__(self):
        self.history = 0

    def scramble_bits(self, data, width):
        # Take at most 14 bits at once so that every tap falls in the history
        mask = (1 << width) - 1
        taps = (self.history >> (14 - width)) ^ (self.history >> (15 - width))
        scrambled = (data ^ taps) & mask
        self.history = ((self.history << width) | scrambled) & self.HISTORY_MASK
        return scrambled

    def scramble_word(self, word):
        stream = word_to_stream(word)
        high = self.scramble_bits(stream >> 18, 14)
        middle = self.scramble_bits((stream >> 4) & 0x3FFF, 14)
        low = self.scramble_bits(stream & 0xF, 4)
        return stream_to_word((high << 18) | (middle << 4) | low)


# Alignment characters


def insert_characters(words, k, scr):
    data = [int(word) for word in words]
    charisk = [0] * len(data)
    previous_octet = None
    previous_replaced = False
    for frame, word in enumerate(data):
        octet3 = word >> 24
        last_of_multiframe = frame % k == k - 1
        replace = False

        # Mark scrambled /F/ and /A/ values in place
        if scr:
            if octet3 == CHAR_F and not last_of_multiframe:
                replace = True
            if octet3 == CHAR_A and last_of_multiframe:
                replace = True
        else:
            # Replace a repeated octet 3 unless the previous one was replaced
            repeated = previous_octet is not None and octet3 == previous_octet
            if repeated and not previous_replaced:
                replace = True
                character = CHAR_A if last_of_multiframe else CHAR_F
                data[frame] = (word & 0x00FFFFFF) | (character << 24)

        if replace:
            charisk[frame] = 0x8
        previous_octet = octet3
        previous_replaced = replace
    return data, charisk


# Transmit lanes


def transmit_lane(first, second, link):
    words = pack_lane_word(first, second)
    if link.scr:
        scrambler = Scrambler()
        words = [scrambler.scramble_word(word) for word in words]
    return insert_characters(words, link.k, link.scr)


def transmit_lanes(outputs, link):
    lanes = []
    for output in outputs:
        lanes.append(transmit_lane(output["i_even"], output["i_odd"], link))
        lanes.append(transmit_lane(output["q_even"], output["q_odd"], link))
    return lanes


# ILAS


def configuration_octets(lane_id, link):
    fields = {
        "DID": 0,
        "ADJCNT": 0,
        "BID": 0,
        "ADJDIR": 0,
        "PHADJ": 0,
        "LID": lane_id,
        "SCR": link.scr,
        "L-1": TX_LANES_PER_LINK - 1,
        "F-1": TX_OCTETS_PER_FRAME - 1,
        "K-1": link.k - 1,
        "M-1": TX_CONVERTERS - 1,
        "CS": 0,
        "N-1": TX_SAMPLE_BITS - 1,
        "SUBCLASSV": TX_SUBCLASS,
        "N'-1": TX_SAMPLE_BITS - 1,
        "JESDV": TX_JESD_VERSION,
        "S-1": TX_SAMPLES_PER_FRAME - 1,
        "HD": 0,
        "CF": 0,
    }
    checksum = sum(fields.values()) % 256
    return [
        fields["DID"],
        (fields["ADJCNT"] << 4) | fields["BID"],
        (fields["ADJDIR"] << 6) | (fields["PHADJ"] << 5) | fields["LID"],
        (fields["SCR"] << 7) | fields["L-1"],
        fields["F-1"],
        fields["K-1"],
        fields["M-1"],
        (fields["CS"] << 6) | fields["N-1"],
        (fields["SUBCLASSV"] << 5) | fields["N'-1"],
        (fields["JESDV"] << 5) | fields["S-1"],
        (fields["HD"] << 7) | fields["CF"],
        0,
        0,
        checksum,
    ]


def ilas_octets(lane_id, link):
    octets_per_multiframe = TX_OCTETS_PER_FRAME * link.k
    octets = []
    controls = []
    for multiframe in range(ILAS_MULTIFRAMES):
        values = [position % 256 for position in range(octets_per_multiframe)]
        flags = [0] * octets_per_multiframe

        # Place /R/ first and /A/ last
        values[0] = CHAR_R
        flags[0] = 1
        values[-1] = CHAR_A
        flags[-1] = 1

        # Place /Q/ and the configuration in the second multiframe
        if multiframe == 1:
            values[1] = CHAR_Q
            flags[1] = 1
            values[2:16] = configuration_octets(lane_id, link)
        octets.extend(values)
        controls.extend(flags)
    return octets, controls


def octets_to_words(octets, controls):
    words = []
    charisk = []
    for start in range(0, len(octets), 4):
        word = 0
        flags = 0
        for position in range(4):
            word |= octets[start + position] << (8 * position)
            flags |= controls[start + position] << position
        words.append(word)
        charisk.append(flags)
    return words, charisk


def ilas_lane(lane_id, link):
    return octets_to_words(*ilas_octets(lane_id, link))


# Receive lane


def realign(words, charisk, offset):
    octets = []
    controls = []
    for word, flags in zip(words, charisk):
        for position in range(4):
            octets.append((int(word) >> (8 * position)) & 0xFF)
            controls.append((int(flags) >> position) & 1)

    # Start every frame at the ILAS start octet
    usable = (len(octets) - offset) // 4 * 4
    return octets_to_words(octets[offset : offset + usable], controls[offset : offset + usable])


def replace_characters(words, charisk):
    written = []
    for word, flags in zip(words, charisk):
        word = int(word)
        octet3 = word >> 24
        if flags & 0x8 and octet3 in (CHAR_F, CHAR_A) and written:
            # Restore octet 3 from the previous frame as written
            word = (word & 0x00FFFFFF) | (written[-1] & 0xFF000000)
        written.append(word)
    return written


def receive_lane(words, charisk, offset):
    frames, flags = realign(words, charisk, offset)
    return replace_characters(frames, flags)
