#!/usr/bin/env python3
"""Best TX rate that the replay rows allow on a fixed ACK loop."""

import argparse
import bisect
import random
import sys

# Cycles from a frame's last row write to the header that can carry its ACK
# at the peer, when the peer is between frames (3 in this block, 122 on the
# link, 1 at the peer).
OUT_CYCLES = 126


def frame_rows(length):
    return (length + 8) // 128 + 1


def mac_beats(length):
    return (length + 8 + 127) // 128


class Engine:
    """One sender that starts each frame as early as its rows allow."""

    def __init__(self, lengths, loop, rows):
        self.lengths = lengths
        self.loop = loop
        self.rows = rows
        self.index = 0
        self.free_at = 0
        self.starts = []
        self.ends = []
        self.releases = []
        self.released_rows = []
        self.written = 0
        self.mac = 0
        self.waits = []

    def mid_frame_end(self, cycle):
        """End of the frame that is past its header at cycle, or None."""
        position = bisect.bisect_left(self.starts, cycle) - 1
        if position >= 0 and self.ends[position] >= cycle:
            return self.ends[position]
        return None

    def release_time(self, end, peer):
        if peer is None:
            return end + self.loop, 0
        ready = end + OUT_CYCLES
        peer_end = peer.mid_frame_end(ready)
        wait = 0 if peer_end is None else peer_end + 1 - ready
        return end + self.loop + wait, wait

    def rows_released_by(self, cycle):
        position = bisect.bisect_right(self.releases, cycle)
        return self.released_rows[position - 1] if position else 0

    def fits(self, start, rows):
        for offset in range(rows):
            held = self.written + offset - self.rows_released_by(start + offset)
            if held + 1 > self.rows:
                return False
        return True

    def step(self, cycle):
        """Start the next frame at cycle if it fits; returns False when done."""
        if self.index >= len(self.lengths):
            return False
        if cycle < self.free_at:
            return True
        length = self.lengths[self.index]
        rows = frame_rows(length)
        if not self.fits(cycle, rows):
            return True
        end = cycle + rows - 1
        self.starts.append(cycle)
        self.ends.append(end)
        self.written += rows
        self.mac += mac_beats(length)
        self.free_at = end + 1
        self.index += 1
        return True

    def settle(self, cycle, peer):
        """Fix the release of every frame whose peer header is now known."""
        while len(self.releases) < len(self.ends):
            end = self.ends[len(self.releases)]
            if peer is not None and end + OUT_CYCLES >= cycle:
                break
            release, wait = self.release_time(end, peer)
            if self.releases and release < self.releases[-1]:
                release = self.releases[-1]
            rows = frame_rows(self.lengths[len(self.releases)])
            total = (self.released_rows[-1] if self.released_rows else 0) + rows
            self.releases.append(release)
            self.released_rows.append(total)
            self.waits.append(wait)


def run(lengths, loop, both_ways, seed, rows):
    engine = Engine(lengths, loop, rows)
    peer = None
    if both_ways:
        peer_lengths = list(lengths)
        random.Random(seed + 1).shuffle(peer_lengths)
        peer = Engine(peer_lengths, loop, rows)
    cycle = 0
    while True:
        engine.settle(cycle, peer)
        if peer is not None:
            peer.settle(cycle, engine)
        going = engine.step(cycle)
        if peer is not None:
            peer.step(cycle)
        if not going:
            break
        cycle += 1
    # skip the first tenth, which starts with every row free
    skip = len(engine.starts) // 10
    first = engine.starts[skip]
    last = engine.ends[-1] + 1
    rows = sum(frame_rows(x) for x in engine.lengths[skip:])
    mac = sum(mac_beats(x) for x in engine.lengths[skip:])
    waits = engine.waits[skip:]
    mean_wait = sum(waits) / len(waits) if waits else 0.0
    return rows / (last - first), mac / (last - first), mean_wait


def lengths_for(low, high, count, seed):
    if low == high:
        return [low] * count
    generator = random.Random(seed)
    return [generator.randint(low, high) for _ in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", type=int, default=256, help="replay rows")
    parser.add_argument("--loops", default="255", help="comma-separated loop lengths in cycles")
    parser.add_argument("--frames", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    loops = [int(x) for x in arguments.loops.split(",")]
    cases = [(64, 64), (64, 247), (1518, 1518), (9216, 9216), (1518, 9216), (64, 9216)]
    for loop in loops:
        if arguments.rows == 256:
            print(f".. list-table:: Best rate at a {loop}-cycle loop, generated by scripts/replay_bound.py")
        else:
            command = f"scripts/replay_bound.py --rows {arguments.rows} --loops {arguments.loops}"
            print(f".. list-table:: Best rate with {arguments.rows} rows at a {loop}-cycle loop, generated by {command}")
        print("   :header-rows: 1")
        print()
        print("   * - Frame bytes")
        print("     - Rows")
        print("     - One way, PCS / MAC")
        print("     - Both ways, PCS / MAC")
        print("     - Mean wait both ways")
        for low, high in cases:
            name = f"{low:,}" if low == high else f"{low:,} to {high:,}"
            rows = f"{frame_rows(low)}" if low == high else f"{frame_rows(low)} to {frame_rows(high)}"
            print(f"running {name} bytes at a {loop}-cycle loop with {arguments.rows} rows", file=sys.stderr)
            lengths = lengths_for(low, high, arguments.frames, arguments.seed)
            one_pcs, one_mac, _ = run(lengths, loop, False, arguments.seed, arguments.rows)
            two_pcs, two_mac, wait = run(lengths, loop, True, arguments.seed, arguments.rows)
            print(f"   * - {name}")
            print(f"     - {rows}")
            print(f"     - {100 * one_pcs:.1f}% / {100 * one_mac:.1f}%")
            print(f"     - {100 * two_pcs:.1f}% / {100 * two_mac:.1f}%")
            print(f"     - {wait:.1f}")
        print()

if __name__ == "__main__":
    main()
