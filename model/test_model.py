#!/usr/bin/env python3
# Moissanite-HPD model self-test

import os
import sys
import traceback

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import hpd_model as model  # noqa: E402
import packets  # noqa: E402

SETUP = gen_cases.Setup(7)


def direct_transposed_convolution(values, weights):
    # the formula of the specification, one output at a time
    height, width, inputs = values.shape
    outputs = weights.shape[3]
    result = np.zeros((2 * height, 2 * width, outputs), dtype=np.int64)
    for y in range(2 * height):
        for x in range(2 * width):
            for ky in range(3):
                for kx in range(3):
                    if (y + 1 - ky) % 2 or (x + 1 - kx) % 2:
                        continue
                    iy, ix = (y + 1 - ky) // 2, (x + 1 - kx) // 2
                    if 0 <= iy < height and 0 <= ix < width:
                        result[y, x] += values[iy, ix] @ weights[ky, kx]
    return result


def check_hyper_round_trip():
    rng = np.random.default_rng(1)
    for hz, wz in [(1, 1), (2, 3), (4, 8)]:
        z = gen_cases.draw_hyper(rng, SETUP.configuration.hyper_cdf, hz, wz)
        stream = model.encode_hyper(z, SETUP.configuration.hyper_cdf)
        decoded, errors = model.decode_hyper(stream.words, SETUP.configuration.hyper_cdf, hz, wz)
        assert not errors, errors
        assert np.array_equal(decoded, z)


def check_latent_round_trip():
    for hz, wz in [(1, 1), (3, 5)]:
        tile = SETUP.tile(hz, wz)
        parameters = model.TileParameters(SETUP.configuration, hz, wz, tile.z)
        latents, errors, read = model.decode_latents(tile.latent.states, tile.latent.words, parameters.means,
                                                     parameters.bins, SETUP.configuration.latent_cdf)
        assert not errors, errors
        assert read == len(tile.latent.words)
        assert np.array_equal(latents, tile.latents)


def check_escape_on_last_step():
    count = model.LATENTS_PER_BANK
    escapes = [(count - 4 + k, None) for k in range(4)] + [(count - 1, 127), (count - 2, -128)]
    tile = SETUP.tile(1, 1, escapes=escapes)
    residuals = tile.latents - model.rounded_mean(model.TileParameters(SETUP.configuration, 1, 1, tile.z).means)
    assert all(abs(r) > model.RESIDUAL_OFFSET for r in residuals[-4:])

    # the last step of a state reads no renormalization word, so the stream ends in four raw words
    assert tile.latent.raw[-4:] == [True] * 4
    assert [model.signed16(w) for w in tile.latent.words[-4:]] == residuals[-4:].tolist()
    decoded, stream_error = model.decode_stream(stream_of([tile]))
    assert not stream_error
    assert np.array_equal(latents_of(decoded), tile.latents)


def check_flipped_bit():
    tile = SETUP.tile(1, 2)
    parameters = model.TileParameters(SETUP.configuration, 1, 2, tile.z)
    candidates = [w for w, raw in enumerate(tile.latent.raw) if not raw]
    for word in candidates[::max(1, len(candidates) // 8)]:
        words = list(tile.latent.words)
        words[word] ^= 1 << 9
        _, errors, _ = model.decode_latents(tile.latent.states, words, parameters.means, parameters.bins,
                                            SETUP.configuration.latent_cdf)
        assert "latent final state" in errors, (word, errors)
    for word in range(0, len(tile.hyper.words), 7):
        words = list(tile.hyper.words)
        words[word] ^= 1 << 3
        _, errors = model.decode_hyper(words, SETUP.configuration.hyper_cdf, 1, 2)
        assert "hyper final state" in errors, (word, errors)


def check_empty_stream():
    configuration = SETUP.configuration.copy()
    configuration.latent_cdf[:] = configuration.latent_cdf[0]
    means = np.zeros(model.LATENTS_PER_BANK, dtype=np.int64)
    bins = np.zeros(model.LATENTS_PER_BANK, dtype=np.int64)
    stream = model.encode_latents(means, means, bins, configuration.latent_cdf)
    assert stream.appended and stream.words == [0]
    latents, errors, read = model.decode_latents(stream.states, stream.words, means, bins, configuration.latent_cdf)
    assert not errors and read == 0 and not latents.any()


def check_hyper_synthesis():
    rng = np.random.default_rng(2)
    layers = SETUP.configuration.layers()
    z = gen_cases.draw_hyper(rng, SETUP.configuration.hyper_cdf, 2, 3)
    assert np.array_equal(model.transposed_convolution(z, layers.w1), direct_transposed_convolution(z, layers.w1))
    hidden = model.layer1(layers, z)
    dense = model.dense_layer2(layers.w2)
    assert np.array_equal(model.transposed_convolution(hidden, dense), direct_transposed_convolution(hidden, dense))

    # grouping: output 16g+j reads only inputs 3g..3g+2
    for output in [0, 17, 127, 128, 200, 255]:
        group = output // 16
        used = np.nonzero(dense[:, :, :, output].any(axis=(0, 1)))[0]
        assert set(used.tolist()) <= {3 * group, 3 * group + 1, 3 * group + 2}

    # realistic ranges
    means, scales = model.hyper_synthesis(layers, z)
    assert 0.01 < (hidden == 0).mean() < 0.3
    assert means.min() < -30 and means.max() > 30
    assert len(np.unique(model.scale_bins(scales, SETUP.configuration.thresholds))) > 40


def check_weight_image():
    layers = SETUP.configuration.layers()
    image = model.pack_weights(layers)
    again = model.unpack_weights(image)
    for name in ["w1", "b1", "q1", "w2", "b2", "q2"]:
        assert np.array_equal(getattr(layers, name), getattr(again, name)), name

    # spot checks of the memory map
    n = ((3 * 2 + 1) * 32 + 5) * 48 + 40
    assert model.signed8(image[n // 32, n % 32]) == layers.w1[2, 1, 5, 40]
    assert model.signed8(image[432 + 27 * 3 + 3 * 4 + 2, 20]) == layers.w2[1, 1, 2, 128 + 48 + 4]
    assert model.get32(image, 648 + 5, 3) == layers.b1[43]
    assert model.get32(image, 664 + 8 * 7 + 3, 7) == layers.q2[128 + 112 + 15]


def check_arithmetic():
    assert model.requantize(np.array([-5]), [1 | 1 << 16])[0] == -2
    assert model.requantize(np.array([5]), [1 | 1 << 16])[0] == 3
    assert model.requantize(np.array([-6]), [3 | 2 << 16])[0] == -4
    assert model.requantize(np.array([7]), [3 | 0 << 16 | 0x7FF << 21])[0] == 21
    assert model.rounded_mean([-3, -2, 2, 5, -128, 127]).tolist() == [-1, 0, 1, 1, -32, 32]
    assert model.wrap32([2 ** 31, -2 ** 31 - 1]).tolist() == [-2 ** 31, 2 ** 31 - 1]

    # the bin is a count, so the order of the thresholds does not matter
    thresholds = SETUP.configuration.thresholds
    codes = np.arange(256)
    shuffled = np.random.default_rng(3).permutation(thresholds)
    assert np.array_equal(model.scale_bins(codes, thresholds), model.scale_bins(codes, shuffled))
    assert model.scale_bins([0], np.zeros(63))[0] == 63
    assert model.scale_bins([254], np.full(63, 255))[0] == 0


def stream_of(tiles, latent_beats=(16, 64), hyper_words=(16, 32)):
    builder = packets.StreamBuilder(np.random.default_rng(4))
    builder.add_packets(packets.configuration_packets(SETUP.configuration))
    for index, tile in enumerate(tiles):
        builder.add_tile(tile, latent_beats=latent_beats, hyper_words=hyper_words, force_geometry=(index == 0))
    return builder.beats()


def latents_of(output):
    data = np.array([beat.data for beat in output], dtype="<u8").tobytes()
    return model.signed8(np.frombuffer(data, dtype=np.uint8))


def check_packet_stream():
    tiles = [SETUP.tile(2, 2), SETUP.tile(1, 3), SETUP.tile(1, 1)]
    beats = stream_of(tiles)
    assert not packets.check_tile_order(beats, tiles)
    output, stat_err = model.decode_stream(beats)
    assert not stat_err
    assert np.array_equal(latents_of(output), np.concatenate([tile.latents for tile in tiles]))
    assert [index for index, beat in enumerate(output) if beat.last] == [1023, 1791, 2047]

    # payload packet sizes and flags
    for start, beat in enumerate(beats):
        if start and not beats[start - 1].last:
            continue
        kind = beat.data & 0xFF
        if kind == model.HYPER_PAYLOAD:
            end = next(k for k in range(start, len(beats)) if beats[k].last)
            count = (beat.data >> 16) & 0x3F
            assert 1 <= count <= 32 and end - start == (count + 3) // 4
        if kind == model.LATENT_PAYLOAD:
            end = next(k for k in range(start, len(beats)) if beats[k].last)
            count = (beat.data >> 16) & 0xFFFF
            states = 2 if beat.data & model.FIRST_FLAG else 0
            assert end - start == states + (count + 3) // 4


def check_order_rules_fail():
    tiles = [SETUP.tile(2, 2), SETUP.tile(1, 3)]
    beats = stream_of(tiles, hyper_words=(4, 8))
    assert not packets.check_tile_order(beats, tiles)
    first = [k for k, beat in enumerate(beats) if (k == 0 or beats[k - 1].last)]
    packet_list = [beats[a:b] for a, b in zip(first, first[1:] + [len(beats)])]
    hyper = [p for p in packet_list if (p[0].data & 0xFF) == model.HYPER_PAYLOAD]
    second_tile_hyper = [p for p in hyper if p[0].data & model.FIRST_FLAG][1]
    index = packet_list.index(second_tile_hyper)

    # move the second tile's hyper packets ahead of tile 0's last latent packet
    moving = [p for p in packet_list[index:] if (p[0].data & 0xFF) == model.HYPER_PAYLOAD]
    rest = [p for p in packet_list if not any(p is m for m in moving)]
    last_latent = min(k for k, p in enumerate(rest) if (p[0].data & 0xFF) == model.LATENT_PAYLOAD and
                      p[0].data & model.LAST_FLAG and not p[0].data & model.FIRST_FLAG)
    late = rest[:last_latent] + moving + rest[last_latent:]
    late_beats = [beat for p in late for beat in p]
    assert any("first half" in problem for problem in packets.check_tile_order(late_beats, tiles))

    # all of them right after the first latent packet breaks the spacing
    first_latent = next(k for k, p in enumerate(rest) if (p[0].data & 0xFF) == model.LATENT_PAYLOAD)
    early = rest[:first_latent + 1] + moving + rest[first_latent + 1:]
    early_beats = [beat for p in early for beat in p]
    assert any("spacing" in problem for problem in packets.check_tile_order(early_beats, tiles))


def kind_of(item):
    return item[0].data & 0xFF


def check_spacing_rule():
    tiles = [SETUP.tile(2, 2), SETUP.tile(2, 3)]
    beats = stream_of(tiles, latent_beats=(1, 2), hyper_words=(4, 8))
    assert not packets.check_tile_order(beats, tiles)
    first = [k for k, beat in enumerate(beats) if (k == 0 or beats[k - 1].last)]
    packet_list = [beats[a:b] for a, b in zip(first, first[1:] + [len(beats)])]
    hyper = [k for k, p in enumerate(packet_list) if kind_of(p) == model.HYPER_PAYLOAD]
    start = [k for k in hyper if packet_list[k][0].data & model.FIRST_FLAG][1]
    hyper = [k for k in hyper if k >= start]
    assert len(hyper) >= 4

    # one latent packet fewer ahead of any hyper packet from packet 2 on breaks the rule
    moved = 0
    for j, k in enumerate(hyper[2:]):
        if kind_of(packet_list[k - 1]) != model.LATENT_PAYLOAD:
            continue
        swapped = packet_list[:k - 1] + [packet_list[k], packet_list[k - 1]] + packet_list[k + 1:]
        problems = packets.check_tile_order([beat for p in swapped for beat in p], tiles)
        assert "tile 1 hyper packet %d spacing" % j in problems, problems
        moved += 1
    assert moved >= 2

    # Place the hyper packets where the words since packet j, not j+1, complete 4 * n_j latents. That
    # lets packets j+2 and j+3 arrive together, and the rule must reject it.
    ended = tiles[0].latent.ended
    needed = tiles[1].hyper.needed
    hyper_set = set(hyper)
    rest = [p for k, p in enumerate(packet_list) if k not in hyper_set]
    hyper_words = np.cumsum([(packet_list[k][0].data >> 16) & 0x3F for k in hyper])
    symbols = [int(np.searchsorted(needed, words, side="right")) for words in hyper_words]
    counts = np.diff([0] + symbols)
    placed = []
    words = 0
    marks = []
    for item in rest:
        placed.append(item)
        if kind_of(item) != model.LATENT_PAYLOAD or len(marks) == len(hyper):
            continue
        words += (item[0].data >> 16) & 0xFFFF
        completed = int(np.searchsorted(ended, words, side="right"))
        while len(marks) < len(hyper):
            j = len(marks)
            if j >= 2 and completed - marks[j - 2] < 4 * counts[j - 2]:
                break
            placed.append(packet_list[hyper[j]])
            marks.append(completed)
    assert len(marks) == len(hyper)
    problems = packets.check_tile_order([beat for p in placed for beat in p], tiles)
    assert problems and all("spacing" in problem for problem in problems), problems


def check_malformed_rules():
    configuration = SETUP.configuration

    # unknown type is discarded
    decoder = model.Decoder(configuration)
    decoder.run(packets.packet(0x0A, [1, 2, 3]))
    assert decoder.stat_err and decoder.configuration.weight_word(0) == configuration.weight_word(0)

    # truncated weights write only the complete words
    changed = configuration.copy()
    for address in range(10, 13):
        changed.write_weight_word(address, (address * 0x1234567) & ((1 << 256) - 1))
    cut = packets.weights_packet(changed, 10, 3)[:1 + 4 + 4 + 3]
    decoder = model.Decoder(configuration)
    decoder.run(packets.packet(cut[0].data, [beat.data for beat in cut[1:]]))
    assert decoder.stat_err
    assert decoder.configuration.weight_word(11) == changed.weight_word(11)
    assert decoder.configuration.weight_word(12) == configuration.weight_word(12)

    # long thresholds keep the first eight beats
    other = configuration.copy()
    other.thresholds = np.arange(63) * 2
    long = packets.thresholds_packet(other)
    decoder = model.Decoder(configuration)
    decoder.run(packets.packet(long[0].data, [beat.data for beat in long[1:]] + [0xFF]))
    assert decoder.stat_err and np.array_equal(decoder.configuration.thresholds, other.thresholds)

    # geometry out of range leaves the register, error clear resets the flag
    decoder = model.Decoder(configuration)
    decoder.run(packets.geometry_packet(2, 3) + packets.geometry_packet(5, 3) + packets.geometry_packet(2, 0))
    assert decoder.geometry == (2, 3) and decoder.stat_err
    decoder.run(packets.error_clear_packet())
    assert not decoder.stat_err

    # configuration words past the end of memory are dropped
    decoder = model.Decoder(configuration)
    row = packets.latent_cdf_packet(configuration, 63, 1)
    decoder.run(packets.packet(row[0].data, [beat.data for beat in row[1:]] + [0xFFFFFFFFFFFFFFFF] * 12))
    assert decoder.stat_err
    assert np.array_equal(decoder.configuration.latent_cdf, configuration.latent_cdf)


def check_tile_end_errors():
    # a stray packet after tile 0, then a wrong final hyper-latent state between two clears
    configuration = SETUP.configuration.copy()
    setup = gen_cases.Setup(7)
    builder = packets.StreamBuilder(np.random.default_rng(3))
    builder.add_packets(packets.configuration_packets(configuration))
    builder.add_tile(setup.tile(1, 1), latent_beats=(8, 32), force_geometry=True)
    builder.add_packet(packets.packet(0x0B))
    builder.add_tile(setup.tile(1, 1), latent_beats=(8, 32))
    builder.add_packet(packets.error_clear_packet())
    tile, errors = gen_cases.wrong_final_hyper_state(configuration, setup.tile(1, 1))
    builder.add_tile(tile, latent_beats=(8, 32))
    builder.add_packet(packets.error_clear_packet())
    builder.add_tile(setup.tile(1, 1), latent_beats=(8, 32))
    decoder = model.Decoder()
    decoder.run(builder.beats())
    assert errors == {"hyper final state"} and decoder.tiles[2].errors == errors
    assert np.array_equal(decoder.tiles[2].latents, tile.latents)
    assert decoder.tile_end_errors() == [None, 1, 1, 0], decoder.tile_end_errors()


def check_payload_flag_rules():
    configuration = SETUP.configuration

    # hyper-latent packet without bit 8 ahead of the first tile: words dropped, the tile intact
    tile = SETUP.tile(1, 1)
    builder = packets.StreamBuilder(np.random.default_rng(6))
    builder.add_packets(packets.configuration_packets(configuration))
    builder.add_packet(packets.packet(packets.payload_header(model.HYPER_PAYLOAD, 3, False, True), [0x000300020001]))
    builder.add_tile(tile, latent_beats=(8, 32), force_geometry=True)
    decoder = model.Decoder()
    decoder.run(builder.beats())
    assert decoder.stat_err and not decoder.tiles[0].errors
    assert np.array_equal(decoder.tiles[0].latents, tile.latents)
    assert decoder.tile_end_errors() == [1]

    # first latent packets cut inside their states: the last tile's is its header alone with bit 9, the one
    # before it keeps one state beat and takes its words from the next packet
    tiles = [SETUP.tile(1, 1) for _ in range(5)]

    def one_state_beat(latent):
        first = latent[0].beats
        words = tiles[3].latent.words
        header = packets.payload_header(model.LATENT_PAYLOAD, len(words), False, True)
        latent[:] = [packets.PayloadPacket(packets.packet(first[0].data & ~model.LAST_FLAG, [first[1].data]), 0, 0),
                     packets.PayloadPacket(packets.packet(header, packets.words_to_beats(words)), 0, len(words))]

    builder = packets.StreamBuilder(np.random.default_rng(8))
    builder.add_packets(packets.configuration_packets(configuration))
    for index, tile in enumerate(tiles):
        damage = {3: one_state_beat, 4: gen_cases.header_only_first_packet}.get(index)
        builder.add_tile(tile, latent_beats=(8, 32), force_geometry=(index == 0), interleaved=False, damage=damage)
    decoder = model.Decoder()
    decoder.run(builder.beats())
    states = tiles[3].latent.states
    assert decoder.tiles[3].states == [states[0], states[1], 0, 0]
    assert decoder.tiles[4].states == [0, 0, 0, 0] and decoder.tiles[4].latent_words == [0]
    parameters = decoder.tiles[4].parameters
    assert np.array_equal(decoder.tiles[4].latents, parameters.rounded - model.RESIDUAL_OFFSET)
    assert np.array_equal(decoder.tiles[2].latents, tiles[2].latents)
    assert decoder.tile_end_errors() == [model.LOW_UNTIL_LAST_BEATS, None, None, 1, 1], decoder.tile_end_errors()


def check_interfaces():
    rng = np.random.default_rng(5)
    hz, wz = 2, 3
    z = gen_cases.draw_hyper(rng, SETUP.configuration.hyper_cdf, hz, wz)
    parameters = model.TileParameters(SETUP.configuration, hz, wz, z)
    assert np.array_equal(model.raster_order(parameters.means, hz, wz), parameters.mean_map)

    # parameter-map word 8q+g of bank b, entry k = {scale, mean} of channel 16g+k at position q
    bank = 4
    hy, hx = divmod(bank, wz)
    words = model.parameter_map_words(parameters, bank)
    for q, g, k in [(0, 0, 0), (5, 3, 9), (15, 7, 15)]:
        ry, rx = divmod(q, 4)
        row, column, channel = 4 * hy + ry, 4 * hx + rx, 16 * g + k
        entry = (words[8 * q + g] >> (16 * k)) & 0xFFFF
        assert model.signed8(entry & 0xFF) == parameters.mean_map[row, column, channel]
        assert entry >> 8 == parameters.scale_map[row, column, channel]

    # hyper tile words, channel c in byte c
    words = model.hyper_tile_words(z)
    assert model.signed8((words[wz + 2] >> (8 * 17)) & 0xFF) == z[1, 2, 17]

    # whole stream from configuration and latents
    latents = SETUP.tile(hz, wz).latents
    beats = packets.encode_stream(SETUP.configuration, [(hz, wz, z, latents)])
    output, stat_err = model.decode_stream(beats)
    assert not stat_err and np.array_equal(latents_of(output), latents)


def check_case_files():
    names = [build.__name__[:-len("_case")] for build in gen_cases.CASES]
    for name in names:
        prefix = os.path.join(gen_cases.CASE_DIRECTORY, name)
        for suffix in [".in.hex", ".out.hex", ".meta.hex"]:
            with open(prefix + suffix) as handle:
                assert handle.readline().strip() == gen_cases.GENERATED_LINE, name + suffix
        beats = packets.read_hex(prefix + ".in.hex")
        expected = packets.read_hex(prefix + ".out.hex")
        with open(prefix + ".meta.hex") as handle:
            meta = [int(line, 16) for line in handle if not line.startswith("//")]
        decoder = model.Decoder()
        decoder.run(beats)
        assert decoder.output == expected, name
        first = len(decoder.tiles[0].latents) // model.LATENTS_PER_BEAT
        second = decoder.tiles[1].first_output if len(decoder.tiles) > 1 else 0
        assert meta[:5] == [len(beats), len(expected), int(decoder.stat_err), len(decoder.tiles), second], name
        assert meta[6] == first, name
        assert meta[7:] == gen_cases.tile_end_meta(decoder), name
        if meta[5]:
            resent, stat_err = model.decode_stream(beats[meta[5]:])
            assert resent == expected[second:] and not stat_err, name


CHECKS = [
    check_arithmetic,
    check_weight_image,
    check_hyper_synthesis,
    check_hyper_round_trip,
    check_latent_round_trip,
    check_escape_on_last_step,
    check_flipped_bit,
    check_empty_stream,
    check_packet_stream,
    check_order_rules_fail,
    check_malformed_rules,
    check_tile_end_errors,
    check_payload_flag_rules,
    check_interfaces,
    check_spacing_rule,
    check_case_files,
]


def main():
    failures = 0
    for check in CHECKS:
        try:
            check()
            print("%-28s ok" % check.__name__, flush=True)
        except Exception:
            failures += 1
            print("%-28s FAIL" % check.__name__, flush=True)
            traceback.print_exc()
    print("%d of %d checks passed" % (len(CHECKS) - failures, len(CHECKS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
