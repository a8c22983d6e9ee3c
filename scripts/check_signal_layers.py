#!/usr/bin/env python3
"""Signal and clock routing of a DEF held to Metal1 to Metal5."""

import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
LAYER = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")


def main():
    if len(sys.argv) != 2:
        print("usage: check_signal_layers.py LAYOUT.def")
        return 2
    path = sys.argv[1]
    in_nets = False
    seen_nets = False
    net = None
    segments = 0
    bad = {}
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                in_nets = True
                seen_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                continue
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
            for layer in LAYER.findall(line):
                segments += 1
                if layer not in ALLOWED:
                    bad.setdefault(net, set()).add(layer)
    if not seen_nets:
        print(f"signal layers: FAIL no NETS section in {path}")
        return 1
    if segments == 0:
        print(f"signal layers: FAIL no routed segment in {path}")
        return 1
    print(f"signal layers: {segments} routed segments of signal and clock nets in {path}")
    if bad:
        names = sorted(bad)
        for name in names[:10]:
            print(f"signal layers: {name} on {', '.join(sorted(bad[name]))}")
        print(f"SIGNAL LAYERS FAIL: {len(names)} nets routed above Metal5")
        return 1
    print("SIGNAL LAYERS PASS: every signal and clock wire on Metal1 to Metal5")
    return 0


if __name__ == "__main__":
    sys.exit(main())
