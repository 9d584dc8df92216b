# Scan chain trace

import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*(?:,|$))", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class Failure(Exception):
    pass


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def expand(text):
    """Bits of one connection, bit 0 first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in reversed(text[1:-1].split(",")):
            bits.extend(expand(part))
        return bits
    match = re.fullmatch(r"([^\[\s]+)\[(\d+):(\d+)\]", text)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        return [f"{name}[{i}]" for i in range(low, high + 1)]
    return [clean(text)]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.instances = {}
        self.loads = {}
        self.ports = {}
        self.empty_masters = set()

        # port widths
        for direction, high, low, port in DECLARATION.findall(body):
            self.ports[port] = (direction, int(high) if high else None)

        # instances and their pins
        for master, inst, pins_text in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            inst = clean(inst)
            pins = {}
            for pin, connection in PIN.findall(pins_text):
                bits = expand(connection)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                for i, bit in enumerate(bits):
                    pins[f"{pin}[{i}]"] = bit
            if not pins:
                self.empty_masters.add(master)
                continue
            self.instances[inst] = (master, pins)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((inst, pin))

    def scan_flops(self):
        return [inst for inst, (master, pins) in self.instances.items() if "SI" in pins and master.startswith("SDF")]

    def chain_count(self):
        direction, high = self.ports.get("scan_in", (None, None))
        if direction != "input":
            raise Failure(f"{self.name} has no scan_in port")
        return 1 if high is None else high + 1


def output_pins(pins):
    return [pin for pin in pins if pin in ("Y", "QN", "Q", "GCLK")]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}

    def next_stage(self, module, net, bit, path):
        """Search forward through buffers for the next flop, block or the port."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net) or net == "scan_out":
                found.append(("port", net, inversions))
            for inst, pin in module.loads.get(net, []):
                master, pins = module.instances[inst]
                if pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", inst, inversions))
                elif pin.startswith("scan_in") and master in self.modules:
                    found.append(("block", (inst, pin), inversions))
                elif BUFFER.match(master) and pin == "A":
                    flip = 1 if INVERTER.match(master) else 0
                    for output in output_pins(pins):
                        pending.append((pins[output], inversions + flip))
        if len(found) > 1:
            names = ", ".join(str(item[1]) for item in found[:4])
            raise Failure(f"{module.name} chain {bit} forks after {path} flops into {names}")
        return found[0] if found else None

    def trace(self, module_name, bit):
        """Length and inversions of one chain, blocks included."""
        if (module_name, bit) in self.chains:
            return self.chains[(module_name, bit)]
        module = self.modules[module_name]
        width = module.chain_count()
        net = f"scan_in[{bit}]" if width > 1 or "scan_in[0]" in module.loads else "scan_in"
        length = 0
        inversions = 0
        flops = []
        while True:
            stage = self.next_stage(module, net, bit, length)
            if stage is None:
                raise Failure(f"{module.name} chain {bit} breaks after {length} flops, at net {net}")
            kind, item, flips = stage
            inversions += flips
            if kind == "port":
                expected = f"scan_out[{bit}]" if width > 1 else "scan_out"
                if item != expected:
                    raise Failure(f"{module.name} chain {bit} ends at {item}, not {expected}")
                break
            if kind == "flop":
                master, pins = module.instances[item]
                length += 1
                inversions += 1 if "QN" in pins else 0
                flops.append(item)
                net = pins.get("QN", pins.get("Q"))
            else:
                inst, pin = item
                master, pins = module.instances[inst]
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner_length, inner_inversions, _ = self.trace(master, inner)
                length += inner_length
                inversions += inner_inversions
                net = pins[f"scan_out[{inner}]"]
            if net is None:
                raise Failure(f"{module.name} chain {bit} ends at a flop without output, after {length} flops")
        self.chains[(module_name, bit)] = (length, inversions, flops)
        return self.chains[(module_name, bit)]


def clock_gate_model(name):
    return f"""module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // hold the enable while the clock is high
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="trace scan chains of placed netlists")
    parser.add_argument("top", help="module whose chains are traced")
    parser.add_argument("netlists", nargs="+", help="netlists, the top's first")
    parser.add_argument("--chains", required=True, help="chain list to write")
    parser.add_argument("--models", required=True, help="clock gate and physical cell models to write")
    arguments = parser.parse_args()

    # read every netlist
    modules = {}
    for path in arguments.netlists:
        with open(path) as handle:
            text = handle.read()
        for name, _, body in MODULE.findall(text):
            modules[name] = Module(name, body)
            print(f"scan_chains: read {name} from {path}, {len(modules[name].instances)} cells", flush=True)
    if arguments.top not in modules:
        print(f"scan_chains: FAIL, {arguments.top} is in none of the netlists")
        return 1

    # trace each chain of the top
    tracer = Tracer(modules)
    top = modules[arguments.top]
    results = []
    try:
        for bit in range(top.chain_count()):
            length, inversions, _ = tracer.trace(arguments.top, bit)
            print(f"scan_chains: chain {bit}: {length} flops, {inversions} inversions", flush=True)
            if length == 0:
                raise Failure(f"{arguments.top} chain {bit} holds no flop")
            results.append((bit, length, inversions % 2))

        # every scan flop on exactly one chain
        for name, module in modules.items():
            owned = [flops for (owner, _), (_, _, flops) in tracer.chains.items() if owner == name]
            chained = [flop for flops in owned for flop in flops]
            all_flops = module.scan_flops()
            if not owned and all_flops:
                raise Failure(f"{name} has {len(all_flops)} scan flops but no traced chain")
            if len(chained) != len(set(chained)):
                raise Failure(f"{name} has flops on more than one chain")
            if owned and len(chained) != len(all_flops):
                raise Failure(f"{name}: {len(all_flops) - len(chained)} of {len(all_flops)} scan flops lie on no chain")
            if owned:
                print(f"scan_chains: {name}: all {len(all_flops)} scan flops on a chain", flush=True)
    except Failure as failure:
        print(f"scan_chains: FAIL, {failure}")
        return 1

    # write chain list
    with open(arguments.chains, "w") as handle:
        for bit, length, inverted in results:
            handle.write(f"{bit} {length} {inverted}\n")

    # Liberty gives the kit's clock gates no function, and physical cells no
    # pins, so both get their models here.
    masters = {master for module in modules.values() for master, _ in module.instances.values()}
    empty = set().union(*(module.empty_masters for module in modules.values()))
    with open(arguments.models, "w") as handle:
        handle.write("// Clock gate and physical cell models\n")
        for name in sorted(master for master in masters if master.startswith("ICG")):
            handle.write("\n" + clock_gate_model(name))
        for name in sorted(empty):
            handle.write(f"\nmodule {name};\nendmodule\n")
    print(f"scan_chains: wrote {arguments.chains}, {len(results)} chains", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
