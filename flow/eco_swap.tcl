# Threshold swaps on the worst paths

# Swap cells of the worst path to the fastest threshold of the same size,
# the slowest stage first, until setup meets the margin or the count of
# kept cells is spent. A threshold swap keeps the cell's footprint and
# pins, so nothing moves and the wires stay valid. Kept cells are those
# named in the dict; the count limits only them, since a new cell's swap
# changes no cell of the released layout. A kept flop that ends the path
# is swapped for its shorter setup time once no stage of the path can be.
proc faster_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set master [[ord::get_db] findMaster $twin]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc swap_kept_cells {kept limit margin} {
  set block [ord::get_db_block]
  set swapped {}
  set new_swaps 0
  while {[llength $swapped] < $limit && [worst_slack -max -corner slow] < $margin} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
    set slowest ""
    set slowest_delay 0
    set previous ""
    set last ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$previous ne "" && $inst ne "NULL" && [lindex $previous 0] eq $inst} {
        set delay [expr {$arrival - [lindex $previous 1]}]
        if {![$inst isDoNotTouch] && [faster_twin $inst] ne "" && $delay > $slowest_delay} {
          set slowest $inst
          set slowest_delay $delay
        }
      }
      set previous [list $inst $arrival]
      set last $inst
    }
    if {$slowest eq "" && $last ne "" && $last ne "NULL" && [[$last getMaster] isSequential]
        && ![$last isDoNotTouch] && [faster_twin $last] ne ""} {
      set slowest $last
    }
    if {$slowest eq ""} {
      break
    }
    $slowest swapMaster [faster_twin $slowest]
    if {[dict exists $kept [$slowest getName]]} {
      lappend swapped [$slowest getName]
    } else {
      incr new_swaps
    }
  }
  puts [format "Swapped %d kept and %d new cells to a faster threshold; slow setup_wns %.2f" \
    [llength $swapped] $new_swaps [worst_slack -max -corner slow]]
  return $swapped
}
