set views $::env(VIEWS)
set top pteropod_fes

# Each model must read back, and the core clock's longest insertion delay must fall from slow to
# fast. A model written with another corner loaded carries that corner's delays.
set insertion {}
foreach corner {slow typ fast} {
  set file $views/${top}_$corner.lib
  read_liberty $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set start [string first max_clock_tree_path $text [expr {$start < 0 ? [string length $text] : $start}]]
  if { $start < 0 || ![regexp -start $start {values\("([-0-9.]+)"\)} $text -> delay] } {
    puts "views liberty: no max_clock_tree_path on clk in $file FAILED"
    exit 1
  }
  dict set insertion $corner $delay
}
dict with insertion {
  set falls [expr {$slow > $typ && $typ > $fast}]
}
if { !$falls } {
  puts "views liberty: clk insertion does not fall from slow to fast FAILED"
  exit 1
}
puts "views liberty: clk insertion $slow ns slow, $typ ns typical, $fast ns fast"
