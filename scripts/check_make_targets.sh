#!/usr/bin/env bash
# Stops on a make target whose path lost a variable: a rule read before the
# variable that its target names makes a target at the root (/name) or with
# an empty folder (a//name), and make then finds no rule for the real path.
# Reads make's own database of this checkout (make -p), without running a
# recipe.
set -u -o pipefail
cd "$(dirname "$0")/.."

database=$(make -p -q -r __check_make_targets__ 2> /dev/null)
# make -q exits 1 or 2 for an unknown goal; an empty database is a failure
if ! grep -q '^# Make data base' <<< "$database"; then
  echo "FAIL make-targets: make printed no database"
  exit 1
fi
targets=$(grep -E '^[^#[:space:]][^=]*:' <<< "$database" | grep -v '^\.' | cut -d: -f1 | sort -u)
count=$(wc -l <<< "$targets")
if [ "$count" -lt 50 ]; then
  echo "FAIL make-targets: only $count targets read"
  exit 1
fi
bad=$(grep -E '^/|//' <<< "$targets" || true)
if [ -n "$bad" ]; then
  echo "FAIL make-targets: targets with a lost folder:"
  sed 's/^/  /' <<< "$bad"
  exit 1
fi
echo "PASS make-targets: $count targets, none at the root or with an empty folder"
