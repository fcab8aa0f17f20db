# Feed points of a partition copy in the top

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: power grid feeds: $name is not set"
    exit 1
  }
  return $::env($name)
}

set instance_name [setting EM_INSTANCE]
set feeds_path [setting EM_FEEDS_OUT]

# Read the top's routed layout
foreach lef [setting EM_LEFS] {
  read_lef $lef
}
read_def [setting EM_DEF]
set block [ord::get_db_block]
set instance [$block findInst $instance_name]
if {$instance eq "NULL"} {
  puts "Error: power grid feeds: no instance $instance_name"
  exit 1
}

# Take each TopVia2 array of the top's supply nets over the copy into the copy's own frame
set frame [$instance getBBox]
set transform [$instance getTransform]
$transform invert
set handle [open $feeds_path w]
foreach net {VDD VSS} {
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {int(([$box xMin] + [$box xMax]) / 2)}]
      set y [expr {int(([$box yMin] + [$box yMax]) / 2)}]
      if {$x < [$frame xMin] || $x > [$frame xMax] || $y < [$frame yMin] || $y > [$frame yMax]} {
        continue
      }
      set point [odb::new_Point $x $y]
      $transform apply $point
      set size [expr {min([$box getDX], [$box getDY]) / 1000.0}]
      puts $handle [format "%s, %.3f, %.3f, %.3f" $net [expr {[$point getX] / 1000.0}] [expr {[$point getY] / 1000.0}] $size]
      incr count
    }
  }
  puts "feeds of $instance_name: $count TopVia2 arrays on $net"
  if {$count == 0} {
    puts "Error: power grid feeds: no TopVia2 array of $net over $instance_name"
    exit 1
  }
}
close $handle
