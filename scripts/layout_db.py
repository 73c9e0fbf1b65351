# Readers for the DEF, LEF and settings files that the layout checks share

import os
import re
from dataclasses import dataclass, field


def unescape(name):
    return name.replace("\\", "")


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    layers: list
    x: float
    y: float


class LayoutError(Exception):
    pass


def read_lef(paths):
    macros = {}
    layers = []
    for path in paths:
        if not os.path.exists(path):
            raise LayoutError(f"LEF {path} is missing")
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layers.append(words[1])
                elif words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros, layers


def platform_lefs(platform, extra=()):
    paths = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    paths += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    paths += [f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeram_256x128.lef"]
    return paths + list(extra)


def points(text):
    return [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[\d.]+|\*)\s+(-?[\d.]+|\*)\s*\)", text.replace("*", "0"))]


class Def:
    def __init__(self, path):
        if not os.path.exists(path):
            raise LayoutError(f"DEF {path} is missing")
        self.path = path
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.special_wires = []
        self.routed_layers = set()
        self.tracks = []
        self.rows = []
        self.units = 1000.0
        self.die = None
        self._read()

    def _read(self):
        section = None
        statement = []
        with open(self.path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        box = points(line)
                        self.die = tuple(v / self.units for v in (*box[0], *box[1]))
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] == "TRACKS":
                        self.tracks.append(words)
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.append(line)
                if line.rstrip().endswith(";"):
                    getattr(self, "_" + section.lower())(" ".join(statement))
                    statement = []

    def _components(self, text):
        words = text.split()
        match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
        status, x, y, orient = ("UNPLACED", 0, 0, "N") if match is None else match.groups()
        name = unescape(words[1])
        self.components[name] = Component(name, words[2], status, float(x) / self.units, float(y) / self.units, orient)

    def _pins(self, text):
        words = text.split()
        name = unescape(words[1])

        def value(key, default=""):
            match = re.search(r"\+\s*" + key + r"\s+(\S+)", text)
            return match.group(1) if match else default

        layers = []
        for layer, box in re.findall(r"\+\s*LAYER\s+(\S+)\s+((?:\([^)]*\)\s*){2})", text):
            layers.append((layer, [(x / self.units, y / self.units) for x, y in points(box)]))
        match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        x, y = (None, None) if match is None else (float(match.group(1)) / self.units, float(match.group(2)) / self.units)
        self.pins[name] = Pin(name, unescape(value("NET")), value("DIRECTION"), value("USE", "SIGNAL"), layers, x, y)

    def _nets(self, text):
        head, _, routing = text.partition("+")
        words = head.split()
        name = unescape(words[1])
        self.nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+|Pad)", routing):
            self.routed_layers.add(layer)

    def _specialnets(self, text):
        for layer, width, path in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s*SHAPE\s+\w+\s+)?((?:\([^)]*\)\s*)+)", text):
            wire = [(x / self.units, y / self.units) for x, y in points(path)]
            self.special_wires.append((layer, float(width) / self.units, wire))

    def _blockages(self, text):
        match = re.search(r"LAYER\s+(\S+)", text)
        kind = match.group(1) if match else "PLACEMENT"
        for box in re.findall(r"RECT\s*((?:\([^)]*\)\s*){2})", text):
            (x0, y0), (x1, y1) = points(box)
            self.blockages.append((kind, x0 / self.units, y0 / self.units, x1 / self.units, y1 / self.units))

    def core(self):
        boxes = []
        for row in self.rows:
            x, y, count, step = float(row[3]), float(row[4]), int(row[7]), float(row[11])
            boxes.append((x, y, x + count * step, y))
        if not boxes:
            return self.die
        # ASAP7 rows are 0.27 um high
        top = max(b[1] for b in boxes) / self.units + 0.27
        return (min(b[0] for b in boxes) / self.units, min(b[1] for b in boxes) / self.units,
                max(b[2] for b in boxes) / self.units, top)

    def track_positions(self, layer, axis):
        for words in self.tracks:
            if words[1] == axis and words[-2] == layer:
                start, count, step = float(words[2]), int(words[4]), float(words[6])
                return [(start + i * step) / self.units for i in range(count)]
        return []

    def connections(self):
        by_pin = {}
        for net, terms in self.nets.items():
            for inst, pin in terms:
                by_pin[(inst, pin)] = net
        return by_pin


def footprint(component, macros):
    macro = macros.get(component.master)
    if macro is None:
        raise LayoutError(f"{component.name}: master {component.master} is in no LEF")
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_settings(path):
    if not os.path.exists(path):
        raise LayoutError(f"settings {path} are missing")
    values = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


def synchronizer_instances(rtl_dir):
    names = set()
    for folder, _, files in os.walk(rtl_dir):
        for file in files:
            if file.endswith(".sv"):
                with open(os.path.join(folder, file)) as text:
                    source = text.read()
                names.update(re.findall(r"\b(?:mre_sync|mre_reset_sync)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", source, re.S))
    return names
