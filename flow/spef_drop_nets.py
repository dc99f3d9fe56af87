#!/usr/bin/env python3
# ==============================================================================
# spef_drop_nets.py  Copy of a SPEF file without the named nets
# ==============================================================================
# Used by flow/eco.tcl: the nets that an ECO edits keep the placement estimate
# instead of the routed parasitics, which no longer fit their pins.
# Usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef  (one net name a line)

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, names_file, target = sys.argv[1:4]
    wanted = {plain(line.strip()) for line in open(names_file) if line.strip()}
    indices = set()
    dropped = 0
    kept = 0
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    if plain(fields[1]) in wanted:
                        indices.add(fields[0])
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                name = line.split()[1]
                skipping = name in indices or plain(name) in wanted
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"spef_drop_nets: {dropped} nets dropped, {kept} kept, {len(wanted)} named")
    if dropped == 0 and wanted:
        sys.exit("spef_drop_nets: none of the named nets was found")


if __name__ == "__main__":
    main()
