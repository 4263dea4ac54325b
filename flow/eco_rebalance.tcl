# Timing-driven regrouping of the new logic
#
# The comparison copies new logic from a synthesis that knew no arrival
# times, so a chain of AND gates (or of OR gates) can take its latest input
# at the first gate. AND(AND(a, b, late), c) is AND(AND(a, b, c), late), so
# swapping the late input of the first gate with an early input of the
# gate that it feeds keeps the function and takes one gate off the late
# path. The same holds where an AND gate feeds an AND group of an AO, AOI
# or NAND cell, and where an OR gate feeds an OR group of an OA, OAI or
# NOR cell. Only new cells are rewired; the final equivalence check proves
# the result against the patched RTL.

# The function of a gate's inputs: "and" or "or" for each group of pins
# that the gate first joins that way, by the pins' letter
proc regroup_family {master} {
  if {[regexp {^(AND|OR)[2-5]x} $master -> kind]} {
    return [list [string tolower $kind] single]
  }
  if {[regexp {^(NAND|NOR)[2-5]x} $master -> kind]} {
    return [list [expr {$kind eq "NAND" ? "and" : "or"}] single]
  }
  if {[regexp {^(AO|AOI)[0-9]+x} $master]} {
    return {and lettered}
  }
  if {[regexp {^(OA|OAI)[0-9]+x} $master]} {
    return {or lettered}
  }
  return ""
}

# Input pins of a gate that share a group with the pin named
proc regroup_siblings {inst pin_name} {
  lassign [regroup_family [[$inst getMaster] getName]] kind layout
  set siblings {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {$name eq $pin_name} {
      continue
    }
    if {$layout eq "lettered" && [string index $name 0] ne [string index $pin_name 0]} {
      continue
    }
    lappend siblings $iterm
  }
  return $siblings
}

proc regroup_pin_slack {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

proc regroup_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Swap the nets of two input pins of new cells
proc regroup_swap {first second} {
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  touch $first_net
  touch $second_net
}

# Regroup along the paths that miss the margin, the worst first, in rounds
# until no path offers a swap that gains at least the given slack. Cells
# named in the dict kept are never rewired. Returns the number of swaps.
proc regroup_new_logic {kept margin gain {rounds 20} {paths_per_round 400}} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set made 0
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count $paths_per_round \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    foreach path $paths {
      set points {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} {
          lappend points {}
          continue
        }
        lappend points [list $inst [$inst findITerm [get_property $pin lib_pin_name]]]
      }
      # Points run input pin, output pin of each gate: look at input of
      # the first gate, its output, and the input of the second gate
      for {set i 0} {$i + 2 < [llength $points]} {incr i} {
        lassign [lindex $points $i] first_inst late_pin
        lassign [lindex $points [expr {$i + 1}]] out_inst out_pin
        lassign [lindex $points [expr {$i + 2}]] second_inst in_pin
        if {$first_inst eq "" || $second_inst eq "" || $first_inst ne $out_inst || $first_inst eq $second_inst} {
          continue
        }
        if {$late_pin eq "NULL" || $in_pin eq "NULL" || ![$late_pin isInputSignal] || ![$in_pin isInputSignal]} {
          continue
        }
        if {[dict exists $kept [$first_inst getName]] || [dict exists $kept [$second_inst getName]]
            || [$first_inst isDoNotTouch] || [$second_inst isDoNotTouch]} {
          continue
        }
        set first_family [regroup_family [[$first_inst getMaster] getName]]
        set second_family [regroup_family [[$second_inst getMaster] getName]]
        if {$first_family eq "" || $second_family eq "" || [lindex $first_family 1] ne "single"
            || [regexp {^N} [[$first_inst getMaster] getName]]
            || [lindex $first_family 0] ne [lindex $second_family 0]} {
          continue
        }
        # The first gate must drive only this pin
        set net [$out_pin getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
          continue
        }
        set late_slack [regroup_pin_slack $late_pin]
        set best ""
        set best_slack $late_slack
        foreach sibling [regroup_siblings $second_inst [[$in_pin getMTerm] getName]] {
          set slack [regroup_pin_slack $sibling]
          if {$slack > $best_slack} {
            set best $sibling
            set best_slack $slack
          }
        }
        if {$best ne "" && $best_slack - $late_slack >= $gain} {
          # Keep the swap only if the worst path through the second gate
          # gains, since the early input now passes the first gate
          set output [regroup_output $second_inst]
          set before [regroup_pin_slack $output]
          regroup_swap $late_pin $best
          if {[regroup_pin_slack $output] < $before + 1.0} {
            regroup_swap $late_pin $best
          } else {
            incr made
            break
          }
        }
      }
    }
    incr swaps $made
    puts [format "Regrouping round %d: %d swaps; slow setup_wns %.2f tns %.1f" \
      $round $made [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
    if {$made == 0} {
      break
    }
  }
  return $swaps
}

# Tap the signal of a new cell's input ahead of a buffer
#
# A new cell that reads a signal of the released layout was joined to one
# net of the signal's buffer tree, often a leaf behind a small buffer that
# the new load then slows further. Where such a pin lies on a path under
# the margin, it is moved to the buffer's input net if that gains on the
# worse of the new cell's output and the upstream driver's output, and
# leaves the pin's hold slack at the fast corner at least at the floor. Clock and scan nets are never moved.
proc retap_new_pins {kept margin hold_floor {rounds 10} {paths_per_round 400}} {
  set block [ord::get_db_block]
  set moves 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set made 0
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count $paths_per_round \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [dict exists $kept [$inst getName]] || [$inst isDoNotTouch]} {
          continue
        }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        set upstream [[[$driver getInst] findITerm A] getNet]
        if {$upstream eq "NULL" || [$upstream isSpecial] || [$upstream isDoNotTouch]
            || [$upstream getSigType] ne "SIGNAL" || [llength [$upstream getBTerms]]} {
          continue
        }
        # The worst path through the upstream driver covers every load
        # that the move slows, and the new cell's output every path that
        # it speeds up
        set output [regroup_output $inst]
        set upstream_driver [$upstream getFirstOutput]
        if {$upstream_driver eq "NULL"} {
          continue
        }
        set before [expr {min([regroup_pin_slack $output], [regroup_pin_slack $upstream_driver])}]
        $iterm disconnect
        $iterm connect $upstream
        set after [expr {min([regroup_pin_slack $output], [regroup_pin_slack $upstream_driver])}]
        set hold [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
        if {$after < $before + 1.0 || $hold eq "" || $hold < $hold_floor} {
          $iterm disconnect
          $iterm connect $net
        } else {
          touch $net
          touch $upstream
          incr made
          break
        }
      }
    }
    incr moves $made
    puts [format "Retap round %d: %d pins moved ahead of buffers; slow setup_wns %.2f tns %.1f" \
      $round $made [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
    if {$made == 0} {
      break
    }
  }
  return $moves
}
