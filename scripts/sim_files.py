"""Kit cell models and Vt twins for simulating the flow's netlists."""
import os
import re
from pathlib import Path

KIT_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",      # holds the primitives that the flops use
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s", re.M)
MODULE = re.compile(r"^module\s+([A-Za-z0-9_]+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
EMPTY = re.compile(r"^module\s+([A-Za-z0-9_]+)_ASAP7_75t_R\s*;", re.M)


def kit_files():
    files = [KIT_CELLS / name for name in KIT_FILES]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise SystemExit(f"sim_files: kit cell models missing: {' '.join(missing)}")
    return files


def kit_ports():
    ports = {}
    for path in kit_files():
        text = path.read_text()
        for match in MODULE.finditer(text):
            names = [name.strip() for name in match.group(2).split(",") if name.strip()]
            body = text[match.end():text.find("endmodule", match.end())]
            directions = {}
            for kind in ("input", "output"):
                for declaration in re.findall(rf"^\s*{kind}\s+([^;]+);", body, re.M):
                    for name in declaration.split(","):
                        directions[name.strip()] = kind
            ports[match.group(1)] = [(name, directions.get(name, "input")) for name in names]
        for match in EMPTY.finditer(text):
            ports[match.group(1)] = []
    return ports


def write_vt_twins(netlists, out):
    """The kit models RVT only; the other flavours share its function, so each becomes a shell around it."""
    used = set()
    for netlist in netlists:
        for base, flavour in CELL.findall(Path(netlist).read_text()):
            if flavour != "R":
                used.add((base, flavour))
    ports = kit_ports()
    lines = ["`timescale 1ns/10ps"]
    for base, flavour in sorted(used):
        if base not in ports:
            raise SystemExit(f"sim_files: no kit model for {base}_ASAP7_75t_{flavour}")
        pins = ports[base]
        if not pins:
            lines.append(f"module {base}_ASAP7_75t_{flavour};")
            lines.append("endmodule")
            continue
        lines.append(f"module {base}_ASAP7_75t_{flavour} ({', '.join(name for name, _ in pins)});")
        for name, kind in pins:
            lines.append(f"  {kind} {name};")
        connections = ", ".join(f".{name}({name})" for name, _ in pins)
        lines.append(f"  {base}_ASAP7_75t_R twin ({connections});")
        lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")
    return len(used)


DEFINES = {"lock_tile": "LOCK_TILE", "lock_bank": "LOCK_BANK", "txn_table": "TXN_TABLE"}
BENCH_DIR = Path(__file__).resolve().parent.parent / "tb/netlist"


def run_bench(level, bench, netlists, macro_model, sim, out, plusargs=()):
    """Runs tb/netlist/BENCH.sv on the netlists and returns the simulator's exit code, its log and the seconds taken."""
    import shlex
    import subprocess
    import time

    if not sim.strip():
        raise SystemExit(f"{bench}: no simulator command (SIM_GATES is empty)")
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    twins = out / "vt_twins.v"
    write_vt_twins(netlists, twins)
    files = [f"+define+{DEFINES[level]}", *map(str, kit_files()), str(twins), macro_model, *netlists,
             str(BENCH_DIR / f"{bench}.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    command = [*shlex.split(sim), bench, "-f", str(out / "files.f"), *plusargs]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    log = out / "sim.log"
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, log.read_text(), time.time() - start
