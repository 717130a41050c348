#!/bin/sh
# Measurement benches of run interface_figures, run from the repository's root:
#   runs/interface_probes/run.sh commit ITEM CASES [SEED]   (Icarus)
#   runs/interface_probes/run.sh tile                       (Verilator)
#   runs/interface_probes/run.sh priority [+item=1|2|gaps]  (Icarus)
set -e
cd "$(dirname "$0")/../.."
bench=$1
shift
out=build/interface_probes/$bench
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/zls_top.json"))["files"]))')
macros="tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv"
case $bench in
  commit)
    iverilog -g2012 -o "$out/bench.vvp" -s commit_probe_tb runs/interface_probes/commit_probe_tb.sv $rtl $macros
    vvp -n "$out/bench.vvp" +item="$1" +cases="$2" +seed="${3:-1}" | tee "$out/item$1_seed${3:-1}.log"
    ;;
  tile)
    # Icarus completes a discard as a resolve on this RTL, so this bench runs in Verilator.
    verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module tile_probe_tb -Mdir "$out/obj" runs/interface_probes/tile_probe_tb.sv $rtl $macros \
      > "$out/compile.log" 2>&1 || { tail -40 "$out/compile.log"; exit 1; }
    "$out/obj/Vtile_probe_tb" "$@" | tee "$out/tile.log"
    ;;
  priority)
    iverilog -g2012 -o "$out/bench.vvp" -s priority_probe_tb $rtl runs/interface_probes/priority_probe_tb.sv $macros \
      ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
    vvp -n "$out/bench.vvp" "$@" | tee "$out/priority.log"
    ;;
  *)
    echo "FAIL run.sh: no bench $bench (commit, tile or priority)"
    exit 1
    ;;
esac
