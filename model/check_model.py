#!/usr/bin/env python3
"""Self-checks of the block model; exits 1 on the first run with a failure."""

import random
import sys

import blockcodec as codec

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def known_answers():
    # Flat block at mid-scale
    header, used_bytes, payload = codec.encode([512] * 64, 10, 256)
    check((header, used_bytes, payload) == (0x4A00, 10, 0x200),
          "flat 512: got header %04x, %d bytes" % (header, used_bytes))

    # Ramp of slope 1: L(0) equals L(k_sel = 1), and the tie goes to k = 0
    ramp = list(range(100, 164))
    costs = codec.split_costs(ramp, 10)
    check(costs[0]["k_sel"] == 1 and costs[0]["L0"] == costs[0]["L_ksel"],
          "ramp: expected a tie between k = 0 and k_sel = 1")
    header, used_bytes, _ = codec.encode(ramp, 10, 256)
    check((header, used_bytes) == (0x5900, 25),
          "ramp: got header %04x, %d bytes" % (header, used_bytes))

    # Two escapes in group 0, prefixes ahead of remainders
    block = [0] * 64
    block[1] = 128
    header, used_bytes, payload = codec.encode(block, 8, 384)
    expected = (0xFFF << 8) | (0xFFF << 21) | (0xFF << 36) | (0xFF << 44)
    check((header, used_bytes, payload) == (0x4E00, 14, expected),
          "escape: got header %04x, payload %x" % (header, payload))

    # Every LSB cut, so each is filled with the middle of three planes
    samples, error = codec.decode(0x6003, 0, 8, 256)
    check(samples == [4] * 64 and error == 0,
          "mid-range fill: got %s" % samples[:4])

    # Zero and malformed headers
    check(codec.decode(0, (1 << 384) - 1, 10, 384) == ([0] * 64, 0),
          "header zero must read as zeros without error")
    for header, depth, budget in ((0x0A00, 10, 256), (0xCA00, 10, 256),
                                  (0x4009, 8, 384), (0x4A80, 8, 384),
                                  (0x4018, 8, 384), (0x6100, 10, 256)):
        check(codec.decode(header, 0, depth, budget) == ([0] * 64, 1),
              "header %04x must be malformed" % header)


def code_lengths():
    for width in range(1, 11):
        for k in range(max(width - 1, 0) + 1):
            longest = max(codec.code_length(u, k, width)
                          for u in range(1 << width))
            check(longest <= 24, "width %d, k %d: a code of %d bits"
                  % (width, k, longest))


def test_blocks(rng, depth):
    top = (1 << depth) - 1
    yield [0] * 64
    yield [top] * 64
    yield [0] * 32 + [top] * 32
    yield [top, 0] * 32
    yield [0, 1 << (depth - 1)] * 32
    yield [min(top, i * (top // 63)) for i in range(64)]
    for _ in range(300):
        amplitude = int(2 ** rng.uniform(0, depth))
        centre = rng.randrange(top + 1)
        yield [max(0, min(top, centre + rng.randint(-amplitude, amplitude)))
               for _ in range(64)]


def round_trips(rng):
    for depth in (8, 10):
        for budget in codec.BUDGETS:
            for block in test_blocks(rng, depth):
                garbage = [x | rng.randrange(1 << (16 - depth)) << depth
                           for x in block]
                header, used_bytes, payload = codec.encode(garbage, depth,
                                                           budget)
                check(codec.encode(block, depth, budget)
                      == (header, used_bytes, payload),
                      "container bits above the depth change the encoding")
                split, k, msb_bytes = codec.header_fields(header)
                where = "depth %d, budget %d, header %04x" % (depth, budget,
                                                              header)

                # Header and lengths
                costs = codec.split_costs(block, depth)
                fitting = [c["split"] for c in costs
                           if 8 * c["msb_bytes"] <= budget]
                check(split == fitting[0], where + ": not the smallest split")
                check(8 * msb_bytes <= budget, where + ": MSB over budget")
                check(k <= max(depth - split - 1, 0), where + ": k too large")
                check(header >> 14 == 1, where + ": bits 15:14 not 01")
                check(used_bytes == min(budget // 8, msb_bytes + 8 * split),
                      where + ": used_bytes")
                check(payload >> (8 * used_bytes) == 0,
                      where + ": bits past the stream")

                # Decode
                samples, error = codec.decode(header, payload, depth, budget)
                check(error == 0, where + ": error on a written block")
                if split == 0:
                    check(samples == block, where + ": lossless block differs")
                for i, (x, y) in enumerate(zip(block, samples)):
                    missing = codec.missing_planes(header, budget, i)
                    kept = ~((1 << missing) - 1)
                    check((x ^ y) & kept == 0,
                          where + ": sample %d differs above the fill" % i)
                    if missing:
                        check(y & ((1 << missing) - 1) == 1 << (missing - 1),
                              where + ": sample %d not filled mid-range" % i)
                        check(abs(x - y) <= 1 << (missing - 1),
                              where + ": sample %d off by more than the fill"
                              % i)


def damaged_payloads(rng):
    for _ in range(2000):
        depth = rng.choice((8, 10))
        budget = rng.choice(codec.BUDGETS)
        header = rng.getrandbits(16)
        samples, error = codec.decode(header, rng.getrandbits(384), depth,
                                      budget)
        check(all(0 <= x < 1 << depth for x in samples),
              "header %04x: a sample out of range" % header)
        check(error == (header != 0 and codec.header_malformed(header, depth,
                                                               budget)),
              "header %04x: wrong error flag" % header)


def main():
    rng = random.Random(7)
    known_answers()
    code_lengths()
    round_trips(rng)
    damaged_payloads(rng)
    for message in failures[:20]:
        print("FAIL " + message)
    if failures:
        print("%d failures" % len(failures))
        return 1
    print("model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
