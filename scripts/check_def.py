import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
MACRO_LEFS = [os.path.join(PLATFORM, "lef", f"{name}.lef")
              for name in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64")]

# physical cells that hold no logic and take no part in utilization or the Vt mix
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class CheckError(Exception):
    pass


def fail(name, reason):
    print(f"{name}: FAIL {reason}")
    sys.exit(1)


def run(name, main):
    try:
        main()
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        fail(name, f"cannot read the input: {error}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise CheckError(f"no macro sizes in {' '.join(paths)}")
    return sizes


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self._read()

    def _read(self):
        section = None
        statement = ""
        with open(self.path) as file:
            for line in file:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                        self.die = tuple(numbers[:4])
                    elif words[0] == "ROW":
                        self._row(words)
                    elif words[0] == "COMPONENTS":
                        section = "components"
                        statement = ""
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" in line:
                    self._component(statement)
                    statement = ""
        if self.units is None or self.die is None:
            raise CheckError(f"{self.path} has no UNITS or DIEAREA")
        if section is None:
            raise CheckError(f"{self.path} has no COMPONENTS")

    def _row(self, words):
        # ROW name site x y orient DO columns BY rows STEP dx dy
        x, y = float(words[3]), float(words[4])
        columns, rows = int(words[7]), int(words[9])
        step_x, step_y = float(words[11]), float(words[12])
        self.rows.append((words[2], x, y, columns, rows, step_x, step_y))

    def _component(self, text):
        words = text.replace("(", " ").replace(")", " ").split()
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"unreadable component: {text.strip()[:80]}")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 1]), float(words[index + 2]), words[index + 3])
        self.components.append((words[1].replace("\\", ""), words[2], place))

    def um(self, value):
        return value / self.units

    def core(self, site_sizes):
        if not self.rows:
            raise CheckError(f"{self.path} has no rows")
        left = bottom = float("inf")
        right = top = float("-inf")
        for name, x, y, columns, rows, step_x, step_y in self.rows:
            width, height = site_sizes[name]
            left = min(left, x)
            bottom = min(bottom, y)
            right = max(right, x + max(columns - 1, 0) * step_x + width * self.units)
            top = max(top, y + max(rows - 1, 0) * step_y + height * self.units)
        return tuple(self.um(value) for value in (left, bottom, right, top))


def read_site_sizes(path):
    sizes = {}
    site = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and site:
                sizes[site] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == site:
                site = None
    return sizes
