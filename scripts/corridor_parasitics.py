#!/usr/bin/env python3
"""Parasitics of the western read data nets"""

import argparse
import os
import statistics

from def_layout import Layout, fail
from block_tracks import root_driver
from lane_map import find_block, read_data

TOOL = "corridor parasitics"


def unescape(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """Total, ground and coupling capacitance (fF), resistance (ohm) and coupled nets of the wanted nets."""
    if not os.path.exists(path):
        fail(TOOL, f"{path} does not exist")
    names = {}
    ids = {}
    nets = {}
    section = None
    current = None
    cap_unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                cap_unit = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                    if unescape(words[1]) in wanted:
                        ids[words[0]] = unescape(words[1])
                    continue
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    section = None
                elif not words:
                    continue
            if line.startswith("*D_NET"):
                words = line.split()
                current = ids.get(words[1])
                if current is not None:
                    nets[current] = {"total": float(words[2]) * cap_unit, "ground": 0.0, "coupling": 0.0,
                                     "resistance": 0.0, "aggressors": {}}
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "cap":
                words = line.split()
                if len(words) == 3:
                    nets[current]["ground"] += float(words[2]) * cap_unit
                elif len(words) == 4:
                    value = float(words[3]) * cap_unit
                    nets[current]["coupling"] += value
                    other = words[2].split(":")[0]
                    other = unescape(names.get(other, other))
                    nets[current]["aggressors"][other] = nets[current]["aggressors"].get(other, 0.0) + value
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    nets[current]["resistance"] += float(words[3])
    if cap_unit is None:
        fail(TOOL, f"{path} has no *C_UNIT")
    return nets


def read_timing(path):
    if not os.path.exists(path):
        fail(TOOL, f"{path} does not exist")
    rows = {}
    for line in open(path):
        words = line.split()
        if len(words) == 8 and words[0] != "net":
            net, driver, cell, driver_slew, load, load_slew, wire_delay, from_sram = words
            row = rows.setdefault(unescape(net), {"driver": driver, "cell": cell, "driver_slew": float(driver_slew),
                                                  "load_slew": 0.0, "wire_delay": 0.0, "from_sram": 0.0})
            row["load_slew"] = max(row["load_slew"], float(load_slew))
            row["wire_delay"] = max(row["wire_delay"], float(wire_delay))
            row["from_sram"] = max(row["from_sram"], float(from_sram))
    if len(rows) != 512:
        fail(TOOL, f"{path} holds {len(rows)} western read nets, not 512")
    print(f"{TOOL}: read {path}: {len(rows)} western read nets")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("timing_report", help="the report of scripts/corridor_timing.tcl")
    parser.add_argument("--pairs", type=int, default=2)
    arguments = parser.parse_args()
    layout = Layout(TOOL, arguments.def_file)
    block = find_block(layout, TOOL)
    muxes, _, read_nets, drivers = read_data(layout, block, TOOL)
    lanes = range(4 * arguments.pairs)
    timing = read_timing(arguments.timing_report)

    # take the net from each multiplexer or its driver to the capture cells
    final = {}
    for lane in lanes:
        for net in read_nets[lane]:
            if not any(load in drivers.get(lane, ()) for load, _ in layout.loads(net)):
                final[unescape(net)] = (lane, net)
    if set(final) != set(timing):
        fail(TOOL, f"the DEF's {len(final)} western read nets are not those of the timing report")
    all_reads = set()
    for lane in range(16):
        all_reads.update(unescape(net) for net in read_nets[lane])
    parasitics = read_spef(arguments.spef_file, set(final))
    if len(parasitics) != len(final):
        fail(TOOL, f"{arguments.spef_file} holds {len(parasitics)} of the {len(final)} western read nets")
    print(f"{TOOL}: read {arguments.spef_file}: {len(parasitics)} western read nets")

    # measure each net, and the whole route from the farther SRAM read pin
    def routed(net):
        return sum(abs(x1 - x0) + abs(y1 - y0) for _, x0, y0, x1, y1 in layout.nets[net]["wires"])

    length = {name: routed(net) for name, (lane, net) in final.items()}
    route = {}
    for name, (lane, net) in final.items():
        total = length[name]
        driver = layout.driver(net)[0]
        if driver in set().union(*drivers.values()):
            before = layout.input_nets(driver)[0][1]
            total += routed(before)
            driver = layout.driver(before)[0]
        sram_nets = [input_net for _, input_net in layout.input_nets(driver)
                     if layout.driver(input_net) and layout.components[layout.driver(input_net)[0]][0].startswith("fakeram")]
        route[name] = total + max(routed(input_net) for input_net in sram_nets)

    # classify the nets coupled to them
    escaped = {unescape(name): name for name in layout.nets}
    classes = {}
    for name in final:
        for other in parasitics[name]["aggressors"]:
            if other in classes:
                continue
            if other in all_reads:
                classes[other] = "read bits"
                continue
            root = root_driver(layout, escaped[other]) if other in escaped else None
            classes[other] = "T2 to T3" if root and root.startswith("u_tx_forward/") else \
                "T1" if root and root.startswith("u_tx_sequencer/") else "other"

    # print the longest net of each lane
    print()
    print(f"{TOOL}: longest read net of each lane, at SS without derates; R is the sum of the net's resistors, "
          f"C its total capacitance")
    print(" | ".join(("lane", "net", "driver", "length um", "from the SRAM pin um", "R ohm", "C fF", "coupling", "driver slew ps",
                      "load slew ps", "wire delay ps", "SRAM read pin to capture pin ps")))
    for lane in lanes:
        names = [name for name, (net_lane, _) in final.items() if net_lane == lane]
        name = max(names, key=lambda item: length[item])
        spef = parasitics[name]
        row = timing[name]
        print(f"{lane} | {name} | {row['cell']} | {length[name]:.1f} | {route[name]:.1f} | {spef['resistance']:.0f} | "
              f"{spef['total']:.1f} | {100 * spef['coupling'] / spef['total']:.0f}% | {row['driver_slew']:.1f} | "
              f"{row['load_slew']:.1f} | {row['wire_delay']:.1f} | {row['from_sram']:.1f}")

    # print the spread over each lane's nets
    print()
    print(f"{TOOL}: spread over each lane's 64 read nets, min / median / max")
    print(" | ".join(("lane", "driver", "length um", "from the SRAM pin um", "C fF", "coupling share", "of it to other read bits",
                      "to T1 and T2 to T3 wires",
                      "load slew ps", "wire delay ps", "SRAM read pin to capture pin ps")))

    def spread(values, digits=1):
        return f"{min(values):.{digits}f} / {statistics.median(values):.{digits}f} / {max(values):.{digits}f}"

    for lane in lanes:
        names = [name for name, (net_lane, _) in final.items() if net_lane == lane]
        cells = sorted({timing[name]["cell"] for name in names})
        share = [100 * parasitics[name]["coupling"] / parasitics[name]["total"] for name in names]
        def to_class(name, kind):
            return 100 * sum(value for other, value in parasitics[name]["aggressors"].items()
                             if classes[other] == kind) / parasitics[name]["coupling"]

        to_reads = [to_class(name, "read bits") for name in names]
        to_tx = [to_class(name, "T2 to T3") + to_class(name, "T1") for name in names]
        print(f"{lane} | {', '.join(cells)} | {spread([length[n] for n in names], 0)} | "
              f"{spread([route[n] for n in names], 0)} | "
              f"{spread([parasitics[n]['total'] for n in names])} | {spread(share, 0)}% | {spread(to_reads, 0)}% | "
              f"{spread(to_tx, 0)}% | "
              f"{spread([timing[n]['load_slew'] for n in names])} | {spread([timing[n]['wire_delay'] for n in names])} | "
              f"{spread([timing[n]['from_sram'] for n in names])}")
    worst_slew = max(final, key=lambda name: timing[name]["load_slew"])
    worst_delay = max(final, key=lambda name: timing[name]["from_sram"])
    print(f"{TOOL}: highest slew {timing[worst_slew]['load_slew']:.1f} ps on {worst_slew} (lane {final[worst_slew][0]}); "
          f"longest SRAM read pin to capture pin {timing[worst_delay]['from_sram']:.1f} ps on {worst_delay} "
          f"(lane {final[worst_delay][0]}, {length[worst_delay]:.0f} um)")


if __name__ == "__main__":
    main()
