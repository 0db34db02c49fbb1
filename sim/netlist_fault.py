#!/usr/bin/env python3
"""Write a copy of a flat netlist with the faults that a description lists.

Description lines:
  tie INSTANCE PIN BIT VALUE          output bit PIN[BIT] no longer drives its net, which is tied to VALUE
  swap CHAIN POSITION CHAIN POSITION  the scan inputs of two chain cells trade their nets
  cut CHAIN POSITION                  the scan input of a chain cell is left open
  exchange INSTANCE PIN INSTANCE PIN  two pins trade their nets
Chain positions count from 0 at the scan input, in the chain description.
With --scope, the netlist is that of one instance of a larger one, and the
description and chains name cells by their path below it (u_core/...).
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import chain_plan  # noqa: E402


def plain(name):
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, text):
        self.text = text
        self.extra = []

    def statement(self, instance):
        pattern = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
        for match in pattern.finditer(self.text):
            if plain(match.group(1)) == plain(instance):
                end = self.text.find(");", match.end())
                return match.end(), end
        raise ValueError(f"no instance {instance} in the netlist")

    def connection(self, instance, pin):
        start, end = self.statement(instance)
        match = re.compile(rf"\.{re.escape(pin)}\s*\(").search(self.text, start, end)
        if match is None:
            raise ValueError(f"{instance} has no connection on {pin}")
        depth = 1
        position = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(self.text[position], 0)
            position += 1
        return match.end(), position - 1

    def get(self, instance, pin):
        start, end = self.connection(instance, pin)
        return self.text[start:end].strip()

    def put(self, instance, pin, expression):
        # escaped names end at white space
        start, end = self.connection(instance, pin)
        self.text = self.text[:start] + expression + " " + self.text[end:]

    def declare(self, line):
        self.extra.append(line)

    def result(self):
        wires = "".join(f"  {line}\n" for line in self.extra if line.startswith("wire"))
        assigns = "".join(f"  {line}\n" for line in self.extra if not line.startswith("wire"))
        header = self.text.find(");", self.text.find("module ")) + 3
        footer = self.text.rfind("endmodule")
        return self.text[:header] + wires + self.text[header:footer] + assigns + self.text[footer:]


def bits(expression):
    expression = expression.strip()
    if not expression.startswith("{"):
        return [expression]
    return [part.strip() for part in expression[1:-1].split(",")]


def chain_cell(chains, chain, position, local):
    cells = chains[int(chain)]["cells"]
    name, kind = cells[int(position)]
    return local(name), "D" if kind == "lockup" else "SCD"


def apply(netlist, description, chains, scope=None):
    def local(name):
        if scope is None:
            return name
        if not name.startswith(f"{scope}/"):
            raise ValueError(f"{name} is not inside {scope}")
        return name[len(scope) + 1:]

    faults = 0
    for number, line in enumerate(Path(description).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = f"{description}:{number}"
        if words[0] == "tie" and len(words) == 5:
            instance, pin, bit, value = local(words[1]), words[2], int(words[3]), words[4]
            nets = bits(netlist.get(instance, pin))
            index = len(nets) - 1 - bit
            if not 0 <= index < len(nets):
                raise ValueError(f"{where}: {pin} has no bit {bit}")
            tied = nets[index]
            open_net = f"fault_open_{faults}"
            netlist.declare(f"wire {open_net};")
            netlist.declare(f"assign {tied} = 1'b{value};")
            nets[index] = open_net
            netlist.put(instance, pin, "{" + " , ".join(nets) + " }" if len(nets) > 1 else nets[0])
            print(f"tie: {plain(instance)}/{pin}[{bit}] left open, net {plain(tied)} tied to {value}")
        elif words[0] == "swap" and len(words) == 5 and chains is not None:
            first = chain_cell(chains, words[1], words[2], local)
            second = chain_cell(chains, words[3], words[4], local)
            first_net = netlist.get(*first)
            second_net = netlist.get(*second)
            netlist.put(*first, second_net)
            netlist.put(*second, first_net)
            print(f"swap: scan inputs of {plain(first[0])} and {plain(second[0])}")
        elif words[0] == "cut" and len(words) == 3 and chains is not None:
            cell = chain_cell(chains, words[1], words[2], local)
            open_net = f"fault_open_{faults}"
            netlist.declare(f"wire {open_net};")
            netlist.put(*cell, open_net)
            print(f"cut: scan input of {plain(cell[0])} left open")
        elif words[0] == "exchange" and len(words) == 5:
            first = (local(words[1]), words[2])
            second = (local(words[3]), words[4])
            first_net = netlist.get(*first)
            second_net = netlist.get(*second)
            netlist.put(*first, second_net)
            netlist.put(*second, first_net)
            print(f"exchange: {plain(first[0])}/{first[1]} and {plain(second[0])}/{second[1]} trade nets")
        else:
            raise ValueError(f"{where}: cannot read '{line.strip()}' (chain faults need --chains)")
        faults += 1
    if faults == 0:
        raise ValueError(f"{description} lists no fault")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--scope", help="the instance whose netlist this is")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        chains = chain_plan.read_chains(args.chains) if args.chains else None
        netlist = Netlist(Path(args.netlist).read_text())
        apply(netlist, args.faults, chains, args.scope)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"netlist_fault: {error}")
    Path(args.output).write_text(netlist.result())


if __name__ == "__main__":
    main()
