#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIBS = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")

# TARGETS
SLVT_MAX_PCT = 25.0                 # leakage budget of the card
UTILIZATION_PCT = (50.0, 58.0)      # banks planned at 54%, four points either way
CHANNEL_MAX_UM = 12.0               # die cost
ASPECT = (2.4, 2.6)                 # near 2.5 to 1, wider than tall
CHAIN_MAX_FLOPS = 320               # tester memory
CHAIN_SPREAD_PCT = 5.0              # of the longest chain
SCAN_WIRE_MAX_PCT = 3.0
SKEW_MAX_PS = 100.0                 # a tenth of the clk period
INSERTION_MAX_PS = 1000.0           # one clk period

MODES = ["func", "shift", "capture", "bist"]
CORNERS = {"SS": "slow", "FF": "fast"}
LIB_GROUPS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123")]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
SCAN_PORT = re.compile(r"^scan_(in|out)(\[\d+\])?$")


# DATABASE FIGURES
# Run inside openroad -python, where odb is available.

def um(value, micron):
    return value / micron


def physical_only(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP") \
        or re.match(r"^(FILLER|DECAP|TAPCELL)", master.getName()) is not None


def single_stage(inst):
    master = inst.getMaster()
    if master.isSequential() or master.isBlock():
        return False
    inputs = [it for it in inst.getITerms() if it.isInputSignal()]
    outputs = [it for it in inst.getITerms() if it.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1


def from_port(net, port, steps=64):
    # Whether a net is driven from the named input port through buffers only
    while net is not None and steps > 0:
        steps -= 1
        kind, driver = driver_of(net)
        if kind == "port":
            return driver.getName() == port
        if kind == "none":
            return False
        inst = driver.getInst()
        if not single_stage(inst):
            return False
        net = [it for it in inst.getITerms() if it.isInputSignal()][0].getNet()
    return False


def enable_gate_input(inst):
    # The chain input of the AND that holds scan_out low outside shift: the
    # input that is not driven from scan_en.
    if not inst.getMaster().getName().startswith("AND2"):
        return None
    inputs = [it for it in inst.getITerms() if it.isInputSignal()]
    if len(inputs) != 2:
        return None
    enables = [it for it in inputs if from_port(it.getNet(), "scan_en")]
    if len(enables) != 1:
        return None
    return [it for it in inputs if it is not enables[0] and it.getId() != enables[0].getId()][0]


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return "port", bterm
    outputs = [it for it in net.getITerms() if it.isOutputSignal()]
    if len(outputs) != 1:
        return "none", None
    return "pin", outputs[0]


def pin_point(pin):
    if hasattr(pin, "getAvgXY"):
        ok, x, y = pin.getAvgXY()
        if ok:
            return x, y
        box = pin.getInst().getBBox()
    else:
        box = pin.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_key(pin):
    return (type(pin).__name__, pin.getId())


def net_pins(net):
    pins = [it for it in net.getITerms() if it.getSigType() not in ("POWER", "GROUND")]
    return pins + list(net.getBTerms())


def half_perimeter(net):
    points = [pin_point(pin) for pin in net_pins(net)]
    if len(points) < 2:
        return 0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def net_length(net, routed):
    if routed:
        wire = net.getWire()
        return wire.getLength() if wire is not None else 0
    return half_perimeter(net)


def trace_chains(block, bank_chains, errors):
    # Each chain is followed back from its scan_out port: buffers and
    # inverters pass, a latch is a lockup and passes through D, a scan flop
    # counts and passes through SI, and a bank adds its own chain and
    # continues at the scan_in pin where that chain starts.
    chains = {}
    links = []
    flops_total = sum(1 for inst in block.getInsts()
                      if inst.findITerm("SI") is not None and inst.getMaster().isSequential())
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("scan_out") or not SCAN_PORT.match(name):
            continue
        net = bterm.getNet()
        load = bterm
        flops = 0
        banks = []
        start = None
        steps = 0
        while net is not None and steps < 100000:
            steps += 1
            links.append((net, load))
            kind, driver = driver_of(net)
            if kind == "port":
                start = driver.getName()
                break
            if kind == "none":
                errors.append(f"chain {name}: net {net.getName()} has no single driver")
                break
            inst = driver.getInst()
            master = inst.getMaster()
            si = inst.findITerm("SI")
            if master.isBlock():
                pin = driver.getMTerm().getName()
                inner = bank_chains.get(pin) if bank_chains else None
                if inner is None:
                    errors.append(f"chain {name}: {inst.getName()}/{pin} is no known bank chain")
                    break
                flops += inner["flops"]
                banks.append(f"{inst.getName()}/{pin}")
                load = inst.findITerm(inner["start"])
            elif si is not None and master.isSequential():
                flops += 1
                load = si
            elif re.match(r"^D[HL]Lx", master.getName()):
                load = inst.findITerm("D")
            elif single_stage(inst):
                load = [it for it in inst.getITerms() if it.isInputSignal()][0]
            elif enable_gate_input(inst) is not None:
                load = enable_gate_input(inst)
            else:
                errors.append(f"chain {name}: {inst.getName()} ({master.getName()}) drives the chain")
                break
            net = load.getNet()
            if net is None:
                errors.append(f"chain {name}: {inst.getName()} has an open chain input")
                break
        if start is None or not start.startswith("scan_in"):
            errors.append(f"chain {name} does not start at a scan_in port")
        chains[name] = {"flops": flops, "start": start, "banks": banks}
    return chains, links, flops_total


def scan_wire(links, routed, errors):
    # A link net that feeds only the chain counts whole. One that also feeds
    # logic is counted as the distance from the chain's pin to the nearest
    # other pin of the net, which is what the chain adds to its tree.
    counted = set()
    whole = 0
    branch = 0
    shared = 0
    for net, load in links:
        loads = [it for it in net.getITerms() if it.isInputSignal()]
        loads += [bt for bt in net.getBTerms() if bt.getIoType() == "OUTPUT"]
        key = (net.getId(),) + pin_key(load)
        if key in counted:
            continue
        counted.add(key)
        if len(loads) <= 1:
            whole += net_length(net, routed)
            continue
        shared += 1
        here = pin_point(load)
        others = [pin_point(pin) for pin in net_pins(net) if pin_key(pin) != pin_key(load)]
        if not others:
            errors.append(f"scan link {net.getName()} has no other pin")
            continue
        branch += min(abs(x - here[0]) + abs(y - here[1]) for x, y in others)
    return whole, branch, shared


def collect_block(path, bank_chains=None):
    import odb

    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        return {"errors": [f"cannot read {path}"]}
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    errors = []

    # CELLS AND AREA
    vt = {}
    used = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            macros.append({"name": inst.getName(), "master": master.getName(),
                           "box": [um(box.xMin(), micron), um(box.yMin(), micron),
                                   um(box.xMax(), micron), um(box.yMax(), micron)]})
            used += master.getWidth() * master.getHeight()
            continue
        if master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            used += master.getWidth() * master.getHeight()
            continue
        if physical_only(master):
            continue
        used += master.getWidth() * master.getHeight()
        match = VT_SUFFIX.search(master.getName())
        if match is None:
            errors.append(f"no Vt in master {master.getName()}")
            continue
        vt[match.group(1)] = vt.get(match.group(1), 0) + 1
    die = block.getDieArea()
    core = block.getCoreArea()

    # WIRES
    routed = any(net.getWire() is not None for net in block.getNets())
    total = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        total += net_length(net, routed)

    # CHAINS
    chains, links, scan_flops = trace_chains(block, bank_chains, errors)
    whole, branch, shared = scan_wire(links, routed, errors)

    return {
        "path": path,
        "name": block.getName(),
        "vt": vt,
        "die": [um(die.dx(), micron), um(die.dy(), micron)],
        "die_box": [um(die.xMin(), micron), um(die.yMin(), micron), um(die.xMax(), micron), um(die.yMax(), micron)],
        "utilization": used / (core.dx() * core.dy()),
        "macros": macros,
        "routed": routed,
        "wire_um": um(total, micron),
        "scan_wire_um": um(whole + branch, micron),
        "scan_shared_links": shared,
        "chains": chains,
        "scan_flops": scan_flops,
        "errors": errors,
    }


def collect_main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--collect", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--bank-db")
    args = parser.parse_args(argv)
    result = {}
    bank_chains = None
    if args.bank_db:
        result["bank"] = collect_block(args.bank_db)
        bank_chains = result["bank"].get("chains")
    result["block"] = collect_block(args.db, bank_chains)
    with open(args.collect, "w") as out:
        json.dump(result, out)


# TIMING
# One sta session for each mode and corner, on the flat netlists with their
# parasitics. A bank instance takes the bank's SPEF under its own path.

def liberty_files(corner):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, date in LIB_GROUPS:
            pattern = os.path.join(KIT_LIBS, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib*")
            found = sorted(glob.glob(pattern))
            if not found:
                raise RuntimeError(f"no Liberty {pattern}")
            files.append(found[0])
    files.append(os.path.join(KIT_LIBS, "fakeram_256x128.lib"))
    return files


def sta_script(level, mode, corner, netlists, spefs, sdc, annotation):
    lines = [f"read_liberty {{{lib}}}" for lib in liberty_files(corner)]
    lines += [f"read_verilog {{{netlist}}}" for netlist in netlists]
    lines.append(f"link_design {level}")
    lines.append(f"read_spef {{{spefs[0]}}}")
    if len(spefs) > 1:
        lines.append("foreach inst [get_cells -filter {ref_name == lfe_bank}] {")
        lines.append(f"  read_spef -path [get_full_name $inst] {{{spefs[1]}}}")
        lines.append("  puts \"RESULT bank_spef [get_full_name $inst]\"")
        lines.append("}")
    # Drivers without a load, such as the tree builder's dummy loads, have
    # no net to annotate and are left out of the count.
    lines.append(f"report_parasitic_annotation -report_unannotated > {{{annotation}}}")
    lines.append(f"set report [open {{{annotation}}}]")
    lines.append("set listing 0")
    lines.append("set loaded 0")
    lines.append("set unloaded 0")
    lines.append("foreach line [split [read $report] \\n] {")
    lines.append("  if {[regexp {^Found \\d+ (partially )?unannotated drivers} $line]} {")
    lines.append("    set listing 1")
    lines.append("    continue")
    lines.append("  }")
    lines.append("  set name [string trim $line]")
    lines.append("  if {!$listing || $name eq \"\"} continue")
    lines.append("  set pin [get_pins -quiet $name]")
    lines.append("  if {$pin ne \"\"} {")
    lines.append("    set net [get_nets -quiet -of_objects $pin]")
    lines.append("  } elseif {[get_ports -quiet $name] ne \"\"} {")
    lines.append("    set net [get_nets -quiet $name]")
    lines.append("  } else {")
    lines.append("    puts \"RESULT unparsed $line\"")
    lines.append("    continue")
    lines.append("  }")
    lines.append("  if {$net ne \"\" && [llength [get_pins -quiet -of_objects $net -filter \"direction == input\"]]} {")
    lines.append("    incr loaded")
    lines.append("  } else {")
    lines.append("    incr unloaded")
    lines.append("  }")
    lines.append("}")
    lines.append("close $report")
    lines.append("puts \"RESULT annotation $listing $loaded $unloaded\"")
    lines.append(f"set ::env(SIGNOFF_MODE) {mode}")
    lines.append("set ::clock_tree_built 1")
    lines.append(f"read_sdc {{{sdc}}}")
    if len(spefs) > 1:
        # The bank's own SDC gives the SRAM, which has only a typical view,
        # 10% of derate. The top's SDC does not, so it is repeated here.
        lines.append("set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]")
        lines.append("set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]")
    lines.append("set_propagated_clock [all_clocks]")
    lines.append("puts \"RESULT setup [sta::format_time [sta::worst_slack_cmd max] 2]\"")
    lines.append("puts \"RESULT hold [sta::format_time [sta::worst_slack_cmd min] 2]\"")
    if mode == "func":
        lines.append("foreach clock [all_clocks] {")
        lines.append("  puts \"RESULT clock [get_name $clock]\"")
        lines.append("  report_clock_latency -clocks $clock -include_internal_latency -digits 2")
        lines.append("}")
    lines.append("puts \"RESULT end\"")
    return "\n".join(lines) + "\n"


def parse_sta(text):
    figures = {"clocks": {}}
    clock = None
    section = None
    unannotated = None
    for line in text.splitlines():
        match = re.match(r"^RESULT (setup|hold) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"^RESULT clock (\S+)$", line)
        if match:
            clock = match.group(1)
            figures["clocks"][clock] = {}
            continue
        if line.startswith("RESULT end"):
            figures["end"] = True
            continue
        match = re.match(r"^RESULT annotation ([01]) (\d+) (\d+)$", line)
        if match:
            if match.group(1) == "1":
                unannotated = int(match.group(2))
                figures["unloaded"] = int(match.group(3))
            continue
        if line.startswith("RESULT unparsed"):
            figures["unparsed"] = line
            continue
        if clock is not None:
            if re.match(r"^rise -> rise", line):
                section = "rise"
            elif re.match(r"^(fall|RESULT|Clock)", line):
                section = None
            match = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$", line)
            if match and section == "rise":
                figures["clocks"][clock]["min"] = float(match.group(1))
                figures["clocks"][clock]["max"] = float(match.group(2))
    figures["unannotated"] = unannotated
    return figures


def run_sta(work, level, mode, corner, netlists, spefs, sdc):
    script = os.path.join(work, f"sta_{mode}_{corner}.tcl")
    log = os.path.join(work, f"sta_{mode}_{corner}.log")
    with open(script, "w") as out:
        out.write(sta_script(level, mode, corner, netlists, spefs, sdc,
                             os.path.join(work, f"annotation_{mode}_{corner}.rpt")))
    try:
        done = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], cwd=ROOT,
                              capture_output=True, text=True, timeout=3600)
        text = done.stdout + done.stderr
        status = done.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        text = str(error)
        status = -1
    with open(log, "w") as out:
        out.write(text)
    figures = parse_sta(text)
    figures["status"] = status
    figures["log"] = log
    return mode, corner, figures


# REPORT

class Report:
    def __init__(self):
        self.failures = 0

    def line(self, name, figure, limit, passed):
        verdict = "PASS" if passed else "FAIL"
        if not passed:
            self.failures += 1
        print(f"{verdict:4}  {name:28} {figure:44} {limit}")

    def error(self, name, message):
        self.failures += 1
        print(f"FAIL  {name:28} {message}")


def vt_line(report, name, counts):
    total = sum(counts.values())
    if total == 0:
        report.error(name, "no standard cells counted")
        return
    slvt = 100.0 * counts.get("SL", 0) / total
    mix = ", ".join(f"{key} {counts.get(key, 0)}" for key in ("SL", "L", "R", "SRAM") if counts.get(key, 0))
    report.line(name, f"{slvt:.1f}% SLVT of {total} cells ({mix})", f"at most {SLVT_MAX_PCT:.0f}%",
                slvt <= SLVT_MAX_PCT)


def chain_lines(report, name, chains, expected_flops, bank_flops):
    if not chains:
        report.error(name, "no scan_out port traced")
        return
    lengths = [chain["flops"] for chain in chains.values()]
    longest = max(lengths)
    shortest = min(lengths)
    spread = 100.0 * (longest - shortest) / longest if longest else 100.0
    report.line(f"{name} length", f"{len(lengths)} chains, longest {longest} flops", f"at most {CHAIN_MAX_FLOPS}",
                0 < longest <= CHAIN_MAX_FLOPS)
    report.line(f"{name} balance", f"shortest {shortest}, {spread:.1f}% under the longest",
                f"within {CHAIN_SPREAD_PCT:.0f}%", spread <= CHAIN_SPREAD_PCT)
    traced = sum(lengths)
    report.line(f"{name} coverage", f"{traced} of {expected_flops + bank_flops} scan flops on a chain",
                "every scan flop", traced == expected_flops + bank_flops)


def main():
    if "--collect" in sys.argv:
        collect_main(sys.argv[1:])
        return 0

    parser = argparse.ArgumentParser(description="Floorplan, scan, Vt and clock targets of a final database")
    parser.add_argument("level", choices=["lfe_bank", "burgos_lfe"])
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--db", help="database of the level, default its 6_final.odb")
    parser.add_argument("--bank-db", help="bank database for the top, default the bank's 6_final.odb")
    parser.add_argument("--netlist", help="final netlist of the level")
    parser.add_argument("--bank-netlist")
    parser.add_argument("--spef", help="parasitics of the level")
    parser.add_argument("--bank-spef")
    parser.add_argument("--only", choices=["layout", "timing"], help="one group of targets")
    parser.add_argument("--work", help="folder for logs, default BUILD/checks/targets_LEVEL")
    args = parser.parse_args()

    build = os.path.join(ROOT, args.build) if not os.path.isabs(args.build) else args.build
    work = args.work or os.path.join(build, "checks", f"targets_{args.level}")
    os.makedirs(work, exist_ok=True)
    top = args.level == "burgos_lfe"
    report = Report()

    def result(level, name):
        return os.path.join(build, level, "results", name)

    # LAYOUT
    if args.only in (None, "layout"):
        database = args.db or result(args.level, "6_final.odb")
        bank_database = args.bank_db or result("lfe_bank", "6_final.odb")
        needed = [database] + ([bank_database] if top else [])
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            for path in missing:
                report.error("database", f"no {path}")
        else:
            collected = os.path.join(work, "layout.json")
            if os.path.exists(collected):
                os.remove(collected)
            command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                       "--collect", collected, "--db", database]
            if top:
                command += ["--bank-db", bank_database]
            try:
                done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
                with open(os.path.join(work, "layout.log"), "w") as out:
                    out.write(done.stdout + done.stderr)
            except (OSError, subprocess.TimeoutExpired) as error:
                report.error("database", f"openroad: {error}")
            if not os.path.isfile(collected):
                report.error("database", f"openroad wrote no figures, see {work}/layout.log")
            else:
                with open(collected) as data:
                    figures = json.load(data)
                layout_lines(report, args.level, figures)

    # TIMING
    if args.only in (None, "timing"):
        timing_lines(report, args, build, work, result)

    if report.failures:
        print(f"check_targets {args.level}: {report.failures} failures")
        return 1
    print(f"check_targets {args.level}: all targets met")
    return 0


def layout_lines(report, level, figures):
    block = figures["block"]
    bank = figures.get("bank")
    for part in (bank, block):
        if part is None:
            continue
        for error in part.get("errors", []):
            report.error(f"read {part.get('name', '?')}", error)
    if "vt" not in block or (bank is not None and "vt" not in bank):
        return
    kind = "routed" if block["routed"] else "placed, half-perimeter estimate"
    print(f"      {level}: {block['path']} ({kind})")

    if level == "lfe_bank":
        vt_line(report, "Vt mix", block["vt"])
        low, high = UTILIZATION_PCT
        utilization = 100.0 * block["utilization"]
        report.line("utilization", f"{utilization:.1f}% of the core", f"{low:.0f} to {high:.0f}%",
                    low <= utilization <= high)
        chain_lines(report, "chains", block["chains"], block["scan_flops"], 0)
        if block["wire_um"] <= 0:
            report.error("scan wiring", "no signal wire length")
        else:
            share = 100.0 * block["scan_wire_um"] / block["wire_um"]
            report.line("scan wiring", f"{share:.2f}% ({block['scan_wire_um']:.0f} of {block['wire_um']:.0f} um)",
                        f"at most {SCAN_WIRE_MAX_PCT:.0f}%", share <= SCAN_WIRE_MAX_PCT)
            print(f"      {block['scan_shared_links']} scan links share a net with logic and count by their branch")
        return

    # Top: the block is the top's own cells with every bank placed in it.
    banks = [macro for macro in block["macros"] if macro["master"] == "lfe_bank"]
    if not banks:
        report.error("banks", "no lfe_bank macro in the top")
        return
    count = len(banks)
    mix = dict(block["vt"])
    for key, value in bank["vt"].items():
        mix[key] = mix.get(key, 0) + count * value
    own = block["vt"]
    own_total = sum(own.values())
    if own_total:
        print(f"      top cells alone: {100.0 * own.get('SL', 0) / own_total:.1f}% SLVT of {own_total}")
    vt_line(report, f"Vt mix, top and {count} banks", mix)

    width, height = block["die"]
    aspect = width / height if height else 0.0
    low, high = ASPECT
    report.line("outline", f"{width:.1f} x {height:.1f} um, {aspect:.2f} to 1", f"{low} to {high}, wider than tall",
                width > height and low <= aspect <= high)

    x0, y0, x1, y1 = block["die_box"]
    boxes = sorted((macro["box"] for macro in block["macros"]), key=lambda box: (box[1], box[0]))
    rows = []
    for box in boxes:
        for row in rows:
            if box[1] < row[0][3] and box[3] > row[0][1]:
                row.append(box)
                break
        else:
            rows.append([box])
    rows.sort(key=lambda row: row[0][1])
    channels = []
    for row in rows:
        row.sort(key=lambda box: box[0])
        channels.append(("west edge", row[0][0] - x0))
        channels.append(("east edge", x1 - row[-1][2]))
        for left, right in zip(row, row[1:]):
            channels.append(("between banks", right[0] - left[2]))
    channels.append(("south edge", min(box[1] for box in rows[0]) - y0))
    channels.append(("north edge", y1 - max(box[3] for box in rows[-1])))
    widest = max(channels, key=lambda item: item[1])
    report.line("channels", f"{len(rows)} rows, widest {widest[1]:.1f} um ({widest[0]})",
                f"at most {CHANNEL_MAX_UM:.0f} um", widest[1] <= CHANNEL_MAX_UM)
    if len(rows) > 1:
        spine = min(box[1] for box in rows[1]) - max(box[3] for box in rows[0])
        print(f"      spine between the rows {spine:.1f} um")

    chain_lines(report, "chains", block["chains"], block["scan_flops"], count * bank["scan_flops"])
    crossed = sum(len(chain["banks"]) for chain in block["chains"].values())
    report.line("bank chains", f"{crossed} of {count * len(bank['chains'])} bank chains on a top chain",
                "every bank chain", crossed == count * len(bank["chains"]))

    total = block["wire_um"] + count * bank["wire_um"]
    scan = block["scan_wire_um"] + count * bank["scan_wire_um"]
    if total <= 0:
        report.error("scan wiring", "no signal wire length")
    else:
        share = 100.0 * scan / total
        report.line("scan wiring", f"{share:.2f}% ({scan:.0f} of {total:.0f} um, top and banks)",
                    f"at most {SCAN_WIRE_MAX_PCT:.0f}%", share <= SCAN_WIRE_MAX_PCT)
        shared = block["scan_shared_links"] + count * bank["scan_shared_links"]
        print(f"      {shared} scan links share a net with logic and count by their branch")


def timing_lines(report, args, build, work, result):
    top = args.level == "burgos_lfe"

    def signoff_file(level, pattern):
        found = sorted(glob.glob(os.path.join(build, "signoff", level, pattern)))
        return found[0] if found else None

    def choose(given, level, orfs_name, signoff_pattern):
        if given:
            return given
        return signoff_file(level, signoff_pattern) or result(level, orfs_name)

    netlists = [choose(args.netlist, args.level, "6_final.v", "layout/final.v")]
    if top:
        netlists.append(choose(args.bank_netlist, "lfe_bank", "6_final.v", "layout/final.v"))

    # ASAP7 has one set of extraction rules, so a single SPEF may stand for
    # both corners.
    spefs = {}
    for corner, name in CORNERS.items():
        spefs[corner] = [choose(args.spef, args.level, "6_final.spef", f"parasitics/{name}*.spef")]
        if top:
            spefs[corner].append(choose(args.bank_spef, "lfe_bank", "6_final.spef", f"parasitics/{name}*.spef"))
    sdc = os.path.join(ROOT, "constraints", f"{args.level}.sdc")
    needed = netlists + [path for paths in spefs.values() for path in paths] + [sdc]
    missing = sorted(set(path for path in needed if not os.path.isfile(path)))
    if missing:
        for path in missing:
            report.error("timing", f"no {path}")
        return
    for corner in CORNERS:
        print(f"      timing {corner}: {' '.join(netlists)} with {' '.join(spefs[corner])}")

    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        futures = [pool.submit(run_sta, work, args.level, mode, corner, netlists, spefs[corner], sdc) for mode, corner in jobs]
        for future in futures:
            mode, corner, figures = future.result()
            results[(mode, corner)] = figures

    scope = "flat, top and banks" if top else "bank"
    for mode, corner in jobs:
        figures = results[(mode, corner)]
        name = f"slack {mode} {corner}"
        if figures["status"] != 0 or not figures.get("end"):
            report.error(name, f"sta did not finish, see {figures['log']}")
            continue
        if figures["unannotated"] is None or figures.get("unparsed"):
            report.error(name, f"no parasitic annotation report, or a line of it unread, see {figures['log']}")
            continue
        if figures["unannotated"] > 0:
            report.error(f"parasitics {mode} {corner}",
                         f"{figures['unannotated']} drivers without parasitics, see {figures['log']}")
        if "setup" not in figures or "hold" not in figures:
            report.error(name, f"no slack read, see {figures['log']}")
            continue
        setup = figures["setup"]
        hold = figures["hold"]
        if figures.get("unloaded"):
            print(f"      {mode} {corner}: {figures['unloaded']} drivers without a load, not counted")
        report.line(name, f"setup {setup:.1f} ps, hold {hold:.1f} ps ({scope})", "both at least 0",
                    setup >= 0 and hold >= 0)

    for corner in CORNERS:
        clocks = results[("func", corner)].get("clocks", {})
        clk = clocks.get("clk")
        if not clk or "min" not in clk:
            report.error(f"clock clk {corner}", "no latency read")
            continue
        skew = clk["max"] - clk["min"]
        report.line(f"clock skew clk {corner}", f"{skew:.1f} ps ({scope})", f"at most {SKEW_MAX_PS:.0f} ps",
                    skew <= SKEW_MAX_PS)
        report.line(f"insertion delay clk {corner}", f"{clk['min']:.1f} to {clk['max']:.1f} ps",
                    f"at most {INSERTION_MAX_PS:.0f} ps", clk["max"] <= INSERTION_MAX_PS)
        for other, latency in clocks.items():
            if other != "clk" and "min" in latency:
                print(f"      clock {other} {corner}: insertion {latency['min']:.1f} to {latency['max']:.1f} ps")


if __name__ == "__main__":
    sys.exit(main())
