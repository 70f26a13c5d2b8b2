"""Supply straps over each register-file macro of a routed DEF, by net and layer.

python3 scripts/macro_straps.py DEF
"""
import re
import sys


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) fakeregfile_128x64 .*?\( (-?\d+) (-?\d+) \) (\w+)", components):
        name, x, y, orient = match.groups()
        macros.append((name.replace("\\", ""), int(x) / dbu, int(y) / dbu))
    straps = []
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for net_text in re.split(r"\n\s*- ", special)[1:]:
        net = net_text.split()[0]
        if net not in ("VDD", "VSS"):
            continue
        for match in re.finditer(r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", net_text):
            layer, width, x0, y0, x1, y1 = match.groups()
            if layer not in ("M7", "M9"):
                continue
            width, x0, y0 = int(width), int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if x0 != x1:
                continue
            straps.append((net, layer, (x0 - width / 2) / dbu, (x0 + width / 2) / dbu,
                           min(y0, y1) / dbu, max(y0, y1) / dbu))
    return macros, straps


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    macros, straps = read_def(sys.argv[1])
    if len(macros) != 7 or not straps:
        sys.exit(f"{sys.argv[1]}: {len(macros)} macros and {len(straps)} upright M7 or M9 straps found")
    width, height = 8.36, 33.6
    print(f"{'macro':32s} {'x':>8s} {'y':>8s}  " + "  ".join(f"{n} {l}" for n in ("VDD", "VSS") for l in ("M7", "M9")))
    for name, x, y in sorted(macros):
        cover = []
        for net in ("VDD", "VSS"):
            for layer in ("M7", "M9"):
                total = 0.0
                for strap_net, strap_layer, sx0, sx1, sy0, sy1 in straps:
                    if strap_net != net or strap_layer != layer or sy1 <= y or sy0 >= y + height:
                        continue
                    total += max(0.0, min(sx1, x + width) - max(sx0, x))
                cover.append(total)
        print(f"{name:32s} {x:8.3f} {y:8.3f}  " + "  ".join(f"{value:6.3f}" for value in cover))
    print("width of the upright straps of each net over each macro, um")


if __name__ == "__main__":
    main()
