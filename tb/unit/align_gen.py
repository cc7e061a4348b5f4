#!/usr/bin/env python3

import argparse
import os
import random
import sys

ROWS = 32
COLUMNS = 128
WORDS = 512
LIMIT = 0xFFFF

# control bits of a beat line, above the 109 bits of the beat itself
GAP_SHIFT = 112
APPLY_BIT = 120          # wait for the aligner to be idle, then apply the configuration
GARBLE_BIT = 121         # write other configuration values while the set is open
ENABLE_BIT = 122         # hold enable low for a while before applying
STEADY_BIT = 123         # the beat must be taken in the cycle it is presented
RESET_BIT = 124          # reset the core before presenting the beat
PAUSE_BIT = 125          # enable falls while the beat is presented, inside an open set
QUEUE_BIT = 126          # presented at once after the beat before, configuration applied as it is taken
CONFIG_SHIFT = 128       # {limit, split, threshold}
SETS_SHIFT = 144         # sets closed before this beat


class PassStore:
    """One pass, placed symbol by symbol by the anchor rules."""

    def __init__(self, store, counters):
        self.store = store
        self.counters = counters
        self.row = 0
        self.count = 0
        self.by_count = False
        self.ignored = {}

    def add(self, name, amount):
        self.counters[name] = min(LIMIT, self.counters[name] + amount)

    def fill(self, row, start):
        if row >= ROWS:
            return
        for column in range(start, COLUMNS):
            self.store[row][column] = (0, 0)
        self.add("filled", COLUMNS - start)

    def place(self, symbol, reliability):
        if self.count == COLUMNS:
            self.row += 1
            self.count = 0
            self.by_count = True
        if self.row < ROWS:
            self.store[self.row][self.count] = (symbol, reliability)
        else:
            self.add("dropped", 1)
        self.count += 1

    def anchor(self):
        if self.count == COLUMNS:
            self.row += 1
            self.count = 0
            self.by_count = True
        if self.count >= 64:
            self.fill(self.row, self.count)
            self.row += 1
            self.count = 0
            self.by_count = False
        elif self.by_count and self.ignored.get(self.row - 1) == self.count:
            self.fill(self.row - 1, self.count)
            self.fill(self.row, 0)
            self.row += 1
            self.count = 0
            self.by_count = False
        elif self.by_count:
            self.count = 0
            self.by_count = False
        else:
            self.add("ignored", 1)
            self.ignored[self.row] = self.count

    def end(self):
        if self.count == COLUMNS:
            self.row += 1
            self.count = 0
        self.fill(self.row, self.count)
        for row in range(self.row + 1, ROWS):
            self.fill(row, 0)


class Reference:
    """Framing of passes and sets around PassStore."""

    def __init__(self):
        self.stores = [[[(0, 0)] * COLUMNS for _ in range(ROWS)] for _ in range(4)]
        self.config = (0, 0, 0)
        self.reset()
        self.sets = []

    def reset(self):
        self.set_open = False
        self.current = None
        self.index = 0
        self.mask = 0
        self.counters = [dict(filled=0, dropped=0, ignored=0) for _ in range(4)]
        self.set_config = None

    def beat(self, beat):
        data, rel, anchor, index, first, last, final = beat
        if first:
            if self.current is not None:
                self.current.end()
                self.current = None
            if not self.set_open:
                self.set_open = True
                self.set_config = self.config
                self.mask = 0
                self.counters = [dict(filled=0, dropped=0, ignored=0) for _ in range(4)]
            self.mask |= 1 << index
            self.index = index
            self.counters[index] = dict(filled=0, dropped=0, ignored=0)
            self.current = PassStore(self.stores[index], self.counters[index])
        elif self.current is None:
            return
        honoured = (anchor & -anchor).bit_length() - 1 if anchor else None
        if anchor:
            self.current.add("ignored", bin(anchor).count("1") - 1)
        for lane in range(8):
            if lane == honoured and not (first and lane == 0):
                self.current.anchor()
            self.current.place((data >> (8 * lane)) & 0xFF, (rel >> (4 * lane)) & 0xF)
        if last:
            self.current.end()
            self.current = None
            if final:
                self.close()

    def close(self):
        words = []
        for index in range(4):
            for address in range(WORDS):
                row, word = divmod(address, 16)
                entries = self.stores[index][row][8 * word:8 * word + 8]
                symbols = sum(entry[0] << (8 * lane) for lane, entry in enumerate(entries))
                reliability = sum(entry[1] << (4 * lane) for lane, entry in enumerate(entries))
                words.append((reliability << 64) | symbols)
        self.sets.append(dict(mask=self.mask, config=self.set_config,
                              counters=[dict(c) for c in self.counters], words=words))
        self.set_open = False


# STIMULUS
def pass_symbols(rng, profile):
    """Symbols of one pass as (symbol, reliability, anchor) in stream order."""
    rows = ROWS
    if profile == "extra_rows":
        rows += rng.randrange(1, 5)
    stream = []
    for _ in range(rows):
        row = [[rng.randrange(256), rng.randrange(16), False] for _ in range(COLUMNS)]
        row[0][2] = True
        if profile != "clean":
            event = rng.random()
            position = rng.randrange(COLUMNS)
            if event < 0.10:
                row[0][2] = False
            elif event < 0.20:
                del row[position:position + rng.randrange(1, 12)]
            elif event < 0.28:
                del row[position:position + rng.randrange(30, 64)]
            elif event < 0.40:
                # more than 64 lost, so that rule 2 must repair the next rows
                keep = rng.randrange(1, 64)
                if rng.random() < 0.3:
                    keep = 8 * rng.randrange(1, 8)
                start = rng.randrange(1, keep + 1)
                del row[start:start + COLUMNS - keep]
            elif event < 0.52:
                extra = [[rng.randrange(256), rng.randrange(16), False] for _ in range(rng.randrange(1, 70))]
                row[position:position] = extra
            elif event < 0.64:
                for _ in range(rng.randrange(1, 4)):
                    if row:
                        row[rng.randrange(len(row))][2] = True
            elif event < 0.68:
                row = []
            elif event < 0.74:
                # the next anchor then falls within the first word of the row
                del row[rng.randrange(1, 8):]
        stream.extend(row)
    if profile == "early_end":
        stream = stream[:rng.randrange(1, len(stream))]
    elif profile == "late_start":
        stream = stream[rng.randrange(1, 300):]
    while len(stream) % 8 or not stream:
        stream.append([rng.randrange(256), rng.randrange(16), rng.random() < 0.05])
    return stream


def to_beats(stream, index):
    beats = []
    for start in range(0, len(stream), 8):
        chunk = stream[start:start + 8]
        data = sum(symbol << (8 * lane) for lane, (symbol, _, _) in enumerate(chunk))
        rel = sum(reliability << (4 * lane) for lane, (_, reliability, _) in enumerate(chunk))
        anchor = sum(1 << lane for lane, (_, _, mark) in enumerate(chunk) if mark)
        beats.append([data, rel, anchor, index, False, False, False])
    beats[0][4] = True
    return beats


def junk(rng, count):
    return [[rng.getrandbits(64), rng.getrandbits(32), rng.getrandbits(8), rng.randrange(4),
             False, rng.random() < 0.3, rng.random() < 0.3] for _ in range(count)]


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []

    def add(self, beats, gap_chance=0.1, **flags):
        for number, beat in enumerate(beats):
            control = dict(flags) if number == 0 else {}
            gap = self.rng.randrange(1, 6) if self.rng.random() < gap_chance else 0
            self.lines.append((beat, gap, control))

    def mark(self, position, **flags):
        self.lines[position][2].update(flags)


def random_config(rng):
    return (rng.randrange(8), rng.randrange(64), rng.randrange(8))


def one_beat(rng, index):
    beats = to_beats([[rng.randrange(256), rng.randrange(16), rng.random() < 0.5] for _ in range(8)], index)
    beats[-1][5] = beats[-1][6] = True
    return beats


def queued_sets(stream, rng):
    """A one-beat set, then a second one and the first beat of a third set
    right behind it, so that both opening beats wait in the skid buffer while
    the first set fills and fuses. Each opening beat takes a configuration of
    its own, and the bench scrambles the configuration while they wait."""
    set_start = len(stream.lines)
    stream.add(one_beat(rng, rng.randrange(4)), gap_chance=0.0)
    stream.mark(set_start, apply=True, config=random_config(rng))
    position = len(stream.lines)
    stream.add(one_beat(rng, rng.randrange(4)), gap_chance=0.0)
    stream.mark(position, queue=True, config=random_config(rng))
    position = len(stream.lines)
    beats = to_beats(pass_symbols(rng, "clean"), rng.randrange(4))
    beats[-1][5] = beats[-1][6] = True
    stream.add(beats[:1], gap_chance=0.0)
    stream.add(beats[1:])
    stream.mark(position, queue=True, config=random_config(rng))


def build(seed, sets):
    rng = random.Random(seed)
    stream = Stream(rng)
    reference = Reference()
    plan = []
    quiet = set()            # lines of steady and reset sets, never paused

    profiles = ["clean", "slips", "slips", "early_end", "late_start", "extra_rows", "one_beat"]
    for number in range(sets):
        config = random_config(rng)
        kind = "normal"
        if number == 1:
            kind = "steady"
        elif number == 3:
            kind = "reset"
        elif number == 5:
            kind = "long"
        elif number == sets - 1:
            kind = "last"
        plan.append((kind, config))

    for kind, config in plan:
        passes = rng.randrange(1, 5) if kind == "normal" else 2
        if rng.random() < 0.5:
            stream.add(junk(rng, rng.randrange(1, 4)))
        set_start = len(stream.lines)

        if kind == "last":
            queued_sets(stream, random.Random(seed * 11 + 5))
            set_start = len(stream.lines)

        if kind == "reset":
            # a set that is cut by a core reset in the middle of its second pass
            beats = to_beats(pass_symbols(rng, "slips"), rng.randrange(4))
            beats[-1][5] = True
            stream.add(beats)
            broken = to_beats(pass_symbols(rng, "clean"), rng.randrange(4))
            cut = rng.randrange(150, 400)
            stream.add(broken[:cut])
            position = len(stream.lines)
            stream.add(broken[cut:cut + 20])
            stream.mark(position, reset=True)
            stream.mark(set_start, apply=True, config=config)
            quiet.update(range(set_start, len(stream.lines)))
            continue

        for number in range(passes):
            profile = rng.choice(profiles)
            if kind == "steady":
                profile = "clean"
            index = rng.randrange(4)
            if kind == "last" and number == 0:
                profile = "one_beat"
            if kind == "long" and number == 0:
                # far past row 31 with every anchor bit set, so that the
                # dropped and ignored counters saturate
                beats = to_beats(pass_symbols(rng, "clean"), index)
                extra = junk(rng, 9400)
                for beat in extra:
                    beat[2] = 0xFF
                    beat[4] = beat[5] = False
                    beat[3] = index
                beats.extend(extra)
            elif profile == "one_beat":
                beats = to_beats([[rng.randrange(256), rng.randrange(16), rng.random() < 0.5] for _ in range(8)], index)
            else:
                beats = to_beats(pass_symbols(rng, profile), index)
            for beat in beats[1:-1]:
                if rng.random() < 0.02:
                    beat[6] = True
            ended_by_first = number + 1 < passes and (rng.random() < 0.25 or kind == "steady")
            if profile == "one_beat":
                ended_by_first = False
            if not ended_by_first:
                beats[-1][5] = True
            if number + 1 == passes:
                beats[-1][6] = True
            if kind == "steady":
                stream.add(beats, gap_chance=0.0)
                for position in range(len(stream.lines) - len(beats) + 8, len(stream.lines) - 1):
                    stream.mark(position, steady=True)
            else:
                stream.add(beats)
            if not ended_by_first and number + 1 < passes and rng.random() < 0.3:
                stream.add(junk(rng, rng.randrange(1, 4)))
            if kind == "normal" and number == 0 and len(beats) > 40 and rng.random() < 0.5:
                stream.mark(len(stream.lines) - len(beats) + 20, garble=True, config=random_config(rng))

        stream.mark(set_start, apply=True, config=config, enable=rng.random() < 0.3)
        if kind == "steady":
            quiet.update(range(set_start, len(stream.lines)))
        if kind == "last":
            stream.add(junk(rng, 3))

    # PAUSES
    # Enable falls while a beat inside an open pass is presented: at random,
    # and on the beat after one whose anchor starts a fill, so that the skid
    # buffer holds beats. They draw from a generator of their own, so the
    # stream stays as it was.
    pauser = random.Random(seed * 7 + 3)
    pause_next = False

    # REFERENCE
    lines = []
    for position, (beat, gap, control) in enumerate(stream.lines):
        closed = len(reference.sets)
        if control.get("reset"):
            reference.reset()
        if control.get("apply") or control.get("queue"):
            reference.config = control["config"]
        inside = reference.current is not None and not beat[4] and position not in quiet
        if inside and (pause_next or pauser.random() < 0.015):
            control["pause"] = True
        filled = sum(counters["filled"] for counters in reference.counters)
        reference.beat(beat)
        pause_next = (reference.current is not None and not beat[5]
                      and sum(counters["filled"] for counters in reference.counters) > filled
                      and pauser.random() < 0.5)
        data, rel, anchor, index, first, last, final = beat
        value = data | rel << 64 | anchor << 96 | index << 104 | first << 106 | last << 107 | final << 108
        value |= gap << GAP_SHIFT
        value |= int(bool(control.get("apply"))) << APPLY_BIT
        value |= int(bool(control.get("garble"))) << GARBLE_BIT
        value |= int(bool(control.get("enable"))) << ENABLE_BIT
        value |= int(bool(control.get("steady"))) << STEADY_BIT
        value |= int(bool(control.get("reset"))) << RESET_BIT
        value |= int(bool(control.get("pause"))) << PAUSE_BIT
        value |= int(bool(control.get("queue"))) << QUEUE_BIT
        threshold, split, limit = control.get("config", (0, 0, 0))
        value |= (limit << 9 | split << 3 | threshold) << CONFIG_SHIFT
        value |= closed << SETS_SHIFT
        lines.append(value)
    return lines, reference.sets, stream


def cross_check(stream, sets):
    """Runs the project's reference model on the same beats, where it exists."""
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
    sys.path.insert(0, root)
    try:
        from model.aligner import Aligner, Beat
    except ImportError:
        return "the reference model is not available"
    aligner = Aligner(config=(0, 0, 0))
    records = []
    for beat, _, control in stream.lines:
        if control.get("reset"):
            aligner.reset()
        if control.get("apply") or control.get("queue"):
            aligner.configure(control["config"])
        data, rel, anchor, index, first, last, final = beat
        record = aligner.accept(Beat(data=data, reliability=rel, anchor=anchor, pass_index=index,
                                     first=first, last=last, final=final))
        if record is not None:
            records.append(record)
    if len(records) != len(sets):
        return f"the reference model closes {len(records)} sets, this generator {len(sets)}"
    for number, (record, expected) in enumerate(zip(records, sets)):
        if record.mask != expected["mask"]:
            return f"set {number}: mask {record.mask:x} against {expected['mask']:x}"
        for index in range(4):
            if not record.mask >> index & 1:
                continue
            counters = record.counters[index]
            got = dict(filled=counters.filled, dropped=counters.dropped, ignored=counters.ignored)
            if got != expected["counters"][index]:
                return f"set {number} pass {index}: counters {got} against {expected['counters'][index]}"
            for address in range(WORDS):
                symbols = sum(int(s) << (8 * lane) for lane, s in enumerate(record.symbols[index][address]))
                reliability = sum(int(r) << (4 * lane) for lane, r in enumerate(record.reliability[index][address]))
                if (reliability << 64 | symbols) != expected["words"][WORDS * index + address]:
                    return f"set {number} pass {index} word {address} differs"
    return None


def main():
    parser = argparse.ArgumentParser(description="Random read-channel streams and the pass stores they must leave.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sets", type=int, default=12)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines, sets, stream = build(args.seed, args.sets)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "align_beats.hex"), "w") as beats_file:
        beats_file.write(f"{len(lines):040x}\n")
        for value in lines:
            beats_file.write(f"{value:040x}\n")
    with open(os.path.join(args.out, "align_sets.hex"), "w") as sets_file:
        sets_file.write(f"{len(sets):024x}\n")
        for record in sets:
            threshold, split, limit = record["config"]
            sets_file.write(f"{record['mask'] << 12 | limit << 9 | split << 3 | threshold:024x}\n")
            for name in ("filled", "dropped", "ignored"):
                for index in range(4):
                    sets_file.write(f"{record['counters'][index][name]:024x}\n")
            for word in record["words"]:
                sets_file.write(f"{word:024x}\n")

    disagreement = cross_check(stream, sets)
    totals = {name: sum(c[name] for record in sets for c in record["counters"]) for name in ("filled", "dropped", "ignored")}
    print(f"seed {args.seed}: {len(lines)} beats, {len(sets)} sets, counters {totals}")
    if disagreement is not None:
        print(f"reference model: {disagreement}")
    else:
        print("reference model: agrees")


if __name__ == "__main__":
    main()
