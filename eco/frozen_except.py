#!/usr/bin/env python3
"""Except list of the ECO's frozen table, from the ECO stage's record

Usage: frozen_except.py CHANGES.txt CONFIG.toml

Rewrites the except list between its marker comments in the configuration:
the cells that the ECO removed, the new registers that the clock tree now
reaches, and every net of the start layout that the ECO routed again and that came out
changed. Nets that the ECO created are named by their prefix.
"""

import re
import sys


def printed(name):
    return name.replace("\\", "").replace("/", ".")


def main():
    changes, config = sys.argv[1], sys.argv[2]
    groups = {"removed_cell": [], "clock_sink": [], "rerouted_net": [], "same_route": [], "new_net": []}
    for line in open(changes):
        kind, _, name = line.strip().partition(" ")
        if kind not in groups or not name:
            sys.exit(f"FAIL: unreadable line in {changes}: {line.strip()}")
        groups[kind].append(printed(name))
    if not groups["clock_sink"] or not groups["new_net"]:
        sys.exit(f"FAIL: {changes} records no new register or net")
    prefixes = sorted({name.split("_")[0] + "_*" for name in groups["new_net"]})
    lines = ["except = ["]
    for title, names in (("removed cone cells", groups["removed_cell"]),
                         ("new registers on the clock tree", groups["clock_sink"]),
                         ("nets of the start layout routed again", groups["rerouted_net"]),
                         ("new nets", prefixes)):
        lines.append(f"  # {title}")
        lines.extend(f'  "{name}",' for name in names)
    lines.append("]")
    text = open(config).read()
    pattern = re.compile(r"(# except list written by eco/frozen_except\.py\n).*?(\n# end of the except list)", re.S)
    if not pattern.search(text):
        sys.exit(f"FAIL: no except list markers in {config}")
    text = pattern.sub(lambda match: match.group(1) + "\n".join(lines) + match.group(2), text)
    open(config, "w").write(text)
    counts = ", ".join(f"{len(names)} {kind}" for kind, names in groups.items())
    print(f"frozen except: {counts}")


if __name__ == "__main__":
    main()
