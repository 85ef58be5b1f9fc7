# Joins the shards' logs of check-reset-cross: the calibration of each phase, at most ten
# failures of a sweep, the counts of each sweep and of all, and how often first stages resolved late

/^calibration: phase [0-9]+,/ {
  phase = $3 + 0
  calibration[phase] = $0
  if (phase + 1 > phases)
    phases = phase + 1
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

/^late: .*: [0-9]+ samples in the window, [0-9]+ resolved late$/ {
  key = $2
  sub(/:$/, "", key)
  if (!(key in samples))
    registers[++stages] = key
  samples[key] += $3
  late[key] += $8
  next
}

/^late resolution: window / {
  window = $4
  first_stages = $6
  late_cases += $9
  next
}

/^shard [0-9]+ of [0-9]+: [0-9]+ cases, [0-9]+ failures$/ {
  total_cases += $5
  total_failures += $7
}

END {
  for (phase = 0; phase < phases; phase++)
    if (phase in calibration)
      print calibration[phase]
  for (i = 1; i <= groups; i++)
    for (j = 1; j <= shown[failed[i]] && j <= 10; j++)
      print lines[failed[i], j]
  for (i = 1; i <= sweeps; i++)
    printf "%s: %d cases, %d failures\n", order[i], cases[order[i]], failures[order[i]]
  for (i = 1; i <= stages; i++)
    printf "late: %s: %d samples in the window, %d resolved late\n", registers[i], samples[registers[i]], late[registers[i]]
  if (window != "")
    printf "late resolution: window %s ns, %d first stages, %d cases with a late first stage\n", window, first_stages, late_cases
  printf "reset-cross: %d cases, %d failures\n", total_cases, total_failures
}
