"""SDC views of aoa_top against the project's SDC, worst slack by port group"""

import re
import sys

TOLERANCE_NS = 0.001

# Tcl that a resolved view must not hold, outside comments
FORBIDDEN = [
    (re.compile(r"\bsource\b"), lambda match: "holds `source`"),
    (re.compile(r"\$[\w:]*"), lambda match: f"holds a Tcl variable ({match.group(0)})"),
    (re.compile(r"\{\*\}"), lambda match: "holds `{*}`"),
    (re.compile(r"\bexpr\b"), lambda match: "holds `expr`"),
    (re.compile(r"\bif\b"), lambda match: "holds `if`"),
]


def scan_view(path, failures):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        failures.append(f"FAIL: {path}: can't read the view ({error.strerror})")
        return
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, message in FORBIDDEN:
            match = pattern.search(line)
            if match:
                failures.append(f"FAIL: {path}: line {number} {message(match)}")


def read_slacks(path, label, failures):
    """{(group, check): slack or None}, or None if the session left no usable file."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        failures.append(f"FAIL: {label}: no slacks from the session ({path})")
        return None
    slacks = {}
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            failures.append(f"FAIL: {label}: unparsed line '{line}' in {path}")
            return None
        group, check, value = fields
        if check == "ungrouped":
            failures.append(f"FAIL: {label}: port {group} is in no group")
            continue
        try:
            slacks[(group, check)] = None if value == "none" else float(value)
        except ValueError:
            failures.append(f"FAIL: {label}: unparsed slack '{value}' in {path}")
            return None
    if not slacks:
        failures.append(f"FAIL: {label}: {path} holds no slack")
        return None
    return slacks


def text(value):
    return "none" if value is None else f"{value:.6f}"


def compare(case, rows, failures):
    mode, corner, view_sdc, view_path, project_path = case.split(":")
    label = f"{mode} {corner}"
    scan_view(view_sdc, failures)
    view = read_slacks(view_path, f"{label} with the view", failures)
    project = read_slacks(project_path, f"{label} with the project SDC", failures)
    if view is None or project is None:
        return
    groups = list(dict.fromkeys(group for group, _ in list(project) + list(view)))
    for group in groups:
        for name, slacks in (("the view", view), ("the project SDC", project)):
            if all(value is None for (other, _), value in slacks.items() if other == group):
                failures.append(f"FAIL: {label}: {group} has no path with {name}")
        for check in ("setup", "hold"):
            key = (group, check)
            ours, theirs = view.get(key), project.get(key)
            if key not in view or key not in project or (ours is None) != (theirs is None):
                failures.append(f"FAIL: {label}: {group} {check}: {text(ours)} ns with the view, "
                                f"{text(theirs)} ns with the project SDC")
                difference = ""
            elif ours is None:
                difference = ""
            else:
                difference = f"{(ours - theirs) * 1000:.3f}"
                if abs(ours - theirs) > TOLERANCE_NS + 1e-9:
                    failures.append(f"FAIL: {label}: {group} {check}: {ours:.6f} ns with the view, "
                                    f"{theirs:.6f} ns with the project SDC, {difference} ps apart")
            rows.append([mode, corner, group, check, text(ours), text(theirs), difference])


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: sdc_compare.py REPORT MODE:CORNER:VIEW_SDC:VIEW_SLACKS:PROJECT_SLACKS ...")
    report = sys.argv[1]
    rows, failures = [], []
    for case in sys.argv[2:]:
        compare(case, rows, failures)

    header = ["mode", "corner", "group", "check", "view ns", "project ns", "difference ps"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    lines = ["# aoa_top SDC views against the project's SDC, worst slack by port group, "
             "written by views/sdc_compare.py from views/sdc_check.tcl"]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
              for row in [header] + rows]
    lines += failures
    lines.append("sdc: FAIL" if failures or not rows else "sdc: PASS")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures or not rows else 0)


if __name__ == "__main__":
    main()
