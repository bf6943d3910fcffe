"""Kit views, flow settings and netlists, read for the floorplan, pin and check scripts."""

import json
import os
import re
import subprocess

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_VIEWS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")


def read_settings(path):
    """Return the variables that a settings file sets, as Tcl evaluates them."""
    script = (
        "source {%s}\n"
        "set names [lsort [info globals]]\n"
        "set out {}\n"
        "foreach name $names {\n"
        "  if {$name in {argc argv argv0 auto_path env tcl_interactive tcl_library tcl_patchLevel tcl_version tcl_pkgPath errorInfo errorCode}} continue\n"
        "  if {[array exists ::$name]} continue\n"
        "  lappend out $name [set ::$name]\n"
        "}\n"
        "foreach {k v} $out { puts \"$k\\t[string map {\\n { }} $v]\" }\n" % path
    )
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    """Split a Tcl list of plain words and braced groups."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def macro_lef(name):
    """The LEF of a macro, from the SRAM library first."""
    for folder in (SRAM_VIEWS, PLATFORM):
        path = os.path.join(folder, "lef", name + ".lef")
        if os.path.exists(path):
            return path
    raise FileNotFoundError(name)


def lef_sizes(paths):
    """Width and height of each macro in the LEF files."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def cell_lef():
    return os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")


def netlist_instances(path, top):
    """Master and name of each instance in the top module of a flat netlist."""
    text = open(path).read()
    body = re.search(r"^module %s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M).group(1)
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances.append((master, name.lstrip("\\")))
    return instances


def netlist_ports(path, top):
    """Ports of the top module as (name, direction, width) in declaration order."""
    text = open(path).read()
    body = re.search(r"^module %s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M).group(1)
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                ports.append((name, direction, None))
            else:
                for bit in range(int(lsb), int(msb) + 1):
                    ports.append((name, direction, bit))
    return ports


def write_json(path, data):
    with open(path, "w") as out:
        json.dump(data, out, indent=1, sort_keys=True)
        out.write("\n")


def lef_pin_directions(paths):
    """Direction of each signal pin of each macro in the LEF files."""
    pins = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            found = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                found[pin.group(1)] = direction.group(1) if direction else "INOUT"
            pins[match.group(1)] = found
    return pins
