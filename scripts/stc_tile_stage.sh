#!/usr/bin/env bash
set -euo pipefail

# ARGUMENTS
stage=$1
previous=$2
inputs=$3
outputs=$4
shift 4
stamps=build/stc_tile/stamps
mkdir -p "$stamps"
stamp=$stamps/$stage.sha256

for file in $inputs; do
  if [[ ! -f $file ]]; then
    echo "stc_tile $stage: input $file is missing" >&2
    exit 1
  fi
done
if [[ -n $previous && ! -f $stamps/$previous.sha256 ]]; then
  echo "stc_tile $stage: stage $previous has not run" >&2
  exit 1
fi

# STAMP
# The stamp hashes the content of the inputs and the previous stage's stamp,
# never dates, because the checkout is laid anew in every session while build/
# persists.
digest=$(
  {
    if [[ -n $previous ]]; then
      cat "$stamps/$previous.sha256"
    fi
    for file in $(printf '%s\n' $inputs | LC_ALL=C sort -u); do
      printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

# SKIP OR RUN
complete=1
for file in $outputs; do
  if [[ ! -f $file ]]; then
    complete=0
  fi
done
if [[ $complete == 1 && -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "stc_tile $stage: up to date"
  exit 0
fi

rm -f "$stamp"
start=$(date +%s)
"$@"
for file in $outputs; do
  if [[ ! -f $file ]]; then
    echo "stc_tile $stage: $file was not written" >&2
    exit 1
  fi
done
echo "$digest" > "$stamp"
echo "stc_tile $stage: done in $(( $(date +%s) - start )) s"
