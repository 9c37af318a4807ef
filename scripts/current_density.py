# ------------------------------------------------------------------------------
# current_density.py  DC current density of supply straps and vias
# ------------------------------------------------------------------------------

import csv
import os
import re
import sys
from collections import defaultdict

from openroad import Design, Tech

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM_LEF = f"{FLOW_HOME}/platforms/ihp-sg13g2/lef"
TECH_LEF = f"{PLATFORM_LEF}/sg13g2_tech.lef"
LEFS = [TECH_LEF] + [f"{PLATFORM_LEF}/{name}" for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] + [
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{name}.lef"
    for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]
TILE = 20.0


class CheckError(Exception):
    pass


def read_limits(path):
    """Routing limits in mA per um of width, cut limits in mA per cut, and
    the minimum width of each routing layer."""
    layers, limits, kinds, widths = [], {}, {}, {}
    with open(path) as stream:
        text = stream.read()
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append(name)
        kinds[name] = kind.group(1)
        found = re.findall(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body, re.M)
        if len(found) > 1 or (found and not re.fullmatch(r"\s*[0-9.eE+-]+\s*", found[0])):
            raise CheckError(f"DCCURRENTDENSITY of {name} is not a single value")
        if found:
            limits[name] = float(found[0])
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        if width:
            widths[name] = float(width.group(1))
    cuts = {}
    for index, name in enumerate(layers[:-2]):
        if kinds[name] == "ROUTING" and kinds[layers[index + 1]] == "CUT" and kinds[layers[index + 2]] == "ROUTING":
            cuts[frozenset((name, layers[index + 2]))] = layers[index + 1]
    return limits, cuts, widths


def tiles(rect):
    x1, y1, x2, y2 = rect
    for tx in range(int(x1 // TILE), int(x2 // TILE) + 1):
        for ty in range(int(y1 // TILE), int(y2 // TILE) + 1):
            yield tx, ty


def cut_count(via):
    if via.hasParams():
        params = via.getViaParams()
        return params.getNumCutRows() * params.getNumCutCols()
    return sum(1 for box in via.getBoxes() if box.getTechLayer().getType() == "CUT")


def index_net(block, net_name):
    """Wire, pin and via shapes of one supply net, by layer and tile."""
    net = block.findNet(net_name)
    if net is None:
        raise CheckError(f"net {net_name} is not in the layout")
    scale = block.getDbUnitsPerMicron()
    shapes = defaultdict(list)
    vias = defaultdict(list)

    def rect(box):
        return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)

    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                cut = next(layer.getName() for layer in (b.getTechLayer() for b in via.getBoxes()) if layer.getType() == "CUT")
                entry = (id(box), cut, rect(box), cut_count(via))
                for tile in tiles(entry[2]):
                    vias[(cut,) + tile].append(entry)
            else:
                entry = ("wire", rect(box))
                for tile in tiles(entry[1]):
                    shapes[(box.getTechLayer().getName(),) + tile].append(entry)
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getType().startswith("CORE"):
            continue
        for layer, box in iterm.getGeometries():
            entry = ("pin", rect(box))
            for tile in tiles(entry[1]):
                shapes[(layer.getName(),) + tile].append(entry)
    return shapes, vias


def inside(rect, x, y, margin=0.001):
    return rect[0] - margin <= x <= rect[2] + margin and rect[1] - margin <= y <= rect[3] + margin


def distance(rect, x, y):
    return max(rect[0] - x, 0.0, x - rect[2]) + max(rect[1] - y, 0.0, y - rect[3])


def check_net(block, limits, cuts, min_widths, path):
    net_name = os.path.basename(path).split(".")[0]
    shapes, vias = index_net(block, net_name)
    worst = {}
    via_current = defaultdict(float)
    via_entry = {}
    narrow = 0
    rows = 0
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1].strip() != "Current":
            raise CheckError(f"{path} has no header of seven columns ending in Current")
        for number, row in enumerate(reader, start=2):
            try:
                layer_a, xa, ya, layer_b, xb, yb, current = row
                xa, ya, xb, yb, current = (float(value) for value in (xa, ya, xb, yb, current))
            except ValueError:
                raise CheckError(f"{path} line {number} cannot be read: {','.join(row)}")
            rows += 1
            milliamps = abs(current) * 1000.0

            if layer_a == layer_b:
                if layer_a not in limits:
                    raise CheckError(f"{path} line {number}: layer {layer_a} has no current limit")
                widths = []
                touching = []
                for kind, rect in shapes.get((layer_a, int(xa // TILE), int(ya // TILE)), []):
                    ends = inside(rect, xa, ya) + inside(rect, xb, yb)
                    if ends == 2 and abs(ya - yb) < 1e-6 and abs(xa - xb) > 1e-6:
                        widths.append(rect[3] - rect[1])
                    elif ends == 2 and abs(xa - xb) < 1e-6 and abs(ya - yb) > 1e-6:
                        widths.append(rect[2] - rect[0])
                    elif ends > 0:
                        touching.append(min(rect[2] - rect[0], rect[3] - rect[1]))

                # A segment that leaves its strap sideways, as the solver draws
                # some joints, is held to the narrowest shape it touches. One on
                # no strap or pin (inside a standard cell) is held to the
                # layer's minimum width.
                if widths:
                    width = max(widths)
                elif touching:
                    width = min(touching)
                elif layer_a in min_widths:
                    width = min_widths[layer_a]
                    narrow += 1
                else:
                    raise CheckError(f"{path} line {number}: layer {layer_a} has no minimum width")
                density = milliamps / width
                if density > worst.get(layer_a, (-1.0,))[0]:
                    worst[layer_a] = (density, xa, ya)
            else:
                cut = cuts.get(frozenset((layer_a, layer_b)))
                if cut is None:
                    raise CheckError(f"{path} line {number}: {layer_a} and {layer_b} are not joined by one cut layer")
                if cut not in limits:
                    raise CheckError(f"{path} line {number}: cut layer {cut} has no current limit")

                # The solver may put a via's nodes just beside its cuts, so the
                # via nearest the segment within a micron is taken.
                found = []
                for x, y in ((xa, ya), (xb, yb)):
                    for entry in vias.get((cut, int(x // TILE), int(y // TILE)), []):
                        if inside(entry[2], x, y, margin=1.0):
                            found.append((distance(entry[2], (xa + xb) / 2, (ya + yb) / 2), entry))
                if found:
                    entry = min(found, key=lambda item: item[0])[1]
                else:
                    entry = (("single", number), cut, (xa, ya, xa, ya), 1)
                    narrow += 1
                via_current[entry[0]] += milliamps
                via_entry[entry[0]] = entry

    if rows == 0:
        raise CheckError(f"{path} holds no segment")
    for key, milliamps in via_current.items():
        _, cut, rect, count = via_entry[key]
        density = milliamps / count
        if density > worst.get(cut, (-1.0,))[0]:
            worst[cut] = (density, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
    return net_name, rows, narrow, worst


def main(arguments):
    if len(arguments) < 2:
        raise CheckError("usage: current_density.py DEF NET.current.csv ...")
    def_file, current_files = arguments[0], arguments[1:]
    for path in [def_file, TECH_LEF] + current_files:
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")

    limits, cuts, min_widths = read_limits(TECH_LEF)
    tech = Tech()
    for lef in LEFS:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)
    block = design.getBlock()

    failures = []
    print("limits from the technology LEF: mA per um of width on metal, mA per cut on vias")
    for path in current_files:
        net_name, rows, narrow, worst = check_net(block, limits, cuts, min_widths, path)
        print(f"{net_name}: {rows} segments from {path}, {narrow} on no strap, via or macro pin (held to minimum width or one cut)")
        for layer in sorted(worst, key=lambda name: list(limits).index(name)):
            density, x, y = worst[layer]
            ratio = density / limits[layer]
            print(f"  {layer:10s} worst {density:9.4f} of {limits[layer]:6.2f}  {100 * ratio:6.1f}%  at ({x:.2f}, {y:.2f})")
            if ratio > 1.0:
                failures.append(f"{net_name} {layer} at ({x:.2f}, {y:.2f}) carries {density:.3f} against {limits[layer]:g}")
    return failures


if __name__ == "__main__":
    try:
        failures = main(sys.argv[1:])
    except Exception as error:
        print(f"FAIL current_density: {error}")
        sys.exit(1)
    if failures:
        print(f"FAIL current_density: {'; '.join(failures)}")
        sys.exit(1)
    print("PASS current_density")
    sys.exit(0)
