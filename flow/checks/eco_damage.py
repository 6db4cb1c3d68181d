#!/usr/bin/env python3
"""Write a copy of a netlist with one buffer turned into an inverter, an ECO buffer where there is one.

Equivalence holds scan_en at 0, so a buffer that drives only scan inputs is passed over: an inverter
there changes nothing that the proof compares.
"""

import re
import sys

BUFFER = re.compile(r"^(\s*)(BUFx[0-9p]+_ASAP7_75t_[RL])(\s+)(\\?\S+)(\s*\()")
OUTPUT = re.compile(r"\.Y\(\s*(\\?[^\s)]+)\s*\)")


def drives_scan_only(lines, index, text):
    for line in lines[index:index + 4]:
        found = OUTPUT.search(line)
        if found:
            net = re.escape(found.group(1))
            loads = re.findall(r"\.(\w+)\(\s*" + net + r"\s*\)", text)
            loads = [pin for pin in loads if pin not in ("Y",)]
            return bool(loads) and all(pin == "SI" for pin in loads)
    return False


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    lines = text.split("\n")
    candidates = [index for index, line in enumerate(lines)
                  if BUFFER.match(line) and not drives_scan_only(lines, index, text)]
    if not candidates:
        sys.exit(f"eco_damage: no buffer with a functional load in {source}")
    chosen = next((index for index in candidates if "eco_hold" in lines[index]),
                  next((index for index in candidates if re.match(r"\s*\S+\s+hold\d+\s", lines[index])), candidates[0]))
    match = BUFFER.match(lines[chosen])
    inverter = re.sub(r"^BUFx[0-9p]+", "INVx2", match.group(2))
    lines[chosen] = BUFFER.sub(lambda m: m.group(1) + inverter + m.group(3) + m.group(4) + m.group(5), lines[chosen])
    open(target, "w").write("\n".join(lines))
    print(f"eco_damage: {match.group(4)} is now {inverter} in {target}")


if __name__ == "__main__":
    main()
