#!/bin/sh
# installs what the flow uses beyond the tools of the machine image
set -e
export DEBIAN_FRONTEND=noninteractive
if [ "${SKIP_APT:-0}" != 1 ]; then
    apt-get update -qq
    apt-get install -y -qq rumur librsvg2-bin ccache >/dev/null
fi
python3 -m pip install -q --disable-pip-version-check pytest
for tool in yosys nextpnr-ecp5 ecppack iverilog verilator ccache; do
    command -v "$tool" >/dev/null || { echo "setup: $tool not found on PATH" >&2; exit 1; }
done
