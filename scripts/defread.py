import gzip
import os
import re


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.directions = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        name = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    self.directions[name] = {}
                elif name and words[0] == "CLASS" and pin is None:
                    self.classes[name] = " ".join(words[1:]).rstrip(" ;").strip()
                elif name and words[0] == "SIZE":
                    self.sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    self.directions[name][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self._parse(path)

    def _parse(self, path):
        with open_text(path) as handle:
            text = handle.read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if match:
            x0, y0, x1, y1 = (int(v) / self.units for v in match.groups())
            self.die = (x0, y0, x1, y1)
        pattern = r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
        for match in re.finditer(pattern, text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.group(2), *map(int, match.groups()[2:])
            self.rows.append((site, x / self.units, y / self.units, count_x, step_x / self.units))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._nets(self._section(text, "NETS"))

    def row_area(self, row_height=0.27):
        return sum(count * step * row_height for _, _, _, count, step in self.rows)

    @staticmethod
    def _section(text, name):
        start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
        if not start:
            return ""
        end = text.find("END %s" % name, start.end())
        return text[start.end():end]

    def _components(self, body):
        for record in body.split(";"):
            words = record.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            status, x, y, orient = None, None, None, None
            for index, word in enumerate(words):
                if word in ("+PLACED", "+FIXED", "+COVER") or (word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+"):
                    status = word.lstrip("+")
                    x = int(words[index + 2]) / self.units
                    y = int(words[index + 3]) / self.units
                    orient = words[index + 5]
                    break
            self.components[name.replace("\\", "")] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    def _pins(self, body):
        for record in body.split(";"):
            words = record.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            pin = {"direction": None, "layer": None, "x": None, "y": None, "use": None}
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED") and pin["x"] is None:
                    pin["x"] = int(words[index + 2]) / self.units
                    pin["y"] = int(words[index + 3]) / self.units
            self.pins[name] = pin

    def _nets(self, body):
        for record in body.split(";"):
            head = record.split("+", 1)[0]
            words = head.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in terms]


def platform_lefs():
    base = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_2048x39.lef"]
    return [os.path.join(base, name) for name in names]
