"""Copy of an ECO 1 netlist in which one SRAM clock gate latch takes its raw enable again, past its spare AND gate."""

import argparse
import re
import sys


def instance(text, name):
    match = re.search(r"^\s*(\w+)\s+" + re.escape(name) + r"\s+\((.*?)\);", text, flags=re.M | re.S)
    if not match:
        sys.exit(f"no instance {name}")
    return match


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", statement)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate", default="u_tracker.u_tracker_ram.u_write_clock_gate",
                        help="clock gate whose latch loses the ECO's AND gate")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    latch_name = "\\" + arguments.gate + ".enable_latched$_DLATCH_N_"
    latch = instance(text, latch_name)
    gated = pin_net(latch.group(2), "D")
    if gated is None:
        sys.exit(f"{arguments.gate}: the latch has no net on D")

    # The spare AND gate that drives the latch's D
    drivers = [match for match in re.finditer(r"^\s*(AND2\w+)\s+(\\spare\.\S+)\s+\((.*?)\);", text, flags=re.M | re.S)
               if pin_net(match.group(3), "Y") == gated]
    if len(drivers) != 1:
        sys.exit(f"{arguments.gate}: {len(drivers)} spare AND gates drive {gated.strip()}, expected 1")
    gate = drivers[0]
    raw = pin_net(gate.group(3), "A")
    if raw is None:
        sys.exit(f"{gate.group(2)[1:]} has its A input open")

    # The AND gate stays in place with its output open.
    start, end = latch.span(2)
    statement = latch.group(2).replace(f".D({gated})", f".D({raw})")
    text = text[:start] + statement + text[end:]
    open(arguments.output, "w").write(text)
    print(f"{latch_name[1:]}: D moved from {gated.strip()} to {raw.strip()}, "
          f"{gate.group(2)[1:]} left driving nothing")


if __name__ == "__main__":
    main()
