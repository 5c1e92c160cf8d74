# Netlist check support

import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build"
FLOW_DIR = BUILD / "citrine_srp"
WORK_DIR = BUILD / "scripts"
DESIGN = "citrine_srp"

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog"
SRAM_MASTERS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

# Flow stages, latest first
STAGE_ORDER = ["final", "eco", "route", "cts", "place", "scan", "synth"]

# Non-inverting buffers and delay cells that repair, hold fixing and the clock trees insert
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")


class CheckError(Exception):
    pass


def log(tool, text):
    print(f"{tool}: {text}", flush=True)


def finish(tool, failures):
    if failures:
        for failure in failures:
            log(tool, f"error: {failure}")
        print(f"{tool}: FAIL ({len(failures)} error{'s' if len(failures) != 1 else ''})", flush=True)
        sys.exit(1)
    print(f"{tool}: PASS", flush=True)
    sys.exit(0)


def abort(tool, reason):
    print(f"{tool}: FAIL ({reason})", flush=True)
    sys.exit(1)


def finish_self_test(tool, failures, planted, pattern):
    # Pass only when the broken copy fails for the fault planted in it
    # A broken copy that fails for another reason alone proves nothing about the check.
    for failure in failures[:10]:
        log(tool, f"broken copy: {failure}")
    if len(failures) > 10:
        log(tool, f"broken copy: {len(failures) - 10} more errors")
    caught = [failure for failure in failures if re.search(pattern, failure)]
    if caught:
        print(f"{tool}: self-test PASS ({planted} caught: {caught[0]})", flush=True)
        sys.exit(0)
    print(f"{tool}: self-test FAIL ({planted} not caught, {len(failures)} other errors)", flush=True)
    sys.exit(1)


def default_netlist(flow_dir=FLOW_DIR):
    # Take the netlist of the latest stage that has written one
    for stage in STAGE_ORDER:
        candidates = sorted((flow_dir / stage).glob(f"{DESIGN}*.v"), key=lambda path: path.stat().st_mtime)
        if candidates:
            return candidates[-1]
    return None


def work_folder(name, requested=None):
    folder = (Path(requested) if requested else WORK_DIR / name).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def sram_models(folder):
    # Copy the memory models with the array declared before its first use
    # Icarus rejects the kit models as shipped because their read messages name the array ahead of its declaration.
    # The copies also silence those per-access messages.
    paths = []
    for master in SRAM_MASTERS:
        source = SRAM_MODELS / f"{master}.v"
        if not source.is_file():
            raise CheckError(f"memory model {source} not found")
        text = source.read_text()
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        if not declaration:
            raise CheckError(f"memory array declaration not found in {source}")
        text = text.replace(declaration.group(0), "")
        anchor = re.search(r"^\s*reg\s+csb0_reg;", text, re.M)
        if not anchor:
            raise CheckError(f"port 0 registers not found in {source}")
        text = text[:anchor.start()] + declaration.group(0) + text[anchor.start():]
        text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
        target = folder / f"{master}.v"
        target.write_text("`timescale 1ns/1ps\n" + text)
        paths.append(target)
    return paths


def cell_models():
    paths = [CELL_MODELS / "primitives.v", CELL_MODELS / "sky130_fd_sc_hd.v"]
    for path in paths:
        if not path.is_file():
            raise CheckError(f"cell model {path} not found")
    return paths


def run(tool, command, folder, log_name, timeout=3600, echo=None, cwd=None, env=None):
    # Run a tool, keep its log, and pass selected lines to the console
    start = time.time()
    log_path = folder / log_name
    with open(log_path, "w") as handle:
        process = subprocess.Popen([str(part) for part in command], cwd=cwd or folder, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, env=env)
        lines = []
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if echo and echo(line):
                    print(line.rstrip("\n"), flush=True)
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"{command[0]} timed out, see {log_path}")
    log(tool, f"{Path(str(command[0])).name} finished in {time.time() - start:.0f} s (exit {process.returncode}), log {log_path}")
    return process.returncode, lines


def icarus(tool, folder, top, sources, defines=(), name="sim"):
    # Compile with Icarus and the kit's functional cell models
    if not shutil.which("iverilog") or not shutil.which("vvp"):
        raise CheckError("iverilog or vvp not installed")
    image = folder / f"{name}.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", image, "-s", top]
    command += [f"-D{define}" for define in defines]
    command += sources
    code, lines = run(tool, command, folder, f"{name}_compile.log", echo=lambda line: "error" in line.lower())
    if code != 0 or not image.exists():
        raise CheckError(f"iverilog failed, see {folder / (name + '_compile.log')}")
    return image


def simulate(tool, folder, image, plusargs=(), name="sim", timeout=3600):
    code, lines = run(tool, ["vvp", "-n", image, *plusargs], folder, f"{name}.log", timeout=timeout,
                      echo=lambda line: line.startswith(("tb:", "ERROR", "FATAL")) or "error" in line.lower())
    return code, lines


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def clean_name(token):
    return token[1:] if token.startswith("\\") else token


def verilog_name(name):
    # Escape a netlist name for a hierarchical reference
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.module = None
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.widths = {}
        self._read()

    def _bits(self, tokens):
        # Expand one connection expression into single-bit net names
        bits = []
        index = 0

        def atom(position):
            token = tokens[position]
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                if base == "b":
                    text = digits.rjust(int(width), "0")
                elif base == "h":
                    text = "".join(bin(int(d, 16))[2:].zfill(4) if d not in "xXzZ" else d * 4 for d in digits)
                    text = text[-int(width):].rjust(int(width), "0")
                else:
                    text = bin(int(digits))[2:].rjust(int(width), "0")
                return [f"1'b{character.lower()}" for character in text], position + 1
            name = clean_name(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                high = int(tokens[position + 2])
                if tokens[position + 3] == ":":
                    low = int(tokens[position + 4])
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 6
                return [f"{name}[{high}]"], position + 4
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 1
            return [name], position + 1

        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            expanded, index = atom(index)
            bits.extend(expanded)
        return bits

    def _read(self):
        if not self.path.is_file():
            raise CheckError(f"netlist {self.path} not found")
        text = self.path.read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
        if DESIGN not in [clean_name(name) for name in modules]:
            raise CheckError(f"{self.path} holds no module {DESIGN}")
        body = text[text.index(f"module {DESIGN}"):]
        body = body[:body.index("endmodule")]
        statements = body.split(";")
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
                rest = tokens[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                names = [clean_name(token) for token in rest if token != ","]
                for name in names:
                    if width:
                        self.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        self.ports[name] = keyword
            elif keyword == "assign":
                equal = tokens.index("=")
                left = self._bits(tokens[1:equal])
                right = self._bits(tokens[equal + 1:])
                self.assigns.extend(zip(left, right))
            else:
                master = keyword
                position = 1
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                position += 1
                                break
                name = clean_name(tokens[position])
                pins = {}
                position += 2
                while position < len(tokens):
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        depth = 0
                        start = position + 3
                        end = start
                        while True:
                            if tokens[end] == "(":
                                depth += 1
                            elif tokens[end] == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            end += 1
                        pins[pin] = self._bits(tokens[start:end])
                        position = end + 1
                    else:
                        position += 1
                self.instances.append(Instance(master, name, pins))

    def port_bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def find(self, name):
        for instance in self.instances:
            if instance.name == name:
                return instance
        return None



def net_reference(netlist, bit, scope="dut"):
    # Write a hierarchical reference to one net bit
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if match and match.group(1) in netlist.widths:
        return f"{scope}.{verilog_name(match.group(1))}[{match.group(2)}]"
    return f"{scope}.{verilog_name(bit)}"


def instance_reference(name, scope="dut"):
    return f"{scope}.{verilog_name(name)}"


def replace_instance(text, name, master, pin_map):
    # Rewrite one instance with another master and renamed pins
    pattern = re.compile(r"(^\s*)(\S+)(\s+)(" + re.escape(verilog_name(name).rstrip()) + r")(\s*\()(.*?)(\);)", re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise CheckError(f"instance {name} not found for the broken copy")
    connections = match.group(6)
    for old, new in pin_map.items():
        connections = re.sub(r"\." + old + r"\s*\(", f".{new}(", connections)
    replacement = match.group(1) + master + match.group(3) + match.group(4) + match.group(5) + connections + match.group(7)
    return text[:match.start()] + replacement + text[match.end():]


def drop_pin(text, name, pin):
    # Remove one pin connection from an instance
    pattern = re.compile(r"(^\s*\S+\s+" + re.escape(verilog_name(name).rstrip()) + r"\s*\()(.*?)(\);)", re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise CheckError(f"instance {name} not found for the broken copy")
    connections, count = re.subn(r"\." + pin + r"\s*\([^)]*\)", "", match.group(2), count=1)
    if count != 1:
        raise CheckError(f"pin {pin} of {name} not found for the broken copy")
    connections = re.sub(r",(\s*,)+", ",", connections)
    connections = re.sub(r"^\s*,", "", connections)
    connections = re.sub(r",\s*$", "", connections)
    return text[:match.start(2)] + connections + text[match.end(2):]
