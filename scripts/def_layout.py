"""Routed layout from a DEF, with the cell views of the kit"""

import glob
import os
import re
import sys

HORIZONTAL = {"M2", "M4", "M6", "M8"}
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def fail(tool, message):
    sys.exit(f"{tool}: FAIL, {message}")


class Layout:
    """Cells, pins, supply straps and routed nets of one DEF, in um."""

    def __init__(self, tool, def_path, lef_paths=None):
        self.tool = tool
        if lef_paths is None:
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
            lef_paths = sorted(glob.glob(os.path.join(platform, "*.lef")))
        if not lef_paths:
            fail(tool, "no LEF files of the kit found")
        self.sizes = {}
        self.outputs = {}
        self.inputs = {}
        for path in lef_paths:
            self.read_lef(path)
        print(f"{tool}: read {len(lef_paths)} LEF files, {len(self.sizes)} cell views")
        if not os.path.exists(def_path):
            fail(tool, f"{def_path} does not exist")
        self.components = {}
        self.pins = {}
        self.straps = []
        self.nets = {}
        self.via_layers = {}
        self.tracks = {}
        self.rows = []
        self.dbu = None
        self.die = None
        self.read_def(def_path)
        if self.dbu is None or not self.components or not self.nets or not self.pins:
            fail(tool, f"{def_path} has no UNITS, COMPONENTS, PINS or NETS")
        if not self.rows:
            fail(tool, f"{def_path} has no rows")
        row_height = min(abs(a[1] - b[1]) for a, b in zip(self.rows, self.rows[1:]) if a[1] != b[1])
        self.core = (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                     max(r[2] for r in self.rows), max(r[1] for r in self.rows) + row_height)
        wires = sum(len(net["wires"]) for net in self.nets.values())
        vias = sum(len(net["vias"]) for net in self.nets.values())
        print(f"{tool}: read {def_path}: {len(self.components)} components, {len(self.pins)} pins, "
              f"{len(self.nets)} nets with {wires} wires and {vias} vias, {len(self.straps)} supply straps")
        self.pins_of = {}
        for name, net in self.nets.items():
            for instance, pin in net["pins"]:
                self.pins_of.setdefault(instance, []).append((pin, name))

    def read_lef(self, path):
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                self.outputs.setdefault(master, set())
                self.inputs.setdefault(master, set())
            elif master and len(words) >= 4 and words[0] == "SIZE":
                self.sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                (self.outputs if words[1] == "OUTPUT" else self.inputs)[master].add(pin)
            elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                master = None
                pin = None

    def read_def(self, path):
        section = None
        statement = []
        for line in open(path):
            text = line.strip()
            if not text:
                continue
            if section is None:
                words = text.split()
                if words[0] == "UNITS":
                    self.dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(value) / self.dbu for value in re.findall(r"-?\d+", text)[:4]]
                    self.die = tuple(values)
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    row = (x / self.dbu, y / self.dbu, (x + count * step) / self.dbu, y / self.dbu)
                    self.rows.append(row)
                elif words[0] == "TRACKS":
                    axis, start, count, step, layer = words[1], float(words[2]), int(words[4]), float(words[6]), words[8]
                    self.tracks.setdefault((layer, axis), (start / self.dbu, count, step / self.dbu))
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
                    section = words[0]
                continue
            if text.startswith("END ") and text.split()[1] == section:
                section = None
                continue
            if section == "NETS":
                if text.startswith("- ") and statement:
                    self.add_net(statement)
                    statement = []
                statement.append(text)
                if text.endswith(";"):
                    self.add_net(statement)
                    statement = []
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            record = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                self.add_component(record)
            elif section == "PINS":
                self.add_pin(record)
            elif section == "SPECIALNETS":
                self.add_straps(record)
            elif section == "VIAS":
                match = re.search(r"- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", record)
                if match:
                    self.via_layers[match.group(1)] = (match.group(2), match.group(3))

    def add_component(self, record):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if not match:
            return
        name, master, _, x, y, orient = match.groups()
        if master not in self.sizes:
            fail(self.tool, f"no LEF view of {master} ({name})")
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / self.dbu, float(y) / self.dbu
        self.components[name] = (master, x, y, x + width, y + height)

    def add_pin(self, record):
        name = record.split()[1]
        net = re.search(r"\+ NET (\S+)", record)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        if not layer or not place:
            return
        x = (float(place.group(1)) + (float(layer.group(2)) + float(layer.group(4))) / 2) / self.dbu
        y = (float(place.group(2)) + (float(layer.group(3)) + float(layer.group(5))) / 2) / self.dbu
        self.pins[name] = (net.group(1) if net else name, layer.group(1), x, y)

    def add_straps(self, record):
        for part in re.split(r"\+ ROUTED|NEW", record)[1:]:
            match = re.match(r"\s*(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", part)
            if not match or int(match.group(2)) == 0:
                continue
            layer, width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            self.straps.append((layer, float(width) / self.dbu, float(x0) / self.dbu, float(y0) / self.dbu,
                                float(x1) / self.dbu, float(y1) / self.dbu))

    def add_net(self, lines):
        record = " ".join(lines)
        head, _, routing = record.partition("+ ROUTED")
        name = head.split()[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", head.split("+", 1)[0])
        wires = []
        vias = []
        for part in routing.split(" NEW "):
            words = part.split()
            if not words or not words[0].startswith("M"):
                continue
            layer = words[0]
            if "RECT" in words:
                continue
            points = POINT.findall(part)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else float(px) / self.dbu
                ny = y if py == "*" else float(py) / self.dbu
                if x is not None:
                    wires.append((layer, x, y, nx, ny))
                x, y = nx, ny
            tail = part.rsplit(")", 1)[-1].split()
            if tail and x is not None:
                via = tail[0]
                layers = self.via_layers.get(via)
                if layers is None:
                    digits = re.match(r"VIA(\d)(\d)", via)
                    layers = (f"M{digits.group(1)}", f"M{digits.group(2)}") if digits else (layer, "?")
                vias.append((layers[0], layers[1], x, y))
        self.nets[name] = {"pins": pins, "wires": wires, "vias": vias}

    def center(self, instance):
        _, x0, y0, x1, y1 = self.components[instance]
        return (x0 + x1) / 2, (y0 + y1) / 2

    def area(self, instance):
        _, x0, y0, x1, y1 = self.components[instance]
        return (x1 - x0) * (y1 - y0)

    def driver(self, net):
        """Instance and pin that drive a net, or the port for a net driven from outside."""
        for instance, pin in self.nets[net]["pins"]:
            if instance == "PIN":
                continue
            if pin in self.outputs.get(self.components.get(instance, ("",))[0], ()):
                return instance, pin
        return None

    def output_nets(self, instance):
        master = self.components[instance][0]
        return [net for pin, net in self.pins_of.get(instance, []) if pin in self.outputs.get(master, ())]

    def input_nets(self, instance):
        master = self.components[instance][0]
        return [(pin, net) for pin, net in self.pins_of.get(instance, []) if pin in self.inputs.get(master, ())]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets[net]["pins"]
                if instance != "PIN" and instance in self.components
                and pin in self.inputs.get(self.components[instance][0], ())]

    def track_positions(self, layer, axis, low, high):
        """Positions of the tracks of a layer between low and high (um): axis Y gives horizontal tracks."""
        if (layer, axis) not in self.tracks:
            fail(self.tool, f"the DEF has no {axis} tracks on {layer}")
        start, count, step = self.tracks[(layer, axis)]
        first = max(0, int((low - start) // step) + 1)
        last = min(count - 1, int((high - start) // step))
        return [start + index * step for index in range(first, last + 1)]
