# HIGH-FANOUT NETS
# repair_design buffers a net of thousands of loads, such as the registered
# scan enable or reset, as one long chain (1.7 ns at SS in the tile), and a
# fanout limit for the whole design puts chains on the data buses instead.
# Such nets get a tree here, by location: a buffer for the loads in each
# square of the first grid, then buffers for those in each square of a grid
# three times as coarse, and so on until the driver has only a few loads. A
# square holds at most a set number of loads, since a leaf of 167 scan enables
# in one 16 um square of the top's parser reached 208 ps of slew at placement
# and over 0.32 ns once routed.
set tree_fanout 400
set first_pitch 16.0
set leaf_loads 32
set branch_loads 12
set root_loads 4
set tree_buffer BUFx12f_ASAP7_75t_R

proc grid_buffers {net pins pitch limit smallest buffer prefix} {
  set groups {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::tree_dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::tree_dbu}]
    dict lappend groups "[expr {int($x / $pitch)}] [expr {int($y / $pitch)}]" [list $pin $x $y]
  }
  set count 0
  dict for {key members} $groups {
    if {[llength $members] < $smallest} {
      continue
    }
    # A crowded square is cut into strips of at most the limit, along x.
    set members [lsort -real -index 1 $members]
    set parts [expr {int(ceil([llength $members] / double($limit)))}]
    set size [expr {int(ceil([llength $members] / double($parts)))}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set pins_here {}
      set sx 0.0
      set sy 0.0
      foreach member [lrange $members $first [expr {$first + $size - 1}]] {
        lassign $member pin x y
        lappend pins_here $pin
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength $pins_here]
      insert_buffer -buffer_cell $buffer -net $net -load_pins $pins_here \
        -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
        -buffer_name ${prefix}_[incr count]
    }
  }
  return $count
}

set ::tree_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set wide {}
foreach db_net [[ord::get_db_block] getNets] {
  if {[$db_net getSigType] ni {SIGNAL RESET SCAN} || [llength [$db_net getITerms]] < $tree_fanout} {
    continue
  }
  set clock 0
  foreach iterm [$db_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock 1
      break
    }
  }
  if {!$clock} {
    lappend wide [$db_net getName]
  }
}

foreach name $wide {
  set net [get_nets [string map {\\ \\\\ [ \\[ ] \\]} $name]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set prefix "tree_[regsub -all {[^A-Za-z0-9]} $name _]"
  set counts [grid_buffers $net $loads $first_pitch $leaf_loads 1 $tree_buffer ${prefix}_leaf]
  set pitch $first_pitch
  set level 0
  while {[llength [set buffers [get_pins -quiet -of_objects $net -filter "direction == input"]]] > $root_loads
         && $level < 6} {
    set pitch [expr {$pitch * 3}]
    lappend counts [grid_buffers $net $buffers $pitch $branch_loads 2 $tree_buffer ${prefix}_branch[incr level]]
  }
  puts "fanout tree: $name, [llength $loads] loads, buffers by level from the leaves: $counts"
}
