#!/bin/sh
# Plants one mutant of the release 1.1 change in the patched sources, for the ECO's sign-off
# faults: make eco-sources, then one edit of build/eco/src/rtl. Fails if the edit finds nothing.
set -e
make --no-print-directory eco-sources > /dev/null
rtl=build/eco/src/rtl
case "$1" in
  index_bit7)
    file=$rtl/load_unit.sv; from="ld_index\[9:7\] == '0"; to="ld_index[9:8] == '0" ;;
  index_bit9)
    file=$rtl/load_unit.sv; from="ld_index\[9:7\] == '0"; to="ld_index[8:7] == '0" ;;
  range_inverted)
    file=$rtl/load_unit.sv; from="ld_index\[9:7\] == '0"; to="ld_index[9:7] != '0" ;;
  ready_unchanged)
    file=$rtl/load_unit.sv; from="!(accept \&\& query_beat)"; to="!(accept \&\& query_kind)" ;;
  valid_unchanged)
    file=$rtl/load_unit.sv; from="ld_kind <= KIND_VALUE || query_beat"; to="ld_kind <= KIND_GRADIENT" ;;
  id_bit0)
    file=$rtl/cfg_regs.sv; from="32'h4154_0002"; to="32'h4154_0003" ;;
  *)
    echo "eco_mutant: no mutant $1" >&2; exit 2 ;;
esac
grep -q "$from" "$file" || { echo "eco_mutant: $1 finds nothing in $file" >&2; exit 2; }
sed -i "s/$from/$to/" "$file"
echo "eco_mutant: $1 planted in $file"
