"""Worst setup and hold of aoa_top with the platform's and the kit's standard-cell Liberty, side by side."""
import sys

COMBINATIONS = [(mode, role) for mode in ("func", "shift") for role in ("slow", "fast")]
SOURCES = ("platform", "kit")


def main():
    output, inputs = sys.argv[1], sys.argv[2:]
    found = {}
    for path in inputs:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                sys.exit(f"kit timing: unparsed line in {path}: {line.rstrip()}")
            mode, role, source, side, slack, total, count, pin, start = fields
            found[(mode, role, source, side)] = (float(slack), float(total), int(count), pin, start)

    lines = ["# aoa_top: worst setup and hold with the platform's standard-cell Liberty (as signed off) and the kit's own revision,",
             "# written by views/kit_timing.py from timer sessions of views/kit_timing.tcl on the final layout and its SPEF",
             "",
             f"{'mode':<6} {'corner':<5} {'check':<6} {'platform':>9} {'kit':>9} {'diff':>7} {'kit TNS':>9}  worst endpoint with the kit's Liberty (from)"]
    missing = []
    for mode, role in COMBINATIONS:
        for side, check in (("max", "setup"), ("min", "hold")):
            keys = [(mode, role, source, side) for source in SOURCES]
            if not all(key in found for key in keys):
                missing.append(f"{mode} {role} {check}")
                continue
            platform, kit = (found[key] for key in keys)
            lines.append(f"{mode:<6} {role:<5} {check:<6} {platform[0]:>9.3f} {kit[0]:>9.3f} {kit[0] - platform[0]:>+7.3f} "
                         f"{kit[1]:>9.3f}  {kit[3]} ({kit[4]})")
    lines += [f"FAIL: no {item} figure" for item in missing]
    lines.append(f"kit timing: {'FAIL' if missing else 'done'}")
    with open(output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
