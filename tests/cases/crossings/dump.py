#!/usr/bin/env python3
"""Writes the small placed dump of the crossing self-test: a power-on register
of the reference domain setting a core and a control reset synchronizer, a
lock bit read by a control synchronizer, and one core to tx data crossing."""

import json
import sys

REF, CORE, CTRL, TX = "$glbnet$ref_clk_25$TRELLIS_IO_IN", "$glbnet$core_clk", "$glbnet$ctrl_clk", "$glbnet$tx_clk"


def flop(clock, q, data=None, reset=None):
    return {"type": "TRELLIS_FF", "loc": [1, 1, 0], "params": {"SRMODE": "ASYNC"},
            "ports": {"CLK": clock, "Q": q, "DI": data, "M": None, "CE": None, "LSR": reset}}


def lut(a, f):
    return {"type": "TRELLIS_COMB", "loc": [1, 1, 0], "params": {"MODE": "LOGIC"},
            "ports": {"A": a, "B": None, "C": None, "D": None, "FCI": None, "F": f, "OFX": None, "FCO": None}}


cells = {
    "resets.power_on_TRELLIS_FF_Q": flop(REF, "resets.power_on[7]"),
    "resets.chip_rst_LUT4_Z": lut("resets.power_on[7]", "chip_rst"),
    "resets.core_arst_LUT4_Z": lut("chip_rst", "resets.core_arst"),
    "resets.core_sync.chain_TRELLIS_FF_Q": flop(CORE, "resets.core_sync.chain[0]", reset="resets.core_arst"),
    "ctrl.board_sync.chain_TRELLIS_FF_Q": flop(CTRL, "ctrl.board_sync.chain[0]", reset="chip_rst"),
    "clocks.started_TRELLIS_FF_Q": flop(REF, "clocks.started"),
    "ctrl.locks_sync.meta_TRELLIS_FF_Q": flop(CTRL, "ctrl.locks_sync.meta", data="clocks.started"),
    "core.data_TRELLIS_FF_Q": flop(CORE, "core.data"),
    "transmitter.meta_TRELLIS_FF_Q": flop(TX, "transmitter.meta", data="core.data"),
}

# 2 ns a connection, 9 ns on the core reset root, longer than the core period
nets = {}
for name, cell in cells.items():
    for pin, net in cell["ports"].items():
        if net is None:
            continue
        entry = nets.setdefault(net, {"driver": None, "users": []})
        if pin in ("Q", "F"):
            entry["driver"] = [name, pin]
        else:
            entry["users"].append([name, pin, 9000 if net == "resets.core_arst" else 2000])

with open(sys.argv[1], "w") as f:
    json.dump({"cells": cells, "nets": nets}, f, indent=1, sort_keys=True)
