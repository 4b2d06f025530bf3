#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
PATTERN_MARGIN = 64


class CheckError(Exception):
    pass


# layout connectivity
class Layout:
    def __init__(self, path):
        self.path = path
        self.master = {}
        self.net_of = {}
        self.terms = {}
        text = pathlib.Path(path).read_text()
        self._components(self._section(text, "COMPONENTS"))
        self._nets(self._section(text, "NETS"))

    def _section(self, text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise CheckError(f"no {name} section in {self.path}")
        return match.group(1)

    def _components(self, body):
        for statement in body.split(";"):
            words = statement.split()
            if len(words) >= 3 and words[0] == "-":
                self.master[words[1].replace("\\", "")] = words[2]

    def _nets(self, body):
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement.startswith("- "):
                continue
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            name = head[2:].split()[0].replace("\\", "")
            terms = [(inst.replace("\\", ""), pin.replace("\\", ""))
                     for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.terms[name] = terms
            for term in terms:
                self.net_of[term] = name

    def ports(self, prefix):
        found = {}
        for (inst, pin) in self.net_of:
            match = re.fullmatch(rf"{prefix}\[(\d+)\]", pin)
            if inst == "PIN" and match:
                found[int(match.group(1))] = pin
        return found


class Tracer:
    def __init__(self, layout, blocks):
        self.layout = layout
        self.blocks = blocks
        self.block_chains = {}

    def _next(self, net, source):
        """Chain pins reached from a net through buffers and inverters, with their inversion."""
        layout = self.layout
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            net, parity = queue.pop()
            for inst, pin in layout.terms.get(net, []):
                if (inst, pin) == source:
                    continue
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(((inst, pin), parity))
                    continue
                master = layout.master.get(inst, "")
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(((inst, pin), parity))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(((inst, pin), parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    out = layout.net_of.get((inst, "Y"))
                    if out and out not in seen:
                        seen.add(out)
                        queue.append((out, parity ^ bool(INVERTER.match(master))))
        return found

    def chain(self, port):
        layout = self.layout
        source = ("PIN", port)
        net = layout.net_of.get(source)
        if net is None:
            raise CheckError(f"{layout.path}: port {port} has no net")
        flops, invert, members = 0, 0, []
        visited = set()
        while True:
            found = self._next(net, source)
            if len(found) != 1:
                where = f"after {members[-1]}" if members else f"at {port}"
                if not found:
                    raise CheckError(f"{layout.path}: chain from {port} ends {where} without reaching a scan output")
                pins = ", ".join(f"{inst}/{pin}" for (inst, pin), _ in found[:4])
                raise CheckError(f"{layout.path}: chain from {port} forks {where} into {pins}")
            (inst, pin), parity = found[0]
            invert ^= parity
            if inst == "PIN":
                return {"in": port, "out": pin, "length": flops, "invert": invert,
                        "first": members[0] if members else None, "last": members[-1] if members else None,
                        "members": members}
            if inst in visited:
                raise CheckError(f"{layout.path}: chain from {port} loops at {inst}")
            visited.add(inst)
            master = layout.master[inst]
            if master in self.blocks:
                inner = self.block_chain(master, pin)
                flops += inner["length"]
                invert ^= inner["invert"]
                members.append(f"{inst}/{pin}")
                source = (inst, inner["out"])
            else:
                output = "QN" if (inst, "QN") in layout.net_of else "Q"
                flops += 1
                invert ^= output == "QN"
                members.append(inst)
                source = (inst, output)
            net = layout.net_of.get(source)
            if net is None:
                raise CheckError(f"{layout.path}: {source[0]}/{source[1]} drives nothing")

    def block_chain(self, master, port):
        key = (master, port)
        if key not in self.block_chains:
            self.block_chains[key] = Tracer(self.blocks[master], {}).chain(port)
        return self.block_chains[key]

    def all_chains(self):
        inputs = self.layout.ports("scan_in")
        if not inputs:
            raise CheckError(f"{self.layout.path}: no scan_in ports")
        chains = [self.chain(inputs[index]) for index in sorted(inputs)]
        outs = [chain["out"] for chain in chains]
        if len(set(outs)) != len(outs):
            raise CheckError(f"{self.layout.path}: two chains end on one scan output")
        return chains


def port_index(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


# cell models
def kit_modules(kit_dir):
    modules = {}
    for name in KIT_MODELS:
        path = pathlib.Path(kit_dir) / name
        if not path.exists():
            raise CheckError(f"no cell models at {path}")
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", path.read_text(), re.S | re.M):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", match.group(3), re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            modules[match.group(1)] = [(directions.get(port, "input"), port) for port in ports]
    return modules


def netlist_masters(paths):
    masters, defined = set(), set()
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"^\s*module\s+(\S+)", line)
            if match:
                defined.add(match.group(1))
                continue
            match = re.match(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if match and match.group(1) not in keywords:
                masters.add(match.group(1))
    return masters, defined


def model_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.M))
    return names


def vt_wrappers(masters, kit, others):
    """Modules for LVT and SLVT cells, each built on the RVT model of the same function."""
    lines, missing = [], []
    for master in sorted(masters):
        if master in kit or master in others:
            continue
        match = VT_SUFFIX.match(master)
        twin = match.group(1) + "R" if match else None
        if twin not in kit:
            missing.append(master)
            continue
        ports = kit[twin]
        lines.append(f"module {master} ({', '.join(port for _, port in ports)});")
        for direction, port in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for _, port in ports)
        lines.append(f"  {twin} base ({connections});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise CheckError(f"no simulation model for {len(missing)} cells: {' '.join(missing[:10])}")
    return "\n".join(lines)


# bench inputs
def write_include(path, chains, level):
    count = len(chains)
    ports = max(port_index(chain["in"]) for chain in chains) + 1

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        f"localparam int PORTS = {ports};",
        f"localparam int CHAINS = {count};",
        f"localparam int CHAIN_IN [CHAINS] = {array(port_index(chain['in']) for chain in chains)};",
        f"localparam int CHAIN_OUT [CHAINS] = {array(port_index(chain['out']) for chain in chains)};",
        f"localparam int LENGTH [CHAINS] = {array(chain['length'] for chain in chains)};",
        f"localparam bit INVERT [CHAINS] = {array(chain['invert'] for chain in chains)};",
        f"localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        f"localparam int PATTERN = LONGEST + {PATTERN_MARGIN};",
    ]
    if level == "creq_top":
        lines.insert(0, "`define SCAN_TOP")
    path.write_text("\n".join(lines) + "\n")


def break_chain(args):
    """Copy a netlist with one flop of a chain bypassed, so that the chain is one flop short."""
    layouts = {name: Layout(path) for name, path in (item.split("=", 1) for item in args.block)}
    chains = Tracer(Layout(args.layout), layouts).all_chains()
    chain = next((chain for chain in chains if port_index(chain["in"]) == args.chain), None)
    if chain is None:
        raise CheckError(f"no chain from scan_in[{args.chain}] in {args.layout}")
    flops = [member for member in chain["members"] if "/" not in member]
    if len(flops) < 3:
        raise CheckError(f"chain {chain['in']} has too few flops of its own to break")
    skipped, victim = flops[len(flops) // 2 - 1], flops[len(flops) // 2]
    text = pathlib.Path(args.netlist).read_text()

    def statement(name):
        match = re.search(r"^\s+\w+\s+(\\" + re.escape(name) + r" |" + re.escape(name) + r")\s*\((.*?)\);",
                          text, re.S | re.M)
        if not match:
            raise CheckError(f"{name} is not in {args.netlist}")
        return match

    source = re.search(r"\.SI\(([^)]*)\)", statement(skipped).group(0)).group(1)
    target = statement(victim)
    rewired = re.sub(r"\.SI\([^)]*\)", f".SI({source})", target.group(0))
    pathlib.Path(args.out).write_text(text[:target.start()] + rewired + text[target.end():])
    print(f"{victim}/SI rewired to the scan input of {skipped} on chain {chain['in']}")


# every scan flop of a level, and every chain of each block placed in it, must be on a chain
def check_coverage(layout, chains, blocks):
    flops = {inst for inst, master in layout.master.items() if SCAN_FLOP.match(master)}
    members = {member for chain in chains for member in chain["members"]}
    idle = sorted(flops - members)
    if idle:
        raise CheckError(f"{layout.path}: {len(idle)} of {len(flops)} scan flops are on no chain, "
                         f"{' '.join(idle[:4])}")
    for inst, master in sorted(layout.master.items()):
        if master not in blocks:
            continue
        pins = [f"{inst}/{pin}" for pin in blocks[master].ports("scan_in").values()]
        idle = [pin for pin in pins if pin not in members]
        if idle:
            raise CheckError(f"{layout.path}: {' '.join(idle[:4])} on no chain")


def flop_counts(chains, tracer):
    """Scan flops of the level itself, and of each block instance on its chains."""
    own, blocks = 0, {}
    for chain in chains:
        for member in chain["members"]:
            if "/" not in member:
                own += 1
                continue
            inst, pin = member.split("/", 1)
            master = tracer.layout.master[inst]
            blocks.setdefault(inst, [master, 0])[1] += tracer.block_chain(master, pin)["length"]
    return own, blocks


def describe_flops(level, own, blocks):
    total = own + sum(count for _, count in blocks.values())
    if not blocks:
        return f"{total} scan flops"
    parts = []
    for master in sorted({master for master, _ in blocks.values()}):
        counts = [count for name, count in blocks.values() if name == master]
        sizes = ", ".join(str(count) for count in sorted(set(counts)))
        parts.append(f"{sizes} in each of {len(counts)} {master}")
    return f"{total} scan flops ({own} in {level} itself, {'; '.join(parts)})"


def run(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    name = f"scan-{args.level}"
    for path in [args.layout, *args.netlist, *(item.split("=", 1)[1] for item in args.block)]:
        if not pathlib.Path(path).exists():
            raise CheckError(f"missing input {path}")

    blocks = {master: Layout(path) for master, path in (item.split("=", 1) for item in args.block)}
    for block in blocks.values():
        check_coverage(block, Tracer(block, {}).all_chains(), {})
    layout = Layout(args.layout)
    tracer = Tracer(layout, blocks)
    chains = tracer.all_chains()
    check_coverage(layout, chains, blocks)
    (out / "chains.json").write_text(json.dumps(chains, indent=1) + "\n")
    for chain in chains:
        print(f"{chain['in']} -> {chain['out']}: {chain['length']} flops, "
              f"{'inverting' if chain['invert'] else 'not inverting'}")
    own, block_flops = flop_counts(chains, tracer)
    write_include(out / "chains.svh", chains, args.level)

    kit = kit_modules(args.kit_models)
    masters, defined = netlist_masters(args.netlist)
    others = defined | model_names(args.model)
    (out / "vt_cells.v").write_text(vt_wrappers(masters, kit, others))
    files = [str(pathlib.Path(args.kit_models) / name) for name in KIT_MODELS]
    files += [str(out / "vt_cells.v"), *args.model, *args.netlist, args.bench]
    (out / "files.f").write_text("\n".join([f"+incdir+{out}", *files]) + "\n")

    command = shlex.split(args.simulator) + ["-f", str(out / "files.f"), "--top", args.top]
    log = out / "sim.log"
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation did not end within {args.timeout} s, see {log}")
    text = log.read_text()
    summary = re.search(r"^scan shift: (\d+) chains, (\d+) cycles, (\d+) failing chains$", text, re.M)
    if result.returncode or not summary:
        failures = re.findall(r"^chain .* bits wrong$", text, re.M) or re.findall(r"^chain .*$", text, re.M)
        detail = "; ".join(failures[:4]) if failures else f"exit {result.returncode}, no summary"
        raise CheckError(f"{detail}, see {log}")
    if int(summary.group(3)) or int(summary.group(1)) != len(chains):
        raise CheckError(f"{summary.group(0)}, see {log}")
    first, last = port_index(chains[0]["in"]), port_index(chains[-1]["in"])
    lengths = " ".join(str(chain["length"]) for chain in chains)
    inverting = sum(chain["invert"] for chain in chains)
    print(f"CHECK {name}: PASS {args.stage} netlist {' '.join(args.netlist)}, chain order of {args.layout}, "
          f"{len(chains)} chains (scan_in[{first}..{last}]) of {lengths} flops ({inverting} inverting), "
          f"{describe_flops(args.level, own, block_flops)}, shifted {summary.group(2)} cycles "
          f"in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("run")
    check.add_argument("--level", required=True)
    check.add_argument("--stage", required=True, help="where the netlist comes from, named in the verdict")
    check.add_argument("--layout", required=True, help="DEF whose chains give the expected lengths")
    check.add_argument("--block", action="append", default=[], help="MASTER=DEF of a hardened block")
    check.add_argument("--netlist", action="append", required=True)
    check.add_argument("--model", action="append", default=[])
    check.add_argument("--kit-models", required=True)
    check.add_argument("--bench", required=True)
    check.add_argument("--top", default="scan_shift_tb")
    check.add_argument("--simulator", required=True)
    check.add_argument("--timeout", type=int, default=1800)
    check.add_argument("--out", required=True)
    broken = commands.add_parser("break")
    broken.add_argument("--layout", required=True)
    broken.add_argument("--block", action="append", default=[])
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chain", type=int, default=0, help="index of the scan_in port whose chain is broken")
    broken.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "run":
            run(args)
        else:
            break_chain(args)
    except Exception as error:
        reason = str(error) if isinstance(error, (CheckError, OSError)) else f"{type(error).__name__}: {error}"
        if args.command == "run":
            print(f"CHECK scan-{args.level}: FAIL {reason}")
        else:
            print(f"scan_chains: {reason}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
