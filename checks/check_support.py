import os
import pathlib
import re
import shlex
import subprocess

# CELL MODELS
# The platform ships Verilog models of its RVT cells only. The LVT and SLVT cells behave alike,
# so their models are copies with the Vt suffix changed, less the primitives that the RVT files
# already define.
def cell_models(platform_verilog, work_dir):
    source = pathlib.Path(platform_verilog)
    originals = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not originals or not (source / "empty.v").exists():
        raise FileNotFoundError(f"no ASAP7 cell models in {source}")
    folder = pathlib.Path(work_dir) / "models"
    folder.mkdir(parents=True, exist_ok=True)
    models = [str(path) for path in originals] + [str(source / "empty.v")]
    for vt, name in (("L", "LVT"), ("SL", "SLVT")):
        for path in originals + [source / "empty.v"]:
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", path.read_text(), flags=re.S | re.M)
            text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, text)
            copy = folder / path.name.replace("RVT", name).replace("empty", "empty_" + name)
            copy.write_text(text)
            models.append(str(copy))
    return models


# NETLIST PORTS
# {name: (direction, width)} of a module in a netlist written by the router.
def module_ports(netlist, module):
    text = pathlib.Path(netlist).read_text()
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise ValueError(f"no module {module} in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        width = int(high) - int(low) + 1 if high else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise ValueError(f"no ports read for {module} in {netlist}")
    return ports


# SIMULATION
# The command comes from the make include of the tools, with {sources} for a file that lists the
# sources one a line, {top} for the top module and any other field given. Plusargs follow it.
def simulate(command, sources, top, work_dir, log_name, fields=None, plusargs=(), cwd=None):
    work = pathlib.Path(work_dir)
    source_list = work / (log_name + ".f")
    source_list.write_text("\n".join(str(path) for path in sources) + "\n")
    values = dict(fields or {}, sources=source_list, top=top)
    words = [word.format(**values) for word in shlex.split(command)] + list(plusargs)
    log = work / (log_name + ".log")
    with open(log, "w") as stream:
        result = subprocess.run(words, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd or work)
    return result.returncode, log.read_text()


# LAYOUT SESSIONS
# One run of the router's timer on a Tcl script, with the given variables added to the
# environment. Gives the exit status and the log.
def run_session(command, script, variables, log):
    environment = dict(os.environ, **variables)
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(command) + [script], stdout=stream,
                                stderr=subprocess.STDOUT, env=environment).returncode
    return status, pathlib.Path(log).read_text()


# NETLIST INSTANCES
# [(cell, instance, {pin: net})] of a module in a netlist written by the router, names unescaped.
def module_instances(netlist, module):
    text = pathlib.Path(netlist).read_text()
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise ValueError(f"no module {module} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    instances = []
    for cell, name, pins in re.findall(
            r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            if net:
                connections[pin] = net.strip().lstrip("\\")
        # A bus pin joined to a concatenation, most significant bit first, gives one entry a bit.
        for pin, joined in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", pins, re.S):
            bits = [bit.strip().lstrip("\\") for bit in joined.split(",")]
            for index, bit in enumerate(bits):
                connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
        instances.append((cell, name.lstrip("\\"), connections))
    return instances
