#!/bin/sh
# ASAP7 cell models for netlist simulation

set -e
output=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$(dirname "$output")"

# Copy the kit's typical RVT models once for every flavor, with their unused
# UDP tables removed, since Verilator cannot read them
: > "$output"
for flavor in R L SL; do
    echo "checks: cell models for flavor $flavor"
    cat "$kit"/asap7sc7p5t_AO_RVT_TT_201020.v "$kit"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
        "$kit"/asap7sc7p5t_OA_RVT_TT_201020.v "$kit"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
        "$kit"/empty.v scripts/netlist_sim/asap7_sequential.v |
        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" >> "$output"
done
