#!/bin/sh
set -u
out=$1
mkdir -p "$out"
failed=0
killed=0

while IFS='	' read -r name model expected script; do
  case "$name" in ''|'#'*) continue ;; esac

  sed -e "$script" "$model.m" > "$out/$name.m"
  if cmp -s "$model.m" "$out/$name.m"; then
    echo "$name: the edit matched nothing"
    failed=$((failed + 1))
    continue
  fi

  rumur --threads 4 --deadlock-detection stuck --colour off --output "$out/$name.c" "$out/$name.m" < /dev/null > /dev/null &&
    cc -O2 -mcx16 -pthread -o "$out/$name.bin" "$out/$name.c" < /dev/null || { echo "$name: does not build"; failed=$((failed + 1)); continue; }
  timeout 300 "$out/$name.bin" < /dev/null > "$out/$name.log"

  if grep -q "error(s) found" "$out/$name.log" && grep -A 2 "error trace for" "$out/$name.log" | grep -q "$expected"; then
    echo "$name: killed ($(grep -A 2 'error trace for' "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//'))"
    killed=$((killed + 1))
  else
    echo "$name: SURVIVED"
    failed=$((failed + 1))
  fi
done < mutants.txt

echo "$killed passed, $failed failed"
[ "$failed" -eq 0 ]
