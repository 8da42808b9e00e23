"""Checks of isv's hand-off views; each failure prints a line that starts with FAIL."""
import argparse
import collections
import os
import re
import subprocess
import sys

from view_formats import ViewError, group_bits, read_def, read_lef, read_liberty, read_netlist_ports, read_rtl_ports

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")
TOOL_SECONDS = 900
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "create_generated_clock")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def finish(summary):
    if failures:
        print(f"{summary}: {len(failures)} failures")
        sys.exit(1)
    print(f"{summary}: all passed")


def run_tool(command, script, log):
    """Run a script in openroad or sta. Warnings after the line 'views: kit read' fail it."""
    with open(log + ".tcl", "w") as stream:
        stream.write(script)
    try:
        result = subprocess.run(command + [log + ".tcl"], capture_output=True, text=True, timeout=TOOL_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, [f"{command[0]} did not finish: {error}"]
    output = result.stdout + result.stderr
    with open(log, "w") as stream:
        stream.write(output)
    problems = []
    if result.returncode != 0:
        problems.append(f"{command[0]} ended with code {result.returncode}")
    if "views: kit read" not in output:
        problems.append(f"{command[0]} stopped before the views were read")
    after = output.split("views: kit read", 1)[-1]
    for line in after.splitlines():
        if re.search(r"^\[?(warning|error)\b|^(warning|error) \d+|^\[(WARNING|ERROR) ", line, re.I):
            problems.append(line.strip())
    if "views: done" not in output:
        problems.append(f"{command[0]} did not reach the end of its script")
    return output, problems


STA = ["sta", "-no_splash", "-exit"]
OPENROAD = ["openroad", "-no_splash", "-exit"]


# read

def check_plain_sdc(path, kind):
    """Plain SDC only: no source, variables or paths, and a reason above each exception."""
    lines = [line.strip() for line in open(path).read().splitlines()]
    for number, line in enumerate(lines, 1):
        where = f"{os.path.basename(path)} line {number}"
        if not line or line.startswith("#"):
            continue
        if "$" in line or re.search(r"(^|\s)source\s", line):
            fail(f"{where}: Tcl beyond plain SDC: {line}")
        if re.search(r"(^|[\s{])/\w", line):
            fail(f"{where}: a path of this machine: {line}")
        for inner in re.findall(r"\[(\w+)", re.sub(r"\{[^{}]*\}", "", line)):
            if not (inner.startswith("get_") or inner.startswith("all_") or inner == "current_design"):
                fail(f"{where}: a command inside brackets that is not an object query: {inner}")
        # A reason stands above the block of commands that holds the exception, or right after it.
        if line.split()[0] in EXCEPTIONS:
            above = number - 2
            while above >= 0 and lines[above] and not lines[above].startswith("#"):
                above -= 1
            after = lines[number] if number < len(lines) else ""
            if not (above >= 0 and lines[above].startswith("#")) and not after.startswith("#"):
                fail(f"{where}: exception without a reason: {line}")
    print(f"read: {os.path.basename(path)}: {sum(1 for line in lines if line.strip() and not line.strip().startswith('#'))} "
          f"commands of plain SDC ({kind})")


def command_read(arguments):
    work = os.path.join(arguments.work, "read_" + os.path.splitext(os.path.basename(arguments.sdc[0]))[0])
    os.makedirs(work, exist_ok=True)

    # LEF with the kit's technology
    script = f"""source {SETTINGS}
read_lef $tech_lef
puts "views: kit read"
read_lef {arguments.lef}
set master [[ord::get_db] findMaster isv]
if {{$master eq "NULL"}} {{ error "no macro isv" }}
puts "views: lef isv with [llength [$master getMTerms]] pins"
puts "views: done"
"""
    output, problems = run_tool(OPENROAD, script, os.path.join(work, "lef.log"))
    for problem in problems:
        fail(f"LEF {os.path.basename(arguments.lef)}: {problem}")
    if not problems:
        print(f"read: {os.path.basename(arguments.lef)}: {re.search(r'views: lef (.*)', output).group(1)}")

    # Liberty models, each alone
    for lib in arguments.libs:
        script = f"""puts "views: kit read"
read_liberty {lib}
puts "views: cells [llength [get_lib_cells */*]], pins [llength [get_lib_pins */isv/*]]"
puts "views: done"
"""
        output, problems = run_tool(STA, script, os.path.join(work, os.path.basename(lib) + ".log"))
        for problem in problems:
            fail(f"Liberty {os.path.basename(lib)}: {problem}")
        if not problems:
            print(f"read: {os.path.basename(lib)}: {re.search(r'views: (cells .*)', output).group(1)}")

    # Netlist with each mode's SDC and every corner's derates
    for sdc in arguments.sdc:
        check_plain_sdc(sdc, "mode")
    for derate in arguments.derates:
        check_plain_sdc(derate, "derates")
    for sdc in arguments.sdc:
        derates = "\n".join(f"source {derate}\nputs \"views: sourced {os.path.basename(derate)}\""
                            for derate in arguments.derates)
        script = f"""source {SETTINGS}
foreach file [concat [corner_libs SS] $macro_libs] {{ read_liberty $file }}
puts "views: kit read"
read_verilog {arguments.netlist}
link_design isv
puts "views: netlist with [llength [get_cells *]] cells and [llength [get_ports *]] ports"
read_sdc {sdc}
{derates}
puts "views: clocks [llength [all_clocks]]"
puts "views: done"
"""
        output, problems = run_tool(STA, script, os.path.join(work, os.path.basename(sdc) + ".log"))
        for problem in problems:
            fail(f"netlist with {os.path.basename(sdc)}: {problem}")
        if not problems:
            cells = re.search(r"views: netlist with (.*)", output).group(1)
            print(f"read: {os.path.basename(arguments.netlist)} with {os.path.basename(sdc)} and "
                  f"{len(arguments.derates)} derate scripts: {cells}")
    finish("views read")


# pins

def compare_ports(view, ports, reference):
    for name, (direction, bits) in sorted(reference.items()):
        if name not in ports:
            fail(f"{view} lacks port {name}")
            continue
        found_direction, found_bits = ports[name]
        if found_direction.lower() != direction.lower():
            fail(f"{view} gives port {name} direction {found_direction.lower()}, the RTL {direction}")
        if found_bits != bits:
            def describe(values):
                return f"{len(values)} bits [{max(values)}:{min(values)}]" if values else "1 bit"
            fail(f"{view} gives port {name} {describe(found_bits)}, the RTL {describe(bits)}")
    for name in sorted(set(ports) - set(reference)):
        fail(f"{view} has port {name}, which the RTL lacks")


def same_shapes(first, second):
    def rounded(shapes):
        return {(shape[0],) + tuple(round(value, 3) for value in shape[1:]) for shape in shapes}
    return rounded(first) == rounded(second)


def command_pins(arguments):
    try:
        reference = read_rtl_ports(arguments.rtl, arguments.module)
        netlist = read_netlist_ports(arguments.netlist, arguments.module)
        lef = read_lef(arguments.lef)
        layout = read_def(arguments.def_file)
        libraries = [(lib, read_liberty(lib)) for lib in arguments.libs]
    except (OSError, ViewError) as error:
        fail(str(error))
        finish("pins")
    bits = sum(max(1, len(found)) for direction, found in reference.values())
    print(f"pins: the RTL's {arguments.module} has {len(reference)} ports, {bits} bits")

    compare_ports("the netlist", netlist, reference)
    signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    try:
        compare_ports("the LEF", group_bits(signals), reference)
    except ViewError as error:
        fail(f"the LEF: {error}")
    for lib, library in libraries:
        view = f"the Liberty {os.path.basename(lib)}"
        directions = {name: pin.get("direction", "none") for name, pin in library["pins"].items()}
        try:
            grouped = group_bits(directions)
        except ViewError as error:
            fail(f"{view}: {error}")
            continue
        for name, bus in library["buses"].items():
            span = library["types"].get(bus.get("bus_type"))
            if not span:
                fail(f"{view}: bus {name} has no bus type")
                continue
            declared = frozenset(range(min(span[:2]), max(span[:2]) + 1))
            if len(declared) != span[2]:
                fail(f"{view}: bus type of {name} is {span[2]} bits wide over [{span[0]}:{span[1]}]")
            if name in grouped and grouped[name][1] != declared:
                fail(f"{view}: bus {name} declares {len(declared)} bits and has {len(grouped[name][1])} pins")
            if name in grouped:
                grouped[name] = (grouped[name][0], declared)
        compare_ports(view, grouped, reference)
        if library["leakage"] is None:
            fail(f"{view} has no cell_leakage_power")
        die_area = (layout["die"][2] - layout["die"][0]) * (layout["die"][3] - layout["die"][1])
        if library["area"] is None or abs(library["area"] - die_area) > 0.01:
            fail(f"{view} gives an area of {library['area']} um2, the die {die_area:.3f}")

    # Size, pin shapes and supplies of the LEF against the layout
    x0, y0, x1, y1 = layout["die"]
    if lef["size"] is None or abs(lef["size"][0] - (x1 - x0)) > 5e-4 or abs(lef["size"][1] - (y1 - y0)) > 5e-4:
        fail(f"LEF size {lef['size']} is not the die's ({x1 - x0:.3f} x {y1 - y0:.3f} um)")
    if lef["origin"] != (0.0, 0.0) or (x0, y0) != (0.0, 0.0):
        fail(f"LEF origin {lef['origin']} or die corner ({x0}, {y0}) is not at zero")
    for name, pin in sorted(layout["pins"].items()):
        if name not in lef["pins"]:
            fail(f"the LEF lacks the layout's pin {name}")
            continue
        if not same_shapes(lef["pins"][name]["shapes"], pin["shapes"]):
            fail(f"LEF pin {name} has other shapes than the layout's pin")
        if pin["use"] != lef["pins"][name]["use"]:
            fail(f"LEF pin {name} is used as {lef['pins'][name]['use']}, the layout's as {pin['use']}")

    # Obstructions
    blocked = {}
    for layer, *box in lef["obstructions"]:
        blocked.setdefault(layer, []).append(box)
    for layer in arguments.blocked:
        if not any(box[0] <= x0 and box[1] <= y0 and box[2] >= x1 and box[3] >= y1 for box in blocked.get(layer, [])):
            fail(f"LEF obstruction on {layer} does not cover the die")
    mesh = [wire for wire in layout["special_wires"] if wire[1] == arguments.mesh]
    if not mesh:
        fail(f"the layout has no supply wires on {arguments.mesh}")
    for net, layer, *wire in mesh:
        if not any(box[0] <= wire[0] and box[1] <= wire[1] and box[2] >= wire[2] and box[3] >= wire[3]
                   for box in blocked.get(layer, [])):
            fail(f"LEF obstruction on {layer} leaves a {net} strap at ({wire[0]}, {wire[1]}) open")
            break
    for layer in sorted(set(blocked) - set(arguments.blocked) - {arguments.mesh}):
        fail(f"LEF obstructs {layer}, which the chip needs for the supply")

    supplies = sum(1 for pin in lef["pins"].values() if pin["use"] in ("POWER", "GROUND"))
    print(f"pins: netlist, LEF and {len(libraries)} Liberty files checked against the RTL; LEF size "
          f"{lef['size'][0]} x {lef['size'][1]} um, {len(signals)} signal and {supplies} supply pins on the layout's shapes")
    finish("pins")


# model

def wrapper_verilog(library):
    """A chip of one isv instance, with a port for each of the model's."""
    directions = {name: pin.get("direction") for name, pin in library["pins"].items()}
    ports = group_bits(directions)
    declarations = []
    for name, (direction, bits) in sorted(ports.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {direction} {width}{name};")
    names = sorted(ports)
    return (f"module isv_chip ({', '.join(names)});\n" + "\n".join(declarations) + "\n"
            f"  {library['cell']} u_isv ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")


def read_table(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 8:
            port, direction, side, start, end = words[:5]
            rows[(port, side)] = (direction, start, end) + tuple(float(word) for word in words[5:])
        elif len(words) == 6:
            port, direction, side = words[:3]
            rows[(port, side)] = (direction,) + tuple(float(word) for word in words[3:])
        else:
            raise ViewError(f"{path} line {number} is not understood: {line.strip()}")
    return rows


def command_model(arguments):
    work = os.path.join(arguments.work, "model_" + os.path.splitext(os.path.basename(arguments.lib))[0])
    os.makedirs(work, exist_ok=True)
    try:
        library = read_liberty(arguments.lib)
        flat = read_table(arguments.flat)
    except (OSError, ViewError) as error:
        fail(str(error))
        finish(f"model at {arguments.corner}")
    verilog = os.path.join(work, "isv_chip.v")
    with open(verilog, "w") as stream:
        stream.write(wrapper_verilog(library))
    table = os.path.join(work, "model.txt")

    # The model in a chip of its own, with the plain constraints and derates;
    # the model's cell carries its derates already.
    script = f"""source {SETTINGS}
foreach file [concat [corner_libs {arguments.corner}] $macro_libs] {{ read_liberty $file }}
read_liberty {arguments.lib}
puts "views: kit read"
read_verilog {verilog}
link_design isv_chip
read_sdc {arguments.sdc}
source {arguments.derate}
set model [get_lib_cells {library['library']}/{library['cell']}]
foreach side {{-early -late}} {{
  set_timing_derate $side -cell_delay 1.0 $model
}}
set out [open {table} w]
foreach port [get_ports *] {{
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {{max min}} {{
    if {{$direction eq "input"}} {{
      set path [find_timing_paths -from $port -path_delay $side]
    }} else {{
      set path [find_timing_paths -to $port -path_delay $side]
    }}
    if {{![llength $path]}} continue
    set points [get_property $path points]
    set at ""
    foreach point $points {{
      if {{[get_full_name [get_property $point pin]] eq "u_isv/$name"}} {{
        set at [get_property $point arrival]
      }}
    }}
    if {{$at eq ""}} {{ error "no point at u_isv/$name" }}
    puts $out [format "%s %s %s %.3f %.3f %.3f" $name $direction $side [get_property $path slack] $at \\
      [get_property [lindex $points end] arrival]]
  }}
}}
close $out
puts "views: done"
"""
    output, problems = run_tool(STA, script, os.path.join(work, "model.log"))
    for problem in problems:
        fail(f"timing of the model {os.path.basename(arguments.lib)}: {problem}")
    if problems:
        finish(f"model at {arguments.corner}")
    try:
        model = read_table(table)
    except (OSError, ViewError) as error:
        fail(str(error))
        finish(f"model at {arguments.corner}")

    # Differences in slack at each port, model minus flat. An input compares
    # the latest (setup) or earliest (hold) arrival that its pin allows, and an
    # output its arrival, so that what lies outside the pin drops out.
    names = {"max": "setup", "min": "hold"}
    differences = {}
    skipped = set()
    for (port, side), row in sorted(flat.items()):
        direction, start, end, slack, at_pin, at_end = row
        if direction == "input" and start == "-":
            skipped.add(port)
            continue
        if (port, side) not in model:
            fail(f"the model at {arguments.corner} has no {names[side]} arc at {port}, which flat timing has")
            continue
        _, model_slack, model_pin, model_end = model[(port, side)]
        if direction == "input" and side == "max":
            delta = (model_pin + model_slack) - (at_pin + slack)
        elif direction == "input":
            delta = (at_pin - slack) - (model_pin - model_slack)
        elif side == "max":
            delta = at_end - model_end
        else:
            delta = model_end - at_end
        differences[(port, side)] = (direction, slack, delta)
    for key in sorted(set(model) - set(flat)):
        fail(f"the model at {arguments.corner} times {key[0]} ({names[key[1]]}), which flat timing does not")

    kinds = collections.defaultdict(list)
    for (port, side), (direction, slack, delta) in differences.items():
        kinds[(direction, side)].append((abs(delta), delta, port))
    for (direction, side), found in sorted(kinds.items()):
        size, delta, port = max(found)
        what = f"{'input' if direction == 'input' else 'output'} {names[side]}"
        print(f"model at {arguments.corner}: {what} at {len(found)} ports, largest difference {delta:+.2f} ps at {port}")
    for (port, side), (direction, slack, delta) in sorted(differences.items()):
        if abs(delta) > arguments.tolerance:
            fail(f"the model at {arguments.corner} differs from flat timing by {delta:+.2f} ps at {port} "
                 f"({names[side]}), over {arguments.tolerance} ps")
    if skipped:
        print(f"model at {arguments.corner}: not compared, no clock at the port: {' '.join(sorted(skipped))}")

    # Sample: the tightest input and output of each interface
    tightest = {}
    for (port, side), (direction, slack, delta) in differences.items():
        if side != "max":
            continue
        key = (port.split("_")[0], direction)
        if key not in tightest or slack < tightest[key][1]:
            tightest[key] = (port, slack, delta)
    print(f"model at {arguments.corner}: setup slack at the port budgets, flat and model (ps)")
    for (interface, direction), (port, slack, delta) in sorted(tightest.items()):
        print(f"model at {arguments.corner}:   {port:16s} {direction:6s} {slack:8.1f} {slack + delta:8.1f} {delta:+6.2f}")
    finish(f"model at {arguments.corner}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    read = commands.add_parser("read")
    read.add_argument("--lef", required=True)
    read.add_argument("--libs", nargs="+", required=True)
    read.add_argument("--netlist", required=True)
    read.add_argument("--sdc", nargs="+", required=True)
    read.add_argument("--derates", nargs="+", required=True)
    read.add_argument("--work", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--rtl", required=True)
    pins.add_argument("--module", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--libs", nargs="+", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--blocked", nargs="+", required=True)
    pins.add_argument("--mesh", required=True)
    model = commands.add_parser("model")
    model.add_argument("--lib", required=True)
    model.add_argument("--corner", required=True)
    model.add_argument("--flat", required=True)
    model.add_argument("--sdc", required=True)
    model.add_argument("--derate", required=True)
    model.add_argument("--tolerance", type=float, required=True)
    model.add_argument("--work", required=True)
    arguments = parser.parse_args()
    {"read": command_read, "pins": command_pins, "model": command_model}[arguments.command](arguments)


if __name__ == "__main__":
    main()
