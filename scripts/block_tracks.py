#!/usr/bin/env python3
"""Wires, vias and tracks over the derivative's SRAM block"""

import argparse

from def_layout import Layout
from lane_map import BUFFER, find_block, lane_bands, read_data

TOOL = "block tracks"
CLASSES = ("read bits", "eastern read data", "T2 to T3", "T1", "other")
SPACING = {"M3": 0.018, "M5": 0.024, "M6": 0.032, "M7": 0.032}
WIDTH = {"M3": 0.018, "M5": 0.024, "M6": 0.032, "M7": 0.032}


def root_driver(layout, net, limit=20):
    """The cell behind a net's chain of buffers and inverters."""
    for _ in range(limit):
        driver = layout.driver(net)
        if driver is None:
            return None
        instance = driver[0]
        if not BUFFER.match(layout.components[instance][0]):
            return instance
        inputs = layout.input_nets(instance)
        if not inputs:
            return instance
        net = inputs[0][1]
    return None


def free_tracks(layout, layer, axis, low, high, cut_low, cut_high):
    """Tracks of a layer between low and high, and those of them that a supply strap covers within the cut."""
    positions = layout.track_positions(layer, axis, low, high)
    reach = SPACING[layer] + WIDTH[layer] / 2
    blocked = set()
    for strap_layer, width, x0, y0, x1, y1 in layout.straps:
        if strap_layer != layer:
            continue
        if axis == "Y" and y0 == y1 and min(x0, x1) < cut_high and max(x0, x1) > cut_low:
            centre = y0
        elif axis == "X" and x0 == x1 and min(y0, y1) < cut_high and max(y0, y1) > cut_low:
            centre = x0
        else:
            continue
        for index, position in enumerate(positions):
            if abs(position - centre) < width / 2 + reach:
                blocked.add(index)
    return len(positions), len(blocked)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pairs", type=int, default=2, help="westernmost pairs whose read data crosses the SRAM block")
    parser.add_argument("--cuts", default="67.2,127.4,197.6",
                        help="x positions (um) at which the M6 wires of each lane's band are counted")
    arguments = parser.parse_args()
    layout = Layout(TOOL, arguments.def_file)
    block = find_block(layout, TOOL)
    lower_row, upper_row = block["lower_row"], block["upper_row"]
    block_left, block_right = lower_row[0], max(lower_row[2], block["table"][2])
    windows, bands = lane_bands(layout, TOOL)
    muxes, sram_nets, read_nets, drivers = read_data(layout, block, TOOL)
    western = set(range(4 * arguments.pairs))

    # classify the nets by the cell behind their buffers
    classes = {}
    for lane in range(16):
        for net in read_nets[lane] | sram_nets[lane]:
            classes[net] = "read bits" if lane in western else "eastern read data"
    for name in layout.nets:
        if name in classes:
            continue
        root = root_driver(layout, name)
        if root is not None and root.startswith("u_tx_forward/"):
            classes[name] = "T2 to T3"
        elif root is not None and root.startswith("u_tx_sequencer/"):
            classes[name] = "T1"
        else:
            classes[name] = "other"
    counts = {kind: sum(1 for value in classes.values() if value == kind) for kind in CLASSES}
    print(f"{TOOL}: nets by class: " + ", ".join(f"{kind} {counts[kind]}" for kind in CLASSES))

    # count the M6 wires of each lane's band at the cuts
    # Lane 0's band runs down to the die's edge, since the router also used the tracks below the core.
    cuts = [float(value) for value in arguments.cuts.split(",")]
    band_lanes = [lane for lane in range(16) if bands[lane][0] < block["top"]]
    print()
    print(f"{TOOL}: M6 wires in each lane's band over the SRAM block, at x " + ", ".join(f"{x:.1f}" for x in cuts)
          + " um; tracks are the band's M6 tracks, less those a supply strap covers")
    print(" | ".join(("lane", "band y", "tracks", "free") + tuple(f"x {x:.1f}: " + ", ".join(CLASSES) + ", all"
                                                                   for x in cuts)))
    for lane in band_lanes:
        low = layout.die[1] if lane == 0 else bands[lane][0]
        high = min(bands[lane][1], block["top"])
        total, blocked = free_tracks(layout, "M6", "Y", low, high, block_left, block_right)
        cells = []
        for x in cuts:
            seen = {}
            for name, net in layout.nets.items():
                for layer, x0, y0, x1, y1 in net["wires"]:
                    if layer == "M6" and y0 == y1 and low <= y0 < high and min(x0, x1) <= x <= max(x0, x1):
                        seen[name] = classes[name]
                        break
            values = [sum(1 for kind in seen.values() if kind == cls) for cls in CLASSES]
            cells.append(" ".join(str(value) for value in values) + f" = {len(seen)} "
                         f"({100 * len(seen) / (total - blocked):.0f}%)")
        print(f"{lane} | {low:.2f} to {high:.2f} | {total} | {total - blocked} | " + " | ".join(cells))

    # count the vias over the SRAM block
    in_sram = [b for _, _, b in block["srams"].values()] + [block["table"]]

    def over_sram(x, y):
        return any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in in_sram)

    pairs_of_layers = ("M1-M2", "M2-M3", "M3-M4", "M4-M5", "M5-M6", "M6-M7", "M7-M8")
    tally = {(cls, where, via): 0 for cls in CLASSES for where in ("SRAM", "channel") for via in pairs_of_layers}
    landings = {}
    for name, net in layout.nets.items():
        cls = classes[name]
        for lower_layer, upper_layer, x, y in net["vias"]:
            if not (block_left <= x <= block_right and lower_row[1] <= y <= block["top"]):
                continue
            key = f"{lower_layer}-{upper_layer}"
            if key not in pairs_of_layers:
                continue
            sram = over_sram(x, y)
            tally[(cls, "SRAM" if sram else "channel", key)] += 1
            if sram and key in ("M5-M6", "M6-M7"):
                landings.setdefault(cls, []).append((name, x, y))
    print()
    print(f"{TOOL}: signal vias inside the SRAM block's outline, over the SRAMs (and in the channels and halos)")
    print(" | ".join(("class",) + pairs_of_layers))
    for cls in CLASSES:
        print(f"{cls} | " + " | ".join(f"{tally[(cls, 'SRAM', via)]} ({tally[(cls, 'channel', via)]})"
                                       for via in pairs_of_layers))
    print("all | " + " | ".join(f"{sum(tally[(cls, 'SRAM', via)] for cls in CLASSES)} "
                                f"({sum(tally[(cls, 'channel', via)] for cls in CLASSES)})" for via in pairs_of_layers))

    # find the M6 tracks that a via landing takes over the SRAMs
    # Every read bit of the western pairs crosses the eastern pairs, so a track with a landing of another
    # net there is lost to a straight wire across the block.
    lane_of = {net: lane for lane in western for net in read_nets[lane] | sram_nets[lane]}
    start, _, step = layout.tracks[("M6", "Y")]
    east_left = block["pairs"][arguments.pairs][0]
    print()
    print(f"{TOOL}: via landings on M6 (M5-M6 and M6-M7 vias) over the SRAMs in each lane's band, by the landing "
          f"net's class, and the band's M6 tracks with a landing east of x {east_left:.2f} um (the eastern pairs)")
    print(" | ".join(("lane", "free tracks", "own read bits", "other read bits") + CLASSES[1:]
                     + ("tracks with an eastern read landing", "tracks with a landing of other nets")))
    for lane in band_lanes:
        low = layout.die[1] if lane == 0 else bands[lane][0]
        high = min(bands[lane][1], block["top"])
        total, blocked = free_tracks(layout, "M6", "Y", low, high, block_left, block_right)
        free = total - blocked
        counts = dict.fromkeys(("own read bits", "other read bits") + CLASSES[1:], 0)
        eastern_tracks = set()
        foreign_tracks = set()
        for cls in CLASSES:
            for name, x, y in landings.get(cls, []):
                if not low <= y < high:
                    continue
                own = lane_of.get(name) == lane
                key = cls if cls != "read bits" else "own read bits" if own else "other read bits"
                counts[key] += 1
                if x >= east_left and not own:
                    track = round((y - start) / step)
                    foreign_tracks.add(track)
                    if cls == "eastern read data":
                        eastern_tracks.add(track)
        print(f"{lane} | {free} | " + " | ".join(str(value) for value in counts.values())
              + f" | {len(eastern_tracks)} ({100 * len(eastern_tracks) / free:.0f}%) | "
                f"{len(foreign_tracks)} ({100 * len(foreign_tracks) / free:.0f}%)")

    # count the vertical wires across the rows' boundary and the block's top
    boundary = (lower_row[3] + upper_row[1]) / 2
    print()
    print(f"{TOOL}: vertical wires that cross y {boundary:.2f} um (between the rows) and y {block['top']:.2f} um "
          f"(the block's top) over each pair, against the vertical tracks there less those under a supply strap within 2 um of the cut "
          f"(all tracks in parentheses); M3 counts in the channel only, since the SRAMs block M1 to M4")
    print(" | ".join(("pair", "cut y", "M3 wires of free", "M5 wires of free", "M7 wires of free", "wires by class",
                      "all")))
    for pair, (left, right) in enumerate(block["pairs"]):
        channel = block["channels"][pair]
        for cut in (boundary, block["top"]):
            found = {}
            for name, net in layout.nets.items():
                for layer, x0, y0, x1, y1 in net["wires"]:
                    if x0 == x1 and layer in ("M1", "M3", "M5", "M7") and left <= x0 <= right \
                            and min(y0, y1) < cut < max(y0, y1):
                        found.setdefault(layer, set()).add(name)
            cells = []
            free = 0
            for layer in ("M3", "M5", "M7"):
                low, high = (channel if layer == "M3" else (left, right))
                total, blocked = free_tracks(layout, layer, "X", low, high, cut - 2.0, cut + 2.0)
                cells.append(f"{len(found.get(layer, ()))} of {total - blocked} ({total})")
                free += total - blocked
            nets = set().union(*found.values()) if found else set()
            by_class = ", ".join(f"{cls} {sum(1 for name in nets if classes[name] == cls)}" for cls in CLASSES)
            print(f"{pair} | {cut:.2f} | " + " | ".join(cells) + f" | {by_class} | {len(nets)} of {free} "
                  f"({100 * len(nets) / free:.0f}%)")


if __name__ == "__main__":
    main()
