"""Fanout of the grant unit's map decodes"""

import collections
import os
import re
import sys

import odb

# Run with openroad -python on a database of the flow. A register's cone runs
# through logic up to the next registers. On a placed database the spans are
# measured from a driver to its farthest load.
database_path = os.environ["MER_FANOUT_DB"]
depth_limit = 16

print(f"decode-fanout: reading {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
placed = any(instance.isPlaced() for instance in block.getInsts())

# registers that write or read the maps, by unit and by slice
sources = re.compile(r"^u_grant/(gen_slice\\?\[\d+\\?\]\.u_slice/)?"
                     r"(write_first|write_end|write_from|write_to|write_valid|write_copy|write_enable|"
                     r"write_probe|clear_pending|clear_copy|clear_enable|state|decode_minislot|"
                     r"select_hit|select_low)(\\?\[\d+\\?\])*\$")
map_flop = re.compile(r"map_(granted|probe)")


def is_register(instance):
    master = instance.getMaster()
    return master.isSequential() or master.isBlock()


def output_nets(instance):
    return [term.getNet() for term in instance.getITerms() if term.isOutputSignal() and term.getNet()]


def loads(net):
    # the scan chains that the flow stitches are not part of the function
    return [term.getInst() for term in net.getITerms()
            if term.isInputSignal() and term.getMTerm().getName() not in ("SCD", "SCE")]


def centre(instance):
    box = instance.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)


def span(net):
    drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
    if not placed or not drivers:
        return 0.0
    x, y = centre(drivers[0])
    return max((abs(px - x) + abs(py - y) for px, py in map(centre, loads(net))), default=0.0)


def cone(instance):
    # nets, gates and map flops reached through logic, up to the next registers
    nets = {}
    gates = set()
    maps = set()
    frontier = output_nets(instance)
    for _ in range(depth_limit):
        following = []
        for net in frontier:
            if net.getName() in nets:
                continue
            nets[net.getName()] = (len(loads(net)), span(net))
            for load in loads(net):
                if is_register(load):
                    if map_flop.search(load.getName()):
                        maps.add(load.getName())
                else:
                    gates.add(load.getName())
                    following += output_nets(load)
        frontier = following
    return nets, gates, maps


# map flops and the gates that read them
readers = {}
for instance in block.getInsts():
    if is_register(instance) and map_flop.search(instance.getName()):
        readers[instance.getName()] = {load.getName() for net in output_nets(instance) for load in loads(net)}


groups = collections.defaultdict(list)
for instance in block.getInsts():
    found = sources.match(instance.getName())
    if not found or not is_register(instance):
        continue
    name = found.group(2)
    where = "slice" if found.group(1) else "unit"
    select = name in ("decode_minislot", "select_hit", "select_low")
    own = output_nets(instance)
    nets, gates, maps = cone(instance)
    groups[(where, name)].append({
        "own": max((len(loads(net)) for net in own), default=0),
        "own_span": max((span(net) for net in own), default=0.0),
        "nets": nets,
        "maps": len(maps),
        "reads": sum(1 for gates_read in readers.values() if gates_read & gates) if select else 0,
    })

if not groups:
    sys.exit("decode-fanout: FAIL, no map registers found in the grant unit")

print(f"decode-fanout: {len(readers)} map flops")
print(f"decode-fanout: {'registers':>9} {'own fanout':>10} {'cone nets':>9} {'cone fanout':>11} "
      f"{'writes':>6} {'reads':>5} {'own span':>8} {'cone span':>9} {'mean':>5}  register")
for (where, name), members in sorted(groups.items()):
    cone_nets = {}
    for member in members:
        cone_nets.update(member["nets"])
    cone_fanout = max((fanout for fanout, _ in cone_nets.values()), default=0)
    cone_span = max((length for _, length in cone_nets.values()), default=0.0)
    mean_span = sum(length for _, length in cone_nets.values()) / max(len(cone_nets), 1)
    own_span = max(m["own_span"] for m in members)
    spans = f"{own_span:8.0f} {cone_span:9.0f} {mean_span:5.0f}" if placed else f"{'-':>8} {'-':>9} {'-':>5}"
    print(f"decode-fanout: {len(members):9d} {max(m['own'] for m in members):10d} {len(cone_nets):9d} "
          f"{cone_fanout:11d} {max(m['maps'] for m in members):6d} {max(m['reads'] for m in members):5d} "
          f"{spans}  {where} {name}")
