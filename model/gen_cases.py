#!/usr/bin/env python3
"""Writes the block and decode vectors of tests/cases/ from the model."""

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

import blockcodec as codec

SEED = 20240611
DEPTHS = (8, 10)
BUDGET_CODES = (0, 1, 2)
ESCAPE_RUN = codec.ESCAPE_PREFIX
COMMAND = "python3 model/gen_cases.py"
DEFAULT_OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                           "..", "tests", "cases")


def clamp(value, depth):
    return max(0, min((1 << depth) - 1, value))


def max_split(depth, budget):
    # A width of w = 3, 4, 5 always fits 256, 320, 384 bits
    return depth - {256: 3, 320: 4, 384: 5}[budget]


def level_block(level):
    return [level] * 64


def step_block(low, high, position):
    return [low if i < position else high for i in range(64)]


def ramp_block(start, slope, depth):
    return [clamp(start + round(slope * i), depth) for i in range(64)]


def noise_block(rng, centre, amplitude, depth):
    return [clamp(centre + rng.randint(-amplitude, amplitude), depth)
            for _ in range(64)]


def walk_block(rng, depth, step):
    x = rng.randrange(1 << depth)
    block = []
    for _ in range(64):
        x = clamp(x + rng.randint(-step, step), depth)
        block.append(x)
    return block


def sine_block(rng, depth, periods):
    top = (1 << depth) - 1
    phase = rng.random() * 2 * math.pi
    return [clamp(round(top / 2 + top / 2.2 * math.sin(phase + 2 * math.pi
                                                         * periods * i / 64)),
                  depth) for i in range(64)]


def block_patterns(rng, depth, budget):
    """Named blocks of one depth and budget, before any container garbage."""
    top = (1 << depth) - 1
    mid = 1 << (depth - 1)
    blocks = []

    # Flat
    for level in (0, mid, top, rng.randrange(top + 1)):
        blocks.append(("flat", level_block(level)))

    # Steps
    blocks.append(("step up", step_block(0, top, 32)))
    blocks.append(("step down", step_block(top, 0, 32)))
    blocks.append(("step mid-block", step_block(rng.randrange(top + 1),
                                                rng.randrange(top + 1),
                                                rng.randrange(1, 63))))
    blocks.append(("step at 1", step_block(top, mid, 1)))
    blocks.append(("step at 63", step_block(mid, 0, 63)))

    # Ramps
    blocks.append(("ramp up", ramp_block(rng.randrange(mid), 1, depth)))
    blocks.append(("ramp down", ramp_block(top - rng.randrange(mid), -1,
                                           depth)))
    blocks.append(("steep ramp up", ramp_block(0, top / 63, depth)))
    blocks.append(("steep ramp down", ramp_block(top, -top / 63, depth)))
    blocks.append(("wrapping ramp", [(i * (top // 7)) & top
                                     for i in range(64)]))

    # Noise
    blocks.append(("full-range noise", noise_block(rng, mid, mid, depth)))
    blocks.append(("full-range noise", [rng.randrange(top + 1)
                                        for _ in range(64)]))
    for amplitude in (1, 3, 12):
        ramp = ramp_block(rng.randrange(mid // 2), rng.choice((1, 2, 3)),
                          depth)
        blocks.append(("ramp with noise",
                       [clamp(x + rng.randint(-amplitude, amplitude), depth)
                        for x in ramp]))

    # Alternation and escapes
    blocks.append(("alternating 0/max", [0, top] * 32))
    blocks.append(("alternating 0/mid", [0, mid] * 32))
    blocks.append(("spike", [top if i == 40 else 3 for i in range(64)]))
    blocks.append(("sparse jumps",
                   [mid if rng.random() < 0.8 else rng.randrange(top + 1)
                    for _ in range(64)]))

    # Smooth content
    for periods in (1, 5):
        blocks.append(("sine", sine_block(rng, depth, periods)))
    for step in (1, 2, 4, 8, 20, 30, 60):
        blocks.append(("random walk", walk_block(rng, depth, step)))
    for amplitude in (1, 2, 5):
        blocks.append(("low noise", noise_block(rng, rng.randrange(top + 1),
                                                amplitude, depth)))
    blocks.append(("sawtooth", [(i % 16) * (top // 15) for i in range(64)]))
    blocks.append(("two-level texture",
                   [mid - 7 if (i // 2) % 2 else mid + 9 for i in range(64)]))
    edge = rng.randrange(8, 56)
    blocks.append(("soft edge", [clamp(round(top / (1 + math.exp(edge - i))),
                                       depth) for i in range(64)]))

    # Every reachable split, from noise and from a random walk
    for target in range(max_split(depth, budget) + 1):
        for shape in ("noise", "walk"):
            scale = float(target)
            for attempt in range(2000):
                amplitude = int(2 ** max(0.0, scale + rng.uniform(-0.5, 0.5)))
                if shape == "walk":
                    block = walk_block(rng, depth, amplitude)
                else:
                    block = noise_block(rng, rng.randrange(top + 1),
                                        amplitude, depth)
                split = codec.select_split(block, depth, budget)["split"]
                if split == target:
                    blocks.append(("split %d" % target, block))
                    break
                scale += 0.2 if split < target else -0.2
            else:
                raise SystemExit("no block found for split %d at depth %d, "
                                 "budget %d" % (target, depth, budget))

    # Budget ends inside an LSB plane, on a plane boundary, and at the end
    # of the MSB section
    for kind in ("inside", "inside", "inside", "boundary", "full"):
        block = cut_block(rng, depth, budget, kind)
        if block:
            blocks.append(("cut " + kind, block))
        elif kind == "inside":
            raise SystemExit("no block cut inside a plane at depth %d, "
                             "budget %d" % (depth, budget))

    return blocks


def cut_kind(block, depth, budget):
    cost = codec.select_split(block, depth, budget)
    lsb_room = budget - 8 * cost["msb_bytes"]
    if lsb_room >= 64 * cost["split"]:
        return "fits", cost
    if lsb_room == 0:
        return "full", cost
    return ("boundary" if lsb_room % 64 == 0 else "inside"), cost


def cut_block(rng, depth, budget, kind):
    """A lossy block whose stream the budget cuts in the given way."""
    top = (1 << depth) - 1
    for _ in range(8):
        block = noise_block(rng, rng.randrange(top + 1),
                            int(2 ** rng.uniform(2, depth - 1)), depth)
        found, cost = cut_kind(block, depth, budget)
        if found == kind:
            return block
        if found == "fits" or cost["split"] < 2:
            continue

        # Walk msb_bytes towards a value that gives the wanted cut
        split = cost["split"]
        if kind == "full":
            goal = budget // 8
        else:
            goal = max(g for g in range(budget // 8) if (budget - 8 * g) % 64
                       == 0 and 8 * g + 64 * split > budget)
        for _ in range(300):
            trial = list(block)
            i = rng.randrange(64)
            if cost["msb_bytes"] < goal:
                trial[i] = rng.randrange(top + 1)
            else:
                trial[i] = trial[i - 1] if i else trial[1]
            found, trial_cost = cut_kind(trial, depth, budget)
            if found == kind and trial_cost["split"] == split:
                return trial
            if trial_cost["split"] == split and found != "fits" and abs(
                    trial_cost["msb_bytes"] - goal) <= abs(
                    cost["msb_bytes"] - goal):
                block, cost = trial, trial_cost
    return None


def add_garbage(rng, block, depth):
    return [x | (rng.randrange(1 << (16 - depth)) << depth) for x in block]


def block_cases(rng):
    cases = []
    for depth in DEPTHS:
        for code in BUDGET_CODES:
            budget = codec.budget_bits(code)
            for index, (name, block) in enumerate(
                    block_patterns(rng, depth, budget)):
                raw = block
                if index % 3 == 2:
                    raw = add_garbage(rng, block, depth)
                cases.append(dict(name=name, depth=depth, code=code,
                                  raw=raw))
    return cases


def jump_cases():
    """Small noise with one large jump at 10 bits and 384 bits, stored at
    split 0, where the jump's residual alone moves the Rice parameter that
    the sum picks. They come from a generator of their own and follow the
    other cases, and no other configuration gets any, because the
    testbench's runs take the cases of a configuration by index."""
    rng = random.Random(SEED + 1)
    depth = 10
    code = 2
    budget = codec.budget_bits(code)
    top = (1 << depth) - 1
    cases = []
    for attempt in range(20000):
        centre = rng.randrange(top // 4, 3 * top // 4)
        amplitude = rng.randint(1, 6)
        position = rng.randrange(1, 64)
        jump = rng.choice((-1, 1)) * rng.randrange(top // 8, top // 2)
        block = [clamp(centre + (jump if i >= position else 0)
                       + rng.randint(-amplitude, amplitude), depth)
                 for i in range(64)]
        cost = codec.select_split(block, depth, budget)
        if cost["split"] != 0:
            continue
        largest = max(codec.mapped_residual(block[i], block[i - 1], depth)
                      for i in range(1, 64))
        if k_of_sum(cost["S"], depth) == k_of_sum(cost["S"] - largest, depth):
            continue
        cases.append(dict(name="noise with a jump", depth=depth, code=code,
                          raw=block))
        if len(cases) == 4:
            return cases
    raise SystemExit("no jump block found")


def k_of_sum(total, width):
    kmax = max(width - 1, 0)
    for k in range(kmax + 1):
        if 63 * (1 << k) >= total:
            return k
    return kmax


def has_escape(block, depth, header):
    split, k, _ = codec.header_fields(header)
    width = depth - split
    if width == 0:
        return False
    msb = [(x & ((1 << depth) - 1)) >> split for x in block]
    return any(codec.mapped_residual(msb[i], msb[i - 1], width) >> k
               >= codec.ESCAPE_PREFIX for i in range(1, 64))


def wellformed_header(rng, depth, budget):
    while True:
        split = rng.randrange(depth + 1)
        width = depth - split
        k = rng.randrange(max(width - 1, 0) + 1)
        msb_bytes = rng.randrange(budget // 8 + 1) if width else 0
        if codec.used_bytes_of(split, msb_bytes, budget) == 0:
            continue
        return split | (k << 4) | (msb_bytes << 8) | (1 << 14)


def prefix_terms(runs):
    """Start terms of the decoder's prefix finder that a group's prefix field
    uses: prefix i starts at bit a of the field with a run of n ones, where a
    run of twelve is an escape."""
    terms = set()
    start = 0
    for i, n in enumerate(runs):
        terms.add((i, start, n))
        start += n + 1
    return terms


def prefix_groups():
    """Prefix runs of groups that between them use every start term of the
    finder. Prefix i can start at bits i to 13i of the field, with a run of
    any length from 0 to 12. Each group takes one start and run of its fourth
    prefix, and its first three prefixes are picked to reach the most terms
    still missing."""
    wanted = {(i, a, n) for i in range(4) for a in range(i, 13 * i + 1)
              for n in range(ESCAPE_RUN + 1)}
    groups = []

    def take(runs):
        groups.append(runs)
        wanted.difference_update(prefix_terms(runs))

    for a in range(3, 40):
        for n in range(ESCAPE_RUN + 1):
            heads = [(n0, n1, a - 3 - n0 - n1)
                     for n0 in range(ESCAPE_RUN + 1)
                     for n1 in range(ESCAPE_RUN + 1)
                     if 0 <= a - 3 - n0 - n1 <= ESCAPE_RUN]
            take(max(heads, key=lambda head: len(
                prefix_terms(head + (n,)) & wanted)) + (n,))
    if wanted:
        raise SystemExit("prefix groups miss %d start terms" % len(wanted))
    return groups


def prefix_field(rng, runs, width):
    """Bits of a group with the given prefix runs at k = 0, and its length.
    The bit after an escape's twelve ones is random, since it closes the
    prefix whatever it holds."""
    bits = 0
    length = 0
    for n in runs:
        closing = rng.getrandbits(1) if n == ESCAPE_RUN else 0
        bits |= (((1 << n) - 1) | (closing << n)) << length
        length += n + 1
    for n in runs:
        if n == ESCAPE_RUN:
            bits |= rng.getrandbits(width) << length
            length += width
    return bits, length


def prefix_payloads(rng):
    """Payloads at split 0 and k = 0 over 384 bits that hold the prefix
    groups, longest first and each in the first block with room. A block
    takes at most 15, so that none is its last group, which has only three
    prefixes."""
    def length_of(runs):
        return sum(n + 1 for n in runs) + runs.count(ESCAPE_RUN) * max(DEPTHS)

    blocks = []
    for index, runs in enumerate(sorted(prefix_groups(), key=length_of,
                                        reverse=True)):
        depth = DEPTHS[index % len(DEPTHS)]
        field, length = prefix_field(rng, runs, depth)
        for block in blocks:
            if (block["depth"] == depth and len(block["groups"]) < 15
                    and block["length"] + length <= codec.PAYLOAD_BITS):
                break
        else:
            block = dict(depth=depth, groups=[], length=depth,
                         payload=rng.getrandbits(depth))
            blocks.append(block)
        block["payload"] |= field << block["length"]
        block["length"] += length
        block["groups"].append(runs)
    return blocks


def decode_cases(rng, blocks):
    cases = []

    def add(name, depth, code, header, payload):
        cases.append(dict(name=name, depth=depth, code=code, header=header,
                          payload=payload))

    def random_payload():
        return rng.getrandbits(codec.PAYLOAD_BITS)

    configurations = [(d, c) for d in DEPTHS for c in BUDGET_CODES]

    # Never-written blocks
    for depth, code in configurations:
        add("header zero", depth, code, 0, random_payload())

    # Malformed headers, every kind
    for depth, code in configurations:
        budget = codec.budget_bits(code)
        good = wellformed_header(rng, depth, budget)
        add("bit 14 clear", depth, code, good & ~(1 << 14), random_payload())
        add("bit 15 set", depth, code, good | (1 << 15), random_payload())
        split = rng.randrange(depth + 1, 16)
        add("split above depth", depth, code,
            split | (1 << 14) | (4 << 8), random_payload())
        split = rng.randrange(depth + 1)
        width = depth - split
        k = rng.randrange(max(width - 1, 0) + 1, 16)
        add("k above kmax", depth, code,
            split | (k << 4) | (2 << 8) | (1 << 14), random_payload())
        msb_bytes = rng.randrange(budget // 8 + 1, 64)
        add("msb_bytes over budget", depth, code,
            (msb_bytes << 8) | (1 << 14), random_payload())
    add("k of 1 at split d", 8, 0, 8 | (1 << 4) | (1 << 14), random_payload())
    add("only bit 15", 10, 2, 1 << 15, random_payload())

    # Written blocks with bits flipped in the payload
    for case in rng.sample(blocks, 18):
        budget = codec.budget_bits(case["code"])
        header, used_bytes, payload = codec.encode(case["raw"], case["depth"],
                                                   budget)
        for _ in range(rng.randint(1, 4)):
            payload ^= 1 << rng.randrange(8 * used_bytes)
        add("damaged payload", case["depth"], case["code"], header, payload)

    # Well-formed headers over random payloads
    for index in range(18):
        depth, code = configurations[index % len(configurations)]
        header = wellformed_header(rng, depth, codec.budget_bits(code))
        add("random payload", depth, code, header, random_payload())

    # Prefixes of thirteen ones and more, and a parse that runs past bit 383
    for depth, code in ((8, 0), (10, 2)):
        budget = codec.budget_bits(code)
        add("long prefix", depth, code,
            (budget // 8 << 8) | (1 << 14), ((1 << 40) - 1) << 20)
        add("parse past the payload", depth, code,
            (1 << 4) | (budget // 8 << 8) | (1 << 14),
            (1 << codec.PAYLOAD_BITS) - 1)

    # Prefix fields that put a run of every length at every start of the
    # decoder's prefix finder
    code = 2
    budget = codec.budget_bits(code)
    for block in prefix_payloads(rng):
        add("prefix starts", block["depth"], code,
            (budget // 8 << 8) | (1 << 14), block["payload"])

    return cases


def hex_word(value, bits):
    return "%0*x" % ((bits + 3) // 4, value)


def pack_samples(samples):
    return sum(x << (16 * i) for i, x in enumerate(samples))


def config_byte(depth, code):
    return (4 if depth == 10 else 0) | code


def write_files(out, files):
    os.makedirs(out, exist_ok=True)
    for name, (description, bits, values) in files.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write("// Generated by %s, do not edit. %s\n"
                         % (COMMAND, description))
            for value in values:
                handle.write(hex_word(value, bits) + "\n")


def build(out):
    rng = random.Random(SEED)
    blocks = block_cases(rng)
    drawn = list(blocks)
    blocks += jump_cases()

    headers, used, payloads, decoded = [], [], [], []
    escaped = set()
    for case in blocks:
        budget = codec.budget_bits(case["code"])
        header, used_bytes, payload = codec.encode(case["raw"], case["depth"],
                                                   budget)
        samples, error = codec.decode(header, payload, case["depth"], budget)
        assert error == 0
        headers.append(header)
        used.append(used_bytes)
        payloads.append(payload)
        decoded.append(pack_samples(samples))
        if has_escape(case["raw"], case["depth"], header):
            escaped.add((case["depth"], case["code"]))
    if len(escaped) < len(DEPTHS) * len(BUDGET_CODES):
        raise SystemExit("some depth and budget have no escape code")

    decodes = decode_cases(rng, drawn)
    decode_out = []
    for case in decodes:
        samples, error = codec.decode(case["header"], case["payload"],
                                      case["depth"],
                                      codec.budget_bits(case["code"]))
        decode_out.append((pack_samples(samples), error))

    files = {
        "blocks_count.hex": ("Number of block cases.", 32, [len(blocks)]),
        "blocks_cfg.hex": ("Bit 2 depth 10, bits 1:0 budget code.", 8,
                           [config_byte(c["depth"], c["code"])
                            for c in blocks]),
        "blocks_raw.hex": ("Containers as written, sample i in bits "
                           "16i+15:16i.", 1024,
                           [pack_samples(c["raw"]) for c in blocks]),
        "blocks_header.hex": ("Header.", 16, headers),
        "blocks_bytes.hex": ("used_bytes.", 8, used),
        "blocks_payload.hex": ("Payload, stream bit n in bit n.", 384,
                               payloads),
        "blocks_decoded.hex": ("Samples a read returns.", 1024, decoded),
        "decode_count.hex": ("Number of decode cases.", 32, [len(decodes)]),
        "decode_cfg.hex": ("Bit 2 depth 10, bits 1:0 budget code.", 8,
                           [config_byte(c["depth"], c["code"])
                            for c in decodes]),
        "decode_header.hex": ("Header.", 16, [c["header"] for c in decodes]),
        "decode_beats.hex": ("Payload beats a read fetches, 0 for a zero or "
                             "malformed header.", 8,
                             [codec.read_beats(c["header"], c["depth"],
                                               codec.budget_bits(c["code"]))
                              for c in decodes]),
        "decode_payload.hex": ("Payload, stream bit n in bit n.", 384,
                               [c["payload"] for c in decodes]),
        "decode_decoded.hex": ("Samples a read returns.", 1024,
                               [d for d, _ in decode_out]),
        "decode_error.hex": ("1 where the read gets SLVERR.", 1,
                             [e for _, e in decode_out]),
    }
    write_files(out, files)
    return blocks, decodes, files


def compare(committed, fresh, names):
    differing = []
    for name in names:
        path = os.path.join(committed, name)
        if not os.path.exists(path):
            differing.append(name + " (missing)")
        elif not filecmp.cmp(path, os.path.join(fresh, name), shallow=False):
            differing.append(name)
    return differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare "
                             "with the files in --out")
    args = parser.parse_args()

    if args.check:
        with tempfile.TemporaryDirectory() as fresh:
            _, _, files = build(fresh)
            differing = compare(args.out, fresh, files)
        if differing:
            print("differ from the generator: " + ", ".join(differing))
            return 1
        print("%d files match the generator" % len(files))
        return 0

    blocks, decodes, _ = build(args.out)
    print("%d block cases and %d decode cases in %s"
          % (len(blocks), len(decodes), os.path.normpath(args.out)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
