#!/bin/sh
set -e
cd "$(dirname "$0")/.."

# Usage: tb/run_fold.sh FOLD FOLDER [SED_SCRIPT RTL_FILE]
# Every local run at another FOLD, in a copy of the sources under FOLDER with the cases generated for it.
# A sed script, when given, changes one file of the copy's RTL, which must then differ.
fold="$1"
folder="$2"
case "$fold" in
  7|8|9|10) ;;
  *) echo "FOLD must be 7 to 10, not '$fold'"; exit 1 ;;
esac
[ -n "$folder" ] || { echo "no folder given"; exit 1; }

# COPY
rm -rf "$folder"
mkdir -p "$folder/tests"
cp -r rtl tb model design.json "$folder/"
sed -i "s/localparam int FOLD = [0-9]*;/localparam int FOLD = $fold;/" "$folder/rtl/irc_pkg.sv"
grep -q "localparam int FOLD = $fold;" "$folder/rtl/irc_pkg.sv" || { echo "FOLD not set in the package copy"; exit 1; }
if [ -n "$3" ]; then
  sed -i "$3" "$folder/$4"
  ! cmp -s "$4" "$folder/$4" || { echo "the sed script left $4 unchanged"; exit 1; }
fi

# CASES
(cd "$folder" && python3 model/generate_cases.py > generate.log 2>&1) || { tail -5 "$folder/generate.log"; exit 1; }

# RUNS
(cd "$folder" && sh tb/run_local.sh)
