#!/usr/bin/env python3
"""Lane map of the derivative's read data corridor"""

import argparse
import re

from def_layout import Layout, fail

TOOL = "lane map"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
BUFFER = re.compile(r"^(BUF|HB|INV)")
SRAM = re.compile(r"g_ram\\?\[(\d+)\\?\]\.(u_ram_upper|u_ram)$")
T3_REGISTER = re.compile(r"^u_tx_merge/g_output\\?\[(\d)\\?\]\.(g_data\.u_main|u_aux)\.q\\?\[(\d+)\\?\]")
SKID_REGISTER = re.compile(r"^u_tx_merge/g_skid\\?\[(\d)\\?\]\.(u_head|u_tail)\.q\\?\[(\d+)\\?\]")
FILL = re.compile(r"^FILLER_")
PHYSICAL = re.compile(r"^(TAP_|PHY_EDGE_)")
HOLD = re.compile(r"^HB\d")
SPARE = re.compile(r"^spare_")


def span(values):
    return (min(values), max(values)) if values else (float("nan"), float("nan"))


def box(layout, instances):
    boxes = [layout.components[name][1:] for name in instances]
    if not boxes:
        return (float("nan"),) * 4
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def fanout_cone(layout, nets):
    """Combinational cells and the registers that end them, from a set of nets forward."""
    gates = set()
    ends = set()
    frontier = list(nets)
    seen_nets = set(nets)
    while frontier:
        net = frontier.pop()
        for instance, _ in layout.loads(net):
            master = layout.components[instance][0]
            if SEQUENTIAL.match(master):
                ends.add(instance)
                continue
            if instance in gates:
                continue
            gates.add(instance)
            for output in layout.output_nets(instance):
                if output not in seen_nets:
                    seen_nets.add(output)
                    frontier.append(output)
    return gates, ends


def fanin_cone(layout, net):
    """Cells from a net back to the registers that start it, those registers included."""
    cells = set()
    frontier = [net]
    seen = {net}
    while frontier:
        current = frontier.pop()
        driver = layout.driver(current)
        if driver is None or driver[0] in cells:
            continue
        instance = driver[0]
        cells.add(instance)
        if SEQUENTIAL.match(layout.components[instance][0]):
            continue
        for _, input_net in layout.input_nets(instance):
            if input_net not in seen:
                seen.add(input_net)
                frontier.append(input_net)
    return cells


def find_block(layout, tool):
    """Replay SRAMs, rows, frame table and pin channels of the SRAM block."""
    srams = {}
    table = None
    for name, (master, x0, y0, x1, y1) in layout.components.items():
        match = SRAM.search(name)
        if master == "fakeram_256x128" and match:
            srams[name] = (int(match.group(1)), match.group(2) == "u_ram_upper", (x0, y0, x1, y1))
        elif master == "fakeram7_256x32":
            table = (x0, y0, x1, y1)
    if len(srams) != 16 or table is None:
        fail(tool, f"expected 16 replay SRAMs and a frame table, found {len(srams)} and {0 if table is None else 1}")

    def outline(boxes):
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    lower_row = outline([b for _, is_upper, b in srams.values() if not is_upper])
    upper_row = outline([b for _, is_upper, b in srams.values() if is_upper])
    pairs = []
    channels = []
    for pair in range(4):
        west = outline([b for index, _, b in srams.values() if index == 2 * pair])
        east = outline([b for index, _, b in srams.values() if index == 2 * pair + 1])
        pairs.append((west[0], east[2]))
        channels.append((west[2], east[0]))
    block = {"srams": srams, "table": table, "lower_row": lower_row, "upper_row": upper_row,
             "top": max(upper_row[3], table[3]), "pairs": pairs, "channels": channels}
    print(f"{tool}: lower row x {lower_row[0]:.2f} to {lower_row[2]:.2f}, y {lower_row[1]:.2f} to {lower_row[3]:.2f} um; "
          f"upper row y {upper_row[1]:.2f} to {upper_row[3]:.2f} um; frame table x {table[0]:.2f} to {table[2]:.2f}, "
          f"y {table[1]:.2f} to {table[3]:.2f} um; channels "
          + ", ".join(f"{left:.2f} to {right:.2f}" for left, right in channels))
    return block


def lane_bands(layout, tool):
    """PCS TX pin window of each lane, and its band between the midpoints to the neighbouring windows."""
    windows = {}
    for name, (_, _, _, y) in layout.pins.items():
        match = re.match(r"^pcs_tx_data\[(\d+)\]$", name)
        if match:
            windows.setdefault(int(match.group(1)) // 64, []).append(y)
    if len(windows) != 16 or any(len(values) != 64 for values in windows.values()):
        fail(tool, "expected 16 lanes of 64 pcs_tx_data pins")
    windows = {lane: span(values) for lane, values in windows.items()}
    bands = {}
    for lane in range(16):
        low = layout.core[1] if lane == 0 else (windows[lane - 1][1] + windows[lane][0]) / 2
        high = layout.core[3] if lane == 15 else (windows[lane][1] + windows[lane + 1][0]) / 2
        bands[lane] = (low, high)
    return windows, bands


def read_data(layout, block, tool):
    """Bank multiplexers of each lane, the read nets after them, and the drivers on those nets."""
    muxes = {}
    sram_nets = {}
    for name, (index, _, _) in block["srams"].items():
        for pin, net in layout.pins_of.get(name, []):
            match = re.match(r"rd_out\[(\d+)\]$", pin)
            if not match:
                continue
            lane = 2 * index + int(match.group(1)) // 64
            sram_nets.setdefault(lane, set()).add(net)
            for load, _ in layout.loads(net):
                muxes.setdefault(lane, set()).add(load)
    if sum(len(cells) for cells in muxes.values()) != 1024:
        fail(tool, f"expected 1,024 bank multiplexers, found {sum(len(cells) for cells in muxes.values())}")
    read_nets = {}
    drivers = {}
    for lane, cells in muxes.items():
        for mux in cells:
            for net in layout.output_nets(mux):
                read_nets.setdefault(lane, set()).add(net)
                loads = layout.loads(net)
                if len(loads) == 1 and BUFFER.match(layout.components[loads[0][0]][0]):
                    drivers.setdefault(lane, set()).add(loads[0][0])
                    read_nets[lane].update(layout.output_nets(loads[0][0]))
    return muxes, sram_nets, read_nets, drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pairs", type=int, default=2, help="westernmost pairs whose read data crosses the SRAM block")
    parser.add_argument("--halo", type=float, default=1.0, help="keep-out around each SRAM (um)")
    parser.add_argument("--rank-width", type=float, default=15.0, help="width of the port-rank strips (um)")
    arguments = parser.parse_args()
    layout = Layout(TOOL, arguments.def_file)
    components = layout.components
    block = find_block(layout, TOOL)
    lower_row, upper_row, table = block["lower_row"], block["upper_row"], block["table"]
    windows, bands = lane_bands(layout, TOOL)
    muxes, _, read_nets, drivers = read_data(layout, block, TOOL)
    lanes = list(range(4 * arguments.pairs))
    print(f"{TOOL}: {sum(len(muxes[lane]) for lane in lanes)} multiplexers and "
          f"{sum(len(drivers.get(lane, ())) for lane in lanes)} buffers after them in lanes 0 to {lanes[-1]}")

    # find each lane's T3 registers, port ranks and capture cells
    t3_main = {}
    t3_aux = {}
    skid = {}
    for name in components:
        match = T3_REGISTER.match(name)
        if match and int(match.group(1)) < 8:
            lane = (128 * int(match.group(1)) + int(match.group(3))) // 64
            (t3_main if match.group(2).endswith("u_main") else t3_aux).setdefault(lane, set()).add(name)
            continue
        match = SKID_REGISTER.match(name)
        if match and int(match.group(1)) < 8:
            lane = (128 * int(match.group(1)) + int(match.group(3))) // 64
            skid.setdefault(lane, set()).add(name)
    port_ranks = {}
    for lane in lanes:
        cells = set()
        for bit in range(64 * lane, 64 * lane + 64):
            cells |= fanin_cone(layout, layout.pins[f"pcs_tx_data[{bit}]"][0])
        port_ranks[lane] = cells
    captures = {}
    for lane in lanes:
        final_nets = {net for net in read_nets[lane]
                      if not any(load in drivers.get(lane, ()) for load, _ in layout.loads(net))}
        gates, ends = fanout_cone(layout, final_nets)
        if ends != skid[lane]:
            fail(TOOL, f"lane {lane}: the read data ends at {len(ends)} registers, not at the lane's "
                       f"{len(skid[lane])} skid registers")
        captures[lane] = gates

    # print the lane map
    print()
    print(f"{TOOL}: lane map (um); port ranks are the cells from the lane's pcs_tx_data pins back to the T3 main "
          f"registers, the capture cells the skid registers and the gates between the read nets and them")
    print(" | ".join(("lane", "TX pins y", "port ranks x", "port ranks y", "T3 aux x", "T3 aux y", "capture x",
                      "capture y", "muxes y", "read bits on M6 y", "M6 read wire in band",
                      "M6 tracks a net takes over the block: mean, most, nets on one track")))
    for lane in lanes:
        ranks = port_ranks[lane]
        inside = {name for name in ranks if bands[lane][0] - 2 <= layout.center(name)[1] <= bands[lane][1] + 2}
        rank_box = box(layout, inside)
        aux_box = box(layout, t3_aux[lane])
        capture_box = box(layout, skid[lane] | captures[lane])
        mux_box = box(layout, muxes[lane])
        m6 = []
        in_band = 0.0
        total = 0.0
        tracks_per_bit = []
        for net in read_nets[lane]:
            heights = set()
            for layer, x0, y0, x1, y1 in layout.nets[net]["wires"]:
                if layer != "M6" or y0 != y1:
                    continue
                left, right = max(min(x0, x1), lower_row[0]), min(max(x0, x1), lower_row[2])
                if right <= left:
                    continue
                heights.add(y0)
                m6.append(y0)
                total += right - left
                if bands[lane][0] <= y0 <= bands[lane][1]:
                    in_band += right - left
            if heights and not any(load in drivers.get(lane, ()) for load, _ in layout.loads(net)):
                tracks_per_bit.append(len(heights))
        m6_span = span(m6)
        strays = sorted(ranks - inside)
        stray_text = "".join(f", {name} at y {layout.center(name)[1]:.1f}" for name in strays)
        print(f"{lane} | {windows[lane][0]:.2f} to {windows[lane][1]:.2f} | {rank_box[0]:.1f} to {rank_box[2]:.1f} | "
              f"{rank_box[1]:.1f} to {rank_box[3]:.1f} ({len(t3_main[lane] & ranks)} T3 main, {len(ranks)} cells"
              f"{stray_text}) | {aux_box[0]:.1f} to {aux_box[2]:.1f} | {aux_box[1]:.1f} to {aux_box[3]:.1f} | "
              f"{capture_box[0]:.1f} to {capture_box[2]:.1f} | {capture_box[1]:.1f} to {capture_box[3]:.1f} "
              f"({len(skid[lane])} skid, {len(captures[lane])} gates) | "
              f"{mux_box[1]:.1f} to {mux_box[3]:.1f} ({len(muxes[lane])}) | {m6_span[0]:.1f} to {m6_span[1]:.1f} | "
              f"{100 * in_band / total if total else 0:.0f}% of {total:.0f} um | "
              f"{sum(tracks_per_bit) / max(1, len(tracks_per_bit)):.1f}, {max(tracks_per_bit, default=0)}, "
              f"{sum(1 for count in tracks_per_bit if count == 1)} of {len(tracks_per_bit)}")
    m6_below = sum(abs(x1 - x0) for lane in lanes for net in read_nets[lane]
                   for layer, x0, y0, x1, y1 in layout.nets[net]["wires"]
                   if layer == "M6" and y0 == y1 and y0 < layout.core[1])
    print(f"{TOOL}: read wire on M6 below the core's bottom edge: {m6_below:.0f} um")

    # measure the lane sinks' distance from the clock pin
    clock_x, clock_y = layout.pins["core_clk"][2:]
    groups = {"capture": set().union(*(skid[lane] for lane in lanes)),
              "T3": set().union(*(t3_main[lane] | t3_aux[lane] for lane in lanes))}
    groups["other registers"] = {name for name, (master, *_) in components.items()
                                 if master.startswith(("DFF", "SDF")) and not SPARE.match(name)
                                 and not name.startswith("u_csr_axil/")} - groups["capture"] - groups["T3"]
    print()
    print(f"{TOOL}: Manhattan distance of the registers from the core_clk pin at x {clock_x:.1f}, y {clock_y:.1f} um "
          f"(other registers leave out the spare flops and csr_axil, the cfg_clk block)")
    for label, members in groups.items():
        distances = [abs(layout.center(name)[0] - clock_x) + abs(layout.center(name)[1] - clock_y) for name in members]
        print(f"{TOOL}: {label}: {len(members)} registers, {min(distances):.0f} to {max(distances):.0f} um, "
              f"mean {sum(distances) / len(distances):.0f} um")

    # sum the cells of the east strip beside each lane
    strip_left = lower_row[2] + arguments.halo
    core_right = layout.core[2]
    rank_left = core_right - arguments.rank_width
    placed = []
    for name, (master, x0, y0, x1, y1) in components.items():
        if FILL.match(name) or master.startswith("fakeram"):
            continue
        placed.append((name, (x0 + x1) / 2, (y0 + y1) / 2, (x1 - x0) * (y1 - y0)))

    def strip_figures(left, right, bottom, top):
        area = (right - left) * (top - bottom)
        cells = sum(a for _, x, y, a in placed if left <= x < right and bottom <= y < top)
        return area, cells

    print()
    print(f"{TOOL}: east strip beside each lane's band, x {strip_left:.2f} to {core_right:.2f} um (inner part to "
          f"{rank_left:.2f}, port-rank strip beyond); cell area of every placed cell but fill, taps included")
    print(" | ".join(("lane", "band y", "strip um2", "cells um2", "density", "inner part", "port-rank strip")))
    for lane in lanes:
        bottom, top = bands[lane]
        area, cells = strip_figures(strip_left, core_right, bottom, top)
        inner_area, inner_cells = strip_figures(strip_left, rank_left, bottom, top)
        outer_area, outer_cells = strip_figures(rank_left, core_right, bottom, top)
        print(f"{lane} | {bottom:.2f} to {top:.2f} | {area:.0f} | {cells:.0f} | {100 * cells / area:.0f}% | "
              f"{inner_cells:.0f} of {inner_area:.0f} ({100 * inner_cells / inner_area:.0f}%) | "
              f"{outer_cells:.0f} of {outer_area:.0f} ({100 * outer_cells / outer_area:.0f}%)")
    for label, left, bottom, top in (("upper row below the frame table", upper_row[2] + arguments.halo,
                                      upper_row[1], table[1]),
                                     ("frame table", table[2] + arguments.halo, table[1], table[3])):
        area, cells = strip_figures(left, core_right, bottom, top)
        inner_area, inner_cells = strip_figures(left, rank_left, bottom, top)
        print(f"{TOOL}: beside the {label}, x {left:.2f} to {core_right:.2f}, y {bottom:.2f} to {top:.2f}: "
              f"{cells:.0f} of {area:.0f} um2 ({100 * cells / area:.0f}%), inner part {inner_cells:.0f} of "
              f"{inner_area:.0f} um2 ({100 * inner_cells / inner_area:.0f}%)")

    # trace the bank select register's tree
    selects = [name for name in components if re.match(r"^u_replay_buffer/read_upper\$?_?", name)
               and SEQUENTIAL.match(components[name][0])]
    if len(selects) != 1:
        fail(TOOL, f"expected one bank select register (u_replay_buffer/read_upper), found {len(selects)}")
    select = selects[0]
    all_muxes = set().union(*muxes.values())
    tree = {}
    mux_pins = 0
    other_pins = 0
    frontier = [(net, 0) for net in layout.output_nets(select)]
    while frontier:
        net, level = frontier.pop()
        for instance, _ in layout.loads(net):
            if BUFFER.match(components[instance][0]) and instance not in tree:
                tree[instance] = level + 1
                frontier.extend((output, level + 1) for output in layout.output_nets(instance))
            elif instance in all_muxes:
                mux_pins += 1
            else:
                other_pins += 1
    select_x, select_y = layout.center(select)
    print()
    print(f"{TOOL}: bank select register {select} ({components[select][0]}) at x {select_x:.1f}, y {select_y:.1f} um, "
          f"{block['top'] - select_y:+.1f} um from the block's top; its tree has {len(tree)} buffers and inverters "
          f"in {max(tree.values())} levels and drives {mux_pins} multiplexer pins and {other_pins} other pins")
    for pair, (left, right) in enumerate(block["channels"]):
        members = [name for name in tree if left - 2 <= layout.center(name)[0] <= right + 2]
        pins = 0
        farthest = 0.0
        for name in members:
            for net in layout.output_nets(name):
                for load, _ in layout.loads(net):
                    if load in all_muxes:
                        pins += 1
                        x, y = layout.center(load)
                        farthest = max(farthest, abs(x - select_x) + abs(y - select_y))
        heights = span([layout.center(name)[1] for name in members])
        print(f"{TOOL}: channel {pair}: {len(members)} tree cells at y {heights[0]:.1f} to {heights[1]:.1f} um, "
              f"{pins} multiplexer pins, farthest multiplexer {farthest:.0f} um from the register (Manhattan)")
    outside = [name for name in tree if not any(left - 2 <= layout.center(name)[0] <= right + 2
                                               for left, right in block["channels"])]
    print(f"{TOOL}: {len(outside)} tree cells outside the channels, area of the tree "
          f"{sum(layout.area(name) for name in tree):.1f} um2")

    # sum the cells of each pin channel
    all_drivers = set().union(*drivers.values()) if drivers else set()
    sram_inputs = set()
    for name in block["srams"]:
        for pin, net in layout.pins_of.get(name, []):
            if pin in layout.inputs.get("fakeram_256x128", ()):
                driver = layout.driver(net)
                if driver:
                    sram_inputs.add(driver[0])
    kinds = ("multiplexers", "buffers after them", "bank select tree", "hold buffers", "SRAM input drivers",
             "taps and end caps", "other")

    def kind_of(name):
        master = components[name][0]
        if name in all_muxes:
            return "multiplexers"
        if name in all_drivers:
            return "buffers after them"
        if name in tree:
            return "bank select tree"
        if HOLD.match(master):
            return "hold buffers"
        if name in sram_inputs:
            return "SRAM input drivers"
        if PHYSICAL.match(name):
            return "taps and end caps"
        return "other"

    print()
    print(f"{TOOL}: pin channels inside the halos, from the core's bottom edge to the block's top: cells, um2 (share)")
    print(" | ".join(("channel", "row area um2") + kinds + ("all", "all but taps")))
    for pair, (left, right) in enumerate(block["channels"]):
        left, right = left + arguments.halo, right - arguments.halo
        area = (right - left) * (block["top"] - lower_row[1])
        sums = dict.fromkeys(kinds, 0.0)
        counts = dict.fromkeys(kinds, 0)
        for name, x, y, a in placed:
            if left <= x < right and lower_row[1] <= y < block["top"]:
                kind = kind_of(name)
                sums[kind] += a
                counts[kind] += 1
        logic = sum(sums.values()) - sums["taps and end caps"]
        print(f"{pair} ({left:.2f} to {right:.2f}) | {area:.0f} | "
              + " | ".join(f"{counts[key]}, {sums[key]:.1f} ({100 * sums[key] / area:.1f}%)" for key in kinds)
              + f" | {sum(sums.values()):.1f} ({100 * sum(sums.values()) / area:.1f}%) | "
                f"{logic:.1f} ({100 * logic / area:.1f}%)")

    # sum the cells around each lane's multiplexers
    print()
    print(f"{TOOL}: around the multiplexers of each lane (western pairs) or pair (eastern), the channel's width "
          f"between the halos over the multiplexers' heights")
    groups = [(f"lane {lane}", lane // 4, muxes[lane]) for lane in lanes]
    groups += [(f"pair {pair}", pair, set().union(*(muxes[lane] for lane in range(4 * pair, 4 * pair + 4))))
               for pair in range(arguments.pairs, 4)]
    for label, pair, members in groups:
        left, right = block["channels"][pair][0] + arguments.halo, block["channels"][pair][1] - arguments.halo
        bottom, top = box(layout, members)[1], box(layout, members)[3]
        area = (right - left) * (top - bottom)
        sums = dict.fromkeys(kinds, 0.0)
        for name, x, y, a in placed:
            if left <= x < right and bottom <= y < top:
                sums[kind_of(name)] += a
        logic = sum(sums.values()) - sums["taps and end caps"]
        print(f"{TOOL}: {label}, y {bottom:.1f} to {top:.1f}, {area:.0f} um2: multiplexers "
              f"{sums['multiplexers']:.1f} um2, buffers after them {sums['buffers after them']:.1f}, bank select tree "
              f"{sums['bank select tree']:.1f}, hold buffers {sums['hold buffers']:.1f}, SRAM input drivers "
              f"{sums['SRAM input drivers']:.1f}, other {sums['other']:.1f}; {logic:.1f} um2 "
              f"({100 * logic / area:.0f}%) without taps, {100 * sum(sums.values()) / area:.0f}% with them")

if __name__ == "__main__":
    main()
