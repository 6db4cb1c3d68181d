#!/usr/bin/env python3
"""Write a copy of a netlist with one buffer turned into an inverter, an ECO buffer where there is one."""

import re
import sys

BUFFER = re.compile(r"^(\s*)(BUFx[0-9p]+_ASAP7_75t_[RL])(\s+)(\\?\S+)(\s*\()")


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")
    candidates = [index for index, line in enumerate(lines) if BUFFER.match(line)]
    if not candidates:
        sys.exit(f"eco_damage: no buffer in {source}")
    chosen = next((index for index in candidates if "eco_hold" in lines[index]), candidates[0])
    match = BUFFER.match(lines[chosen])
    inverter = re.sub(r"^BUFx[0-9p]+", "INVx2", match.group(2))
    lines[chosen] = BUFFER.sub(lambda m: m.group(1) + inverter + m.group(3) + m.group(4) + m.group(5), lines[chosen])
    open(target, "w").write("\n".join(lines))
    print(f"eco_damage: {match.group(4)} is now {inverter} in {target}")


if __name__ == "__main__":
    main()
