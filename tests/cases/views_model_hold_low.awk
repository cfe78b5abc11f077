# Lowers every value of the hold arc of in_valid by 15 ps, as a model that lost part of the clock
# tree's late delay would give.
function lower(line,    result, number) {
  result = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    number = substr(line, RSTART, RLENGTH)
    result = result substr(line, 1, RSTART - 1) sprintf("%.2f", number - 15)
    line = substr(line, RSTART + RLENGTH)
  }
  return result line
}

/^    pin\(/ { port = ($0 ~ /"in_valid"/) }
/timing\(\)/ { hold = 0 }
port && /timing_type : hold_rising;/ { hold = 1 }
port && hold && /^ *(values\()?"/ { $0 = lower($0) }
{ print }
