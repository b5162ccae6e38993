#!/bin/bash
# Proves a netlist of kayagum_sar equal to the RTL with eqcheck
# Usage: tools/equiv.sh NETLIST STAGES_DIR (make equiv sets the environment)
set -euo pipefail

netlist=$1
stages=$2
kit=$PDK_ROOT/sky130A/libs.ref
libs=(
  "$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
  "$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
  "$kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
)

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below
work=$(realpath -m "${EQUIV_WORK:-build/eq}")
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: $netlist against the RTL, in $work"

# Reference without scan_out, which the RTL ties low and the chains drive
gatesyn ref --top kayagum_sar -G "NUM_DEST=$NUM_DEST" \
  $(printf -- '--lib %s ' "${libs[@]}") \
  --remove-port scan_out \
  --findings "$work/in/reference.findings" \
  -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }

python3 tools/drop_port.py "$netlist" "$work/in/netlist.v" scan_out
cp -r "$stages" "$work/in/stages"
sed "s|@KIT@|$kit|g" tools/equiv_job.yaml > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
case $status in
  0) echo "equiv: PASS ($netlist)" ;;
  1) echo "equiv: FAIL, not equivalent ($netlist)" ;;
  2) echo "equiv: FAIL, no answer within the budget ($netlist)" ;;
  *) echo "equiv: FAIL, eqcheck exit $status ($netlist)" ;;
esac
exit $status
