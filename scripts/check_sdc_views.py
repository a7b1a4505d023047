import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = re.compile(r"tdec_(func|shift)_(SS|TT|FF)\.sdc")
COMMANDS = {
    "current_design", "set_units", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_case_analysis", "set_timing_derate", "set_input_delay", "set_output_delay",
    "set_driving_cell", "set_load",
}
OBJECTS = {"get_ports", "get_clocks", "get_lib_cells"}
TOLERANCE = 0.05               # ps, port slack against the block's own constraints
TIMEOUT = 1800                 # s, each tool session


def fail(message):
    print(f"check_sdc_views: FAIL, {message}")
    sys.exit(1)


def ports_of(netlist):
    ports = {}
    with netlist.open() as text:
        for line in text:
            if re.match(r"\s*(wire|endmodule)\b", line):
                break
            found = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
            if found:
                direction, first, last, name = found.groups()
                bits = range(min(int(first), int(last)), max(int(first), int(last)) + 1) if first else None
                for port in [f"{name}[{bit}]" for bit in bits] if bits else [name]:
                    ports[port] = direction
            elif re.match(r"\s*(input|output|inout)\b", line):
                fail(f"port declaration not understood in {netlist}: {line.strip()}")
    if not ports:
        fail(f"no ports found in {netlist}")
    return ports


# COMMANDS AND PORT COVERAGE
def read_commands(path, ports):
    problems = []
    delays = set()
    clocks = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        where = f"line {number}"
        if "source" in words or "[source" in line:
            problems.append(f"{where} sources a file: {line}")
            continue
        if words[0] not in COMMANDS:
            problems.append(f"{where} has the unknown command {words[0]}")
            continue
        if line.endswith("\\") or ";" in line or "$" in line:
            problems.append(f"{where} not understood: {line}")
            continue
        inner = set(re.findall(r"\[([A-Za-z_]\w*)\s", line))
        if not inner <= OBJECTS:
            problems.append(f"{where} calls {', '.join(sorted(inner - OBJECTS))}")
            continue
        if "-reference_pin" in words:
            problems.append(f"{where} refers to a pin inside the block")
            continue
        if words[0] == "create_clock":
            clocks += 1
        if words[0] in ("set_input_delay", "set_output_delay"):
            side = "-max" if "-max" in words else "-min" if "-min" in words else None
            found = re.search(r"\[get_ports \{([^{}]+)\}\]$", line)
            if side is None or not found:
                problems.append(f"{where} is a port delay without -min or -max and one port")
                continue
            delays.add((words[0], found.group(1), side))
    if clocks != 1:
        problems.append(f"{clocks} create_clock commands, one expected")
    for port, direction in ports.items():
        if port == "clk":
            continue
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        for side in ("-min", "-max"):
            if (command, port, side) not in delays:
                problems.append(f"{port} has no {command} {side}")
    return problems


# SESSIONS
def liberty(corner):
    return f"""
source {ROOT}/flow/settings.tcl
if {{[info commands suppress_message] ne ""}} {{
  source $platform_dir/liberty_suppressions.tcl
}}
foreach tag $vt_tags {{
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${{tag}}VT_{corner}_nldm_2*.lib*]] {{
    read_liberty $lib
  }}
}}
foreach macro $macro_masters {{
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}}
"""


def run(tool, script, log):
    log.with_suffix(".tcl").write_text(script)
    command = {
        "sta": ["sta", "-no_init", "-no_splash", "-exit"],
        "openroad": ["openroad", "-no_init", "-threads", os.environ.get("THREADS", "4"), "-exit"],
    }[tool] + [str(log.with_suffix(".tcl"))]
    try:
        with log.open("w") as output:
            done = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT)
    except FileNotFoundError:
        fail(f"{tool} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{tool} took longer than {TIMEOUT} s, see {log}")
    return done.returncode, log.read_text()


def load(views, sdc, corner, reports):
    script = liberty(corner) + f"""
read_verilog {views}/tdec.v
link_design tdec
puts "== read_sdc"
read_sdc {sdc}
puts "== loaded"
"""
    code, text = run("sta", script, reports / f"{sdc.stem}_load.log")
    if "== read_sdc" not in text:
        return [f"the netlist did not load in sta, see {reports / sdc.stem}_load.log"]
    after = text.split("== read_sdc", 1)[1]
    problems = [line for line in after.splitlines() if re.match(r"\s*(Warning|Error)", line)]
    if code != 0 or "== loaded" not in after:
        problems.append(f"sta stopped in read_sdc, see {reports / sdc.stem}_load.log")
    return problems


def slacks(views, constraints, corner, log):
    script = liberty(corner) + f"""
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {{
  read_lef $platform_dir/lef/asap7sc7p5t_28_${{tag}}_1x_220121a.lef
}}
foreach macro $macro_masters {{
  read_lef $platform_dir/lef/$macro.lef
}}
read_verilog {views}/tdec.v
link_design tdec
read_spef {views}/tdec.spef
set ::clock_tree_built 1
read_sdc {constraints}

proc worst_slack {{args}} {{
  set ends [find_timing_paths {{*}}$args -group_path_count 1]
  if {{![llength $ends]}} {{
    return none
  }}
  return [format %.3f [get_property [lindex $ends 0] slack]]
}}

foreach port [get_ports [all_inputs -no_clocks]] {{
  foreach side {{max min}} {{
    puts "SLACK [get_full_name $port] $side [worst_slack -from $port -path_delay $side]"
  }}
}}
foreach port [get_ports [all_outputs]] {{
  foreach side {{max min}} {{
    puts "SLACK [get_full_name $port] $side [worst_slack -to $port -path_delay $side]"
  }}
}}
"""
    code, text = run("openroad", script, log)
    found = {}
    for line in text.splitlines():
        if line.startswith("SLACK "):
            fields = line.split()
            if len(fields) != 4 or not re.fullmatch(r"-?\d+\.\d+|none", fields[3]):
                fail(f"slack line not understood in {log}: {line}")
            found[(fields[1], fields[2])] = fields[3]
    if code != 0 or not found:
        fail(f"the timing session stopped, see {log}")
    return found


# BLOCK CONSTRAINTS AGAINST THE WRITTEN SDC
def compare(views, sdc, mode, corner, reports):
    written = slacks(views, sdc, corner, reports / f"{sdc.stem}_written.log")
    own = slacks(views, ROOT / "constraints" / f"{mode}.sdc", corner, reports / f"{sdc.stem}_own.log")
    problems = []
    worst = 0.0
    for key in sorted(set(written) | set(own)):
        first, second = written.get(key, "missing"), own.get(key, "missing")
        if "none" in (first, second) or "missing" in (first, second):
            if first != second:
                problems.append(f"{key[0]} {key[1]} slack {first} written, {second} in {mode} mode")
            continue
        difference = abs(float(first) - float(second))
        worst = max(worst, difference)
        if difference > TOLERANCE:
            problems.append(f"{key[0]} {key[1]} slack {first} ps written, {second} ps in {mode} mode")
    return problems, worst, len(written)


def main():
    if len(sys.argv) < 2:
        fail("usage: check_sdc_views.py VIEWS_DIR [SDC ...]")
    views = Path(sys.argv[1]).resolve()
    files = [Path(name).resolve() for name in sys.argv[2:]] or sorted(views.glob("tdec_*_*.sdc"))
    reports = Path(os.environ.get("REPORTS", views / "check_sdc")).resolve()
    reports.mkdir(parents=True, exist_ok=True)
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    for path in (views / "tdec.v", views / "tdec.spef"):
        if not path.is_file():
            fail(f"no file {path}")
    expected = {f"tdec_{mode}_{corner}.sdc" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")}
    if len(sys.argv) == 2 and {path.name for path in files} != expected:
        fail(f"{views} holds {sorted(path.name for path in files)}, expected {sorted(expected)}")
    ports = ports_of(views / "tdec.v")

    failed = 0
    for sdc in files:
        match = NAME.fullmatch(sdc.name)
        if not match or not sdc.is_file():
            fail(f"{sdc} is not a tdec_MODE_CORNER.sdc file")
        mode, corner = match.groups()
        problems = read_commands(sdc, ports)
        stage = "commands"
        if not problems:
            problems = load(views, sdc, corner, reports)
            stage = "load in sta"
        if not problems:
            problems, worst, count = compare(views, sdc, mode, corner, reports)
            stage = "port slacks"
        for problem in problems[:20]:
            print(f"check_sdc_views: {sdc.name}: {problem}")
        if len(problems) > 20:
            print(f"check_sdc_views: {sdc.name}: and {len(problems) - 20} more")
        if problems:
            print(f"check_sdc_views: {sdc.name} fails at {stage}, {len(problems)} problems")
            failed += 1
        else:
            print(f"check_sdc_views: {sdc.name} loads without warnings, {count} port slacks within "
                  f"{worst:.3f} ps of the {mode} constraints")
    if failed:
        fail(f"{failed} of {len(files)} SDC files")
    print(f"check_sdc_views: PASS, {len(files)} SDC files")


if __name__ == "__main__":
    main()
