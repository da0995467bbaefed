#!/usr/bin/env python3
"""Four-state reset simulation of a netlist from all X: control outputs known after reset."""
import argparse
import os
import re
import sys
import time

from scan_shift_sim import (Failure, Netlist, ROOT, log_tail, model_ports, read_liberty, run_simulator,
                            write_cell_models)

TESTBENCH = os.path.join(ROOT, "tests", "netlist", "xstate_tb.sv")
RESULT = re.compile(r"xstate result: (\d+) checks over (\d+) core cycles, (\d+) unknown, (\d+) wrong")
LAST_UNKNOWN = re.compile(r"xstate: core outputs last unknown in core cycle (-?\d+), reset released after cycle (\d+)")


def write_config(path, reset_cycles, idle_cycles, together):
    with open(path, "w") as stream:
        stream.write("// Written by xstate_sim.py for one run\n")
        stream.write("`timescale 1ns / 1ps\n")
        stream.write("package xstate_config;\n")
        stream.write("  localparam int RESET_CYCLES = %d;\n" % reset_cycles)
        stream.write("  localparam int IDLE_CYCLES = %d;\n" % idle_cycles)
        stream.write("  localparam bit RELEASE_TOGETHER = 1'b%d;\n" % together)
        stream.write("endpackage\n")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty files, space separated")
    parser.add_argument("--models", required=True, help="models of the macros and the clock gate")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--idle-cycles", type=int, default=300)
    parser.add_argument("--release", choices=("together", "own"), default="together",
                        help="end both resets together, or each after its own cycles from time 0")
    parser.add_argument("--testbench", default=TESTBENCH, help="four-state testbench, the frozen one by default")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, which reads OUT/files.f with tests/netlist/xstate_tb.sv as top")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    start = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    try:
        netlist = Netlist(arguments.netlist)
        models = arguments.models.split()
        liberty = read_liberty(arguments.liberty.split(), netlist.masters())
        cells_path = os.path.join(out, "cells.v")
        write_cell_models(cells_path, liberty, netlist.masters(), set(model_ports(models)))

        config_path = os.path.join(out, "xstate_config.sv")
        write_config(config_path, arguments.reset_cycles, arguments.idle_cycles, arguments.release == "together")
        with open(os.path.join(out, "files.f"), "w") as stream:
            for path in [config_path, cells_path] + [os.path.abspath(model) for model in models] + \
                        [os.path.abspath(arguments.netlist), os.path.abspath(arguments.testbench)]:
                stream.write(path + "\n")

        log_path = os.path.join(out, "sim.log")
        status = run_simulator(arguments.simulate, log_path)
        with open(log_path) as stream:
            log = stream.read()
        result = RESULT.search(log)
        if status != 0 or result is None:
            raise Failure("simulator exit %d: %s" % (status, log_tail(log_path)))
        checks, cycles, unknown, wrong = (int(value) for value in result.groups())
        if unknown or wrong:
            first = re.search(r"^xstate: ((core|cfg) cycle|address|no cfg_ack).*$", log, flags=re.M)
            raise Failure("%d unknown and %d wrong in %d checks, first: %s"
                          % (unknown, wrong, checks, first.group(0)[8:] if first else "see sim.log"))
        last = LAST_UNKNOWN.search(log)
    except Failure as failure:
        print("xstate-sim FAIL  %s (%.0f s)" % (failure, time.time() - start))
        sys.exit(1)

    settled = "known throughout"
    if last and int(last.group(1)) >= 0:
        settled = "known from core cycle %d, reset released after cycle %s" % (int(last.group(1)) + 1, last.group(2))
    print("xstate-sim PASS  %d checks over %d core cycles after a %d-cycle reset, control outputs %s (%.0f s)"
          % (checks, cycles, arguments.reset_cycles, settled, time.time() - start))


if __name__ == "__main__":
    main()
