"""Router marker map of a window"""

import collections
import os
import re
import sys

import odb

# Run with openroad -python. The window is given in um as x0,y0,x1,y1, and the
# table of every net goes to MER_MARKER_TABLE when it is set.
database_path = os.environ["MER_MARKER_DB"]
report_path = os.environ["MER_MARKER_REPORT"]
window = [float(value) for value in os.environ.get("MER_MARKER_WINDOW", "500,1700,700,1900").split(",")]
table_path = os.environ.get("MER_MARKER_TABLE")
depth_limit = 8


def fail(message):
    print(f"marker-map: FAIL, {message}")
    sys.exit(1)


# read the marker report
print(f"marker-map: reading {report_path}")
markers = []
marker = None
with open(report_path) as report:
    for number, line in enumerate(report, 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            marker = {"type": text.split(":", 1)[1].strip(), "nets": [], "others": []}
            markers.append(marker)
        elif text.startswith("srcs:") and marker is not None:
            for source in text.split()[1:]:
                kind, _, name = source.partition(":")
                (marker["nets"] if kind == "net" else marker["others"]).append(source)
        elif text.startswith("bbox") and marker is not None:
            found = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
            if not found:
                fail(f"line {number} of the report not understood: {text}")
            marker["box"] = [float(found.group(k)) for k in range(1, 5)]
            marker["layer"] = found.group(5)
        else:
            fail(f"line {number} of the report not understood: {text}")
if not markers or any("box" not in item for item in markers):
    fail("no markers, or a marker without a box")


def inside(box):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return window[0] <= x <= window[2] and window[1] <= y <= window[3]


local = [item for item in markers if inside(item["box"])]
print(f"marker-map: {len(markers)} markers, {len(local)} in x {window[0]:.0f} to {window[2]:.0f} um, "
      f"y {window[1]:.0f} to {window[3]:.0f} um")
kinds = collections.Counter((item["type"], item["layer"]) for item in local)
for (kind, layer), count in kinds.most_common():
    print(f"marker-map:   {count:6d} {kind} on {layer}")

# read the database
print(f"marker-map: reading {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def is_register(instance):
    master = instance.getMaster()
    return master.isSequential() or master.isBlock()


def is_buffer(instance):
    return re.search(r"__(buf|clkbuf|inv|clkinv|dlygate)", instance.getMaster().getName()) is not None


def register_name(instance):
    name = instance.getName().replace("\\", "")
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def loads_of(net):
    return [term for term in net.getITerms() if term.isInputSignal()]


def centre(instance):
    box = instance.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)


def origin(net):
    # step back over the buffers and inverters that repair added
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        term = driver_of(net)
        if term is None or not is_buffer(term.getInst()):
            return net
        inputs = [pin for pin in term.getInst().getITerms() if pin.isInputSignal() and pin.getNet()]
        if len(inputs) != 1:
            return net
        net = inputs[0].getNet()
    return net


def fanin_registers(net):
    found = set()
    frontier = [net]
    seen = set()
    for _ in range(depth_limit):
        following = []
        for item in frontier:
            if item.getName() in seen:
                continue
            seen.add(item.getName())
            term = driver_of(item)
            if term is None:
                found.add("port " + item.getName())
                continue
            instance = term.getInst()
            if is_register(instance):
                found.add(register_name(instance))
                continue
            following += [pin.getNet() for pin in instance.getITerms() if pin.isInputSignal() and pin.getNet()]
        frontier = following
    return found


def fanout_registers(net):
    found = set()
    frontier = [net]
    seen = set()
    for _ in range(depth_limit):
        following = []
        for item in frontier:
            if item.getName() in seen:
                continue
            seen.add(item.getName())
            if item.getBTerms():
                found.add("port")
            for term in loads_of(item):
                instance = term.getInst()
                if is_register(instance):
                    found.add(register_name(instance))
                    continue
                following += [pin.getNet() for pin in instance.getITerms() if pin.isOutputSignal() and pin.getNet()]
        frontier = following
    return found


def short_list(names):
    names = sorted(names)
    text = ",".join(re.sub(r"^.*/", "", name) for name in names[:4])
    return text + (f",+{len(names) - 4}" if len(names) > 4 else "")


# describe every net that a marker touches
per_net = collections.Counter()
for item in local:
    for source in set(item["nets"]):
        per_net[source.split(":", 1)[1]] += 1

rows = []
for name, count in per_net.items():
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} of the report is not in the database")
    if net.getSigType() in ("POWER", "GROUND"):
        rows.append({"net": name, "markers": count, "unit": "supply", "group": "supply", "driver": "-",
                     "fanout": 0, "box": (0, 0, 0, 0), "span": 0})
        continue
    term = driver_of(net)
    loads = loads_of(net)
    points = [centre(load.getInst()) for load in loads]
    if term is not None:
        driver = centre(term.getInst())
        points.append(driver)
        span = max((abs(x - driver[0]) + abs(y - driver[1]) for x, y in points), default=0)
        driver_text = f"{term.getInst().getName()} ({term.getInst().getMaster().getName().split('__')[-1]})"
    else:
        span = 0
        driver_text = "port"
    box = (min(p[0] for p in points), min(p[1] for p in points),
           max(p[0] for p in points), max(p[1] for p in points)) if points else (0, 0, 0, 0)
    source = origin(net)
    source_term = driver_of(source)
    if source_term is not None and is_register(source_term.getInst()):
        sources = {register_name(source_term.getInst())}
    else:
        sources = fanin_registers(source)
    unit = name.split("/")[0] if "/" in name else (term.getInst().getName().split("/")[0] if term else "top")
    group = f"{short_list(sources)} -> {short_list(fanout_registers(net))}"
    rows.append({"net": name, "markers": count, "unit": unit, "group": group, "driver": driver_text,
                 "fanout": len(loads), "box": box, "span": span})

# summary by unit and by group
units = collections.Counter()
for row in rows:
    units[row["unit"]] += row["markers"]
print("marker-map: markers on nets by unit (a marker counts once for each of its nets)")
for unit, count in units.most_common(8):
    print(f"marker-map:   {count:6d} {unit}")

groups = collections.defaultdict(list)
for row in rows:
    groups[(row["unit"], row["group"])].append(row)
print("marker-map: groups by source and destination registers")
print(f"marker-map:   {'markers':>7} {'nets':>5} {'fanout':>7} {'span um':>8}  unit: registers in -> registers out")
ranked = sorted(groups.items(), key=lambda entry: -sum(row["markers"] for row in entry[1]))
for (unit, group), members in ranked[:25]:
    total = sum(row["markers"] for row in members)
    fanout = max(row["fanout"] for row in members)
    span = max(row["span"] for row in members)
    print(f"marker-map:   {total:7d} {len(members):5d} {fanout:7d} {span:8.0f}  {unit}: {group}")

print("marker-map: nets with the most markers")
for row in sorted(rows, key=lambda row: -row["markers"])[:15]:
    box = row["box"]
    print(f"marker-map:   {row['markers']:5d} {row['net']} from {row['driver']}, fanout {row['fanout']}, "
          f"box {box[0]:.0f},{box[1]:.0f} to {box[2]:.0f},{box[3]:.0f} um, span {row['span']:.0f} um")

if table_path:
    with open(table_path, "w") as table:
        table.write("net,markers,unit,driver,fanout,x0,y0,x1,y1,span_um,group\n")
        for row in sorted(rows, key=lambda row: -row["markers"]):
            box = row["box"]
            table.write(f"{row['net']},{row['markers']},{row['unit']},{row['driver']},{row['fanout']},"
                        f"{box[0]:.1f},{box[1]:.1f},{box[2]:.1f},{box[3]:.1f},{row['span']:.1f},"
                        f"\"{row['group']}\"\n")
    print(f"marker-map: wrote {len(rows)} nets to {table_path}")
