#!/usr/bin/env python3
"""Hand-off views of two releases compared"""

import argparse
import bisect
import collections
import os
import re
import sys

SPARE = "spare_"
SAME_KINDS = (".lef", ".sdc", ".stil", ".svf")
CHANGED_KINDS = (".gds", ".v", ".spef", ".lib")
REPORTED_KINDS = (".tsv",)

# A spare cell that loads no functional net can move a timing value only through routes that
# the spares' tie nets pushed aside. The hand-off already holds its constraints to sign-off's slack
# within 5 ps, so a larger change is one that a chip team would see and has to be explained.
LIBERTY_BOUND_PS = 5.0

# Lines that name the level's own files, in which the newer release's level names are read as the
# older one's: the title of flattened constraints, the sources of a scan description and the name
# of a timing view's library
NAMING_LINES = {
    ".sdc": re.compile(r"^# \S+, flattened$"),
    ".stil": re.compile(r"^  Source .*;$"),
    ".lib": re.compile(r"^library \(\S+\) \{$"),
}


def views(folder, level, problems):
    """Files of a hand-off folder by the part of their name after the level's name."""
    found = {}
    for name in sorted(os.listdir(folder)):
        if name == "MANIFEST.tsv":
            continue
        if not name.startswith(level) or name[len(level)] not in "._":
            problems.append("%s/%s is not named after the level %s" % (folder, name, level))
            continue
        found[name[len(level):]] = os.path.join(folder, name)
    return found


def kind(suffix):
    return "." + suffix.rsplit(".", 1)[-1]


def renamed(path, names):
    """Bytes of a file, with the newer level names read as the older ones in the naming lines."""
    data = open(path, "rb").read()
    pattern = NAMING_LINES.get(kind(path))
    if not pattern or not names:
        return data, 0
    words = re.compile(r"(?<![A-Za-z0-9])(%s)(?![A-Za-z0-9])" % "|".join(sorted(map(re.escape, names), key=len, reverse=True)))
    lines = data.decode().split("\n")
    count = 0
    for index, line in enumerate(lines):
        if pattern.match(line):
            new = words.sub(lambda match: names[match.group(1)], line)
            count += new != line
            lines[index] = new
    return "\n".join(lines).encode(), count


def first_difference(old, new):
    for number, (a, b) in enumerate(zip(old.split(b"\n"), new.split(b"\n")), 1):
        if a != b:
            return "line %d: %r against %r" % (number, a[:80].decode(errors="replace"), b[:80].decode(errors="replace"))
    return "one file ends first"


# Netlists

def netlist(path):
    """Statements of a netlist as lists of tokens. An escaped name runs to the next white space."""
    text = open(path).read()
    tokens = re.findall(r"\\\S+|[\w$]+(?:'[\w]+)?|[^\s\w]", text)
    statements = []
    current = []
    for token in tokens:
        if token in (";", "endmodule"):
            if current:
                statements.append(current)
            if token == "endmodule":
                statements.append([token])
            current = []
        else:
            current.append(token)
    if current:
        statements.append(current)
    return statements


def describe(statement):
    """Kind and name of a statement, and the nets on each pin of an instance."""
    first = statement[0]
    if first in ("module", "endmodule", "assign"):
        return first, " ".join(statement[1:2]), {}
    if first in ("input", "output", "inout"):
        return first, statement[-1], {}
    if first in ("wire", "supply0", "supply1"):
        return "net", statement[-1], {}
    pins = {}
    index = 2
    while index < len(statement):
        if statement[index] == "." and index + 2 < len(statement):
            depth, end = 0, index + 2
            while end < len(statement):
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                if depth == 0:
                    break
                end += 1
            pins[statement[index + 1]] = statement[index + 3:end]
            index = end
        index += 1
    return "instance", statement[1], pins


def plain(name):
    return name.lstrip("\\")


def compare_netlists(old_path, new_path, problems):
    """Spare instances and nets that the newer netlist adds, and the masters that either places."""
    old = collections.Counter(" ".join(s) for s in netlist(old_path))
    new = collections.Counter(" ".join(s) for s in netlist(new_path))
    if old == new:
        problems.append("%s: the same netlist as %s, without spares" % (new_path, old_path))
    listed = {text.split()[0] for text in set(old) | set(new) if describe(text.split())[0] == "instance"}
    supplies = {describe(s.split())[1] for s in new if s.startswith("inout ")}
    removed = old - new
    added = new - old
    masters = collections.Counter()
    nets = 0
    found = []
    for text in sorted(removed):
        what, name, _ = describe(text.split())
        found.append("%s %s of the older release is gone or changed" % (what, name))
    for text in sorted(added):
        what, name, pins = describe(text.split())
        if not plain(name).startswith(SPARE):
            found.append("%s %s is new or changed, and not a spare" % (what, name))
        elif what == "net":
            nets += 1
        elif what != "instance":
            found.append("%s %s is not an instance or a net" % (what, name))
        else:
            masters[text.split()[0]] += 1
            for pin, net in sorted(pins.items()):
                if net and not (len(net) == 1 and (plain(net[0]).startswith(SPARE) or net[0] in supplies)):
                    found.append("spare %s pin %s drives or loads %s" % (name, pin, " ".join(net)))

    # Name the first ten differences and count the rest
    problems.extend("%s: %s" % (new_path, line) for line in found[:10])
    if len(found) > 10:
        problems.append("%s: %d more differences" % (new_path, len(found) - 10))
    summary = ", ".join("%d %s" % (count, master) for master, count in sorted(masters.items()))
    return masters, listed, "%d spare instances (%s) and %d spare nets added" % (sum(masters.values()), summary or "none", nets)


# Parasitics

def spef_nets(path):
    """Total capacitance of each net, in pF, and the file's lines but its date."""
    names = {}
    nets = {}
    scale = 1.0
    lines = []
    with open(path) as file:
        for line in file:
            if line.startswith("*DATE"):
                continue
            lines.append(line)
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words[0] == "*D_NET":
                nets[names.get(words[1], words[1])] = float(words[2]) * scale
    return nets, lines


def compare_spef(old_path, new_path, problems):
    """Nets that the newer parasitics add, which must be spares' nets, and the largest change of the others."""
    old, old_lines = spef_nets(old_path)
    new, new_lines = spef_nets(new_path)
    gone = sorted(set(old) - set(new))
    extra = sorted(set(new) - set(old))
    strange = [name for name in extra if not plain(name).startswith(SPARE)]
    if old_lines == new_lines:
        problems.append("%s: the same parasitics as %s, without the spares' nets" % (new_path, old_path))
    elif len(extra) == len(strange):
        problems.append("%s: no spare net that %s lacks" % (new_path, old_path))
    for name in gone[:5] + strange[:5]:
        problems.append("%s: net %s %s" % (new_path, name, "is gone" if name in gone else "is new and not a spare"))
    if len(gone) + len(strange) > 10:
        problems.append("%s: %d nets gone and %d new nets that are not spares" % (new_path, len(gone), len(strange)))
    changes = [abs(new[name] - old[name]) for name in old if name in new]
    moved = sum(change > 1e-9 for change in changes)
    return "%d spare nets added, %d nets of both with another capacitance, largest change %.2f fF" % (
        len(extra) - len(strange), moved, 1000 * max(changes, default=0.0))


# Layout streams

def stream_cells(path):
    """Instances of each master in the stream's top cell."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        return None, "%d top cells" % len(tops)
    counts = collections.Counter()
    for inst in tops[0].each_inst():
        counts[inst.cell.name] += inst.size()
    return counts, tops[0].name


def compare_gds(old_path, new_path, netlist_masters, problems):
    """Fill and via cells aside, the top cell must gain exactly the cells that the netlist gains."""
    old, old_top = stream_cells(old_path)
    new, new_top = stream_cells(new_path)
    if old is None or new is None:
        problems.append("%s: %s against %s" % (new_path, new_top, old_top))
        return "not read"
    added, listed = netlist_masters
    change = {master: new[master] - old[master] for master in set(old) | set(new)
              if master in listed and new[master] != old[master]}
    if not change:
        problems.append("%s: the top cell %s places the same cells as %s" % (new_path, new_top, old_path))
    if change != dict(added):
        problems.append("%s: the stream's cells change by %s, the netlist's by %s" % (
            new_path, " ".join("%s%+d" % item for item in sorted(change.items())) or "nothing",
            " ".join("%s%+d" % item for item in sorted(added.items())) or "nothing"))
    return "top cell %s, %d cells added: %s" % (new_top, sum(change.values()), " ".join(
        "%s%+d" % item for item in sorted(change.items())) or "none")


# Timing views

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def liberty(path):
    """Every timing table of a view, by pin, arc and kind, with its axes, and the cells' areas."""
    text = open(path).read()
    unit = re.search(r"time_unit : \"1(ns|ps)\"", text)
    if not unit:
        raise SystemExit("compare: %s gives no time unit in ns or ps" % path)
    to_ps = 1000.0 if unit.group(1) == "ns" else 1.0
    templates = {"scalar": [[0.0]]}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        templates[name] = [numbers(axis) for axis in re.findall(r"index_\d\(\"([^\"]*)\"\)", body)]
    tables = {}
    areas = dict(re.findall(r"cell \(\"?(\w+)\"?\) \{\s*area : ([-0-9.]+);", text))
    pin = arc = None
    seen = collections.Counter()
    for block in re.split(r"\n(?=\s*(?:pin|timing|%s)\()" % "|".join(TABLES), text):
        head = re.match(r"\s*(\w+)\((\"?[^)\"]*\"?)\)", block)
        if not head:
            continue
        group, argument = head.group(1), head.group(2).strip("\"")
        if group == "pin":
            pin = argument
        elif group == "timing":
            attributes = re.findall(r"^\s*(related_pin|timing_type|timing_sense|sdf_cond|when) : (.*?);", block, re.M)
            arc = (pin, " ".join("%s=%s" % item for item in attributes))
            seen[arc] += 1
            arc += ("#%d" % seen[arc],)
        elif arc:
            axes = [numbers(axis) for axis in re.findall(r"index_\d\(\"([^\"]*)\"\)", block)] or templates.get(argument)
            values = re.search(r"values\((.*?)\);", block, re.S)
            if axes is None or not values:
                raise SystemExit("compare: %s has a table %s of %s without axes or values" % (path, group, arc))
            rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
            tables[arc + (group,)] = (axes, rows, to_ps)
    return tables, areas


def interpolate(axis, value):
    """Index below a value on an axis and the fraction of the step, extrapolated at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, point):
    axes, rows, _ = table
    if len(axes) == 1:
        row = rows[0]
        i, f = interpolate(axes[0], point[0])
        return row[i] + f * (row[min(i + 1, len(row) - 1)] - row[i])
    i, f = interpolate(axes[0], point[0])
    j, g = interpolate(axes[1], point[1])
    i1, j1 = min(i + 1, len(rows) - 1), min(j + 1, len(rows[0]) - 1)
    low = rows[i][j] + g * (rows[i][j1] - rows[i][j])
    high = rows[i1][j] + g * (rows[i1][j1] - rows[i1][j])
    return low + f * (high - low)


def compare_liberty(old_path, new_path, problems):
    """Largest change of any timing value, the newer table read at the older one's points."""
    old, old_areas = liberty(old_path)
    new, new_areas = liberty(new_path)
    if set(old) != set(new):
        problems.append("%s: %d arcs or tables gone and %d new" % (new_path, len(set(old) - set(new)), len(set(new) - set(old))))
    worst, where = 0.0, None
    for key in sorted(set(old) & set(new)):
        axes, rows, to_ps = old[key]
        for i, row in enumerate(rows):
            for j, value in enumerate(row):
                point = [axes[0][j]] if len(axes) == 1 else [axes[0][i], axes[1][j]]
                change = abs(lookup(new[key], point) - value) * to_ps
                if change > worst:
                    worst, where = change, key
    if worst > LIBERTY_BOUND_PS:
        problems.append("%s: a timing value moved %.2f ps (%s), over the bound of %.0f ps" % (
            new_path, worst, " ".join(map(str, where)), LIBERTY_BOUND_PS))
    areas = " ".join("%s area %s to %s um2" % (cell, old_areas.get(cell), area) for cell, area in sorted(new_areas.items()))
    return worst, "%d tables, largest timing change %.2f ps%s, %s" % (
        len(new), worst, " (%s)" % " ".join(map(str, where)) if worst >= 0.005 else "", areas)


# Feed currents

def compare_currents(old_path, new_path):
    def read(path):
        rows = [line.split("\t") for line in open(path) if line.strip() and not line.startswith(("#", "net\t"))]
        return {tuple(row[:4]): float(row[4]) for row in rows}
    old, new = read(old_path), read(new_path)
    changes = [abs(new[point] - old[point]) for point in old if point in new]
    return "%d feed points of %d in both, largest change %.2f mA, not judged" % (len(changes), len(old), max(changes, default=0.0))


def compare_level(old_folder, new_folder, names, results, problems):
    old_level = os.path.basename(os.path.normpath(old_folder))
    new_level = os.path.basename(os.path.normpath(new_folder))
    print("compare: %s (%s) against %s (%s)" % (new_folder, new_level, old_folder, old_level))
    old = views(old_folder, old_level, problems)
    new = views(new_folder, new_level, problems)
    for suffix in sorted(set(old) ^ set(new)):
        problems.append("%s%s is in one release only" % (new_level if suffix in new else old_level, suffix))
    netlist_masters = None
    order = sorted(set(old) & set(new), key=lambda suffix: (kind(suffix) == ".gds", suffix))
    for suffix in order:
        old_path, new_path = old[suffix], new[suffix]
        file_kind = kind(suffix)
        before = len(problems)
        old_data, _ = renamed(old_path, names)
        new_data, lines = renamed(new_path, names)
        same = old_data == new_data
        if file_kind in SAME_KINDS:
            note = "byte-identical" + (", %d line naming the level's files read with the older names" % lines if lines else "")
            if not same:
                problems.append("%s differs from %s, %s" % (new_path, old_path, first_difference(old_data, new_data)))
                note = "differs"
        elif file_kind == ".v":
            masters, listed, note = compare_netlists(old_path, new_path, problems)
            if suffix == ".v":
                netlist_masters = (masters, listed)
        elif file_kind == ".spef":
            note = compare_spef(old_path, new_path, problems)
        elif file_kind == ".lib":
            if same:
                problems.append("%s: the same timing view as %s" % (new_path, old_path))
            worst, note = compare_liberty(old_path, new_path, problems)
            results["liberty_ps"] = max(results.get("liberty_ps", 0.0), worst)
        elif file_kind == ".gds":
            if netlist_masters is None:
                problems.append("%s: no netlist %s.v to hold the stream's cells to" % (new_path, new_level))
                note = "not compared"
            else:
                note = compare_gds(old_path, new_path, netlist_masters, problems)
        elif file_kind in REPORTED_KINDS:
            note = compare_currents(old_path, new_path)
        else:
            problems.append("%s is of a kind that this comparison has no rule for" % new_path)
            note = "no rule"
        verdict = "FAIL" if len(problems) > before else ("reported" if file_kind in REPORTED_KINDS else "PASS")
        results.setdefault(file_kind, []).append(verdict)
        print("compare: %-5s %-8s %s: %s" % (file_kind, verdict, os.path.basename(new_path), note))


def main():
    parser = argparse.ArgumentParser(description="Compare each level's hand-off folder of an older release with a newer one")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("OLDER", "NEWER"),
                        help="hand-off folders of one level, the older release's first")
    args = parser.parse_args()

    problems = []
    for folder in (folder for pair in args.pair for folder in pair):
        if not os.path.isdir(folder) or not os.listdir(folder):
            problems.append("%s is missing or empty" % folder)
    if problems:
        for problem in problems:
            print("compare: %s" % problem)
        print("compare: FAIL")
        return 1

    # Newer level names and the older ones that they stand for
    names = {os.path.basename(os.path.normpath(new)): os.path.basename(os.path.normpath(old)) for old, new in args.pair}
    names = {new: old for new, old in names.items() if new != old}

    results = {}
    for old, new in args.pair:
        compare_level(old, new, names, results, problems)

    # Verdict by kind of file
    print("compare: %-6s %5s  %s" % ("kind", "files", "rule and verdict"))
    for file_kind in SAME_KINDS + CHANGED_KINDS + REPORTED_KINDS:
        verdicts = results.get(file_kind, [])
        rule = "identical" if file_kind in SAME_KINDS else "changed" if file_kind in CHANGED_KINDS else "reported"
        failed = verdicts.count("FAIL")
        print("compare: %-6s %5d  %s, %s" % (file_kind, len(verdicts), rule,
                                              "%d failed" % failed if failed else "none compared" if not verdicts else "all pass"))
        if not verdicts and file_kind not in REPORTED_KINDS:
            problems.append("no %s file was compared" % file_kind)
    if "liberty_ps" in results:
        print("compare: largest timing change of the Liberty views %.2f ps, bound %.0f ps" % (results["liberty_ps"], LIBERTY_BOUND_PS))
    for problem in problems:
        print("compare: %s" % problem)
    print("compare: %s" % ("FAIL, %d problem%s" % (len(problems), "" if len(problems) == 1 else "s") if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
