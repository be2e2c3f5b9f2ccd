#!/usr/bin/env python3
"""Take one module's gate netlist out of a hierarchical netlist, as a source for an ECO's synthesis"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="hierarchical netlist of the release's synthesis")
    parser.add_argument("module", help="module to take out")
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE",
                        help="parameter that the module's instance sets, with the value it was built for")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    found = re.search(r"^module %s\s*\((.*?)^endmodule\n" % re.escape(args.module), text, re.S | re.M)
    if not found:
        print("FAIL: block_netlist: no module %s in %s" % (args.module, args.netlist))
        sys.exit(1)
    body = found.group(0)
    cells = len(re.findall(r"^\s+(sg13g2_\w+|RM_\w+)\s", body, re.M))
    if cells == 0:
        print("FAIL: block_netlist: module %s holds no cells" % args.module)
        sys.exit(1)
    if re.search(r"^\s+rtmr_\w+\s", body, re.M):
        print("FAIL: block_netlist: module %s instantiates other modules" % args.module)
        sys.exit(1)

    # Declare the parameters that the instance sets, at the values built
    parameters = []
    for item in args.parameter:
        name, value = item.split("=", 1)
        parameters.append("parameter int %s = %s" % (name, value))
    if parameters:
        body = body.replace("module %s" % args.module, "module %s #(%s)" % (args.module, ", ".join(parameters)), 1)

    with open(args.output, "w") as handle:
        handle.write("// %s as built by the release's synthesis, written by eco/block_netlist.py\n" % args.module)
        handle.write(body)
    print("block_netlist: %s with %d cells from %s" % (args.module, cells, args.netlist))


if __name__ == "__main__":
    main()
