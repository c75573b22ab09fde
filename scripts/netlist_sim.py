import os
import re
import shlex
import subprocess
from pathlib import Path

CELL_SOURCES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]

PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b", re.M | re.S)


# The kit has cell models for RVT alone. LVT and SLVT cells differ only in their suffix, so each
# gets a renamed copy that shares the user primitives of the first.
def cell_models(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "asap7_cells.v"
    if target.exists():
        return target
    source = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    text = "\n".join((source / name).read_text() for name in CELL_SOURCES)
    parts = [text]
    for flavour in FLAVOURS[1:]:
        copy = PRIMITIVE.sub("", text)
        parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", copy))
    partial = target.with_suffix(".part")
    partial.write_text("\n".join(parts))
    partial.rename(target)
    return target


def module_ports(netlist, module):
    text = Path(netlist).read_text()
    match = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise SystemExit(f"{netlist}: no module {module}")
    return [name.strip() for name in match.group(1).split(",")]


def count_cells(netlist, pattern):
    count = 0
    cell = re.compile(r"^\s*(" + pattern + r")\s+\S")
    with open(netlist) as handle:
        for line in handle:
            if cell.match(line):
                count += 1
    return count


# the command line goes first into the log, so that a run can be repeated by hand
def simulate(sim, library_flag, models, sources, plusargs, log):
    command = shlex.split(sim) + [library_flag, str(models)] + [str(s) for s in sources] + plusargs
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, log.read_text().splitlines()[1:]
