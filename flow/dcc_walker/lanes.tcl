# lanes between slices
# Each lane runs pin to pin straight across a 10 um channel, driven and
# received by the slices' own stations. Repair would otherwise buffer these
# wires and place the buffers below the slices, which routes every lane
# down and back and fills the channel's mouth.
set lane_nets 0
foreach net [$block getNets] {
  set slice_pins 0
  set other_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dcc_slice"} {
      incr slice_pins
    } else {
      incr other_pins
    }
  }
  if {$slice_pins == 2 && $other_pins == 0 && [llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 1
    incr lane_nets
  }
}
puts "lanes between slices held as wires: $lane_nets nets"
