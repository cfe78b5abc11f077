import gzip
import re


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def plain_name(name):
    return name.replace("\\", "")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_rects = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" or (key == "SITE" and master is None and len(words) == 2):
                    master = Master(words[1])
                    master.kind = "SITE" if key == "SITE" else ""
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                    pin = None
                elif key == "CLASS" and pin is None and master.kind != "SITE":
                    master.kind = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = "INPUT"
                    master.pin_rects[pin] = []
                elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and key == "DIRECTION":
                    master.pins[pin] = words[1]
                elif pin is not None and key == "RECT":
                    master.pin_rects[pin].append(tuple(float(w) for w in words[1:5]))
    return masters


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"
        self.halo = None


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = {}
        self.placement_blockages = []


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def points(words):
    values = []
    for index, word in enumerate(words):
        if word == "(":
            values.append((words[index + 1], words[index + 2]))
    return values


def read_def(path):
    design = Design()
    with open_text(path) as source:
        text = source.read()

    header = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if header:
        design.units = float(header.group(1))
    scale = design.units

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design.die = tuple(float(v) / scale for v in die.groups())

    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design.rows.append((site, float(x) / scale, float(y) / scale, int(count_x), int(count_y),
                            float(step_x) / scale, float(step_y) / scale))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for words in statements(section.group(1) if section else ""):
        if words[0] != "-":
            continue
        component = Component(plain_name(words[1]), words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component.status = word
                component.x = float(words[index + 2]) / scale
                component.y = float(words[index + 3]) / scale
                component.orient = words[index + 5]
            elif word == "HALO":
                component.halo = tuple(float(v) / scale for v in words[index + 1:index + 5])
        design.components[component.name] = component

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for words in statements(section.group(1) if section else ""):
        if words[0] != "-":
            continue
        pin = {"name": plain_name(words[1]), "direction": "", "use": "SIGNAL", "layer": "", "rect": None, "at": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
                corners = points(words[index:index + 12])[:2]
                pin["rect"] = tuple(float(v) / scale for corner in corners for v in corner)
            elif word in ("PLACED", "FIXED"):
                pin["at"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
        design.pins[pin["name"]] = pin

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for words in statements(section.group(1) if section else ""):
        if words[0] != "-":
            continue
        name = plain_name(words[1])
        connections = []
        layers = set()
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((plain_name(words[index + 1]), plain_name(words[index + 2])))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                layers.add(words[position + 1])
        design.nets[name] = connections
        design.net_layers[name] = layers

    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for words in statements(section.group(1) if section else ""):
        if words[:2] == ["-", "PLACEMENT"]:
            for index, word in enumerate(words):
                if word == "RECT":
                    corners = points(words[index:index + 9])[:2]
                    design.placement_blockages.append(tuple(float(v) / scale for c in corners for v in c))
    return design


def row_boxes(design, masters):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        if site not in masters:
            raise ValueError("no LEF gives the size of site " + site)
        boxes.append((x, y, x + count_x * masters[site].width, y + (count_y - 1) * step_y + masters[site].height))
    return boxes


def placed_box(component, master):
    width, height = master.width, master.height
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def is_macro(master):
    return master.kind.startswith("BLOCK")


def is_physical(master):
    return master.kind in ("CORE SPACER", "CORE WELLTAP") or master.kind.startswith("ENDCAP")


def utilization(design, masters):
    if not design.rows:
        raise ValueError("the DEF has no rows, so it has no core")
    boxes = row_boxes(design, masters)
    x_low = min(b[0] for b in boxes)
    y_low = min(b[1] for b in boxes)
    x_high = max(b[2] for b in boxes)
    y_high = max(b[3] for b in boxes)
    core = (x_high - x_low) * (y_high - y_low)

    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            missing.add(component.master)
            continue
        if is_physical(master):
            continue
        area = master.width * master.height
        if is_macro(master):
            macro_area += area
        else:
            cell_area += area
    if missing:
        raise ValueError("no LEF gives the size of " + ", ".join(sorted(missing)[:5]))
    return {"core_um2": core, "cell_um2": cell_area, "macro_um2": macro_area,
            "core_box": (x_low, y_low, x_high, y_high),
            "percent": 100.0 * (cell_area + macro_area) / core}
