#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
mode=${1:?mode rtl, netlist or bad}
work=build/reset_xcheck/$mode
if [[ $mode == netlist ]]; then
  work=build/reset_xcheck/${RESET_XCHECK_RUN:-netlist}
fi
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
period_ns=$(jq -r '.clocks[0].period_ns' designs/hiz_top.json)
mkdir -p "$work"

rtl_files() {
  local root=$1
  jq -r '.files[]' designs/hiz_top.json | sed "s|^rtl/|$root/|"
}

run_bench() {
  local log=$work/sim.log
  iverilog -g2012 -o "$work/sim.vvp" -s reset_xcheck_tb tb/reset_xcheck_tb.v "$@" models/*.v \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; return 1; }
  vvp -n "$work/sim.vvp" +period_ns="$period_ns" > "$log" 2>&1 || true
  cat "$log"
  ! grep -q 'RESET XCHECK FAIL' "$log" && grep -q 'RESET XCHECK PASS' "$log"
}

# cell models from the typical Liberty, shared with the scan shift simulation
cell_models() {
  make --no-print-directory -s -f scripts/scan.mk "$PWD/build/scan_shift/asap7_cells.v" >&2
  echo build/scan_shift/asap7_cells.v
}

case $mode in
  rtl)
    run_bench -I rtl $(rtl_files rtl)
    ;;

  netlist)
    top=${2:-build/hiz_top/results/asap7/hiz_top/base/1_2_yosys.v}
    slice=${3:-build/hiz_slice/results/asap7/hiz_slice/base/1_2_yosys.v}
    for netlist in "$top" "$slice"; do
      [[ -s $netlist ]] || { echo "RESET XCHECK FAIL no netlist $netlist"; exit 1; }
    done
    echo "netlists: $top $slice"
    models=$(cell_models)
    run_bench "$models" "$top" "$slice"
    ;;

  # one ready register loses its reset in a copy of the RTL, and the check must name its port
  bad)
    copy=$work/rtl
    rm -rf "$copy"
    cp -r rtl "$copy"
    sed -i '0,/address_held <= 1.b0;/{/address_held <= 1.b0;/d}' "$copy/hiz_axi_regs.v"
    if [[ $(diff rtl/hiz_axi_regs.v "$copy/hiz_axi_regs.v" | grep -c '^<') -ne 1 ]]; then
      echo "RESET XCHECK FAIL the reset of address_held was not removed"
      exit 1
    fi
    if run_bench -I "$copy" $(rtl_files "$copy"); then
      echo "RESET XCHECK FAIL the check passed without the reset of address_held"
      exit 1
    fi
    grep -q 'RESET XCHECK FAIL s_axi_awready is x' "$work/sim.log" || {
      echo "RESET XCHECK FAIL the check failed, but not on s_axi_awready"
      exit 1
    }
    echo "RESET XCHECK BAD CAUGHT: s_axi_awready unknown without the reset of address_held"
    ;;

  *)
    echo "unknown mode $mode"
    exit 2
    ;;
esac
