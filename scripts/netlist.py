# ==============================================================================
# netlist.py                    Flat gate-level netlist reader
# ==============================================================================

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        header = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not header:
            raise ValueError(f"{path}: no module")
        self.top = header.group(1)
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            raise ValueError(f"{path}: not a flat netlist of one module")
        self.text = text

        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            width = abs(int(high) - int(low)) + 1 if high else 0
            self.ports[name] = (direction, width)

        # Instances and the pins on each net
        self.cells = {}
        self.loads = {}
        self.driver = {}
        body = text[header.end():]
        for match in INSTANCE.finditer(body):
            master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            if master in KEYWORDS:
                continue
            connections = {}
            for pin, net in PIN.findall(pins):
                if not net:
                    continue
                net = clean(net)
                connections[pin] = net
                if pin in OUTPUT_PINS or (master.startswith("RM_") and "DOUT" in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = (master, connections)

        # Aliases from assign statements, target to source
        self.alias = {}
        for target, source in ASSIGN.findall(text):
            self.alias[clean(target)] = clean(source)

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1].get(pin)

    def source(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def drive(self, net):
        return self.driver.get(self.source(net))

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind != direction:
                continue
            bits.extend([f"{name}[{index}]" for index in range(width)] if width else [name])
        return bits


# ------------------------------------------------------------------------------
# Clock tracing
# ------------------------------------------------------------------------------

def constant_value(netlist, net, held):
    """Value of a net fed from held ports through buffers and inverters, else None."""
    inversions = 0
    for _ in range(64):
        net = netlist.source(net)
        if net in held:
            return held[net] ^ (inversions & 1)
        if net in ("1'b1", "1'h1"):
            return 1 ^ (inversions & 1)
        if net in ("1'b0", "1'h0"):
            return inversions & 1
        driver = netlist.drive(net)
        if not driver:
            return None
        master, pins = netlist.cells[driver[0]]
        if master.startswith("sg13g2_buf_"):
            net = pins["A"]
        elif master.startswith("sg13g2_inv_"):
            net = pins["A"]
            inversions += 1
        elif master.startswith("sg13g2_tiehi"):
            return 1 ^ (inversions & 1)
        elif master.startswith("sg13g2_tielo"):
            return inversions & 1
        else:
            return None
    return None


def clock_root(netlist, net, held):
    """Port that clocks a net, and its inversions, through buffers, inverters,
    clock gates and muxes with a held select."""
    inversions = 0
    for _ in range(256):
        net = netlist.source(net)
        if net in netlist.ports:
            return net, inversions
        driver = netlist.drive(net)
        if not driver:
            return None, inversions
        master, pins = netlist.cells[driver[0]]
        if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = pins["A"]
        elif master.startswith("sg13g2_inv_"):
            net = pins["A"]
            inversions += 1
        elif master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            net = pins["CLK"]
        elif master.startswith("sg13g2_mux2_"):
            select = constant_value(netlist, pins["S"], held)
            if select is None:
                return None, inversions
            net = pins["A1" if select else "A0"]
        else:
            return None, inversions
    return None, inversions
