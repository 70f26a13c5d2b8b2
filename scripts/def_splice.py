"""Put the wiring of the changed nets from the scratch routing into the patched DEF."""
import re
import sys


def net_entries(lines):
    """Index of each net's entry in the NETS section: name -> (first line, line after the last)."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        if line.lstrip().startswith("- "):
            start = number
            name = line.split()[1]
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number + 1)
            start = None
    return entries


def main(patched_path, routed_path, changed_path, out_path):
    patched = open(patched_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    changed = [name for name in open(changed_path).read().split() if name]
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)
    replacement = {}
    for name in changed:
        if name not in patched_entries:
            sys.exit(f"splice: net {name} is not in {patched_path}")
        if name not in routed_entries:
            sys.exit(f"splice: net {name} was not routed in {routed_path}")
        first, last = routed_entries[name]
        if not any("ROUTED" in line for line in routed[first:last]):
            sys.exit(f"splice: net {name} has no wiring in {routed_path}")
        replacement[patched_entries[name][0]] = (patched_entries[name][1], routed[first:last])
    out = []
    number = 0
    while number < len(patched):
        if number in replacement:
            end, lines = replacement[number]
            out.extend(lines)
            number = end
        else:
            out.append(patched[number])
            number += 1
    open(out_path, "w").write("".join(out))
    print(f"splice: {len(replacement)} nets take their wiring from {routed_path}")


if __name__ == "__main__":
    main(*sys.argv[1:])
