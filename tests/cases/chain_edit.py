"""Shared steps of the bad netlists for the scan checks: the arguments, the
chain traced in the placed netlist, and the rewiring of one pin."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def arguments(description, extra=()):
    """The command line: netlist, output, chain, position and models, and any
    (flag, default) given in extra."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="isv")
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--position", type=int, default=500)
    for flag, default in extra:
        parser.add_argument(flag, default=default)
    parser.add_argument("--models", nargs="+", required=True)
    return parser.parse_args()


def chain(arguments):
    """The netlist and the flops of the chain, in order; the position must lie inside it."""
    models = [path for pattern in arguments.models for path in sorted(glob.glob(pattern))]
    netlist = scan_chains.read_netlist(arguments.netlist, arguments.top)
    drivers = scan_chains.find_drivers(netlist, scan_chains.read_directions(models))
    flops, _ = scan_chains.trace_chain(netlist, drivers, arguments.chain)
    if not 0 < arguments.position < len(flops):
        sys.exit(f"chain {arguments.chain} has {len(flops)} flops")
    return netlist, flops


def net_text(name):
    """A net's name as a connection writes it: an escaped name ends with a space."""
    return name + " " if name.startswith("\\") else name


def rewire(text, cell, pin, net, add=False):
    """The connection of one pin of one cell, set to a net; with add, an open pin is added."""
    start = text.index(f" {cell} ")
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{pin}\([^)]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count == 0 and add:
        statement, count = re.subn(r"\(", f"(.{pin}({net}),\n    ", statement, count=1)
    if count != 1:
        sys.exit(f"{cell} has no {pin} pin")
    return text[:start] + statement + text[end:]
