#!/usr/bin/env python3
"""Copy a SPEF file without the *D_NET sections of the named nets.

Usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef

NETS.txt holds one net name a line, as the database names it. Names are
compared without their escape characters, since the database and the SPEF
writer escape different characters. A named net that the SPEF does not hold
is an error, so that a misspelt list cannot pass unseen.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, list_file, target = sys.argv[1:]
    with open(list_file) as stream:
        wanted = {plain(line.strip()) for line in stream if line.strip()}
    found = set()
    index_of = {}
    dropped = 0
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        skipping = False
        for line in spef:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                key, _, name = line.strip().partition(" ")
                if plain(name) in wanted:
                    index_of[key] = plain(name)
            if line.startswith("*D_NET"):
                fields = line.split()
                name = fields[1]
                net = index_of.get(name, plain(name))
                if net in wanted:
                    found.add(net)
                    skipping = True
                    dropped += 1
                    continue
            out.write(line)
    missing = wanted - found
    if missing:
        sys.exit("spef_drop_nets: %d nets not in %s, first %s"
                 % (len(missing), source, sorted(missing)[0]))
    print("spef_drop_nets: %d nets dropped" % dropped)


if __name__ == "__main__":
    main()
