#!/usr/bin/env python3
"""Copy a netlist without its unused spare cells, for a register-by-register equivalence proof.

  spares_strip.py NETLIST COPY [REGISTERS]

A spare gate is unused while no other cell reads its output, and a spare flop while its D input
sits on a spare tie net (spare_<cluster>_low). An unused flop is taken out of its scan chain: the cell after it shifts
from the net that fed the flop instead. A tie cell goes when nothing is left on its net.

REGISTERS lists a spare flop that an ECO has taken and the register of the patched RTL that it
holds, one pair a line; the copy names the flop after that register.
"""
import collections
import re
import sys

INSTANCE = re.compile(r"^ *(\w+) +(spare_\w+) +\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^ *assign +(.*?) *= *(.*?);", re.M)
OUTPUT = re.compile(r"^ *output +(?:\[[^]]*\] +)?(\S+?) *;", re.M)


def main(source, target, registers=None):
    text = open(source).read()
    spares = [(match, {pin: net.strip() for pin, net in PIN.findall(match.group(3))})
              for match in INSTANCE.finditer(text)]
    if not spares:
        sys.exit(f"{source}: no spare cells")

    # Every connection of every net, assignments and output ports included
    uses = collections.Counter(net.strip() for _, net in PIN.findall(text))
    outputs = set(OUTPUT.findall(text))
    for net in list(uses):
        if net.split("[")[0].lstrip("\\") in outputs:
            uses[net] += 1
    for left, right in ASSIGN.findall(text):
        uses[left.strip()] += 1
        uses[right.strip()] += 1

    removed = []
    bypass = {}
    for match, pins in spares:
        master = match.group(1)
        if master.startswith("SDFH"):
            if re.fullmatch(r"spare_\w+_low", pins.get("D", "")):
                removed.append((match, pins))
                bypass[pins["QN"]] = pins["SI"]
        elif not master.startswith("TIE"):
            outputs = [net for pin, net in pins.items() if pin in ("Y", "CON", "SN")]
            if all(uses[net] == 1 for net in outputs):
                removed.append((match, pins))

    # Tie cells whose every reader is gone
    for _, pins in removed:
        for net in pins.values():
            uses[net] -= 1
    for match, pins in spares:
        if match.group(1).startswith("TIE") and uses[pins["L"]] == 1:
            removed.append((match, pins))

    for match, _ in sorted(removed, key=lambda entry: entry[0].start(), reverse=True):
        text = text[:match.start()] + text[match.end():]

    # A chain link through several unused flops resolves to the first cell that stays.
    for output in list(bypass):
        source_net = bypass[output]
        while source_net in bypass:
            source_net = bypass[source_net]
        bypass[output] = source_net

    def relink(match):
        net = match.group(2).strip()
        if net not in bypass:
            return match.group(0)
        new = bypass[net]
        return f".{match.group(1)}({new}{' ' if new.startswith(chr(92)) else ''})"

    text = PIN.sub(relink, text)

    renamed = 0
    for line in open(registers) if registers else []:
        if not line.split():
            continue
        spare, register = line.split()
        text, count = re.subn(rf"^( *\w+ +){re.escape(spare)} +\(", rf"\g<1>\\{register} (", text, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: spare flop {spare} of {registers} is not in the netlist")
        renamed += 1
    open(target, "w").write(text)
    print(f"{len(removed)} of {len(spares)} spare cells left out, {len(bypass)} flops taken out of their chains, "
          f"{renamed} renamed")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    main(*sys.argv[1:])
