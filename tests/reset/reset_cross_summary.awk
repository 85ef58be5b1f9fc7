# Joins the shards' logs of check-reset-cross: the calibration once, at most ten failures of a
# sweep, and the counts of each sweep and of all

FNR == 1 { shard++ }

/^calibration:/ {
  if (shard == 1)
    print
  next
}

/^FAIL/ {
  key = $0
  sub(/, reset at .*/, "", key)
  if (!(key in shown))
    failed[++groups] = key
  if (++shown[key] <= 10)
    lines[key, shown[key]] = $0
  next
}

/^sweep: .*: [0-9]+ cases, [0-9]+ failures$/ {
  key = $0
  sub(/: [0-9]+ cases, [0-9]+ failures$/, "", key)
  count = split($0, words, " ")
  if (!(key in cases))
    order[++sweeps] = key
  cases[key] += words[count - 3]
  failures[key] += words[count - 1]
  next
}

/^shard [0-9]+ of [0-9]+: [0-9]+ cases, [0-9]+ failures$/ {
  total_cases += $5
  total_failures += $7
}

END {
  for (i = 1; i <= groups; i++)
    for (j = 1; j <= shown[failed[i]] && j <= 10; j++)
      print lines[failed[i], j]
  for (i = 1; i <= sweeps; i++)
    printf "%s: %d cases, %d failures\n", order[i], cases[order[i]], failures[order[i]]
  printf "reset-cross: %d cases, %d failures\n", total_cases, total_failures
}
