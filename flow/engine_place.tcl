# Top placement settings: wires between partitions cross their channel straight and unbuffered,
# since the channels hold no rows and a buffer would land in a strip far away.

set block [ord::get_db_block]
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} continue
  set between_partitions 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set between_partitions 0
      break
    }
  }
  if {$between_partitions} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "top: $held nets between partitions kept as plain wires"
