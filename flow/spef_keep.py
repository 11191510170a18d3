#!/usr/bin/env python3
"""Copy a SPEF file without the nets listed in a file, for the timing ECO (flow/eco.tcl).

The ECO reads the sign-off extraction of the layout before it. Nets that the ECO has made or reconnected
are dropped from the copy, so that the ECO can estimate each of them on its own instead of reading the
extracted parasitics of their old connections. Usage: spef_keep.py NETS IN OUT, NETS holding one net name a line, as the database
names it. Exits non-zero on a net line it cannot read or when no net is left.
"""
import sys


def plain(name):
    """A name without its escapes."""
    return name.replace("\\", "")


def main(nets_path, in_path, out_path):
    with open(nets_path) as handle:
        # The database escapes some names too (bank_rd_addr\[24\] for a net named after a register
        # bit), so both sides are compared without their escapes.
        drop = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    dropped = set()
    kept = 0
    section = None
    skipping = False
    with open(in_path) as source, open(out_path, "w") as out:
        for number, line in enumerate(source, 1):
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET") or line.startswith("*R_NET"):
                section = "nets"
                fields = line.split()
                if len(fields) < 2:
                    sys.exit(f"spef_keep: {in_path}:{number}: unreadable net line: {line.rstrip()}")
                key = fields[1]
                name = plain(names.get(key, key))
                skipping = name in drop
                if skipping:
                    dropped.add(name)
                else:
                    kept += 1
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if kept == 0:
        sys.exit(f"spef_keep: {in_path}: no net kept")
    print(f"spef_keep: {in_path}: {len(dropped)} nets dropped, {kept} kept, "
          f"{len(drop) - len(dropped)} listed nets not in the file")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_keep.py NETS IN OUT")
    sys.exit(main(*sys.argv[1:]))
