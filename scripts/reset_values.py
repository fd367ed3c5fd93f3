#!/usr/bin/env python3
"""Reset values that a netlist loads into its registers."""

import argparse
import sys

import eco_patch
from eco_patch import MASK, REGISTER_TYPE, Netlist, read_functions, read_lef_pins, signatures


def fail(message):
    print(f"reset values: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--lib-dir", required=True, help="folder of the cells' Liberty files")
    parser.add_argument("--reset", required=True, help="register that holds the synchronous reset, high in reset")
    parser.add_argument("--expect", nargs="+", required=True, metavar="REGISTER=VALUE",
                        help="a register bus without its bit index, and the value it must load in reset")
    args = parser.parse_args()

    expected = {}
    for item in args.expect:
        name, _, value = item.partition("=")
        if not name or not value.isdigit():
            fail(f"unread expectation {item!r}, give REGISTER=VALUE")
        expected[name] = int(value)

    netlist = Netlist(args.netlist, read_lef_pins(args.lef))
    if args.reset not in netlist.sequential:
        fail(f"no register {args.reset} in {args.netlist}")
    print(f"reset values: {args.netlist}, {len(netlist.insts)} cells, reset held by {args.reset}")

    # Hold the reset register's output high, and draw every other start at random
    drawn = eco_patch.random_word
    def held(*parts):
        if parts[:2] == ("sequential", args.reset):
            return MASK if parts[2] == "Q" else 0
        return drawn(*parts)
    eco_patch.random_word = held
    values = signatures(netlist, read_functions(args.lib_dir))

    # Read the value each bus loads, bit by bit, from its data inputs
    faults = 0
    for bus, value in sorted(expected.items()):
        bits = {}
        for base, inst in netlist.sequential.items():
            if not base.startswith(bus + "["):
                continue
            index = base[len(bus) + 1:-1]
            if not index.isdigit():
                continue
            net = netlist.insts[inst][1].get("D")
            if net is None or net not in values:
                fail(f"{inst} has no driven data input")
            if values[net] == MASK:
                bits[int(index)] = 1
            elif values[net] == 0:
                bits[int(index)] = 0
            else:
                fail(f"{inst} does not load a constant in reset")
        if not bits or sorted(bits) != list(range(len(bits))):
            fail(f"register {bus} has bits {sorted(bits)} in {args.netlist}")
        loaded = sum(bit << index for index, bit in bits.items())
        verdict = "PASS" if loaded == value else "FAIL"
        print(f"reset values: {verdict} {bus} loads {loaded} in reset, expected {value}")
        if loaded != value:
            faults += 1
    if faults:
        fail(f"{faults} of {len(expected)} registers load another value")
    print(f"reset values: PASS, {len(expected)} registers")


if __name__ == "__main__":
    main()
