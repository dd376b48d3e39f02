"""Manifest of the hand-off: the committed views and the ones kept out of git, with size and SHA-256."""
import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def gds_without_dates(data):
    """The stream with the dates of BGNLIB and BGNSTR zeroed, and how many such records it has."""
    data = bytearray(data)
    at = 0
    dated = 0
    while at + 4 <= len(data):
        length, kind = int.from_bytes(data[at:at + 2], "big"), int.from_bytes(data[at + 2:at + 4], "big")
        if length < 4:
            break
        if kind in (0x0102, 0x0502):
            data[at + 4:at + length] = bytes(length - 4)
            dated += 1
        at += length
    return bytes(data), dated


def first_difference(path, other):
    """Where a text file first differs from its twin, or the size of a binary one."""
    with open(path, "rb") as one, open(other, "rb") as two:
        first, second = one.read(), two.read()
    if path.endswith(".gds"):
        plain, dated = gds_without_dates(first)
        if plain == gds_without_dates(second)[0]:
            return f"only the dates of the library and structure records differ ({dated} records)"
    if b"\0" in first[:4096]:
        at = next((k for k, (a, b) in enumerate(zip(first, second)) if a != b), min(len(first), len(second)))
        changed = sum(a != b for a, b in zip(first, second)) + abs(len(first) - len(second))
        return f"{changed} bytes differ, the first at byte {at}"
    lines = first.decode(errors="replace").splitlines()
    others = second.decode(errors="replace").splitlines()
    changed = [k for k, (a, b) in enumerate(zip(lines, others)) if a != b]
    changed += list(range(min(len(lines), len(others)), max(len(lines), len(others))))
    return f"{len(changed)} lines differ, the first at line {changed[0] + 1}: {lines[changed[0]][:80] if changed[0] < len(lines) else ''}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--built", required=True, help="folder of the views just built")
    parser.add_argument("--committed", nargs="+", required=True)
    parser.add_argument("--kept-out", nargs="+", required=True)
    parser.add_argument("--other", help="an earlier build of the same layout, LABEL:FOLDER")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    missing = [name for name in options.committed + options.kept_out
               if not os.path.isfile(os.path.join(options.built, name))]
    if missing:
        sys.exit(f"manifest: FAIL: not built: {', '.join(missing)}")
    label, other = options.other.split(":", 1) if options.other else ("", "")

    lines = [f"# aoa_top hand-off manifest, written by views/manifest.py",
             f"# run {options.run}, commit {options.commit}",
             "# The committed files lie beside this one. The kept-out ones are rebuilt into build/views by",
             "# make signoff at that commit, and make handoff RUN=NAME writes this manifest again.",
             "#",
             "# kind       size_bytes  sha256                                                            file"
             + (f"  same as {label}" if label else "")]
    notes = []
    for kind, names in (("committed", options.committed), ("kept-out", options.kept_out)):
        for name in names:
            path = os.path.join(options.built, name)
            row = f"{kind:<10} {os.path.getsize(path):>11}  {digest(path)}  {name}"
            if label:
                twin = os.path.join(other, name)
                if not os.path.isfile(twin):
                    row += "  (not built there)"
                elif digest(twin) == digest(path):
                    row += "  yes"
                else:
                    row += "  no"
                    notes.append(f"# {name}: {first_difference(path, twin)}")
            lines.append(row)
    if label:
        lines.append("#")
        lines.append(f"# differences from {label}" + (":" if notes else ": none"))
        lines += notes
    with open(options.output, "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
