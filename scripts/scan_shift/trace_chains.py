#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist, traced from scan_in to scan_out.

usage: trace_chains.py NETLIST CELL_MODELS CHAIN_COUNT OUTPUT_DIR
"""
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | \\(?P<escaped>\S+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>.)
""", re.S | re.X)

RESET_SYNC = "u_reset_sync/"
TOP = "bergelmir_dms"


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "escaped":
            yield "name", "\\" + match.group("escaped")
        elif kind == "word":
            yield "name", match.group("word")
        elif kind:
            yield kind, match.group(kind)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        elif token == ("name", "endmodule"):
            if statement:
                raise NetlistError(f"statement without a semicolon before endmodule: {statement[:6]}")
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError("netlist ends inside a statement")


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.ports = {}
        self.instances = []
        self.parent = {}
        self.module = None
        with open(path) as source:
            text = source.read()
        for statement in statements(text):
            self.read(statement)
        if self.module != TOP:
            raise NetlistError(f"no module {TOP} in {path}")

    def read(self, statement):
        if not statement:
            return
        head = statement[0][1]
        if head == "module":
            if self.module is not None:
                raise NetlistError(f"more than one module ({self.module}, {statement[1][1]}): the netlist must be flat")
            self.module = statement[1][1]
        elif head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.declare(head, statement[1:])
        elif head == "endmodule":
            pass
        elif head == "assign":
            self.assign(statement[1:])
        else:
            self.instance(statement)

    def declare(self, kind, rest):
        width = None
        position = 0
        if rest and rest[0] == ("symbol", "["):
            msb, lsb = int(rest[1][1]), int(rest[3][1])
            width = (msb, lsb)
            position = 5
        for token in rest[position:]:
            if token[0] == "name":
                if width:
                    self.widths[token[1]] = width
                if kind in ("input", "output", "inout"):
                    self.ports[token[1]] = kind

    def bits(self, name, select=None):
        if select is not None:
            msb, lsb = select
        elif name in self.widths:
            msb, lsb = self.widths[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, items):
        # bits of a connection, msb first, with None for a constant bit
        result = []
        position = 0
        while position < len(items):
            kind, value = items[position]
            if (kind, value) in (("symbol", "{"), ("symbol", "}"), ("symbol", ",")):
                position += 1
            elif kind == "number":
                size = value.split("'")[0] if "'" in value else ""
                result.extend([None] * (int(size) if size else 1))
                position += 1
            elif kind == "name":
                select = None
                following = items[position + 1:position + 6]
                if following[:1] == [("symbol", "[")]:
                    if following[2:3] == [("symbol", "]")]:
                        index = int(following[1][1])
                        select = (index, index)
                        position += 3
                    elif following[2:3] == [("symbol", ":")] and following[4:5] == [("symbol", "]")]:
                        select = (int(following[1][1]), int(following[3][1]))
                        position += 5
                    else:
                        raise NetlistError(f"cannot read the select after {value}")
                result.extend(self.bits(value, select))
                position += 1
            else:
                raise NetlistError(f"cannot read a connection at '{value}'")
        return result

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def assign(self, rest):
        split = rest.index(("symbol", "="))
        left = self.expression(rest[:split])
        right = self.expression(rest[split + 1:])
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                target, source = self.find(target), self.find(source)
                if target != source:
                    self.parent[source] = target

    def instance(self, statement):
        if len(statement) < 3 or statement[0][0] != "name":
            raise NetlistError(f"cannot read statement {statement[:4]}")
        master, name = statement[0][1], statement[1][1]
        if statement[1] == ("symbol", "#"):
            raise NetlistError(f"parameterized instance of {master}")
        body = statement[2:]
        if body[0] != ("symbol", "(") or body[-1] != ("symbol", ")"):
            raise NetlistError(f"cannot read the connections of {name}")
        pins = {}
        depth = 0
        pin = None
        start = None
        for position, token in enumerate(body[1:-1], 1):
            if token == ("symbol", "("):
                depth += 1
                if depth == 1:
                    start = position + 1
            elif token == ("symbol", ")"):
                depth -= 1
                if depth == 0:
                    pins[pin] = self.expression(body[start:position])
            elif depth == 0 and token == ("symbol", "."):
                pin = body[position + 1][1]
            elif depth == 0 and token[0] == "name" and body[position - 1] != ("symbol", "."):
                raise NetlistError(f"connection by order on {name}")
        self.instances.append((master, name, pins))


def cell_models(path):
    """module names of the cell models, the sequential ones, and the buffers and inverters"""
    with open(path) as source:
        text = source.read()
    models = set()
    sequential = set()
    followers = {}
    for match in re.finditer(r"^module\s+(\S+)\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(3)
        models.add(name)
        if re.search(r"\balways\b", body):
            sequential.add(name)
        inputs = re.findall(r"^\s*input\s+(\w+);", body, re.M)
        outputs = re.findall(r"^\s*output\s+(\w+);", body, re.M)
        if len(inputs) != 1 or len(outputs) != 1 or re.search(r"\balways\b|\breg\b", body):
            continue
        # Yosys writes the function as a few assigns of ~, &, | and ^, which
        # evaluate the same in Python on 0 and 1, once their order is settled
        assigns = re.findall(r"^\s*assign\s+(\w+)\s*=\s*(.*?);", body, re.M)
        truth = []
        for value in (0, 1):
            values = {inputs[0]: value}
            for _ in assigns:
                for target, expression in assigns:
                    try:
                        values[target] = eval(re.sub(r"1'h([01])", r"\1", expression),
                                              {"__builtins__": {}}, dict(values)) & 1
                    except NameError:
                        pass
            truth.append(values.get(outputs[0]))
        if truth == [0, 1]:
            followers[name] = (inputs[0], outputs[0], 0)
        elif truth == [1, 0]:
            followers[name] = (inputs[0], outputs[0], 1)
    return models, sequential, followers


def trace(netlist, sequential, followers, chain_count):
    problems = []

    def label(index):
        return netlist.instances[index][1].lstrip("\\")

    loads = defaultdict(list)
    scan_flops = []
    for index, (master, name, pins) in enumerate(netlist.instances):
        if master.startswith("SDF"):
            scan_flops.append(index)
            connection = pins.get("SI") or [None]
            if connection[0] is not None:
                loads[netlist.find(connection[0])].append((index, "SI"))
        elif master in followers:
            connection = pins.get(followers[master][0]) or [None]
            if connection[0] is not None:
                loads[netlist.find(connection[0])].append((index, "A"))

    scan_outputs = {}
    for index in range(netlist.widths.get("scan_out", (-1, 0))[0] + 1):
        scan_outputs.setdefault(netlist.find(f"scan_out[{index}]"), []).append(index)

    def output_net(index, pin):
        connection = netlist.instances[index][2].get(pin) or [None]
        return None if connection[0] is None else netlist.find(connection[0])

    def next_links(net):
        # every SI pin and scan output reached from net through buffers and inverters
        reached = set()
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for port in scan_outputs.get(current, ()):
                reached.add(("port", port, inverted))
            for index, pin in loads.get(current, ()):
                if pin == "SI":
                    reached.add(("flop", index, inverted))
                else:
                    master = netlist.instances[index][0]
                    _, output, inverting = followers[master]
                    following = output_net(index, output)
                    if following is not None:
                        pending.append((following, inverted ^ inverting))
        return reached

    for port in ("scan_in", "scan_out"):
        width = netlist.widths.get(port)
        count = width[0] - width[1] + 1 if width else (1 if port in netlist.ports else 0)
        if count != chain_count:
            problems.append(f"{port} has {count} bits, not {chain_count}")

    chains = []
    owner = {}
    for chain in range(chain_count):
        members = []
        inversions = 0
        net = netlist.find(f"scan_in[{chain}]")
        ending = None
        while ending is None:
            links = next_links(net)
            if not links:
                where = label(members[-1]) if members else f"scan_in[{chain}]"
                problems.append(f"chain {chain} is cut after {where} ({len(members)} flops)")
                break
            if len(links) > 1:
                names = sorted(label(item[1]) if item[0] == "flop" else f"scan_out[{item[1]}]" for item in links)
                problems.append(f"chain {chain} forks after {len(members)} flops into {', '.join(names[:4])}")
                break
            kind, target, inverted = links.pop()
            inversions += inverted
            if kind == "port":
                ending = target
                if target != chain:
                    problems.append(f"chain {chain} ends at scan_out[{target}]")
                break
            if target in owner:
                problems.append(f"chain {chain} reaches {label(target)}, already on chain {owner[target]}")
                break
            owner[target] = chain
            members.append(target)
            inversions += 1
            net = output_net(target, "QN")
            if net is None:
                problems.append(f"chain {chain} is cut at the unconnected QN of {label(target)}")
                break
        chains.append({"members": members, "inversions": inversions, "complete": ending == chain})

    lengths = [len(chain["members"]) for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths range from {min(lengths)} to {max(lengths)}")

    unchained = [label(index) for index in scan_flops if index not in owner]
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, such as {', '.join(unchained[:4])}")

    for chain, entry in enumerate(chains):
        for index in entry["members"]:
            if label(index).startswith(RESET_SYNC):
                problems.append(f"chain {chain} holds {label(index)} of the reset synchronizer")

    unscanned = [label(index) for index, (master, _, _) in enumerate(netlist.instances)
                 if master in sequential and not master.startswith("SDF") and not label(index).startswith(RESET_SYNC)]
    if unscanned:
        problems.append(f"{len(unscanned)} sequential cells without scan outside the reset synchronizer, "
                        f"such as {', '.join(unscanned[:4])}")

    return chains, len(scan_flops), problems


def stubs(netlist, models):
    """models for the clock gates and for cells without pins, which Liberty leaves out"""
    text = []
    connected = defaultdict(bool)
    for master, _, pins in netlist.instances:
        connected[master] |= any(bit is not None for bits in pins.values() for bit in bits)
    missing = []
    for master in sorted(connected):
        if master in models or master.startswith("fakeram"):
            continue
        if master.startswith("ICG"):
            text.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                        f"    clock_gate_latch gate (.CLK, .ENA, .SE, .GCLK);\n"
                        f"endmodule\n")
        elif not connected[master]:
            text.append(f"module {master};\nendmodule\n")
        else:
            missing.append(master)
    return "".join(text), missing


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    netlist_path, models_path, chain_count, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

    try:
        netlist = Netlist(netlist_path)
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"trace  cannot read {netlist_path}: {error}")
        return 1
    models, sequential, followers = cell_models(models_path)
    chains, flop_count, problems = trace(netlist, sequential, followers, chain_count)
    stub_text, missing = stubs(netlist, models)
    if missing:
        problems.append(f"no simulation model for {', '.join(missing)}")

    with open(f"{output}/chains.txt", "w") as listing:
        for chain, entry in enumerate(chains):
            for index in entry["members"]:
                name = netlist.instances[index][1].lstrip("\\")
                listing.write(f"{chain} {name}\n")
    with open(f"{output}/cell_stubs.v", "w") as stub_file:
        stub_file.write(stub_text)
    with open(f"{output}/chain_table.svh", "w") as table:
        lengths = ", ".join(str(len(entry["members"])) for entry in chains)
        inverted = ", ".join(str(entry["inversions"] % 2) for entry in chains)
        table.write(f"localparam int CHAIN_COUNT = {chain_count};\n"
                    f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
                    f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")

    lengths = [len(entry["members"]) for entry in chains]
    print(f"trace  {len(netlist.instances)} cells, {flop_count} scan flops, "
          f"{sum(entry['complete'] for entry in chains)} of {chain_count} chains complete, "
          f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    for problem in problems:
        print(f"trace  {problem}")
    return 1 if problems or len(chains) != chain_count or not all(entry["complete"] for entry in chains) else 0


if __name__ == "__main__":
    sys.exit(main())
