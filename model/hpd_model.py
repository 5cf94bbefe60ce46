# Moissanite-HPD reference model

import bisect
from collections import namedtuple

import numpy as np

# rANS
PRECISION = 12
TOTAL = 1 << PRECISION
STATE_INIT = 1 << 16
STATE_LOW = 1 << 16
WORD_MASK = 0xFFFF

# hyper-latent stream
HYPER_CHANNELS = 32
HYPER_SYMBOLS = 32
HYPER_OFFSET = 16

# latent stream
LATENT_CHANNELS = 128
LATENT_SYMBOLS = 64
ESCAPE = 63
RESIDUAL_OFFSET = 31
STATES = 4
BINS = 64
THRESHOLD_COUNT = 63
LATENTS_PER_BANK = 16 * LATENT_CHANNELS
LATENTS_PER_BEAT = 8

# hyper-synthesis
LAYER1_CHANNELS = 48
LAYER2_OUTPUTS = 256
PASSES = 8

# weight memory map
WEIGHT_WORDS = 768
WEIGHT_WORDS_USED = 724
LAYER2_WEIGHT_BASE = 432
LAYER1_BIAS_BASE = 648
LAYER1_PAIR_BASE = 654
LAYER2_PARAMETER_BASE = 660
HYPER_CDF_WORDS = 64

# packet types
WEIGHTS = 0x01
LATENT_CDF = 0x02
HYPER_CDF = 0x03
THRESHOLDS = 0x04
GEOMETRY = 0x05
ERROR_CLEAR = 0x06
HYPER_PAYLOAD = 0x07
LATENT_PAYLOAD = 0x08

FIRST_FLAG = 1 << 8
LAST_FLAG = 1 << 9
MAX_HYPER_WORDS = 32
MAX_LATENT_WORDS = 0xFFFF
BEATS_PER_WEIGHT_WORD = 4
BEATS_PER_CDF_ROW = 12
BEATS_PER_HYPER_CDF_WORD = 4
THRESHOLD_BEATS = 8

DEFAULT_GEOMETRY = (4, 8)

# A first latent packet cut inside its states leaves stat_err low until the last beats of the tile three before
STATES_ERROR_TILES = 3
LOW_UNTIL_LAST_BEATS = "low until the last beats"

Beat = namedtuple("Beat", "data last")


class UnspecifiedInput(ValueError):
    pass


def wrap32(values):
    values = np.asarray(values, dtype=np.int64)
    return ((values + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def signed8(values):
    values = np.asarray(values, dtype=np.int64) & 0xFF
    return np.where(values >= 128, values - 256, values)


def signed16(word):
    return word - 0x10000 if word & 0x8000 else word


# CDF rows

def check_cdf_row(row):
    row = [int(value) for value in row]
    if row[0] != 0 or any(b <= a for a, b in zip(row, row[1:])) or row[-1] >= TOTAL:
        raise UnspecifiedInput("CDF row is not 0, strictly increasing, below 4096: %s" % row)
    return row + [TOTAL]


def cdf_from_frequencies(frequencies):
    frequencies = [int(f) for f in frequencies]
    if sum(frequencies) != TOTAL or min(frequencies) < 1:
        raise ValueError("frequencies must be >= 1 and sum to 4096")
    starts = [0]
    for f in frequencies[:-1]:
        starts.append(starts[-1] + f)
    return starts


# rANS coding steps

def encode_step(state, start, frequency, push):
    if state >= frequency << 20:
        push(state & WORD_MASK)
        state >>= 16
    return ((state // frequency) << PRECISION) + state % frequency + start


def find_symbol(row, slot):
    # the thermometer count minus one, which is bisection on a strictly increasing row
    return bisect.bisect_right(row, slot, 0, len(row) - 1) - 1


# hyper-latent stream

HyperStream = namedtuple("HyperStream", "words needed")


def hyper_symbols(z):
    z = np.asarray(z, dtype=np.int64)
    return (z.reshape(-1) + HYPER_OFFSET).tolist()


def encode_hyper(z, hyper_cdf):
    symbols = hyper_symbols(z)
    if min(symbols) < 0 or max(symbols) >= HYPER_SYMBOLS:
        raise ValueError("hyper-latent value outside -16..15")
    rows = [check_cdf_row(np.asarray(hyper_cdf[c]) & 0xFFF) for c in range(HYPER_CHANNELS)]
    stack = []
    stack_before = [0] * len(symbols)
    state = STATE_INIT

    # encode in reverse decode order
    for index in range(len(symbols) - 1, -1, -1):
        row = rows[index % HYPER_CHANNELS]
        symbol = symbols[index]
        stack_before[index] = len(stack)
        state = encode_step(state, row[symbol], row[symbol + 1] - row[symbol], stack.append)

    total = len(stack)
    words = [state & WORD_MASK, state >> 16] + stack[::-1]
    needed = [2 + total - before for before in stack_before]
    return HyperStream(words, needed)


def decode_hyper(words, hyper_cdf, hz, wz):
    rows = [check_cdf_row(np.asarray(hyper_cdf[c]) & 0xFFF) for c in range(HYPER_CHANNELS)]
    count = hz * wz * HYPER_CHANNELS
    errors = set()
    position = 0

    def next_word():
        nonlocal position
        position += 1
        if position <= len(words):
            return words[position - 1]
        errors.add("hyper read past end mark")
        return 0

    state = next_word()
    state |= next_word() << 16
    symbols = []
    for index in range(count):
        row = rows[index % HYPER_CHANNELS]
        slot = state & (TOTAL - 1)
        symbol = find_symbol(row, slot)
        start = row[symbol]
        state = (row[symbol + 1] - start) * (state >> PRECISION) + slot - start
        if state < STATE_LOW:
            state = (state << 16) | next_word()
        symbols.append(symbol)

    if state != STATE_INIT:
        errors.add("hyper final state")
    z = (np.array(symbols, dtype=np.int64) - HYPER_OFFSET).reshape(hz, wz, HYPER_CHANNELS)
    return z, errors


# latent stream

LatentStream = namedtuple("LatentStream", "states words ended raw appended")


def rounded_mean(means):
    return (np.asarray(means, dtype=np.int64) + 2) >> 2


def encode_latents(latents, means, bins, latent_cdf):
    latents = np.asarray(latents, dtype=np.int64)
    if latents.min(initial=0) < -128 or latents.max(initial=0) > 127:
        raise ValueError("latent outside INT8")
    residuals = (latents - rounded_mean(means)).tolist()
    bins = np.asarray(bins).tolist()
    rows = {}
    for b in set(bins):
        rows[b] = check_cdf_row(latent_cdf[b])
    states = [STATE_INIT] * STATES
    stack = []
    raw_flags = []
    stack_before = [0] * len(residuals)

    def push(word):
        stack.append(word)
        raw_flags.append(False)

    # encode in reverse decode order, raw escape word ahead of the symbol
    for index in range(len(residuals) - 1, -1, -1):
        residual = residuals[index]
        stack_before[index] = len(stack)
        if -RESIDUAL_OFFSET <= residual <= RESIDUAL_OFFSET:
            symbol = residual + RESIDUAL_OFFSET
        else:
            symbol = ESCAPE
            stack.append(residual & WORD_MASK)
            raw_flags.append(True)
        row = rows[bins[index]]
        lane = index & 3
        states[lane] = encode_step(states[lane], row[symbol], row[symbol + 1] - row[symbol], push)

    total = len(stack)
    words = stack[::-1]
    raw = raw_flags[::-1]
    ended = [total - before for before in stack_before]
    appended = False

    # keep at least one word per tile
    if not words:
        words = [0]
        raw = [False]
        appended = True
    return LatentStream(states, words, ended, raw, appended)


def decode_latents(states, words, means, bins, latent_cdf):
    rounded = rounded_mean(means).tolist()
    bins = np.asarray(bins).tolist()
    rows = {}
    for b in set(bins):
        rows[b] = check_cdf_row(latent_cdf[b])
    state = [int(s) & 0xFFFFFFFF for s in states]
    errors = set()
    word_count = len(words)
    position = 0
    latents = [0] * len(bins)

    for index in range(len(bins)):
        row = rows[bins[index]]
        lane = index & 3
        x = state[lane]
        slot = x & (TOTAL - 1)
        symbol = find_symbol(row, slot)
        start = row[symbol]
        x = (row[symbol + 1] - start) * (x >> PRECISION) + slot - start

        # renormalize from the stream
        if x < STATE_LOW:
            if position < word_count:
                word = words[position]
            else:
                word = 0
                errors.add("latent read past end mark")
            position += 1
            x = (x << 16) | word
        state[lane] = x

        # raw word after an escape
        if symbol == ESCAPE:
            if position < word_count:
                word = words[position]
            else:
                word = 0
                errors.add("latent read past end mark")
            position += 1
            residual = signed16(word)
        else:
            residual = symbol - RESIDUAL_OFFSET

        value = residual + rounded[index]
        if value > 127 or value < -128:
            errors.add("latent saturation")
            value = 127 if value > 127 else -128
        latents[index] = value

    if any(s != STATE_INIT for s in state):
        errors.add("latent final state")
    return np.array(latents, dtype=np.int64), errors, position


# weight memory image

class LayerParameters:
    def __init__(self, w1, b1, q1, w2, b2, q2):
        # w1[ky][kx][input][output], w2[ky][kx][k][output] with input 3*(output//16)+k
        self.w1 = np.asarray(w1, dtype=np.int64).reshape(3, 3, HYPER_CHANNELS, LAYER1_CHANNELS)
        self.b1 = np.asarray(b1, dtype=np.int64).reshape(LAYER1_CHANNELS)
        self.q1 = np.asarray(q1, dtype=np.int64).reshape(LAYER1_CHANNELS)
        self.w2 = np.asarray(w2, dtype=np.int64).reshape(3, 3, 3, LAYER2_OUTPUTS)
        self.b2 = np.asarray(b2, dtype=np.int64).reshape(LAYER2_OUTPUTS)
        self.q2 = np.asarray(q2, dtype=np.int64).reshape(LAYER2_OUTPUTS)


def layer2_lane_output(pass_index, lane):
    if lane < 16:
        return 16 * pass_index + lane
    return LATENT_CHANNELS + 16 * pass_index + lane - 16


def put32(image, word, slot, value):
    image[word, 4 * slot:4 * slot + 4] = list((int(value) & 0xFFFFFFFF).to_bytes(4, "little"))


def get32(image, word, slot):
    value = int.from_bytes(bytes(image[word, 4 * slot:4 * slot + 4].tolist()), "little")
    return value - (1 << 32) if value & 0x80000000 else value


def pack_weights(parameters):
    image = np.zeros((WEIGHT_WORDS, 32), dtype=np.uint8)

    # layer 1 weights, dense
    image[:LAYER2_WEIGHT_BASE] = (parameters.w1.reshape(-1) & 0xFF).reshape(LAYER2_WEIGHT_BASE, 32)

    # layer 2 weights, one pass of means and scales per word
    for pass_index in range(PASSES):
        for tap in range(9):
            ky, kx = divmod(tap, 3)
            for k in range(3):
                word = LAYER2_WEIGHT_BASE + 27 * pass_index + 3 * tap + k
                for lane in range(32):
                    output = layer2_lane_output(pass_index, lane)
                    image[word, lane] = parameters.w2[ky, kx, k, output] & 0xFF

    # biases and requantization pairs
    for output in range(LAYER1_CHANNELS):
        put32(image, LAYER1_BIAS_BASE + output // 8, output % 8, parameters.b1[output])
        put32(image, LAYER1_PAIR_BASE + output // 8, output % 8, parameters.q1[output])
    for pass_index in range(PASSES):
        for lane in range(32):
            output = layer2_lane_output(pass_index, lane)
            word = LAYER2_PARAMETER_BASE + 8 * pass_index + lane // 8
            put32(image, word, lane % 8, parameters.b2[output])
            put32(image, word + 4, lane % 8, parameters.q2[output])
    return image


def unpack_weights(image):
    w1 = signed8(image[:LAYER2_WEIGHT_BASE].reshape(-1)).reshape(3, 3, HYPER_CHANNELS, LAYER1_CHANNELS)
    w2 = np.zeros((3, 3, 3, LAYER2_OUTPUTS), dtype=np.int64)
    b1 = np.zeros(LAYER1_CHANNELS, dtype=np.int64)
    q1 = np.zeros(LAYER1_CHANNELS, dtype=np.int64)
    b2 = np.zeros(LAYER2_OUTPUTS, dtype=np.int64)
    q2 = np.zeros(LAYER2_OUTPUTS, dtype=np.int64)
    for pass_index in range(PASSES):
        for tap in range(9):
            ky, kx = divmod(tap, 3)
            for k in range(3):
                word = LAYER2_WEIGHT_BASE + 27 * pass_index + 3 * tap + k
                row = signed8(image[word])
                for lane in range(32):
                    w2[ky, kx, k, layer2_lane_output(pass_index, lane)] = row[lane]
    for output in range(LAYER1_CHANNELS):
        b1[output] = get32(image, LAYER1_BIAS_BASE + output // 8, output % 8)
        q1[output] = get32(image, LAYER1_PAIR_BASE + output // 8, output % 8)
    for pass_index in range(PASSES):
        for lane in range(32):
            output = layer2_lane_output(pass_index, lane)
            word = LAYER2_PARAMETER_BASE + 8 * pass_index + lane // 8
            b2[output] = get32(image, word, lane % 8)
            q2[output] = get32(image, word + 4, lane % 8)
    return LayerParameters(w1, b1, q1, w2, b2, q2)


# hyper-synthesis

def transposed_convolution(values, weights):
    height, width, _ = values.shape
    outputs = weights.shape[3]
    padded = np.zeros((2 * height + 2, 2 * width + 2, outputs), dtype=np.int64)

    # output row 2*iy + ky - 1 sits at padded row 2*iy + ky
    for ky in range(3):
        for kx in range(3):
            padded[ky:ky + 2 * height:2, kx:kx + 2 * width:2] += values @ weights[ky, kx]
    return padded[1:2 * height + 1, 1:2 * width + 1]


def requantize(accumulator, pairs):
    pairs = np.asarray(pairs, dtype=np.int64) & 0xFFFFFFFF
    multiplier = pairs & 0xFFFF
    shift = (pairs >> 16) & 0x1F
    product = accumulator * multiplier
    rounding = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    return (product + rounding) >> shift


def dense_layer2(w2):
    dense = np.zeros((3, 3, LAYER1_CHANNELS, LAYER2_OUTPUTS), dtype=np.int64)
    for output in range(LAYER2_OUTPUTS):
        group = output // 16
        dense[:, :, 3 * group:3 * group + 3, output] = w2[:, :, :, output]
    return dense


def layer1(parameters, z):
    accumulator = wrap32(transposed_convolution(np.asarray(z, dtype=np.int64), parameters.w1) + parameters.b1)
    return np.clip(requantize(accumulator, parameters.q1), 0, 127)


def hyper_synthesis(parameters, z):
    hidden = layer1(parameters, z)
    accumulator = wrap32(transposed_convolution(hidden, dense_layer2(parameters.w2)) + parameters.b2)
    result = requantize(accumulator, parameters.q2)
    means = np.clip(result[:, :, :LATENT_CHANNELS], -128, 127)
    scales = np.clip(result[:, :, LATENT_CHANNELS:], 0, 255)
    return means, scales


def scale_bins(scales, thresholds):
    thresholds = np.asarray(thresholds, dtype=np.int64).reshape(THRESHOLD_COUNT)
    return (np.asarray(scales, dtype=np.int64)[..., None] >= thresholds).sum(axis=-1)


def decode_order(maps):
    # (4Hz, 4Wz, 128) in latent rows and columns to decode order bank, q, channel
    rows, columns, channels = maps.shape
    hz, wz = rows // 4, columns // 4
    return maps.reshape(hz, 4, wz, 4, channels).transpose(0, 2, 1, 3, 4).reshape(-1)


def raster_order(values, hz, wz):
    values = np.asarray(values).reshape(hz, wz, 4, 4, LATENT_CHANNELS)
    return values.transpose(0, 2, 1, 3, 4).reshape(4 * hz, 4 * wz, LATENT_CHANNELS)


# configuration memories

class Configuration:
    def __init__(self):
        self.weights = np.zeros((WEIGHT_WORDS, 32), dtype=np.uint8)
        self.latent_cdf = np.zeros((BINS, LATENT_SYMBOLS), dtype=np.int64)
        self.hyper_cdf = np.zeros((HYPER_CHANNELS, HYPER_SYMBOLS), dtype=np.int64)
        self.thresholds = np.zeros(THRESHOLD_COUNT, dtype=np.int64)
        self._layers = None

    def copy(self):
        other = Configuration()
        other.weights = self.weights.copy()
        other.latent_cdf = self.latent_cdf.copy()
        other.hyper_cdf = self.hyper_cdf.copy()
        other.thresholds = self.thresholds.copy()
        return other

    def layers(self):
        if self._layers is None:
            self._layers = unpack_weights(self.weights)
        return self._layers

    def set_layers(self, parameters):
        self.weights = pack_weights(parameters)
        self._layers = None

    def copy_weight_words(self, image, addresses):
        for address in addresses:
            self.weights[address] = image[address]
        self._layers = None

    # memory words as the packets carry them
    def weight_word(self, address):
        return int.from_bytes(bytes(self.weights[address].tolist()), "little")

    def write_weight_word(self, address, value):
        self.weights[address] = list(value.to_bytes(32, "little"))
        self._layers = None

    def latent_cdf_word(self, row):
        return sum(int(entry) << (12 * k) for k, entry in enumerate(self.latent_cdf[row]))

    def write_latent_cdf_word(self, row, value):
        self.latent_cdf[row] = [(value >> (12 * k)) & 0xFFF for k in range(LATENT_SYMBOLS)]

    def hyper_cdf_word(self, address):
        channel, half = divmod(address, 2)
        entries = self.hyper_cdf[channel, 16 * half:16 * half + 16]
        return sum(int(entry) << (16 * k) for k, entry in enumerate(entries))

    def write_hyper_cdf_word(self, address, value):
        channel, half = divmod(address, 2)
        self.hyper_cdf[channel, 16 * half:16 * half + 16] = [(value >> (16 * k)) & 0xFFFF for k in range(16)]

    def thresholds_word(self):
        return sum(int(t) << (8 * k) for k, t in enumerate(self.thresholds))

    def write_thresholds_word(self, value):
        self.thresholds = np.array([(value >> (8 * k)) & 0xFF for k in range(THRESHOLD_COUNT)], dtype=np.int64)


# tile encoding

class TileParameters:
    def __init__(self, configuration, hz, wz, z):
        self.hz = hz
        self.wz = wz
        self.z = np.asarray(z, dtype=np.int64).reshape(hz, wz, HYPER_CHANNELS)
        means, scales = hyper_synthesis(configuration.layers(), self.z)
        self.mean_map = means
        self.scale_map = scales
        self.means = decode_order(means)
        self.scales = decode_order(scales)
        self.bins = scale_bins(self.scales, configuration.thresholds)
        self.rounded = rounded_mean(self.means)


EncodedTile = namedtuple("EncodedTile", "hz wz z latents hyper latent")


def encode_tile(configuration, hz, wz, z, latents):
    if not (1 <= hz <= 4 and 1 <= wz <= 8):
        raise ValueError("geometry out of range")
    parameters = TileParameters(configuration, hz, wz, z)
    latents = np.asarray(latents, dtype=np.int64).reshape(-1)
    if latents.size != hz * wz * LATENTS_PER_BANK:
        raise ValueError("latent count does not match the geometry")
    hyper = encode_hyper(parameters.z, configuration.hyper_cdf)
    latent = encode_latents(latents, parameters.means, parameters.bins, configuration.latent_cdf)
    return EncodedTile(hz, wz, parameters.z, latents, hyper, latent)


def parameter_map_words(parameters, bank):
    # the 128 words of one bank, indexed 8 * q + g, entry c % 16 holding {scale, mean}
    start = bank * LATENTS_PER_BANK
    means = parameters.means[start:start + LATENTS_PER_BANK] & 0xFF
    scales = parameters.scales[start:start + LATENTS_PER_BANK] & 0xFF
    entries = (scales << 8 | means).reshape(16, 8, 16).tolist()
    return [sum(entry << (16 * k) for k, entry in enumerate(entries[q][g])) for q in range(16) for g in range(8)]


def hyper_tile_words(z):
    # one word per position in raster order, channel c at bits 8c+7:8c
    flat = (np.asarray(z, dtype=np.int64) & 0xFF).reshape(-1, HYPER_CHANNELS).tolist()
    return [sum(value << (8 * c) for c, value in enumerate(position)) for position in flat]


def latent_beats(latents):
    data = (np.asarray(latents, dtype=np.int64) & 0xFF).astype(np.uint8)
    return np.frombuffer(data.tobytes(), dtype="<u8").tolist()


# stream decoder

class TileRecord:
    def __init__(self, number, hz, wz, configuration):
        self.number = number
        self.hz = hz
        self.wz = wz
        self.configuration = configuration
        self.hyper_words = []
        self.hyper_ended = False
        self.states = None
        self.latent_words = []
        self.latent_ended = False
        self.errors = set()
        self.latents = None
        self.first_output = None
        self.words_read = 0
        self.first_latent_packet = None
        self.last_latent_packet = None


class Decoder:
    def __init__(self, configuration=None):
        self.configuration = configuration.copy() if configuration is not None else Configuration()
        self.geometry = DEFAULT_GEOMETRY
        self.stat_err = False
        self.output = []
        self.tiles = []
        self.events = []
        self.hyper_tile = None
        self.waiting = []
        self.latent_tile = None
        self.packet_number = -1
        self.held = []
        self.log = []

    def error(self, reason, source="packet", tile=None):
        self.stat_err = True
        self.events.append(reason)
        self.log.append((self.packet_number, source, tile))

    def in_flight(self):
        return self.hyper_tile is not None or self.waiting or self.latent_tile is not None

    def run(self, beats):
        packet = []
        for beat in beats:
            packet.append(Beat(int(beat[0]), bool(beat[1])))
            if packet[-1].last:
                self.packet(packet)
                packet = []
        if packet:
            raise UnspecifiedInput("stream ends inside a packet")

    def packet(self, beats):
        self.packet_number += 1
        header = beats[0].data
        payload = [beat.data for beat in beats[1:]]
        kind = header & 0xFF
        handlers = {
            WEIGHTS: self.weights_packet,
            LATENT_CDF: self.latent_cdf_packet,
            HYPER_CDF: self.hyper_cdf_packet,
            THRESHOLDS: self.thresholds_packet,
            GEOMETRY: self.geometry_packet,
            ERROR_CLEAR: self.error_clear_packet,
            HYPER_PAYLOAD: self.hyper_packet,
            LATENT_PAYLOAD: self.latent_packet,
        }
        if kind not in handlers:
            self.error("unknown packet type 0x%02x" % kind)
            return
        handlers[kind](header, payload)

    # configuration packets
    def held_configuration(self):
        # the parser holds configuration until no tile is in flight, which the host rules make a drain
        if self.in_flight():
            raise UnspecifiedInput("configuration packet while a tile is in flight")
        self.held.append(self.packet_number)
        self.configuration = self.configuration.copy()

    def memory_packet(self, header, payload, first, size, beats_per_word, write, name):
        self.held_configuration()
        complete, partial = divmod(len(payload), beats_per_word)
        if partial or complete == 0:
            self.error("%s packet truncated" % name)
        for index in range(complete):
            address = first + index
            if address >= size:
                self.error("%s packet past end of memory" % name)
                break
            value = 0
            for beat in range(beats_per_word):
                value |= payload[index * beats_per_word + beat] << (64 * beat)
            write(address, value)

    def weights_packet(self, header, payload):
        self.memory_packet(header, payload, (header >> 16) & 0x3FF, WEIGHT_WORDS, BEATS_PER_WEIGHT_WORD,
                           lambda a, v: self.configuration.write_weight_word(a, v), "weights")

    def latent_cdf_packet(self, header, payload):
        self.memory_packet(header, payload, (header >> 16) & 0x3F, BINS, BEATS_PER_CDF_ROW,
                           lambda a, v: self.configuration.write_latent_cdf_word(a, v), "latent CDF")

    def hyper_cdf_packet(self, header, payload):
        self.memory_packet(header, payload, (header >> 16) & 0x3F, HYPER_CDF_WORDS, BEATS_PER_HYPER_CDF_WORD,
                           lambda a, v: self.configuration.write_hyper_cdf_word(a, v), "hyper CDF")

    def thresholds_packet(self, header, payload):
        self.held_configuration()
        if len(payload) < THRESHOLD_BEATS:
            self.error("thresholds packet truncated")
            return
        if len(payload) > THRESHOLD_BEATS:
            self.error("thresholds packet long")
        value = 0
        for beat in range(THRESHOLD_BEATS):
            value |= payload[beat] << (64 * beat)
        self.configuration.write_thresholds_word(value)

    def error_clear_packet(self, header, payload):
        if self.in_flight():
            raise UnspecifiedInput("error clear while a tile is in flight")
        self.held.append(self.packet_number)
        self.stat_err = False
        self.events.append("error clear")
        self.log.append((self.packet_number, "clear", None))
        if payload:
            self.error("error clear packet long")

    def geometry_packet(self, header, payload):
        hz = (header >> 16) & 0x7
        wz = (header >> 24) & 0xF
        if payload:
            self.error("geometry packet long")
        if 1 <= hz <= 4 and 1 <= wz <= 8:
            self.geometry = (hz, wz)
        else:
            self.error("geometry %d x %d out of range" % (hz, wz))

    # payload packets
    def payload_words(self, payload, count, name):
        needed = (count + 3) // 4
        if len(payload) > needed:
            self.error("%s packet long" % name)
        words = []
        for beat in payload[:needed]:
            words.extend((beat >> (16 * k)) & WORD_MASK for k in range(4))
        if len(payload) < needed:
            self.error("%s packet truncated" % name)
            return words
        return words[:count]

    def hyper_packet(self, header, payload):
        count = (header >> 16) & 0x3F
        if not 1 <= count <= MAX_HYPER_WORDS:
            raise UnspecifiedInput("hyper payload word count %d" % count)
        if header & FIRST_FLAG:
            if self.hyper_tile is not None:
                raise UnspecifiedInput("hyper payload of a new tile before the end mark of the last")
            hz, wz = self.geometry
            self.hyper_tile = TileRecord(len(self.tiles), hz, wz, self.configuration)
            self.tiles.append(self.hyper_tile)
        elif self.hyper_tile is None:
            # the factorized decoder drops words that belong to no tile
            self.payload_words(payload, count, "hyper payload")
            self.error("hyper payload without a first packet")
            return
        tile = self.hyper_tile
        tile.hyper_words.extend(self.payload_words(payload, count, "hyper payload"))
        if header & LAST_FLAG:
            tile.hyper_ended = True
            self.waiting.append(tile)
            self.hyper_tile = None

    def latent_packet(self, header, payload):
        count = (header >> 16) & 0xFFFF
        cut = False
        if count == 0:
            raise UnspecifiedInput("latent payload word count 0")
        if header & FIRST_FLAG:
            if self.latent_tile is not None:
                raise UnspecifiedInput("latent payload of a new tile before the end mark of the last")
            if not self.waiting:
                raise UnspecifiedInput("latent payload ahead of the tile's hyper-latent end mark")
            self.latent_tile = self.waiting.pop(0)
            self.latent_tile.first_latent_packet = self.packet_number
            cut = len(payload) < 2
            if cut:
                # the missing initial states are zero, and a packet with bit 9 leaves one zero word as end mark
                self.error("first latent packet cut inside its initial states", "states", self.latent_tile.number)
                if header & LAST_FLAG:
                    self.latent_tile.latent_words.append(0)
                payload = payload + [0] * (2 - len(payload))
            beat1, beat2 = payload[0], payload[1]
            self.latent_tile.states = [beat1 & 0xFFFFFFFF, beat1 >> 32, beat2 & 0xFFFFFFFF, beat2 >> 32]
            payload = [] if cut else payload[2:]
        elif self.latent_tile is None:
            raise UnspecifiedInput("latent payload without a first packet")
        tile = self.latent_tile
        if not cut:
            tile.latent_words.extend(self.payload_words(payload, count, "latent payload"))
        if header & LAST_FLAG:
            tile.latent_ended = True
            tile.last_latent_packet = self.packet_number
            self.latent_tile = None
            self.finish_tile(tile)

    def finish_tile(self, tile):
        configuration = tile.configuration
        z, hyper_errors = decode_hyper(tile.hyper_words, configuration.hyper_cdf, tile.hz, tile.wz)
        parameters = TileParameters(configuration, tile.hz, tile.wz, z)
        latents, latent_errors, words_read = decode_latents(
            tile.states, tile.latent_words, parameters.means, parameters.bins, configuration.latent_cdf)
        tile.z = z
        tile.parameters = parameters
        tile.latents = latents
        tile.words_read = words_read
        tile.errors = hyper_errors | latent_errors
        for reason in sorted(tile.errors):
            source = "hyper" if reason.startswith("hyper") else "latent"
            self.error("tile %d: %s" % (tile.number, reason), source, tile.number)
        tile.first_output = len(self.output)
        beats = latent_beats(latents)
        for index, data in enumerate(beats):
            self.output.append(Beat(data, index == len(beats) - 1))

    def tile_end_errors(self):
        # stat_err at each tile's last beat where the stream fixes it, else None
        expected = []
        for tile in self.tiles:
            first = tile.first_latent_packet
            last = tile.last_latent_packet
            next_held = min([p for p in self.held if p > last], default=self.packet_number + 1)

            # errors since the clear applied ahead of the tile
            start = 0
            for index, (packet, source, _) in enumerate(self.log):
                if source == "clear" and packet < first:
                    start = index + 1
            entries = self.log[start:]

            # Parser errors ahead of the first latent packet and decoder errors of this and earlier tiles
            # come before the tile's first beat. Anything else up to the next held packet may or may not.
            certain = any((source == "packet" and packet < first) or
                          (source in ("hyper", "latent", "states") and number <= tile.number)
                          for packet, source, number in entries if source != "clear")
            possible = [(source, number) for packet, source, number in entries
                        if source != "clear" and packet < next_held]

            # The parser takes a first latent packet cut inside its states only once the latent decoder has
            # started the tile two before it, and the latent decoder reports a tile's errors later still.
            early = [(source, number) for source, number in possible
                     if source not in ("states", "latent") or number < tile.number + STATES_ERROR_TILES]
            if certain:
                expected.append(1)
            elif early:
                expected.append(None)
            elif ("states", tile.number + STATES_ERROR_TILES) in possible:
                expected.append(LOW_UNTIL_LAST_BEATS)
            else:
                expected.append(0)
        return expected


def decode_stream(beats, configuration=None):
    decoder = Decoder(configuration)
    decoder.run(beats)
    if decoder.in_flight():
        raise UnspecifiedInput("stream ends with a tile in flight")
    return decoder.output, decoder.stat_err
