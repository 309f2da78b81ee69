#!/bin/sh
# Four-state reset run under Icarus; an optional argument replaces rtl/ as the design folder.
set -e
cd "$(dirname "$0")/../.."
RTL=${1:-rtl}
mkdir -p build/tb
iverilog -g2012 -o build/tb/fourstate.vvp -s tb_fourstate tests/fourstate/tb_fourstate.v "$RTL"/*.v tb/models/*.v
vvp -n build/tb/fourstate.vvp
