#!/usr/bin/env python3
"""Design description of a patched copy"""

import argparse
import json
import sys


def prefixed(value, prefix):
    if value is None:
        return None
    if isinstance(value, list):
        return [prefix + item for item in value]
    return prefix + value


def main():
    parser = argparse.ArgumentParser(description="write design.json of a patched copy, with its paths from the project root")
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("prefix", help="the copy's folder, from the project root")
    parser.add_argument("output")
    args = parser.parse_args()

    prefix = args.prefix.rstrip("/") + "/"
    with open(args.design) as stream:
        design = json.load(stream)

    # point every file of the copy at the copy
    for key in ("files", "inc", "spec", "model"):
        design[key] = prefixed(design.get(key), prefix)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = prefixed(bench.get(key), prefix)
    flow = design["flow"]
    flow["config"] = prefixed(flow.get("config"), prefix)
    flow["sdc"] = prefixed(flow.get("sdc"), prefix)

    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco-design: {args.output} names {len(design['files'])} RTL files under {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
