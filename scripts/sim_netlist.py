import glob
import gzip
import os
import re
import subprocess

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "")
STDCELL_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
SRAM_MODEL = os.path.join(ROOT, "tb", "fakeram_256x64.sv")
LIBERTY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIBERTY_GROUPS = ("AO_{}_TT_nldm_211120.lib.gz", "INVBUF_{}_TT_nldm_220122.lib.gz", "OA_{}_TT_nldm_211120.lib.gz",
                  "SIMPLE_{}_TT_nldm_211120.lib.gz", "SEQ_{}_TT_nldm_220123.lib")
VT_SUFFIXES = ("R", "L", "SL")

# Yosys reads no statetable, so the integrated clock gates get this model.
CLOCK_GATE_MODEL = """module {0} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;
endmodule

"""


class CheckError(Exception):
    pass


def root_path(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def run(command, log_path, timeout, cwd=None):
    """Runs a tool with its output in log_path, and raises on an error or a time-out."""
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd or ROOT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("{} timed out after {} s (log {})".format(os.path.basename(command[0]), timeout, log_path))
        except FileNotFoundError:
            raise CheckError("{} not found".format(command[0]))
    if result.returncode != 0:
        with open(log_path) as log:
            tail = [line.rstrip() for line in log][-5:]
        raise CheckError("{} failed with code {} (log {}): {}".format(
            os.path.basename(command[0]), result.returncode, log_path, " | ".join(tail)))


def write_netlist(odb, netlist, log_path, timeout=600):
    if not os.path.exists(odb):
        raise CheckError("no database " + odb)
    script = netlist + ".tcl"
    with open(script, "w") as handle:
        handle.write("read_db {}\nwrite_verilog {}\nexit\n".format(odb, netlist))
    run(["openroad", "-no_splash", "-exit", script], log_path, timeout)
    if not os.path.exists(netlist):
        raise CheckError("openroad wrote no netlist from " + odb)


def cell_models(directory):
    """Copies the kit's RVT models once for each threshold voltage, since the kit ships RVT alone."""
    if not FLOW_HOME:
        raise CheckError("FLOW_HOME is not set")
    sources = [path for path in sorted(glob.glob(os.path.join(STDCELL_MODELS, "asap7sc7p5t_*.v")))]
    if not sources:
        raise CheckError("no ASAP7 cell models in " + STDCELL_MODELS)
    os.makedirs(directory, exist_ok=True)
    files = []
    for source in sources + [os.path.join(STDCELL_MODELS, "empty.v")]:
        with open(source) as handle:
            text = handle.read()
        base = os.path.splitext(os.path.basename(source))[0]
        for vt in VT_SUFFIXES:
            target = os.path.join(directory, "{}_{}.v".format(base, vt))
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, text))
            files.append(target)
    return files


def liberty_models(directory, timeout=600):
    """Two-state cell models from the Liberty functions, for Verilator."""
    if not FLOW_HOME:
        raise CheckError("FLOW_HOME is not set")
    os.makedirs(directory, exist_ok=True)
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in LIBERTY_GROUPS:
            path = os.path.join(LIBERTY, "asap7sc7p5t_" + group.format(vt))
            if not os.path.exists(path):
                raise CheckError("no Liberty file " + path)
            libraries.append(path)
    cells = os.path.join(directory, "liberty_cells.v")
    script = " ".join("read_liberty -ignore_miss_func {};".format(path) for path in libraries)
    run(["yosys", "-q", "-p", script + " write_verilog -noattr " + cells], os.path.join(directory, "yosys.log"), timeout)

    gates = []
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            gates += re.findall(r"cell\s*\(\s*\"?(ICG\w+)", handle.read())
    if not gates:
        raise CheckError("no clock gate cells in the Liberty files")
    clock_gates = os.path.join(directory, "clock_gates.v")
    with open(clock_gates, "w") as handle:
        for name in sorted(set(gates)):
            handle.write(CLOCK_GATE_MODEL.format(name))

    # taps, fillers and decaps have no function, and the kit's empty models exist for RVT alone
    physical = os.path.join(directory, "physical_cells.v")
    with open(os.path.join(STDCELL_MODELS, "empty.v")) as handle:
        text = handle.read()
    with open(physical, "w") as handle:
        for vt in VT_SUFFIXES:
            handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, text))
    return [cells, clock_gates, physical]


def model_ports(files):
    """Port directions of every module in the model files."""
    ports = {}
    for path in files:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for body in text.split("endmodule"):
            match = re.search(r"\bmodule\s+(\S+?)\s*[(;]", body)
            if not match:
                continue
            directions = {}
            direction = None
            depth = 0
            for token in re.findall(r"\w+|\S", body[match.end() - 1:]):
                if token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif depth:
                    continue
                elif token in ("input", "output", "inout"):
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif direction and re.match(r"[A-Za-z_]\w*$", token) and token not in ("reg", "wire", "logic"):
                    directions[token] = direction
            ports[match.group(1)] = directions
    return ports


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = {}

    def find(self, net):
        """Representative of a net after the netlist's assign statements."""
        seen = []
        while net in self.aliases and self.aliases[net] != net:
            seen.append(net)
            net = self.aliases[net]
        for other in seen:
            self.aliases[other] = net
        return net


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    """Modules of a flat structural netlist as OpenROAD's write_verilog gives it."""
    if not os.path.exists(path):
        raise CheckError("no netlist " + path)
    with open(path) as handle:
        text = re.sub(r"\(\*.*?\*\)", " ", strip_comments(handle.read()), flags=re.S)
    modules = {}
    for body in text.split("endmodule"):
        body = body.strip()
        if not body:
            continue
        statements = body.split(";")
        header = re.match(r"module\s+(\\\S+|[\w$]+)", statements[0].strip())
        if not header:
            raise CheckError("unreadable module header in {}: {}".format(path, statements[0][:60]))
        module = Module(header.group(1))
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                if kind == "wire" or declaration.group(5).startswith("reg"):
                    continue
                for name in re.split(r"\s*,\s*", declaration.group(5).strip()):
                    name = net_name(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            module.ports["{}[{}]".format(name, bit)] = kind
                    else:
                        module.ports[name] = kind
                continue
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign and "{" in statement:
                continue
            if assign:
                left, right = net_name(assign.group(1)), net_name(assign.group(2))
                module.aliases[module.find(left)] = module.find(right)
                continue
            instance = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+\s|[\w$\[\]]+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise CheckError("unparsed statement in {} module {}: {}".format(path, module.name, statement[:80]))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", instance.group(3)):
                net = net.strip()
                if net.startswith("{") and net.endswith("}"):
                    # a bus pin is written as a concatenation, most significant bit first
                    items = [item for item in net[1:-1].split(",") if item.strip()]
                    for position, item in enumerate(items):
                        pins["{}[{}]".format(pin, len(items) - 1 - position)] = net_name(item)
                else:
                    pins[pin] = net_name(net) if net else None
            module.instances.append(Instance(instance.group(1), instance.group(2).strip(), pins))
        modules[module.name] = module
    return modules


def used_cells(modules):
    cells = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in modules:
                cells.add(instance.cell)
    return cells


def check_models(modules, ports):
    missing = sorted(cell for cell in used_cells(modules) if cell not in ports)
    if missing:
        raise CheckError("no simulation model for {} cell type(s): {}".format(len(missing), ", ".join(missing[:8])))


def module_spans(text):
    """Start and end offsets of each module in a netlist's text."""
    spans = {}
    for match in re.finditer(r"^\s*module\s+(\\\S+|[\w$]+)\s*\(", text, re.M):
        end = text.index("endmodule", match.end())
        spans[match.group(1)] = (match.start(), end)
    return spans


def driving_flop(modules, ports, module_name, net, depth=0):
    """The flop that drives a net through buffers, inverters and module ports, as (module, instance)."""
    module = modules[module_name]
    net = module.find(net)
    for _ in range(16):
        driver = None
        for instance in module.instances:
            directions = ports.get(instance.cell) or (modules[instance.cell].ports if instance.cell in modules else {})
            for pin, pin_net in instance.pins.items():
                if pin_net is not None and module.find(pin_net) == net and directions.get(pin) == "output":
                    driver = (instance, pin)
        if driver is None:
            raise CheckError("no driver of {} in {}".format(net, module_name))
        instance, pin = driver
        if re.match(r"^(DFF|SDF)", instance.cell):
            return module_name, instance
        if instance.cell in modules:
            return driving_flop(modules, ports, instance.cell, pin, depth + 1)
        if re.match(r"^(BUF|HB|INV)", instance.cell) and instance.pins.get("A"):
            net = module.find(instance.pins["A"])
            continue
        raise CheckError("{} in {} is driven by {} {}, not by a flop".format(net, module_name, instance.cell, instance.name))
    raise CheckError("no flop found behind " + net)
