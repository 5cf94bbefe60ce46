# Moissanite-HPD packet builder

import bisect

import numpy as np

from hpd_model import (
    BEATS_PER_CDF_ROW, BEATS_PER_HYPER_CDF_WORD, BEATS_PER_WEIGHT_WORD, BINS, ERROR_CLEAR, FIRST_FLAG,
    GEOMETRY, HYPER_CDF, HYPER_CDF_WORDS, HYPER_PAYLOAD, LAST_FLAG, LATENT_CDF, LATENT_PAYLOAD,
    MAX_HYPER_WORDS, MAX_LATENT_WORDS, THRESHOLD_BEATS, THRESHOLDS, WEIGHT_WORDS_USED, WEIGHTS, Beat, encode_tile)


def packet(header, payload=()):
    beats = [header] + list(payload)
    return [Beat(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def split_beats(value, count):
    return [(value >> (64 * k)) & 0xFFFFFFFFFFFFFFFF for k in range(count)]


def words_to_beats(words):
    beats = []
    for start in range(0, len(words), 4):
        beat = 0
        for k, word in enumerate(words[start:start + 4]):
            beat |= (word & 0xFFFF) << (16 * k)
        beats.append(beat)
    return beats


# configuration packets

def weights_packet(configuration, first, count):
    payload = []
    for address in range(first, first + count):
        payload += split_beats(configuration.weight_word(address), BEATS_PER_WEIGHT_WORD)
    return packet(WEIGHTS | first << 16, payload)


def latent_cdf_packet(configuration, first, count):
    payload = []
    for row in range(first, first + count):
        payload += split_beats(configuration.latent_cdf_word(row), BEATS_PER_CDF_ROW)
    return packet(LATENT_CDF | first << 16, payload)


def hyper_cdf_packet(configuration, first, count):
    payload = []
    for address in range(first, first + count):
        payload += split_beats(configuration.hyper_cdf_word(address), BEATS_PER_HYPER_CDF_WORD)
    return packet(HYPER_CDF | first << 16, payload)


def thresholds_packet(configuration):
    return packet(THRESHOLDS, split_beats(configuration.thresholds_word(), THRESHOLD_BEATS))


def geometry_packet(hz, wz):
    return packet(GEOMETRY | hz << 16 | wz << 24)


def error_clear_packet():
    return packet(ERROR_CLEAR)


def configuration_packets(configuration):
    # split the weights where the memory map changes section
    return [
        weights_packet(configuration, 0, 432),
        weights_packet(configuration, 432, 216),
        weights_packet(configuration, 648, WEIGHT_WORDS_USED - 648),
        latent_cdf_packet(configuration, 0, BINS),
        hyper_cdf_packet(configuration, 0, HYPER_CDF_WORDS),
        thresholds_packet(configuration),
    ]


# payload packets

def payload_header(kind, count, first, last):
    return kind | count << 16 | (FIRST_FLAG if first else 0) | (LAST_FLAG if last else 0)


def split_sizes(total, rng, low, high):
    sizes = []
    while total > 0:
        size = min(total, int(rng.integers(low, high + 1)))
        sizes.append(size)
        total -= size
    return sizes


class PayloadPacket:
    def __init__(self, beats, word_start, word_end):
        self.beats = beats
        self.word_start = word_start
        self.word_end = word_end


def hyper_packets(words, rng, low=16, high=MAX_HYPER_WORDS):
    packets = []
    sizes = split_sizes(len(words), rng, low, min(high, MAX_HYPER_WORDS))
    start = 0
    for index, size in enumerate(sizes):
        header = payload_header(HYPER_PAYLOAD, size, index == 0, index == len(sizes) - 1)
        beats = packet(header, words_to_beats(words[start:start + size]))
        packets.append(PayloadPacket(beats, start, start + size))
        start += size
    return packets


def latent_packets(states, words, sizes):
    packets = []
    start = 0
    for index, size in enumerate(sizes):
        header = payload_header(LATENT_PAYLOAD, size, index == 0, index == len(sizes) - 1)
        payload = []
        if index == 0:
            payload = [states[0] | states[1] << 32, states[2] | states[3] << 32]
        beats = packet(header, payload + words_to_beats(words[start:start + size]))
        packets.append(PayloadPacket(beats, start, start + size))
        start += size
    return packets


def latent_sizes(total, rng, low_beats, high_beats):
    return split_sizes(total, rng, 4 * low_beats, min(4 * high_beats, MAX_LATENT_WORDS))


# tile order

def hyper_symbols_completed(packets, needed):
    # hyper symbols whose decoding completes with each packet's words
    counts = []
    done = 0
    for item in packets:
        total = bisect.bisect_right(needed, item.word_end)
        counts.append(total - done)
        done = total
    return counts


def interleaved_sizes(ended, total, counts, rng, low_beats, high_beats):
    # Latent packet sizes for a tile that carries the next tile's hyper packets, and for each hyper
    # packet the number of latent packets sent ahead of it. Hyper packets 0 and 1 follow the first
    # latent packet. Packet j+2 follows the first latent word at which the words sent since packet j+1
    # complete 4 * n_j latents, the least that the spacing rule allows. All of them must come before
    # the middle of the tile.
    half = len(ended) // 2
    high = min(4 * high_beats, MAX_LATENT_WORDS)
    sizes = [4 * int(rng.integers(low_beats, 2 * low_beats + 1))]
    position = sizes[0]
    places = []
    mark = 0
    for j in range(len(counts)):
        if j >= 2:
            target = mark + 4 * counts[j - 2]
            if target > len(ended):
                return None
            if target > 0 and ended[target - 1] > position:
                sizes += split_sizes(ended[target - 1] - position, rng, 4 * low_beats, high)
                position = ended[target - 1]
        places.append(len(sizes))
        mark = bisect.bisect_right(ended, position)
    if position >= total or sizes[0] > MAX_LATENT_WORDS or mark > half:
        return None
    return sizes + latent_sizes(total - position, rng, low_beats, high_beats), places


class StreamBuilder:
    def __init__(self, rng):
        self.rng = rng
        self.packets = []
        self.pending = None
        self.geometry = None
        self.tiles = []
        self.boundaries = []

    def beat_count(self):
        return sum(len(item) for item in self.packets)

    def latent_packets(self, tile, sizes, damage):
        latent = latent_packets(tile.latent.states, tile.latent.words, sizes)
        if damage is not None:
            damage(latent)
        return latent

    def flush(self):
        if self.pending is not None:
            tile, (low, high), damage = self.pending
            sizes = latent_sizes(len(tile.latent.words), self.rng, low, high)
            self.packets.extend(item.beats for item in self.latent_packets(tile, sizes, damage))
            self.pending = None

    def mark(self):
        self.flush()
        return self.beat_count()

    def add_packet(self, beats):
        self.flush()
        self.packets.append(beats)

    def add_packets(self, packets):
        for beats in packets:
            self.add_packet(beats)

    def add_tile(self, tile, latent_beats=(64, 512), hyper_words=(16, 32), force_geometry=False,
                 interleaved=True, damage=None):
        hyper = hyper_packets(tile.hyper.words, self.rng, *hyper_words)
        head = []
        if force_geometry or self.geometry != (tile.hz, tile.wz):
            head.append(geometry_packet(tile.hz, tile.wz))
            self.geometry = (tile.hz, tile.wz)

        placement = None
        if self.pending is not None and interleaved:
            previous, (low, high), previous_damage = self.pending
            counts = hyper_symbols_completed(hyper, tile.hyper.needed)
            stream = previous.latent
            placement = interleaved_sizes(stream.ended, len(stream.words), counts, self.rng, low, high)

        # hyper packets among the latent packets of the previous tile
        if placement is not None:
            sizes, places = placement
            latent = self.latent_packets(previous, sizes, previous_damage)
            for index, item in enumerate(latent):
                self.packets.append(item.beats)
                if index == 0:
                    self.packets.extend(head)
                for following, place in zip(hyper, places):
                    if place == index + 1:
                        self.packets.append(following.beats)
            self.pending = None
            self.boundaries.append("interleaved")
        else:
            self.flush()
            self.packets.extend(head)
            self.packets.extend(item.beats for item in hyper)
            self.boundaries.append("sequential")
        self.pending = (tile, latent_beats, damage)
        self.tiles.append(tile)

    def beats(self):
        self.flush()
        return [beat for item in self.packets for beat in item]


HELD_TYPES = (WEIGHTS, LATENT_CDF, HYPER_CDF, THRESHOLDS, ERROR_CLEAR)


def check_tile_order(beats, tiles):
    # re-derive the interleaving rules from a finished stream, for the self-test
    problems = []
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            packets.append(current)
            current = []
    hyper_index = -1
    latent_index = -1
    latent_open = False
    latent_words = 0
    hyper_words = 0
    events = []
    for beats_of_packet in packets:
        header = beats_of_packet[0].data
        kind = header & 0xFF
        if kind == HYPER_PAYLOAD:
            count = (header >> 16) & 0x3F
            if header & FIRST_FLAG:
                hyper_index += 1
                hyper_words = 0
            if len(beats_of_packet) > 9:
                problems.append("hyper packet longer than 8 beats")
            hyper_words += count
            events.append(("hyper", hyper_index, hyper_words, latent_index if latent_open else None, latent_words))
        elif kind == LATENT_PAYLOAD:
            count = (header >> 16) & 0xFFFF
            if header & FIRST_FLAG:
                latent_index += 1
                latent_words = 0
                latent_open = True
            if header & LAST_FLAG:
                latent_open = False
            latent_words += count
            events.append(("latent", latent_index, latent_words, None, None))
        elif kind in HELD_TYPES and (hyper_index > latent_index or latent_open):
            problems.append("configuration packet while a tile is in flight")

    # hyper packets of tile t+1 against the latents of tile t
    for t in range(1, len(tiles)):
        own = [e for e in events if e[0] == "hyper" and e[1] == t]
        if not own or own[0][3] != t - 1:
            continue
        previous = tiles[t - 1]
        ended = previous.latent.ended
        needed = tiles[t].hyper.needed
        half = len(ended) // 2
        completed = [bisect.bisect_right(ended, e[4]) for e in own]
        done = 0
        counts = []
        for e in own:
            total = bisect.bisect_right(needed, e[2])
            counts.append(total - done)
            done = total
        if completed[-1] > half:
            problems.append("tile %d hyper packets past the first half of tile %d" % (t, t - 1))
        for j in range(len(own) - 2):
            if completed[j + 2] - completed[j + 1] < 4 * counts[j]:
                problems.append("tile %d hyper packet %d spacing" % (t, j))
    return problems


# stream damage

def truncate_last_packet(keep_beats):
    def damage(latent):
        last = latent[-1]
        beats = last.beats[:keep_beats]
        last.beats = [Beat(beat.data, index == len(beats) - 1) for index, beat in enumerate(beats)]
    return damage


def flip_bit(packet_index, beat_index, bit):
    def damage(latent):
        item = latent[packet_index]
        beats = list(item.beats)
        beats[beat_index] = Beat(beats[beat_index].data ^ (1 << bit), beats[beat_index].last)
        item.beats = beats
    return damage


# whole streams

def encode_stream(configuration, tiles, seed=0, latent_beats=(64, 512)):
    # tiles holds (hz, wz, z, latents) with z as (hz, wz, 32) and latents in decode order
    builder = StreamBuilder(np.random.default_rng(seed))
    builder.add_packets(configuration_packets(configuration))
    for index, (hz, wz, z, latents) in enumerate(tiles):
        tile = encode_tile(configuration, hz, wz, z, latents)
        builder.add_tile(tile, latent_beats=latent_beats, force_geometry=(index == 0))
    return builder.beats()


def read_hex(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                beats.append(Beat(int(line[1:], 16), line[0] == "1"))
    return beats
