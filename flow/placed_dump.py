# nextpnr --pre-route and --post-route script: writes each cell's site and
# each connection's delay, estimated after placement (PLACED_DUMP) or routed
# (ROUTED_DUMP), for flow/placed_paths.py, because nextpnr reports no path
# before routing and only one path a clock after it
import json
import os

kept_params = ("MODE", "REGMODE_A", "REGMODE_B", "SRMODE")

cells = {}
for name, cell in ctx.cells:
    loc = None
    if cell.bel is not None:
        site = ctx.getBelLocation(cell.bel)
        loc = [site.x, site.y, site.z]
    params = {}
    for key, value in cell.params:
        if key in kept_params:
            params[key] = str(value)
    ports = {}
    for port_name, port in cell.ports:
        ports[port_name] = port.net.name if port.net is not None else None
    cells[name] = {"type": cell.type, "loc": loc, "params": params, "ports": ports}

nets = {}
with_wires = 0
for name, net in ctx.nets:
    driver = [net.driver.cell.name, net.driver.port] if net.driver.cell is not None else None
    users = []
    for user in net.users:
        users.append([user.cell.name, user.port, ctx.getNetinfoRouteDelay(net, user)])
    nets[name] = {"driver": driver, "users": users}
    if len(net.wires) > 0:
        with_wires += 1

# clock and other dedicated nets are routed before placement ends, so the
# design counts as routed only once most nets carry wires
routed = with_wires > len(nets) // 2

with open(os.environ["ROUTED_DUMP" if routed else "PLACED_DUMP"], "w") as f:
    json.dump({"cells": cells, "nets": nets}, f)
