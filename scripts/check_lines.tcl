# Pass and fail lines of a check

set failures 0

proc fail { text } {
  puts "fail  $text"
  incr ::failures
}

proc pass { text } {
  puts "pass  $text"
}
