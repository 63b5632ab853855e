import os
import pathlib
import re

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")] + [
    PLATFORM / "lef" / "fakeram7_256x32.lef",
    PLATFORM / "lef" / "fakeregfile_64x64.lef",
]

# orientations that turn a master by 90 degrees swap its width and height
TURNED = {"E", "W", "FE", "FW"}


class LayoutError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}

    @property
    def area(self):
        return self.width * self.height

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "OUTPUT"]


def read_lefs(paths):
    masters = {}
    for path in paths:
        path = pathlib.Path(path)
        if not path.exists():
            raise LayoutError(f"{path}: no such LEF")
        master = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.directions[pin] = ""
            elif words[0] == "DIRECTION" and pin is not None:
                master.directions[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Pin:
    __slots__ = ("name", "net", "direction", "layer", "x", "y", "rect")

    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.layer = ""
        self.x = None
        self.y = None
        self.rect = None


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    """Statements of one DEF section, each as a list of words."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            elif word.endswith(";") and not word.endswith("\\;"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise LayoutError("DEF section ends inside a statement")


class Layout:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        if not self.path.exists():
            raise LayoutError(f"{self.path}: no such DEF")
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.layers = set()
        self._read()

    def _read(self):
        sections = {}
        current = None
        with self.path.open() as handle:
            for line in handle:
                stripped = line.strip()
                if current is None:
                    words = stripped.split()
                    if not words:
                        continue
                    if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                        current = words[0]
                        sections[current] = []
                    elif words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                        self.die = tuple(numbers[:4])
                    elif words[0] == "ROW":
                        self.rows.append(self._row(words))
                elif stripped.startswith("END " + current):
                    current = None
                else:
                    sections[current].append(stripped)
        for required in ("COMPONENTS", "PINS", "NETS"):
            if required not in sections:
                raise LayoutError(f"{self.path}: no {required} section")
        if self.design is None or self.units is None or self.die is None or not self.rows:
            raise LayoutError(f"{self.path}: DESIGN, UNITS, DIEAREA or ROW missing")
        self.die = tuple(value / self.units for value in self.die)
        self._components(sections["COMPONENTS"])
        self._pins(sections["PINS"])
        self._nets(sections["NETS"])
        self._special(sections.get("SPECIALNETS", []))
        self._blockages(sections.get("BLOCKAGES", []))

    def _row(self, words):
        # ROW name site x y orient DO nx BY ny STEP sx sy
        x, y = float(words[3]), float(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x = float(words[11]) if len(words) > 11 else 0.0
        return (x, y, count_x, count_y, step_x, words[2])

    def _components(self, lines):
        for words in statements(lines):
            if words[0] != "-":
                raise LayoutError(f"{self.path}: unparsed component {' '.join(words)}")
            name, master = unescape(words[1]), words[2]
            status, x, y, orient = "UNPLACED", None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "UNPLACED") and words[index - 1] == "+":
                    status = word
                    if word != "UNPLACED":
                        x = float(words[index + 2]) / self.units
                        y = float(words[index + 3]) / self.units
                        orient = words[index + 5]
            self.components[name] = Component(name, master, status, x, y, orient)

    def _pins(self, lines):
        for words in statements(lines):
            if words[0] != "-":
                raise LayoutError(f"{self.path}: unparsed pin {' '.join(words)}")
            pin = Pin(unescape(words[1]))
            index = 2
            while index < len(words):
                word = words[index]
                if word == "NET":
                    pin.net = unescape(words[index + 1])
                elif word == "DIRECTION":
                    pin.direction = words[index + 1]
                elif word == "LAYER" and not pin.layer:
                    pin.layer = words[index + 1]
                    numbers = [float(value) / self.units for value in words[index + 2:index + 12]
                               if re.fullmatch(r"-?\d+", value)][:4]
                    pin.rect = tuple(numbers)
                    self.layers.add(pin.layer)
                elif word == "LAYER":
                    self.layers.add(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin.x = float(words[index + 2]) / self.units
                    pin.y = float(words[index + 3]) / self.units
                index += 1
            self.pins[pin.name] = pin

    def _nets(self, lines):
        for words in statements(lines):
            if words[0] != "-":
                raise LayoutError(f"{self.path}: unparsed net {' '.join(words[:6])}")
            name = unescape(words[1])
            members = []
            index = 2
            while index < len(words) and words[index] != "+":
                if words[index] != "(":
                    raise LayoutError(f"{self.path}: unparsed net {name}")
                members.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            while index < len(words):
                if words[index] in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 1 < len(words):
                    self.layers.add(words[index + 1])
                index += 1
            self.nets[name] = members

    def _special(self, lines):
        for words in statements(lines):
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                    self.layers.add(words[index + 1])

    def _blockages(self, lines):
        for words in statements(lines):
            text = " ".join(words)
            numbers = [float(value) / self.units for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text) for value in value]
            self.blockages.append((words[1], text, tuple(numbers[:4])))

    def core(self, masters):
        """Bounding box of the rows and the macros, in microns."""
        row_height = self.row_height()
        boxes = []
        for x, y, count_x, count_y, step_x, site in self.rows:
            x, y = x / self.units, y / self.units
            boxes.append((x, y, x + count_x * step_x / self.units, y + row_height))
        for component in self.components.values():
            master = masters.get(component.master)
            if master is not None and master.kind.startswith("BLOCK") and component.x is not None:
                boxes.append(footprint(component, master))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def row_height(self):
        heights = sorted({row[1] for row in self.rows})
        if len(heights) < 2:
            raise LayoutError(f"{self.path}: fewer than two row heights")
        return (heights[1] - heights[0]) / self.units


def footprint(component, master):
    width, height = master.width, master.height
    if component.orient in TURNED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def connectivity(layout, masters):
    """Pin-to-net and net-to-driver maps of a layout."""
    pin_net = {}
    drivers = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                port = layout.pins.get(pin)
                if port is not None and port.direction == "INPUT":
                    drivers[net] = (inst, pin)
                continue
            component = layout.components.get(inst)
            if component is None:
                raise LayoutError(f"{layout.path}: net {net} names no component {inst}")
            master = masters.get(component.master)
            if master is None:
                raise LayoutError(f"{layout.path}: no LEF for {component.master}")
            if master.directions.get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    return pin_net, drivers


def buses(layout):
    """Ports of a layout grouped into buses: name -> (direction, width)."""
    found = {}
    for pin in layout.pins.values():
        if pin.direction not in ("INPUT", "OUTPUT"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin.name)
        name, bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        direction, width = found.get(name, (pin.direction, 0))
        if direction != pin.direction:
            raise LayoutError(f"{layout.path}: bus {name} mixes directions")
        found[name] = (direction, max(width, (bit + 1) if bit is not None else 0))
    return found
