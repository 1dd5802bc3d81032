"""Shared steps of the project's own checks: kit models for Icarus, tool runs with time-outs."""

import json
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
STDCELL = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
UDP = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
IO = os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]

# Clock-to-Q of every flop and latch model, in ns. The kit's models switch Q in the same time step as the
# clock, so a flop behind a clock gate or a tree buffer would take the new value of its neighbour.
Q_DELAY_NS = 0.1


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = os.path.join(ROOT, "build", "checks")


def fail(check, text):
    print(f"{check}: FAIL: {text}")
    sys.exit(1)


def need_tools(check, *tools):
    for tool in tools:
        if shutil.which(tool) is None:
            fail(check, f"{tool} is not on PATH")


def need_file(check, path, what="file"):
    if not os.path.isfile(path):
        fail(check, f"{what} missing: {path}")


# DESIGN LIST
# CHECK_DESIGN names another design list.
# Its paths, and the paths inside it, are relative to the repository root.
def design_list():
    return os.path.join(ROOT, os.environ.get("CHECK_DESIGN") or "design.json")


def read_design(check="checklib"):
    path = design_list()
    need_file(check, path, "design list")
    try:
        with open(path) as handle:
            design = json.load(handle)
        files = design["files"]
        bench = design["bench"]["files"]
        top = design["top"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(check, f"{path} cannot be read: {error!r}")
    if not files or not bench or not isinstance(top, str):
        fail(check, f"{path} names no top, RTL or bench")
    return design


def rtl_files(check="checklib"):
    return [os.path.join(ROOT, f) for f in read_design(check)["files"]]


def bench_files(check="checklib"):
    return [os.path.join(ROOT, f) for f in read_design(check)["bench"]["files"]]


def top_file(check="checklib"):
    """The RTL file of the list that holds the top module."""
    design = read_design(check)
    found = []
    for path in rtl_files(check):
        need_file(check, path, "RTL file")
        with open(path) as handle:
            if re.search(rf"^\s*module\s+{re.escape(design['top'])}\b", handle.read(), re.M):
                found.append(path)
    if len(found) != 1:
        fail(check, f"{len(found)} files of {design_list()} hold module {design['top']}, expected one")
    return found[0]


def run(check, command, log, seconds, cwd=ROOT):
    """Runs a tool with its output in log; a time-out or a non-zero status fails the check."""
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            fail(check, f"{command[0]} timed out after {seconds} s (log {log})")
    with open(log) as handle:
        text = handle.read()
    if status != 0:
        errors = [line for line in text.splitlines() if re.search(r"error|Error|ERROR", line)]
        for line in (errors or text.splitlines())[-12:]:
            print("  " + line)
        fail(check, f"{command[0]} stopped with status {status} (log {log})")
    return text


def stdcell_for_icarus(text):
    # Icarus rejects the kit's edge-sensitive ifnone paths, and the timing checks' delayed copies of the
    # inputs are then undriven: drop every specify block and use the inputs themselves.
    text = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "\n", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    delayed = 0
    for number, body in enumerate(modules):
        name = re.match(r"module\s+(\w+)", body)
        if not name or "gcp" in name.group(1):
            continue
        if re.search(r"\bihp_(dff|latch)", body):
            body, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #({Q_DELAY_NS}) (\1,", body)
            if count == 0:
                raise ValueError(f"no Q buffer found in sequential cell {name.group(1)}")
            delayed += 1
            modules[number] = body
    if delayed < 10:
        raise ValueError(f"only {delayed} sequential cells found in {STDCELL}")
    return "".join(modules)


def kit_models(check, replace=None):
    """Model files for Icarus: the standard cells rewritten under build/checks/models, the rest as the kit has
    them. replace maps a kit SRAM model name to a file that stands in for it."""
    replace = replace or {}
    srams = [replace.get(m, os.path.join(SRAM_DIR, m + ".v")) for m in SRAMS]
    cores = [os.path.join(SRAM_DIR, m + ".v") for m in SRAM_CORES]
    for path in [STDCELL, UDP, IO] + srams + cores:
        need_file(check, path, "kit model")
    out_dir = os.path.join(CHECKS, "models")
    os.makedirs(out_dir, exist_ok=True)
    target = os.path.join(out_dir, "sg13g2_stdcell_sim.v")
    with open(STDCELL) as handle:
        try:
            text = stdcell_for_icarus(handle.read())
        except ValueError as error:
            fail(check, str(error))
    with open(target, "w") as handle:
        handle.write("// generated by scripts/checklib.py from the kit's sg13g2_stdcell.v, do not edit\n")
        handle.write(text)

    # The bond pads of a placed netlist are metal alone and the kit gives them no Verilog model.
    bond_pads = os.path.join(out_dir, "bondpad_70x70.v")
    with open(bond_pads, "w") as handle:
        handle.write("// generated by scripts/checklib.py, do not edit\n")
        handle.write("module bondpad_70x70 (inout pad);\nendmodule\n")
    return [target, UDP, IO, bond_pads] + srams + cores


def icarus(check, top, sources, models, work, run_seconds, plusargs=(), defines=("FUNCTIONAL",)):
    """Compiles and runs one Icarus bench; returns the run's output."""
    need_tools(check, "iverilog", "vvp")
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, top + ".vvp")
    command = ["iverilog", "-g2012", "-s", top, "-o", image, "-I", os.path.join(ROOT, "tests", "sim")]
    command += ["-D" + d for d in defines] + list(sources) + list(models)
    run(check, command, os.path.join(work, "compile.log"), 600)
    return run(check, ["vvp", "-n", image] + list(plusargs), os.path.join(work, "run.log"), run_seconds)


# NETLISTS

def cell_outputs(check):
    """Output pins of every kit cell, from the kit's Verilog models."""
    outputs = {}
    paths = [STDCELL, IO] + [os.path.join(SRAM_DIR, m + ".v") for m in SRAMS]
    for path in paths:
        need_file(check, path, "kit model")
        with open(path) as handle:
            text = handle.read()
        for body in re.split(r"(?=^module\s)", text, flags=re.M):
            name = re.match(r"module\s+(\w+)", body)
            if not name:
                continue
            pins = set()
            for declaration in re.findall(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
                pins.update(p.strip() for p in declaration.split(","))
            outputs[name.group(1)] = pins
    # Bond pads are metal alone and drive nothing.
    outputs["bondpad_70x70"] = set()
    return outputs


def plain(name):
    """A net or instance name without Verilog escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(part) for part in expression[1:-1].split(",")]
    return [plain(expression)]


def parse_netlist(check, path):
    """Instances (type, name, pins) and assign aliases of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail(check, f"{path}: expected one flat module, found {len(modules)} ({' '.join(modules[:5])})")
    instances = []
    aliases = {}
    statement = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)
    for part in text.split(";"):
        stripped = part.strip()
        if not stripped or stripped.split()[0] in ("module", "endmodule", "input", "output", "inout", "wire",
                                                    "reg", "supply0", "supply1"):
            if stripped.startswith("endmodule"):
                continue
            if "endmodule" in stripped:
                stripped = stripped.split("endmodule", 1)[1].strip()
                if not stripped:
                    continue
            else:
                continue
        if stripped.startswith("assign"):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", stripped, re.S)
            if not match:
                fail(check, f"{path}: cannot read '{stripped[:80]}'")
            left, right = split_bits(match.group(1)), split_bits(match.group(2))
            if len(left) == len(right):
                for target, source in zip(left, right):
                    aliases[target] = source
            continue
        match = statement.match(stripped)
        if not match:
            fail(check, f"{path}: cannot read '{stripped[:80]}'")
        pins = {name: split_bits(net) for name, net in pin.findall(match.group(3))}
        instances.append((plain(match.group(1)), plain(match.group(2)), pins))
    return instances, aliases
