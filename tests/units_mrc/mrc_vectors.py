#!/usr/bin/env python3
# ============================================================================
# mrc_vectors.py         Combiner stimulus and expected values
# ============================================================================

import argparse
import os
import random
import sys

# ----------------------------------------------------------------------------
# Arithmetic of the specification, Section 3.5 and 3.6
# ----------------------------------------------------------------------------


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def slicer(y, qam16):
    if not qam16:
        return 1024 if y >= 0 else -1024
    if y < -1024:
        return -1536
    if y < 0:
        return -512
    if y < 1024:
        return 512
    return 1536


def signed8(value):
    return value - 256 if value & 0x80 else value


def combine(z_i, z_q, weights, reference, training, qam16, muc):
    y_i = sat((sum(c * z for c, z in zip(weights, z_i)) + 1024) >> 11, 16)
    y_q = sat((sum(c * z for c, z in zip(weights, z_q)) + 1024) >> 11, 16)

    if training:
        d_i = 16 * signed8(reference >> 8)
        d_q = 16 * signed8(reference & 0xFF)
    else:
        d_i = slicer(y_i, qam16)
        d_q = slicer(y_q, qam16)

    e_i = sat(d_i - y_i, 12)
    e_q = sat(d_q - y_q, 12)

    branch_i = [sat((c * e_i + 1024) >> 11, 12) for c in weights]
    branch_q = [sat((c * e_q + 1024) >> 11, 12) for c in weights]
    phase = [sat((zq * d_i - zi * d_q + 1024) >> 11, 12) for zi, zq in zip(z_i, z_q)]

    updated = []
    for c, zi, zq in zip(weights, z_i, z_q):
        step = (e_i * zi + e_q * zq + (1 << (10 + muc))) >> (11 + muc)
        updated.append(min(4095, max(0, c + step)))

    soft_i = sat((y_i + 2) >> 2, 12)
    soft_q = sat((y_q + 2) >> 2, 12)

    return {
        "y": (y_i, y_q),
        "e": (e_i, e_q),
        "branch_i": branch_i,
        "branch_q": branch_q,
        "phase": phase,
        "weights": updated,
        "soft": (soft_i, soft_q),
        "products": [c * e for c in weights for e in (e_i, e_q)],
    }


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------


def pack(values, width):
    word = 0
    for position, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * position)
    return word


class Record:
    FIELDS = [
        ("z_i", 64), ("z_q", 64), ("load_value", 48), ("err_i", 48), ("err_q", 48),
        ("phase", 48), ("weight", 48), ("word", 31), ("index", 12), ("new_burst", 1),
        ("qam16", 1), ("muc", 4), ("train_len", 9), ("remote", 4), ("first", 1),
        ("last", 1), ("hint_time", 20), ("z_time", 20), ("load_time", 20),
    ]

    def __init__(self, **values):
        self.values = values

    def hex(self):
        word = 0
        offset = 0
        for name, width in self.FIELDS:
            word |= (self.values.get(name, 0) & ((1 << width) - 1)) << offset
            offset += width
        return f"{word:0128x}"


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------


def draw_z(rng, style):
    if style == "full":
        return [rng.randint(-32768, 32767) for _ in range(4)]
    if style == "extreme":
        return [rng.choice([-32768, -32767, 32767, 32766, 0]) for _ in range(4)]
    if style == "opposed":
        sign = rng.choice([-1, 1])
        return [sign * 32767, -sign * 32767, rng.randint(-2000, 2000), rng.randint(-2000, 2000)]
    return [rng.randint(-3000, 3000) for _ in range(4)]


def draw_weights(rng):
    style = rng.choice(["cold", "random", "full", "edge"])
    if style == "cold":
        return [512] * 4
    if style == "full":
        return [4095] * 4
    if style == "edge":
        return [rng.choice([0, 1, 4094, 4095, 2048]) for _ in range(4)]
    return [rng.randint(0, 4095) for _ in range(4)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    # Training table, with both ends of the Q0.7 range present.
    table = [rng.randint(0, 0xFFFF) for _ in range(256)]
    table[0] = 0x7F80
    table[1] = 0x807F
    table[255] = 0x8080

    records = []
    ring_reads = []
    hits = {}

    def note(name, condition):
        hits[name] = hits.get(name, 0) + (1 if condition else 0)

    bursts = []

    # Slicer boundaries: one symbol per burst with c = (1.0, 0, 0, 0), so
    # that y equals z of branch 0 exactly.
    for qam16, levels in ((1, [-1025, -1024, -1, 0, 1023, 1024]), (0, [-1, 0])):
        for level in levels:
            z_i = [level, rng.randint(-32768, 32767), rng.randint(-32768, 32767), rng.randint(-32768, 32767)]
            z_q = [-level - 1, rng.randint(-32768, 32767), rng.randint(-32768, 32767), rng.randint(-32768, 32767)]
            bursts.append(dict(qam16=qam16, muc=rng.randint(0, 15), train_len=0, remote=rng.randint(0, 11),
                               weights=[2048, 0, 0, 0], symbols=[(z_i, z_q)]))

    # Random bursts, some of them training.
    for _ in range(28):
        length = rng.choice([1, 2, 3, 5, 8, 12, 20])
        train_len = rng.choice([0, 0, 1, 3, length // 2, length, 256])
        style = rng.choice(["full", "extreme", "opposed", "small"])
        symbols = []
        for _ in range(length):
            z_i = draw_z(rng, style if rng.random() < 0.8 else "full")
            z_q = draw_z(rng, style if rng.random() < 0.8 else "small")
            symbols.append((z_i, z_q))
        bursts.append(dict(qam16=rng.randint(0, 1), muc=rng.choice([0, 0, 1, 4, 9, 15, rng.randint(0, 15)]),
                           train_len=train_len, remote=rng.randint(0, 15), weights=draw_weights(rng),
                           symbols=symbols))

    # One burst trains on the last table word.
    bursts.append(dict(qam16=1, muc=3, train_len=256, remote=5, weights=[512] * 4,
                       symbols=[(draw_z(rng, "small"), draw_z(rng, "small")) for _ in range(3)],
                       first_index=253))

    time = 10
    last_z = 0
    for burst in bursts:
        load_time = max(time, last_z + 8 + rng.randint(0, 6))
        weights = list(burst["weights"])
        hint = load_time + rng.randint(2, 6)
        length = len(burst["symbols"])
        first_index = burst.get("first_index", 0)
        z_time = 0
        for position, (z_i, z_q) in enumerate(burst["symbols"]):
            index = first_index + position
            period = rng.choice([20, 20, 23, 26, 36])
            if position > 0:
                hint += period
            lead = rng.choice([12, 12, 13, rng.randint(12, period + 10)])
            z_time = max(hint + lead, last_z + 20, z_time + 20)
            assert z_time - hint >= 12
            training = index < burst["train_len"]
            result = combine(z_i, z_q, weights, table[index & 0xFF], training, burst["qam16"], burst["muc"])
            word = ((int(training) << 30) | (int(position == length - 1) << 29) | (int(position == 0) << 28)
                    | (burst["remote"] << 24) | ((result["soft"][0] & 0xFFF) << 12) | (result["soft"][1] & 0xFFF))
            records.append(Record(
                z_i=pack(z_i, 16), z_q=pack(z_q, 16), load_value=pack(weights, 12),
                err_i=pack(result["branch_i"], 12), err_q=pack(result["branch_q"], 12),
                phase=pack(result["phase"], 12), weight=pack(result["weights"], 12), word=word,
                index=index, new_burst=int(position == 0), qam16=burst["qam16"], muc=burst["muc"],
                train_len=burst["train_len"], remote=burst["remote"], first=int(position == 0),
                last=int(position == length - 1), hint_time=hint, z_time=z_time, load_time=load_time))

            for rail in (0, 1):
                note("y max", result["y"][rail] == 32767)
                note("y min", result["y"][rail] == -32768)
                note("e max", result["e"][rail] == 2047)
                note("e min", result["e"][rail] == -2048)
                note("soft max", result["soft"][rail] == 2047)
                note("soft min", result["soft"][rail] == -2048)
            for value in result["branch_i"] + result["branch_q"]:
                note("e_b max", value == 2047)
                note("e_b min", value == -2048)
            for value, product in zip(result["branch_i"] + result["branch_q"], result["products"]):
                note("e_b below limit", value != 2047 and value != -2048 and product != 0)
            for value in result["phase"]:
                note("phi max", value == 2047)
                note("phi min", value == -2048)
            for old, new in zip(weights, result["weights"]):
                note("c clamp 4095", new == 4095 and old != 4095)
                note("c clamp 0", new == 0 and old != 0)
            note("training", training)
            note("lead 12", z_time - hint == 12)
            weights = result["weights"]
            last_z = z_time

            # Ring reads on the hint cycle and its neighbours.
            if rng.random() < 0.5:
                ring_reads.append((hint + rng.choice([-1, 0, 0, 1]), rng.randint(0, 255)))
        time = last_z + 8

    # Drop ring reads that would overlap one another.
    ring_reads.sort()
    spaced = []
    for when, addr in ring_reads:
        if when > 0 and (not spaced or when >= spaced[-1][0] + 10):
            spaced.append((when, addr))
    for current, following in zip(records, records[1:]):
        note("next hint before z", following.values["hint_time"] < current.values["z_time"])

    hint_times = {record.values["hint_time"] for record in records}
    for when, _ in spaced:
        note("ring on hint", when in hint_times)

    missing = [name for name, count in hits.items() if count == 0]
    if missing:
        sys.exit(f"stimulus misses: {', '.join(missing)}")

    with open(os.path.join(arguments.out, "train.hex"), "w") as stream:
        stream.writelines(f"{word:04x}\n" for word in table)
    with open(os.path.join(arguments.out, "symbols.hex"), "w") as stream:
        stream.writelines(record.hex() + "\n" for record in records)
        stream.write("f" * 128 + "\n")
    with open(os.path.join(arguments.out, "ring.hex"), "w") as stream:
        stream.writelines(f"{(addr << 20) | when:08x}\n" for when, addr in spaced)
        stream.write("ffffffff\n")
    with open(os.path.join(arguments.out, "counts.txt"), "w") as stream:
        stream.write(f"symbols {len(records)}\nring {len(spaced)}\n")
        stream.writelines(f"{name} {count}\n" for name, count in sorted(hits.items()))

    print(f"{len(records)} symbols, {len(spaced)} ring reads, limits hit: "
          + ", ".join(f"{name} {count}" for name, count in sorted(hits.items())))


if __name__ == "__main__":
    main()
