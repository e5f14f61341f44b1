import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def plain(name):
    return name.replace("\\", "").strip()


def read(path):
    """Instances of a flat netlist as {name: (cell, {pin: net})}."""
    with open(path) as source:
        text = source.read()
    body = text[text.index(";", text.index("module ")):]
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        instances[plain(name)] = (cell, {pin: plain(net) for pin, net in CONNECTION.findall(pins)})
    return instances
