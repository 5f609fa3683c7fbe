#!/usr/bin/env python3
import argparse
import re
import sys

from scan_netlist import Connectivity, NetlistError, port_bits, read_netlists

FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)")
BUFFER = re.compile(r"(BUF|HB|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverters = 0
        self.inverted = 0
        self.steps = []


class Tracer:
    def __init__(self, modules, async_inputs):
        self.modules = modules
        self.async_inputs = set(async_inputs)
        self.results = {}
        self.first_stages = {}

    def chains(self, name):
        if name not in self.results:
            self.results[name] = self.trace_module(self.modules[name])
        return self.results[name]

    def trace_module(self, module):
        nets = Connectivity(module)
        inputs = port_bits(module, "scan_in") if "scan_in" in module.ports else []
        outputs = port_bits(module, "scan_out") if "scan_out" in module.ports else []
        if not inputs or len(inputs) != len(outputs):
            raise ChainError(f"{module.name}: {len(inputs)} scan inputs and {len(outputs)} scan outputs")

        flops = [instance for instance in module.instances if FLOP.match(instance.master)]
        blocks = [instance for instance in module.instances if instance.master in self.modules]
        first_stages = {instance.name for instance in flops if self.from_async_input(nets, nets.net(instance, "D"))}
        owner = {}
        used_blocks = set()

        chains = []
        for index in range(len(inputs)):
            chain = Chain(index)
            net = nets.find(f"scan_in[{index}]")
            last = None
            while True:
                kind, target, inverters = self.successor(nets, net, f"{module.name} chain {index}")
                chain.inverters += inverters
                chain.inverted ^= inverters & 1
                if kind == "flop":
                    if target.name in owner:
                        raise ChainError(f"{module.name}: flop {target.name} is reached again on chain {index} "
                                         f"after chain {owner[target.name]}")
                    owner[target.name] = index
                    chain.length += 1
                    chain.inverted ^= 1
                    chain.steps.append(target.name)
                    last = target.name
                    net = nets.net(target, "QN")
                    if net is None:
                        raise ChainError(f"{module.name}: flop {target.name} on chain {index} has no QN net")
                    continue
                if last in first_stages:
                    raise ChainError(f"{module.name}: chain {index} leaves the level on synchronizer first stage "
                                     f"{last}")
                if kind == "block":
                    instance, bit = target
                    if (instance.name, bit) in used_blocks:
                        raise ChainError(f"{module.name}: chain {bit} of {instance.name} is entered twice")
                    used_blocks.add((instance.name, bit))
                    inner = self.chains(instance.master)[bit]
                    chain.length += inner.length
                    chain.inverters += inner.inverters
                    chain.inverted ^= inner.inverted
                    chain.steps.append(f"{instance.name}/chain{bit}")
                    last = None
                    net = nets.net(instance, "scan_out", bit)
                    if net is None:
                        raise ChainError(f"{module.name}: {instance.name} scan_out[{bit}] is not connected")
                    continue
                if target != f"scan_out[{index}]":
                    raise ChainError(f"{module.name}: chain {index} from scan_in[{index}] ends on {target}")
                break
            chains.append(chain)

        missing = [instance.name for instance in flops if instance.name not in owner]
        if missing:
            raise ChainError(f"{module.name}: {len(missing)} flops on no chain, first {missing[:5]}")
        for instance in blocks:
            for bit in range(len(self.chains(instance.master))):
                if (instance.name, bit) not in used_blocks:
                    raise ChainError(f"{module.name}: chain {bit} of {instance.name} is on no chain of the level")
        self.first_stages[module.name] = sorted(first_stages)
        return chains

    # the next scan element after a net, through buffers and inverters only
    def successor(self, nets, net, where):
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, inverters = queue.pop()
            for bit in nets.port_of.get(current, []):
                if bit.startswith("scan_out["):
                    found.append(("end", bit, inverters))
            for instance, pin, bit in nets.pins.get(current, []):
                if FLOP.match(instance.master) and pin == "SI":
                    found.append(("flop", instance, inverters))
                elif instance.master in self.modules and pin == "scan_in":
                    found.append(("block", (instance, bit), inverters))
                elif pin == "A" and (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
                    output = nets.net(instance, "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        step = 1 if INVERTER.match(instance.master) else 0
                        queue.append((output, inverters + step))
        if len(found) != 1:
            names = [describe(kind, target) for kind, target, _ in found]
            raise ChainError(f"{where}: net {net} has {len(found)} scan successors {names[:4]}")
        return found[0]

    def from_async_input(self, nets, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if any(bit in self.async_inputs for bit in nets.port_of.get(net, [])):
                return True
            drivers = [instance for instance, pin, _ in nets.pins.get(net, [])
                       if pin == "Y" and (BUFFER.match(instance.master) or INVERTER.match(instance.master))]
            if len(drivers) != 1:
                return False
            net = nets.net(drivers[0], "A")
        return False


def describe(kind, target):
    if kind == "flop":
        return target.name
    if kind == "block":
        return f"{target[0].name}/scan_in[{target[1]}]"
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--async-input", action="append", default=[])
    parser.add_argument("--include", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = read_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise ChainError(f"no module {arguments.top} in {arguments.netlists}")
        tracer = Tracer(modules, arguments.async_input)
        chains = tracer.chains(arguments.top)
    except (NetlistError, ChainError) as error:
        print(f"scan trace: FAIL: {error}")
        return 1

    lines = [f"{'chain':>5} {'length':>7} {'inverters':>9} {'scan_out':>9}  first element, last element"]
    for chain in chains:
        polarity = "~scan_in" if chain.inverted else "scan_in"
        lines.append(f"{chain.index:>5} {chain.length:>7} {chain.inverters:>9} {polarity:>9}  "
                     f"{chain.steps[0] if chain.steps else '-'}, {chain.steps[-1] if chain.steps else '-'}")
    for name, stages in sorted(tracer.first_stages.items()):
        for stage in stages:
            chain = next(c for c in tracer.results[name] if stage in c.steps)
            position = chain.steps.index(stage) + 1
            lines.append(f"{name}: synchronizer first stage {stage} is element {position} of chain {chain.index}")
    total = sum(chain.length for chain in chains)
    lines.append(f"{len(chains)} chains, {total} flops, each on exactly one chain")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(arguments.include, "w") as handle:
        handle.write(f"// written by checks/scan_trace.py from {' '.join(arguments.netlists)}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LONGEST_CHAIN = {max(chain.length for chain in chains)};\n")
        for function, field in (("chain_length", "length"), ("chain_inverted", "inverted")):
            handle.write(f"\nfunction automatic int {function}(int chain);\n  case (chain)\n")
            for chain in chains:
                handle.write(f"    {chain.index}: return {getattr(chain, field)};\n")
            handle.write("    default: return -1;\n  endcase\nendfunction\n")
    print("\n".join(lines))
    print("scan trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
