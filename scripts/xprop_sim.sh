#!/usr/bin/env bash
# scripts/xprop_sim.sh, from the project's root, with SIMULATOR set to the
# simulator's command (tools/tools.mk gives it); RTL_LIST may name another
# file list of the RTL.
set -uo pipefail

rtl_list=${RTL_LIST:-rtl/esm.f}
if [ -z "${SIMULATOR:-}" ]; then
  echo "FAIL no simulator: set SIMULATOR"
  echo FAIL
  exit 1
fi
for file in "$rtl_list" tb/models.f tb/esm_xprop_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL $file is missing"
    echo FAIL
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
printf '%s\n' "-f $rtl_list" "-f tb/models.f" tb/esm_xprop_tb.sv > "$work/files.f"

# four states throughout, so that registers start unknown
$SIMULATOR -f "$work/files.f" --top esm_xprop_tb > "$work/sim.log" 2>&1
status=$?

grep -E '^(ok|FAIL) ' "$work/sim.log"
if [ $status -eq 0 ] && grep -q '^XPROP PASS' "$work/sim.log"; then
  echo PASS
  exit 0
fi
if ! grep -q '^XPROP ' "$work/sim.log"; then
  echo "FAIL the simulation ended without a verdict (exit $status):"
  tail -n 8 "$work/sim.log" | sed 's/^/  /'
fi
echo FAIL
exit 1
