"""Probe module of a netlist for the ECO 1 shift test: SRAM clock pins, raw enables and macro arrays."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import BUFFER, SPARE, find_drivers, read_directions, read_netlist  # noqa: E402

# Words and width of each macro, with the pins that its clock gates drive
MACROS = {
    "fakeram_256x64": (256, 64, {"u_clock_gate": "clk"}),
    "fakeram_256x128": (256, 128, {"u_clock_gate": "clk"}),
    "fakeregfile_128x64": (128, 64, {"u_write_clock_gate": "wclk", "u_read_clock_gate": "rclk"}),
}
LATCH = re.compile(r"^\\?(?P<wrapper>.+)\.(?P<gate>u_\w*clock_gate)\.enable_latched\$_DLATCH_N_$")
SRAM_PINS = 12


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(instance, pin):
    # An escaped name ends at white space, so it needs one before the pin.
    separator = " ." if instance.startswith("\\") else "."
    return f"eco_shift_tb.dut.{instance}{separator}{pin}"


def gating_latch(netlist, drivers, net):
    """The latch whose output gates the clock on net, through buffers and one AND gate."""
    for _ in range(16):
        name, _pin = drivers.get(netlist.net(net), (None, None))
        if name is None:
            return None
        master, pins = netlist.cells[name]
        if BUFFER.match(master):
            net = pins["A"]
            continue
        if not master.startswith("AND2"):
            return None
        for pin in ("A", "B"):
            source = buffered_source(netlist, drivers, pins[pin])
            if source is not None and LATCH.match(source):
                return source
        return None
    return None


def buffered_source(netlist, drivers, net):
    for _ in range(16):
        name, _pin = drivers.get(netlist.net(net), (None, None))
        if name is None or not BUFFER.match(netlist.cells[name][0]):
            return name
        net = netlist.cells[name][1]["A"]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="isv")
    parser.add_argument("--models", nargs="+", required=True)
    arguments = parser.parse_args()

    models = [path for pattern in arguments.models for path in sorted(glob.glob(pattern))]
    if not models:
        sys.exit("ERROR: no cell models found")
    netlist = read_netlist(arguments.netlist, arguments.top)
    drivers = find_drivers(netlist, read_directions(models))

    # Macros
    macros = sorted((name, master) for name, (master, _) in netlist.cells.items() if master in MACROS)
    if len(macros) != 10:
        sys.exit(f"ERROR: {len(macros)} SRAM macros in {arguments.netlist}, expected 10")
    macro_index = {name: index for index, (name, _) in enumerate(macros)}

    # Latches, their clock pins and raw enables
    probes = []
    for name, (master, pins) in sorted(netlist.cells.items()):
        match = LATCH.match(name)
        if not match:
            continue
        if not master.startswith("DLL"):
            sys.exit(f"ERROR: {name} is a {master}, not a DLL latch")
        macro = "\\" + match.group("wrapper") + ".u_macro"
        if macro not in macro_index:
            sys.exit(f"ERROR: latch {plain(name)} has no macro {plain(macro)}")
        macro_pins = MACROS[netlist.cells[macro][0]][2]
        if match.group("gate") not in macro_pins:
            sys.exit(f"ERROR: latch {plain(name)}: no pin of {plain(macro)} belongs to {match.group('gate')}")
        clock_pin = macro_pins[match.group("gate")]
        clock_net = netlist.cells[macro][1].get(clock_pin)
        if clock_net is None or gating_latch(netlist, drivers, clock_net) != name:
            sys.exit(f"ERROR: {plain(macro)}/{clock_pin} is not gated by {plain(name)}")

        # The ECO puts a spare AND gate ahead of D, whose A input keeps the old enable.
        enable_net = netlist.net(pins["D"])
        enable_cell, enable_pin = name, "D"
        driver, _ = drivers.get(enable_net, (None, None))
        if driver is not None and SPARE.match(driver) and netlist.cells[driver][0].startswith("AND2"):
            enable_cell, enable_pin = driver, "A"
            enable_net = netlist.net(netlist.cells[driver][1]["A"])
        probes.append({
            "pin": f"{plain(macro)}/{clock_pin}",
            "clock": reference(macro, clock_pin),
            "enable": reference(enable_cell, enable_pin),
            "enable_name": f"{plain(enable_net)} at {plain(enable_cell)}/{enable_pin}",
        })
    if len(probes) != SRAM_PINS:
        sys.exit(f"ERROR: {len(probes)} SRAM clock gate latches in {arguments.netlist}, expected {SRAM_PINS}")

    # Probe module
    lines = [
        f"// Probes of {arguments.netlist}, written by eco/eco1/shift_probes.py",
        "",
        "module eco_shift_probes (",
        f"  output wire [{SRAM_PINS - 1}:0] sram_clock,",
        f"  output wire [{SRAM_PINS - 1}:0] raw_enable",
        ");",
        "",
        f"  localparam int PINS = {SRAM_PINS};",
        f"  localparam int MACROS = {len(macros)};",
        "",
    ]
    for index, probe in enumerate(probes):
        lines.append(f"  assign sram_clock[{index}] = {probe['clock']};")
        lines.append(f"  assign raw_enable[{index}] = {probe['enable']};")
    lines += ["", "  function automatic string pin_name(int pin);", "    case (pin)"]
    lines += [f'      {index}: return "{probe["pin"]}";' for index, probe in enumerate(probes)]
    lines += ['      default: return "";', "    endcase", "  endfunction", ""]
    lines += ["  function automatic string enable_name(int pin);", "    case (pin)"]
    lines += [f'      {index}: return "{probe["enable_name"]}";' for index, probe in enumerate(probes)]
    lines += ['      default: return "";', "    endcase", "  endfunction", ""]
    lines += ["  function automatic string macro_name(int macro);", "    case (macro)"]
    lines += [f'      {index}: return "{plain(name)}";' for index, (name, _) in enumerate(macros)]
    lines += ['      default: return "";', "    endcase", "  endfunction", ""]
    lines += ["  function automatic int macro_words(int macro);", "    case (macro)"]
    lines += [f"      {index}: return {MACROS[master][0]};" for index, (_, master) in enumerate(macros)]
    lines += ["      default: return 0;", "    endcase", "  endfunction", ""]
    lines += ["  function automatic int macro_width(int macro);", "    case (macro)"]
    lines += [f"      {index}: return {MACROS[master][1]};" for index, (_, master) in enumerate(macros)]
    lines += ["      default: return 0;", "    endcase", "  endfunction", ""]
    lines += ["  task automatic write_word(int macro, int address, logic [127:0] word);", "    case (macro)"]
    for index, (name, master) in enumerate(macros):
        lines.append(f"      {index}: {reference(name, 'memory')}[address] = word[{MACROS[master][1] - 1}:0];")
    lines += ["      default: ;", "    endcase", "  endtask", ""]
    lines += ["  function automatic logic [127:0] read_word(int macro, int address);", "    case (macro)"]
    for index, (name, _) in enumerate(macros):
        lines.append(f"      {index}: return 128'({reference(name, 'memory')}[address]);")
    lines += ["      default: return 'x;", "    endcase", "  endfunction", "", "endmodule", ""]

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    for index, probe in enumerate(probes):
        print(f"pin {index:2d}: {probe['pin']}, enable {probe['enable_name']}")


if __name__ == "__main__":
    main()
