#!/usr/bin/env python3
import argparse
import re
import sys

from scan_netlist import Connectivity, read_netlists
from scan_trace import Tracer


def net_text(net):
    return net + " " if net.startswith("\\") else net


def instance_name_pattern(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return re.escape(name) + r"\b"
    return re.escape("\\" + name) + r"\s"


def rewrite_pin(text, instance, pin, net):
    header = re.search(r"(?m)^\s*\S+\s+" + instance_name_pattern(instance) + r"\s*\(", text)
    if not header:
        raise SystemExit(f"scan fault: no instance {instance}")
    end = text.index(";", header.end())
    statement = text[header.end():end]
    connection = re.search(r"\." + pin + r"\s*\(([^)]*)\)", statement)
    if not connection:
        raise SystemExit(f"scan fault: {instance} has no pin {pin}")
    start = header.end() + connection.start(1)
    stop = header.end() + connection.end(1)
    print(f"scan fault: {instance}.{pin} moved from {text[start:stop].strip()} to {net.strip()}")
    return text[:start] + net + text[stop:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--fault", choices=["skip", "enable", "reset"], required=True)
    parser.add_argument("--instance")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    module = read_netlists([arguments.netlist])[arguments.top]
    nets = Connectivity(module)
    instances = {instance.name: instance for instance in module.instances}

    if arguments.fault == "reset":
        # the register loads its own output, so no reset ever reaches it
        target = instances[arguments.instance]
        text = rewrite_pin(text, target.name, "D", net_text(nets.net(target, "QN")))
    else:
        chain = Tracer({module.name: module}, []).chains(module.name)[0]
        first, second, third = (instances[name] for name in chain.steps[:3])
        if arguments.fault == "skip":
            text = rewrite_pin(text, third.name, "SI", net_text(nets.net(first, "QN")))
        else:
            text = rewrite_pin(text, second.name, "SE", "1'b0")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
