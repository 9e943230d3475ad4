#!/usr/bin/env python3
import re
import sys

TEMPLATE = "check_slew"
CHECKS = ("setup_", "hold_", "recovery_", "removal_")
PIN_RE = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{\s*$')
CONSTRAINT_RE = re.compile(r'^(\s*)(rise_constraint|fall_constraint)\(scalar\)\s*\{\s*$')
VALUES_RE = re.compile(r'^\s*values\("\s*([-+0-9.eE]+)\s*"\);\s*$')
TYPE_RE = re.compile(r'^\s*timing_type\s*:\s*([a-z_]+)\s*;\s*$')


class JoinError(Exception):
    pass


def parse_args(argv):
    if len(argv) < 3:
        raise JoinError("usage: view_tables.py OUT.lib SLEW=IN.lib [SLEW=IN.lib ...]")
    points = []
    for arg in argv[2:]:
        slew, sep, path = arg.partition("=")
        if not sep or not path:
            raise JoinError(f"argument {arg!r} is not SLEW=FILE")
        try:
            value = float(slew)
        except ValueError:
            raise JoinError(f"slew {slew!r} is not a number") from None
        if value < 0:
            raise JoinError(f"slew {slew!r} is negative")
        points.append((value, path))
    slews = [p[0] for p in points]
    if any(b <= a for a, b in zip(slews, slews[1:])):
        raise JoinError(f"slews must rise strictly, got {slews}")
    return argv[1], points


# The views must differ only in the values of their check groups. Any other
# difference stops the join, since the joined view would hide it.
def join(points):
    texts = []
    for slew, path in points:
        with open(path) as f:
            texts.append(f.read().split("\n"))
    n = len(texts[0])
    for (slew, path), lines in zip(points, texts):
        if len(lines) != n:
            raise JoinError(f"{path} has {len(lines)} lines, {points[0][1]} has {n}")
    slews = [p[0] for p in points]
    axis = ", ".join(f"{s:.4f}" for s in slews)
    limit = slews[-1]

    out = []
    stats = {"tables": 0, "limits": 0}
    pin = None
    direction = None
    is_clock = False
    timing_type = None
    template_done = False
    i = 0
    while i < n:
        line = texts[0][i]
        others = [t[i] for t in texts[1:]]
        m = CONSTRAINT_RE.match(line)
        if m and all(o == line for o in others):
            if timing_type is None or not timing_type.startswith(CHECKS):
                raise JoinError(f"line {i + 1}: {m.group(2)} outside a check group")
            if i + 2 >= n:
                raise JoinError(f"line {i + 1}: group ends the file")
            values = []
            for (slew, path), t in zip(points, texts):
                v = VALUES_RE.match(t[i + 1])
                if not v:
                    raise JoinError(f"{path} line {i + 2}: not a single value: {t[i + 1].strip()}")
                values.append(float(v.group(1)))
            closes = {t[i + 2] for t in texts}
            if len(closes) != 1 or closes.pop().strip() != "}":
                raise JoinError(f"line {i + 3}: group does not close after one value")
            indent = m.group(1)
            out.append(f"{indent}{m.group(2)}({TEMPLATE}) {{")
            out.append(f'{indent}  values("' + ", ".join(f"{v:.5f}" for v in values) + '");')
            out.append(texts[0][i + 2])
            stats["tables"] += 1
            i += 3
            continue
        if any(o != line for o in others):
            diff = next(p for p, o in zip(points[1:], others) if o != line)
            raise JoinError(
                f"line {i + 1} differs outside a check group: {points[0][1]}: {line.strip()!r}, "
                f"{diff[1]}: {[o for o in others if o != line][0].strip()!r}")
        out.append(line)
        pm = PIN_RE.match(line)
        if line.lstrip().startswith("bus("):
            pin = None
        elif pm:
            pin, direction, is_clock, timing_type = pm.group(1), None, False, None
        stripped = line.strip()
        if stripped.startswith("direction"):
            direction = stripped.split(":")[1].strip(" ;")
        elif stripped.startswith("clock") and "true" in stripped:
            is_clock = True
        elif stripped.startswith("timing()"):
            timing_type = None
        else:
            tm = TYPE_RE.match(line)
            if tm:
                timing_type = tm.group(1)
        if stripped.startswith("max_transition"):
            raise JoinError(f"line {i + 1}: the views already set a max_transition")
        if pin is not None and direction == "input" and not is_clock and stripped.startswith("capacitance"):
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}max_transition : {limit:.4f};")
            stats["limits"] += 1
            pin = None
        if stripped.startswith("nom_voltage") and not template_done:
            out.append("")
            out.append(f"  lu_table_template({TEMPLATE}) {{")
            out.append("    variable_1 : constrained_pin_transition;")
            out.append(f'    index_1("{axis}");')
            out.append("  }")
            template_done = True
        i += 1
    if not template_done:
        raise JoinError("no nom_voltage line to put the table template after")
    if stats["tables"] == 0:
        raise JoinError("no check group found")
    if stats["limits"] == 0:
        raise JoinError("no data input found")
    return "\n".join(out), stats


def main(argv):
    try:
        out_path, points = parse_args(argv)
        text, stats = join(points)
    except (JoinError, OSError) as e:
        print(f"view_tables: FAIL, {e}", file=sys.stderr)
        return 1
    with open(out_path, "w") as f:
        f.write(text)
    slews = ", ".join(f"{p[0]:g}" for p in points)
    print(f"view_tables: {out_path}: {stats['tables']} check tables over {slews} ps, "
          f"max_transition {points[-1][0]:g} ps on {stats['limits']} data inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
