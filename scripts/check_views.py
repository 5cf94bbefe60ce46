#!/usr/bin/env python3
# Hand-off view check

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

CELL = "moissanite_hpd"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SUPPLY_TYPES = ("POWER", "GROUND")
BIT = re.compile(r"^(.*)\[(\d+)\]$")

LOAD_SCRIPT = r"""
read_db {odb}
set block [ord::get_db_block]
set die [$block getDieArea]
puts [list dbu [$block getDbUnitsPerMicron] [$die dx] [$die dy]]
foreach bterm [$block getBTerms] {{
  set box [$bterm getBBox]
  puts [list port [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
    [expr {{[$box xMin] - [$die xMin]}}] [expr {{[$box yMin] - [$die yMin]}}] \
    [expr {{[$box xMax] - [$die xMin]}}] [expr {{[$box yMax] - [$die yMin]}}]]
}}

read_lef {lef}
set master [[ord::get_db] findMaster {cell}]
if {{$master eq "NULL"}} {{
  puts [list lef_missing {cell}]
}} else {{
  puts [list lef_size [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {{
    set shapes {{}}
    foreach mpin [$mterm getMPins] {{
      foreach box [$mpin getGeometry] {{
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }}
    }}
    puts [list lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes]
  }}
  set layers {{}}
  foreach box [$master getObstructions] {{
    set layer [$box getTechLayer]
    if {{$layer ne "NULL" && [lsearch $layers [$layer getName]] < 0}} {{ lappend layers [$layer getName] }}
  }}
  puts [list lef_obstructions $layers]
}}

foreach {{corner file library}} {{{libraries}}} {{
  read_liberty $file
  set cell [[sta::find_liberty $library] find_liberty_cell {cell}]
  if {{$cell eq "NULL"}} {{
    puts [list lib_missing $corner]
    continue
  }}
  set ports [$cell liberty_port_iterator]
  while {{[$ports has_next]}} {{
    set port [$ports next]
    if {{[$port is_bus]}} {{
      set members [$port member_iterator]
      set bits {{}}
      while {{[$members has_next]}} {{
        set member [$members next]
        lappend bits [list [$member name] [get_property $member direction]]
      }}
      $members finish
      puts [list lib_bus $corner [$port name] [get_property $port direction] $bits]
    }} else {{
      puts [list lib_pin $corner [$port name] [get_property $port direction] [$port is_pwr_gnd]]
    }}
  }}
  $ports finish
}}
puts views_loaded
"""

failures = []


def fail(message):
    print(f"FAIL  {message}")
    failures.append(message)


def view_files(directory, level):
    name = f"{CELL}_{level}"
    files = {"gds": f"{name}.gds", "lef": f"{name}.lef", "netlist": f"{name}.v"}
    for corner in CORNERS:
        files[f"lib_{corner}"] = f"{name}_{corner}.lib"
        files[f"spef_{corner}"] = f"{name}_{corner}.spef"
    for mode in MODES:
        files[f"sdc_{mode}"] = f"{name}_{mode}.sdc"
    return {key: directory / value for key, value in files.items()}


def library_name(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
            if match:
                return match.group(1)
    return None


def netlist_ports(path):
    # Ports of the top module, bit by bit, from the written netlist
    text = path.read_text()
    module = re.search(rf"\bmodule\s+{CELL}\b(.*?)\bendmodule", text, re.S)
    if not module:
        return None
    ports = {}
    body = module.group(1)
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
    for match in declaration.finditer(body):
        direction, ranged, first, last, names = match.groups()
        for raw in names.split(","):
            port = raw.strip().lstrip("\\")
            if ranged:
                low, high = sorted((int(first), int(last)))
                for index in range(low, high + 1):
                    ports[f"{port}[{index}]"] = direction.upper()
            else:
                ports[port] = direction.upper()
    return ports


def compare(label, expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    if missing:
        fail(f"{label}: {len(missing)} ports missing: {', '.join(missing[:8])}")
    if extra:
        fail(f"{label}: {len(extra)} pins that are no port: {', '.join(extra[:8])}")
    for name in turned[:8]:
        fail(f"{label}: {name} is {found[name]}, the port is {expected[name]}")
    if not (missing or extra or turned):
        print(f"PASS  {label}: {len(found)} pins, names and directions as the ports")


def buses(names):
    groups = {}
    for name in names:
        match = BIT.match(name)
        if match:
            groups.setdefault(match.group(1), set()).add(int(match.group(2)))
    return groups


def check(arguments):
    directory = Path(arguments.dir)
    files = view_files(directory, arguments.level)
    print(f"check_views: level {arguments.level}, {directory}, ports from {arguments.odb}")

    # Every view present and not empty
    for key, path in files.items():
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"view {key}: {path} is missing or empty")
    if not Path(arguments.odb).is_file():
        fail(f"database {arguments.odb} is missing")
    if not files["lef"].is_file():
        return

    # Read the database, the LEF and each Liberty view back in one session
    libraries = []
    for corner in CORNERS:
        path = files[f"lib_{corner}"]
        if not path.is_file():
            continue
        library = library_name(path)
        if library is None:
            fail(f"view lib_{corner}: no library group in {path}")
            continue
        libraries += [corner, str(path), library]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    script = work / "load_views.tcl"
    script.write_text(LOAD_SCRIPT.format(odb=arguments.odb, lef=files["lef"], cell=CELL,
                                         libraries=" ".join(libraries)))
    print(f"reading the database, the LEF and {len(libraries) // 3} Liberty views in openroad")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(arguments.threads), str(script)],
                            capture_output=True, text=True)
    (work / "load_views.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "views_loaded" not in lines:
        fail(f"openroad did not read the views back (exit {result.returncode}, log {work / 'load_views.log'})")
        return
    for line in result.stdout.splitlines() + result.stderr.splitlines():
        if re.search(r"\[ERROR|^Error", line):
            fail(f"openroad: {line.strip()}")

    records = [tcl_list(line) for line in lines]
    records = [record for record in records if record]
    ports = {}
    supplies = set()
    port_boxes = {}
    lef_pins = {}
    lef_supplies = {}
    lef_shapes = {}
    lib_pins = {corner: {} for corner in CORNERS}
    lib_supplies = {corner: set() for corner in CORNERS}
    lib_buses = {corner: {} for corner in CORNERS}
    die = None
    lef_size = None
    obstructions = None
    for record in records:
        kind = record[0]
        if kind == "dbu":
            die = (int(record[2]), int(record[3]))
        elif kind == "port":
            name, direction, signal = record[1:4]
            if signal in SUPPLY_TYPES:
                supplies.add(name)
            else:
                ports[name] = direction
                port_boxes[name] = tuple(int(value) for value in record[4:8])
        elif kind == "lef_missing":
            fail(f"LEF: no macro {CELL}")
        elif kind == "lef_size":
            lef_size = (int(record[1]), int(record[2]))
        elif kind == "lef_pin":
            name, direction, signal, shapes = record[1:5]
            if signal in SUPPLY_TYPES:
                lef_supplies[name] = signal
            else:
                lef_pins[name] = direction
            lef_shapes[name] = [tcl_list(shape) for shape in tcl_list(shapes)]
        elif kind == "lef_obstructions":
            obstructions = tcl_list(record[1])
        elif kind == "lib_missing":
            fail(f"Liberty {record[1]}: no cell {CELL}")
        elif kind == "lib_pin":
            corner, name, direction, supply = record[1:5]
            if supply == "1":
                lib_supplies[corner].add(name)
            else:
                lib_pins[corner][name] = direction.upper()
        elif kind == "lib_bus":
            corner, name, direction, bits = record[1:5]
            members = [tcl_list(bit) for bit in tcl_list(bits)]
            lib_buses[corner][name] = [BIT.match(member[0]).group(2) if BIT.match(member[0]) else member[0]
                                       for member in members]
            for member in members:
                lib_pins[corner][member[0]] = member[1].upper()

    if not ports:
        fail(f"no signal port read from {arguments.odb}")
        return
    print(f"database: {len(ports)} signal ports, supplies {', '.join(sorted(supplies))}")
    port_buses = buses(ports)

    # Netlist: the top module's ports
    if files["netlist"].is_file():
        found = netlist_ports(files["netlist"])
        if found is None:
            fail(f"netlist: no module {CELL} in {files['netlist']}")
        else:
            compare("netlist", ports, found)

    # LEF: signal pins, their shapes at the ports' places, the supplies, size and blockages
    compare("LEF", ports, lef_pins)
    placed = 0
    for name in sorted(set(ports) & set(lef_pins)):
        shapes = lef_shapes.get(name, [])
        if not shapes:
            fail(f"LEF: pin {name} has no shape")
        elif tuple(int(value) for value in shapes[0][1:5]) != port_boxes[name] or len(shapes) > 1:
            fail(f"LEF: pin {name} lies at {shapes}, the port at {port_boxes[name]}")
        else:
            placed += 1
    print(f"LEF: {placed} pin shapes where the database has them")
    for name in sorted(supplies):
        if name not in lef_supplies:
            fail(f"LEF: supply {name} has no pin")
        elif not lef_shapes.get(name):
            fail(f"LEF: supply {name} has no shape")
    for name in sorted(set(lef_supplies) - supplies):
        fail(f"LEF: supply pin {name} is no supply port of the database")
    if lef_size != die:
        fail(f"LEF: size {lef_size} differs from the die {die}")
    if not obstructions:
        fail("LEF: no blockage")
    else:
        print(f"LEF: size as the die, blockages on {' '.join(obstructions)}, supplies "
              f"{', '.join(f'{name} ({kind})' for name, kind in sorted(lef_supplies.items()))}")

    # Liberty: pins, bus ranges and supplies at each corner
    for corner in CORNERS:
        if not files[f"lib_{corner}"].is_file():
            continue
        compare(f"Liberty {corner}", ports, lib_pins[corner])
        for name, indices in sorted(port_buses.items()):
            if name not in lib_buses[corner]:
                fail(f"Liberty {corner}: {name} is no bus")
            elif sorted(int(index) for index in lib_buses[corner][name]) != sorted(indices):
                fail(f"Liberty {corner}: bus {name} has bits {min(map(int, lib_buses[corner][name]))} to "
                     f"{max(map(int, lib_buses[corner][name]))}, the port {min(indices)} to {max(indices)}")
        for name in sorted(set(lib_buses[corner]) - set(port_buses)):
            fail(f"Liberty {corner}: bus {name} is no port bus")
        print(f"Liberty {corner}: buses {', '.join(sorted(lib_buses[corner]))}; supplies "
              f"{', '.join(sorted(lib_supplies[corner]))}")
        if lib_supplies[corner] != supplies:
            fail(f"Liberty {corner}: supply pins {sorted(lib_supplies[corner])}, the database's {sorted(supplies)}")


def tcl_list(text):
    # Split one Tcl list, as openroad printed it, into its elements
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            end = index + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            items.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[index:end].replace("\\", ""))
            index = end
    return items


def selftest(arguments):
    # Damage a copy of the views in each of several ways: each copy must fail the check
    work = Path(arguments.selftest)
    source = Path(arguments.dir)
    name = f"{CELL}_{arguments.level}"
    files = view_files(source, arguments.level)
    cases = {
        "lef_pin_removed": ("lef", lambda text: re.sub(r"\n  PIN m_lat_ready\n.*?\n  END m_lat_ready", "", text,
                                                       count=1, flags=re.S)),
        "lib_direction_turned": ("lib_TT", lambda text: re.sub(r'(pin\("stat_err"\)\s*\{\s*direction\s*:\s*)output',
                                                               r"\1input", text, count=1)),
        "lib_bus_narrowed": ("lib_FF", lambda text: re.sub(
            r'(type\s*\(\s*"?s_axis_tdata"?\s*\)\s*\{.*?bit_width\s*:\s*)64(;.*?bit_from\s*:\s*)63',
            r"\g<1>63\g<2>62", text, count=1, flags=re.S)),
        "netlist_port_removed": ("netlist", lambda text: re.sub(r"\n\s*input scan_mode;", "", text, count=1)),
        "spef_missing": ("spef_SS", None),
    }
    outcomes = []
    for case, (key, damage) in cases.items():
        copy = work / case
        if copy.exists():
            shutil.rmtree(copy)
        copy.mkdir(parents=True)
        for other, path in files.items():
            if other != key and path.exists():
                (copy / path.name).symlink_to(path.resolve())
        if damage is not None:
            text = files[key].read_text()
            damaged = damage(text)
            if damaged == text:
                print(f"FAIL  self-test {case}: the damage changed nothing in {files[key].name}")
                outcomes.append(False)
                continue
            (copy / files[key].name).write_text(damaged)
        print(f"self-test {case}: checking a copy with {key} damaged")
        result = subprocess.run([sys.executable, __file__, "--odb", arguments.odb, "--level", arguments.level,
                                 "--dir", str(copy), "--work", str(copy / "work"), "--threads", str(arguments.threads)],
                                capture_output=True, text=True)
        (work / f"{case}.log").write_text(result.stdout + result.stderr)
        reasons = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if result.returncode != 0 and reasons:
            print(f"PASS  self-test {case}: the check failed, as it must ({reasons[0][6:120]})")
            outcomes.append(True)
        else:
            print(f"FAIL  self-test {case}: the check passed a damaged view (log {work / case}.log)")
            outcomes.append(False)
    if not all(outcomes):
        print(f"check_views self-test: {outcomes.count(False)} of {len(outcomes)} damaged copies passed")
        return 1
    print(f"check_views self-test: all {len(outcomes)} damaged copies failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the database ports")
    parser.add_argument("--odb", required=True, help="final database, the reference for the ports")
    parser.add_argument("--level", required=True, help="level name in the view file names (A0, B0)")
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--work", help="folder for the openroad script and log (default DIR/work)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--selftest", metavar="WORK", help="check damaged copies of the views under WORK instead")
    arguments = parser.parse_args()
    if arguments.work is None:
        arguments.work = str(Path(arguments.dir) / "work")
    if arguments.selftest:
        return selftest(arguments)
    try:
        check(arguments)
    except Exception as error:
        fail(f"check_views stopped: {error!r}")
    if failures:
        print(f"check_views: {len(failures)} failures")
        return 1
    print("check_views: every view present, pins as the ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
