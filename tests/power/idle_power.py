#!/usr/bin/env python3
"""Idle power ratio of hunza_div from the testbench's activity on a gate-level netlist."""

import argparse
import bisect
import hashlib
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LIMIT_PCT = 15.0
WORKLOAD_WINDOW_NS = 80000.0
MIN_ANNOTATED_PCT = 90.0
CLOCK_PERIODS_NS = {"clk_dsp": 8.203, "clk_adc": 15.380, "hclk": 16.666}
BENCH_FILES = ["ahb_master.sv", "tuner_source.sv", "fft_monitor.sv", "mrc_agent.sv", "hunza_div_tb.sv"]
SRAM_MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent


class CheckFailed(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise CheckFailed(f"missing file {path}")
    return str(path)


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckFailed(f"{command[0]} failed ({result.returncode}), see {log}:\n  " + "\n  ".join(tail))
    return Path(log).read_text(errors="replace")


# Simulation netlist
#
# Verilator 5.046 crashes when it traces the ports of every cell, and it leaves out names that
# begin with an underscore. We therefore trace nets only, under plain names: every instance and
# every Yosys net gets one for simulation, and each cell pin later takes the activity of its net.

STATEMENT = re.compile(r"^([ \t]*)(\\\S+|[A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
MODULE_LINE = re.compile(r"^module (\\\S+|\w+)\s*\(", re.M)
PIN = re.compile(r"[\s,]*\.(\w+)\s*\(")
ESCAPED = re.compile(r"(\\\S+\s)")
PLAIN_NET = re.compile(r"(?<![\w$\\])_(\d+)_(?![\w$])")


def net_key(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    return re.sub(r"\s", "", expression)


def plain_nets(text):
    return "".join(part if part.startswith("\\") else PLAIN_NET.sub(r"net\1_", part) for part in ESCAPED.split(text))


def pin_connections(body, name):
    pins = {}
    position = 0
    while body[position:].strip():
        found = PIN.match(body, position)
        if not found:
            raise CheckFailed(f"cannot read the pins of instance {name}: {body[position:position + 60].strip()}")
        depth = 1
        index = found.end()
        while depth:
            if index == len(body):
                raise CheckFailed(f"unbalanced pin {found.group(1)} of instance {name}")
            if body[index] == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        expression = body[found.end():index - 1]
        if expression.strip():
            pins[found.group(1)] = net_key(expression)
        position = index
    return pins


# Yosys writes one pin per line and OpenROAD's write_verilog puts the first pin on the instance
# line, so instances are read as whole statements up to their closing ");".
def prepare_netlist(netlist, target):
    text = Path(netlist).read_text()
    starts = [(found.start(), found.group(1).lstrip("\\")) for found in MODULE_LINE.finditer(text)]
    if not starts:
        raise CheckFailed(f"no module in {netlist}")
    original = {}
    modules = {name: {"cells": [], "blocks": []} for _, name in starts}
    pieces = []
    position = 0
    for found in STATEMENT.finditer(text):
        indent, kind, space, name, body = found.groups()
        if kind in DECLARATIONS:
            continue
        module = starts[bisect.bisect(starts, (found.start(), "")) - 1][1]
        plain = f"inst{len(original)}"
        original[plain] = name.lstrip("\\")
        body = plain_nets(body)
        instance = {"name": plain, "kind": kind.lstrip("\\"), "pins": pin_connections(body, name)}
        if instance["kind"].startswith(("sg13g2_", "RM_")):
            modules[module]["cells"].append(instance)
        else:
            modules[module]["blocks"].append(instance)
        pieces.append(plain_nets(text[position:found.start()]))
        pieces.append(f"{indent}{kind}{space}{plain} ({body});")
        position = found.end()
    pieces.append(plain_nets(text[position:]))
    Path(target).write_text("".join(pieces))
    return original, modules


def build_simulator(args, work, pdk):
    stdcell = need(pdk / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_dir = pdk / "sg13g2_sram/verilog"
    bench = [need(Path(args.bench_dir) / name) for name in BENCH_FILES]
    srams = [need(sram_dir / f"{macro}.v") for macro in SRAM_MACROS] + [need(sram_dir / core) for core in SRAM_CORES]
    own = [str(HERE / "trace.vlt"), str(HERE / "sg13g2_lgcp_1.v")]
    sources = [args.netlist, stdcell, str(HERE / "power_top.sv")] + bench + srams + own

    # A simulator is reused only for the same sources with the same content, since one built from
    # another netlist would report that netlist's power.
    binary = work / "sim/power_sim"
    stamp = work / "sim/sources.sha1"
    key = "\n".join(f"{os.path.abspath(source)} {hashlib.sha1(Path(source).read_bytes()).hexdigest()}"
                    for source in sources)
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        print(f"simulator up to date: {binary}")
        return binary, prepare_netlist(args.netlist, work / "netlist_sim.v")

    # Cell models from the typical Liberty; the clock gate's model is our own
    cells = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {stdcell}; write_verilog -noattr {cells}"],
        work / "cells.log")
    design = prepare_netlist(args.netlist, work / "netlist_sim.v")

    start = time.time()
    run(["verilator", "--binary", "--timing", "--trace-saif", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-ZERODLY",
         # the bench inside a wrapper trips an internal error of Verilator 5.046 in V3Localize
         "-fno-localize",
         # V3Timing of 5.046 segfaults on a routed netlist (hwdata input buffers and the register write gates
         # behind them) when V3Gate has run, with tracing and -fno-localize. The bench checks the ungated model.
         "-fno-gate",
         "--top-module", "power_top", "-j", str(args.threads), "--Mdir", str(work / "sim"), "-o", "power_sim",
         own[0], str(cells), own[1]] + srams + [str(work / "netlist_sim.v")] + bench + [str(HERE / "power_top.sv")],
        work / "verilator.log")
    stamp.write_text(key)
    print(f"simulator built in {time.time() - start:.0f} s")
    return binary, design


# Bench runs

def bench_run(binary, test, log, window=None, activity=None):
    command = [str(binary), f"+test={test}"]
    if window:
        command += [f"+window_from_ns={window[0]:.3f}", f"+window_to_ns={window[1]:.3f}", f"+activity={activity}"]
    text = run(command, log)
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)", text, re.M)}
    return text, figures


def window_report(text, test):
    match = re.search(r"^window CTRL idle_en_low (\d+) idle_en_high (\d+)", text, re.M)
    if not match or not re.search(r"^window closed at", text, re.M):
        raise CheckFailed(f"{test}: the activity window did not close")
    return int(match.group(1)), int(match.group(2))


# Activity file
#
# Verilator's SAIF counts from time zero when $dumpvars is called later: the time before the window
# goes into T0, and a bit that is 1 when the window opens gets one toggle. We take the window's
# length as DURATION and that time out of T0, and drop the false toggle where a bit stays 1 for the
# whole window. A bit that is 1 at the start and then toggles keeps one extra toggle.

SAIF_BIT = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
SAIF_INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)$")
CONSTANT = re.compile(r"^1'h([01])$")


def read_saif(source, window_ps):
    text = Path(source).read_text()
    match = re.search(r"^\(DURATION (\d+)\)", text, re.M)
    if not match:
        raise CheckFailed(f"{source} has no DURATION")
    before_ps = int(match.group(1)) - window_ps
    if before_ps < 0:
        raise CheckFailed(f"{source}: DURATION {match.group(1)} ps is shorter than the window")
    scopes = {}
    blocks = []
    scope = []
    static_one = 0
    for line in text.splitlines():
        found = SAIF_INSTANCE.match(line)
        if found:
            blocks.append("instance")
            scope.append(found.group(1).replace("\\", ""))
            continue
        if line.strip() == "(NET":
            blocks.append("net")
            continue
        if line.strip() == ")" and blocks:
            if blocks.pop() == "instance":
                scope.pop()
            continue
        bit = SAIF_BIT.match(line)
        if bit:
            low = int(bit.group(2)) - before_ps
            high = int(bit.group(3))
            count = int(bit.group(4))
            if low < 0:
                raise CheckFailed(f"{source}: T0 of {bit.group(1)} is shorter than the time before the window")
            if high == window_ps and count == 1:
                count = 0
                static_one += 1
            scopes.setdefault(tuple(scope), {})[bit.group(1).replace("\\", "")] = (low, high, count)
    return scopes, static_one


def expand(expression, nets):
    if expression.startswith("{"):
        return [net_key(part) for part in expression.strip("{}").split(",")]
    if expression in nets or CONSTANT.match(expression):
        return [expression]
    width = 0
    while f"{expression}[{width}]" in nets:
        width += 1
    return [f"{expression}[{index}]" for index in reversed(range(width))] or [expression]


# OpenSTA's SAIF reader cannot take a name that contains the divider, and a routed netlist's flat
# instance names all do. We therefore hand it one line per pin, under the pin's full name, and
# report_power.tcl sets each activity with set_power_activity. Top-level nets go along for the ports.
def write_activity(target, scopes, design, window_ps):
    original, modules = design
    window_ns = window_ps / 1000.0
    lines = []
    pins = {"annotated": 0, "missing": 0, "clock": {}}

    def activity(nets, key):
        constant = CONSTANT.match(key)
        if constant:
            return (0, window_ps, 0) if constant.group(1) == "1" else (window_ps, 0, 0)
        return nets.get(key)

    def entry(kind, name, values):
        return f"{kind} {name} {values[2] / window_ns:.9g} {values[1] / window_ps:.9g}"

    def emit(module, path, names):
        nets = scopes.get(path, {})
        if not names:
            lines.extend(entry("net", name, values) for name, values in nets.items())
        for cell in modules[module]["cells"]:
            instance = "/".join(names + [original[cell["name"]]])
            for pin, expression in cell["pins"].items():
                keys = expand(expression, nets)
                for index, key in enumerate(keys):
                    values = activity(nets, key)
                    pin_name = pin if len(keys) == 1 else f"{pin}[{len(keys) - 1 - index}]"
                    if values is None:
                        pins["missing"] += 1
                        continue
                    pins["annotated"] += 1
                    if pin == "CLK":
                        pins["clock"][f"{instance}/{pin}"] = values[2]
                    lines.append(entry("pin", f"{instance}/{pin_name}", values))
        for block in modules[module]["blocks"]:
            emit(block["kind"], path + (block["name"],), names + [original[block["name"]]])

    emit("hunza_div", ("power_top", "u_bench", "dut"), [])
    Path(target).write_text("\n".join(lines) + "\n")
    return pins


# Power at the typical corner

POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


def power_run(args, window_name, activity, log):
    environment = dict(os.environ, NETLIST=args.netlist, SPEF=args.spef or "", ACTIVITY=str(activity))
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(HERE / "report_power.tcl")], cwd=ROOT,
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0 or "Error" in text:
        tail = text.splitlines()[-15:]
        raise CheckFailed(f"sta failed on the {window_name} window, see {log}:\n  " + "\n  ".join(tail))

    groups = {match.group(1): float(match.group(5)) for match in map(POWER_ROW.match, text.splitlines()) if match}
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        raise CheckFailed(f"no power table in {log}")
    matched = re.search(r"^activity_pins (\d+) matched (\d+)$", text, re.M)
    if not matched or matched.group(1) != matched.group(2):
        raise CheckFailed(f"the {window_name} activity names do not all match netlist pins, see {log}")
    annotated = sum(int(count) for count in re.findall(r"^(?:saif|vcd|input)\s+(\d+)$", text, re.M))
    unannotated = int(re.search(r"^unannotated\s+(\d+)$", text, re.M).group(1))
    gates = re.findall(r"^gated_clock (\S+) density_per_ns (\S+) duty (\S+) origin (\S+)$", text, re.M)
    clock_pins = re.search(r"^clock_pins (\d+) from_clock_definition (\d+)$", text, re.M)
    densities = {pin: float(density) for pin, density in re.findall(r"^clock_pin (\S+) (\S+)$", text, re.M)}
    return {
        "cells_w": groups["Sequential"] + groups["Combinational"] + groups["Clock"],
        "groups": groups,
        "annotated_pct": 100.0 * annotated / max(annotated + unannotated, 1),
        "annotated": annotated,
        "pins": annotated + unannotated,
        "gates": [(pin, float(density), origin) for pin, density, duty, origin in gates],
        "clock_pins": (int(clock_pins.group(1)), int(clock_pins.group(2))) if clock_pins else None,
        "densities": densities,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/hunza_div/1_synth.v")
    parser.add_argument("--spef", default="")
    parser.add_argument("--bench-dir", default="tb")
    parser.add_argument("--work", default="build/power")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    failures = []
    try:
        os.chdir(ROOT)
        args.netlist = need(Path(args.netlist).resolve())
        if args.spef:
            args.spef = need(Path(args.spef).resolve())
        args.bench_dir = str(Path(args.bench_dir).resolve())
        need(ROOT / "constraints/func.sdc")
        pdk = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
        for macro in SRAM_MACROS:
            need(pdk / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib")
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        print(f"netlist {args.netlist}, parasitics {args.spef or 'none'}, corner typ_1p20V_25C")

        binary, design = build_simulator(args, work, pdk)
        parallel = max(1, min(2, args.threads))

        # Whole bench runs give the windows, and must pass on the netlist
        with ThreadPoolExecutor(parallel) as pool:
            plain = {test: pool.submit(bench_run, binary, test, work / f"{test}_bench.log")
                     for test in ("workload", "idle")}
            plain = {test: future.result() for test, future in plain.items()}
        for test, (text, figures) in plain.items():
            verdict = "BENCH PASS" if re.search(r"^BENCH PASS$", text, re.M) else "BENCH FAIL"
            print(f"{test} run on the netlist: {verdict}")
            if verdict != "BENCH PASS":
                failures.append(f"the {test} run fails on the netlist ({work / f'{test}_bench.log'})")
        figures = {**plain["workload"][1], **plain["idle"][1]}
        for name in ("load_from_ns", "load_to_ns", "idle_from_ns", "idle_to_ns"):
            if name not in figures:
                raise CheckFailed(f"the bench printed no FIGURE {name}")

        middle = (figures["load_from_ns"] + figures["load_to_ns"]) / 2.0
        windows = {
            "workload": (middle - WORKLOAD_WINDOW_NS / 2.0, middle + WORKLOAD_WINDOW_NS / 2.0),
            "idle": (figures["idle_from_ns"], figures["idle_to_ns"]),
        }
        if windows["workload"][0] < figures["load_from_ns"] or windows["workload"][1] > figures["load_to_ns"]:
            raise CheckFailed(f"load window {figures['load_from_ns']}..{figures['load_to_ns']} ns is shorter than "
                              f"{WORKLOAD_WINDOW_NS:.0f} ns")
        if windows["idle"][1] <= windows["idle"][0]:
            raise CheckFailed(f"empty idle window {windows['idle']}")
        for test, (low, high) in windows.items():
            print(f"{test} window {low:.0f} to {high:.0f} ns ({(high - low) / 1000.0:.1f} us)")

        # Window runs record the activity
        with ThreadPoolExecutor(parallel) as pool:
            recorded = {test: pool.submit(bench_run, binary, test, work / f"{test}_window.log", windows[test],
                                          str(work / f"{test}_raw.saif")) for test in windows}
            recorded = {test: future.result()[0] for test, future in recorded.items()}

        activities = {}
        clock_toggles = {}
        for test, (low, high) in windows.items():
            idle_en_low, idle_en_high = window_report(recorded[test], test)
            print(f"{test}: CTRL.IDLE_EN written 1 in {idle_en_high} and 0 in {idle_en_low} hclk cycles of the window")
            if test == "idle" and (idle_en_low > 0 or idle_en_high == 0):
                failures.append("CTRL.IDLE_EN is not 1 throughout the idle window")
            window_ps = int(round((high - low) * 1000.0))
            scopes, static_one = read_saif(work / f"{test}_raw.saif", window_ps)
            activities[test] = work / f"{test}_activity.txt"
            pins = write_activity(activities[test], scopes, design, window_ps)
            clock_toggles[test] = (pins["clock"], (high - low) * 1e-9)
            print(f"{test}: {sum(map(len, scopes.values()))} net bits recorded ({static_one} held at 1), "
                  f"{pins['annotated']} cell pins take their activity, {pins['missing']} find no net")
            for clock, period in CLOCK_PERIODS_NS.items():
                count = scopes.get(("power_top", "u_bench", "dut"), {}).get(clock, (0, 0, None))[2]
                expected = 2.0 * (high - low) / period
                if count is None or abs(count - expected) > 3.0:
                    failures.append(f"{test}: port {clock} toggles {count} times in the window, {expected:.0f} expected")

        # Power of both windows
        with ThreadPoolExecutor(parallel) as pool:
            power = {test: pool.submit(power_run, args, test, activities[test], work / f"{test}_power.log")
                     for test in activities}
            power = {test: future.result() for test, future in power.items()}

        for test, result in power.items():
            print(f"{test}: activity of {result['annotated']} of {result['pins']} pins "
                  f"({result['annotated_pct']:.2f}%) from the simulation")
            if result["annotated_pct"] < MIN_ANNOTATED_PCT:
                failures.append(f"{test}: only {result['annotated_pct']:.2f}% of the pins annotated")
            if result["clock_pins"]:
                print(f"{test}: {result['clock_pins'][1]} of {result['clock_pins'][0]} clock pins take the clock "
                      f"definition's activity")
            if len(result["gates"]) != 2:
                failures.append(f"{test}: {len(result['gates'])} root clock gates found, 2 expected")
            for pin, density, origin in result["gates"]:
                print(f"{test}: gated clock {pin} {density * 1000.0:.3f} toggles per us ({origin})")
                if origin != "user":
                    failures.append(f"{test}: gated clock {pin} is not annotated ({origin})")
                elif test == "idle" and density > 0.0:
                    failures.append(f"idle: gated clock {pin} toggles in the idle window")
                elif test == "workload" and density == 0.0:
                    failures.append(f"workload: gated clock {pin} stands still under load")
            # OpenSTA limits a pin's activity to one toggle per slew, so slow clock nets lose activity
            recorded, seconds = clock_toggles[test]
            capped = [pin for pin, density in result["densities"].items()
                      if pin in recorded and density * seconds < 0.99 * recorded[pin]]
            print(f"{test}: {len(capped)} of {len(result['densities'])} clock pins get less activity than recorded"
                  + (f", for example {capped[0]}" if capped else ""))
            if capped:
                failures.append(f"{test}: the power analysis caps the activity of {len(capped)} clock pins below "
                                f"the simulation's, since their slews are slower than the clock")
            groups = result["groups"]
            print(f"{test}: standard cells {result['cells_w'] * 1e3:.4f} mW (sequential "
                  f"{groups['Sequential'] * 1e3:.4f}, combinational {groups['Combinational'] * 1e3:.4f}, clock "
                  f"{groups['Clock'] * 1e3:.4f}), macros {groups['Macro'] * 1e3:.4f} mW")

        ratio = 100.0 * power["idle"]["cells_w"] / power["workload"]["cells_w"]
        print(f"idle_power_ratio_pct {ratio:.2f}")
        if ratio > LIMIT_PCT:
            failures.append(f"idle power is {ratio:.2f}% of full load, above {LIMIT_PCT:.0f}%")
    except CheckFailed as error:
        failures.append(str(error))

    print(f"run time {time.time() - started:.0f} s")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
