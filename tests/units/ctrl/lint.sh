#!/usr/bin/env bash
# Lint of the control and test units, each on its own and with what it instantiates
set -u

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../../rtl" && pwd)
cells="$here/cells/ICGx1_ASAP7_75t_L.v $here/cells/AO22x2_ASAP7_75t_L.v"
failures=0

lint() {
  local top=$1
  shift
  if verilator --lint-only -Wall --top-module "$top" "$@" $cells > /dev/null 2>&1; then
    echo "PASS lint $top"
  else
    echo "FAIL lint $top"
    verilator --lint-only -Wall --top-module "$top" "$@" $cells 2>&1 | grep "^%"
    failures=$((failures + 1))
  fi
}

lint sae_sync "$rtl/sae_sync.v"
lint sae_reset_sync "$rtl/sae_reset_sync.v"
lint sae_clock_gate "$rtl/sae_clock_gate.v"
lint sae_clock_mux "$rtl/sae_clock_mux.v"
lint sae_csr "$rtl/sae_csr.v" "$rtl/sae_clock_gate.v"
lint sae_bist "$rtl/sae_bist.v"
lint sae_tport "$rtl/sae_tport.v" "$rtl/sae_sync.v"
lint sae "$rtl"/*.v "$rtl"/macros/*.v

echo "lint_ctrl failures=$failures"
[ $failures -eq 0 ]
