"""One pass over a SPEF file, shared by the scripts that read one.

walk(lines) yields each line with the name of the net it belongs to (from
the name map, None outside a *D_NET) and the part of that net it stands in
('res' in the *RES section, None elsewhere). Names from the name map are
taken only before the first *PORTS or *D_NET.
"""


def walk(lines):
    names = {}
    mapping = True
    net = None
    part = None
    for line in lines:
        if line.startswith("*PORTS"):
            mapping = False
        elif line.startswith("*D_NET"):
            mapping = False
            key = line.split()[1]
            net = names.get(key, key)
            part = None
        elif mapping and line.startswith("*") and line[1:2].isdigit():
            key, name = line.split(None, 1)
            names[key] = name.strip()
        elif line.startswith("*RES"):
            part = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            part = None
        elif line.startswith("*END"):
            yield line, net, None
            net = None
            part = None
            continue
        yield line, net, part
